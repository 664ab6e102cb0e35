# ----------------------------------------------------------------------------
# layout.py              Spine crossings read from the routed databases
# ----------------------------------------------------------------------------
# openroad -python -exit scripts/bus_plan/layout.py TILE_DB ENGINE_DB OUT_JSON

import json
import os
import re
import sys

import odb

tile_path, engine_path, out_path = sys.argv[1:4]

problems = []


def problem(text):
    problems.append(text)
    print(f"ERROR  {text}")


def finish():
    with open(out_path, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    print(f"layout: {len(problems)} problems")
    sys.exit(1 if problems else 0)


result = {"tile_db": tile_path, "engine_db": engine_path, "problems": problems}


def load(path):
    if not os.path.isfile(path):
        problem(f"database missing: {path}")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        problem(f"database has no block: {path}")
        return None
    return database.getChip().getBlock()


tile = load(tile_path)
engine = load(engine_path)
if tile is None or engine is None:
    finish()

DBU = tile.getDbUnitsPerMicron()
ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
LINKS = ("0-1", "1-2", "2-3", "3-0")
LINK_BITS = 49
PASS_BITS = 512

REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE")


def um(value):
    return round(value / DBU, 3)


def clean(name):
    return name.replace("\\", "")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def bit_of(name):
    """Bit index of a bus member, None for a single-bit signal."""
    found = re.search(r"\[(\d+)\](\$[^/]*)?$", clean(name))
    return int(found.group(1)) if found else None


def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "engine"
    name = master.getName()
    if REGISTER.match(name):
        return "register"
    if REPEATER.match(name):
        return "repeater"
    if TIE.match(name):
        return "tie"
    return "logic"


# ============================================================ engine outlines
engine_inst = {}
for name in ENGINES:
    inst = tile.findInst(name)
    if inst is None:
        problem(f"engine instance {name} missing from the tile")
        continue
    engine_inst[name] = inst
if len(engine_inst) != len(ENGINES):
    finish()

outline = {name: inst.getBBox() for name, inst in engine_inst.items()}
west_x = max(outline["u_engine0"].xMax(), outline["u_engine1"].xMax())
east_x = min(outline["u_engine2"].xMin(), outline["u_engine3"].xMin())
west_gap = (outline["u_engine1"].yMax(), outline["u_engine0"].yMin())
east_gap = (outline["u_engine2"].yMax(), outline["u_engine3"].yMin())
die = tile.getDieArea()
result["die"] = [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())]
result["engines"] = {name: {"orient": str(inst.getOrient()), "master": inst.getMaster().getName(),
                            "box": [um(outline[name].xMin()), um(outline[name].yMin()),
                                    um(outline[name].xMax()), um(outline[name].yMax())]}
                     for name, inst in engine_inst.items()}
result["spine"] = [um(west_x), um(east_x)]
result["channels"] = {"west": [um(west_gap[0]), um(west_gap[1])], "east": [um(east_gap[0]), um(east_gap[1])]}


def region(x, y):
    if west_x <= x <= east_x:
        return "spine"
    for name, box in outline.items():
        if box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax():
            return "inside an engine"
    gap = west_gap if x < west_x else east_gap
    if gap[0] <= y <= gap[1]:
        return "west channel" if x < west_x else "east channel"
    return "die edge"


# ============================================================ engine placement
# Engine coordinates are turned into tile coordinates by the instance's
# orientation. The engine die starts at the origin.
engine_die = engine.getDieArea()
if engine_die.xMin() != 0 or engine_die.yMin() != 0:
    problem("engine die does not start at the origin")
engine_width = engine_die.xMax()
engine_height = engine_die.yMax()


def to_tile(name, x, y):
    inst = engine_inst[name]
    box = outline[name]
    orient = str(inst.getOrient())
    if orient in ("R180", "MY"):
        x = engine_width - x
    if orient in ("R180", "MX"):
        y = engine_height - y
    if orient not in ("R0", "MX", "R180", "MY"):
        problem(f"{name} orientation {orient} not handled")
    return box.xMin() + x, box.yMin() + y


def engine_register(port):
    """Register behind an engine port, through the engine's port buffers."""
    bterm = engine.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    net = bterm.getNet()
    for _ in range(12):
        if bterm.getIoType() == "INPUT":
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            registers = [iterm.getInst() for iterm in sinks if kind(iterm.getInst()) == "register"]
            if registers:
                return registers[0]
            # A synchronous reset is a gate in front of the register
            if len(sinks) != 1 or kind(sinks[0].getInst()) not in ("repeater", "logic"):
                return None
            net = output_iterms(sinks[0].getInst())[0].getNet()
        else:
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return None
            if kind(drivers[0]) == "register":
                return drivers[0]
            if kind(drivers[0]) != "repeater":
                return None
            inputs = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
    return None


def engine_station(name, ports):
    """Position of the engine's own registers behind the ports, in tile coordinates."""
    points = []
    registers = []
    for port in ports:
        register = engine_register(port)
        if register is None:
            continue
        registers.append(clean(register.getName()))
        points.append(to_tile(name, *centre(register.getBBox())) + (bit_of(port),))
    return registers, points


# ============================================================ wires
layer_names = [layer.getName() for layer in tile.getTech().getLayers() if layer.getType() == "ROUTING"]
wire_cache = {}


def shapes(net):
    """Wire segments and vias of a net as boxes, from its routed wire."""
    found = []
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                             odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                last = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None and layer is not None and tuple(point) != last:
                    half = layer.getWidth() // 2
                    found.append((False, layer.getName(),
                                  min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                  max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                last = tuple(point)
            elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
                top, bottom = via.getTopLayer(), via.getBottomLayer()
                if last is not None:
                    half = max(top.getWidth(), bottom.getWidth()) // 2
                    found.append((True, via.getName(), last[0] - half, last[1] - half,
                                  last[0] + half, last[1] + half))
                if layer is not None:
                    layer = bottom if layer.getName() == top.getName() else top
            operation = decoder.next()
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            found.append((box.isVia(), layer.getName() if layer is not None else "",
                          box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def wiring(net):
    """Wire length of a net by layer and by region, centre lines in dbu."""
    key = net.getName()
    if key in wire_cache:
        return wire_cache[key]
    layers = {}
    regions = {}
    box = None
    for via, layer, x0, y0, x1, y1 in shapes(net):
        if via:
            continue
        length = abs((x1 - x0) - (y1 - y0))
        layers[layer] = layers.get(layer, 0) + length
        place = region((x0 + x1) / 2, (y0 + y1) / 2)
        regions[place] = regions.get(place, 0) + length
        box = [x0, y0, x1, y1] if box is None else [min(box[0], x0), min(box[1], y0),
                                                    max(box[2], x1), max(box[3], y1)]
    wire_cache[key] = (layers, regions, box)
    return wire_cache[key]


# ============================================================ tracing
def cone(sources, is_target, depth_limit=16):
    """Nets and cells on the paths from source nets to target pins.

    A path runs through combinational cells only and ends at a target pin,
    so registers, engines and ports that are not targets end it unused.
    """
    memo = {}
    useful_cells = {}
    targets = set()

    def walk(net, depth):
        key = net.getName()
        if key in memo:
            return memo[key]
        memo[key] = False
        if depth > depth_limit:
            return False
        reached = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_target(iterm):
                targets.add(clean(iterm.getInst().getName()) + "/" + iterm.getMTerm().getName())
                reached = True
                continue
            inst = iterm.getInst()
            if kind(inst) in ("repeater", "logic"):
                below = False
                for out in output_iterms(inst):
                    below = walk(out.getNet(), depth + 1) or below
                if below:
                    useful_cells[inst.getName()] = inst
                    reached = True
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and is_target(bterm):
                targets.add(bterm.getName())
                reached = True
        memo[key] = reached
        return reached

    for net in sources:
        if net is not None:
            walk(net, 0)
    used = set(name for name, good in memo.items() if good)
    nets = [tile.findNet(name) for name in used]
    return nets, list(useful_cells.values()), targets


def fanin(net, depth_limit=16):
    """Nets and combinational cells behind a net, up to registers, engines and ports."""
    nets = {}
    cells = {}
    sources = set()
    pending = [(net, 0)]
    while pending:
        current, depth = pending.pop()
        if current is None or current.getName() in nets or depth > depth_limit:
            continue
        nets[current.getName()] = current
        for bterm in current.getBTerms():
            if bterm.getIoType() == "INPUT":
                sources.add(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if kind(inst) in ("repeater", "logic"):
                cells[inst.getName()] = inst
                for inner in inst.getITerms():
                    if inner.isInputSignal() and inner.getNet() is not None:
                        pending.append((inner.getNet(), depth + 1))
            else:
                sources.add(clean(inst.getName()) + "/" + iterm.getMTerm().getName())
    return list(nets.values()), list(cells.values()), sources


def summary(nets, cells):
    layers = {}
    regions = {}
    box = None
    for net in nets:
        by_layer, by_region, net_box = wiring(net)
        for key, value in by_layer.items():
            layers[key] = layers.get(key, 0) + value
        for key, value in by_region.items():
            regions[key] = regions.get(key, 0) + value
        if net_box:
            box = net_box if box is None else [min(box[0], net_box[0]), min(box[1], net_box[1]),
                                               max(box[2], net_box[2]), max(box[3], net_box[3])]
    repeaters = {}
    logic = 0
    for inst in cells:
        if kind(inst) == "repeater":
            master = inst.getMaster().getName()
            repeaters[master] = repeaters.get(master, 0) + 1
        else:
            logic += 1
    return {
        "nets": len(nets),
        "layers": {key: um(value) for key, value in layers.items()},
        "regions": {key: um(value) for key, value in regions.items()},
        "box": [um(value) for value in box] if box else None,
        "repeaters": repeaters,
        "logic": logic,
    }


def register_group(pattern):
    """Tile registers whose name matches, with their bit and centre."""
    found = []
    expression = re.compile(pattern)
    for inst in tile.getInsts():
        name = clean(inst.getName())
        if expression.match(name) and kind(inst) == "register":
            found.append(inst)
    return found


def placement(points):
    """Extent of a station and the order of its bits from north to south."""
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    data = sorted((point[2], point[1]) for point in points if point[2] is not None)
    order = None
    if len(data) > 2:
        # Rank correlation of bit index against height
        ranks = {bit: rank for rank, (bit, _) in enumerate(sorted(data))}
        by_height = sorted(data, key=lambda item: item[1])
        height_rank = {bit: rank for rank, (bit, _) in enumerate(by_height)}
        count = len(data)
        squares = sum((ranks[bit] - height_rank[bit]) ** 2 for bit, _ in data)
        order = round(1 - 6 * squares / (count * (count * count - 1)), 3)
    return {"x": [um(min(xs)), um(max(xs))], "y": [um(min(ys)), um(max(ys))],
            "count": len(points), "order": order}


def flop_points(insts):
    return [centre(inst.getBBox()) + (bit_of(clean(inst.getName())),) for inst in insts]


def pin_points(name, prefix):
    inst = engine_inst[name]
    points = []
    for iterm in inst.getITerms():
        port = iterm.getMTerm().getName()
        if port.startswith(prefix) and iterm.getNet() is not None:
            points.append(centre(iterm.getBBox()) + (bit_of(port),))
    return points


def pins_of(name, prefixes):
    return [iterm for iterm in engine_inst[name].getITerms()
            if iterm.getMTerm().getName().startswith(prefixes) and iterm.getNet() is not None]


def engine_ports(prefixes):
    return [bterm.getName() for bterm in engine.getBTerms() if bterm.getName().startswith(prefixes)]


def data_pin(insts):
    names = set(inst.getName() for inst in insts)
    return lambda iterm: (not isinstance(iterm, odb.dbBTerm) and iterm.getInst().getName() in names
                          and iterm.getMTerm().getName() == "D")


def output_nets(insts):
    return [iterm.getNet() for inst in insts for iterm in output_iterms(inst)]


def station(label, points, names=None):
    entry = {"stop": label, "place": placement(points)}
    if names is not None:
        entry["instances"] = names
    return entry


def hop(owner, label, sources, is_target, expected):
    nets, cells, targets = cone(sources, is_target)
    entry = summary(nets, cells)
    entry["hop"] = label
    entry["reached"] = len(targets)
    entry["expected"] = expected
    if expected and len(targets) != expected:
        problem(f"{owner} hop {label}: reached {len(targets)} of {expected} endpoints")
    return entry


def common_prefix(names):
    if not names:
        return ""
    stems = sorted(set(re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name)) for name in names))
    return ", ".join(stems[:4]) + (" ..." if len(stems) > 4 else "")


links = []

# ============================================================ coupling links
for index, link in enumerate(LINKS):
    older = ENGINES[index]
    newer = ENGINES[(index + 1) % 4]
    for direction, sender, receiver in (("v2c", older, newer), ("c2v", newer, older)):
        base = rf"^u_coupling\.g_link\[{index}\]\.u_{direction}"
        groups = {}
        for stop in ("send", "couple", "receive"):
            groups[stop] = register_group(rf"{base}_{stop}\.out_(data\[\d+\]|valid)\$")
            if len(groups[stop]) != LINK_BITS + 1:
                problem(f"{direction} {link} {stop} station has {len(groups[stop])} of {LINK_BITS + 1} flops")
        out_registers, out_points = engine_station(sender, engine_ports((f"{direction}_out_",)))
        in_registers, in_points = engine_station(receiver, engine_ports((f"{direction}_in_",)))
        for label, registers in (("output", out_registers), ("input", in_registers)):
            if len(registers) != LINK_BITS + 1:
                problem(f"{direction} {link} engine {label} register has {len(registers)} of {LINK_BITS + 1} flops")
        sender_pins = pins_of(sender, (f"{direction}_out_",))
        receiver_pin = (lambda name, prefix: lambda iterm: (not isinstance(iterm, odb.dbBTerm)
                        and iterm.getInst().getName() == name
                        and iterm.getMTerm().getName().startswith(prefix)))(receiver, f"{direction}_in_")
        stops = [
            station(f"{sender} output register", out_points, [common_prefix(out_registers)]),
            station(f"{sender} pins", pin_points(sender, f"{direction}_out_")),
            station("sender station", flop_points(groups["send"]), [common_prefix([clean(i.getName()) for i in groups["send"]])]),
            station("coupling register", flop_points(groups["couple"]), [common_prefix([clean(i.getName()) for i in groups["couple"]])]),
            station("receiver station", flop_points(groups["receive"]), [common_prefix([clean(i.getName()) for i in groups["receive"]])]),
            station(f"{receiver} pins", pin_points(receiver, f"{direction}_in_")),
            station(f"{receiver} input register", in_points, [common_prefix(in_registers)]),
        ]
        hops = [
            hop(f"{direction} {link}", "1", [iterm.getNet() for iterm in sender_pins], data_pin(groups["send"]), LINK_BITS + 1),
            hop(f"{direction} {link}", "2", output_nets(groups["send"]), data_pin(groups["couple"]), LINK_BITS + 1),
            hop(f"{direction} {link}", "3", output_nets(groups["couple"]), data_pin(groups["receive"]), LINK_BITS + 1),
            hop(f"{direction} {link}", "4", output_nets(groups["receive"]), receiver_pin, LINK_BITS + 1),
        ]
        links.append({"name": f"{direction} {link}", "group": "link", "sender": sender,
                      "receiver": receiver, "stops": stops, "hops": hops})

# ============================================================ feed, control, decisions
def driver_of(iterm):
    """First cell behind an engine input pin that is not a repeater, and the repeaters before it."""
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return None
        if net.getBTerms():
            return ("port", net.getBTerms()[0].getName())
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if kind(inst) != "repeater":
            return (kind(inst), inst)
        net = [item for item in inst.getITerms() if item.isInputSignal()][0].getNet()
    return None


for number, name in enumerate(ENGINES):
    # Channel feed and window control: spine registers to engine inputs
    for group, prefixes in (("feed", ("feed_",)), ("ctl", ("ctl_",))):
        pins = pins_of(name, prefixes)
        registers = {}
        tied = []
        for iterm in pins:
            found = driver_of(iterm)
            if found is None:
                problem(f"{name}/{iterm.getMTerm().getName()} has no single driver")
            elif found[0] == "register":
                registers[found[1].getName()] = found[1]
            elif found[0] == "tie":
                tied.append(iterm.getMTerm().getName())
            else:
                problem(f"{name}/{iterm.getMTerm().getName()} driven by {found[0]} {found[1] if found[0] == 'port' else clean(found[1].getName())}")
        live = len(pins) - len(tied)
        target = (lambda inst_name, prefix: lambda iterm: (not isinstance(iterm, odb.dbBTerm)
                  and iterm.getInst().getName() == inst_name
                  and iterm.getMTerm().getName().startswith(prefix)))(name, prefixes)
        in_registers, in_points = engine_station(name, engine_ports(prefixes))
        spine_registers = list(registers.values())
        stops = [
            station("spine register", flop_points(spine_registers),
                    [common_prefix([clean(inst.getName()) for inst in spine_registers])]),
            station(f"{name} pins", pin_points(name, prefixes)),
            station(f"{name} input register", in_points, [common_prefix(in_registers)]),
        ]
        hops = [hop(f"{group} {number}", "1", output_nets(spine_registers), target, live)]
        if len(in_registers) != len(pins):
            problem(f"{group} {number}: {len(in_registers)} engine registers for {len(pins)} pins")
        links.append({"name": f"{group} {number}", "group": group, "receiver": name, "stops": stops,
                      "hops": hops, "pins": len(pins), "tied": len(tied),
                      "shared_nets": sorted(set(clean(iterm.getNet().getName()) for iterm in pins
                                                if sum(1 for other in iterm.getNet().getITerms()
                                                       if other.getInst().getMaster().isBlock()) > 1))})

    # Decisions: engine outputs to the decision stations
    pins = pins_of(name, ("hd_",))
    stations = register_group(r"^u_hd\.station_(valid|index|symbol)_q\[\d+\]\$")
    unread = [iterm.getMTerm().getName() for iterm in pins
              if not any(item.isInputSignal() for item in iterm.getNet().getITerms())
              and not iterm.getNet().getBTerms()]
    nets, cells, targets = cone([iterm.getNet() for iterm in pins], data_pin(stations))
    reached = sorted(set(target.split("/")[0] for target in targets))
    mine = [inst for inst in stations if clean(inst.getName()) in reached]
    out_registers, out_points = engine_station(name, engine_ports(("hd_",)))
    entry = summary(nets, cells)
    entry.update({"hop": "1", "reached": len(targets), "expected": len(pins) - len(unread)})
    if len(targets) != len(pins) - len(unread):
        problem(f"hd {number}: reached {len(targets)} stations for {len(pins) - len(unread)} read pins")
    links.append({"name": f"hd {number}", "group": "hd", "sender": name, "pins": len(pins), "unread": unread,
                  "stops": [station(f"{name} output register", out_points, [common_prefix(out_registers)]),
                            station(f"{name} pins", pin_points(name, "hd_")),
                            station("decision station", flop_points(mine), [common_prefix(reached)])],
                  "hops": [entry]})

# ============================================================ AHB-Lite
ahb_inputs = [bterm for bterm in tile.getBTerms()
              if re.match(r"^(ahb_|hresetn$)", bterm.getName()) and bterm.getIoType() == "INPUT"]
ahb_outputs = [bterm for bterm in tile.getBTerms()
               if re.match(r"^ahb_", bterm.getName()) and bterm.getIoType() == "OUTPUT"]
if not ahb_inputs or not ahb_outputs:
    problem("AHB-Lite ports missing")


def any_register_input(iterm):
    return (not isinstance(iterm, odb.dbBTerm) and kind(iterm.getInst()) == "register"
            and iterm.getMTerm().getSigType() != "CLOCK")


def port_points(bterms):
    return [centre(bterm.getBBox()) + (None,) for bterm in bterms]


nets, cells, targets = cone([bterm.getNet() for bterm in ahb_inputs], any_register_input)
captured = sorted(set(target.split("/")[0] for target in targets))
entry_in = summary(nets, cells)
entry_in.update({"hop": "in", "reached": len(captured), "expected": 0})
out_nets, out_cells, launched = {}, {}, set()
for bterm in ahb_outputs:
    nets, cells, sources = fanin(bterm.getNet())
    out_nets.update((net.getName(), net) for net in nets)
    out_cells.update((inst.getName(), inst) for inst in cells)
    launched.update(source for source in sources if "/" in source)
entry_out = summary(list(out_nets.values()), list(out_cells.values()))
entry_out.update({"hop": "out", "reached": len(launched), "expected": 0})
if not captured or not launched:
    problem("AHB-Lite path has no registers")
captured_insts = [inst for inst in tile.getInsts() if clean(inst.getName()) in set(captured)]
launched_names = set(source.split("/")[0] for source in launched)
launched_insts = [inst for inst in tile.getInsts() if clean(inst.getName()) in launched_names]
links.append({"name": "ahb", "group": "ahb",
              "stops": [station("ports", port_points(ahb_inputs + ahb_outputs)),
                        station("capturing registers", flop_points(captured_insts), [common_prefix(captured)]),
                        station("launching registers", flop_points(launched_insts),
                                [common_prefix(sorted(launched_names))])],
              "hops": [entry_in, entry_out]})

# ============================================================ scan chains
def scan_end(iterm):
    if isinstance(iterm, odb.dbBTerm):
        return False
    inst = iterm.getInst()
    return inst.getMaster().isBlock() or kind(inst) == "register"


for chain in range(20):
    port_in = tile.findBTerm(f"scan_in[{chain}]")
    port_out = tile.findBTerm(f"scan_out[{chain}]")
    if port_in is None or port_out is None:
        problem(f"scan chain {chain} ports missing")
        continue
    entry_in = hop(f"scan {chain}", "in", [port_in.getNet()], scan_end, 1)
    nets, cells, sources = fanin(port_out.getNet())
    entry_out = summary(nets, cells)
    first = next(iter(cone([port_in.getNet()], scan_end)[2]), "")
    last = sorted(source for source in sources if "/" in source)
    entry_out.update({"hop": "out", "reached": len(last), "expected": 1})
    if len(last) != 1:
        problem(f"scan_out[{chain}] has {len(last)} drivers behind its repeaters")
    links.append({"name": f"scan {chain}", "group": "scan", "first": first, "last": last[0] if last else "",
                  "stops": [station("scan_in port", port_points([port_in])),
                            station("scan_out port", port_points([port_out]))],
                  "hops": [entry_in, entry_out]})

# ============================================================ pass-through bus
stages = [register_group(rf"^u_passthru\.{stem}\[\d+\]\$") for stem in ("stage1_q", "stage2_q", "tx_out")]
for number, flops in enumerate(stages, 1):
    bits = sorted(bit_of(clean(inst.getName())) for inst in flops)
    if bits != list(range(PASS_BITS)):
        missing = sorted(set(range(PASS_BITS)) - set(bits))
        problem(f"pass-through stage {number} has {len(flops)} of {PASS_BITS} flops"
                + (f", missing bit {missing[0]}" if missing else ""))
tx_in = [tile.findBTerm(f"tx_in[{bit}]") for bit in range(PASS_BITS)]
tx_out_names = set(f"tx_out[{bit}]" for bit in range(PASS_BITS))
if None in tx_in:
    problem("tx_in ports missing")
    tx_in = [bterm for bterm in tx_in if bterm is not None]
pass_hops = [
    hop("pass-through", "in", [bterm.getNet() for bterm in tx_in], data_pin(stages[0]), PASS_BITS),
    hop("pass-through", "1-2", output_nets(stages[0]), data_pin(stages[1]), PASS_BITS),
    hop("pass-through", "2-3", output_nets(stages[1]), data_pin(stages[2]), PASS_BITS),
    hop("pass-through", "out", output_nets(stages[2]),
        lambda item: isinstance(item, odb.dbBTerm) and item.getName() in tx_out_names, PASS_BITS),
]
port_x = {bit_of(bterm.getName()): centre(bterm.getBBox())[0] for bterm in tx_in}
pass_stops = [station("tx_in ports", [centre(b.getBBox()) + (bit_of(b.getName()),) for b in tx_in])]
for number, flops in enumerate(stages, 1):
    entry = station(f"stage {number}", flop_points(flops))
    offsets = [abs(centre(inst.getBBox())[0] - port_x.get(bit_of(clean(inst.getName())), 0)) for inst in flops]
    entry["offset"] = um(max(offsets)) if offsets else None
    pass_stops.append(entry)
links.append({"name": "pass", "group": "pass", "stops": pass_stops, "hops": pass_hops})

result["links"] = links

# ============================================================ wires inside the engines
# A tile net may touch an engine outline only where it lands on that
# engine's pins. Supply nets are left out, because the M8 and M9 straps
# cross the engines by design.
inside = {"nets": 0, "at_pins": 0, "elsewhere": 0, "examples": []}
checked = 0
for net in tile.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    checked += 1
    pins = {}
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            pins.setdefault(iterm.getInst().getName(), []).append(iterm.getBBox())
    touched = False
    for via, layer, x0, y0, x1, y1 in shapes(net):
        for name, box in outline.items():
            left, bottom = max(x0, box.xMin()), max(y0, box.yMin())
            right, top = min(x1, box.xMax()), min(y1, box.yMax())
            if left >= right or bottom >= top:
                continue
            touched = True
            if any(pin.xMin() <= left and right <= pin.xMax() and pin.yMin() <= bottom and top <= pin.yMax()
                   for pin in pins.get(name, [])):
                inside["at_pins"] += 1
            else:
                inside["elsewhere"] += 1
                if len(inside["examples"]) < 1000:
                    inside["examples"].append(f"{clean(net.getName())} {layer} in {name} at "
                                              f"({um(left)}, {um(bottom)}) to ({um(right)}, {um(top)})")
    if touched:
        inside["nets"] += 1
inside["checked"] = checked
if checked == 0:
    problem("no tile nets to check")
result["inside_engines"] = inside

# The engine abstract blocks routing only over its core, so the tile may
# route in the band between the core and the outline. The engine's own
# wires in that band would then be missed by the tile's checks.
master = engine_inst["u_engine0"].getMaster()
blocked = None
for obstruction in master.getObstructions():
    layer = obstruction.getTechLayer()
    if layer is None or layer.getType() != "ROUTING":
        continue
    box = [obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax()]
    blocked = box if blocked is None else [min(blocked[0], box[0]), min(blocked[1], box[1]),
                                           max(blocked[2], box[2]), max(blocked[3], box[3])]
if blocked is None:
    problem("engine abstract has no routing obstruction")
else:
    inside["abstract_band"] = {"west": um(blocked[0]), "south": um(blocked[1]),
                               "east": um(master.getWidth() - blocked[2]),
                               "north": um(master.getHeight() - blocked[3])}
    band_wires = 0
    for net in engine.getNets():
        for via, layer, x0, y0, x1, y1 in shapes(net):
            if x0 < blocked[0] or y0 < blocked[1] or y1 > blocked[3]:
                band_wires += 1
    inside["engine_band_shapes"] = band_wires

# Logical feed-through: no net may join an engine output to another engine's input
through = []
for net in tile.getNets():
    blocks = [(iterm.getInst().getName(), iterm.getIoType()) for iterm in net.getITerms()
              if iterm.getInst().getMaster().isBlock()]
    if any(io == "OUTPUT" for _, io in blocks) and any(io == "INPUT" for _, io in blocks):
        through.append(clean(net.getName()))
result["engine_to_engine_nets"] = through

result["layers"] = layer_names
finish()
