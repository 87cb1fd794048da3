#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PERCENT = 28.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def masters_from_verilog(path):
    with open(path) as netlist:
        matches = INSTANCE_PATTERN.finditer(netlist.read())
        return [match.group(1) for match in matches if match.group(1) not in KEYWORDS]


def masters_from_odb(path):
    # The database is read by OpenROAD's Python, which runs this file again to list the masters.
    command = ["openroad", "-python", "-no_splash", "-no_init", __file__, "--list-masters", path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.stderr.write(result.stderr[-2000:])
        raise RuntimeError(f"openroad could not read {path}")
    return [line[len("MASTER "):] for line in result.stdout.splitlines() if line.startswith("MASTER ")]


def list_masters(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    for instance in block.getInsts():
        print("MASTER " + instance.getMaster().getName())


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="placed or routed .odb, or a Verilog netlist")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"FAIL slvt_share: {args.design} not found")
        return 1
    try:
        if args.design.endswith(".odb"):
            masters = masters_from_odb(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    # COUNT BY THRESHOLD VOLTAGE
    counts = collections.Counter()
    physical = 0
    other = 0
    for master in masters:
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            other += 1
        elif master.startswith(PHYSICAL_ONLY):
            physical += 1
        else:
            counts[FLAVORS[match.group(2)]] += 1
    cells = sum(counts.values())

    print(f"read {args.design}: {len(masters)} instances")
    print(f"  not counted: {physical} taps, fillers and decaps, {other} macros and other masters")
    for flavor in FLAVORS.values():
        print(f"  {flavor:5} {counts[flavor]:8}")
    if cells == 0:
        print("FAIL slvt_share: no standard cell found")
        return 1

    share = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} slvt_share: {share:.2f}% of {cells} cells (limit {LIMIT_PERCENT:.0f}%)")
    return 0 if verdict == "PASS" else 1


# OpenROAD's Python reports an exit through sys.exit as an error, so the listing returns normally.
if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--list-masters":
        list_masters(sys.argv[2])
    else:
        sys.exit(main())
