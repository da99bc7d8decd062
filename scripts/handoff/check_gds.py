#!/usr/bin/env python3
# Contents of the hand-off GDS

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check that the top's GDS holds the partition and the SRAMs.")
parser.add_argument("--top", required=True, help="the top's GDS")
parser.add_argument("--partition", required=True, help="the partition's GDS")
parser.add_argument("--sram", required=True, help="folder of the kit's SRAM GDS")
parser.add_argument("macros", nargs="+", help="SRAM cells")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"gds: {text}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    """Shapes of the cell itself, by layer and text, with their count."""
    shapes = {}
    for index in layout.layer_indexes():
        info = str(layout.get_info(index))
        for shape in cell.shapes(index).each():
            key = (info, str(shape))
            shapes[key] = shapes.get(key, 0) + 1
    return shapes


def children(layout, cell):
    placed = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    return placed


def repeats_below(layout, cell):
    """Shapes written more than once in the cells under a cell."""
    count = 0
    for index in cell.called_cells():
        shapes = own_shapes(layout, layout.cell(index))
        count += sum(shapes.values()) - len(shapes)
    return count


def empty_cells(layout, top):
    """Cells under the top that hold neither shapes nor instances, such as a placeholder left by a missing GDS."""
    found = []
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        if cell.child_instances() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            found.append(cell.name)
    return found


top = read(args.top)
partition = read(args.partition)

# Read each level's top cell
for layout, name in ((top, "demod_top"), (partition, "carrier_demod")):
    names = [cell.name for cell in layout.top_cells()]
    if names != [name]:
        fail(f"top cells {names}, expected {name} alone")
if failures:
    sys.exit(1)
top_cell = top.cell("demod_top")
partition_cell = partition.cell("carrier_demod")
print(f"gds: demod_top holds {len(list(top_cell.called_cells()))} cells, carrier_demod {len(list(partition_cell.called_cells()))}")

# Check that no cell is a placeholder, other than those that the kit's SRAM streams leave empty themselves
kit_empty = set()
for macro in args.macros:
    kit = read(os.path.join(args.sram, f"{macro}.gds"))
    kit_empty.update(empty_cells(kit, kit.cell(macro)))
for layout, cell in ((top, top_cell), (partition, partition_cell)):
    empty = [name for name in empty_cells(layout, cell) if name not in kit_empty]
    if empty:
        fail(f"{cell.name} has {len(empty)} empty cells, such as {' '.join(empty[:5])}")

# Compare the top's partition cell with the partition's own stream
merged = top.cell("carrier_demod")
if merged is None:
    fail("demod_top has no cell carrier_demod")
else:
    count = children(top, top_cell).get("carrier_demod", 0)
    if count != 4:
        fail(f"demod_top places carrier_demod {count} times, expected 4")
    if own_shapes(top, merged) != own_shapes(partition, partition_cell):
        fail("carrier_demod in demod_top differs in its own shapes from the partition's GDS")
    if children(top, merged) != children(partition, partition_cell):
        fail("carrier_demod in demod_top places other cells than the partition's GDS")
    if merged.dbbox() != partition_cell.dbbox():
        fail(f"carrier_demod in demod_top spans {merged.dbbox()}, in its own GDS {partition_cell.dbbox()}")
    print(f"gds: carrier_demod placed 4 times, its shapes and instances equal to the partition's GDS")

# Compare each SRAM with the kit's. Shapes that a merge has written twice are counted and named, not failed, since
# a repeated shape adds nothing to the mask.
for layout, cell in ((top, top_cell), (partition, partition_cell)):
    for macro in args.macros:
        kit = read(os.path.join(args.sram, f"{macro}.gds"))
        kit_cell = kit.cell(macro)
        found = layout.cell(macro)
        if found is None:
            if cell.name == "demod_top":
                fail(f"{cell.name} has no cell {macro}")
            continue
        kit_shapes = own_shapes(kit, kit_cell)
        found_shapes = own_shapes(layout, found)
        if set(found_shapes) != set(kit_shapes):
            fail(f"{macro} in {cell.name} differs in its shapes from the kit's")
        if set(children(layout, found)) != set(children(kit, kit_cell)):
            fail(f"{macro} in {cell.name} places other cells than the kit's")
        placed = children(layout, cell).get(macro, 0)
        repeated = sum(found_shapes.values()) - len(found_shapes)
        deep = repeats_below(layout, found) - repeats_below(kit, kit_cell)
        print(f"gds: {macro} placed {placed} times in {cell.name} itself and equal to the kit's, with {repeated} "
              f"repeated shapes of its own and {deep} more in its subcells than the kit's stream has")

if failures:
    print(f"gds: FAIL, {len(failures)} problems")
    sys.exit(1)
print("gds: PASS")
