#!/usr/bin/env python3
"""Probe netlist and parasitics of a block's input nets"""

# Each input port's net is rebuilt with a reference driver in the port's place, its own load cells and its own
# resistors and capacitors, so that a timing session can report the effective capacitance that a driver outside
# sees. Coupling capacitors are grounded at their node on the net, as the timing sessions count them.

import argparse
import re
import sys


def fail(message):
    sys.exit(f"pin_probe: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--ports", required=True, help="file with one line 'port driver_cell' for each input")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--out-spef", required=True)
    args = parser.parse_args()

    drivers = {}
    for line in open(args.ports):
        fields = line.split()
        if len(fields) != 2:
            fail(f"cannot read '{line.strip()}' in {args.ports}")
        drivers[fields[0]] = fields[1]

    lines = open(args.spef).read().split("\n")
    header = []
    names = {}
    section = None
    for line in lines:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        if section == "map" and line.startswith("*"):
            index, name = line.split(None, 1)
            names[index] = name.replace("\\", "")
        elif section is None and line.startswith("*") and not line.startswith(("*DESIGN ", "*SPEF ")):
            header.append(line)

    def node(name, net, port, driver):
        """Probe name of a SPEF node: the driver's output for the port node, else instance or net index"""
        if name == port:
            return f"{driver}:X"
        match = re.fullmatch(r"\*(\d+):(\S+)", name)
        if not match:
            return None
        index, suffix = match.groups()
        if f"*{index}" == net:
            return f"n{index}:{suffix}"
        return f"i{index}:{suffix}"

    instances = {}
    nets = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith("*D_NET "):
            index += 1
            continue
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        block = lines[index:end + 1]
        index = end + 1
        port_lines = [entry.split() for entry in block if entry.startswith("*P ")]
        if not port_lines or port_lines[0][1] not in drivers or port_lines[0][2] != "I":
            continue
        port = port_lines[0][1]
        net = block[0].split()[1]
        number = net.lstrip("*")
        driver = f"d{number}"
        wire = f"n{number}"
        out = [f"*D_NET {wire} {block[0].split()[2]}", "*CONN", f"*I {driver}:X O *D {drivers[port]}"]
        section = None
        connected = {entry.split()[1] for entry in block if entry.startswith("*I ")}
        caps = []
        resistors = []
        for entry in block[1:-1]:
            fields = entry.split()
            if entry.startswith("*"):
                section = fields[0]
                if section == "*I":
                    pin = re.fullmatch(r"\*(\d+):(\S+)", fields[1])
                    if not pin or fields[2] != "I" or "*D" not in fields:
                        fail(f"unexpected connection '{entry}' on {port}")
                    cell = fields[fields.index("*D") + 1]
                    instance = instances.setdefault(f"i{pin.group(1)}", {"cell": cell, "pins": {}})
                    instance["pins"][pin.group(2)] = wire
                    out.append(f"*I i{pin.group(1)}:{pin.group(2)} I *D {cell}")
                continue
            if section == "*CAP" and len(fields) in (3, 4):
                # Ground a coupling capacitor at its node on this net
                local = [name for name in fields[1:-1]
                         if name == port or name.startswith(net + ":") or name in connected]
                if not local:
                    fail(f"capacitor '{entry}' has no node on {port}")
                caps.append((node(local[0], net, port, driver), fields[-1]))
            elif section == "*RES" and len(fields) == 4:
                first = node(fields[1], net, port, driver)
                second = node(fields[2], net, port, driver)
                if first is None or second is None:
                    fail(f"cannot place resistor '{entry}' on {port}")
                resistors.append((first, second, fields[3]))
        out.append("*CAP")
        out += [f"{number + 1} {name} {value}" for number, (name, value) in enumerate(caps)]
        if resistors:
            out.append("*RES")
            out += [f"{number + 1} {a} {b} {value}" for number, (a, b, value) in enumerate(resistors)]
        out.append("*END")
        nets.append((port, driver, wire, out))

    if len(nets) != len(drivers):
        missing = sorted(set(drivers) - {port for port, _, _, _ in nets})
        fail(f"no input net in {args.spef} for {', '.join(missing[:5])}")

    with open(args.out_spef, "w") as file:
        file.write('*SPEF "ieee 1481-1999"\n*DESIGN "probe"\n')
        file.write("\n".join(header) + "\n\n")
        for _, _, _, out in nets:
            file.write("\n".join(out) + "\n\n")

    with open(args.verilog, "w") as file:
        file.write("module probe (" + ", ".join(f"a{driver[1:]}" for _, driver, _, _ in nets) + ");\n")
        for port, driver, wire, _ in nets:
            file.write(f"  input a{driver[1:]};\n  wire {wire};\n")
        for port, driver, wire, _ in nets:
            file.write(f"  {drivers[port]} {driver} (.A(a{driver[1:]}), .X({wire}));\n")
        for name, instance in sorted(instances.items()):
            pins = ", ".join(f".{pin}({net})" for pin, net in sorted(instance["pins"].items()))
            file.write(f"  {instance['cell']} {name} ({pins});\n")
        file.write("endmodule\n")
    with open(args.verilog + ".ports", "w") as file:
        for port, driver, _, _ in nets:
            file.write(f"{port} {driver}\n")
    print(f"pin_probe: {len(nets)} input nets and {len(instances)} load cells")


if __name__ == "__main__":
    main()
