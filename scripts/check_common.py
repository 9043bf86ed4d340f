# Shared check steps

import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
SUPPLIES = {"VPWR": 1, "VPB": 1, "VGND": 0, "VNB": 0}


class CheckError(Exception):
    pass


def run_check(main, fail):
    try:
        return main()
    except CheckError as error:
        fail(error)


# Simulation in Icarus
def find_simulator(inputs):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"version (\d+)\.", version)
    if not found or int(found.group(1)) < 13:
        raise CheckError(f"{shutil.which('iverilog')} is not Icarus Verilog 13 or later")
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    pdk_root = Path(os.environ["PDK_ROOT"])
    cells = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    libraries = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for path in libraries + inputs:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    return pdk_root, libraries


def write_models(build, pdk_root):
    folder = pdk_root / "sky130A/libs.ref/sky130_sram_macros/verilog"
    text = ["`timescale 1ns / 1ps"]
    for name in SRAMS:
        path = folder / f"{name}.v"
        if not path.is_file():
            raise CheckError(f"missing SRAM model {path}")
        source = path.read_text()

        # Silence the per-access messages, ten macros every cycle would flood the log
        source, count = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", source)
        if count != 1:
            raise CheckError(f"cannot find the VERBOSE parameter in {path}")

        # Declare the memory ahead of its first use, which Icarus cannot bind otherwise
        memory = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\s*$", source, re.MULTILINE)
        first_reg = re.search(r"^\s*reg\b", source, re.MULTILINE)
        if not memory or not first_reg:
            raise CheckError(f"cannot find the memory declaration in {path}")
        source = source[:memory.start()] + source[memory.end():]
        source = source[:first_reg.start()] + memory.group(0).rstrip() + "\n" + source[first_reg.start():]
        text.append(source)
    models = build / "srams.v"
    models.write_text("\n".join(text))
    return models


def declare_ports(ports):
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in SUPPLIES:
            declarations.append(f"  supply{SUPPLIES[name]} {name};")
        elif direction == "input":
            declarations.append(f"  reg {vector}{name};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    return declarations, connections


def run(command, log, cwd, timeout, echo=False):
    started = time.monotonic()
    with open(log, "w") as output, open(log) as follow:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, text=True)
        while True:
            finished = process.poll() is not None
            for line in follow.readlines():
                if echo:
                    print(f"  {line.rstrip()}", flush=True)
            if finished:
                break
            if time.monotonic() - started > timeout:
                process.kill()
                process.wait()
                raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
            time.sleep(1)
    return process.returncode, time.monotonic() - started


def compile_testbench(build, name, sources, power, timeout):
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + (["-DUSE_POWER_PINS"] if power else [])
    image = build / f"{name}.vvp"
    command = ["iverilog", *defines, "-s", f"{name}_tb", "-o", str(image), *map(str, sources)]
    print("Compiling with iverilog", flush=True)
    code, seconds = run(command, build / "compile.log", build, timeout)
    if code:
        print((build / "compile.log").read_text()[-3000:])
        raise CheckError(f"iverilog exited with {code}, see {build / 'compile.log'}")
    print(f"  compiled in {seconds:.0f} s", flush=True)
    return image


def simulate(build, image, samples, timeout, last_words):
    # Clear the samples of an earlier run
    samples.unlink(missing_ok=True)
    code, seconds = run(["vvp", "-n", str(image)], build / "simulation.log", build, timeout, echo=True)
    if code or last_words not in (build / "simulation.log").read_text():
        raise CheckError(f"vvp exited with {code} before the end, see {build / 'simulation.log'}")
    print(f"  simulated in {seconds:.0f} s", flush=True)


def conclude(title, started, failed, detail=""):
    print(f"Run time {time.monotonic() - started:.0f} s", flush=True)
    if failed:
        print(f"{title} FAIL{detail}", flush=True)
        return 1
    print(f"{title} PASS", flush=True)
    return 0


# Session in openroad
def run_session(command, cwd, corner, log_path, json_path, timeout, errors=("[ERROR", "Error"), warnings=False):
    # Run the session into its log
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=cwd, stdin=subprocess.DEVNULL, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {corner} session ran past {timeout} s")

    # Stop on a failed exit, a missing result or an error line
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0 or not os.path.exists(json_path):
        print("\n".join(lines[-30:]))
        raise CheckError(f"the {corner} session exited with code {result.returncode}")
    for line in lines:
        if line.startswith(errors):
            print(line)
            raise CheckError(f"the {corner} session reported an error")

    # Pass on the first warnings, less ORD-0039, which every -python session gives
    if warnings:
        found = [line for line in lines if line.startswith("[WARNING") and "ORD-0039" not in line]
        for line in found[:5]:
            print(f"{corner}: {line}")
        if len(found) > 5:
            print(f"{corner}: {len(found) - 5} more warnings")

    # Read the result
    with open(json_path) as handle:
        measured = json.load(handle)
    return measured, time.monotonic() - started


# Verdict and report
def verdict(faults, scope=""):
    return [f"FAIL {fault}" for fault in faults] + [f"{'FAIL' if faults else 'PASS'}: {len(faults)} faults{scope}"]


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"Wrote {path}")


def finish(lines, faults, report):
    lines = lines + verdict(faults)
    print("\n".join(lines))
    write_report(report, lines)
    sys.exit(1 if faults else 0)
