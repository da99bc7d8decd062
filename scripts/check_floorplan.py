#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PARTITION_UTILIZATION", "SCAN_CHAINS", "TOP_COLUMN", "ROW_HALO"]

# Targets of the specification
UTILIZATION = {"carrier_demod": 0.52, "demod_top": 0.54}
UTILIZATION_TOLERANCE = 0.015
EAST_PIN_ZONE_UM = 150.0
CHANNEL_MAX_UM = 40.0
CHANNEL_LIMIT_UM = 100.0
PARTITION_GAP_UM = 20.0
KEEPOUT_X = 0.85
KEEPOUT_Y = 0.80
# the top column's west edge as a share of the die width, sized from synthesis and read from the flow
TOP_COLUMN_X = None
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"carrier_demod": ["Metal1", "Metal5", "TopMetal1"],
                 "demod_top": ["Metal1", "TopMetal1", "TopMetal2"]}
SUPPLY_PIN_LAYER = {"carrier_demod": "TopMetal1", "demod_top": "TopMetal2"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
GRID_TOLERANCE_UM = 0.5
# pins snap to their track, a few nanometres either side of a computed region edge
PIN_TOLERANCE_UM = 0.01
VIA_PAD_UM = 3.0


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, function, *args):
        try:
            function(self, *args)
        except Exception as error:
            self.judge(name, False, f"could not run ({type(error).__name__}: {error})")


def flow_settings(level):
    command = ["make", "-s", "-C", FLOW_HOME, "--no-print-directory",
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
               f"WORK_HOME={ROOT}/build/{level}"] + [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise RuntimeError(f"reading the flow settings failed: {result.stderr.strip()[-400:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(micron(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return all(outer[i] - 1e-3 <= box[i] for i in (0, 1)) and all(box[i] <= outer[i] + 1e-3 for i in (2, 3))


def placed_area(block, inst):
    master = inst.getMaster()
    return micron(block, master.getWidth()) * micron(block, master.getHeight())


def hard_objects(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_boxes(block, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box_um(block, box)))
    return boxes


def pin_side(die, box):
    sides = []
    if abs(box[0] - die[0]) < 1e-3:
        sides.append("west")
    if abs(box[2] - die[2]) < 1e-3:
        sides.append("east")
    if abs(box[1] - die[1]) < 1e-3:
        sides.append("south")
    if abs(box[3] - die[3]) < 1e-3:
        sides.append("north")
    return sides


# Utilization at the start: cells and macros over the core, or over the top column less the keep-out
def check_utilization(check, level, start_block, settings):
    core = box_um(start_block, start_block.getCoreArea())
    die = box_um(start_block, start_block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    if level == "carrier_demod":
        used = sum(placed_area(start_block, inst) for inst in start_block.getInsts())
        area = (core[2] - core[0]) * (core[3] - core[1])
        setting = float(settings["PARTITION_UTILIZATION"]) / 100
        check.judge("utilization setting", abs(setting - UTILIZATION[level]) < 1e-6,
                    f"PARTITION_UTILIZATION {setting:.2f}, target {UTILIZATION[level]:.2f}")
    else:
        column_x = die[0] + TOP_COLUMN_X * width
        keepout = (width * (1 - KEEPOUT_X)) * (height * (1 - KEEPOUT_Y))
        area = (core[2] - column_x) * (core[3] - core[1]) - keepout
        used = sum(placed_area(start_block, inst) for inst in start_block.getInsts()
                   if not inst.getName().startswith("u_car"))
    value = used / area
    check.judge("utilization", abs(value - UTILIZATION[level]) <= UTILIZATION_TOLERANCE,
                f"{value:.3f} at the floorplan, target {UTILIZATION[level]:.2f} +/- {UTILIZATION_TOLERANCE}")


def check_keepout(check, block):
    import odb

    die = box_um(block, block.getDieArea())
    keepout = (die[0] + KEEPOUT_X * (die[2] - die[0]), die[1] + KEEPOUT_Y * (die[3] - die[1]), die[2], die[3])
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keepout)]
    check.judge("keep-out cells", not intruders, f"{len(intruders)} instances inside {keepout}"
                + (f", first {intruders[0]}" if intruders else ""))

    tech = block.getDataBase().getTech()
    top_level = tech.findLayer("TopMetal2").getRoutingLevel()
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    layer = shape.getTechVia().getTopLayer() if shape.getTechVia() else shape.getBlockVia().getTopLayer()
                else:
                    layer = shape.getTechLayer()
                if layer.getRoutingLevel() < top_level and overlaps(box_um(block, shape), keepout):
                    shapes.append(f"{net.getName()} {layer.getName()}")
        if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND"):
            # Walk the routed shapes, since the wire's own bounding box is an optional that the bindings can't read
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    level = shape.layer.getRoutingLevel() if shape.layer else 0
                    if level < top_level and overlaps(box_um(block, shape.shape.getBox()), keepout):
                        shapes.append(f"{net.getName()} {shape.layer.getName()}")
    for bterm in block.getBTerms():
        for layer, box in pin_boxes(block, bterm):
            if tech.findLayer(layer).getRoutingLevel() < top_level and overlaps(box, keepout):
                shapes.append(f"pin {bterm.getName()}")
    check.judge("keep-out shapes", not shapes, f"{len(shapes)} shapes below TopMetal2"
                + (f", first {shapes[0]}" if shapes else ""))

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        covered = box_um(block, box)
        if all(abs(covered[i] - keepout[i]) <= GRID_TOLERANCE_UM + 1 for i in range(4)) or (
                covered[0] <= keepout[0] + 1 and covered[1] <= keepout[1] + 1
                and covered[2] >= keepout[2] - 1 and covered[3] >= keepout[3] - 1):
            blocked.add(box.getTechLayer().getName())
    needed = [layer.getName() for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < top_level]
    missing = [name for name in needed if name not in blocked]
    check.judge("keep-out routing blockages", not missing,
                "every layer below TopMetal2 blocked" if not missing else f"missing on {missing}")
    placement = any(covered[0] <= keepout[0] + 1 and covered[1] <= keepout[1] + 1
                    and covered[2] >= keepout[2] - 1 and covered[3] >= keepout[3] - 1
                    for covered in (box_um(block, blockage.getBBox()) for blockage in block.getBlockages()))
    check.judge("keep-out placement blockage", placement, "present" if placement else "missing")


def partition_rows(block):
    return sorted((inst for inst in hard_objects(block) if inst.getName().startswith("u_car")),
                  key=lambda inst: inst.getName())


def expected_side(level, block, name):
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    if level == "carrier_demod":
        if name.startswith("smp_"):
            return "west", (die[1], die[3])
        return "east", (die[1], die[1] + EAST_PIN_ZONE_UM)
    match = re.match(r"smp(\d)_", name)
    if match:
        partition = box_um(block, partition_rows(block)[int(match.group(1))].getBBox())
        return "west", (partition[1], partition[3])
    if name.startswith("ahb_"):
        return "north", (die[0], die[0] + KEEPOUT_X * width)
    if name.startswith("dec_") or name.startswith("slot_strobe"):
        return "east", (die[1], die[1] + KEEPOUT_Y * height)
    return "south", (die[0] + TOP_COLUMN_X * width, die[2])


def check_pins(check, level, block):
    die = box_um(block, block.getDieArea())
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, (low, high) = expected_side(level, block, bterm.getName())
        boxes = pin_boxes(block, bterm)
        if not boxes:
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        for layer, box in boxes:
            along = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
            if side not in pin_side(die, box) or along[0] < low - PIN_TOLERANCE_UM or along[1] > high + PIN_TOLERANCE_UM:
                wrong.append(f"{bterm.getName()} at {box}, wanted {side} {low:.1f}..{high:.1f}")
            if layer not in SIGNAL_LAYERS:
                wrong.append(f"{bterm.getName()} on {layer}")
    check.judge("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def signal_pin_side(master):
    sides = set()
    width = master.getWidth()
    height = master.getHeight()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.yMin() == 0:
                    sides.add("south")
                elif shape.yMax() == height:
                    sides.add("north")
                elif shape.xMin() == 0:
                    sides.add("west")
                elif shape.xMax() == width:
                    sides.add("east")
    return sides


def check_macros(check, level, block):
    core = box_um(block, block.getCoreArea())
    wrong = []
    objects = [(inst.getName(), box_um(block, inst.getBBox())) for inst in hard_objects(block)]
    for inst in hard_objects(block):
        box = box_um(block, inst.getBBox())
        # the top's lower SRAM may be mirrored so that its pins face the logic above it
        allowed = ("R0", "MX") if level == "demod_top" and not inst.getName().startswith("u_car") else ("R0",)
        if inst.getOrient() not in allowed:
            wrong.append(f"{inst.getName()} is {inst.getOrient()}")
            continue
        if inst.getName().startswith("u_car"):
            continue
        sides = signal_pin_side(inst.getMaster())
        if sides != {"south"}:
            wrong.append(f"{inst.getName()} has pins on {sorted(sides)}")
        # measure the logic between the pin row and the next macro or the core edge
        if inst.getOrient() == "R0":
            limits = [other[3] for name, other in objects
                      if name != inst.getName() and other[3] <= box[1] and other[0] < box[2] and box[0] < other[2]]
            room = box[1] - max(limits + [core[1]])
        else:
            limits = [other[1] for name, other in objects
                      if name != inst.getName() and other[1] >= box[3] and other[0] < box[2] and box[0] < other[2]]
            room = min(limits + [core[3]]) - box[3]
        if room < CHANNEL_MAX_UM - GRID_TOLERANCE_UM:
            wrong.append(f"{inst.getName()} leaves {room:.1f} um of logic beside its pins")
    if level == "carrier_demod":
        for inst in hard_objects(block):
            box = box_um(block, inst.getBBox())
            if abs(box[3] - core[3]) > GRID_TOLERANCE_UM:
                wrong.append(f"{inst.getName()} is not on the north edge")
        names = {inst.getName(): box_um(block, inst.getBBox()) for inst in hard_objects(block)}
        sample = [name for name in names if "u_sample" in name]
        if len(sample) != 1 or any(names[name][0] < names[sample[0]][0] for name in names):
            wrong.append("the sample buffer is not the western SRAM")
    else:
        rows = partition_rows(block)
        for lower, upper in zip(rows, rows[1:]):
            gap = micron(block, upper.getBBox().yMin() - lower.getBBox().yMax())
            if abs(gap - PARTITION_GAP_UM) > GRID_TOLERANCE_UM:
                wrong.append(f"{lower.getName()} and {upper.getName()} are {gap:.1f} um apart")
    check.judge("macro placement", not wrong, f"{len(hard_objects(block))} macros in place, pins to the logic"
                if not wrong else f"{len(wrong)} problems, first {wrong[0]}")


def check_channels(check, level, block):
    core = box_um(block, block.getCoreArea())
    boxes = [(inst.getName(), box_um(block, inst.getBBox())) for inst in hard_objects(block)]
    edges = [("core west", (core[0] - 1, core[1], core[0], core[3])),
             ("core east", (core[2], core[1], core[2] + 1, core[3])),
             ("core south", (core[0], core[1] - 1, core[2], core[1])),
             ("core north", (core[0], core[3], core[2], core[3] + 1))]
    wide = []
    channels = 0
    objects = boxes + edges
    for index, (name, box) in enumerate(boxes):
        for other_name, other in objects[index + 1:]:
            if box[1] < other[3] and other[1] < box[3]:
                gap = max(other[0] - box[2], box[0] - other[2])
            elif box[0] < other[2] and other[0] < box[2]:
                gap = max(other[1] - box[3], box[1] - other[3])
            else:
                continue
            if GRID_TOLERANCE_UM < gap < CHANNEL_LIMIT_UM:
                channels += 1
                if gap > CHANNEL_MAX_UM + GRID_TOLERANCE_UM:
                    wide.append(f"{name} to {other_name} {gap:.1f} um")
    if level == "demod_top":
        die = box_um(block, block.getDieArea())
        column_x = die[0] + TOP_COLUMN_X * (die[2] - die[0])
        gap = column_x - max(box_um(block, inst.getBBox())[2] for inst in partition_rows(block))
        channels += 1
        if not 0 < gap <= CHANNEL_MAX_UM + GRID_TOLERANCE_UM:
            wide.append(f"partitions to the top column {gap:.1f} um")
    check.judge("channels", not wide, f"{channels} channels at most {CHANNEL_MAX_UM:.0f} um"
                if not wide else f"{len(wide)} too wide, first {wide[0]}")


# Rows keep the row halo from every side of every macro, so that no cell or fill abuts one. A cell that abuts an SRAM
# breaks its Metal1, NWell and nBuLay spacing rules. Rows hold at every stage, where cells may not yet be legal.
def check_halo(check, block, settings):
    halo_x, halo_y = (float(value) for value in settings["ROW_HALO"].split())
    macros = [(inst.getName(), box_um(block, inst.getBBox())) for inst in hard_objects(block)]
    near = []
    rows = block.getRows()
    for row in rows:
        box = box_um(block, row.getBBox())
        for name, macro in macros:
            zone = (macro[0] - halo_x, macro[1] - halo_y, macro[2] + halo_x, macro[3] + halo_y)
            if overlaps(box, zone):
                gap_x = max(macro[0] - box[2], box[0] - macro[2], 0.0)
                gap_y = max(macro[1] - box[3], box[1] - macro[3], 0.0)
                near.append(f"row {row.getName()} {gap_x:.2f} um beside and {gap_y:.2f} um above or below {name}")
    check.judge("macro halo", bool(rows) and not near,
                f"{len(rows)} rows at least {halo_x:g} um beside and {halo_y:g} um above or below {len(macros)} macros"
                if rows and not near else f"{len(near)} rows inside the halo, first {near[0]}" if near else "no rows")


def check_layers(check, level, block, settings):
    tech = block.getDataBase().getTech()
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    stored = (tech.findRoutingLayer(block.getMinRoutingLayer()).getName(),
              tech.findRoutingLayer(block.getMaxRoutingLayer()).getName())
    ok = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] and stored == (low, high)
    check.judge("signal layers", ok, f"flow {low}..{high}, database {stored[0]}..{stored[1]}")

    allowed = SUPPLY_LAYERS[level]
    sram_boxes = [box_um(block, inst.getBBox()) for inst in hard_objects(block)
                  if inst.getMaster().getName().startswith("RM_")]
    stray = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                name = shape.getTechLayer().getName()
                box = box_um(block, shape)
                if name in allowed or max(box[2] - box[0], box[3] - box[1]) < VIA_PAD_UM:
                    continue
                if name == "Metal5" and any(inside(box, sram) for sram in sram_boxes):
                    continue
                stray.add(name)
    check.judge("supply layers", not stray, f"straps on {allowed} and Metal5 over SRAMs"
                if not stray else f"grid shapes on {sorted(stray)}")

    pin_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            pin_layers.update(layer for layer, _ in pin_boxes(block, bterm))
    wanted = SUPPLY_PIN_LAYER[level]
    if level == "carrier_demod":
        ok = pin_layers == {wanted}
    else:
        ok = pin_layers <= {wanted, "TopMetal1"}
    check.judge("supply pins", ok, f"on {sorted(pin_layers)}")


def through_buffers(net, seen=None):
    """Loads of a net, looking through buffers: (instance, pin) pairs and port names."""
    seen = seen or set()
    loads = []
    if net is None or net.getName() in seen:
        return loads
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            loads.append((None, bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    loads.extend(through_buffers(output.getNet(), seen))
        else:
            loads.append((inst, iterm.getMTerm().getName()))
    return loads


def source_through_buffers(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


def check_scan(check, level, block, settings):
    chains = [entry.split(":") for entry in settings["SCAN_CHAINS"].split()]
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_df", inst.getMaster().getName())]
    check.judge("scan replacement", flops and not plain,
                f"{len(flops)} scan flops, {len(plain)} plain flops" + (f", first {plain[0]}" if plain else ""))

    reached = set()
    for clock, scan_in, scan_out in chains:
        bterm = block.findBTerm(scan_in)
        loads = through_buffers(bterm.getNet() if bterm else None)
        length = 0
        end = None
        problem = None
        while problem is None:
            scan_loads = [(inst, pin) for inst, pin in loads if pin == "SCD" or (inst is None and pin == scan_out)]
            if len(scan_loads) != 1:
                problem = f"branches into {len(scan_loads)} scan loads after {length} flops"
                break
            inst, pin = scan_loads[0]
            if inst is None:
                end = pin
                break
            if inst.getName() in reached:
                problem = f"loops at {inst.getName()}"
                break
            reached.add(inst.getName())
            length += 1
            last = inst
            loads = through_buffers(inst.findITerm("Q").getNet())
        if problem is None and end != scan_out:
            problem = f"ends on {end}, not {scan_out}"
        if problem is None and "meta" in last.getName():
            problem = f"ends on synchronizer stage {last.getName()}"
        check.judge(f"chain {scan_in}", problem is None and length > 0,
                    f"{length} flops to {scan_out}" if problem is None else problem)

    missing = [inst.getName() for inst in flops if inst.getName() not in reached]
    check.judge("chain coverage", not missing, f"{len(reached)} of {len(flops)} scan flops on chains"
                + (f", first missing {missing[0]}" if missing else ""))
    loose = [inst.getName() for inst in flops if source_through_buffers(inst.findITerm("SCE").getNet()) != "scan_en"]
    check.judge("scan enable", not loose, f"{len(flops) - len(loose)} of {len(flops)} SCE pins on scan_en"
                + (f", first loose {loose[0]}" if loose else ""))

    if level == "demod_top":
        wrong = []
        for index, partition in enumerate(partition_rows(block)):
            for bit in range(2):
                top = 2 * index + bit
                loads = through_buffers(block.findBTerm(f"scan_in[{top}]").getNet())
                if (partition.getName(), f"scan_in[{bit}]") not in [(inst.getName(), pin) for inst, pin in loads if inst]:
                    wrong.append(f"scan_in[{top}] misses {partition.getName()}/scan_in[{bit}]")
                loads = through_buffers(partition.findITerm(f"scan_out[{bit}]").getNet())
                if (None, f"scan_out[{top}]") not in loads:
                    wrong.append(f"{partition.getName()}/scan_out[{bit}] misses scan_out[{top}]")
        check.judge("partition chains", not wrong, "eight partition chains reach the top's ports"
                    if not wrong else f"{len(wrong)} problems, first {wrong[0]}")


def load(path):
    import odb
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def inside_openroad(arguments):
    check = Check()
    settings = json.loads(os.environ["FLOORPLAN_CHECK_SETTINGS"])
    global TOP_COLUMN_X
    TOP_COLUMN_X = float(settings["TOP_COLUMN"])
    try:
        placed = load(arguments.placed)
        start = load(arguments.start)
    except Exception as error:
        check.judge("database", False, f"could not be read ({error})")
        print(f"{check.passed} passed, {check.failed} failed")
        return 1

    level = arguments.level
    print(f"Checking {arguments.placed}", flush=True)
    check.run("utilization", check_utilization, level, start, settings)
    if level == "demod_top":
        check.run("keep-out", check_keepout, placed)
    check.run("pin sides", check_pins, level, placed)
    check.run("macro placement", check_macros, level, placed)
    check.run("channels", check_channels, level, placed)
    check.run("macro halo", check_halo, placed, settings)
    check.run("layers", check_layers, level, placed, settings)
    check.run("scan", check_scan, level, placed, settings)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(UTILIZATION))
    parser.add_argument("--placed", help="placed database (default: the level's 3_place.odb)")
    parser.add_argument("--start", help="floorplan database (default: the level's 2_floorplan.odb)")
    arguments = parser.parse_args()
    results = os.path.join(ROOT, "build", arguments.level, "results", "ihp-sg13g2", arguments.level, "base")
    arguments.placed = os.path.abspath(arguments.placed or os.path.join(results, "3_place.odb"))
    arguments.start = os.path.abspath(arguments.start or os.path.join(results, "2_floorplan.odb"))

    if "FLOORPLAN_CHECK_SETTINGS" in os.environ:
        return inside_openroad(arguments)

    print(f"Reading the flow settings of {arguments.level}", flush=True)
    try:
        settings = flow_settings(arguments.level)
    except Exception as error:
        print(f"FAIL flow settings: {error}")
        print("0 passed, 1 failed")
        return 1
    environment = dict(os.environ, FLOORPLAN_CHECK_SETTINGS=json.dumps(settings))
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__),
               arguments.level, "--placed", arguments.placed, "--start", arguments.start]
    try:
        result = subprocess.run(command, env=environment, timeout=1800)
    except Exception as error:
        print(f"FAIL openroad: {error}")
        print("0 passed, 1 failed")
        return 1
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
