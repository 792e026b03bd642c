#!/usr/bin/env python3
"""Counts the nets whose routed path length differs between two DEFs, leaving out the named nets.

usage: eco_wire_changes.py BEFORE.def AFTER.def NETS_FILE
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def path_lengths(path):
    lengths = {}
    inside = False
    name = None
    total = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1)
                total = 0
            for keyword in ("ROUTED", "NEW "):
                if keyword in line:
                    previous = None
                    for x, y in POINT.findall(line.split(keyword, 1)[1]):
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        if previous:
                            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
                    break
            if name and line.rstrip().endswith(";"):
                lengths[name] = total
                name = None
    return lengths


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip())
    before = path_lengths(sys.argv[1])
    after = path_lengths(sys.argv[2])
    with open(sys.argv[3]) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    if not before or not after:
        raise SystemExit("eco_wire_changes: a DEF without a NETS section")
    missing = [name for name in before if name not in after]
    if missing:
        raise SystemExit(f"eco_wire_changes: {len(missing)} nets missing after the route, {missing[:3]}")
    changed = [name for name, length in before.items()
               if name not in routed and after[name] != length]
    print(f"eco: {len(changed)} of {len(before) - len(routed)} other nets changed their path length"
          + (f", {' '.join(changed[:5])}" if changed else ""))


if __name__ == "__main__":
    main()
