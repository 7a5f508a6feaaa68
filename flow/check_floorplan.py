# ==============================================================================
# check_floorplan.py
# Floorplan targets held against the flow settings and layout
# ==============================================================================

import fnmatch
import os
import re
import sys

import odb

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CLOCK_WINDOW = 0.1
MAX_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"

failures = []


def check(passed, message):
    print(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    with open(path) as handle:
        text = handle.read()
    straps = re.search(r"set core_straps \{(.*?)\n\}", text, re.S)
    settings["strap_layers"] = re.findall(r"\{(M\d)\s", straps.group(1)) if straps else []
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def check_settings(settings):
    check(abs(float(settings["core_utilization"]) * 100 - TARGET_UTILIZATION) < 1e-6,
          f"settings: core utilization {settings['core_utilization']}")
    check(abs(float(settings["core_aspect"]) - TARGET_ASPECT) < 1e-6,
          f"settings: core aspect {settings['core_aspect']}")
    check(float(settings["macro_halo"]) > 0, f"settings: macro halo {settings['macro_halo']} um")
    check(settings["max_signal_layer"] == MAX_SIGNAL_LAYER,
          f"settings: top signal layer {settings['max_signal_layer']}")
    check(settings["supply_pin_layer"] == SUPPLY_PIN_LAYER,
          f"settings: supply pins on {settings['supply_pin_layer']}")
    check(SUPPLY_LAYERS <= set(settings["strap_layers"]),
          f"settings: straps on {' '.join(settings['strap_layers'])}")


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops count at the size of their scan twins, since the scan netlist is
# what the outline is sized for and what is placed
def check_outline(block):
    core = block.getCoreArea()
    database = block.getDataBase()
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP":
            continue
        flop = re.match(r"^DFF([HL])QNx(\d+)(_ASAP7_75t_\w+)$", master.getName())
        if flop:
            master = database.findMaster("SDF{}x{}{}".format(*flop.groups()))
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100 * cell_area / area(block, core)
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"floorplan utilization {utilization:.2f} %")
    aspect = core.dx() / core.dy()
    check(abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, f"core aspect {aspect:.3f}")


# ------------------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------------------

def pin_side(inst):
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    signal_x = [term.getBBox().xMin() + term.getBBox().dx() / 2
                for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
    return "east" if sum(signal_x) / len(signal_x) > middle else "west"


def check_macros(block):
    core = block.getCoreArea()
    found = macros(block)
    check(len(found) == 8, f"{len(found)} macros")
    for inst in found:
        name = inst.getName().replace("\\", "")
        if fnmatch.fnmatch(name, "*src_*_a*"):
            orientation, side = "MY", "east"
        elif fnmatch.fnmatch(name, "*src_*_b*"):
            orientation, side = "R0", "west"
        elif fnmatch.fnmatch(name, "*map_*"):
            orientation, side = "R0", "west"
            check(inst.getBBox().xMax() == core.xMax(), f"{name} against the east edge")
        else:
            check(False, f"{name} is no known macro")
            continue
        check(inst.getOrient() == orientation, f"{name} orientation {inst.getOrient()}")
        check(pin_side(inst) == side, f"{name} pins face {pin_side(inst)}")
        halo = inst.getHalo()
        check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0,
              f"{name} keep-out")

    # Each placement blockage stands between the backs of two macros
    boxes = [inst.getBBox() for inst in found]
    blockages = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    check(len(blockages) >= 2, f"{len(blockages)} placement blockages")
    for blockage in blockages:
        box = blockage.getBBox()
        left = any(other.xMax() == box.xMin() for other in boxes)
        right = any(other.xMin() == box.xMax() for other in boxes)
        check(left and right, f"blockage at x {microns(block, box.xMin()):.2f} um between macro backs")

    # No row may run under a macro or its keep-out
    crossed = 0
    for row in block.getRows():
        row_box = row.getBBox()
        for inst in found:
            keep_out = inst.getBBox()
            halo = inst.getHalo()
            if halo is None:
                continue
            if (row_box.xMin() < keep_out.xMax() + halo.xMax() and row_box.xMax() > keep_out.xMin() - halo.xMin()
                    and row_box.yMin() < keep_out.yMax() + halo.yMax() and row_box.yMax() > keep_out.yMin() - halo.yMin()):
                crossed += 1
    check(crossed == 0, f"{crossed} rows under macro keep-outs")

    # Nor may a standard cell stand there, once the cells are legalized on the
    # rows: global placement overlaps keep-outs and blockages by design
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if any(inst.getLocation()[1] not in row_origins for inst in cells):
        print("note  cells in keep-outs are judged after legalization")
        return
    keep_outs = []
    for inst in found:
        box, halo = inst.getBBox(), inst.getHalo()
        keep_outs.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                          box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    intruders = 0
    for inst in cells:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if any(left < x < right and bottom < y < top for left, bottom, right, top in keep_outs):
            intruders += 1
    check(intruders == 0, f"{intruders} cells inside macro keep-outs")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

PIN_GROUPS = [
    ("smp_*", "west", "lower"),
    ("cmd_*", "west", "upper"),
    ("res_*", "east", None),
    ("h*", "north", "east half"),
    ("test_mode", "north", "west half"),
    ("scan_*", "north", "west half"),
    ("core_clk", "north", "centre"),
    ("core_rst_n", "north", "centre"),
]


def edge_of(block, box):
    die = block.getDieArea()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def check_pins(block):
    die = block.getDieArea()
    middle_x = (die.xMin() + die.xMax()) / 2
    middle_y = (die.yMin() + die.yMax()) / 2
    terms = [term for term in block.getBTerms() if term.getSigType() == "SIGNAL"]
    for pattern, edge, part in PIN_GROUPS:
        members = [term for term in terms if fnmatch.fnmatch(term.getName(), pattern)]
        wrong = []
        for term in members:
            box = term.getBBox()
            centre_x = (box.xMin() + box.xMax()) / 2
            centre_y = (box.yMin() + box.yMax()) / 2
            ok = edge_of(block, box) == edge
            if part == "lower":
                ok = ok and centre_y < middle_y
            elif part == "upper":
                ok = ok and centre_y > middle_y
            elif part == "east half":
                ok = ok and centre_x > middle_x
            elif part == "west half":
                ok = ok and centre_x < middle_x
            elif part == "centre":
                ok = ok and abs(centre_x - middle_x) <= CLOCK_WINDOW * die.dx() / 2
            if not ok:
                wrong.append(term.getName())
        where = edge + (f", {part}" if part else "")
        check(members and not wrong,
              f"{len(members)} pins {pattern} on {where}" + (f" (not: {' '.join(wrong[:4])})" if wrong else ""))


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def check_layers(block):
    tech = block.getTech()
    top_signal = tech.findLayer(MAX_SIGNAL_LAYER).getRoutingLevel()
    max_layer = tech.findRoutingLayer(block.getMaxRoutingLayer())
    check(max_layer is not None and max_layer.getName() == MAX_SIGNAL_LAYER,
          f"router's top signal layer {max_layer.getName() if max_layer else 'unset'}")

    high_pins = [term.getName() for term in block.getBTerms() if term.getSigType() == "SIGNAL"
                 for pin in term.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top_signal]
    check(not high_pins, f"{len(high_pins)} signal pins above {MAX_SIGNAL_LAYER}")

    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_signal:
                high_wires += 1
    check(high_wires == 0, f"{high_wires} signal wire segments above {MAX_SIGNAL_LAYER}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            check(False, f"{name} net present")
            continue
        layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                  if box.getTechLayer() is not None}
        check(SUPPLY_LAYERS <= layers, f"{name} straps on {' '.join(sorted(SUPPLY_LAYERS & layers))}")
        pin_layers = {box.getTechLayer().getName() for term in net.getBTerms()
                      for pin in term.getBPins() for box in pin.getBoxes()}
        check(pin_layers == {SUPPLY_PIN_LAYER}, f"{name} pins on {' '.join(sorted(pin_layers)) or 'none'}")


def main():
    floorplan_path, placed_path = sys.argv[1], sys.argv[2]
    settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
    check_settings(settings)
    check_outline(load(floorplan_path))
    placed = load(placed_path)
    check_macros(placed)
    check_pins(placed)
    check_layers(placed)
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
