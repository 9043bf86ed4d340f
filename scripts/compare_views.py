#!/usr/bin/env python3
# Liberty views against the block

import argparse
import json
import os
import re
import sys
import tempfile
import time

# Find check_common beside this script, since openroad -python need not put its folder on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import run_check, run_session, verdict, write_report

PROJECT_ROOT = os.path.dirname(os.path.abspath(os.path.dirname(__file__)))
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CELL = "if_detector"
SESSION_TIMEOUT = 3600

# A clock-to-output table drives a lumped load where the block drives its output wire, and a top reads it
# linearly between load points about four times apart. On r11 and its ECO that left the tables up to 7.2 ps
# below the block, and every other arc within 0.1 ps. 20 ps leaves room for the next database and still
# shows an output load counted twice (r11: up to 49 ps at ff and 106 ps at ss), a driving cell counted
# into every arc (75 ps on r11's ss clock-to-output) or another corner's values, which are nanoseconds off.
TOLERANCE_NS = 0.020

CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}

# Port timing in the session: one line a value, kind port clock edge transition side value in ns
SESSION_TCL = r"""
proc views_edge {mark} { return [expr {$mark eq "^" ? "rise" : "fall"}] }

proc views_inputs {stream clocks} {
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in $clocks} continue
    foreach transition {rise fall} {
      foreach side {max min} {
        set worst {}
        foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1000 \
                       -endpoint_path_count 1] {
          if {[$end target_clk] eq "NULL"} continue
          set clock [get_name [$end target_clk]]
          set edge [views_edge [[$end target_clk_edge] transition]]
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$side eq "max"} {
            set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
          }
          set key [list $clock $edge]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
        }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        dict for {key value} $worst {
          puts $stream [join [list $kind $name {*}$key $transition $side [expr {$value * 1e9}]] "\t"]
        }
      }
    }
  }
}

proc views_outputs {stream} {
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "output"} continue
    foreach transition {rise fall} {
      foreach side {max min} {
        set worst {}
        foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1000 \
                       -endpoint_path_count 1000] {
          if {![regexp { [\^v](?:min|max) (\S+) ([\^v]) } [[$end path] tag] -> clock mark]} {
            error "$name: no launching clock in path tag [[$end path] tag]"
          }
          set edge [views_edge $mark]
          set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $edge]
          if {![dict exists $worst $key] || ($side eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
            dict set worst $key $value
          }
        }
        dict for {key value} $worst {
          puts $stream [join [list clock_to_out $name {*}$key $transition $side [expr {$value * 1e9}]] "\t"]
        }
      }
    }
  }
}

proc views_clock_tree {stream clocks} {
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp { [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} continue
          if {$clock ni $clocks} continue
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time [views_edge $mark]]}]
          set key [list $clock $transition $side]
          if {![dict exists $worst $key] || ($side eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
            dict set worst $key $value
          }
        }
        $paths finish
      }
    }
  }
  dict for {key value} $worst {
    lassign $key clock transition side
    puts $stream [join [list clock_tree $clock $clock rise $transition $side [expr {$value * 1e9}]] "\t"]
  }
}

proc views_measure {file} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set stream [open $file w]
  views_inputs $stream $clocks
  views_outputs $stream
  views_clock_tree $stream $clocks
  close $stream
}
"""


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


class LibertyError(Exception):
    pass


# Liberty reading
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 30]!r}")
        word = match.group(0)
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            yield word, line
        elif "\n" in word and word.strip() == "" and word.count("\n"):
            yield "\n", line
        line += word.count("\n")
        position = match.end()


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    index = 0

    def peek():
        while index < len(stream) and stream[index][0] == "\n":
            advance()
        return stream[index] if index < len(stream) else (None, None)

    def advance():
        nonlocal index
        index += 1

    def group_body(name, arguments, line):
        group = {"name": name, "args": arguments, "line": line, "attributes": {}, "groups": []}
        while True:
            word, word_line = peek()
            if word is None:
                raise LibertyError(f"line {line}: group {name} is not closed")
            if word == "}":
                advance()
                return group
            statement(group)

    def statement(parent):
        nonlocal index
        word, line = peek()
        if word in "{}();:," or word.startswith('"'):
            raise LibertyError(f"line {line}: unexpected {word!r}")
        advance()
        following, _ = stream[index] if index < len(stream) else (None, None)
        if following == ":":
            advance()
            value, value_line = stream[index] if index < len(stream) else (None, None)
            if value is None or value in "{}();:,\n":
                raise LibertyError(f"line {line}: attribute {word} has no value")
            advance()
            ending = stream[index][0] if index < len(stream) else None
            if ending == ";":
                advance()
            elif ending not in ("\n", "}", None):
                raise LibertyError(f"line {line}: attribute {word} is not ended")
            parent["attributes"][word] = value.strip('"')
            return
        if following != "(":
            raise LibertyError(f"line {line}: cannot read statement {word} {following!r}")
        advance()
        arguments = []
        while True:
            item, item_line = stream[index] if index < len(stream) else (None, None)
            if item is None:
                raise LibertyError(f"line {line}: {word} is not closed")
            advance()
            if item == ")":
                break
            if item in (",", "\n"):
                continue
            if item in "{}();:":
                raise LibertyError(f"line {item_line}: unexpected {item!r} in {word}")
            arguments.append(item.strip('"'))
        following, _ = peek()
        if following == "{":
            advance()
            parent["groups"].append(group_body(word, arguments, line))
        elif following == ";":
            advance()
            parent["attributes"].setdefault(word, []).append(arguments)
        else:
            raise LibertyError(f"line {line}: {word}(...) is followed by {following!r}")

    word, line = peek()
    if word != "library":
        raise LibertyError(f"line {line}: the file does not start with a library group")
    root = {"name": "", "args": [], "line": 0, "attributes": {}, "groups": []}
    statement(root)
    if peek()[0] is not None:
        raise LibertyError(f"line {peek()[1]}: text after the library group")
    return root["groups"][0]


def numbers(group, attribute):
    entries = group["attributes"].get(attribute)
    if not entries or len(entries) != 1:
        raise LibertyError(f"line {group['line']}: {group['name']} needs one {attribute}")
    try:
        return [float(value) for argument in entries[0] for value in argument.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"line {group['line']}: {group['name']} has a {attribute} that is not numeric")


def interpolate(indices, values, point):
    if len(indices) != len(values) or len(indices) < 2:
        raise LibertyError("a table has fewer than two points or mismatched sizes")
    for position in range(len(indices) - 1):
        if point <= indices[position + 1] or position == len(indices) - 2:
            low, high = indices[position], indices[position + 1]
            return values[position] + (point - low) * (values[position + 1] - values[position]) / (high - low)


def view_entries(path, loads):
    # Collect every arc of the block's pins as (kind, port, clock, edge, transition, side) -> value in ns
    library = parse_liberty(path)
    if library["attributes"].get("time_unit") != "1ns":
        raise LibertyError(f"time_unit is {library['attributes'].get('time_unit')}, not 1ns")
    units = library["attributes"].get("capacitive_load_unit")
    if units != [["1", "pF"]]:
        raise LibertyError(f"capacitive_load_unit is {units}, not (1,pF)")
    templates = {group["args"][0]: group for group in library["groups"] if group["name"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if [cell["args"] for cell in cells] != [[CELL]]:
        raise LibertyError(f"the library holds cells {[cell['args'] for cell in cells]}, not {CELL} alone")
    pins = []
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            pins.append(group)
        elif group["name"] == "bus":
            pins += [member for member in group["groups"] if member["name"] == "pin"]
    entries = {}
    directions = {}
    for pin in pins:
        port = pin["args"][0]
        directions[port] = pin["attributes"].get("direction")
        for timing in pin["groups"]:
            if timing["name"] != "timing":
                raise LibertyError(f"line {timing['line']}: pin {port} has a {timing['name']} group")
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            tables = {table["name"]: table for table in timing["groups"]}
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                for name, transition in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if name not in tables:
                        continue
                    table = tables[name]
                    if table["args"] != ["scalar"]:
                        raise LibertyError(f"line {table['line']}: {port} {kind} is a table, not a scalar")
                    value = numbers(table, "values")
                    side = "max" if check == "setup" else "min"
                    entries[(check, port, clock, edge, transition, side)] = value[0]
            elif kind in EDGE_TYPES:
                capacitance = float(pin["attributes"].get("capacitance", "0"))
                if port not in loads:
                    raise LibertyError(f"output {port} has no load in the session's constraints")
                for name, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if name not in tables:
                        continue
                    table = tables[name]
                    template = templates.get(table["args"][0])
                    if template is None or template["attributes"].get("variable_1") != "total_output_net_capacitance" \
                            or "variable_2" in template["attributes"]:
                        raise LibertyError(f"line {table['line']}: {port} {name} is not a table of load alone")
                    indices = numbers(table, "index_1") if "index_1" in table["attributes"] \
                        else numbers(template, "index_1")
                    value = interpolate(indices, numbers(table, "values"), capacitance + loads[port])
                    for side in ("max", "min"):
                        entries[("clock_to_out", port, clock, EDGE_TYPES[kind], transition, side)] = value
            elif kind in TREE_TYPES:
                for name, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if name in tables:
                        if tables[name]["args"] != ["scalar"]:
                            raise LibertyError(f"line {tables[name]['line']}: {port} {kind} is not a scalar")
                        entries[("clock_tree", port, port, "rise", transition, TREE_TYPES[kind])] = \
                            numbers(tables[name], "values")[0]
            else:
                raise LibertyError(f"line {timing['line']}: {port} has an arc of type {kind}, which is not read")
    return entries, directions


# Session in openroad
def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::views_message") != "0":
        raise RuntimeError(f"{command.splitlines()[0][:80]}: {design.evalTclString('set ::views_message')}")


def measure(args):
    from openroad import Design, Tech

    # Read the corner's cells and the SRAMs, the database and the view's parasitics
    tech = Tech()
    tech.readLiberty(os.path.join(args.cells, f"sky130_fd_sc_hd__{args.corner}.lib"))
    for name in sorted(os.listdir(args.kit)):
        if name.endswith(".lib"):
            tech.readLiberty(os.path.join(args.kit, name))
    design = Design(tech)
    design.readDb(args.odb)
    tcl(design, f"read_spef {args.spef}")
    print(f"Read {args.odb} and {args.spef}", flush=True)

    # Read the func constraints with propagated clocks and without driving cells, as the view was written.
    # OpenSTA cannot remove a driving cell once it is set, so the command does nothing while the file is read.
    # The outputs keep their loads, since a top reads the view's tables at the pin's capacitance plus its load.
    design.evalTclString("set ::clock_tree_built 1")
    tcl(design, "rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_kept; proc ::sta::set_drive_cell_cmd {args} {}")
    design.evalTclString("utl::redirectStringBegin")
    try:
        tcl(design, f"read_sdc {args.sdc}")
    finally:
        messages = design.evalTclString("utl::redirectStringEnd")
        tcl(design, "rename ::sta::set_drive_cell_cmd {}; rename ::sta::set_drive_cell_kept ::sta::set_drive_cell_cmd")
    print(messages, flush=True)
    if re.search(r"WARNING|ERROR", messages):
        raise RuntimeError(f"{args.sdc} gave warnings")
    if design.evalTclString("llength [sta::scenes]") != "1":
        raise RuntimeError("the session has more than one corner")

    # Read the output loads back from the constraints
    constraints = os.path.join(os.path.dirname(args.json), f"{args.corner}.sdc")
    tcl(design, f"write_sdc -no_timestamp {constraints}")
    loads = {}
    with open(constraints) as handle:
        for line in handle:
            if "set_driving_cell" in line:
                raise RuntimeError("a driving cell is set")
            if line.startswith("set_load"):
                match = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports (?:\{([^{}]+)\}|([^\s{}]+))\]\s*", line)
                if match is None:
                    raise RuntimeError(f"cannot read {line.strip()}")
                for port in (match.group(2) or match.group(3)).split():
                    loads[port] = float(match.group(1))

    # Measure with the constraints' derates, then without them
    tcl(design, SESSION_TCL)
    results = {"loads": loads}
    for name, command in (("derated", None), ("nominal", "unset_timing_derate")):
        if command:
            tcl(design, command)
        start = time.monotonic()
        table = os.path.join(os.path.dirname(args.json), f"{args.corner}_{name}.tsv")
        tcl(design, f"views_measure {table}")
        rows = {}
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise RuntimeError(f"cannot read session line {line!r}")
                rows["\t".join(fields[:6])] = float(fields[6])
        results[name] = rows
        print(f"Measured {len(rows)} {name} values in {time.monotonic() - start:.0f} s", flush=True)
    ports = design.evalTclString("join [lmap port [get_ports *] {list [get_full_name $port] "
                                 "[get_property $port direction]}] \\n")
    results["ports"] = dict(line.rsplit(" ", 1) for line in ports.splitlines() if line)
    results["ports"] = {name.strip("{}"): direction for name, direction in results["ports"].items()}
    with open(args.json, "w") as handle:
        json.dump(results, handle)


def run_corner(args, corner, folder):
    json_path = os.path.join(folder, f"{corner}.json")
    log_path = os.path.join(folder, f"{corner}.log")
    command = ["openroad", "-no_splash", "-threads", str(args.threads), "-python", os.path.abspath(__file__),
               "--corner", corner, "--json", json_path, "--odb", args.odb, "--kit", args.kit, "--cells", args.cells,
               "--spef", os.path.join(args.views, f"{CELL}_{corner}.spef"), "--sdc", args.sdc,
               "--views", args.views]
    print(f"Timing the block at {corner} in openroad, log {log_path}", flush=True)
    measured, seconds = run_session(command, PROJECT_ROOT, corner, log_path, json_path, SESSION_TIMEOUT,
                                    errors=("[ERROR", "Error", "Traceback"))
    print(f"{corner}: session took {seconds:.0f} s", flush=True)
    return measured


# Comparison
KIND_LABELS = {"setup": "setup", "hold": "hold", "clock_to_out": "clock to out", "clock_tree": "clock tree"}


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(corner, path, measured, tolerance):
    faults = []
    lines = [f"Corner {corner}, {path}"]
    try:
        view, directions = view_entries(path, measured["loads"])
    except (OSError, LibertyError) as error:
        return [f"{corner}: {path}: {error}"], lines + [f"cannot read the view: {error}"], []

    # Match the ports
    block_ports = set(measured["ports"])
    view_ports = set(directions)
    for port in sorted(view_ports - block_ports):
        faults.append(f"{corner}: port {port} is in the view only")
    for port in sorted(block_ports - view_ports):
        faults.append(f"{corner}: port {port} is in the block only")
    supplies = sorted(port for port in block_ports & view_ports if measured["ports"][port] in ("power", "ground"))
    for port in sorted(block_ports & view_ports):
        if port not in supplies and directions[port] != measured["ports"][port]:
            faults.append(f"{corner}: port {port} is {directions[port]} in the view, {measured['ports'][port]} in the block")

    # Match the arcs
    derated = {tuple(key.split("\t")): value for key, value in measured["derated"].items()}
    nominal = {tuple(key.split("\t")): value for key, value in measured["nominal"].items()}
    rows = []
    for key in sorted(set(view) | set(nominal)):
        if key not in view:
            faults.append(f"{corner}: {' '.join(key)} is timed in the block and missing from the view")
            continue
        if key not in nominal:
            faults.append(f"{corner}: {' '.join(key)} is in the view and not timed in the block")
            continue
        if key not in derated:
            faults.append(f"{corner}: {' '.join(key)} is not timed in the block with derates")
            continue
        rows.append((key, view[key], nominal[key], derated[key]))
    timed = {key[1] for key in view} | {key[1] for key in nominal}
    untimed = sorted(port for port in block_ports & view_ports if port not in timed and port not in supplies)

    # Tabulate by port group and check
    header = (f"{'ports':<16} {'check':<14} {'clock':<9} {'side':<4} {'arcs':>4} {'view':>15} {'block':>15} "
              f"{'differ':>8} {'variation':>9}  worst arc")
    lines += ["", "Values in ns. Differ is the view minus the block without derates, and is judged. Variation is the "
              "block with the constraints' derates minus the block without them, which the view leaves to the top.",
              header]
    groups = {}
    for key, view_value, block_value, derated_value in rows:
        kind, port, clock, edge, transition, side = key
        groups.setdefault((port_group(port), kind, clock, side), []).append(
            (view_value, block_value, derated_value, f"{port} {transition}"))
    for (group, kind, clock, side), members in sorted(groups.items()):
        worst = max(members, key=lambda member: abs(member[0] - member[1]))
        variation = max(members, key=lambda member: abs(member[2] - member[1]))
        view_values = [member[0] for member in members]
        block_values = [member[1] for member in members]
        lines.append(f"{group:<16} {KIND_LABELS[kind]:<14} {clock:<9} {side:<4} {len(members):>4} "
                     f"{min(view_values):7.3f}{max(view_values):8.3f} {min(block_values):7.3f}"
                     f"{max(block_values):8.3f} {worst[0] - worst[1]:+8.3f} {variation[2] - variation[1]:+9.3f}  {worst[3]}")
        over = [member for member in members if abs(member[0] - member[1]) > tolerance]
        if over:
            faults.append(f"{corner}: {len(over)} {KIND_LABELS[kind]} {side} arcs of {group} against {clock} differ "
                          f"from the block by more than {tolerance * 1000:.0f} ps, worst {worst[3]} at "
                          f"{(worst[0] - worst[1]) * 1000:+.1f} ps")
    if untimed:
        lines.append(f"No timing in the view or the block: {' '.join(untimed)}")
    if supplies:
        lines.append(f"Supplies, {' and '.join(f'{port} {directions[port]}' for port in supplies)} in the view")

    # Sum up the corner
    if rows:
        largest = max(rows, key=lambda row: abs(row[1] - row[2]))
        lines.append(f"{corner}: {len(rows)} arcs, largest difference {(largest[1] - largest[2]) * 1000:+.1f} ps "
                     f"({' '.join(largest[0])})")
        for kinds, label in ((("setup", "hold"), "input checks"), (("clock_to_out",), "clock to output"),
                             (("clock_tree",), "clock tree")):
            chosen = [row for row in rows if row[0][0] in kinds]
            if chosen:
                low = min(row[3] - row[2] for row in chosen)
                high = max(row[3] - row[2] for row in chosen)
                lines.append(f"{corner}: variation of the {label} from {low:+.3f} to {high:+.3f} ns")
    details = [f"{corner}\t{' '.join(key)}\t{view_value:.5f}\t{block_value:.5f}\t{derated_value:.5f}"
               for key, view_value, block_value, derated_value in rows]
    return faults, lines, details


def main():
    parser = argparse.ArgumentParser(description="Port timing of the Liberty views against the block's own timing")
    parser.add_argument("--views", required=True, help="folder with the views' Liberty and SPEF of each corner")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--kit", required=True, help="folder with the SRAM Liberty copies")
    parser.add_argument("--cells", help="folder with the standard cells' Liberty of each corner "
                        "(default: the installed kit's)")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints, relative to the project root")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), help="corners to compare")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty file to read for a corner in place of the view")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="largest allowed difference in ns")
    parser.add_argument("--threads", type=int, default=4, help="threads of each openroad session")
    parser.add_argument("--report", help="file for the tables and every arc")
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    parser.add_argument("--spef", help=argparse.SUPPRESS)
    args = parser.parse_args()

    # Inside openroad, time one corner
    if args.corner:
        measure(args)
        return

    # Check the inputs
    args.views = os.path.abspath(args.views)
    args.odb = os.path.abspath(args.odb)
    args.kit = os.path.abspath(args.kit)
    args.sdc = os.path.join(PROJECT_ROOT, args.sdc)
    if args.cells is None:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set and --cells is not given")
        args.cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    args.cells = os.path.abspath(args.cells)
    libs = {corner: os.path.join(args.views, f"{CELL}_{corner}.lib") for corner in args.corners}
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        if corner not in libs:
            fail(f"--lib names corner {corner}, which is not compared")
        libs[corner] = os.path.abspath(path)
    required = [args.odb, args.sdc] + list(libs.values())
    required += [os.path.join(args.cells, f"sky130_fd_sc_hd__{corner}.lib") for corner in args.corners]
    required += [os.path.join(args.views, f"{CELL}_{corner}.spef") for corner in args.corners]
    for path in required:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    if not os.path.isdir(args.kit) or not any(name.endswith(".lib") for name in os.listdir(args.kit)):
        fail(f"no SRAM Liberty in {args.kit}")

    # Read every view before the long sessions
    for corner, path in libs.items():
        try:
            parse_liberty(path)
        except (OSError, LibertyError) as error:
            fail(f"{path}: {error}")
        print(f"Read the {corner} view {path}", flush=True)

    # Time each corner in a session of its own, one after the other
    faults = []
    lines = [f"Liberty views of {args.views} against {args.odb}",
             f"Constraints {args.sdc}, tolerance {args.tolerance * 1000:.0f} ps",
             "Each view is judged against the block timed without the constraints' derates. write_timing_model "
             "leaves the derates out, and a top applies its own derates to the view's arcs, so the block's "
             "derated timing is shown as variation and not judged. The tolerance covers the clock-to-output "
             "tables' lumped load and their reading between load points."]
    details = ["corner\tarc\tview\tblock\tblock with derates"]
    with tempfile.TemporaryDirectory() as folder:
        for corner in args.corners:
            measured = run_corner(args, corner, folder)
            if not measured["nominal"]:
                faults.append(f"{corner}: the session timed no port")
            corner_faults, corner_lines, corner_details = compare(corner, libs[corner], measured, args.tolerance)
            faults += corner_faults
            lines += [""] + corner_lines
            details += corner_details
            print("\n".join(corner_lines), flush=True)

    # Judge
    summary = [""] + verdict(faults, f" in {len(args.corners)} corners")
    print("\n".join(summary))
    write_report(args.report, lines + summary + ["", "Every arc"] + details)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    try:
        run_check(main, fail)
    except SystemExit:
        raise
    except BaseException as error:
        print(f"FAIL: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
