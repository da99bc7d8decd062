# Fuse-bank keep-out of the top's final layout

import argparse
import math
import sys

import odb

TOP_LAYER = "TopMetal2"
problems = []


def problem(text):
    print(f"error: {text}", flush=True)
    problems.append(text)


def overlaps(box, keepout):
    return box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]


def clip(box, keepout):
    return (max(box[0], keepout[0]), max(box[1], keepout[1]), min(box[2], keepout[2]), min(box[3], keepout[3]))


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--fraction-x", type=float, required=True)
parser.add_argument("--fraction-y", type=float, required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
below = [layer.getName() for layer in tech.getLayers()
         if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < top_level]

# Derive the keep-out from the die and the floorplan's fractions, rounded to the database unit as the floorplan does
die = corners(block.getDieArea())
keepout = (math.floor(die[0] + arguments.fraction_x * (die[2] - die[0]) + 0.5),
           math.floor(die[1] + arguments.fraction_y * (die[3] - die[1]) + 0.5), die[2], die[3])
print(f"handoff keep-out: die {die}, keep-out {keepout} in database units", flush=True)

# Check that the floorplan's placement blockage and its obstructions on every layer below TopMetal2 are that box
placement = [corners(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
if keepout not in placement:
    problem(f"no hard placement blockage at the keep-out {keepout}, found {placement}")
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if corners(obstruction.getBBox()) == keepout}
if sorted(blocked) != sorted(below):
    problem(f"routing obstructions at the keep-out on {sorted(blocked)}, expected {below}")
if not problems:
    print(f"handoff keep-out: placement blockage and obstructions on {', '.join(below)} match", flush=True)

# Collect what the layout puts in the keep-out. Anything below TopMetal2 is an intruder, except the cells' own shapes
# that reach across the keep-out's edge (the supply rails of the row below it), which are kept like TopMetal2.
intruders = []
kept = []
edge_shapes = []


def visit(what, layer, box, edge=False):
    if not overlaps(box, keepout):
        return
    if layer == TOP_LAYER or edge:
        kept.append((layer, clip(box, keepout)))
        if edge and layer != TOP_LAYER:
            edge_shapes.append((layer, clip(box, keepout)))
    else:
        intruders.append(f"{what} on {layer} at {box}")


# Place a master's box as the instance's orientation and bounding box place it
def placed(box, master, orient, origin):
    width = master.getWidth()
    height = master.getHeight()
    points = [(box[0], box[1]), (box[2], box[3])]
    if orient == "R0":
        points = [(x, y) for x, y in points]
    elif orient == "MX":
        points = [(x, height - y) for x, y in points]
    elif orient == "MY":
        points = [(width - x, y) for x, y in points]
    elif orient == "R180":
        points = [(width - x, height - y) for x, y in points]
    elif orient == "R90":
        points = [(height - y, x) for x, y in points]
    elif orient == "R270":
        points = [(y, width - x) for x, y in points]
    else:
        raise ValueError(f"orientation {orient} of {master.getName()} is not handled")
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Find each master's pin and obstruction boxes, and how far they reach beyond its outline
master_geometry = {}
for library in database.getLibs():
    for master in library.getMasters():
        boxes = [(box.getTechLayer().getName(), corners(box)) for mterm in master.getMTerms()
                 for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer()]
        boxes += [(box.getTechLayer().getName(), corners(box)) for box in master.getObstructions() if box.getTechLayer()]
        reach = max([0] + [max(-box[0], -box[1], box[2] - master.getWidth(), box[3] - master.getHeight())
                           for _, box in boxes])
        master_geometry[master.getName()] = (boxes, reach)

for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    bbox = corners(inst.getBBox())
    if overlaps(bbox, keepout):
        intruders.append(f"instance {inst.getName()}")
        continue
    master = inst.getMaster()
    boxes, reach = master_geometry[master.getName()]
    if reach == 0 or not overlaps((bbox[0] - reach, bbox[1] - reach, bbox[2] + reach, bbox[3] + reach), keepout):
        continue
    for layer, box in boxes:
        visit(f"cell {inst.getName()}", layer, placed(box, master, inst.getOrient(), bbox[:2]), edge=True)
for fill in block.getFills():
    visit("fill", fill.getTechLayer().getName(), corners(fill.getRect()))


# Place a via's own boxes at the shape, since the shape's box is the union of its layers
def visit_via(what, via, shape_box):
    boxes = list(via.getBoxes())
    x = shape_box[0] - min(box.xMin() for box in boxes)
    y = shape_box[1] - min(box.yMin() for box in boxes)
    for box in boxes:
        visit(what, box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


signal_nets = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                visit_via(f"via of {net.getName()}", shape.getTechVia() or shape.getBlockVia(), corners(shape))
            else:
                visit(f"supply wire of {net.getName()}", shape.getTechLayer().getName(), corners(shape))
    wire = net.getWire()
    if wire is None:
        continue
    signal_nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                visit_via(f"via of {net.getName()}", shape.getTechVia() or shape.getVia(), corners(shape.getBox()))
            else:
                visit(f"wire of {net.getName()}", shape.getTechLayer().getName(), corners(shape.getBox()))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            visit(f"pin {bterm.getName()}", box.getTechLayer().getName(), corners(box))
print(f"handoff keep-out: {signal_nets} routed nets, {len(kept) - len(edge_shapes)} {TOP_LAYER} shapes and "
      f"{len(intruders)} intruders in the keep-out", flush=True)
if edge_shapes:
    layers = sorted({layer for layer, _ in edge_shapes})
    depth = max(min(box[3] - keepout[1], box[2] - keepout[0]) for _, box in edge_shapes)
    print(f"handoff keep-out: {len(edge_shapes)} shapes of cells outside reach across its edge on {', '.join(layers)}, "
          f"up to {depth / dbu:.3f} um deep", flush=True)
if intruders:
    problem(f"{len(intruders)} cells or shapes in the keep-out below {TOP_LAYER}, such as {intruders[:3]}")
if problems:
    sys.exit(1)



# Write the keep-out and the block's shapes inside it, in microns
def microns(box):
    digits = len(str(dbu)) - 1
    return " ".join(f"{value / dbu:.{digits}f}" for value in box)


with open(arguments.out, "w") as output:
    output.write(f"outline {microns(die)}\n")
    output.write(f"keepout {microns(keepout)}\n")
    output.write(f"below {' '.join(below)}\n")
    for layer, box in sorted(set(kept)):
        output.write(f"{layer} {microns(box)}\n")
print(f"handoff keep-out: wrote {arguments.out}", flush=True)
