#!/usr/bin/env python3
# Restricted cell views

import argparse
import fnmatch
import os
import re
import sys

LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "banned_cells.txt")


def read_list(path):
    with open(path) as handle:
        entries = [line.split("#", 1)[0].strip() for line in handle]
    return [entry for entry in entries if entry]


BANNED = read_list(LIST)

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def banned_entry(name):
    for entry in BANNED:
        if fnmatch.fnmatchcase(name, entry):
            return entry
    return None


def is_banned(name):
    return banned_entry(name) is not None


def liberty_groups(text):
    """Yield (name, start, end) of each cell group directly inside the library group."""
    depth = 0
    position = 0
    length = len(text)
    cell = re.compile(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    open_cell = None
    while position < length:
        char = text[position]
        if char == '"':
            position = text.index('"', position + 1) + 1
            continue
        if text.startswith("/*", position):
            position = text.index("*/", position + 2) + 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
            if open_cell and depth == 1:
                yield open_cell[0], open_cell[1], position + 1
                open_cell = None
        elif depth == 1 and char == "c":
            match = cell.match(text, position)
            if match:
                line_start = text.rfind("\n", 0, position) + 1
                open_cell = (match.group(1), line_start)
                depth += 1
                position = match.end()
                continue
        position += 1
    if depth != 0:
        raise ValueError("unbalanced braces")


def filter_liberty(text):
    kept = []
    removed = []
    names = []
    last = 0
    for name, start, end in liberty_groups(text):
        names.append(name)
        if is_banned(name):
            kept.append(text[last:start])
            last = end
            if text.startswith("\n", last):
                last += 1
            removed.append(name)
    kept.append(text[last:])
    return "".join(kept), names, removed


def filter_lef(text):
    names = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    removed = []
    for name in names:
        if not is_banned(name):
            continue
        block = re.compile(r"^MACRO\s+%s\s*$.*?^END\s+%s\s*$\n*" % (re.escape(name), re.escape(name)), re.M | re.S)
        text, count = block.subn("", text)
        if count != 1:
            raise ValueError(f"MACRO {name} has no single END")
        removed.append(name)
    return text, names, removed


def filter_verilog(text):
    pieces = text.split("`endcelldefine\n")
    kept = []
    names = []
    removed = []
    for piece in pieces[:-1]:
        modules = re.findall(r"^\s*module\s+(\w+)", piece, re.M)
        if len(modules) != 1:
            raise ValueError(f"expected one module between celldefines, found {modules}")
        name = modules[0]
        names.append(name)
        if not is_banned(name):
            kept.append(piece + "`endcelldefine\n")
            continue
        header = re.search(r"^(//\s*type:|`timescale)", piece, re.M)
        kept.append(piece[:header.start()] if header else "")
        removed.append(name)
    kept.append(pieces[-1])
    return "".join(kept), names, removed


def first_delay(body):
    match = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*\"\s*([0-9.eE+-]+)", body, re.S)
    return float(match.group(1)) if match else None


def audit_rule_words(text):
    """Cells of the kit that the requirement's rule words cover, by their Liberty."""
    found = {}
    delays = {}
    for name, start, end in liberty_groups(text):
        body = text[start:end]
        inputs = len(set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body)))
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body)
        if re.search(r"\blatch\s*\(", body) and "clock_gating_integrated_cell" not in body:
            found[name] = "latch"
        elif "three_state" in body:
            found[name] = "tri-state"
        elif "mux4" in name:
            found[name] = "4:1 mux"
        elif "dlygate" in name:
            delays[name] = first_delay(body)
        elif not sequential and name.endswith("_1") and inputs >= 4:
            found[name] = "drive 1 with four or more inputs"
    if delays:
        shortest = min(delays, key=lambda name: delays[name])
        for name in delays:
            if name != shortest:
                found[name] = "delay cell other than the shortest"
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the approved-cell Liberty, LEF and Verilog from the installed kit.")
    parser.add_argument("--out", default="build/views", help="output folder")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        sys.exit("error: PDK_ROOT is not set")
    if not BANNED:
        sys.exit(f"error: {LIST} lists no cell")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    os.makedirs(args.out, exist_ok=True)
    failed = False
    written = []

    # List the views to filter
    views = [(os.path.join("lib", f"sg13g2_stdcell_{corner}.lib"), filter_liberty) for corner in CORNERS]
    views.append((os.path.join("lef", "sg13g2_stdcell.lef"), filter_lef))
    views.append((os.path.join("verilog", "sg13g2_stdcell.v"), filter_verilog))

    # Filter each view and check that every list entry is in it
    for relative, method in views:
        source = os.path.join(kit, relative)
        print(f"reading {source}")
        with open(source) as handle:
            text = handle.read()
        filtered, names, removed = method(text)
        target = os.path.join(args.out, os.path.basename(relative))
        for entry in BANNED:
            if not any(fnmatch.fnmatchcase(name, entry) for name in names):
                print(f"  error: banned entry {entry} matches no cell of {relative}")
                failed = True
        left = [name for name in names if name not in removed]
        if any(is_banned(name) for name in method(filtered)[1]):
            print(f"  error: a banned cell is still in {target}")
            failed = True
        print(f"  removed {len(removed)} of {len(names)} cells: {' '.join(removed)}")
        written.append((target, filtered, len(left)))

        # Audit the slow Liberty against the rule words
        if relative.endswith(f"{CORNERS[0]}.lib"):
            for name, rule in sorted(audit_rule_words(text).items()):
                if not is_banned(name):
                    print(f"  error: {name} falls under the rule '{rule}' but is not banned")
                    failed = True

    # Write nothing from a kit that fails, so that no stale view looks current
    if failed:
        print("RESTRICTED VIEWS FAILED")
        sys.exit(1)
    for target, filtered, count in written:
        with open(target, "w") as handle:
            handle.write(filtered)
        print(f"wrote {target} with {count} cells")

    # Copy the primitives that the cell models instantiate
    udp = os.path.join(kit, "verilog", "sg13g2_udp.v")
    with open(udp) as source, open(os.path.join(args.out, "sg13g2_udp.v"), "w") as target:
        target.write(source.read())
    print(f"copied {udp}")
    print("restricted views written")


if __name__ == "__main__":
    main()
