#!/usr/bin/env python3
"""Parasitics with a load on every output port"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("load", type=float, help="capacitance in the SPEF's unit, added at each output port")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    if not any(line.startswith("*C_UNIT 1 PF") for line in lines[:40]):
        sys.exit(f"load_spef: {args.spef} is not in pF")

    # Output ports, by name or by their name-map index
    outputs = set()
    section = None
    for line in lines:
        if line.startswith("*PORTS"):
            section = "ports"
            continue
        if section == "ports":
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*D_NET") or len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                break
            if fields[1] == "O":
                outputs.add(fields[0])
    if not outputs:
        sys.exit(f"load_spef: no output port in {args.spef}")

    # Add the load at the port node of each output port's net
    result = []
    loaded = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET "):
            result.append(line)
            index += 1
            continue
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        block = lines[index:end + 1]
        port = next((entry.split()[1] for entry in block if entry.startswith("*P ") and entry.split()[1] in outputs),
                    None)
        if port is not None:
            name, total = block[0].split()[1:3]
            block[0] = f"*D_NET {name} {float(total) + args.load:.6g}"
            cap = block.index("*CAP")
            count = 0
            for entry in block[cap + 1:]:
                if not re.match(r"^\d+ ", entry):
                    break
                count += 1
            block.insert(cap + 1 + count, f"{count + 1} {port} {args.load:.6g}")
            loaded += 1
        result.extend(block)
        index = end + 1
    if loaded != len(outputs):
        sys.exit(f"load_spef: loaded {loaded} of {len(outputs)} output port nets")
    with open(args.out, "w") as file:
        file.write("\n".join(result))
    print(f"load_spef: {loaded} output ports loaded with {args.load:g} pF in {args.out}")


if __name__ == "__main__":
    main()
