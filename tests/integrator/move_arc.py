#!/usr/bin/env python3
"""Model pair with one port arc moved toward optimism"""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<group>(?P<group_name>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{)
  | (?P<complex>(?P<complex_name>\w+)\s*\((?P<complex_args>(?:[^()";]|"[^"]*")*)\)\s*;)
  | (?P<simple>(?P<simple_name>\w+)\s*:\s*(?P<simple_value>"[^"]*"|[^;]*?)\s*;)
  | (?P<close>\})
""", re.S | re.X)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.children = []
        self.values = []


def parse(text):
    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group("group"):
            group = Group(match.group("group_name"), match.group("group_args"))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                sys.exit(f"error: unbalanced braces at offset {match.start()}")
            stack.pop()
        elif match.group("complex") and match.group("complex_name") == "values":
            stack[-1].values.append(match.span("complex_args"))
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple_name")] = match.group("simple_value").strip('"')
    if len(stack) != 1:
        sys.exit("error: unbalanced braces at the end of the file")
    return root


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def shift_tables(text, port, timing_type, table, delta):
    spans = []
    for pin in walk(parse(text)):
        if pin.kind != "pin" or pin.name != port:
            continue
        for timing in pin.children:
            if timing.kind == "timing" and timing.attributes.get("timing_type") == timing_type:
                for child in timing.children:
                    if child.kind == table:
                        spans.extend(child.values)
    if not spans:
        sys.exit(f"error: no {table} table of a {timing_type} arc on pin {port}")

    def moved(match):
        return f"{float(match.group(0)) + delta:.6f}"

    for start, end in sorted(spans, reverse=True):
        values = re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", moved, text[start:end])
        text = text[:start] + values + text[end:]
    return text, len(spans)


def move(args):
    # Find the arc nearest the optimistic bound among those within the bounds, so that the move takes it beyond
    # whether or not other arcs already are
    best = None
    for path in sorted(glob.glob(os.path.join(args.compare, "compare_*.txt"))):
        corner = re.fullmatch(r"compare_(\w+)\.txt", os.path.basename(path)).group(1)
        if corner == "summary":
            continue
        for fields in rows(path):
            if fields[6] == "within":
                difference = float(fields[5])
                if best is None or difference > best[4]:
                    best = (corner, fields[0], fields[1], fields[2], difference)
    if best is None:
        sys.exit(f"error: no compared arc in {args.compare}")
    corner, port, check, edge, difference = best
    if difference + args.shift <= args.optimistic_limit:
        sys.exit(f"error: the largest difference, {difference:+.3f} ns, stays within +{args.optimistic_limit:.3f} ns"
                 f" when moved by {args.shift:.3f} ns")
    print(f"move_arc: {corner} {port} {check} {edge} at {difference:+.3f} ns, moved by {args.shift:+.3f} ns")

    # Move the arc in the file that the reader takes it from, and a check in both
    os.makedirs(args.out, exist_ok=True)
    moves = {
        "setup": [("early", "setup_rising", -args.shift), ("late", "setup_rising", -args.shift)],
        "hold": [("early", "hold_rising", -args.shift), ("late", "hold_rising", -args.shift)],
        "clock_to_output_late": [("late", "rising_edge", -args.shift / args.late_derate)],
        "clock_to_output_early": [("early", "rising_edge", args.shift / args.early_derate)],
    }[check]
    table = f"{edge}_constraint" if check in ("setup", "hold") else f"cell_{edge}"
    for side in ("early", "late"):
        source = os.path.join(args.models, f"demod_top_{corner}_{side}.lib")
        target = os.path.join(args.out, os.path.basename(source))
        text = open(source).read()
        for move_side, timing_type, delta in moves:
            if move_side == side:
                text, count = shift_tables(text, port, timing_type, table, delta)
                text = (f"/* {port} {timing_type} {table} moved by {delta:+.6f} ns from {source}"
                        " by tests/integrator/move_arc.py */\n" + text)
                print(f"move_arc: {os.path.basename(target)}: {count} {table} tables of {port} {timing_type}"
                      f" moved by {delta:+.6f} ns")
        open(target, "w").write(text)
    with open(os.path.join(args.out, "moved_arc.txt"), "w") as file:
        file.write(f"{corner} {port} {check} {edge} {difference:.3f} {args.shift:.3f}\n")


def verify(args):
    corner, port, check, edge, difference, shift = open(os.path.join(args.moved, "moved_arc.txt")).read().split()
    expected = float(difference) + float(shift)
    def beyond(folder):
        return {" ".join(fields[:3]): fields for fields in rows(os.path.join(folder, f"compare_{corner}.txt"))
                if fields[6] in ("optimistic", "pessimistic")}

    before = beyond(args.good)
    after = beyond(args.result)
    arc = f"{port} {check} {edge}"
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    if added != [arc] or removed:
        found = ", ".join(added[:5]) + (f" and {len(added) - 5} more" if len(added) > 5 else "")
        sys.exit(f"error: expected {arc} alone to join the arcs beyond the bounds at {corner}, found {found or 'none'}"
                 + (f", and {len(removed)} arcs left them" if removed else ""))
    if abs(float(after[arc][5]) - expected) > 0.0015:
        sys.exit(f"error: {arc} differs by {after[arc][5]} ns, expected {expected:+.3f} ns")
    print(f"move_arc: {arc} at {corner} is the one arc that the move took beyond the bounds, at {after[arc][5]} ns"
          f" ({float(difference):+.3f} ns before the move, {len(before)} arcs beyond them before)")


def rows(path):
    for line in open(path):
        fields = line.split()
        if len(fields) == 7 and not line.startswith("#") and fields[0] != "port":
            yield fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    moving = commands.add_parser("move", help="write the pair with the arc nearest the optimistic bound moved")
    moving.add_argument("--compare", required=True, help="results of the integrator check on the pair as it is")
    moving.add_argument("--models", required=True, help="folder of the model pairs that it read")
    moving.add_argument("--out", required=True, help="folder for the moved pair")
    moving.add_argument("--shift", type=float, default=0.02, help="slack to add to the arc (ns)")
    moving.add_argument("--optimistic-limit", type=float, default=0.010)
    moving.add_argument("--early-derate", type=float, default=0.95)
    moving.add_argument("--late-derate", type=float, default=1.05)
    checking = commands.add_parser("verify", help="check that the move took the moved arc alone beyond the bounds")
    checking.add_argument("--moved", required=True, help="folder of the moved pair")
    checking.add_argument("--result", required=True, help="results of the integrator check on the moved pair")
    checking.add_argument("--good", required=True, help="results of the integrator check on the pair as it is")
    args = parser.parse_args()
    move(args) if args.command == "move" else verify(args)


if __name__ == "__main__":
    main()
