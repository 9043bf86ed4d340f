# ECO netlist equivalence

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SIDES = ("frozen", "eco")
PHYSICAL_NAMES = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|lpflow_decapkapwr)_")
# ABC's default of 10,000 conflicts can leave a deep multiplier cone undecided
CONFLICT_LIMIT = 1000000
START = time.monotonic()
running = set()


class CheckError(Exception):
    pass


def say(message):
    print(f"[{time.monotonic() - START:6.1f} s] {message}", flush=True)


# read Liberty

def read_liberty(path):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        opening = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{\s*(\}?)\s*;?", line)
        attribute = (re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
                     or re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line))
        if opening:
            kind, name, closed = opening.group(1), opening.group(2).strip().strip('"'), opening.group(3)
            group = {"kind": kind, "name": name, "attributes": [], "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            if kind == "cell" and len(stack) == 1:
                cells[name] = group
            if not closed:
                stack.append(group)
        elif re.fullmatch(r"\}\s*;?", line):
            if not stack:
                raise CheckError(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif attribute:
            if stack:
                stack[-1]["attributes"].append((attribute.group(1), attribute.group(2).strip().strip('"')))
        else:
            raise CheckError(f"{path}:{number}: unparsed Liberty line: {line[:80]}")
    if stack or not cells:
        raise CheckError(f"{path}: unbalanced groups or no cells")
    return {name: describe(group) for name, group in cells.items()}


def describe(cell):
    pins = {}
    sequential = []
    for group in cell["groups"]:
        attributes = dict(group["attributes"])
        if group["kind"] in ("pin", "bus"):
            function = re.sub(r"\s+", "", attributes.get("function", ""))
            pins[group["name"]] = (attributes.get("direction", ""), function)
        elif group["kind"] in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            body = tuple(sorted((key, re.sub(r"\s+", "", value)) for key, value in group["attributes"]))
            sequential.append((group["kind"], re.sub(r"\s+", "", group["name"]), body))
    gating = dict(cell["attributes"]).get("clock_gating_integrated_cell", "")
    outputs = [pin for pin, (direction, _) in pins.items() if direction in ("output", "inout")]
    return {
        "signature": (tuple(sorted(pins.items())), tuple(sorted(sequential)), gating),
        "sequential": bool(sequential or gating),
        "physical": not outputs,
    }


# run the tools

def run_tool(command, log_path, deadline, label):
    say(f"{label}: {' '.join(command)}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    running.add(process)
    shown = ""
    try:
        while process.poll() is None:
            if time.monotonic() > deadline:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                raise CheckError(f"{label}: stopped at the time-out, log {log_path}")
            time.sleep(1)
            latest = last_pass(log_path)
            if latest and latest != shown:
                shown = latest
                say(f"{label}: running {latest}")
    finally:
        running.discard(process)
    text = Path(log_path).read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"ERROR|Error|Cannot|.* has failed", line)]
    if process.returncode != 0 or errors:
        raise CheckError(f"{label}: failed ({'; '.join(errors[:3]) or f'exit {process.returncode}'}), log {log_path}")
    say(f"{label}: done")
    return text


def last_pass(log_path):
    try:
        with open(log_path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(log_path) - 20000))
            tail = handle.read().decode(errors="replace")
    except OSError:
        return ""
    passes = re.findall(r"^\d+(?:\.\d+)*\. Executing (\S+) pass", tail, flags=re.M)
    return passes[-1] if passes else ""


def stop_running(number, frame):
    for process in list(running):
        os.killpg(process.pid, signal.SIGTERM)
    sys.exit(f"FAIL: ECO equivalence: stopped by signal {number}")


def prepare_script(side, netlist, cell_liberty, macro_liberties, cut_types, physical_types, top, work):
    types = " ".join(f"t:{name}" for name in sorted(cut_types))
    lines = [f"read_liberty -lib {path}" for path in macro_liberties]
    lines += [
        # The interfaces come first, as the second read leaves out cells without a function on each output
        f"read_liberty -lib {cell_liberty}",
        f"read_liberty -overwrite -ignore_miss_func {cell_liberty}",
        f"blackbox {' '.join(sorted(cut_types))}",
        f"read_verilog -noautowire {netlist}",
    ]
    # remove cells without function
    if physical_types:
        lines.append("delete " + " ".join(f"t:{name}" for name in sorted(physical_types)))
    lines += [
        f"hierarchy -check -top {top}",
        f"tee -o {work / (side + '_cells.txt')} stat {top}",
        # list the cut instances
        f"select {types}",
        f"write_rtlil -selected {work / (side + '_instances.il')}",
        "select -clear",
        # cut at registers and macros
        "flatten -noscopeinfo",
        f"expose -evert {types}",
        "techmap",
        "check -assert",
        f"write_blif {work / (side + '.blif')}",
    ]
    path = work / f"prepare_{side}.ys"
    path.write_text("\n".join(lines) + "\n")
    return path


# read the results

def read_instances(path, cut_types):
    instances = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"\s*cell \\(\S+) \\(\S+)$", line)
        if match:
            kind, name = match.groups()
            if kind not in cut_types:
                raise CheckError(f"{path}: unexpected cell {name} of type {kind}")
            instances[name] = kind
    if not instances:
        raise CheckError(f"{path}: no registers or macros")
    return instances


def read_cell_count(path, top):
    block = re.search(rf"=== {re.escape(top)} ===\n(.*?)(?:\n===|\Z)", Path(path).read_text(errors="replace"), re.S)
    counts = re.findall(r"^\s*(\d+) (cells|submodules)$", block.group(1) if block else "", flags=re.M)
    if not counts:
        raise CheckError(f"{path}: no cell count for {top}")
    return sum(int(number) for number, _ in counts)


def read_blif_ports(path):
    ports = {"inputs": [], "outputs": []}
    with open(path, errors="replace") as handle:
        statement = ""
        for line in handle:
            statement += line.rstrip("\n")
            if statement.endswith("\\"):
                statement = statement[:-1] + " "
                continue
            words = statement.split()
            statement = ""
            if words and words[0] in (".inputs", ".outputs"):
                ports[words[0][1:]] += words[1:]
            elif words and words[0] in (".names", ".gate", ".subckt", ".latch"):
                break
    if not ports["inputs"] or not ports["outputs"]:
        raise CheckError(f"{path}: no inputs or outputs")
    return {direction: set(names) for direction, names in ports.items()}


def pair_blif(source, target, inputs, outputs):
    """Copy a BLIF file with the other netlist's extra inputs and without the outputs it lacks."""
    with open(source) as reading, open(target, "w") as writing:
        statement = ""
        for line in reading:
            statement += line
            if statement.rstrip("\n").endswith("\\"):
                continue
            words = statement.replace("\\\n", " ").split()
            if words and words[0] == ".outputs":
                kept = [name for name in words[1:] if name not in outputs]
                statement = f".outputs {' '.join(kept)}\n" if kept else ""
            writing.write(statement)
            if words and words[0] == ".model":
                writing.writelines(f".inputs {name}\n" for name in sorted(inputs))
            statement = ""


def read_abc(text, expected):
    clean = re.sub(r"\x1b\[[0-9;]*m", "", text)
    stats = re.findall(r"i/o =\s*(\d+)/\s*(\d+)", clean)
    if [tuple(map(int, pair)) for pair in stats] != expected:
        raise CheckError(f"ABC read inputs/outputs {stats}, expected {expected}")
    verdicts = re.findall(r"^Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", clean, flags=re.M)
    if len(verdicts) != 1:
        raise CheckError(f"no single verdict in the ABC log: {verdicts}")
    failing = re.search(r"Verification failed for at least (\d+) outputs:(.*)", clean)
    return verdicts[0], (int(failing.group(1)) if failing else 0), (failing.group(2).split() if failing else [])


# report registers

def register_report(requests, instances, only, changed, points, failed, verdict):
    lines = []
    for request in requests:
        path = request.replace(".", "/")
        names = sorted({name for side in SIDES for name in instances[side]
                        if re.fullmatch(re.escape(path) + r"(\[\d+\])?", name.split("$")[0])})
        if not names:
            lines.append(f"{request}: no register of this name in either netlist")
        for name in names:
            pins = sorted(point[len(name) + 1:] for point in points if point.startswith(name + "."))
            bad = sorted(point[len(name) + 1:] for point in failed if point.startswith(name + "."))
            if name in only["frozen"] or name in only["eco"]:
                state = "without a partner"
            elif name in changed:
                state = f"paired, but {changed[name]}"
            elif bad:
                state = f"paired, differs at {', '.join(bad)}"
            elif verdict == "equivalent":
                state = f"paired and proved ({', '.join(pins)})"
            else:
                state = f"paired, not proved as the whole proof {verdict.lower()}"
            lines.append(f"{request}: {name}: {state}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, type=Path, help="frozen design's final netlist")
    parser.add_argument("--eco", required=True, type=Path, help="ECO's final netlist")
    parser.add_argument("--frozen-liberty", required=True, type=Path)
    parser.add_argument("--eco-liberty", type=Path, help="Liberty for the ECO netlist (default: --frozen-liberty)")
    parser.add_argument("--macro-liberty", required=True, type=Path, action="append")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--top", default="if_detector")
    parser.add_argument("--timeout", type=float, default=1200, help="seconds for the whole check")
    parser.add_argument("--register", action="append", default=[],
                        help="register to report, by its RTL name such as u_ratio.partial[0][20]")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, stop_running)
    signal.signal(signal.SIGINT, stop_running)
    try:
        passed, summary = check(args, START + args.timeout)
    except CheckError as error:
        passed, summary = False, str(error)
    except Exception as error:
        passed, summary = False, f"crash: {type(error).__name__}: {error}"
    say(f"run time {time.monotonic() - START:.0f} s of the {args.timeout:.0f} s time-out")
    print(f"{'PASS' if passed else 'FAIL'}: ECO equivalence: {summary}", flush=True)
    return 0 if passed else 1


def check(args, deadline):
    work = args.work.resolve()
    liberties = {"frozen": args.frozen_liberty, "eco": args.eco_liberty or args.frozen_liberty}
    netlists = {"frozen": args.frozen, "eco": args.eco}
    for path in [*netlists.values(), *liberties.values(), *args.macro_liberty]:
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    work.mkdir(parents=True, exist_ok=True)
    for name in ("cec.log", *(f"{side}{suffix}" for side in SIDES
                              for suffix in (".blif", "_paired.blif", "_cells.txt", "_instances.il")),
                 *(f"prepare_{side}{suffix}" for side in SIDES for suffix in (".ys", ".log"))):
        (work / name).unlink(missing_ok=True)

    # read the Liberty files
    say("reading Liberty")
    macros = {}
    for path in args.macro_liberty:
        macros.update(read_liberty(path))
    libraries = {}
    for side in SIDES:
        libraries[side] = read_liberty(liberties[side])
        libraries[side].update({name: dict(info, sequential=True, physical=False) for name, info in macros.items()})
        say(f"{side}: {len(libraries[side])} cells in {liberties[side]} and the macro Liberty")

    # sort the netlist cell types
    cut_types, physical = {}, {}
    for side in SIDES:
        types = set(re.findall(r"^\s*(sky130_\w+)\s", netlists[side].read_text(errors="replace"), flags=re.M))
        unknown = sorted(kind for kind in types if kind not in libraries[side] and not PHYSICAL_NAMES.search(kind))
        if unknown:
            raise CheckError(f"{side} netlist uses cells without Liberty: {', '.join(unknown)}")
        cut_types[side] = {name for name, info in libraries[side].items() if info["sequential"]}
        physical[side] = {kind for kind in types if kind not in libraries[side] or libraries[side][kind]["physical"]}
        say(f"{side}: {len(types)} cell types, physical-only ones removed: {', '.join(sorted(physical[side])) or 'none'}")

    # flatten and cut both netlists
    scripts = {side: prepare_script(side, netlists[side], liberties[side], args.macro_liberty, cut_types[side],
                                    physical[side], args.top, work) for side in SIDES}
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(run_tool, ["yosys", "-s", str(scripts[side])], work / f"prepare_{side}.log", deadline,
                            f"prepare {side}") for side in SIDES]
        for job in jobs:
            job.result()

    # pair registers and macros by instance name
    instances = {side: read_instances(work / f"{side}_instances.il", cut_types[side]) for side in SIDES}
    for side in SIDES:
        say(f"{side}: {read_cell_count(work / f'{side}_cells.txt', args.top)} instances, "
            f"{len(instances[side])} of them registers, clock gates and macros")
    only = {side: sorted(set(instances[side]) - set(instances[other]))
            for side, other in (("frozen", "eco"), ("eco", "frozen"))}
    changed = {}
    for name in sorted(set(instances["frozen"]) & set(instances["eco"])):
        frozen_type, eco_type = instances["frozen"][name], instances["eco"][name]
        if libraries["frozen"][frozen_type]["signature"] != libraries["eco"][eco_type]["signature"]:
            changed[name] = f"{frozen_type} became {eco_type} of another function"
    resized = sum(instances["frozen"][name] != instances["eco"][name] for name in set(instances["eco"]) & set(instances["frozen"]))
    say(f"{len(set(instances['frozen']) & set(instances['eco']))} paired by name, {resized} of them resized")
    for side in SIDES:
        for name in only[side]:
            say(f"without a partner, in the {side} netlist only: {name}")
    for name, text in changed.items():
        say(f"{name}: {text}")

    # pair the ports of the cut netlists
    ports = {side: read_blif_ports(work / f"{side}.blif") for side in SIDES}
    points = ports["frozen"]["outputs"] & ports["eco"]["outputs"]
    unpaired = sorted(ports["frozen"]["outputs"] ^ ports["eco"]["outputs"])
    files, expected = {}, []
    for side, other in (("frozen", "eco"), ("eco", "frozen")):
        inputs = ports[other]["inputs"] - ports[side]["inputs"]
        outputs = ports[side]["outputs"] - ports[other]["outputs"]
        if inputs & ports[side]["outputs"] or ports[other]["outputs"] & ports[side]["inputs"]:
            raise CheckError(f"ports of opposite directions in the two netlists: {sorted(inputs)[:5]}")
        files[side] = work / f"{side}.blif"
        if inputs or outputs:
            files[side] = work / f"{side}_paired.blif"
            pair_blif(work / f"{side}.blif", files[side], inputs, outputs)
        expected.append((len(ports[side]["inputs"] | inputs), len(ports[side]["outputs"] - outputs)))
    cut_points = sum(point.split(".")[0] in instances["frozen"] for point in points)
    say(f"{len(points)} output bits to prove, {cut_points} of them register, clock gate and macro inputs; "
        f"{len(unpaired)} without a partner")
    for name in unpaired:
        say(f"output without a partner: {name}")

    # prove the paired outputs equal
    budget = max(1, int(deadline - time.monotonic()))
    command = (f"read {files['frozen']}; print_stats; read {files['eco']}; print_stats; "
               f"cec -T {budget} -C {CONFLICT_LIMIT} {files['frozen']} {files['eco']}")
    text = run_tool(["yosys-abc", "-c", command], work / "cec.log", deadline, "proof")
    verdict, failed_count, failed = read_abc(text, expected)
    say(f"ABC cec: networks are {verdict}")
    failed = [name for name in failed if name not in unpaired]
    for name in failed:
        say(f"differs: {name}")

    for line in register_report(args.register, instances, only, changed, points, failed, verdict):
        say(line)

    problems = []
    if verdict != "equivalent":
        problems.append(f"cec {verdict.lower()}" + (f", at least {failed_count} outputs differ" if failed_count else ""))
    if only["frozen"] or only["eco"]:
        problems.append(f"{len(only['frozen']) + len(only['eco'])} registers or macros without a partner")
    if changed:
        problems.append(f"{len(changed)} paired registers of another function")
    if unpaired:
        problems.append(f"{len(unpaired)} outputs without a partner")
    summary = (f"{len(points)} output bits ({cut_points} register, clock gate and macro inputs, "
               f"{len(points) - cut_points} ports), {len(set(instances['frozen']) & set(instances['eco']))} "
               f"registers, clock gates and macros paired by name, scan_en free")
    if problems:
        return False, f"{summary}; {'; '.join(problems)}"
    return True, f"{summary}, all proven equal"


if __name__ == "__main__":
    sys.exit(main())
