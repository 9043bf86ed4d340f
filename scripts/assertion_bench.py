#!/usr/bin/env python3
# Bench runs with RTL assertions
#
# signoff builds the bench without Verilator's --assert, so the RTL's assertions (the seven-cycle leveling
# latency, settle ahead of ratio) are checked here. Every run of design.json must end in BENCH PASS with no
# assertion failure.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CLOCK_GATE_MODEL = """
module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/assertions")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of design.json's, for a test of this check")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Copy the SRAM models without their access messages
    models = build / "models.v"
    text = []
    sram_folder = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"):
        source = (sram_folder / f"{name}.v").read_text()
        text.append(re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", source))
    text.append(CLOCK_GATE_MODEL)
    models.write_text("\n".join(text))

    # Build with assertions on
    rtl = args.rtl if args.rtl else design["files"]
    print(f"Building the bench with --assert from {len(rtl)} RTL files", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--Mdir", str(build / "obj"), "-o", "bench",
               str(models), *rtl, *bench["files"]]
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(f"FAIL: the bench does not build, see {build / 'build.log'}")
        return 1

    # Run every test
    period = design["clocks"][0]["period_ns"]
    failed = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = build / f"{name.replace('=', '_')}.log"
        run = subprocess.run([str(build / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"],
                             capture_output=True, text=True, timeout=600)
        output = run.stdout + run.stderr
        log.write_text(output)
        lines = [line for line in output.splitlines() if line.strip()]
        passed = any(line.strip() == "BENCH PASS" for line in lines)
        asserted = re.search(r"Assertion failed|%Error", output)
        if run.returncode or not passed or asserted or "BENCH FAIL" in output:
            failed += 1
            reason = asserted.group(0) if asserted else f"exit {run.returncode}, no BENCH PASS"
            print(f"FAIL {name}: {reason}, see {log}", flush=True)
        else:
            print(f"pass {name}", flush=True)

    print(f"{len(bench['plusargs']) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
