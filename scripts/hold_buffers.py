#!/usr/bin/env python3
# Hold buffer area

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

# Find check_common beside this script, since openroad -python need not put its folder on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import finish

# repair_timing names each hold buffer "hold" and a serial number, in the instance's hierarchy if it has one
HOLD_NAME = re.compile(r"(^|/)hold[0-9]+$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAME = re.compile(r"__(fill|decap|tap|diode|fakediode)")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted ([0-9]+) hold buffers")
NO_VIOLATIONS = re.compile(r"\[INFO RSZ-0033\] No hold violations found")
UNREPAIRED = re.compile(r"Unable to repair all hold violations")
CTS_LOG = "4_1_cts.log"
SESSION_TIMEOUT = 3600


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def measure(odb_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    square = float(block.getDbUnitsPerMicron()) ** 2
    print(f"Read {odb_path}", flush=True)

    # Sort instances into macros, physical-only cells, logic cells and hold buffers
    totals = collections.defaultdict(lambda: [0, 0.0])
    masters = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / square
        if master.isBlock():
            kind = "macros"
        elif master.getType() in PHYSICAL_TYPES or master.isFiller() or PHYSICAL_NAME.search(master.getName()):
            kind = "physical"
        else:
            kind = "cells"
            if HOLD_NAME.search(inst.getName()):
                totals["hold"][0] += 1
                totals["hold"][1] += area
                masters[master.getName()] += 1
        totals[kind][0] += 1
        totals[kind][1] += area

    with open(json_path, "w") as handle:
        json.dump({"totals": totals, "masters": masters}, handle)


def read_logs(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(path, errors="replace") as handle:
            text = handle.read()
        inserted = [int(count) for count in INSERTED.findall(text)]
        clean = len(NO_VIOLATIONS.findall(text))
        if inserted or clean:
            found[os.path.basename(path)] = (sum(inserted), len(inserted) + clean, bool(UNREPAIRED.search(text)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers against a share of the cell area")
    parser.add_argument("--odb", required=True, help="database after hold repair")
    parser.add_argument("--logs", required=True, help="the flow's log folder of the run")
    parser.add_argument("--limit-pct", type=float, default=8.0, help="largest hold buffer area, percent of cells")
    parser.add_argument("--report", help="file for the summary")
    parser.add_argument("--json", help=argparse.SUPPRESS)
    args = parser.parse_args()

    # Inside openroad, count the database
    if args.json:
        measure(args.odb, args.json)
        return

    # Check that hold repair ran at the clock tree stage
    print(f"Reading the logs in {args.logs}", flush=True)
    if not os.path.isfile(os.path.join(args.logs, CTS_LOG)):
        fail(f"no {CTS_LOG} in {args.logs}")
    repairs = read_logs(args.logs)
    faults = []
    if CTS_LOG not in repairs:
        faults.append(f"{CTS_LOG} shows no hold repair (neither RSZ-0032 nor RSZ-0033)")

    # Count the database in openroad
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "area.json")
        command = ["openroad", "-no_splash", "-python", os.path.abspath(__file__),
                   "--odb", os.path.abspath(args.odb), "--logs", args.logs, "--json", json_path]
        print("Counting cells in openroad", flush=True)
        try:
            result = subprocess.run(command, stdin=subprocess.DEVNULL, capture_output=True, text=True,
                                    timeout=SESSION_TIMEOUT)
        except FileNotFoundError:
            fail("openroad is not on PATH")
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past {SESSION_TIMEOUT} s")
        if result.returncode != 0 or not os.path.exists(json_path):
            print(result.stdout[-3000:], result.stderr[-3000:])
            fail(f"openroad exited with code {result.returncode}")
        with open(json_path) as handle:
            counted = json.load(handle)

    # Compare and judge
    totals = counted["totals"]
    hold_count, hold_area = totals.get("hold", [0, 0.0])
    cell_count, cell_area = totals.get("cells", [0, 0.0])
    if cell_area <= 0:
        fail("the database has no standard cells")
    percent = 100.0 * hold_area / cell_area
    if percent > args.limit_pct:
        faults.append(f"hold buffers take {percent:.2f}% of the cell area, more than {args.limit_pct:g}%")
    lines = [f"Hold buffers in {os.path.abspath(args.odb)}", ""]
    lines.append(f"{'Item':<44} {'count':>8} {'area um2':>12}")
    lines.append(f"{'Hold buffers in the database':<44} {hold_count:8d} {hold_area:12.1f}")
    lines.append(f"{'Standard cells, hold buffers included':<44} {cell_count:8d} {cell_area:12.1f}")
    for kind, label in (("physical", "Fill, decap, tap and diode cells"), ("macros", "Macros")):
        count, area = totals.get(kind, [0, 0.0])
        lines.append(f"{label + ' (left out)':<44} {count:8d} {area:12.1f}")
    lines.append("")
    for name, count in sorted(counted["masters"].items()):
        lines.append(f"Hold buffer master {name}: {count}")
    for name, (inserted, runs, unrepaired) in repairs.items():
        note = ", some violations left unrepaired" if unrepaired else ""
        lines.append(f"Log {name}: {runs} hold repair runs, {inserted} buffers inserted{note}")
    at_cts = repairs.get(CTS_LOG, (0, 0, False))[0]
    logged = sum(inserted for inserted, _, _ in repairs.values())
    lines.append(f"Hold buffers inserted at the clock tree {at_cts}, in all logs {logged}, "
                 f"found in the database {hold_count}")
    lines.append(f"Hold buffer area {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area, {percent:.2f}%, "
                 f"limit {args.limit_pct:g}%")
    finish(lines, faults, args.report)


if __name__ == "__main__":
    main()
