#!/usr/bin/env python3
"""Port coupling grounded in a block's parasitics"""

# OpenSTA drops the coupling capacitors at a block's port nodes when it reads the block's SPEF into an instance
# (read_spef -path), while it grounds every other coupling capacitor. This copy grounds them at the port node, so
# that the instance's port nets carry the capacitance that the block's own timing sees.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    result = []
    moved = 0
    total = 0.0
    index = 0
    while index < len(lines):
        if not lines[index].startswith("*D_NET "):
            result.append(lines[index])
            index += 1
            continue
        end = index
        while end < len(lines) and not lines[end].startswith("*END"):
            end += 1
        if end == len(lines):
            sys.exit(f"ground_port_coupling: unterminated net at line {index + 1} of {args.spef}")
        block = lines[index:end + 1]
        ports = [entry.split()[1] for entry in block if entry.startswith("*P ")]
        if ports:
            port = ports[0]
            section = None
            for number, entry in enumerate(block):
                if entry.startswith("*"):
                    section = entry.split()[0]
                    continue
                fields = entry.split()
                if section == "*CAP" and len(fields) == 4 and port in fields[1:3]:
                    block[number] = f"{fields[0]} {port} {fields[3]}"
                    moved += 1
                    total += float(fields[3])
        result.extend(block)
        index = end + 1
    with open(args.out, "w") as file:
        file.write("\n".join(result))
    print(f"ground_port_coupling: {moved} coupling capacitors at port nodes grounded ({total:.4f} in the file's unit)")


if __name__ == "__main__":
    main()
