#!/usr/bin/env python3
# Capacitance scaling of extraction rules

import argparse
import re
import sys

# OpenRCX numbers the kit's layers from li1, so Metal 2 to 4 are met1 to met3
RCX_INDEX = {"li1": 1, "met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}


def scale_rules(text, layers, factor):
    indices = {RCX_INDEX[layer] for layer in layers}
    lines = text.splitlines()
    scaled = 0
    section = None
    for number, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            section = (int(header.group(1)), header.group(2))
            continue
        if section is None or section[0] not in indices or section[1] == "RESOVER":
            continue
        fields = line.split()
        if len(fields) != 4 or not re.match(r"^[\d.]", fields[0]):
            continue
        # Rows are distance, coupling, fringe and resistance; only the capacitances change
        fields[1] = f"{float(fields[1]) * factor:.6g}"
        fields[2] = f"{float(fields[2]) * factor:.6g}"
        lines[number] = " ".join(fields)
        scaled += 1
    return "\n".join(lines) + "\n", scaled


def main():
    parser = argparse.ArgumentParser(description="Scale the wire capacitance of chosen metals in an OpenRCX rules file.")
    parser.add_argument("rules", help="OpenRCX rules file of the kit")
    parser.add_argument("output")
    parser.add_argument("--layers", default="met1,met2,met3")
    parser.add_argument("--factor", type=float, default=1.12)
    args = parser.parse_args()

    text = open(args.rules).read()
    result, scaled = scale_rules(text, args.layers.split(","), args.factor)
    if scaled == 0:
        sys.exit(f"FAIL  no capacitance rows of {args.layers} found in {args.rules}")
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"Scaled {scaled} capacitance rows of {args.layers} by {args.factor} into {args.output}")


if __name__ == "__main__":
    main()
