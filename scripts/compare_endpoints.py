#!/usr/bin/env python3
"""Compare endpoint slacks written by scripts/estimate_check.tcl: the routed file first, then each
estimate. Prints the worst slack, the total negative slack and the median and mean difference
(routed minus estimated) over the endpoints in both lists. Exits non-zero on a line it cannot read
or when two files share no endpoint."""
import statistics
import sys


def read(path):
    ends, figures = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'END' and len(words) == 3:
                ends[words[1]] = float(words[2])
            elif words[0] in ('WORST', 'TNS') and len(words) == 2:
                figures[words[0]] = float(words[1])
            else:
                sys.exit(f'{path}:{number}: cannot read "{line.rstrip()}"')
    if not ends or len(figures) != 2:
        sys.exit(f'{path}: no endpoints or no WORST and TNS lines')
    return ends, figures


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: compare_endpoints.py ROUTED ESTIMATE...')
    routed, routed_figures = read(sys.argv[1])
    print(f'{sys.argv[1]}: worst {routed_figures["WORST"]:.1f} ps, total {routed_figures["TNS"] / 1000:.2f} ns')
    for path in sys.argv[2:]:
        estimate, figures = read(path)
        common = [pin for pin in routed if pin in estimate]
        if not common:
            sys.exit(f'{path}: no endpoint in common with {sys.argv[1]}')
        differences = [routed[pin] - estimate[pin] for pin in common]
        print(f'{path}: worst {figures["WORST"]:.1f} ps, total {figures["TNS"] / 1000:.2f} ns, '
              f'{len(common)} endpoints in both, routed minus estimate median '
              f'{statistics.median(differences):+.1f} ps, mean {statistics.mean(differences):+.1f} ps')


if __name__ == '__main__':
    main()
