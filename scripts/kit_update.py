#!/usr/bin/env python3
# Kit update for the ECO

import argparse
import decimal
import os
import re
import sys
import tomllib
from pathlib import Path

# Keep the import below from leaving a bytecode folder in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scale_rc_rules import RCX_INDEX, scale_rules  # noqa: E402

PROJECT_ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "sky130hd"
CELL_VIEWS = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
OPENLANE = PDK_ROOT / "sky130A" / "libs.tech" / "openlane"
PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCK_CELLS = {"clkbuf_1": "drive-1 clock buffer", "clkinv_1": "drive-1 clock inverter"}
RULE_NAMES = ["dlygate", "dlymetal", "AOI", "OAI", "clock"]


# Installed view, its kind and its place in the update folder
def views():
    table = [(CELL_VIEWS / "lib" / f"{PREFIX}{corner}.lib", "liberty", f"kit/{PREFIX}{corner}.lib") for corner in CORNERS]
    table += [
        (PLATFORM / "lef" / "sky130_fd_sc_hd.tlef", "tlef", "platform/sky130_fd_sc_hd.tlef"),
        (PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef", "lef", "platform/sky130_fd_sc_hd_merged.lef"),
        (CELL_VIEWS / "lef" / "sky130_fd_sc_hd.lef", "lef", "kit/sky130_fd_sc_hd.lef"),
        (PLATFORM / "rcx_patterns.rules", "rules", "platform/rcx_patterns.rules"),
    ]
    table += [(OPENLANE / f"rules.openrcx.sky130A.{rc}.calibre", "rules", f"kit/rules.openrcx.sky130A.{rc}.calibre")
              for rc in ("min", "nom", "max")]
    table.append((PLATFORM / "setRC.tcl", "setrc", "platform/setRC.tcl"))
    return table


def fail(message):
    sys.exit(f"FAIL  {message}")


def read(path):
    try:
        with open(path, encoding="utf-8", errors="surrogateescape", newline="") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    with open(partial, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
        handle.write(text)
    os.replace(partial, path)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def whole_lines(text, start, end):
    line_start = text.rfind("\n", 0, start) + 1
    if not text[line_start:start].strip():
        start = line_start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if not text[end:line_end].strip():
        end = line_end

    # Take one of two blank lines around the removed block along with it
    if text[max(start - 2, 0):start] == "\n\n" and text[end:end + 1] == "\n":
        end += 1
    return start, end


def cut(text, spans):
    pieces, position = [], 0
    for start, end in sorted(spans):
        if start < position:
            fail("two of the spans to remove overlap")
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


# Liberty groups

LIBERTY_TOKEN = re.compile(r'\b(\w+)\s*\(([^(){};]*)\)\s*\{|"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)


class Group:
    __slots__ = ("kind", "name", "start", "end", "children")

    def __init__(self, kind, name, start):
        self.kind, self.name, self.start, self.end, self.children = kind, name, start, None, []


def parse_liberty(text, path):
    root = Group("file", "", 0)
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'), match.start())
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(0) == "{":
            fail(f"{path}:{line_of(text, match.start())}: brace without a group header")
        elif match.group(0) == "}":
            if len(stack) == 1:
                fail(f"{path}:{line_of(text, match.start())}: closing brace without a group")
            stack.pop().end = match.end()
    if len(stack) > 1:
        fail(f"{path}:{line_of(text, stack[-1].start)}: group {stack[-1].kind} ({stack[-1].name}) is never closed")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1 or len(root.children) != 1:
        fail(f"{path}: expected one library group at the top, found {[group.kind for group in root.children]}")
    cells = {}
    for group in libraries[0].children:
        if group.kind == "cell":
            if group.name in cells:
                fail(f"{path}:{line_of(text, group.start)}: cell {group.name} is defined twice")
            cells[group.name] = group
    if not cells:
        fail(f"{path}: no cell groups")
    return cells


def own_text(text, group):
    pieces, position = [], group.start
    for child in group.children:
        pieces.append(text[position:child.start])
        position = child.end
    pieces.append(text[position:group.end])
    return "".join(pieces)


def input_pins(text, cell, path):
    if any(child.kind in ("bus", "bundle") for child in cell.children):
        fail(f"{path}: {cell.name} has bus or bundle pins, which the pin count does not handle")
    count = 0
    for pin in (child for child in cell.children if child.kind == "pin"):
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?\s*;', own_text(text, pin))
        if direction is None:
            fail(f"{path}:{line_of(text, pin.start)}: pin {pin.name} of {cell.name} has no direction")
        count += direction.group(1) == "input"
    return count


def withdrawn_cells(text, cells, path):
    found = {}
    for name, cell in cells.items():
        if not name.startswith(PREFIX):
            continue
        short = name[len(PREFIX):]
        delay = re.search(r"dlygate|dlymetal", short)
        logic = re.fullmatch(r"(a[0-9b]+oi|o[0-9b]+ai)_1", short)
        if delay:
            found[name] = (delay.group(0), f"{delay.group(0)} delay cell")
        elif logic:
            inputs = input_pins(text, cell, path)
            if inputs >= 4:
                rule = "AOI" if short.startswith("a") else "OAI"
                found[name] = (rule, f"drive-1 {rule} cell with {inputs} inputs")
    for short, reason in CLOCK_CELLS.items():
        if PREFIX + short not in cells:
            fail(f"{path}: {PREFIX + short}, withdrawn by name, is not in the Liberty")
        found[PREFIX + short] = ("clock", reason)
    for rule in RULE_NAMES:
        if not any(entry[0] == rule for entry in found.values()):
            fail(f"{path}: the {rule} rule finds no cell")
    return found


def update_liberty(text, withdrawn, path):
    cells = parse_liberty(text, path)
    missing = sorted(set(withdrawn) - set(cells))
    if missing:
        fail(f"{path}: withdrawn cells missing from this corner: {', '.join(missing)}")
    result = cut(text, [whole_lines(text, cells[name].start, cells[name].end) for name in withdrawn])

    # Check the copy by parsing it again and counting its cells
    kept = parse_liberty(result, f"{path} (updated)")
    if set(kept) != set(cells) - set(withdrawn):
        fail(f"{path}: the updated copy does not hold exactly the cells that were kept")
    return result, len(cells), len(kept)


# LEF macros and layers

MACRO_START = re.compile(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$", re.M)


def lef_macros(text, path):
    macros, starts = {}, list(MACRO_START.finditer(text))
    if len(starts) != len(re.findall(r"^\s*MACRO\b", text, re.M)):
        fail(f"{path}: a MACRO line is not in the form MACRO name")
    for number, match in enumerate(starts):
        name = match.group(1)
        end = re.compile(rf"^[ \t]*END[ \t]+{re.escape(name)}[ \t]*$", re.M).search(text, match.end())
        following = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        if end is None or end.end() > following:
            fail(f"{path}:{line_of(text, match.start())}: MACRO {name} has no END {name} before the next MACRO")
        if name in macros:
            fail(f"{path}:{line_of(text, match.start())}: MACRO {name} is defined twice")
        macros[name] = (match.start(), end.end())
    if not macros:
        fail(f"{path}: no MACRO")
    if not re.search(r"^\s*END\s+LIBRARY\b", text, re.M):
        fail(f"{path}: no END LIBRARY")
    return macros


def update_lef(text, withdrawn, path):
    macros = lef_macros(text, path)
    missing = sorted(set(withdrawn) - set(macros))
    if missing:
        fail(f"{path}: withdrawn cells missing from this LEF: {', '.join(missing)}")
    result = cut(text, [whole_lines(text, *macros[name]) for name in withdrawn])
    kept = lef_macros(result, f"{path} (updated)")
    if set(kept) != set(macros) - set(withdrawn):
        fail(f"{path}: the updated copy does not hold exactly the macros that were kept")
    return result, len(macros), len(kept)


LAYER_BLOCK = re.compile(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
CAPACITANCE = re.compile(r"^([ \t]*(CAPACITANCE[ \t]+CPERSQDIST|EDGECAPACITANCE)[ \t]+)(\S+)([ \t]*;)", re.M)
NUMBER = re.compile(r"([-+]?(?:\d+\.?\d*|\.\d+))([eE][-+]?\d+)?")


# Multiply in decimal, so that the new value is exact, and keep the exponent of the kit's number
def scaled_number(token, factor):
    match = NUMBER.fullmatch(token)
    if match is None:
        fail(f"cannot read the number {token}")
    value = (decimal.Decimal(match.group(1)) * factor).normalize()
    return format(value, "f") + (match.group(2) or "")


def tlef_layers(text, path):
    layers = {match.group(1): match for match in LAYER_BLOCK.finditer(text)}
    if not layers:
        fail(f"{path}: no LAYER blocks")
    return layers


def layer_width(block, name, path):
    width = re.search(r"^[ \t]*WIDTH[ \t]+([\d.]+)[ \t]*;", block.group(2), re.M)
    if width is None:
        fail(f"{path}: layer {name} has no WIDTH")
    return float(width.group(1))


def update_tlef(text, layers, factor, path):
    blocks = tlef_layers(text, path)
    changes, pieces, position = [], [], 0
    for layer in layers:
        if layer not in blocks:
            fail(f"{path}: no LAYER {layer}")
    for layer in sorted(layers, key=lambda name: blocks[name].start()):
        block = blocks[layer]
        found = list(CAPACITANCE.finditer(text, block.start(2), block.end(2)))
        if sorted(re.sub(r"\s+", " ", match.group(2)) for match in found) != ["CAPACITANCE CPERSQDIST", "EDGECAPACITANCE"]:
            fail(f"{path}: layer {layer} does not have one CPERSQDIST and one EDGECAPACITANCE")
        for match in found:
            new = scaled_number(match.group(3), factor)
            pieces += [text[position:match.start(3)], new]
            position = match.end(3)
            changes.append((layer, match.group(2).split()[-1], match.group(3), new))
    pieces.append(text[position:])
    return "".join(pieces), changes


# Extraction rules and setRC

# Compare the minimum widths with the tLEF, because the Metal numbers of a rules file carry no layer names
def check_rules_numbering(text, blocks, path, tlef_path):
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if count is None or int(count.group(1)) != len(RCX_INDEX):
        fail(f"{path}: LayerCount is not {len(RCX_INDEX)}, so the layers are not li1 to met5")
    widths = {int(match.group(1)): float(match.group(2))
              for match in re.finditer(r"^Metal (\d+) OVER\s*\nWIDTH Table \d+ entries:\s+([\d.]+)", text, re.M)}
    for layer, index in RCX_INDEX.items():
        expected = layer_width(blocks[layer], layer, tlef_path)
        if widths.get(index) != expected:
            fail(f"{path}: Metal {index} has width {widths.get(index)}, but {layer} is {expected} wide")


def update_rules(text, layers, factor, path):
    for layer in layers:
        if scale_rules(text, [layer], float(factor))[1] == 0:
            fail(f"{path}: no capacitance rows of {layer} (Metal {RCX_INDEX[layer]})")
    result, rows = scale_rules(text, layers, float(factor))
    if result.count("\n") != text.count("\n"):
        fail(f"{path}: scaling changed the number of lines")
    return result, rows


SETRC_CAPACITANCE = re.compile(r"^([ \t]*set_layer_rc[ \t]+-layer[ \t]+(\S+)[ \t].*?-capacitance[ \t]+)(\S+)", re.M)


def update_setrc(text, layers, factor, path):
    changes, pieces, position = [], [], 0
    for match in SETRC_CAPACITANCE.finditer(text):
        if match.group(2) in layers:
            new = scaled_number(match.group(3), factor)
            pieces += [text[position:match.start(3)], new]
            position = match.end(3)
            changes.append((match.group(2), match.group(3), new))
    pieces.append(text[position:])
    counted = [change[0] for change in changes]
    if sorted(counted) != sorted(layers):
        fail(f"{path}: expected one set_layer_rc -capacitance for each of {', '.join(layers)}, found {counted}")
    return "".join(pieces), changes


# Flow settings

# Stop if the flow or sign-off reads a technology LEF other than the platform's, which is the only one updated
def check_tech_lef(tlef):
    platform_config = read(PLATFORM / "config.mk")
    named = re.search(r"^export TECH_LEF\s*\??=\s*\$\(PLATFORM_DIR\)/(\S+)", platform_config, re.M)
    if named is None or PLATFORM / named.group(1) != tlef:
        fail(f"the platform's TECH_LEF is not {tlef}")
    project_config = PROJECT_ROOT / "flow" / "config.mk"
    if re.search(r"^\s*(override\s+)?(export\s+)?TECH_LEF\b", read(project_config), re.M):
        fail(f"{project_config} sets its own TECH_LEF, which this update does not rewrite")
    for config in sorted((PROJECT_ROOT / "signoff").glob("*.toml")):
        if tomllib.loads(read(config)).get("platform", {}).get("lef"):
            fail(f"{config} gives sign-off its own platform LEFs, which this update does not rewrite")


def check_out(out):
    for installed in (PDK_ROOT, FLOW_HOME):
        if out == installed.resolve() or installed.resolve() in out.parents:
            fail(f"--out {out} is inside the installed kit {installed}")
    build = (PROJECT_ROOT / "build").resolve()
    if (out == PROJECT_ROOT or PROJECT_ROOT in out.parents) and not (out == build or build in out.parents):
        fail(f"--out {out} is inside the repository; use a build folder")


def main():
    parser = argparse.ArgumentParser(description="Write the kit update (withdrawn cells, raised met1 to met3 capacitance) into a build folder.")
    parser.add_argument("--out", required=True, help="update folder")
    parser.add_argument("--factor", default="1.12", help="capacitance factor")
    parser.add_argument("--layers", default="met1,met2,met3")
    args = parser.parse_args()

    try:
        factor = decimal.Decimal(args.factor)
    except decimal.InvalidOperation:
        fail(f"--factor {args.factor} is not a number")
    if not factor.is_finite() or factor <= 0:
        fail(f"--factor {args.factor} must be positive")
    layers = [layer.strip() for layer in args.layers.split(",") if layer.strip()]
    if not layers or any(layer not in RCX_INDEX or layer == "li1" for layer in layers) or len(set(layers)) != len(layers):
        fail(f"--layers {args.layers} must list distinct metals among met1 to met5")
    out = Path(args.out).resolve()
    check_out(out)
    table = views()
    for source, _, _ in table:
        if not source.is_file():
            fail(f"installed view {source} is missing")
    liberties = [(source, place) for source, kind, place in table if kind == "liberty"]
    tlef_source = next(source for source, kind, _ in table if kind == "tlef")
    written, summary = [], []

    # Find the withdrawn cells in every corner
    print(f"Step 1  withdrawn cells, by rule from {len(liberties)} Liberty corners", flush=True)
    texts, withdrawn = {}, None
    for source, _ in liberties:
        texts[source] = read(source)
        found = withdrawn_cells(texts[source], parse_liberty(texts[source], source), source)
        if withdrawn is not None and found != withdrawn:
            fail(f"{source} withdraws {sorted(set(found) ^ set(withdrawn))} differently from {liberties[0][0].name}")
        withdrawn = found
    for name in sorted(withdrawn):
        print(f"        {name:<34} {withdrawn[name][1]}")
    for rule in RULE_NAMES:
        print(f"        rule {rule:<9} {sum(entry[0] == rule for entry in withdrawn.values())} cells")
    write(out / "withdrawn.txt", "".join(f"{name}\n" for name in sorted(withdrawn)))
    written.append(out / "withdrawn.txt")

    # Remove the cells from the Liberty corners
    print("Step 2  Liberty corners without the withdrawn cells", flush=True)
    for source, place in liberties:
        result, before, after = update_liberty(texts.pop(source), withdrawn, source)
        write(out / place, result)
        written.append(out / place)
        summary.append((source.name, f"{before} cells, {before - after} removed, {after} kept"))
        print(f"        {source.name}: {before} cells, {before - after} removed, {after} kept", flush=True)

    # Scale the technology LEF and remove the macros from the cell LEFs
    print("Step 3  technology LEF and cell LEFs", flush=True)
    check_tech_lef(tlef_source)
    tlef_text = read(tlef_source)
    blocks = tlef_layers(tlef_text, tlef_source)
    for source, kind, place in table:
        if kind == "tlef":
            result, changes = update_tlef(tlef_text, layers, factor, source)
            for layer, key, old, new in changes:
                print(f"        {source.name}: {layer} {key} {old} -> {new}")
            summary.append((source.name, f"{len(changes)} values scaled on {', '.join(layers)}"))
        elif kind == "lef":
            result, before, after = update_lef(read(source), withdrawn, source)
            print(f"        {source.name}: {before} macros, {before - after} removed, {after} kept")
            summary.append((source.name, f"{before} macros, {before - after} removed, {after} kept"))
        else:
            continue
        write(out / place, result)
        written.append(out / place)

    # Raise the capacitance rows of the extraction rules
    print(f"Step 4  extraction rules, {', '.join(f'{layer} as Metal {RCX_INDEX[layer]}' for layer in layers)}", flush=True)
    for source, kind, place in table:
        if kind == "rules":
            text = read(source)
            check_rules_numbering(text, blocks, source, tlef_source)
            result, rows = update_rules(text, layers, factor, source)
            write(out / place, result)
            written.append(out / place)
            print(f"        {source.name}: {rows} rows scaled", flush=True)
            summary.append((source.name, f"{rows} capacitance rows scaled"))

    # Raise the layer capacitance of the estimates
    print("Step 5  setRC.tcl", flush=True)
    for source, kind, place in table:
        if kind == "setrc":
            result, changes = update_setrc(read(source), layers, factor, source)
            for layer, old, new in changes:
                print(f"        {layer} -capacitance {old} -> {new}")
            write(out / place, result)
            written.append(out / place)
            summary.append((source.name, f"{len(changes)} layers scaled"))

    print(f"Summary: {len(withdrawn)} cells withdrawn, {', '.join(layers)} capacitance x {factor}, {len(written)} files in {out}")
    for name, result in summary:
        print(f"  {name:<42} {result}")
    for path in written:
        print(f"  wrote {path.relative_to(out)}")


if __name__ == "__main__":
    main()
