import argparse
import sys

from .traffic import TrafficError, run_traffic


def selftest():
    from .vectors import aes_failures, gcm_failures
    failures = aes_failures() + gcm_failures()
    try:
        from .crosscheck import run_crosscheck
        for seed in range(4):
            failures += run_crosscheck(seed)[0]
    except ImportError as error:
        failures.append(f"cross-check against the cryptography package could not run: {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("selftest " + ("failed" if failures else "passed"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description="Print the segments, patch records and register reads that the "
                    "engine gives for a traffic file (model/README.rst).")
    parser.add_argument("traffic", nargs="?", help="traffic file, or - for standard input")
    parser.add_argument("--selftest", action="store_true",
                        help="check AES and GCM against the typed-in vectors and the "
                             "cryptography package")
    arguments = parser.parse_args(argv)

    if arguments.selftest:
        return selftest()
    if arguments.traffic is None:
        parser.error("give a traffic file or --selftest")

    if arguments.traffic == "-":
        lines = sys.stdin.read().splitlines()
    else:
        with open(arguments.traffic) as handle:
            lines = handle.read().splitlines()
    try:
        run_traffic(lines)
    except TrafficError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
