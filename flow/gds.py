# ==============================================================================
# gds.py
# GDS stream of the final layout with cell layouts
# ==============================================================================

import collections
import os
import sys
import tempfile

import klayout.db as kdb
import odb

PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_TAGS = ["L", "R", "SL"]
MACRO_MASTERS = ["fakeram_256x128", "fakeram_256x64"]

TECH_FILE = os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt")
TECH_LEF = os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM_DIR, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
MACRO_LEFS = [os.path.join(PLATFORM_DIR, "lef", f"{master}.lef") for master in MACRO_MASTERS]
CELL_GDS = [os.path.join(PLATFORM_DIR, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in VT_TAGS]

# The kit has no layout for its fakeram macros. Their cells stay empty, as in
# the stock flow, and are judged as black boxes from their LEF.
BLACK_BOXES = set(MACRO_MASTERS)

VIA_PREFIX = "VIA_"

failures = []


def check(passed, message):
    print(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


# ------------------------------------------------------------------------------
# Database side
# ------------------------------------------------------------------------------

# Two points in a row make a segment; a point next to a via does not
POINTS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)


def routing(block):
    vias = collections.Counter()
    layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias[via.getName()] += 1
                else:
                    layers.add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        previous = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.TECH_VIA:
                vias[decoder.getTechVia().getName()] += 1
            elif opcode == odb.dbWireDecoder.VIA:
                vias[decoder.getVia().getName()] += 1
            elif opcode == odb.dbWireDecoder.RECT or (opcode in POINTS and previous in POINTS):
                layers.add(decoder.getLayer().getName())
            previous = opcode
    return vias, layers


# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

# KLayout reports a via or cell that it cannot resolve and goes on, so its
# messages are caught at the descriptors and any warning fails the run. Two
# are expected: the cell layouts' 0.25 nm grid divides the database's 1 nm,
# and placement blockages are dropped on purpose.
EXPECTED_WARNINGS = [
    "DEF UNITS does not match reader DBU (DEF UNITS is 1000 ",
    "No mapping for purpose 'BLOCKAGE' - layer is ignored",
]


def read_captured(layout, path, options=None):
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        capture.seek(0)
        messages = capture.read().splitlines()
    warnings = []
    for line in messages:
        print(line)
        if ("warning" in line.lower() or "error" in line.lower()) and \
                not any(expected in line for expected in EXPECTED_WARNINGS):
            warnings.append(line)
    return warnings


def stream(def_path, gds_path, top_name):
    technology = kdb.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options

    # The technology file names its LEFs relative to the DEF. Absolute paths
    # are given instead, and LEFs beside the DEF are not read.
    config = options.lefdef_config
    config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS
    config.read_lef_with_def = False

    # Placement blockages and regions have no GDS layer in the map
    config.produce_placement_blockages = False
    config.produce_regions = False
    layer_map = config.layer_map.dup()
    options.lefdef_config = config

    layout = kdb.Layout()
    warnings = read_captured(layout, def_path, options)
    check(not warnings, f"DEF read: {len(warnings)} warnings")

    # Cell abstracts from the LEFs give way to the cell layouts
    top_index = layout.cell(top_name).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith(VIA_PREFIX):
            cell.clear()
    for path in CELL_GDS:
        warnings = read_captured(layout, path)
        check(not warnings, f"{os.path.basename(path)}: {len(warnings)} warnings")

    # Only the design's own tree is kept, without the rest of the libraries
    final = kdb.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    final.write(gds_path)
    return final, layer_map


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_cells(final, block):
    # Top cell and cell layouts
    top_cells = [cell.name for cell in final.top_cells()]
    check(top_cells == [block.getName()], f"top cell: {' '.join(top_cells)}")

    empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
    missing = sorted(set(empty) - BLACK_BOXES)
    check(not missing, f"cells without layout: {len(missing)} {' '.join(missing[:10])}")
    for name in sorted(set(empty) & BLACK_BOXES):
        print(f"note  {name} has no layout in the kit and stays a black box")

    # Instances by master
    top = final.top_cell()
    placed = collections.Counter()
    vias = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        count = instance.size()
        if name.startswith(VIA_PREFIX):
            vias[name[len(VIA_PREFIX):]] += count
        else:
            placed[name] += count
    expected = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    differing = sorted(name for name in set(placed) | set(expected) if placed[name] != expected[name])
    check(not differing, f"instances: {sum(placed.values())} in GDS, {sum(expected.values())} in database, "
          f"{len(differing)} masters differ {' '.join(differing[:10])}")
    return vias


def check_vias(vias, expected):
    differing = sorted(name for name in set(vias) | set(expected) if vias[name] != expected[name])
    for name in differing[:10]:
        print(f"      {name}: {vias[name]} in GDS, {expected[name]} in database")
    check(not differing, f"vias: {sum(vias.values())} in GDS, {sum(expected.values())} in database")


def layer_table(final):
    top = final.top_cell()
    via_cells = collections.Counter()
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_PREFIX):
            via_cells[instance.cell_index] += instance.size()
    rows = []
    for index in final.layer_indexes():
        info = final.get_info(index)
        wires = top.shapes(index).size()
        vias = sum(final.cell(cell).shapes(index).size() * count for cell, count in via_cells.items())
        if wires or vias:
            rows.append((info.name or "", info.layer, info.datatype, wires, vias))
    return sorted(rows, key=lambda row: (row[1], row[2]))


def check_layers(rows, layer_map, routed, report_path):
    with open(report_path, "w") as report:
        report.write(f"{'layer':<10} {'gds':>7} {'top shapes':>12} {'via shapes':>12}\n")
        for name, layer, datatype, wires, vias in rows:
            report.write(f"{name:<10} {f'{layer}/{datatype}':>7} {wires:>12} {vias:>12}\n")
    print(open(report_path).read(), end="")

    unmapped = [f"{name} {layer}/{datatype}" for name, layer, datatype, _, _ in rows
                if not name or not layer_map.is_mapped(kdb.LayerInfo(name))]
    check(not unmapped, f"shapes on unmapped layers: {', '.join(unmapped)}")

    drawn = {name for name, _, datatype, wires, _ in rows if datatype == 0 and wires}
    missing = sorted(routed - drawn)
    check(not missing, f"wire layers: {' '.join(sorted(routed))} in database, missing {' '.join(missing)}")


def main():
    odb_path, gds_path = sys.argv[1], sys.argv[2]
    def_path = os.path.splitext(gds_path)[0] + ".def"
    report_path = os.path.join(os.path.dirname(gds_path), "reports",
                               os.path.splitext(os.path.basename(gds_path))[0] + ".gds.rpt")
    os.makedirs(os.path.dirname(report_path), exist_ok=True)

    # Database and its DEF
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    odb.write_def(block, def_path)

    final, layer_map = stream(def_path, gds_path, block.getName())

    # GDS against the database
    vias = check_cells(final, block)
    database_vias, database_layers = routing(block)
    check_vias(vias, database_vias)
    check_layers(layer_table(final), layer_map, database_layers, report_path)

    # A failed stream is removed, so that make does not take it as built
    print(f"gds: {len(failures)} failed")
    if failures:
        os.remove(gds_path)
    sys.exit(1 if failures else 0)


main()
