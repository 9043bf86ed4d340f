# Layout picture by unit
#
# openroad -python scripts/layout_picture.py --odb DB --png OUT.png
# The database is read by OpenROAD, and the picture is drawn by KLayout's Python module ($PYTHON_EXE).

import argparse
import json
import os
import subprocess
import sys
import tempfile

UNITS = [
    ("mixer and CIC", ("u_front_end/u_mixer", "u_front_end/u_cic"), "#d62728"),
    ("FIR", ("u_front_end/u_fir",), "#ff7f0e"),
    ("NCO", ("u_front_end/u_nco",), "#9467bd"),
    ("coefficients", ("u_front_end/u_coef_store", "u_front_end/"), "#8c564b"),
    ("ratio", ("u_ratio",), "#1f77b4"),
    ("averaging", ("u_average",), "#17becf"),
    ("leveling, settle, sequencer", ("u_level", "u_settle", "u_sequencer"), "#2ca02c"),
    ("result queue", ("u_result_fifo",), "#e377c2"),
    ("registers and ring", ("u_regs", "u_ring_if", "u_ring_bridge"), "#bcbd22"),
    ("other", ("",), "#7f7f7f"),
]
MACRO_COLOR = "#404040"


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNITS) - 1


def dump(odb_path, json_path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    boxes = {"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
             "macros": [], "cells": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isFiller():
            continue
        box = inst.getBBox()
        rect = [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
        if master.isBlock():
            boxes["macros"].append(rect)
        else:
            boxes["cells"].append(rect + [unit_of(inst.getName().replace("\\", ""))])
    with open(json_path, "w") as handle:
        json.dump(boxes, handle)
    print(f"Read {len(boxes['cells'])} cells and {len(boxes['macros'])} macros")


def draw(json_path, png_path, width):
    import klayout.db as kdb
    import klayout.lay as lay
    with open(json_path) as handle:
        boxes = json.load(handle)
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("top")
    die = layout.layer(0, 0)
    macros = layout.layer(1, 0)
    units = [layout.layer(10 + index, 0) for index in range(len(UNITS))]

    def box(rect):
        return kdb.DBox(rect[0], rect[1], rect[2], rect[3])

    top.shapes(die).insert(box(boxes["die"]))
    for rect in boxes["macros"]:
        top.shapes(macros).insert(box(rect))
    for rect in boxes["cells"]:
        top.shapes(units[rect[4]]).insert(box(rect))

    # Legend east of the die, a swatch and a name for each unit and for the SRAMs
    labels = layout.layer(2, 0)
    die_x1, die_y1, die_x2, die_y2 = boxes["die"]
    step = (die_y2 - die_y1) / (len(UNITS) + 2)
    swatch = 0.6 * step
    legend_x = die_x2 + 0.3 * step
    entries = [(name, units[number]) for number, (name, _, _) in enumerate(UNITS)] + [("SRAM", macros)]
    for row, (name, layer) in enumerate(entries):
        y = die_y2 - (row + 1) * step
        top.shapes(layer).insert(kdb.DBox(legend_x, y, legend_x + swatch, y + swatch))
        top.shapes(labels).insert(kdb.DText(name, kdb.DTrans(legend_x + 1.4 * swatch, y + 0.2 * swatch)))
    legend_width = 1.4 * swatch + 0.3 * step + 0.38 * (die_x2 - die_x1)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(0.3 * step))
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.max_hier()

    # Colour each layer
    def style(layer, color, pattern):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer[0]}/{layer[1]}@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    style((0, 0), "#000000", 1)
    style((1, 0), MACRO_COLOR, 0)
    style((2, 0), "#000000", 1)
    for number, (_, _, color) in enumerate(UNITS):
        style((10 + number, 0), color, 0)
    margin = 0.01 * (die_x2 - die_x1)
    view.zoom_box(kdb.DBox(die_x1 - margin, die_y1 - margin, die_x2 + legend_width, die_y2 + margin))
    height = int(width * (die_y2 - die_y1 + 2 * margin) / (die_x2 + legend_width - die_x1 + margin))
    view.save_image(png_path, width, height)
    print(f"Wrote {png_path} ({width} x {height})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--json")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Draw from a dump, in KLayout's Python
    if args.json and not args.odb:
        draw(args.json, args.png, args.width)
        return

    # Dump the database, then draw
    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "boxes.json")
        dump(args.odb, json_path)
        python = os.environ.get("PYTHON_EXE", "python3")
        subprocess.run([python, os.path.abspath(__file__), "--json", json_path, "--png", args.png,
                        "--width", str(args.width)], check=True)


if __name__ == "__main__":
    main()
    sys.exit(0)
