#!/usr/bin/env python3
# SRAM clock skew

import argparse
import json
import os
import re
import sys
import tempfile

# Find check_common beside this script, since openroad -python need not put its folder on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import finish, run_check, run_session

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_LIBS = {
    "slow": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
# Port 1 of the 1rw1r macros is read-only: it has no din1 or web1, so only addr1 and csb1 launch into it
PORTS = (0, 1)
LAUNCH_PINS = ("addr", "din", "csb", "web")
SESSION_TIMEOUT = 3 * 3600


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::script_message") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set ::script_message')}")


def is_clock(design, iterm):
    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    return design.evalTclString(f"sta::is_clock [sta::find_pin {{{name}}}]") == "1"


def clock_arrival(design, timing, inst, pin=None):
    from openroad import Timing
    clocks = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and pin in (None, iterm.getMTerm().getName()) and is_clock(design, iterm)]
    if len(clocks) != 1:
        return None
    arrival = timing.getPinArrival(clocks[0], Timing.Rise, Timing.Max)
    return None if timing.isTimeInf(arrival) else arrival * 1e9


def output_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def input_of(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def captures(design, iterm):
    # Walk forward through buffers and inverters, and count a register at its D pin only, not at a scan input
    found = set()
    pending = [iterm.getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            master = inst.getMaster()
            if design.isBuffer(master) or design.isInverter(master):
                pending.append(output_of(inst).getNet())
            elif design.isSequential(master) and load.getMTerm().getName() == "D":
                found.add(inst)
    return found


def launcher(design, iterm):
    # Walk back through buffers and inverters to a register, or give up at any other driver
    net = iterm.getNet()
    while net is not None:
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if design.isBuffer(master) or design.isInverter(master):
            net = input_of(inst).getNet()
        elif design.isSequential(master):
            return inst
        else:
            return None
    return None


def measure(args):
    from openroad import Design, Tech, Timing

    # Read one corner's Liberty and the database
    tech = Tech()
    tech.readLiberty(os.path.join(args.cell_lib_dir, CELL_LIBS[args.corner]))
    for name in sorted(os.listdir(args.kit)):
        if name.endswith(".lib"):
            tech.readLiberty(os.path.join(args.kit, name))
    design = Design(tech)
    design.readDb(args.odb)
    print(f"Read {args.odb} at the {args.corner} corner", flush=True)

    # Set up parasitics before the constraints, which measure the tree's mean arrival as they are read
    if args.spef_dir:
        tcl(design, f"read_spef {os.path.join(args.spef_dir, args.corner + '.spef')}")
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd")
        tcl(design, f"source {platform}/setRC.tcl")
        tcl(design, "estimate_parasitics -placement")

    # Read the constraints with a propagated clock, and stop on any warning, such as a name that matches nothing
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("utl::redirectStringBegin")
    try:
        tcl(design, f"read_sdc {args.sdc}")
    finally:
        messages = design.evalTclString("utl::redirectStringEnd")
    print(messages, flush=True)
    if re.search(r"WARNING|ERROR", messages):
        raise RuntimeError(f"{args.sdc} gave warnings")
    if design.evalTclString("llength [all_clocks]") == "0":
        raise RuntimeError(f"{args.sdc} defines no clock")
    ideal = design.evalTclString("lmap clock [all_clocks] {if {[get_property $clock is_propagated]} continue; get_name $clock}")
    if ideal:
        raise RuntimeError(f"clocks {ideal} are not propagated")
    timing = Timing(design)

    # Follow each SRAM port to its registers: port 0 always, port 1 where its read data is captured
    srams = []
    for inst in design.getBlock().getInsts():
        if not inst.getMaster().isBlock() or inst.findITerm("clk0") is None:
            continue
        for port in PORTS:
            capture = set()
            launch = set()
            unregistered = 0
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName().split("[")[0]
                if pin == f"dout{port}":
                    capture |= captures(design, iterm)
                elif pin in [name + str(port) for name in LAUNCH_PINS] and iterm.getNet() is not None:
                    register = launcher(design, iterm)
                    if register is None:
                        unregistered += 1
                    else:
                        launch.add(register)
            if port != 0 and not capture:
                continue
            srams.append({
                "name": inst.getName().replace("\\", ""),
                "port": port,
                "clock": clock_arrival(design, timing, inst, f"clk{port}"),
                "capture": {reg.getName().replace("\\", ""): clock_arrival(design, timing, reg) for reg in capture},
                "launch": {reg.getName().replace("\\", ""): clock_arrival(design, timing, reg) for reg in launch},
                "unregistered": unregistered,
            })
            print(f"{srams[-1]['name']} port {port}: {len(capture)} capture and {len(launch)} launch registers",
                  flush=True)

    with open(args.json, "w") as handle:
        json.dump(srams, handle)


def run_corner(args, corner, folder):
    json_path = os.path.join(folder, f"{corner}.json")
    log_path = os.path.join(folder, f"{corner}.log")
    command = ["openroad", "-no_splash", "-threads", "2", "-python", os.path.abspath(__file__),
               "--corner", corner, "--json", json_path, "--odb", args.odb, "--kit", args.kit, "--sdc", args.sdc,
               "--cell-lib-dir", args.cell_lib_dir]
    if args.spef_dir:
        command += ["--spef-dir", args.spef_dir]
    print(f"Timing the {corner} corner in openroad", flush=True)
    srams, seconds = run_session(command, PROJECT_ROOT, corner, log_path, json_path, SESSION_TIMEOUT, warnings=True)
    print(f"{corner}: {len(srams)} SRAMs traced in {seconds:.0f} s", flush=True)
    return srams


def skews(sram, kind):
    return [arrival - sram["clock"] for arrival in sram[kind].values() if arrival is not None]


def span(values):
    if not values:
        return f"{'-':>7} {'-':>7}"
    return f"{min(values):7.3f} {max(values):7.3f}"


def main():
    parser = argparse.ArgumentParser(description="Clock skew between each SRAM port's clock and its registers: port 0 of every SRAM, "
                                     "port 1 wherever its read data is captured")
    parser.add_argument("--odb", required=True, help="database after the clock tree")
    parser.add_argument("--kit", required=True, help="folder with the SRAM Liberty copies")
    parser.add_argument("--cell-lib-dir", help="folder with the standard cell Liberty, else the installed kit's")
    parser.add_argument("--spef-dir", help="folder with slow.spef and fast.spef, else placement estimates")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints, relative to the project root")
    parser.add_argument("--limit", type=float, default=0.3, help="largest allowed |skew| in ns")
    parser.add_argument("--srams", type=int, default=10, help="least number of SRAMs expected")
    parser.add_argument("--port1", type=int, default=1, help="least number of SRAMs whose port 1 is read")
    parser.add_argument("--report", help="file for the tables")
    parser.add_argument("--corner", choices=sorted(CELL_LIBS), help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    args = parser.parse_args()

    # Inside openroad, measure one corner
    if args.corner:
        measure(args)
        return

    # Check the inputs
    args.odb = os.path.abspath(args.odb)
    args.kit = os.path.abspath(args.kit)
    args.sdc = os.path.join(PROJECT_ROOT, args.sdc)
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    if not os.path.isdir(args.kit) or not any(name.endswith(".lib") for name in os.listdir(args.kit)):
        fail(f"no SRAM Liberty in {args.kit}")
    if not os.path.isfile(args.sdc):
        fail(f"no constraints {args.sdc}")
    if args.cell_lib_dir is None:
        args.cell_lib_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    args.cell_lib_dir = os.path.abspath(args.cell_lib_dir)
    for name in CELL_LIBS.values():
        if not os.path.isfile(os.path.join(args.cell_lib_dir, name)):
            fail(f"no {name} in {args.cell_lib_dir}")
    print(f"Standard cell Liberty from {args.cell_lib_dir}", flush=True)
    if args.spef_dir:
        args.spef_dir = os.path.abspath(args.spef_dir)
        for corner in CELL_LIBS:
            if not os.path.isfile(os.path.join(args.spef_dir, f"{corner}.spef")):
                fail(f"no {corner}.spef in {args.spef_dir}")

    # Time each corner in a session of its own, so that no arrival of one corner shows up in the other
    with tempfile.TemporaryDirectory() as folder:
        results = {corner: run_corner(args, corner, folder) for corner in CELL_LIBS}

    # Tabulate and judge
    lines = [f"SRAM clock skew, register clock minus the SRAM port's clock (clk0 or clk1), late rising arrivals in ns, "
             f"limit {args.limit:.3f}", f"Database {args.odb}",
             f"Standard cell Liberty {args.cell_lib_dir}",
             f"Parasitics {'from ' + args.spef_dir if args.spef_dir else 'estimated from placement'}"]
    faults = []
    for corner, srams in results.items():
        lines += ["", f"Corner {corner}",
                  f"{'SRAM':<48} {'port':>4} {'clock':>6} {'capture':>7} {'min':>7} {'max':>7} {'launch':>6} {'min':>7} {'max':>7}"
                  f" {'unreg':>5}"]
        found = sum(1 for sram in srams if sram["port"] == 0)
        if found < args.srams:
            faults.append(f"{corner}: {found} SRAMs found, {args.srams} expected")
        read = sum(1 for sram in srams if sram["port"] == 1)
        if read < args.port1:
            faults.append(f"{corner}: {read} SRAMs with port 1 read, {args.port1} expected")
        for sram in sorted(srams, key=lambda item: (item["name"], item["port"])):
            name = f"{sram['name']} port {sram['port']}"
            if sram["clock"] is None:
                faults.append(f"{corner}: {name} has no clock arrival at clk{sram['port']}")
                lines.append(f"{sram['name']:<48} {sram['port']:4d} {'-':>6}")
                continue
            capture = skews(sram, "capture")
            launch = skews(sram, "launch")
            lines.append(f"{sram['name']:<48} {sram['port']:4d} {sram['clock']:6.3f} {len(sram['capture']):7d} {span(capture)} "
                         f"{len(sram['launch']):6d} {span(launch)} {sram['unregistered']:5d}")
            if not sram["capture"]:
                faults.append(f"{corner}: {name} has no capture register")
            for kind in ("capture", "launch"):
                unclocked = [register for register, arrival in sram[kind].items() if arrival is None]
                if unclocked:
                    faults.append(f"{corner}: {len(unclocked)} {kind} registers of {name} have no clock arrival, "
                                  f"such as {unclocked[0]}")
                over = sorted((abs(arrival - sram["clock"]), register) for register, arrival in sram[kind].items()
                              if arrival is not None and abs(arrival - sram["clock"]) > args.limit)
                if over:
                    worst, register = over[-1]
                    skew = sram[kind][register] - sram["clock"]
                    faults.append(f"{corner}: {len(over)} {kind} registers of {name} exceed the limit, "
                                  f"worst {register} at {skew:+.3f} ns")
    lines.append("")
    finish(lines, faults, args.report)


if __name__ == "__main__":
    run_check(main, fail)
