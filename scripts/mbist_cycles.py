#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_CYCLES = 20000


def main():
    parser = argparse.ArgumentParser(description="memory test duration from a bench log")
    parser.add_argument("log", help="log of the bench's memory test run")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        print(f"FAIL mbist_cycles: {error}")
        return 1

    figures = [int(value) for value in re.findall(r"^FIGURE mbist_cycles (\d+)\s*$", text, re.MULTILINE)]
    print(f"read {args.log}: {len(figures)} memory test figures")
    if not figures:
        print("FAIL mbist_cycles: no line 'FIGURE mbist_cycles N'")
        return 1

    worst = max(figures)
    verdict = "PASS" if worst <= LIMIT_CYCLES else "FAIL"
    print(f"{verdict} mbist_cycles: {worst} cycles (limit {LIMIT_CYCLES})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
