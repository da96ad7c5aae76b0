import argparse
import re
import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds: FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    return layout


# Shapes and instances of one cell, as sets, so that a shape that the flow merged in
# twice compares equal to one copy.
def content(layout, cell):
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, shape.to_s()))
    instances = set()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.da), str(instance.db)) if instance.is_regular_array() else ()
        instances.add((instance.cell.name, str(instance.dcplx_trans), array))
    return shapes, instances


def empty(cell):
    return cell.is_ghost_cell() or cell.bbox().empty()


def check_tree(layout, name):
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        fail(f"{name} references cells without geometry: {', '.join(sorted(ghosts)[:5])}")
    macros = [cell for cell in layout.each_cell() if re.fullmatch(r"RM_IHPSG13_\dP_\d+x\d+_c\d_bm_bist", cell.name)]
    for cell in macros:
        if empty(cell):
            fail(f"{name} has an empty {cell.name}")
    return len(macros)


def check(level, out):
    def verdict(status, detail):
        print(f"handoff_check: {status} {level} gds {detail}")
        sys.exit(0 if status == "PASS" else 1)

    gds = f"{out}/{level}/{level}.gds"
    lef = f"{out}/{level}/{level}.lef"
    try:
        layout = db.Layout()
        layout.read(gds)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
    except (OSError, RuntimeError) as error:
        verdict("FAIL", str(error))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        verdict("FAIL", f"{gds} has top cells {tops}")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        verdict("FAIL", f"{gds} references cells without geometry: {', '.join(sorted(ghosts)[:5])}")
    blocks = [name for name in ["gsel_part", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
              if layout.cell(name) is not None]
    for name in blocks:
        if layout.cell(name).bbox().empty():
            verdict("FAIL", f"{name} is empty in {gds}")
    if size is None:
        verdict("FAIL", f"{lef} gives no SIZE")
    box = layout.top_cell().dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        verdict("FAIL", f"{gds} extends to {box}, beyond the LEF's {width} x {height} um")
    verdict("PASS", f"{level}.gds: top cell {level}, {len(list(layout.each_cell()))} cells, no empty reference, {', '.join(blocks)} with geometry, "
            f"extent {box.width():.2f} x {box.height():.2f} um within the LEF's {width} x {height} um")


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("out")
parser.add_argument("--gds", help="final GDS of the level")
parser.add_argument("--partition-gds", help="final GDS of the partition, for the top")
parser.add_argument("--check", action="store_true")
arguments = parser.parse_args()
level = arguments.level
if arguments.check:
    check(level, arguments.out)
if arguments.gds is None or (level == "gsel_top" and arguments.partition_gds is None):
    fail("--gds, and at the top --partition-gds, name the final GDS")
source = arguments.gds
target = f"{arguments.out}/{level}/{level}.gds"

layout = read(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{source} has top cells {tops}, not {level}")

# The top's GDS is streamed with the routed partition merged in. The partition cell is
# held to the partition's own GDS, cell by cell, and merged in here when it came out as
# a bare reference.
merged = False
if level == "gsel_top":
    partition_source = arguments.partition_gds
    partition = read(partition_source)
    cell = layout.cell("gsel_part")
    if cell is None:
        fail(f"{source} holds no gsel_part cell")
    if empty(cell):
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(partition_source, options)
        merged = True
    differing = []
    for reference in partition.each_cell():
        copy = layout.cell(reference.name)
        if copy is None or content(layout, copy) != content(partition, reference):
            differing.append(reference.name)
    if differing:
        fail(f"gsel_part in {source} differs from {partition_source} in {len(differing)} cells ({', '.join(differing[:5])})")

macros = check_tree(layout, source)
if merged:
    layout.write(target)
else:
    shutil.copyfile(source, target)
how = "merged with the partition's GDS" if merged else "copied, partition cell equal to its own GDS" if level == "gsel_top" else "copied"
print(f"handoff_gds: {level} {target}, {len(list(layout.each_cell()))} cells, {macros} macro cells, {how}")
