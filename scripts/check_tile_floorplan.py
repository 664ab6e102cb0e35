# ----------------------------------------------------------------------------
# check_tile_floorplan.py   Tile floorplan against its plan
# ----------------------------------------------------------------------------
# openroad -python -exit scripts/check_tile_floorplan.py DATABASE [final] [SDC...]

import glob
import os
import re
import sys

import odb

# ============================================================ plan
ENGINES = {
    "u_engine0": ("R0", "north", "west"),
    "u_engine1": ("MX", "south", "west"),
    "u_engine2": ("R180", "south", "east"),
    "u_engine3": ("MY", "north", "east"),
}
# The spine must hold the pin runs of the north and south edges, and no
# more than that with some room. The tile stays near square, its width
# set by the engines and the spine and its height by the engine columns.
CHANNEL_MAX_UM = 10.0
SPINE_UM = (70.0, 90.0)
SQUARE_TOLERANCE = 0.03

STAGE_HEIGHTS = {1: 0.75, 2: 0.50, 3: 0.25}
STAGE_BAND_UM = 4.5

CLOCK_OFFSET_UM = 2.0

STATION_REACH_UM = 8.0
STATION_PIN_GAP_UM = 2.0
STATION_ORDERED = 0.95
STATION_RUNS = {
    "incoming": ("v2c_in_", "c2v_out_"),
    "outgoing": ("v2c_out_", "c2v_in_"),
}

SLVT_MAX_PCT = 25.0

SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

NORTH_PINS = (r"llr_", r"tx_in\[", r"clk$", r"rst_n$",
              r"scan_(in|out)\[([0-3]|1[2-5])\]$")
SOUTH_PINS = (r"dec_", r"tx_out\[", r"scan_en$", r"test_mode$", r"scan_in\[", r"scan_out\[")
WEST_PINS = (r"ahb_", r"hclk$", r"hresetn$")

# ============================================================ report
results = []


def record(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:<34} {detail}")


def um(value):
    return value / DBU


# ============================================================ database
if len(sys.argv) < 2:
    print("usage: openroad -python -exit scripts/check_tile_floorplan.py DATABASE [final] [SDC...]")
    sys.exit(2)
path = sys.argv[1]
arguments = sys.argv[2:]
layout_stage = "placed"
if arguments and arguments[0] in ("placed", "final"):
    layout_stage = arguments.pop(0)
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sdc_files = arguments or sorted(glob.glob(os.path.join(ROOT, "constraints", "tile_*.sdc")))
if not os.path.isfile(path):
    print(f"FAIL  database                           {path} does not exist")
    print("0 passed, 1 failed")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    raise RuntimeError(f"{path} holds no block")
block = chip.getBlock()
tech = db.getTech()
DBU = block.getDbUnitsPerMicron()
die = block.getDieArea()

# ============================================================ engines
engines = {}
for name, (orient, row, column) in ENGINES.items():
    inst = block.findInst(name)
    if inst is None:
        record(False, f"engine {name}", "missing")
        continue
    engines[name] = inst
    placed = inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
    found = str(inst.getOrient())
    record(placed and found == orient, f"engine {name} orientation",
           f"{found} ({inst.getPlacementStatus()}), plan {orient} {row}-{column}")

others = [inst.getName() for inst in block.getInsts()
          if inst.getMaster().isBlock() and inst.getName() not in ENGINES]
record(not others, "macros besides the engines", ", ".join(others) or "none")

if len(engines) != len(ENGINES):
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(1)

box = {name: inst.getBBox() for name, inst in engines.items()}
north_west, south_west = box["u_engine0"], box["u_engine1"]
south_east, north_east = box["u_engine2"], box["u_engine3"]

record(north_west.xMin() == south_west.xMin() and north_east.xMax() == south_east.xMax(),
       "engine columns aligned",
       f"west x {um(north_west.xMin()):.3f}/{um(south_west.xMin()):.3f}, "
       f"east x {um(north_east.xMax()):.3f}/{um(south_east.xMax()):.3f}")

for label, upper, lower in (("west channel", north_west, south_west),
                            ("east channel", north_east, south_east)):
    width = um(upper.yMin() - lower.yMax())
    record(0 < width <= CHANNEL_MAX_UM, label, f"{width:.3f} um, at most {CHANNEL_MAX_UM}")

spine_x0 = max(north_west.xMax(), south_west.xMax())
spine_x1 = min(north_east.xMin(), south_east.xMin())
spine = um(spine_x1 - spine_x0)
record(SPINE_UM[0] <= spine <= SPINE_UM[1], "spine width",
       f"{spine:.3f} um, plan {SPINE_UM[0]} to {SPINE_UM[1]}")
spine_centre = (spine_x0 + spine_x1) / 2

# ============================================================ tile
width, height = um(die.dx()), um(die.dy())
record(abs(width - height) <= SQUARE_TOLERANCE * max(width, height),
       "tile squareness", f"{width:.3f} x {height:.3f} um")

channel_y0 = south_west.yMax()
channel_y1 = north_west.yMin()

# ============================================================ pins
pins = {}
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not shapes or bterm.getBPins()[0].getPlacementStatus() == "NONE":
        unplaced.append(bterm.getName())
        continue
    shape = shapes[0]
    pins[bterm.getName()] = (shape, shape.getTechLayer().getName())
record(not unplaced, "signal pins placed",
       f"{len(pins)} placed" + (f", unplaced: {' '.join(unplaced[:8])}" if unplaced else ""))


def side_of(shape):
    if shape.yMax() == die.yMax():
        return "north"
    if shape.yMin() == die.yMin():
        return "south"
    if shape.xMin() == die.xMin():
        return "west"
    if shape.xMax() == die.xMax():
        return "east"
    return "inside"


def centre_x(shape):
    return (shape.xMin() + shape.xMax()) / 2


def centre_y(shape):
    return (shape.yMin() + shape.yMax()) / 2


misplaced = []
for name, (shape, layer) in sorted(pins.items()):
    side = side_of(shape)
    if any(re.match(pattern, name) for pattern in NORTH_PINS):
        good = side == "north" and spine_x0 <= centre_x(shape) <= spine_x1
    elif any(re.match(pattern, name) for pattern in SOUTH_PINS):
        good = side == "south" and spine_x0 <= centre_x(shape) <= spine_x1
    elif any(re.match(pattern, name) for pattern in WEST_PINS):
        good = side == "west" and channel_y0 <= centre_y(shape) <= channel_y1
    else:
        good = False
    if not good:
        misplaced.append(f"{name}@{side}({um(centre_x(shape)):.2f},{um(centre_y(shape)):.2f})")
record(not misplaced, "pin sides",
       f"{len(pins) - len(misplaced)} of {len(pins)} on their edge"
       + (f", off plan: {' '.join(misplaced[:6])}" if misplaced else ""))

for name in ("clk", "rst_n"):
    if name not in pins:
        record(False, f"{name} at spine centre", "missing")
        continue
    offset = um(centre_x(pins[name][0]) - spine_centre)
    record(abs(offset) <= CLOCK_OFFSET_UM, f"{name} at spine centre",
           f"{offset:+.3f} um from the centre, at most {CLOCK_OFFSET_UM}")

# ============================================================ bus alignment
bus_width = len([name for name in pins if name.startswith("tx_in[")])
faults = []
previous = None
for bit in range(bus_width):
    source, sink = pins.get(f"tx_in[{bit}]"), pins.get(f"tx_out[{bit}]")
    if source is None or sink is None:
        faults.append(f"bit {bit} missing")
        continue
    if centre_x(source[0]) != centre_x(sink[0]) or source[1] != sink[1]:
        faults.append(f"bit {bit} at {um(centre_x(source[0])):.3f} {source[1]} "
                      f"and {um(centre_x(sink[0])):.3f} {sink[1]}")
    if previous is not None and centre_x(source[0]) <= previous:
        faults.append(f"bit {bit} not east of bit {bit - 1}")
    previous = centre_x(source[0])
record(bus_width > 0 and not faults, "tx_in/tx_out bit alignment",
       f"{bus_width} bits" + (f", {len(faults)} faults: {'; '.join(faults[:4])}" if faults else
                              ", same x and layer, bit 0 westmost"))

# ============================================================ pass-through stages
FLOP = re.compile(r"^(SDF|DFF)")
SINGLE_INPUT = re.compile(r"^(BUF|INV|HB)")


def fed_by(net):
    """Flops whose D the net reaches, and output ports, through buffers and inverters."""
    flops, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if FLOP.match(master) and iterm.getMTerm().getName() == "D":
                flops.append(inst)
            elif SINGLE_INPUT.match(master):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
    return flops, ports


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


stages = {}
depths = {}
for bit in range(bus_width):
    bterm = block.findBTerm(f"tx_in[{bit}]")
    net = bterm.getNet() if bterm else None
    depth = 0
    while net is not None and depth <= len(STAGE_HEIGHTS) + 1:
        flops, ports = fed_by(net)
        # A chain may end on a stage flop, whose output also feeds a scan port
        ports = [port for port in ports if not port.startswith("scan_out[")]
        if ports == [f"tx_out[{bit}]"] and not flops:
            break
        if len(flops) != 1 or ports:
            depth = -1
            break
        depth += 1
        stages.setdefault(depth, []).append(flops[0])
        net = output_net(flops[0])
    else:
        depth = -1
    depths.setdefault(depth, []).append(bit)

record(bus_width > 0 and list(depths) == [len(STAGE_HEIGHTS)], "pass-through stage count",
       ", ".join(f"{len(bits)} bits through {depth} stages" if depth >= 0 else
                 f"{len(bits)} bits untraced (bit {bits[0]})" for depth, bits in sorted(depths.items()))
       + f", plan {len(STAGE_HEIGHTS)}")

for stage, fraction in sorted(STAGE_HEIGHTS.items()):
    flops = stages.get(stage, [])
    target = die.yMin() + fraction * die.dy()
    outside = [inst for inst in flops
               if abs(centre_y(inst.getBBox()) - target) > STAGE_BAND_UM * DBU
               or not spine_x0 <= centre_x(inst.getBBox()) <= spine_x1]
    spread = ([um(min(centre_y(inst.getBBox()) for inst in flops)),
               um(max(centre_y(inst.getBBox()) for inst in flops))] if flops else [0, 0])
    record(len(flops) == bus_width and not outside, f"stage{stage} band",
           f"{len(flops)} flops, y {spread[0]:.2f} to {spread[1]:.2f} um, "
           f"plan {um(target):.2f} +- {STAGE_BAND_UM}"
           + (f", {len(outside)} outside" if outside else ""))

# ============================================================ link stations
# Scan inputs are not followed, or the chains would lead to every flop.
DATA_PINS = ("D", "Q", "QN")


def flops_on(net, seen, depth=0):
    found = []
    if net is None or depth > 4:
        return found
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in seen or FLOP.match(master) and iterm.getMTerm().getName() not in DATA_PINS:
            continue
        seen.add(inst.getName())
        if FLOP.match(master):
            found.append(inst)
        elif SINGLE_INPUT.match(master):
            for other in inst.getITerms():
                if other.getNet() is not None and other.getNet() != net and other.getSigType() == "SIGNAL":
                    found.extend(flops_on(other.getNet(), seen, depth + 1))
    return found


for name, inst in sorted(engines.items()):
    edge = inst.getBBox().xMax() if inst.getBBox().xMax() <= spine_x0 else inst.getBBox().xMin()
    for run, prefixes in STATION_RUNS.items():
        pairs = []
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith(prefixes) or iterm.getNet() is None:
                continue
            pin_y = centre_y(iterm.getBBox())
            for flop in flops_on(iterm.getNet(), {inst.getName()}):
                pairs.append((pin_y, flop))
        far = [flop.getName() for _, flop in pairs
               if abs(centre_x(flop.getBBox()) - edge) > STATION_REACH_UM * DBU
               or not inst.getBBox().yMin() <= centre_y(flop.getBBox()) <= inst.getBBox().yMax()]
        checked = 0
        ordered = 0
        for first in range(len(pairs)):
            for second in range(first + 1, len(pairs)):
                pin_gap = pairs[first][0] - pairs[second][0]
                if abs(pin_gap) < STATION_PIN_GAP_UM * DBU:
                    continue
                checked += 1
                flop_gap = centre_y(pairs[first][1].getBBox()) - centre_y(pairs[second][1].getBBox())
                if pin_gap * flop_gap > 0:
                    ordered += 1
        share = ordered / checked if checked else 0.0
        unplaced = [flop for _, flop in pairs if flop.getPlacementStatus() not in ("PLACED", "FIXED", "FIRM")]
        record(bool(pairs) and not far and not unplaced, f"station {name} {run} beside",
               f"{len(pairs) - len(far)} of {len(pairs)} flops within {STATION_REACH_UM} um of the edge"
               + (f", beyond: {far[0]}" if far else "")
               + (f", {len(unplaced)} unplaced" if unplaced else ""))
        record(share >= STATION_ORDERED, f"station {name} {run} order",
               f"{ordered} of {checked} pin pairs {STATION_PIN_GAP_UM} um apart in order, "
               f"at least {STATION_ORDERED:.0%}")

# ============================================================ channels
crowded = []
for label, upper, lower in (("west", north_west, south_west), ("east", north_east, south_east)):
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        if (cell.xMax() > lower.xMin() and cell.xMin() < lower.xMax()
                and cell.yMax() > lower.yMax() and cell.yMin() < upper.yMin()):
            crowded.append(f"{inst.getName()} ({label})")
record(not crowded, "channels free of cells",
       f"{len(crowded)} cells" + (f": {' '.join(crowded[:4])}" if crowded else ""))

# ============================================================ routing layers
top_level = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
max_level = block.getMaxRoutingLayer()
record(0 < max_level <= top_level, "block routing layers",
       f"M{block.getMinRoutingLayer()} to M{max_level}, at most {SIGNAL_TOP_LAYER}")

high = [name for name, (shape, layer) in pins.items()
        if tech.findLayer(layer).getRoutingLevel() > top_level]
record(not high, "signal pin layers", f"at most {SIGNAL_TOP_LAYER}"
       + (f", above: {' '.join(high[:6])}" if high else ""))

engine_master = next(iter(engines.values())).getMaster()
engine_high = [mterm.getName() for mterm in engine_master.getMTerms()
               if mterm.getSigType() not in ("POWER", "GROUND")
               and any(shape.getTechLayer().getRoutingLevel() > top_level
                       for mpin in mterm.getMPins() for shape in mpin.getGeometry())]
record(not engine_high, "engine signal pin layers", f"at most {SIGNAL_TOP_LAYER}"
       + (f", above: {' '.join(engine_high[:6])}" if engine_high else ""))

signal_high = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                signal_high.append(net.getName())
record(not signal_high, "signal wires above the top layer",
       " ".join(sorted(set(signal_high))[:6]) or "none")

for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    if net is None:
        record(False, f"{supply} grid", "no net")
        continue
    layers = {shape.getTechLayer().getName()
              for swire in net.getSWires() for shape in swire.getWires()
              if not shape.isVia() and shape.getTechLayer() is not None}
    pin_layers = {shape.getTechLayer().getName()
                  for bterm in net.getBTerms() for bpin in bterm.getBPins()
                  for shape in bpin.getBoxes()}
    record(all(layer in layers for layer in SUPPLY_LAYERS) and pin_layers == {SUPPLY_PIN_LAYER},
           f"{supply} grid layers",
           f"straps on {' '.join(sorted(layers))}, pins on {' '.join(sorted(pin_layers)) or 'none'}")

# ============================================================ threshold voltage
flavours = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE":
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    if match:
        flavours[match.group(1)] += 1
logic = sum(flavours.values())
slvt = 100.0 * flavours["SL"] / logic if logic else 0.0
record(logic > 0 and slvt <= SLVT_MAX_PCT, "SLVT share of top cells",
       f"LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} of {logic} "
       f"({slvt:.1f}%), at most {SLVT_MAX_PCT:.0f}%")

# ============================================================ clock slew
# Clock-pin slew is held to a limit only where an SDC sets one
limits = []
missing = [name for name in sdc_files if not os.path.isfile(name)]
for name in sdc_files:
    if name in missing:
        continue
    for number, line in enumerate(open(name), 1):
        if re.match(r"\s*set_max_transition\b", line) and re.search(r"-clock_path|get_clocks|all_clocks", line):
            limits.append(f"{os.path.basename(name)}:{number}")
if missing or not sdc_files:
    record(False, "clock-pin slew", f"constraint files missing: {' '.join(missing) or 'none given'}")
elif limits and layout_stage != "final":
    print(f"N/A   {'clock-pin slew':<34} before the clock tree, limit at {', '.join(limits)}")
elif limits:
    # The limit is measured on the routed tree by scripts/clock_slew, at
    # every corner and mode.
    report = os.environ.get("CLOCK_SLEW_REPORT", "")
    verdicts = []
    if report and os.path.isfile(report):
        verdicts = [line.strip() for line in open(report) if line.startswith("clock_slew: ")]
    if not verdicts:
        record(False, "clock-pin slew", f"limit at {', '.join(limits)} has no measurement (CLOCK_SLEW_REPORT)")
    else:
        record(verdicts[-1].startswith("clock_slew: PASS"), "clock-pin slew", verdicts[-1][len("clock_slew: "):])
else:
    print(f"N/A   {'clock-pin slew':<34} no SDC of "
          f"{', '.join(os.path.basename(name) for name in sdc_files)} sets a clock-path max transition")

# ============================================================ routing
if layout_stage == "final":
    open_nets = []
    nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        nets += 1
        if net.getWire() is None:
            open_nets.append(net.getName())
    record(not open_nets, "signal nets routed",
           f"{nets - len(open_nets)} of {nets}" + (f", open: {' '.join(open_nets[:4])}" if open_nets else ""))

# ============================================================ verdict
print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
