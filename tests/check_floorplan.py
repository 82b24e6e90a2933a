#!/usr/bin/env python3
"""Floorplan and scan checks of a placed block against its flow settings"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which provides the database
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command, check=False).returncode)

PARTITION_UTILIZATION = 0.58
PIN_FIELD = 50.0
PIN_FIELD_CORNER = 0.5
MACRO_HALO = 2.0
CHANNEL_LIMIT = 12.0
# The partitions stand 4.32 um above the die's south edge, over rows for the lane port buffers
PARTITION_SOUTH_LIMIT = 5.0
SCAN_CHAINS = {"bgs_channel": range(0, 4), "bgs_top": range(16, 20)}
TOP_LAYER = {"bgs_channel": "M6", "bgs_top": "M7"}


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def synthesized_area(path):
    with open(path) as report:
        for line in report:
            match = re.search(r"Chip area for top module .*: ([0-9.]+)", line)
            if match:
                return float(match.group(1))
    return None


def load(database, case):
    db = odb.dbDatabase.create()
    if case:
        odb.read_lef(db, f"{KIT}/asap7_tech_1x_201209.lef")
        odb.read_lef(db, f"{KIT}/asap7sc7p5t_28_L_1x_220121a.lef")
        odb.read_def(db.getTech(), database)
    else:
        odb.read_db(db, database)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def pin_shape(port):
    for pin in port.getBPins():
        for shape in pin.getBoxes():
            return shape.getTechLayer().getName(), shape
    return None, None


def check_outline(checks, block, settings, area):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    expected_die = [float(v) for v in settings["DIE_AREA"].split()]
    expected_core = [float(v) for v in settings["CORE_AREA"].split()]
    checks.expect(all(abs(a - b) < 0.01 for a, b in zip(die, expected_die)),
                  f"die {die} as the flow sets it")
    checks.expect(all(abs(a - b) < 0.01 for a, b in zip(core, expected_core)),
                  f"core {core} as the flow sets it")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if area is not None:
        utilization = area / core_area
        checks.expect(abs(utilization - PARTITION_UTILIZATION) < 0.02 or block.getName() == "bgs_top",
                      f"synthesized cells fill {utilization:.1%} of the core")
    placed = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                 for i in block.getInsts() if not i.getMaster().isBlock())
    checks.expect(placed / core_area < 0.72, f"placed cells fill {placed / core_area:.1%} of the core")
    outside = [i.getName() for i in block.getInsts() if i.isPlaced() and not i.getMaster().isBlock()
               and not inside(centre(box(block, i.getBBox())), core)]
    checks.expect(not outside, f"no cell outside the core, under the pins ({len(outside)} found)")
    checks.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[block.getName()],
                  f"routing up to {settings.get('MAX_ROUTING_LAYER')}")


def centre(bounds):
    x = (bounds[0] + bounds[2]) / 2
    y = (bounds[1] + bounds[3]) / 2
    return [x, y, x, y]


def inside(inner, outer, margin=0.0):
    return (inner[0] >= outer[0] - margin and inner[1] >= outer[1] - margin and
            inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin)


def check_partition_pins(checks, block):
    die = box(block, block.getDieArea())
    positions = {}
    wrong = []
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in port.getBPins() for shape in pin.getBoxes()}
            checks.expect(layers == {"M6"}, f"supply pins of {name} on {sorted(layers)}")
            continue
        layer, shape = pin_shape(port)
        if shape is None:
            wrong.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = box(block, shape)
        x = (x0 + x1) / 2
        positions[name] = x
        south = name.startswith(("rd", "ca_"))
        if layer != "M5":
            wrong.append(f"{name} on {layer}")
        if south and y0 > die[1] + 0.01:
            wrong.append(f"{name} off the south edge")
        if not south:
            field = die[2] - PIN_FIELD_CORNER
            if y1 < die[3] - 0.01 or not field - PIN_FIELD - 0.01 <= x <= field + 0.01:
                wrong.append(f"{name} outside the north pin field")
    checks.expect(not wrong, "pins on M5 at their edges: " + (", ".join(wrong[:5]) or "all"))

    # Lanes west to east, each strobe in the middle of its data
    centres = []
    for lane in range(4):
        data = [positions.get(f"rd{lane}_dq[{bit}]", -1) for bit in range(16)]
        strobe = positions.get(f"rd{lane}_rdqs", -1)
        checks.expect(data == sorted(data) and data[7] < strobe < data[8],
                      f"lane {lane} in order with its strobe in the middle")
        centres.append(strobe)
    checks.expect(centres == sorted(centres), "lanes 0 to 3 west to east")
    command = [positions.get(f"ca_cmd[{bit}]", -1) for bit in range(12)]
    clock = positions.get("ca_ck", -1)
    checks.expect(command == sorted(command) and command[5] < clock < command[6]
                  and abs(clock - (die[0] + die[2]) / 2) < 2.0,
                  "command lane in the middle with ca_ck among its bits")


def check_top_floorplan(checks, block):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    middle = (die[0] + die[2]) / 2
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    partitions = sorted((i for i in macros if i.getMaster().getName() == "bgs_channel"), key=lambda i: i.getName())
    banks = [i for i in macros if i.getMaster().getName() == "fakeram_256x64"]
    band = [i for i in macros if i.getMaster().getName().startswith("fakeregfile")]
    checks.expect(len(partitions) == 4 and len(banks) == 4 and len(band) == 20,
                  f"{len(partitions)} partitions, {len(banks)} banks, {len(band)} buffers and queues")

    # Macros placed, inside the core, clear of each other
    for inst in macros:
        bounds = box(block, inst.getBBox())
        checks.expect(inst.isPlaced() and inside(bounds, core), f"{inst.getName()} inside the core")
    boxes = [box(block, i.getBBox()) for i in macros]
    overlaps = sum(1 for a in range(len(boxes)) for b in range(a) if overlap(boxes[a], boxes[b]) > 0)
    checks.expect(overlaps == 0, f"macros clear of each other ({overlaps} overlaps)")

    # Partitions along the south edge, channels 2 and 3 mirrored, channels between them
    lefts = []
    for channel, inst in enumerate(partitions):
        bounds = box(block, inst.getBBox())
        lefts.append(bounds)
        orient = inst.getOrient()
        checks.expect(orient == ("MY" if channel >= 2 else "R0") and bounds[1] < PARTITION_SOUTH_LIMIT,
                      f"{inst.getName()} at the south edge in {orient}")
    for west, east in zip(lefts, lefts[1:]):
        checks.expect(0 < east[0] - west[2] <= CHANNEL_LIMIT, f"channel of {east[0] - west[2]:.3f} um")

    # Banks at the north edge in the middle, pins facing the column between them
    for inst in banks:
        bounds = box(block, inst.getBBox())
        west = bounds[2] <= middle
        checks.expect(abs(bounds[3] - core[3]) < 0.3 and inst.getOrient() == ("MY" if west else "R0"),
                      f"{inst.getName()} at the north edge facing the middle")

    # Buffers and queues above their partition, pins facing its pin field, none under a bank
    for inst in band:
        bounds = box(block, inst.getBBox())
        channel = int(re.search(r"u_(?:obuf|cmdq)(\d+)", inst.getName()).group(1))
        if "obuf" in inst.getName():
            channel //= 4
        above = lefts[channel]
        checks.expect(above[0] - 0.01 <= bounds[0] and bounds[2] <= above[2] + 0.01 and bounds[1] >= above[3]
                      and inst.getOrient() == ("MY" if channel < 2 else "R0")
                      and all(overlap([bounds[0], 0, bounds[2], 1], [b[0], 0, b[2], 1]) == 0
                              for b in (box(block, i.getBBox()) for i in banks)),
                      f"{inst.getName()} above channel {channel}")

    # Halos: no cell within the halo of a macro
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        bounds = box(block, inst.getBBox())
        grown = [[b[0] - MACRO_HALO + 0.01, b[1] - MACRO_HALO + 0.01, b[2] + MACRO_HALO - 0.01,
                  b[3] + MACRO_HALO - 0.01] for b in boxes]
        crowded += any(overlap(bounds, g) > 0 for g in grown)
    checks.expect(crowded == 0, f"no cell within {MACRO_HALO} um of a macro ({crowded} found)")

    # Ports: lanes and command lanes south, the rest north, on M5
    wrong = []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        layer, shape = pin_shape(port)
        if shape is None:
            wrong.append(port.getName())
            continue
        y0, y1 = box(block, shape)[1::2]
        south = re.match(r"(rd\d+_|ca\d+_)", port.getName())
        if layer != "M5" or (south and y0 > die[1] + 0.01) or (not south and y1 < die[3] - 0.01):
            wrong.append(port.getName())
    checks.expect(not wrong, "ports on M5 at their edges: " + (", ".join(wrong[:5]) or "all"))


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def scan_steps(net, depth=0):
    """Scan inputs and lockup latches that a net reaches, through repair buffers"""
    steps = []
    for term in net.getITerms():
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if pin == "SI" or (pin == "D" and inst.getName().startswith("scan_lockup")):
            steps.append(term)
        elif pin == "A" and inst.getMaster().getName().startswith(("BUF", "HB")) and depth < 16:
            steps += scan_steps(inst.findITerm("Y").getNet(), depth + 1)
    return steps


def reaches(net, target, depth=0):
    """Whether a net reaches the target net through buffers"""
    if net == target:
        return True
    return depth < 16 and any(
        reaches(t.getInst().findITerm("Y").getNet(), target, depth + 1) for t in net.getITerms()
        if t.getMTerm().getName() == "A" and t.getInst().getMaster().getName().startswith(("BUF", "HB")))


def past_buffers(net, forward):
    """Follow a net through the port buffers that the flow inserts"""
    for _ in range(8):
        buffers = [t for t in net.getITerms() if t.getInst().getMaster().getName().startswith("BUF")
                   and t.getMTerm().getName() == ("A" if forward else "Y")]
        if not buffers:
            return net
        net = buffers[0].getInst().findITerm("Y" if forward else "A").getNet()
    return net


def check_scan(checks, block):
    scan = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDF")}
    if not scan:
        checks.expect(False, "scan flops in the netlist")
        return
    chained = set()
    lengths = []
    for chain in SCAN_CHAINS[block.getName()]:
        port = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        end_net = past_buffers(end.getNet(), False) if end and end.getNet() else None
        net = past_buffers(port.getNet(), True) if port and port.getNet() else None
        length = 0
        last = None
        while net is not None and not reaches(net, end_net) and length <= len(scan) + 100:
            steps = scan_steps(net)
            if len(steps) != 1:
                break
            inst = steps[0].getInst()
            if inst.getName() in scan:
                chained.add(inst.getName())
                length += 1
                last = inst.getName()
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm("Q").getNet()
        checks.expect(net is not None and reaches(net, end_net), f"chain {chain} runs from scan_in to scan_out, {length} flops")
        checks.expect(last is None or not re.search(r"sync.*stage(\\)?\[0", last),
                      f"chain {chain} does not end on a synchronizer's first stage")
        lengths.append(length)
    checks.expect(chained == scan, f"every scan flop in a chain ({len(chained)} of {len(scan)})")
    checks.expect(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)), f"chains balanced: {lengths}")
    enable = block.findBTerm("scan_en").getNet()
    loose = [i for i in scan if not same_tree(block.findInst(i).findITerm("SE").getNet(), enable)]
    checks.expect(not loose, f"every scan enable on scan_en ({len(loose)} loose)")


def same_tree(net, root):
    """Whether a net is driven from the root net through buffers"""
    for _ in range(32):
        if net is None:
            return False
        if net == root:
            return True
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", choices=["bgs_channel", "bgs_top"], default="bgs_channel")
    parser.add_argument("--stage", default="3_3_place_gp", help="saved database under build/BLOCK")
    parser.add_argument("--expect-fail", metavar="CASE", help="a bad-input case that must fail")
    args = parser.parse_args()

    if args.expect_fail:
        settings = read_config(os.path.join(args.expect_fail, "config.mk"))
        database = os.path.join(args.expect_fail, "design.def")
        area = float(settings["SYNTHESIZED_AREA"])
        print(f"Checking the bad-input case {args.expect_fail}")
    else:
        settings = read_config(os.path.join(ROOT, "flow", args.block, "config.mk"))
        database = os.path.join(ROOT, "build", args.block, args.stage + ".odb")
        report = os.path.join(ROOT, "build", args.block, "reports", "synth_stat.txt")
        area = synthesized_area(report) if os.path.exists(report) else None
        print(f"Checking {database}")
    if not os.path.exists(database):
        print(f"FAIL  no database {database}")
        return 1
    block = load(database, bool(args.expect_fail))
    checks = Checks()
    check_outline(checks, block, settings, area)
    if block.getName() == "bgs_channel":
        check_partition_pins(checks, block)
    else:
        check_top_floorplan(checks, block)
    if not args.expect_fail:
        check_scan(checks, block)

    print(f"{len(checks.failures)} checks failed")
    if args.expect_fail:
        if checks.failures:
            print("The bad input failed as it must")
            return 0
        print("FAIL  the bad input passed")
        return 1
    return 1 if checks.failures else 0


sys.exit(main())
