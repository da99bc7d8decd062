#!/usr/bin/env python3
# Abstract with the fuse-bank keep-out left open

# write_abstract_lef -bloat_occupied_layers covers the whole outline on every layer it writes. Only the OBS section is
# rewritten: each layer covers the outline less the keep-out, plus the block's own shapes inside the keep-out on that
# layer (the TopMetal2 straps, and the Metal1 rails of the row below, which reach 0.22 um across its south edge). An
# OVERLAP obstruction of the outline less the keep-out tells placers that the corner is outside the block.

import argparse
import re
import sys

FOOTPRINT_LAYER = "OVERLAP"


def read_keepout(path):
    keepout = {"kept": {}}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("outline", "keepout"):
            keepout[fields[0]] = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "below":
            keepout["below"] = fields[1:]
        elif len(fields) == 5:
            keepout["kept"].setdefault(fields[0], []).append(tuple(float(value) for value in fields[1:5]))
        else:
            sys.exit(f"error: unparsed line in {path}: {line.strip()}")
    for name in ("outline", "keepout", "below"):
        if name not in keepout:
            sys.exit(f"error: {path} has no {name} line")
    return keepout


# Split the outline less one rectangle inside it into bands: south and north across the full width, west and east
# between them
def outline_less(outline, hole):
    x0, y0, x1, y1 = outline
    hx0, hy0, hx1, hy1 = hole
    bands = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [band for band in bands if band[2] > band[0] and band[3] > band[1]]


# Join boxes of one height that touch end to end, such as a row of cell rails, and drop boxes inside another
def joined(boxes):
    rows = {}
    for box in sorted(set(boxes)):
        row = rows.setdefault((box[1], box[3]), [])
        if row and box[0] <= row[-1][2]:
            row[-1] = (row[-1][0], box[1], max(row[-1][2], box[2]), box[3])
        else:
            row.append(box)
    result = [box for row in rows.values() for box in row]

    def within(inner, outer):
        return inner != outer and outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] \
            and inner[3] <= outer[3]
    return sorted(box for box in result if not any(within(box, other) for other in result))


def rect(box):
    return "     RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="abstract from write_abstract_lef -bloat_occupied_layers")
parser.add_argument("keepout", help="keep-out and the block's shapes inside it, from keepout.py")
parser.add_argument("out")
arguments = parser.parse_args()

text = open(arguments.abstract).read()
keepout = read_keepout(arguments.keepout)

# Find the OBS section and the layers it covers
match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
if not match or not size:
    sys.exit(f"error: no OBS section or SIZE in {arguments.abstract}")
layers = re.findall(r"^    LAYER (\S+) ;", match.group(1), re.M)
outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
if outline != keepout["outline"]:
    sys.exit(f"error: the abstract's outline {outline} differs from the layout's die {keepout['outline']}")
missing = [layer for layer in keepout["below"] + list(keepout["kept"]) if layer not in layers]
if missing:
    sys.exit(f"error: the abstract obstructs no {', '.join(sorted(set(missing)))}")

# Write the new obstructions, layer by layer in the abstract's order
bands = outline_less(outline, keepout["keepout"])
lines = ["  OBS", f"    LAYER {FOOTPRINT_LAYER} ;"] + [rect(band) for band in bands]
counts = []
for layer in layers:
    kept = joined(keepout["kept"].get(layer, []))
    lines.append(f"    LAYER {layer} ;")
    lines += [rect(band) for band in bands] + [rect(box) for box in kept]
    if kept:
        counts.append(f"{len(kept)} on {layer}")
lines.append("  END")
open(arguments.out, "w").write(text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():])
print(f"handoff abstract: the outline less the keep-out on {FOOTPRINT_LAYER}, {', '.join(layers)}, and the block's "
      f"shapes inside the keep-out ({', '.join(counts) or 'none'}), wrote {arguments.out}")
