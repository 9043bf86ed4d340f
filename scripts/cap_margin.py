#!/usr/bin/env python3
# Setup margin for the kit update

import argparse
import os
import re
import subprocess
import sys

from scale_rc_rules import scale_rules

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cap_margin.tcl")
RULES = "{pdk}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"


def run_case(name, rules, args):
    log_path = os.path.join(args.build, f"{name}.log")
    environment = dict(os.environ, RULES=rules, FINAL_ODB=os.path.abspath(args.odb),
                       SPEF=os.path.abspath(os.path.join(args.build, f"{name}.spef")),
                       KIT_DIR=os.path.abspath(args.kit), PROJECT_ROOT=os.getcwd())
    print(f"Extracting and timing with the {name} rules, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    text = open(log_path).read()
    slack = re.search(r"^worst setup slack (-?[\d.]+)", text, re.M)
    total = re.search(r"^total negative slack (-?[\d.]+)", text, re.M)
    unannotated = re.search(r"^unannotated loaded drivers (\d+)", text, re.M)
    if unannotated is None or int(unannotated.group(1)) > 0:
        print("\n".join(re.findall(r"^unannotated driver .*$", text, re.M)[:20]))
        sys.exit(f"FAIL  the {name} case timed loaded nets without extracted parasitics")
    if result.returncode != 0 or slack is None or total is None:
        print(text[-2000:])
        sys.exit(f"FAIL  the {name} case did not report slack (exit {result.returncode})")
    return float(slack.group(1)), float(total.group(1))


def main():
    parser = argparse.ArgumentParser(description="Setup slack at ss with the kit's extraction rules and with met1 to met3 capacitance raised.")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--kit", required=True, help="folder of the SRAM Liberty copies")
    parser.add_argument("--build", required=True)
    parser.add_argument("--factor", type=float, default=1.12)
    parser.add_argument("--margin", type=float, default=0.3, help="setup slack wanted with the kit's rules (ns)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    kit_rules = RULES.format(pdk=os.environ.get("PDK_ROOT", "/opt/pdk"))
    scaled_rules = os.path.join(args.build, "scaled.rules")
    text, rows = scale_rules(open(kit_rules).read(), ["met1", "met2", "met3"], args.factor)
    if rows == 0:
        sys.exit(f"FAIL  no met1 to met3 rows in {kit_rules}")
    with open(scaled_rules, "w") as handle:
        handle.write(text)
    print(f"Scaled {rows} capacitance rows of met1 to met3 by {args.factor}", flush=True)

    nominal = run_case("kit", kit_rules, args)
    raised = run_case("raised", scaled_rules, args)
    print(f"{'rules':<28}{'WNS (ns)':>10}{'TNS (ns)':>12}")
    print(f"{'kit, max':<28}{nominal[0]:>10.3f}{nominal[1]:>12.3f}")
    print(f"{'met1-met3 cap x ' + str(args.factor):<28}{raised[0]:>10.3f}{raised[1]:>12.3f}")
    print(f"slack lost to the raised capacitance {nominal[0] - raised[0]:.3f} ns")
    failures = []
    if nominal[0] < args.margin:
        failures.append(f"slack with the kit's rules {nominal[0]:.3f} ns is under the {args.margin} ns margin")
    if raised[0] < 0:
        failures.append(f"slack with raised capacitance {raised[0]:.3f} ns is negative")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("MARGIN PASS" if not failures else "MARGIN FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
