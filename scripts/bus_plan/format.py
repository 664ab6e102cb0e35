#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# format.py              Bus plan tables and verdict from layout and timing
# ----------------------------------------------------------------------------
# format.py LAYOUT_JSON TIMING_DIR FLAT_DIR|none DOC TILE_RUN ENGINE_RUN SESSIONS...

import hashlib
import json
import os
import re
import sys

layout_path, timing_dir, flat_dir, doc_path, tile_run, engine_run = sys.argv[1:7]
sessions = [tuple(session.split(":")) for session in sys.argv[7:]]
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

errors = []
verdicts = []


def error(text):
    errors.append(text)
    print(f"ERROR  {text}")


def verdict(good, label, detail):
    verdicts.append(good)
    print(f"{'PASS' if good else 'FAIL'}  {label:<44} {detail}")


# ============================================================ layout
if not os.path.isfile(layout_path):
    error(f"layout data missing: {layout_path}")
    sys.exit(2)
try:
    layout = json.load(open(layout_path))
    links = {link["name"]: link for link in layout["links"]}
except (ValueError, KeyError) as problem:
    error(f"layout data unreadable: {problem}")
    sys.exit(2)
for problem in layout.get("problems", []):
    error(f"layout: {problem}")

LINKS = ("0-1", "1-2", "2-3", "3-0")
EXPECTED = [f"{direction} {link}" for link in LINKS for direction in ("v2c", "c2v")] \
    + [f"{group} {number}" for number in range(4) for group in ("feed", "ctl", "hd")] \
    + ["ahb", "pass"] + [f"scan {chain}" for chain in range(20)]
for name in EXPECTED:
    if name not in links:
        error(f"layout data has no entry for {name}")

# ============================================================ timing
ITEM_FIELDS = 9


def read_items(path, kinds):
    """Items of one session file, and the other records it holds."""
    items = {}
    records = {}
    if not os.path.isfile(path):
        error(f"timing output missing: {path}")
        return items, records
    for line in open(path).read().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "item":
                if len(fields) != ITEM_FIELDS:
                    raise ValueError("field count")
                name, check, slack, reached, expected, start, end, estimate = fields[1:9]
                items[(name, check)] = {
                    "slack": float(slack) if slack else None,
                    "reached": int(reached), "expected": int(expected),
                    "start": start, "end": end, "estimate": estimate == "1",
                }
            elif fields[0] == "error":
                error(f"{path}: {' '.join(fields[1:])}")
            elif fields[0] in kinds:
                records.setdefault(fields[0], []).append(fields[1:])
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError):
            error(f"{path}: unparsed line: {line}")
    if "done" not in records:
        error(f"{path}: session did not finish")
    return items, records


OWN_KINDS = ("session", "input", "annotation", "link_bits", "pass_bits", "done")
timing = {}
inputs = {}
for mode, corner in sessions:
    folder = os.path.join(timing_dir, f"{mode}_{corner}")
    items, records = read_items(os.path.join(folder, "hops.tsv"), OWN_KINDS)
    timing[(mode, corner)] = items
    for record in records.get("input", []):
        if record[0] != "liberty":
            inputs.setdefault(record[0], set()).add(record[1])
    annotation = records.get("annotation")
    if not annotation:
        error(f"{mode}/{corner}: no annotation record")
    else:
        loaded, unannotated, partial = (int(value) for value in annotation[0])
        verdict(loaded == 0 and partial == 0, f"{mode}/{corner} parasitics annotated",
                f"{loaded} loaded drivers unannotated, {partial} partially annotated, "
                f"{unannotated - loaded} drivers without a load")

if errors:
    sys.exit(2)

# ============================================================ flat timing run
digests = {}


def digest(path):
    if path not in digests:
        if not os.path.isfile(path):
            digests[path] = f"missing {path}"
        else:
            hasher = hashlib.sha256()
            with open(path, "rb") as source:
                for block in iter(lambda: source.read(1 << 22), b""):
                    hasher.update(block)
            digests[path] = hasher.hexdigest()
    return digests[path]


flat = {}
if flat_dir != "none":
    for mode, corner in sessions:
        path = os.path.join(flat_dir, f"{mode}_{corner}", "items.tsv")
        items, records = read_items(path, ("session", "input", "leaves", "annotation", "link_bits",
                                           "pass_bits", "stop", "reference", "done"))
        flat[(mode, corner)] = items
        for record in records.get("input", []):
            if record[0] in inputs and record[1] not in inputs[record[0]]:
                # A copy of the same file under another name is fine, a different file is not
                if digest(record[1]) not in set(digest(own) for own in inputs[record[0]]):
                    error(f"flat timing run {path} read another {record[0]}: {record[1]}")
    if errors:
        sys.exit(2)

# ============================================================ figures
SIDES = [(mode, corner, check) for mode, corner in sessions for check in ("setup", "hold")]


def figure(mode, corner, name, check):
    found = timing.get((mode, corner), {}).get((name, check))
    return found


def ps(value):
    return "none" if value is None else f"{value:+.1f}"


def item_good(name):
    good = True
    for mode, corner, check in SIDES:
        found = figure(mode, corner, name, check)
        if found is None or found["slack"] is None or found["slack"] < 0:
            good = False
        elif found["expected"] and found["reached"] != found["expected"]:
            good = False
    return good


def row_of(name):
    cells = []
    for mode, corner, check in SIDES:
        found = figure(mode, corner, name, check)
        if found is None:
            cells.append("none")
        else:
            mark = "*" if found["estimate"] else ""
            cells.append(ps(found["slack"]) + mark)
    return cells


def bare(name):
    """Instance name without the register suffix of synthesis."""
    return re.sub(r"\$[^/ ,;]*", "", name)


def worst_text(name):
    worst = None
    untimed = []
    for mode, corner, check in SIDES:
        found = figure(mode, corner, name, check)
        if found is None or found["slack"] is None:
            untimed.append(f"{mode} {corner} {check}")
        elif worst is None or found["slack"] < worst[0]:
            worst = (found["slack"], f"{mode} {corner} {check}")
    text = f"worst {worst[0]:+.1f} ps ({worst[1]})" if worst else "no figure"
    return text + (f"; no path in {', '.join(untimed)}" if untimed else "")


def short(cell):
    return re.sub(r"_ASAP7_75t_", "_", cell)


def cells_text(repeaters):
    if not repeaters:
        return "none"
    return ", ".join(f"{count} {short(cell)}" for cell, count in sorted(repeaters.items(), key=lambda item: -item[1]))


def span(values):
    if values is None:
        return ""
    low, high = values
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def order(value):
    if value is None:
        return ""
    if value <= -0.9:
        return "north"
    if value >= 0.9:
        return "south"
    return f"mixed ({value:+.2f})"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def layer_cells(hop):
    return [f"{hop['layers'].get(layer, 0):.1f}" if hop["layers"].get(layer) else "" for layer in LAYERS] \
        + [f"{sum(hop['layers'].values()):.1f}"]


def region_text(hop):
    return ", ".join(f"{place} {length:.1f}" for place, length in
                     sorted(hop["regions"].items(), key=lambda item: -item[1]))


def instance_text(stop):
    return "; ".join(stop.get("instances", [])) or ""


def shown(path):
    """Path from the repository root, as the document prints it."""
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    # A run made in another clone names that clone's files, so such a path is
    # shown by its longest tail that exists in this one.
    parts = full.split(os.sep)
    for start in range(1, len(parts)):
        tail = os.path.join(*parts[start:])
        if os.path.exists(os.path.join(ROOT, tail)):
            return tail
    return path


generated = {}
stamp = (f"Generated by ``make bus-plan`` from the tile of run {tile_run} and the engine of "
         f"run {engine_run} (output ``{shown(os.path.dirname(os.path.normpath(timing_dir)))}``).")

# ============================================================ engines and spine
rows = []
for name, engine in sorted(layout["engines"].items()):
    box = engine["box"]
    rows.append([f"``{name}``", engine["orient"], f"{box[0]:.3f} to {box[2]:.3f}", f"{box[1]:.3f} to {box[3]:.3f}"])
rows.append(["spine", "", f"{layout['spine'][0]:.3f} to {layout['spine'][1]:.3f}", ""])
for side in ("west", "east"):
    gap = layout["channels"][side]
    rows.append([f"{side} channel", "", "", f"{gap[0]:.3f} to {gap[1]:.3f}"])
generated["outlines"] = table(["Region", "Orientation", "x (um)", "y (um)"], rows)

# ============================================================ link stations
rows = []
reversal = []
for link in LINKS:
    for direction in ("v2c", "c2v"):
        entry = links[f"{direction} {link}"]
        orders = []
        for stop in entry["stops"]:
            place = stop["place"] or {}
            rows.append([f"{direction} {link}", stop["stop"], bare(instance_text(stop)),
                         span(place.get("x")), span(place.get("y")), order(place.get("order"))])
            orders.append(order(place.get("order")))
        reversal.append((f"{direction} {link}", orders))
generated["link_stations"] = table(["Link", "Stop", "Instances", "x (um)", "y (um)", "Bit 0"], rows)

rows = []
for name, orders in reversal:
    send, couple, receive = orders[2], orders[3], orders[4]
    if send == receive:
        taken = "none needed"
    elif couple == send:
        taken = "hop 3"
    elif couple == receive:
        taken = "hop 2"
    else:
        taken = "hops 2 and 3"
    rows.append([name, orders[1], send, orders[3], receive, orders[5], taken])
    if orders[1] != orders[2] or orders[4] != orders[5]:
        verdict(False, f"{name} stations in pin order", f"pins {orders[1]}, {orders[5]}; stations {send}, {receive}")
    else:
        verdict(True, f"{name} stations in pin order", f"sender bit 0 {send}, receiver bit 0 {receive}")
generated["reversal"] = table(["Link", "Sender pins", "Sender station", "Coupling", "Receiver station",
                               "Receiver pins", "Reversal"], rows)

# ============================================================ link hops
rows = []
for link in LINKS:
    for direction in ("v2c", "c2v"):
        entry = links[f"{direction} {link}"]
        for hop in entry["hops"]:
            rows.append([f"{direction} {link}", hop["hop"], str(sum(hop["repeaters"].values())),
                         cells_text(hop["repeaters"]), str(hop["logic"])] + layer_cells(hop)[1:])
generated["link_hops"] = table(["Link", "Hop", "Repeaters", "Cells", "Logic"] + list(LAYERS[1:]) + ["Total"], rows)

rows = []
for link in LINKS:
    for direction in ("v2c", "c2v"):
        entry = links[f"{direction} {link}"]
        for hop in entry["hops"]:
            box = hop["box"] or [0, 0, 0, 0]
            rows.append([f"{direction} {link}", hop["hop"], f"{hop['reached']} of {hop['expected']}",
                         f"{box[0]:.1f} to {box[2]:.1f}", f"{box[1]:.1f} to {box[3]:.1f}", region_text(hop)])
            verdict(hop["reached"] == hop["expected"], f"{direction} {link} hop {hop['hop']} connected",
                    f"{hop['reached']} of {hop['expected']} bits")
generated["link_paths"] = table(["Link", "Hop", "Bits", "Wires x (um)", "Wires y (um)", "Wire by region (um)"], rows)

# ============================================================ feed, control, decisions
rows = []
hop_rows = []
for group, title in (("feed", "feed"), ("ctl", "ctl"), ("hd", "hd")):
    for number in range(4):
        entry = links[f"{group} {number}"]
        for stop in entry["stops"]:
            place = stop["place"] or {}
            rows.append([f"{title}_* {number}", stop["stop"], bare(instance_text(stop)),
                         str(place.get("count", 0)), span(place.get("x")), span(place.get("y"))])
        hop = entry["hops"][0]
        if group == "feed":
            note = f"{entry['pins']} pins, {entry['tied']} tied low"
        elif group == "ctl":
            note = f"{entry['pins']} pins, shared nets {len(entry['shared_nets'])}"
        else:
            note = f"{entry['pins']} pins, {len(entry['unread'])} unread"
        hop_rows.append([f"{title}_* {number}", note, f"{hop['reached']}", str(sum(hop["repeaters"].values())),
                         cells_text(hop["repeaters"]), str(hop["logic"])] + layer_cells(hop)[1:] + [region_text(hop)])
        verdict(hop["reached"] == hop["expected"], f"{title} {number} connected",
                f"{hop['reached']} of {hop['expected']} live bits")
generated["side_stations"] = table(["Link", "Stop", "Instances", "Flops", "x (um)", "y (um)"], rows)
generated["side_hops"] = table(["Link", "Pins", "Bits", "Repeaters", "Cells", "Logic"] + list(LAYERS[1:])
                               + ["Total", "Wire by region (um)"], hop_rows)

# ============================================================ AHB-Lite
entry = links["ahb"]
rows = []
for stop in entry["stops"]:
    place = stop["place"] or {}
    rows.append([stop["stop"], bare(instance_text(stop)), str(place.get("count", 0)),
                 span(place.get("x")), span(place.get("y"))])
generated["ahb_stations"] = table(["Stop", "Instances", "Count", "x (um)", "y (um)"], rows)
rows = []
for hop in entry["hops"]:
    rows.append([{"in": "ports to registers", "out": "registers to ports"}[hop["hop"]], str(hop["reached"]),
                 str(sum(hop["repeaters"].values())), cells_text(hop["repeaters"]), str(hop["logic"])]
                + layer_cells(hop)[1:] + [region_text(hop)])
generated["ahb_hops"] = table(["Direction", "Registers", "Repeaters", "Cells", "Logic"] + list(LAYERS[1:])
                              + ["Total", "Wire by region (um)"], rows)

# ============================================================ scan chains
rows = []
for chain in range(20):
    entry = links[f"scan {chain}"]
    ports = [stop["place"] for stop in entry["stops"]]
    hop_in, hop_out = entry["hops"]
    first = bare(entry["first"])
    last = bare(entry["last"])
    rows.append([str(chain), f"{ports[0]['x'][0]:.1f}, {ports[0]['y'][0]:.1f}", first,
                 f"{sum(hop_in['repeaters'].values())} ({cells_text(hop_in['repeaters'])})",
                 f"{sum(hop_in['layers'].values()):.1f}",
                 last, f"{sum(hop_out['repeaters'].values())} ({cells_text(hop_out['repeaters'])})",
                 f"{sum(hop_out['layers'].values()):.1f}"])
    verdict(hop_in["reached"] == 1 and hop_out["reached"] == 1, f"scan {chain} connected",
            f"{first} and {last}")
generated["scan"] = table(["Chain", "scan_in at (um)", "First stop", "Repeaters in", "Wire in (um)",
                           "Last stop", "Repeaters out", "Wire out (um)"], rows)

# ============================================================ pass-through
entry = links["pass"]
rows = []
for stop in entry["stops"]:
    place = stop["place"]
    offset = stop.get("offset")
    rows.append([stop["stop"], str(place["count"]), span(place["x"]), span(place["y"]),
                 "" if offset is None else f"{offset:.2f}"])
generated["pass_stations"] = table(["Stop", "Bits", "x (um)", "y (um)", "Largest x offset (um)"], rows)
rows = []
for hop in entry["hops"]:
    rows.append([hop["hop"], f"{hop['reached']} of {hop['expected']}", str(sum(hop["repeaters"].values())),
                 cells_text(hop["repeaters"]), str(hop["logic"])] + layer_cells(hop)[1:])
    verdict(hop["reached"] == hop["expected"], f"pass-through {hop['hop']} connected",
            f"{hop['reached']} of {hop['expected']} bits")
generated["pass_hops"] = table(["Segment", "Bits", "Repeaters", "Cells", "Logic"] + list(LAYERS[1:]) + ["Total"], rows)

# ============================================================ engine outlines
inside = layout["inside_engines"]
through = layout["engine_to_engine_nets"]
rows = [
    ["tile nets checked (supplies excluded)", str(inside["checked"])],
    ["nets with a shape inside an engine outline", str(inside["nets"])],
    ["shapes inside an outline, on the net's own engine pin", str(inside["at_pins"])],
    ["shapes inside an outline, away from any pin", str(inside["elsewhere"])],
    ["nets joining an engine output to an engine input", str(len(through))],
]
generated["outline_check"] = table(["Item", "Count"], rows)
offending = {}
for example in inside["examples"]:
    found = re.match(r"(\S+) (\S+) in (\S+) at \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)", example)
    if not found:
        error(f"layout example unparsed: {example}")
        continue
    net, layer, engine, x0, y0, x1, y1 = found.groups()
    box = layout["engines"][engine]["box"]
    depth = min(float(x1) - box[0], box[2] - float(x0), float(y1) - box[1], box[3] - float(y0))
    key = (net, engine)
    old = offending.get(key, (set(), 0.0, 0.0))
    offending[key] = (old[0] | {layer}, max(old[1], depth), old[2] + max(float(x1) - float(x0), float(y1) - float(y0)))
rows = [[f"``{net}``", engine, ", ".join(sorted(layers)), f"{depth:.3f}", f"{length:.1f}"]
        for (net, engine), (layers, depth, length) in sorted(offending.items())]
generated["outline_misses"] = table(["Net", "Engine", "Layers", "Depth (um)", "Length (um)"], rows) if rows \
    else ["No tile wire lies inside an engine outline away from that engine's pins."]
verdict(inside["elsewhere"] == 0, "no tile wire inside an engine outline",
        f"{inside['at_pins']} shapes at pins, {inside['elsewhere']} elsewhere in {len(offending)} nets")
verdict(not through, "no net from an engine output to an engine input", f"{len(through)} nets")

# ============================================================ timing tables
MODE_HEADER = []
for mode, corner, check in SIDES:
    MODE_HEADER.append(f"{mode} {corner} {check}")
rows = []
for link in LINKS:
    for direction in ("v2c", "c2v"):
        whole = True
        for hop in (1, 2, 3, 4):
            name = f"link/{direction}/{link}/hop{hop}"
            rows.append([f"{direction} {link}", str(hop)] + row_of(name))
            whole = item_good(name) and whole
        verdict(whole, f"{direction} {link} in four cycles",
                "every hop meets setup and hold in every session" if whole else "a hop misses")
generated["link_timing"] = table(["Link", "Hop"] + MODE_HEADER, rows)

rows = []
for group in ("feed", "ctl", "hd"):
    for number in range(4):
        name = f"{group}/{number}/hop1"
        rows.append([f"{group}_* {number}"] + row_of(name))
        verdict(item_good(name), f"{group} {number} in one cycle", worst_text(name))
for direction in ("in", "out"):
    name = f"ahb/{direction}"
    rows.append([f"AHB-Lite {direction}"] + row_of(name))
    verdict(item_good(name), f"AHB-Lite {direction}", worst_text(name))
generated["side_timing"] = table(["Link"] + MODE_HEADER, rows)

rows = []
for chain in range(20):
    for end in ("in", "out"):
        name = f"scan/{chain}/{end}"
        rows.append([str(chain), f"scan_{end}"] + row_of(name))
        verdict(item_good(name), f"scan {chain} {end}", worst_text(name))
generated["scan_timing"] = table(["Chain", "Port"] + MODE_HEADER, rows)

rows = []
for segment in ("in", "1-2", "2-3", "out"):
    name = f"pass/{segment}"
    rows.append([segment] + row_of(name))
    verdict(item_good(name), f"pass-through {segment}",
            ("400 ps port budget, " if segment in ("in", "out") else "") + worst_text(name))
generated["pass_timing"] = table(["Segment"] + MODE_HEADER, rows)

# ============================================================ worst paths
rows = []
for name, label in ([(f"link/{d}/{l}/hop{h}", f"{d} {l} hop {h}") for l in LINKS for d in ("v2c", "c2v") for h in (1, 2, 3, 4)]
                    + [(f"{g}/{n}/hop1", f"{g}_* {n}") for g in ("feed", "ctl", "hd") for n in range(4)]
                    + [("ahb/in", "AHB-Lite in"), ("ahb/out", "AHB-Lite out")]
                    + [(f"pass/{s}", f"pass-through {s}") for s in ("in", "1-2", "2-3", "out")]
                    + [(f"scan/{c}/{e}", f"scan {c} {e}") for c in range(20) for e in ("in", "out")]):
    worst = None
    untimed = []
    for mode, corner, check in SIDES:
        found = figure(mode, corner, name, check)
        if found is None or found["slack"] is None:
            untimed.append(f"{mode} {corner} {check}")
        elif worst is None or found["slack"] < worst[0]:
            worst = (found["slack"], f"{mode} {corner} {check}", found["start"], found["end"])
    if worst and worst[0] < 0:
        rows.append([label, worst[1], f"{worst[0]:+.1f}", f"``{worst[2]}``", f"``{worst[3]}``"])
    if untimed:
        sessions_text = sorted(set(" ".join(side.split()[:2]) for side in untimed))
        rows.append([label, ", ".join(sessions_text), "no path", "", ""])
generated["misses"] = table(["Item", "Session", "Slack (ps)", "Start", "End"], rows) if rows \
    else ["Every item meets setup and hold in every session."]

# ============================================================ agreement with the flat timing run
if flat:
    rows = []
    compared = 0
    largest = 0.0
    for (mode, corner), items in sorted(flat.items()):
        for (name, check), found in sorted(items.items()):
            if not (name.startswith("link/") or name.startswith("pass/")):
                continue
            own = figure(mode, corner, name, check)
            if own is None or own["slack"] is None or found["slack"] is None:
                error(f"flat timing item {mode}/{corner} {name} {check} has no counterpart")
                continue
            compared += 1
            difference = abs(own["slack"] - found["slack"])
            largest = max(largest, difference)
    verdict(compared > 0 and largest <= 0.05, "agreement with the flat timing run",
            f"{compared} link and pass-through figures compared, largest difference {largest:.1f} ps")
    generated["agreement"] = [f"The flat timing run in ``{shown(flat_dir)}`` times {compared} of the figures above "
                              f"(link hops and pass-through segments in mode func). The largest difference "
                              f"between its figures and these is {largest:.1f} ps."]
else:
    generated["agreement"] = ["No flat timing run was given, so no figure was compared with one."]

inputs_rows = [[kind, ", ".join(f"``{path}``" for path in sorted(shown(path) for path in paths))]
               for kind, paths in sorted(inputs.items())]
inputs_rows.insert(0, ["tile database", f"``{shown(layout['tile_db'])}``"])
inputs_rows.insert(1, ["engine database", f"``{shown(layout['engine_db'])}``"])
generated["inputs"] = table(["Input", "File"], inputs_rows)

if errors:
    sys.exit(2)

# ============================================================ document
if not os.path.isfile(doc_path):
    print(f"ERROR  document missing: {doc_path}")
    sys.exit(2)
text = open(doc_path).read()
for key, lines in generated.items():
    pattern = re.compile(rf"(\.\. generated {re.escape(key)}\n)(.*?)(\.\. end generated {re.escape(key)}\n)", re.S)
    if not pattern.search(text):
        print(f"ERROR  document has no block for {key}")
        sys.exit(2)
    body = "\n".join([stamp, ""] + lines) + "\n\n"
    text = pattern.sub(lambda found: found.group(1) + "\n" + body + found.group(3), text)
open(doc_path, "w").write(text)

passed = verdicts.count(True)
failed = verdicts.count(False)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
