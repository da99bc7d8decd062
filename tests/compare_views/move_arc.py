#!/usr/bin/env python3
"""Move one arc of a model pair to the optimistic side"""

import argparse
import re
import shutil
import sys

# Cell delay derates of the top's constraints, which the reader applies to clock-to-output arcs
EARLY_DERATE = 0.95
LATE_DERATE = 1.05

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def closing(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def groups(text, start, end, header):
    """Spans of the bodies of the groups in text[start:end] whose header matches"""
    spans = []
    for match in re.compile(header).finditer(text, start, end):
        opening = text.index("{", match.end() - 1)
        spans.append((opening, closing(text, opening)))
    return spans


def pick(arcs_file):
    best = None
    with open(arcs_file) as stream:
        for line in stream:
            parts = line.split()
            # Take the arc nearest the optimistic bound among those within the bounds, so that the move takes
            # it beyond, whether or not other arcs already are
            if line.startswith("#") or len(parts) < 8 or parts[7] != "pass":
                continue
            difference = float(parts[6])
            if best is None or difference > best[0]:
                best = (difference, parts[:4])
    if best is None:
        sys.exit(f"move arc: no compared arc in {arcs_file}")
    return best


def edit(path, pin, timing_type, table, shift):
    with open(path) as stream:
        text = stream.read()
    quoted = re.escape(pin)
    pins = groups(text, 0, len(text), rf'\bpin\s*\(\s*"?{quoted}"?\s*\)\s*{{')
    if len(pins) != 1:
        sys.exit(f"move arc: {path} has {len(pins)} groups for pin {pin}")
    tables = []
    for start, end in groups(text, *pins[0], r"\btiming\s*\(\s*\)\s*{"):
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[start:end]):
            tables += groups(text, start, end, rf"\b{table}\s*\([^)]*\)\s*{{")
    if len(tables) != 1:
        sys.exit(f"move arc: {path} has {len(tables)} {table} tables of {timing_type} at pin {pin}")
    start, end = tables[0]
    values = re.search(r"values\s*\((.*?)\)\s*;", text[start:end], re.S)
    if not values:
        sys.exit(f"move arc: the {table} table of {timing_type} at pin {pin} in {path} has no values")
    first, last = start + values.start(1), start + values.end(1)
    moved = re.sub(r'"[^"]*"', lambda string: NUMBER.sub(lambda value: f"{float(value.group()) + shift:.5f}",
                                                          string.group()), text[first:last])
    with open(path, "w") as stream:
        stream.write(text[:first] + moved + text[last:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arcs", required=True, help="arcs.txt of a run at the corner")
    parser.add_argument("--pair", required=True, help="folder with the pair")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--shift", type=float, default=0.02, help="ns toward the optimistic side")
    parser.add_argument("--optimistic", type=float, default=0.010, help="the check's optimistic bound")
    parser.add_argument("--out", required=True, help="folder for the edited pair")
    args = parser.parse_args()

    # Take the arc closest to the optimistic bound
    difference, (instance, pin, edge, kind) = pick(args.arcs)
    if difference + args.shift <= args.optimistic:
        sys.exit(f"move arc: the largest difference {difference:+.3f} ns ({instance} {pin} {edge} {kind}) does not go "
                 f"beyond {args.optimistic:+.3f} ns when moved by {args.shift:.3f} ns")

    early = f"{args.out}/carrier_demod_{args.corner}_early.lib"
    late = f"{args.out}/carrier_demod_{args.corner}_late.lib"
    for path in (early, late):
        shutil.copy(f"{args.pair}/{path.rsplit('/', 1)[1]}", path)

    # Lower a check in both files, since they must hold the same checks, or move the clock-to-output delay
    if kind in ("setup", "hold"):
        for path in (early, late):
            edit(path, pin, f"{kind}_rising", f"{edge}_constraint", -args.shift)
    elif kind == "out_max":
        edit(late, pin, "rising_edge", f"cell_{edge}", -args.shift / LATE_DERATE)
    elif kind == "out_min":
        edit(early, pin, "rising_edge", f"cell_{edge}", args.shift / EARLY_DERATE)
    else:
        sys.exit(f"move arc: unknown kind {kind}")
    print(f"{instance} {pin} {edge} {kind} {difference:+.3f}")


if __name__ == "__main__":
    main()
