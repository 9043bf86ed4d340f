#!/usr/bin/env python3
# Check of a kit update folder

import argparse
import decimal
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import PREFIX, views  # noqa: E402

# The rules files hold six significant digits, so a scaled value may be off by half a unit in the sixth
ROUNDING = 5.0001e-6

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL  {message}", flush=True)
    return condition


def read(path):
    try:
        with open(path, encoding="utf-8", errors="surrogateescape", newline="") as handle:
            return handle.read()
    except OSError as error:
        check(False, f"cannot read {path}: {error.strerror}")
        return None


def liberty_cells(text):
    return re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)


def braces_balance(text):
    depth = 0
    for token in re.findall(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', text, re.S):
        if token in "{}":
            depth += 1 if token == "{" else -1
            if depth < 0:
                return False
    return depth == 0


def lef_macros(text):
    return re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)


# Require equal lines, except where scaled_line passes a pair (True) or names its fault
def compare_lines(installed, written, path, scaled_line):
    old_lines, new_lines = installed.split("\n"), written.split("\n")
    if not check(len(old_lines) == len(new_lines), f"{path}: {len(new_lines)} lines, the installed file has {len(old_lines)}"):
        return
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        verdict = scaled_line(old, new)
        if verdict is None:
            check(old == new, f"{path}:{number}: changed where nothing should change")
        elif verdict is not True:
            check(False, f"{path}:{number}: {verdict}")


def exact(old, new, factor):
    try:
        return decimal.Decimal(new) == decimal.Decimal(old) * factor
    except decimal.InvalidOperation:
        return False


def check_tlef(installed, written, path, layers, factor):
    state = {"layer": None, "scaled": {layer: 0 for layer in layers}}
    capacitance = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$")

    def scaled_line(old, new):
        opened = re.match(r"^\s*LAYER\s+(\S+)\s*$", old)
        if opened:
            state["layer"] = opened.group(1)
        elif re.match(rf"^\s*END\s+{re.escape(state['layer'] or '')}\s*$", old):
            state["layer"] = None
        before, after = capacitance.match(old), capacitance.match(new)
        if state["layer"] not in layers or before is None:
            return None
        if after is None or before.group(1) != after.group(1) or before.group(3) != after.group(3):
            return "capacitance line changed beyond its value"
        state["scaled"][state["layer"]] += 1
        return True if exact(before.group(2), after.group(2), factor) else \
            f"{state['layer']} {after.group(2)} is not exactly {factor} x {before.group(2)}"

    compare_lines(installed, written, path, scaled_line)
    for layer, count in state["scaled"].items():
        check(count == 2, f"{path}: {count} capacitance values of {layer} checked, expected CPERSQDIST and EDGECAPACITANCE")


def routing_order(tlef):
    blocks = re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", tlef, re.M | re.S)
    return [name for name, body in blocks if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]


def check_rules(installed, written, path, indices, factor):
    state = {"section": None, "rows": {index: 0 for index in indices}}

    def scaled_line(old, new):
        header = re.match(r"^Metal (\d+) (\w+)", old)
        if header:
            state["section"] = (int(header.group(1)), header.group(2))
            return None
        fields, updated = old.split(), new.split()
        section = state["section"]
        if section is None or section[0] not in indices or section[1] == "RESOVER":
            return None
        if len(fields) != 4 or not re.match(r"^[\d.]", fields[0]):
            return None
        if len(updated) != 4 or fields[0] != updated[0] or fields[3] != updated[3]:
            return "distance or resistance changed in a capacitance row"
        state["rows"][section[0]] += 1
        for column in (1, 2):
            expected = float(fields[column]) * float(factor)
            if abs(float(updated[column]) - expected) > ROUNDING * abs(expected):
                return f"Metal {section[0]} {section[1]}: {updated[column]} is not {factor} x {fields[column]}"
        return True

    compare_lines(installed, written, path, scaled_line)
    for index, rows in state["rows"].items():
        check(rows > 0, f"{path}: no capacitance rows of Metal {index}")
    return sum(state["rows"].values())


def check_setrc(installed, written, path, layers, factor):
    seen = []
    capacitance = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s.*?-capacitance\s+)(\S+)(.*)$")

    def scaled_line(old, new):
        before, after = capacitance.match(old), capacitance.match(new)
        if before is None or before.group(2) not in layers:
            return None
        if after is None or before.group(1) != after.group(1) or before.group(4) != after.group(4):
            return "set_layer_rc line changed beyond its capacitance"
        seen.append(before.group(2))
        return True if exact(before.group(3), after.group(3), factor) else f"{after.group(3)} is not exactly {factor} x {before.group(3)}"

    compare_lines(installed, written, path, scaled_line)
    check(sorted(seen) == sorted(layers), f"{path}: capacitance checked on {seen}, expected {layers}")


def main():
    parser = argparse.ArgumentParser(description="Check a kit update folder against the installed kit.")
    parser.add_argument("--out", required=True, help="update folder written by kit_update.py")
    parser.add_argument("--factor", default="1.12")
    parser.add_argument("--layers", default="met1,met2,met3")
    args = parser.parse_args()
    out = Path(args.out)
    factor = decimal.Decimal(args.factor)
    layers = args.layers.split(",")
    table = views()

    # Read the withdrawn list and test it against the naming rules
    print(f"Checking {out}", flush=True)
    listed = read(out / "withdrawn.txt")
    if listed is None:
        sys.exit("FAIL  no withdrawn.txt, so nothing else can be checked")
    withdrawn = set(listed.split())
    check(len(withdrawn) == len(listed.split()) and withdrawn, "withdrawn.txt is empty or lists a cell twice")
    installed_cells = set(liberty_cells(read(table[0][0]) or ""))
    check(withdrawn <= installed_cells, f"withdrawn.txt names cells the kit does not have: {sorted(withdrawn - installed_cells)}")
    by_name = {name for name in installed_cells if re.search(r"dlygate|dlymetal", name)}
    by_name |= {PREFIX + "clkbuf_1", PREFIX + "clkinv_1"}
    check(by_name <= withdrawn, f"withdrawn.txt leaves out {sorted(by_name - withdrawn)}")
    print(f"withdrawn.txt: {len(withdrawn)} cells", flush=True)

    # Compare every written view with its installed one
    tlef = read(next(source for source, kind, _ in table if kind == "tlef")) or ""
    order = routing_order(tlef)
    indices = {order.index(layer) + 1 for layer in layers if check(layer in order, f"{layer} is not a routing layer of the technology LEF")}
    for source, kind, place in table:
        start = len(failures)
        installed, written = read(source), read(out / place)
        if installed is None or written is None:
            continue
        if kind == "liberty":
            cells = liberty_cells(written)
            check(not withdrawn & set(cells), f"{place} still has {sorted(withdrawn & set(cells))}")
            check(set(cells) == set(liberty_cells(installed)) - withdrawn and len(cells) == len(set(cells)),
                  f"{place} does not hold exactly the installed cells less the withdrawn ones")
            check(braces_balance(written), f"{place}: braces do not balance")
            detail = f"{len(cells)} cells"
        elif kind == "lef":
            macros = lef_macros(written)
            check(not withdrawn & set(macros), f"{place} still has {sorted(withdrawn & set(macros))}")
            check(set(macros) == set(lef_macros(installed)) - withdrawn and len(macros) == len(set(macros)),
                  f"{place} does not hold exactly the installed macros less the withdrawn ones")
            check(re.search(r"^\s*END\s+LIBRARY\b", written, re.M), f"{place}: no END LIBRARY")
            detail = f"{len(macros)} macros"
        elif kind == "tlef":
            check_tlef(installed, written, place, layers, factor)
            detail = f"{', '.join(layers)} x {factor}, other lines unchanged"
        elif kind == "rules":
            rows = check_rules(installed, written, place, indices, factor)
            detail = f"{rows} rows of Metal {', '.join(str(index) for index in sorted(indices))} x {factor}, other lines unchanged"
        else:
            check_setrc(installed, written, place, layers, factor)
            detail = f"{', '.join(layers)} x {factor}, other lines unchanged"
        print(f"{'pass' if len(failures) == start else 'FAIL'}  {place}: {detail}", flush=True)

    if failures:
        sys.exit(f"FAIL  {len(failures)} problems in {out}")
    print(f"PASS  {out}")


if __name__ == "__main__":
    main()
