# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

# Port sides, from the port table of the plan
PORT_SIDES = [
    ("adc_*", "west"), ("core_clk", "west"), ("core_rst_n", "west"),
    ("stim_*", "east"),
    ("res_*", "north"), ("ring_*", "north"),
    ("scan_*", "south"), ("test_mode", "south"),
]
SIGNAL_PIN_LAYERS = {"met2", "met3", "met4"}
SUPPLY_PIN_LAYER = "met5"
TARGET_UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.02
DIE_ASPECT = 1.4
FROZEN_DIE = (3163.0, 2259.0)
PIN_EDGE_TOLERANCE = 0.1
SYNCHRONIZER_FIRST_STAGE = re.compile(r"_sync/(u_release/)?first_stage")

# A chain stitched in placement order steps about one flop pitch at a time (near 20 um here).
# Ordering by one coordinate alone gives steps of hundreds of microns and floods the vertical tracks.
MAX_SCAN_STEP = 50


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text, flush=True)
        if not ok:
            self.failures += 1


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"FAIL  cannot read {path}")
    return db, db.getChip().getBlock()


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_roles(path):
    text = open(path).read()
    body = re.search(r"set macro_roles \{(.*?)\n\}", text, re.S).group(1)
    roles = []
    for line in body.splitlines():
        fields = line.split()
        if len(fields) == 5:
            roles.append(dict(zip(("role", "row", "orient", "master", "pattern"), fields)))
    numbers = {name: float(value) for name, value in re.findall(r"^set (\w+) ([\d.]+)$", text, re.M)}
    return roles, numbers


def glob_match(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_area(block, physical=True):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not physical and re.search(r"__(fill|decap|tapvpwrvgnd|fakediode|diode)_", master.getName()):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def check_settings(check, settings):
    print("Flow settings", flush=True)
    check.result(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"signal routing on met1 to met4 (MIN {settings.get('MIN_ROUTING_LAYER')}, MAX {settings.get('MAX_ROUTING_LAYER')})")
    check.result(settings.get("CORE_UTILIZATION_TARGET") == str(TARGET_UTILIZATION),
                 f"core sized for {TARGET_UTILIZATION:.0%} (CORE_UTILIZATION_TARGET {settings.get('CORE_UTILIZATION_TARGET')})")
    check.result(settings.get("DIE_ASPECT") == str(DIE_ASPECT), f"die aspect {settings.get('DIE_ASPECT')}")


def check_outline(check, block, synth_block):
    print("Outline and utilization", flush=True)
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check.result(abs(aspect - DIE_ASPECT) < 0.01, f"die {microns(block, die.dx()):.0f} x {microns(block, die.dy()):.0f} um, aspect {aspect:.3f}")
    size = (microns(block, die.dx()), microns(block, die.dy()))
    check.result(size == FROZEN_DIE, f"die is the outline frozen with the RTL, {FROZEN_DIE[0]:.0f} x {FROZEN_DIE[1]:.0f} um")
    cells, macros = cell_area(synth_block)
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    utilization = (cells + macros) / core_area
    check.result(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan {utilization:.1%} (synthesized cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)")
    placed_cells, _ = cell_area(block, physical=False)
    print(f"note  utilization of this database {(placed_cells + macros) / core_area:.1%} "
          f"(cells without fill, decap and taps {placed_cells:.0f} um2)", flush=True)


def check_macros(check, block, roles, numbers):
    print("Macros", flush=True)
    core = block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    halo = numbers["halo"]
    boxes = {}
    for role in roles:
        found = [inst for inst in block.getInsts()
                 if inst.getMaster().getName() == role["master"] and glob_match(role["pattern"], inst.getName())]
        if len(found) != 1:
            check.result(False, f"{role['role']}: {len(found)} instances match {role['pattern']}")
            continue
        inst = found[0]
        box = inst.getBBox()
        boxes[role["role"]] = (role, box)
        top = microns(block, box.yMax())
        grid_step = numbers["row_grid"]
        cover = numbers["pin_cell_cover"]
        if role["orient"] == "MX":
            pin_edge, wanted = "top", top - cover
        else:
            pin_edge, wanted = "bottom", microns(block, box.yMin()) - (grid_step - cover)
        offset = wanted % grid_step
        offset = min(offset, grid_step - offset)
        faults = []
        if inst.getOrient() != role["orient"]:
            faults.append(f"orientation {inst.getOrient()}, wanted {role['orient']}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"status {inst.getPlacementStatus()}")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"off the {grid} nm grid")
        if offset > PIN_EDGE_TOLERANCE:
            faults.append(f"{pin_edge} pin edge {offset:.2f} um off its place on the {grid_step} um routing grid")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            faults.append("outside the core")
        check.result(not faults, f"{role['role']} {inst.getName()} {inst.getOrient()} at "
                     f"({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f}), top {top:.2f}"
                     + ("" if not faults else ": " + ", ".join(faults)))

    # Rows against the die edges and the middle band
    die = block.getDieArea()
    for name, (role, box) in boxes.items():
        if role["row"] == "north":
            strip = microns(block, die.yMax() - box.yMax())
            check.result(strip >= numbers["edge_strip"] and box.yMin() > die.yMax() / 2,
                         f"{name} in the north row, {strip:.1f} um from the north edge")
        elif role["row"] == "south":
            strip = microns(block, box.yMin() - die.yMin())
            check.result(strip >= numbers["edge_strip"] and box.yMax() < die.yMax() / 2,
                         f"{name} in the south row, {strip:.1f} um from the south edge")

    # Channels between macros
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first][1], boxes[second][1]
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            gap = microns(block, max(gap_x, gap_y))
            if gap < 2 * numbers["channel"]:
                check.result(gap >= numbers["channel"], f"channel {first} to {second} {gap:.1f} um")

    # Keep-outs: no cell in a macro's halo
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for _, box in boxes.values():
            reach = halo * block.getDbUnitsPerMicron() - 1
            if cell.xMax() > box.xMin() - reach and cell.xMin() < box.xMax() + reach and \
               cell.yMax() > box.yMin() - reach and cell.yMin() < box.yMax() + reach:
                intruders += 1
                if intruders <= 5:
                    print(f"      {inst.getName()} lies in the halo of a macro", flush=True)
    check.result(intruders == 0, f"no cell within the {halo} um halo of a macro ({intruders} found)")


def pin_side(block, bpin):
    die = block.getDieArea()
    box = bpin.getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else "inside"


def check_pins(check, block):
    print("Pins", flush=True)
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        bpins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bpins for box in bpin.getBoxes()}
            sides = {pin_side(block, bpin) for bpin in bpins}
            check.result(bool(bpins) and layers == {SUPPLY_PIN_LAYER} and sides == {"west", "east"},
                         f"supply {name}: {len(bpins)} pins on {sorted(layers)}, sides {sorted(sides)}")
            continue
        wanted = next((side for pattern, side in PORT_SIDES if glob_match(pattern, name)), None)
        if not bpins or bpins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            misplaced.append(f"{name} unplaced")
            continue
        layer = bpins[0].getBoxes()[0].getTechLayer().getName()
        side = pin_side(block, bpins[0])
        if wanted is None or side != wanted or layer not in SIGNAL_PIN_LAYERS:
            misplaced.append(f"{name} on {side} {layer}, wanted {wanted}")
    for text in misplaced[:10]:
        print(f"      {text}", flush=True)
    check.result(not misplaced, f"every signal pin on its side and on met2 to met4 ({len(misplaced)} not)")

    # ADC groups in pin order down the west edge
    centres = {}
    for receiver in ("a1", "a2", "b1", "b2"):
        heights = [bpin.getBBox().yCenter() for bterm in block.getBTerms()
                   if bterm.getName().startswith(f"adc_{receiver}_") for bpin in bterm.getBPins()]
        centres[receiver] = sum(heights) / len(heights) if heights else None
    middle = block.getDieArea().yCenter()
    ordered = None not in centres.values() and \
        centres["a1"] > centres["a2"] > middle > centres["b1"] > centres["b2"]
    check.result(ordered, "ADC groups a1, a2 in the north half and b1, b2 in the south half, in that order")


def is_buffer(inst):
    name = inst.getMaster().getName()
    return re.match(r"sky130_fd_sc_hd__((clk)?buf|bufbuf)_|sky130_fd_sc_hd__dlygate|sky130_fd_sc_hd__dlymetal", name) is not None


def loads_through_buffers(net, depth=0):
    """Yield the input pins and ports that a net reaches through plain buffers."""
    if net is None or depth > 20:
        return
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            yield bterm
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            yield from loads_through_buffers(output.getNet(), depth + 1)
        else:
            yield iterm


def source_through_buffers(net, depth=0):
    """Return the port or output pin that drives a net through plain buffers."""
    if net is None or depth > 20:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_buffer(inst):
                return source_through_buffers(inst.findITerm("A").getNet(), depth + 1)
            return iterm
    return None


def clock_source(iterm, depth=0):
    """Follow a clock pin back through buffers, inverters and clock gates to its port."""
    net = iterm.getNet()
    if net is None or depth > 40:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inputs = [term for term in driver.getInst().getITerms()
                      if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
            if inputs:
                return clock_source(inputs[0], depth + 1)
    return None


def check_scan(check, block, stitched):
    print("Scan", flush=True)
    flops = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__s?e?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not re.match(r"sky130_fd_sc_hd__se?df", inst.getMaster().getName())]
    check.result(flops and not plain, f"{len(flops)} flops, {len(plain)} without scan")
    sources = {}
    unenabled = []
    for inst in flops:
        net = inst.findITerm("SCE").getNet() if inst.findITerm("SCE") is not None else None
        if net is None:
            unenabled.append(inst.getName())
            continue
        if net.getId() not in sources:
            source = source_through_buffers(net)
            sources[net.getId()] = isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"
        if not sources[net.getId()]:
            unenabled.append(inst.getName())
    check.result(not unenabled, f"scan_en drives every scan enable ({len(unenabled)} not)")

    # Trace each chain from scan_in[i] through the scan data pins to scan_out[i]
    def next_stage(net):
        for load in loads_through_buffers(net):
            if isinstance(load, odb.dbBTerm):
                if load.getName().startswith("scan_out"):
                    return load
            elif load.getMTerm().getName() == "SCD":
                return load.getInst()
        return None

    starts = [next_stage(block.findBTerm(f"scan_in[{chain}]").getNet()) for chain in range(8)]
    if all(start is None for start in starts):
        check.result(not stitched, "the chains are stitched")
        return
    covered = 0
    for chain in range(8):
        stage, length, clocks, last = starts[chain], 0, set(), None
        wire = 0
        while isinstance(stage, odb.dbInst) and length <= len(flops):
            if last is not None:
                (x0, y0), (x1, y1) = last.getLocation(), stage.getLocation()
                wire += abs(x1 - x0) + abs(y1 - y0)
            last = stage
            clocks.add(clock_source(stage.findITerm("CLK")))
            stage = next_stage(stage.findITerm("Q").getNet())
            length += 1
        covered += length
        step = wire / block.getDbUnitsPerMicron() / max(length - 1, 1)
        check.result(step <= MAX_SCAN_STEP, f"chain {chain}: mean step {step:.0f} um between flops "
                     f"(at most {MAX_SCAN_STEP} um)")
        wanted = "ring_clk" if chain == 7 else "core_clk"
        ends = isinstance(stage, odb.dbBTerm) and stage.getName() == f"scan_out[{chain}]"
        check.result(length > 0 and ends, f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
        check.result(clocks == {wanted}, f"chain {chain} clocked by {sorted(str(c) for c in clocks)}, wanted {wanted}")
        check.result(last is not None and not SYNCHRONIZER_FIRST_STAGE.search(last.getName()),
                     f"chain {chain} ends on {last.getName() if last else 'nothing'}, not a synchronizer's first stage")
    check.result(covered == len(flops), f"the chains hold {covered} of {len(flops)} flops")


def main():
    parser = argparse.ArgumentParser(description="Check a placed database against the floorplan and scan plan.")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth-odb", required=True, help="synthesized database, before scan and repair")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--roles", default="flow/tcl/macro_roles.tcl")
    parser.add_argument("--stitched", action="store_true", help="fail unless the scan chains are stitched")
    args = parser.parse_args()

    check = Check()
    settings = read_config(args.config)
    roles, numbers = read_roles(args.roles)
    _, block = read_block(args.odb)
    _, synth_block = read_block(args.synth_odb)
    print(f"Checking {args.odb} against {args.config} and {args.roles}", flush=True)

    check_settings(check, settings)
    check_outline(check, block, synth_block)
    check_macros(check, block, roles, numbers)
    check_pins(check, block)
    check_scan(check, block, args.stitched)

    verdict = "FLOORPLAN PASS" if check.failures == 0 else f"FLOORPLAN FAIL ({check.failures} failed)"
    print(verdict, flush=True)
    os._exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
