#!/usr/bin/env python3
# Kit-update ECO checks

import argparse
import collections
import os
import re
import sys
import tomllib

import odb

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOT_COUNTED_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
NOT_COUNTED_NAME = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
FILL_NAME = re.compile(r"__(fill|decap)_")
UTILIZATION_FIGURE = "utilisation_pct"
SPLIT_SUFFIX = "_ab"
SPLIT_CELL = re.compile(r"__a222oi_1$")
PREFIX = "sky130_fd_sc_hd__"

# Without a bar in the limits, the utilization may rise by as much as the ECO may change: the frozen
# design's figure with 8% more standard cell area
CHANGE_LIMIT_PCT = 8.0


def finish(failures, label):
    print(f"{label} {'PASS' if not failures else f'FAIL ({failures} failed)'}", flush=True)
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def stop(message, label):
    print(f"FAIL  {message}", flush=True)
    finish(1, label)


def result(ok, text):
    print(("pass  " if ok else "FAIL  ") + text, flush=True)
    return 0 if ok else 1


def read_block(path, label):
    if not os.path.isfile(path):
        stop(f"no database {path}", label)
    print(f"Reading {path}", flush=True)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"cannot read {path}", label)
    return database, database.getChip().getBlock()


def read_withdrawn(path, label):
    if not os.path.isfile(path):
        stop(f"no list of withdrawn cells {path}", label)
    with open(path) as handle:
        lines = handle.read().splitlines()
    names = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not re.fullmatch(rf"{PREFIX}\w+", line.strip()):
            stop(f"{path}:{number}: unparsed line: {line}", label)
        names.append(line.strip())
    if not names:
        stop(f"{path} lists no cell", label)
    if len(set(names)) != len(names):
        stop(f"{path} lists a cell twice", label)
    print(f"Read {path}: {len(names)} withdrawn cells", flush=True)
    return set(names)


def places(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if (not master.isBlock() and inst.isPlaced() and master.getType() not in NOT_COUNTED_TYPES
                and not NOT_COUNTED_NAME.search(master.getName())):
            found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


def short(name):
    return name.replace(PREFIX, "")


def check_withdrawn(args):
    label = "WITHDRAWN"
    withdrawn = read_withdrawn(args.withdrawn, label)
    frozen_db, frozen = read_block(args.frozen_odb, label)
    _, eco = read_block(args.odb, label)
    failures = 0

    # Require every listed name to be a cell of the frozen design's libraries
    masters = {master.getName() for library in frozen_db.getLibs() for master in library.getMasters()}
    unknown = sorted(withdrawn - masters)
    failures += result(not unknown, f"every withdrawn cell is a master of the frozen database"
                       + (f" (not: {', '.join(unknown[:5])})" if unknown else ""))

    # Count the withdrawn instances before and after
    before = collections.Counter(inst.getMaster().getName() for inst in frozen.getInsts()
                                 if inst.getMaster().getName() in withdrawn)
    left = [(inst.getName(), inst.getMaster().getName()) for inst in eco.getInsts()
            if inst.getMaster().getName() in withdrawn]
    print(f"The frozen design has {sum(before.values())} instances of {len(before)} withdrawn cells", flush=True)
    for name, count in sorted(before.items()):
        print(f"      {short(name):<24} {count:6d}", flush=True)
    failures += result(sum(before.values()) > 0, "the list names cells that the frozen design uses")
    for name, master in left[:10]:
        print(f"      left: {name} {master}", flush=True)
    failures += result(not left, f"no withdrawn instance in {args.odb} ({len(left)} found)")
    finish(failures, label)


def check_changes(args):
    label = "ECO CHANGES"
    withdrawn = read_withdrawn(args.withdrawn, label)
    _, frozen_block = read_block(args.frozen_odb, label)
    _, eco_block = read_block(args.odb, label)
    frozen = places(frozen_block)
    eco = places(eco_block)
    frozen_macros = sum(1 for inst in frozen_block.getInsts() if inst.getMaster().isBlock())
    if not frozen:
        stop(f"{args.frozen_odb} has no placed standard cell", label)
    print(f"Standard cells without fill, decap and taps: {len(frozen)} frozen, {len(eco)} after the ECO", flush=True)

    # Sort each instance by kind; a withdrawn one counts as replaced whatever size and place it ends at
    replaced = collections.Counter()
    split = collections.Counter()
    resized = collections.Counter()
    added = collections.Counter()
    moved = 0
    for name, (master, location, orient) in eco.items():
        if name in frozen:
            frozen_master, frozen_location, frozen_orient = frozen[name]
            if frozen_master in withdrawn:
                replaced[(frozen_master, master)] += 1
            elif frozen_master != master:
                resized[(frozen_master, master)] += 1
            elif (frozen_location, frozen_orient) != (location, orient):
                moved += 1
            continue
        base = name[:-len(SPLIT_SUFFIX)]
        if name.endswith(SPLIT_SUFFIX) and base in frozen and SPLIT_CELL.search(frozen[base][0]) \
                and frozen[base][0] in withdrawn:
            split[master] += 1
        else:
            added[master] += 1
    removed = collections.Counter(frozen[name][0] for name in frozen if name not in eco)

    # Report by kind
    print("Replaced withdrawn cells, by cell type", flush=True)
    for (before, after), count in sorted(replaced.items()):
        print(f"      {short(before):<24} -> {short(after):<24} {count:6d}", flush=True)
    print(f"Added as the second cell of a split: "
          + (", ".join(f"{short(master)} {count}" for master, count in sorted(split.items())) or "none"), flush=True)
    print("Resized", flush=True)
    for (before, after), count in sorted(resized.items()):
        print(f"      {short(before):<24} -> {short(after):<24} {count:6d}", flush=True)
    print("Added", flush=True)
    for master, count in sorted(added.items()):
        print(f"      {short(master):<24} {count:6d}", flush=True)
    for master, count in sorted(removed.items()):
        print(f"      removed {short(master):<24} {count:6d}", flush=True)

    # Judge the changes beyond the replacements against the limit
    splits_of = sum(count for (before, _), count in replaced.items() if SPLIT_CELL.search(before))
    changed = sum(resized.values()) + sum(added.values()) + sum(removed.values()) + moved
    percent = 100.0 * changed / len(frozen)
    print(f"replaced {sum(replaced.values())} (split {splits_of}, and-or cells added {sum(split.values())}), "
          f"resized {sum(resized.values())}, added {sum(added.values())}, removed {sum(removed.values())}, "
          f"moved {moved}", flush=True)
    as_the_eco_counts = sum(resized.values()) + sum(added.values()) + sum(removed.values())
    print(f"note  as the ECO counts, without moves and with the {frozen_macros} SRAMs in the base: "
          f"{100.0 * as_the_eco_counts / (len(frozen) + frozen_macros):.2f}%", flush=True)
    failures = result(sum(split.values()) == splits_of,
                      f"each split a222oi has its and-or cell ({splits_of} split, {sum(split.values())} and-or cells)")
    failures += result(percent < args.limit_pct,
                       f"changed and added beyond the replacements {changed} of {len(frozen)}, {percent:.2f}%, "
                       f"limit {args.limit_pct:g}%")
    finish(failures, label)


def check_srams(args):
    label = "SRAM PLACEMENT"
    _, frozen_block = read_block(args.frozen_odb, label)
    _, eco_block = read_block(args.odb, label)

    def macros(block):
        return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus()) for inst in block.getInsts() if inst.getMaster().isBlock()}

    frozen, eco = macros(frozen_block), macros(eco_block)
    failures = result(len(frozen) >= args.srams, f"{len(frozen)} SRAMs in the frozen database, {args.srams} expected")
    for name in sorted(set(frozen) | set(eco)):
        if name not in eco:
            failures += result(False, f"{name} is missing after the ECO")
        elif name not in frozen:
            failures += result(False, f"{name} ({eco[name][0]}) is not in the frozen database")
        else:
            master, (x, y), orient, status = eco[name]
            same = eco[name] == frozen[name]
            text = f"{name} {short(master)} at ({x / 1000:.3f}, {y / 1000:.3f}) {orient} {status}"
            if not same:
                was_master, (was_x, was_y), was_orient, was_status = frozen[name]
                text += f", frozen {short(was_master)} at ({was_x / 1000:.3f}, {was_y / 1000:.3f}) {was_orient} {was_status}"
            failures += result(same, text)
    finish(failures, label)


def utilization(block):
    unit = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            macros += area
        elif master.getType() != "CORE_SPACER" and not FILL_NAME.search(master.getName()):
            cells += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / unit / unit
    return cells, macros, core_area


def check_utilization(args):
    label = "UTILIZATION"

    # Read a goal on the utilization from the limits
    if not os.path.isfile(args.limits):
        stop(f"no limits file {args.limits}", label)
    try:
        with open(args.limits, "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
    except tomllib.TOMLDecodeError as error:
        stop(f"cannot read {args.limits}: {error}", label)
    limit = next((float(goal["max"]) for goal in goals
                  if goal.get("figure") == UTILIZATION_FIGURE and "max" in goal), None)
    limits_name = os.path.abspath(args.limits)
    if limits_name.startswith(PROJECT_ROOT + os.sep):
        limits_name = os.path.relpath(limits_name, PROJECT_ROOT)
    _, frozen_block = read_block(args.frozen_odb, label)
    _, eco_block = read_block(args.odb, label)
    frozen_cells, _, frozen_core = utilization(frozen_block)
    cells, macros, core_area = utilization(eco_block)
    if core_area <= 0 or frozen_core != core_area:
        stop(f"core areas differ or are empty: frozen {frozen_core:.0f} um2, ECO {core_area:.0f} um2", label)
    frozen_percent = 100.0 * (frozen_cells + macros) / core_area
    percent = 100.0 * (cells + macros) / core_area

    # Take the limit from the command line, else from a goal of the limits, else from the frozen design
    if args.limit_pct is not None:
        limit, source = args.limit_pct, "from the command line"
    elif limit is not None:
        source = f"the goal {UTILIZATION_FIGURE} of {limits_name}"
    else:
        limit = 100.0 * (frozen_cells * (1 + CHANGE_LIMIT_PCT / 100) + macros) / core_area
        source = (f"the frozen design's {frozen_percent:.2f}% with {CHANGE_LIMIT_PCT:g}% more standard cell area, "
                  f"since {limits_name} sets no goal {UTILIZATION_FIGURE}")
    print("Utilization: standard cells without fill and decap, taps and diodes included, and SRAMs, over the core",
          flush=True)
    print(f"      frozen {frozen_cells:.0f} um2, ECO {cells:.0f} um2 ({cells - frozen_cells:+.0f} um2), "
          f"SRAMs {macros:.0f} um2, core {core_area:.0f} um2", flush=True)
    print(f"      frozen {frozen_percent:.2f}%; limit {limit:.2f}%, {source}", flush=True)
    failures = result(percent <= limit, f"utilization after the ECO {percent:.2f}%, limit {limit:.2f}%")
    finish(failures, label)


def main():
    parser = argparse.ArgumentParser(description="Checks of the kit-update ECO's database against the frozen one")
    parser.add_argument("check", choices=("withdrawn", "changes", "srams", "utilization"))
    parser.add_argument("--odb", required=True, help="the ECO's final database")
    parser.add_argument("--frozen-odb", required=True, help="the frozen design's final database")
    parser.add_argument("--withdrawn", help="withdrawn.txt of the kit update")
    parser.add_argument("--limit-pct", type=float, help="largest share of changed instances, or utilization")
    parser.add_argument("--limits", default=os.path.join(PROJECT_ROOT, "signoff/if_detector.limits.toml"))
    parser.add_argument("--srams", type=int, default=10, help="least number of SRAMs expected")
    args = parser.parse_args()
    if args.check in ("withdrawn", "changes") and not args.withdrawn:
        stop("--withdrawn is required", args.check.upper())
    if args.check == "changes" and args.limit_pct is None:
        args.limit_pct = CHANGE_LIMIT_PCT
    {"withdrawn": check_withdrawn, "changes": check_changes, "srams": check_srams,
     "utilization": check_utilization}[args.check](args)


if __name__ == "__main__":
    main()
