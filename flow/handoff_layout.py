# ==============================================================================
# handoff_layout.py
# Stream, abstract and netlists against the final database
# ==============================================================================

import collections
import filecmp
import os
import re
import sys

import klayout.db as kdb
import odb
import openroad

FLOW_DIR = os.environ["FLOW_DIR"]
HANDOFF_DIR = os.environ["HANDOFF_DIR"]
PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")

TOP = "madoc_pal"
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_")
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"

failures = []


def check(passed, message):
    print(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


def note(message):
    print("note  " + message)


def read_block():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(FLOW_DIR, "6_final.odb"))
    return database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Netlist parsing
# ------------------------------------------------------------------------------

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")


def netlist_ports(path):
    """Port bits of the netlist's module, each with its direction."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for index in range(int(high), int(low) + step, step):
                        ports[f"{name}[{index}]"] = direction
            elif line.lstrip().startswith("wire "):
                break
    return ports


def netlist_instances(path, masters):
    """Instances of the netlist by master."""
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(" ") and not line.startswith("  "):
                tokens = line.split(None, 1)
                if tokens and tokens[0] in masters:
                    counts[tokens[0]] += 1
    return counts


def bterm_direction(bterm):
    return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[bterm.getIoType()]


# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

def check_gds(block):
    gds = os.path.join(HANDOFF_DIR, f"{TOP}.gds")
    flow_gds = os.path.join(FLOW_DIR, "6_final.gds")
    check(not os.path.islink(gds) and filecmp.cmp(gds, flow_gds, shallow=False),
          f"{gds}: a copy of {flow_gds}, which sign-off reads")

    layout = kdb.Layout()
    layout.read(gds)
    top_cells = [cell.name for cell in layout.top_cells()]
    check(top_cells == [TOP], f"top cell: {' '.join(top_cells)}")
    top = layout.top_cell()

    # Outline, from the die-area marker and the shapes
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    die_um = (die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units)
    box = top.dbbox()
    gds_um = (box.left, box.bottom, box.right, box.top)
    check(all(abs(a - b) < 0.001 for a, b in zip(die_um, gds_um)),
          "outline %.3f x %.3f um, die %.3f x %.3f um" % (box.width(), box.height(),
                                                          die_um[2] - die_um[0], die_um[3] - die_um[1]))

    # Instances by master, fill included
    placed = collections.Counter()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            placed[instance.cell.name] += instance.size()
    expected = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    differing = sorted(name for name in set(placed) | set(expected) if placed[name] != expected[name])
    check(not differing, f"instances: {sum(placed.values())} in the stream, {sum(expected.values())} in the database, "
          f"{len(differing)} masters differ {' '.join(differing[:5])}")
    fill = sum(count for name, count in placed.items() if FILL.match(name))
    check(fill > 0, f"fill and decap cells: {fill}")

    # Pin labels
    texts = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            texts.add(shape.text.string)
    names = {bterm.getName() for bterm in block.getBTerms()}
    missing = sorted(names - texts)
    check(not missing, f"pin labels: {len(names) - len(missing)} of {len(names)} ports {' '.join(missing[:5])}")


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def edge_of(box, die):
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return sides


def pin_shapes(boxes):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes)


def check_lef(block):
    lef = os.path.join(HANDOFF_DIR, f"{TOP}.lef")
    tech = openroad.Tech()
    tech.readLef(TECH_LEF)
    tech.readLef(lef)
    master = None
    for library in tech.getDB().getLibs():
        master = library.findMaster(TOP) or master
    check(master is not None, f"{lef} read with {os.path.basename(TECH_LEF)}")
    if master is None:
        return

    # Size and class
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    check(master.getType() == "BLOCK", f"class {master.getType()}")
    check(master.getWidth() == die.dx() and master.getHeight() == die.dy(),
          "size %.3f x %.3f um, die %.3f x %.3f um" % (master.getWidth() / units, master.getHeight() / units,
                                                       die.dx() / units, die.dy() / units))

    # Pins against the database and the netlists
    ports = netlist_ports(os.path.join(HANDOFF_DIR, f"{TOP}.v"))
    supply_ports = netlist_ports(os.path.join(HANDOFF_DIR, f"{TOP}.lvs.v"))
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    check(set(mterms) == set(bterms), f"pins: {len(mterms)} in the abstract, {len(bterms)} in the database")

    signal = {name: mterm for name, mterm in mterms.items() if mterm.getSigType() not in ("POWER", "GROUND")}
    supply = {name: mterm for name, mterm in mterms.items() if mterm.getSigType() in ("POWER", "GROUND")}
    direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    wrong = sorted(name for name, mterm in signal.items() if ports.get(name) != direction[mterm.getIoType()])
    check(set(signal) == set(ports) and not wrong,
          f"signal pins: {len(signal)}, netlist ports: {len(ports)}, names or directions differ: {len(wrong)} "
          f"{' '.join(wrong[:5])}")
    wrong = sorted(name for name, mterm in supply.items() if supply_ports.get(name) != direction[mterm.getIoType()])
    check(sorted(supply) == ["VDD", "VSS"] and not wrong,
          f"supply pins: {' '.join(sorted(supply))}, as inout ports of the LVS netlist")

    # Pin shapes, sides and layers
    sides = collections.Counter()
    moved = []
    off_edge = []
    for name, mterm in signal.items():
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        database_boxes = [box for bpin in bterms[name].getBPins() for box in bpin.getBoxes()]
        if pin_shapes(boxes) != pin_shapes(database_boxes):
            moved.append(name)
        for box in boxes:
            edge = edge_of(box, die)
            if not edge:
                off_edge.append(name)
            for side in edge:
                sides[(side, box.getTechLayer().getName())] += 1
    check(not moved, f"signal pin shapes as in the database: {len(signal) - len(moved)} of {len(signal)} "
          f"{' '.join(moved[:5])}")
    check(not off_edge, f"signal pins on an edge: {len(signal) - len(off_edge)} of {len(signal)} "
          f"{' '.join(off_edge[:5])}")
    for (side, layer), count in sorted(sides.items()):
        note(f"{count:4d} signal pins on the {side} edge on {layer}")

    supply_layers = set()
    moved = []
    for name, mterm in supply.items():
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        database_boxes = [box for bpin in bterms[name].getBPins() for box in bpin.getBoxes()]
        supply_layers |= {box.getTechLayer().getName() for box in boxes}
        if pin_shapes(boxes) != pin_shapes(database_boxes):
            moved.append(name)
    check(supply_layers == {SUPPLY_LAYER} and not moved,
          f"supply pins on {' '.join(sorted(supply_layers))} with the database's shapes")

    # Obstructions cover the core on M1 to M8 and leave M9 to the supply pins
    core = block.getCoreArea()
    covered = collections.defaultdict(list)
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            covered[box.getTechLayer().getName()].append(box)
    bare = [layer for layer in OBSTRUCTED
            if not any(box.xMin() <= core.xMin() and box.yMin() <= core.yMin() and
                       box.xMax() >= core.xMax() and box.yMax() >= core.yMax() for box in covered[layer])]
    check(not bare, f"obstructions over the core on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}, "
          f"missing on {' '.join(bare) or 'none'}")
    check(SUPPLY_LAYER not in covered, f"no obstruction on {SUPPLY_LAYER}")

    # The database's M9 holds nothing but the supply pins
    pins = [box for name in supply for bpin in bterms[name].getBPins() for box in bpin.getBoxes()]
    stray = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != SUPPLY_LAYER:
                    continue
                if not any(pin.xMin() <= box.xMin() and pin.yMin() <= box.yMin() and
                           pin.xMax() >= box.xMax() and pin.yMax() >= box.yMax() for pin in pins):
                    stray += 1
    check(stray == 0, f"{SUPPLY_LAYER} shapes of the database outside the supply pins: {stray}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def check_netlists(block):
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    expected = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    logic = collections.Counter({name: count for name, count in expected.items() if not PHYSICAL.match(name)})
    physical = sum(expected.values()) - sum(logic.values())

    timing = os.path.join(HANDOFF_DIR, f"{TOP}.v")
    found = netlist_instances(timing, masters)
    stray = sorted(name for name in found if PHYSICAL.match(name))
    differing = sorted(name for name in set(found) | set(logic) if found[name] != logic[name])
    check(not stray and not differing,
          f"{timing}: {sum(found.values())} instances, the database's {sum(logic.values())} less "
          f"{physical} fill, decap and tap cells; {len(differing)} masters differ {' '.join(differing[:5])}")
    ports = netlist_ports(timing)
    signal = {bterm.getName(): bterm_direction(bterm) for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")}
    check(ports == signal, f"{timing}: {len(ports)} ports, {len(signal)} signal ports in the database")

    lvs = os.path.join(HANDOFF_DIR, f"{TOP}.lvs.v")
    found = netlist_instances(lvs, masters)
    differing = sorted(name for name in set(found) | set(expected) if found[name] != expected[name])
    check(not differing, f"{lvs}: {sum(found.values())} instances, {sum(expected.values())} in the database; "
          f"{len(differing)} masters differ {' '.join(differing[:5])}")
    ports = netlist_ports(lvs)
    every = {bterm.getName(): bterm_direction(bterm) for bterm in block.getBTerms()}
    check(ports == every, f"{lvs}: {len(ports)} ports with VDD and VSS, {len(every)} in the database")


def main():
    view = sys.argv[1]
    block = read_block()
    {"gds": check_gds, "lef": check_lef, "netlist": check_netlists}[view](block)
    print(f"{view}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
