#!/usr/bin/env python3
# Keep-out check of the top's abstract

import argparse
import re
import sys

import klayout.db as kdb

FOOTPRINT_LAYER = "OVERLAP"
DBU = 1000
# Shapes of a layer in the stream: drawing, pin and fill
PURPOSES = {"NET", "PIN", "FILL", "VIA"}


def fail(text):
    print(f"handoff abstract check: {text}")
    print("handoff abstract check: FAIL")
    sys.exit(1)


def box(values):
    return kdb.Box(*(round(float(value) * DBU) for value in values))


def area(region):
    return region.area() / DBU / DBU


def read_keepout(path):
    keepout = {"kept": {}}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in ("outline", "keepout"):
            keepout[fields[0]] = box(fields[1:5])
        elif fields and fields[0] == "below":
            keepout["below"] = fields[1:]
        elif len(fields) == 5:
            keepout["kept"].setdefault(fields[0], kdb.Region()).insert(box(fields[1:5]))
        elif fields:
            fail(f"unparsed line in {path}: {line.strip()}")
    for name in ("outline", "keepout", "below"):
        if name not in keepout:
            fail(f"{path} has no {name} line")
    return keepout


# Split a macro into its header lines, its pins by name and its obstructions by layer
def read_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        fail(f"no macro in {path}")
    body = macro.group(2)
    pins = dict((name, block) for block, name in re.findall(r"^(  PIN (\S+)\n.*?^  END \2\n)", body, re.M | re.S))
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    header = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", body, flags=re.M | re.S)
    header = re.sub(r"^  OBS\n.*?^  END\n", "", header, flags=re.M | re.S)
    layers = {}
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            layers.setdefault(layer, kdb.Region())
        elif fields[:1] == ["RECT"] and layer:
            layers[layer].insert(box(fields[1:5]))
        elif fields:
            fail(f"unparsed OBS line in {path}: {line.strip()}")
    for region in layers.values():
        region.merge()
    return macro.group(1), header, pins, layers


# Read the stream's layer numbers of each LEF layer from the flow's layer map
def read_layer_map(path):
    numbers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and set(fields[1].split(",")) & PURPOSES:
            numbers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    return numbers


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="hand-off abstract")
parser.add_argument("--abstract", required=True, help="abstract as write_abstract_lef wrote it")
parser.add_argument("--keepout", required=True, help="keep-out and the block's shapes inside it, from keepout.py")
parser.add_argument("--gds", required=True, help="the block's final stream")
parser.add_argument("--layer-map", required=True, help="the flow's map of LEF layers to stream layers")
arguments = parser.parse_args()

keepout = read_keepout(arguments.keepout)
name, header, pins, layers = read_macro(arguments.lef)
reference_name, reference_header, reference_pins, reference_layers = read_macro(arguments.abstract)

# Compare the pins and the header with the abstract as written
if (name, header) != (reference_name, reference_header):
    fail(f"the macro's name, size, class or site differ from {arguments.abstract}")
changed = sorted(pin for pin in set(pins) | set(reference_pins) if pins.get(pin) != reference_pins.get(pin))
if changed:
    fail(f"{len(changed)} pins differ from {arguments.abstract}, such as {changed[:5]}")
print(f"handoff abstract check: {len(pins)} pins and the header match the abstract as written")

# Read what the stream holds inside the keep-out, on every metal and cut layer
hole = kdb.Region(keepout["keepout"])
layer_map = read_layer_map(arguments.layer_map)
stream = kdb.Layout()
stream.read(arguments.gds)
top = stream.top_cell()
if top.name != name or stream.dbu * DBU != 1:
    fail(f"the stream's top cell {top.name} at {stream.dbu} um differs from the abstract's {name}")
streamed = {}
for layer, numbers in layer_map.items():
    region = kdb.Region()
    for number, datatype in numbers:
        index = stream.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_overlapping(index, keepout["keepout"]))
    streamed[layer] = (region & hole).merged()
for layer in sorted(streamed):
    if streamed[layer].is_empty():
        continue
    print(f"handoff abstract check: the stream holds {area(streamed[layer]):.3f} um2 of {layer} inside the keep-out")
    if layer not in reference_layers:
        fail(f"the stream holds {layer} inside the keep-out, which the abstract does not obstruct")

# Compare each layer's obstruction with the outline less the keep-out, plus the block's own shapes inside it as the
# layout database and the stream both hold them
outline = kdb.Region(keepout["outline"])
open_outline = outline - hole
print(f"handoff abstract check: outline {area(outline):.1f} um2, keep-out {keepout['keepout']} "
      f"of {area(hole):.1f} um2")
wrong = []
unlike_stream = []
for layer, region in sorted(layers.items()):
    own = (keepout["kept"].get(layer, kdb.Region()) & hole).merged()
    if layer != FOOTPRINT_LAYER and area(own ^ streamed.get(layer, kdb.Region())) > 0:
        unlike_stream.append(layer)
    difference = area(region ^ (open_outline + own))
    inside = area(region & hole)
    print(f"handoff abstract check: {layer:<10} obstruction {area(region):12.3f} um2, {inside:10.3f} um2 inside the "
          f"keep-out ({100 * (1 - inside / area(hole)):.2f}% open), {difference:.3f} um2 off the expected")
    if difference > 0:
        wrong.append(layer)
problems = []
if wrong:
    problems.append(f"the obstructions differ from the outline less the keep-out and the block's own shapes there on "
                    f"{', '.join(wrong)}")
if unlike_stream:
    problems.append(f"the layout database's shapes inside the keep-out differ from the stream's on "
                    f"{', '.join(unlike_stream)}")
expected_layers = set(reference_layers) | {FOOTPRINT_LAYER}
if set(layers) != expected_layers:
    problems.append(f"obstructions on {sorted(layers)}, expected {sorted(expected_layers)}")
if problems:
    fail(", and ".join(problems))
print("handoff abstract check: PASS")
