#!/usr/bin/env python3
"""Early and late timing models of one level at one corner"""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"write_model: {message}")


def read_measurements(path):
    ports = {}
    clocks = {}
    capacitance = {}
    budgets = {}
    checks = defaultdict(dict)
    outputs = defaultdict(dict)
    driven = {}
    driver = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "clock" and len(fields) == 4:
                    clocks[fields[1]] = (fields[2], float(fields[3]))
                elif kind == "port" and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif kind == "capacitance" and len(fields) == 4:
                    capacitance[fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "budget" and len(fields) == 3:
                    budgets[fields[1]] = fields[2]
                elif kind in ("setup", "hold") and len(fields) == 6:
                    name, edge, clock_slew, data_slew, value = fields[1:]
                    checks[(name, kind, edge)][(float(clock_slew), float(data_slew))] = float(value)
                elif kind == "driven" and fields[1] in ("setup", "hold") and len(fields) == 5:
                    check, name, edge, value = fields[1:]
                    driven[(name, check, edge)] = float(value)
                elif kind == "driven" and fields[1] == "output" and len(fields) == 7:
                    name, edge, load, early, late = fields[2:]
                    driven[(name, "output", edge)] = (float(load), float(early), float(late))
                elif kind == "drivers" and len(fields) == 4:
                    driver = (fields[1], fields[2], float(fields[3]))
                elif kind == "output" and len(fields) == 9:
                    name, edge, clock_slew, load = fields[1:5]
                    early, late, slew_early, slew_late = map(float, fields[5:])
                    outputs[(name, edge)][(float(clock_slew), float(load))] = (early, late, slew_early, slew_late)
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                fail(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    return ports, clocks, capacitance, budgets, checks, outputs, driven, driver


def driver_tables(path, cell):
    """Delay and transition tables of a buffer's output X, from a cell library"""
    text = open(path).read()
    found = re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.M)
    if not found:
        fail(f"no cell {cell} in {path}")
    following = re.search(r"^\s*cell\s*\(", text[found.end():], re.M)
    body = text[found.end():found.end() + following.start()] if following else text[found.end():]
    pin = re.search(r'\bpin\s*\(\s*"?X"?\s*\)', body)
    if not pin:
        fail(f"no pin X in {cell} of {path}")
    tables = {}
    for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
        block = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", body[pin.end():], re.S)
        if not block:
            fail(f"no {kind} for {cell}/X in {path}")
        block = block.group(1)
        first = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', block).group(1).split(",")]
        second = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', block).group(1).split(",")]
        values = [[float(value) for value in row.split(",")]
                  for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1))]
        tables[kind] = (first, second, values)
    return tables


def segment(points, value):
    """Index of the interval that interpolates or extrapolates at value"""
    index = 0
    while index < len(points) - 2 and value > points[index + 1]:
        index += 1
    return index


def lookup(table, first, second):
    """Bilinear table value, extrapolated linearly beyond the indices as a timer does"""
    x, y, values = table
    i, j = segment(x, first), segment(y, second)
    u = (first - x[i]) / (x[i + 1] - x[i])
    v = (second - y[j]) / (y[j + 1] - y[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def across(first, second, rows, x, y):
    """Bilinear interpolation of a measured table, extrapolated from the end intervals"""
    return along(first, [along(second, row, y) for row in rows], x)


def along(points, values, value):
    """Linear interpolation of a measured row, extrapolated from the end intervals"""
    i = segment(points, value)
    return values[i] + (values[i + 1] - values[i]) * (value - points[i]) / (points[i + 1] - points[i])


def grid(points, first, second, name):
    """Check that a measured table covers the full grid and return it row by row"""
    table = []
    for x in first:
        row = []
        for y in second:
            if (x, y) not in points:
                fail(f"{name} has no value at ({x}, {y})")
            row.append(points[(x, y)])
        table.append(row)
    if len(points) != len(first) * len(second):
        fail(f"{name} has values off the grid")
    return table


def index(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(kind, template, first, second, rows, indent):
    pad = " " * indent
    lines = [f"{pad}{kind}({template}) {{",
             f'{pad}  index_1("{index(first)}");',
             f'{pad}  index_2("{index(second)}");',
             f"{pad}  values(" + (", \\\n" + pad + "         ").join(
                 '"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows) + ");",
             f"{pad}}}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measurements", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--corner-name", required=True)
    parser.add_argument("--scale", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-liberty", required=True)
    parser.add_argument("--clock-slews", required=True)
    parser.add_argument("--data-slews", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--clock-driver", required=True, help="reference driver of the clock pins")
    parser.add_argument("--data-driver", required=True, help="reference driver of the other timed inputs")
    parser.add_argument("--early", required=True)
    parser.add_argument("--late", required=True)
    args = parser.parse_args()

    clock_slews = [float(value) for value in args.clock_slews.split()]
    data_slews = [float(value) for value in args.data_slews.split()]
    loads = [float(value) for value in args.loads.split()]
    ports, clocks, capacitance, budgets, checks, outputs, driven, driver = read_measurements(args.measurements)
    if not ports or not clocks:
        fail(f"{args.measurements} names no ports or no clocks")
    if driver is None or driver[:2] != (args.clock_driver, args.data_driver):
        fail(f"{args.measurements} has no pass with the drivers {args.clock_driver} and {args.data_driver}")
    clock_pins = {pin: name for name, (pin, _) in clocks.items()}

    # Move each arc by what the pass with the reference drivers measured beyond the ideal edges. The reader adds each
    # driver's delay into the pin's capacitance and looks the arc up at the slew it gives, so both are taken off.
    clock_driver, data_driver, driver_slew = driver
    tables = {clock_driver: driver_tables(args.cell_liberty, clock_driver)}
    tables.setdefault(data_driver, driver_tables(args.cell_liberty, data_driver))

    def reader(cell, pin, edge, side):
        if pin not in capacitance:
            fail(f"no capacitance for {pin}")
        load = capacitance[pin][0 if side == "early" else 1]
        table = tables[cell]
        delay = lookup(table[f"cell_{edge}"], driver_slew, load) - lookup(table[f"cell_{edge}"], driver_slew, 0.0)
        return delay, lookup(table[f"{edge}_transition"], driver_slew, load)

    shifts = {}
    for (name, kind, edge), measured in driven.items():
        if name not in budgets:
            fail(f"driven measurement on {name}, which has no budget")
        clock_pin = clocks[budgets[name]][0]
        if kind in ("setup", "hold"):
            points = checks.get((name, kind, edge), {})
            rows = grid(points, clock_slews, data_slews, f"{kind} {edge} of {name}")
            # Setup takes the early clock and late data, hold the reverse
            clock_side, data_side = ("early", "late") if kind == "setup" else ("late", "early")
            clock_delay, clock_slew = reader(clock_driver, clock_pin, "rise", clock_side)
            data_delay, data_slew = reader(data_driver, name, edge, data_side)
            sign = 1 if kind == "setup" else -1
            derate = {"early": 0.95, "late": 1.05}
            shifts[(name, kind, edge)] = (measured - across(clock_slews, data_slews, rows, clock_slew, data_slew)
                                          + sign * (derate[clock_side] * clock_delay - derate[data_side] * data_delay))
        else:
            load, early, late = measured
            points = outputs.get((name, edge), {})
            row = [points.get((slew, load)) for slew in clock_slews]
            if None in row:
                fail(f"clock-to-output {edge} of {name} has no ideal-edge row at load {load}")
            shift = []
            for position, side, value in ((0, "early", early), (1, "late", late)):
                delay, slew = reader(clock_driver, clock_pin, "rise", side)
                shift.append(value - along(clock_slews, [point[position] for point in row], slew) - delay)
            shifts[(name, "output", edge)] = tuple(shift)
    for key in list(checks) + [(name, "output", edge) for (name, edge) in outputs]:
        if key not in shifts:
            fail(f"no clock driver measurement for {' '.join(key)}")
    for (name, kind, edge), points in checks.items():
        for point in points:
            points[point] += shifts[(name, kind, edge)]
    for (name, edge), points in outputs.items():
        early_shift, late_shift = shifts[(name, "output", edge)]
        for point, (early, late, slew_early, slew_late) in points.items():
            points[point] = (early + early_shift, late + late_shift, slew_early, slew_late)
    for kind in ("setup", "hold", "output"):
        moved = [value for (_, what, _), value in shifts.items() if what == kind]
        moved = [value for entry in moved for value in (entry if isinstance(entry, tuple) else (entry,))]
        if moved:
            print(f"write_model: {kind} arcs moved by {min(moved):+.4f} to {max(moved):+.4f} ns for the reference drivers")

    # Cell area from the abstract, operating point from the corner's cell library
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(args.lef).read(), re.M)
    if not size:
        fail(f"no SIZE in {args.lef}")
    area = float(size.group(1)) * float(size.group(2))
    cells = open(args.cell_liberty).read(200000)
    nominal = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        found = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", cells, re.M)
        if not found:
            fail(f"no {key} in {args.cell_liberty}")
        nominal[key] = found.group(1)

    # Group bus bits
    buses = defaultdict(list)
    singles = []
    for name in ports:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            buses[bit.group(1)].append(int(bit.group(2)))
        elif re.fullmatch(r"\w+", name):
            singles.append(name)
        else:
            fail(f"port name {name} is neither a bit nor a bus bit")
    for name, bits in buses.items():
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            fail(f"bus {name} has gaps")

    # Check that every measured port is a port, and every arc's clock is known
    for (name, _, _) in checks:
        if name not in ports:
            fail(f"check on unknown port {name}")
    for (name, _) in outputs:
        if ports.get(name) != "output":
            fail(f"clock-to-output on {name}, which is not an output")
    for name, clock in budgets.items():
        if clock not in clocks or name not in ports:
            fail(f"budget of {name} on {clock}, an unknown port or clock")
    for (name, _, _) in checks:
        if name not in budgets:
            fail(f"check on {name}, which has no budget")

    def pin_lines(name, side):
        direction = ports[name]
        lines = [f'    pin("{name}") {{', f"      direction : {direction};"]
        if name in clock_pins:
            lines.append("      clock : true;")
        if direction == "input":
            if name not in capacitance:
                fail(f"no capacitance for input {name}")
            low, high = capacitance[name]
            lines.append(f"      capacitance : {(low if side == 'early' else high):.6f};")
        clock = budgets.get(name)
        for kind in ("setup", "hold"):
            arcs = [(edge, checks[(name, kind, edge)]) for edge in ("rise", "fall") if (name, kind, edge) in checks]
            if not arcs:
                continue
            lines += ["      timing() {", f'        related_pin : "{clocks[clock][0]}";',
                      f"        timing_type : {kind}_rising;"]
            for edge, points in arcs:
                rows = grid(points, clock_slews, data_slews, f"{kind} {edge} of {name}")
                lines += table(f"{edge}_constraint", "check_template", clock_slews, data_slews, rows, 8)
            lines.append("      }")
        arcs = [(edge, outputs[(name, edge)]) for edge in ("rise", "fall") if (name, edge) in outputs]
        if arcs:
            if clock is None:
                fail(f"output {name} has arcs but no clock")
            lines += ["      timing() {", f'        related_pin : "{clocks[clock][0]}";',
                      "        timing_type : rising_edge;"]
            for edge, points in arcs:
                rows = grid(points, clock_slews, loads, f"clock-to-output {edge} of {name}")
                delay = 0 if side == "early" else 1
                slew = 2 if side == "early" else 3
                lines += table(f"cell_{edge}", "delay_template", clock_slews, loads,
                               [[value[delay] for value in row] for row in rows], 8)
                lines += table(f"{edge}_transition", "delay_template", clock_slews, loads,
                               [[value[slew] for value in row] for row in rows], 8)
            lines.append("      }")
        lines.append("    }")
        return lines

    for side, path in (("early", args.early), ("late", args.late)):
        library = f"{args.design}_{args.corner}_{side}"
        other = args.late if side == "early" else args.early
        lines = [
            f"/* {library}: {side} timing model of {args.design} at the {args.corner} corner ({args.corner_name},",
            f"   capacitance x{args.scale}), functional mode. Written by scripts/handoff/write_model.py from the port",
            "   measurements of scripts/handoff/characterize.tcl on the final netlist and parasitics. Do not edit.",
            "",
            f"   Read it with {other.split('/')[-1]} as one corner's pair: this file as the "
            + ("minimum (-min) library." if side == "early" else "maximum (-max) library."),
            "   Clock-to-output arcs come from the " + ("shortest" if side == "early" else "longest")
            + " path and are nominal. The reader derates them",
            "   with its cell-delay derates (0.95 early, 1.05 late). Setup and hold arcs hold the block's own 5% OCV",
            "   derating (late data and early capture clock for setup, the reverse for hold), so the reader must not",
            "   derate timing checks. Setup and hold are the same in both files of the pair.",
            "   An input's capacitance is its net's total, the least in the early file and the largest in the late one.",
            f"   Arcs count from pins driven by reference drivers ({args.clock_driver} on a clock pin, {args.data_driver} on",
            f"   other timed inputs, {driver[2]:g} ns input edge), less each driver's delay into the pin's capacitance, and",
            "   take their dependence on pin slew from ideal edges at the pins.",
            f"   Clock-pin slew {clock_slews[0]:g} to {clock_slews[-1]:g} ns, data slew {data_slews[0]:g} to "
            f"{data_slews[-1]:g} ns, output load {loads[0]:g} to {loads[-1]:g} pF. */",
            f"library ({library}) {{",
            "  delay_model : table_lookup;",
            "  capacitive_load_unit (1,pF);",
            '  current_unit : "1mA";',
            '  leakage_power_unit : "1nW";',
            '  pulling_resistance_unit : "1kohm";',
            '  time_unit : "1ns";',
            '  voltage_unit : "1V";',
            "  input_threshold_pct_rise : 50;",
            "  input_threshold_pct_fall : 50;",
            "  output_threshold_pct_rise : 50;",
            "  output_threshold_pct_fall : 50;",
            "  slew_lower_threshold_pct_rise : 20;",
            "  slew_lower_threshold_pct_fall : 20;",
            "  slew_upper_threshold_pct_rise : 80;",
            "  slew_upper_threshold_pct_fall : 80;",
            "  slew_derate_from_library : 1;",
            f"  nom_process : {nominal['nom_process']};",
            f"  nom_temperature : {nominal['nom_temperature']};",
            f"  nom_voltage : {nominal['nom_voltage']};",
            f'  voltage_map (VDD, {nominal["nom_voltage"]});',
            "  voltage_map (VSS, 0);",
            "  lu_table_template (delay_template) {",
            "    variable_1 : input_net_transition;",
            "    variable_2 : total_output_net_capacitance;",
            f'    index_1("{index(clock_slews)}");',
            f'    index_2("{index(loads)}");',
            "  }",
            "  lu_table_template (check_template) {",
            "    variable_1 : related_pin_transition;",
            "    variable_2 : constrained_pin_transition;",
            f'    index_1("{index(clock_slews)}");',
            f'    index_2("{index(data_slews)}");',
            "  }",
        ]
        for name in sorted(buses):
            bits = sorted(buses[name])
            lines += [f'  type ("{name}") {{', "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {len(bits)};", f"    bit_from : {bits[-1]};", f"    bit_to : {bits[0]};",
                      "  }"]
        lines += [f"  cell ({args.design}) {{", f"    area : {area:.3f};", "    dont_use : true;",
                  "    dont_touch : true;",
                  "    pg_pin (VDD) {", "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
                  "    pg_pin (VSS) {", "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]
        for name in sorted(singles):
            lines += pin_lines(name, side)
        for name in sorted(buses):
            bits = sorted(buses[name], reverse=True)
            lines += [f'    bus ("{name}") {{', f"      bus_type : {name};",
                      f"      direction : {ports[f'{name}[{bits[0]}]']};"]
            for bit in bits:
                lines += ["  " + line for line in pin_lines(f"{name}[{bit}]", side)]
            lines.append("    }")
        lines += ["  }", "}"]
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"write_model: wrote {path}")


if __name__ == "__main__":
    main()
