#!/usr/bin/env python3
# ===========================================================================
# summary.py : baseline tables of one level from its final databases
# ===========================================================================
"""Joins the hold buffer list, the stage databases, the sign-off report and
the clock sessions of one level into the tables of its run record."""

import argparse
import json
import re
import sys
from pathlib import Path

CLASSES = ["scan", "link", "passthru", "sram", "other"]


def fail(message):
    print(f"baseline: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ------------------------------------------------------------ hold buffers
def read_holds(path):
    holds = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 6 or fields[2] not in CLASSES:
            fail(f"{path}:{number}: line not understood: {line}")
        holds[fields[0]] = fields[2]
    return holds


def read_names(path):
    names = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not re.fullmatch(r"hold\d+", line):
            fail(f"{path}:{number}: not a hold buffer name: {line}")
        names.add(line)
    return names


def read_repairs(path):
    """Margins of the hold repairs that a stage log shows, and its own count."""
    text = read_text(path)
    margins = sorted({float(value) for value in
                      re.findall(r"^repair_timing .*-hold_margin (\S+)", text, re.M)})
    tallies = re.findall(r"FLW-1410\] hold buffers in the database: (\d+)", text)
    tally = int(tallies[-1]) if tallies else None
    kept = "FLW-1303" in text
    return margins, tally, kept


def hold_table(level, holds, stages):
    """stages: list of (label, names, log) in flow order"""
    rows = []
    placed = set()
    before = 0
    for label, names_path, log_path in stages:
        names = read_names(names_path)
        margins, tally, kept = read_repairs(log_path)
        if tally is None and kept:
            tally = before
        if tally is None:
            fail(f"{log_path}: the stage logged no count of its hold buffers (FLW-1410)")
        if tally != len(names):
            fail(f"{log_path}: the stage logged {tally} hold buffers, its database holds {len(names)}")
        inserted = tally - before
        before = tally
        mine = {name for name in holds if name in names and name not in placed}
        placed |= mine
        counts = {cls: sum(1 for name in mine if holds[name] == cls) for cls in CLASSES}
        if margins:
            margin = ", ".join(f"{value:g} ps" for value in margins)
        elif kept:
            margin = "not run, no miss"
        elif inserted == 0 and not mine:
            margin = "no hold repair"
        else:
            fail(f"{log_path}: hold buffers inserted with no margin in the log")
        rows.append((label, counts, len(mine), inserted, margin))
    missing = set(holds) - placed
    if missing:
        fail(f"{len(missing)} hold buffers of the final database are in no stage database, "
             f"for example {sorted(missing)[0]}")

    lines = [f"Hold buffers of the {level} by class and by the stage that inserted them"]
    header = f"{'Stage':<16}{'Margin':<18}" + "".join(f"{cls:>9}" for cls in CLASSES) + \
        f"{'total':>9}{'logged':>9}"
    lines.append(header)
    totals = {cls: 0 for cls in CLASSES}
    for label, counts, total, inserted, margin in rows:
        for cls in CLASSES:
            totals[cls] += counts[cls]
        lines.append(f"{label:<16}{margin:<18}" + "".join(f"{counts[cls]:>9,}" for cls in CLASSES) +
                     f"{total:>9,}{inserted:>9,}")
    lines.append(f"{'final database':<34}" + "".join(f"{totals[cls]:>9,}" for cls in CLASSES) +
                 f"{len(holds):>9,}")
    lines.append("(logged: the change of the stage's own count of its database, which equals "
                 "the count read here; buffers that a later stage removed are not in the final database)")
    return lines


# ------------------------------------------------------------ power
def power_table(level, signoff, holds):
    report = json.loads(read_text(Path(signoff) / "report.json"))
    figures = report.get("figures", {})
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "pad_power_mw"]
    for key in needed:
        if key not in figures:
            fail(f"{signoff}/report.json has no figure {key}")

    clock_group = set()
    for line in read_text(Path(signoff) / "power" / "clocks.log").splitlines():
        match = re.match(r"GROUP clock (\S+)$", line)
        if match:
            clock_group.add(match.group(1))
    if not clock_group:
        fail(f"{signoff}/power/clocks.log names no clock-network instance")

    hold_comb = 0.0
    hold_clock = 0.0
    found = 0
    table = read_text(Path(signoff) / "power" / "instances.tsv").splitlines()
    if not table or table[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{signoff}/power/instances.tsv has no header")
    for number, line in enumerate(table[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{signoff}/power/instances.tsv:{number}: line not understood")
        name = fields[0]
        if name not in holds:
            continue
        found += 1
        watts = float(fields[5])
        if name in clock_group:
            hold_clock += watts
        else:
            hold_comb += watts
    if found != len(holds):
        fail(f"instances.tsv holds {found} of the {len(holds)} hold buffers")

    hold = (hold_comb + hold_clock) * 1e3
    rows = [
        ("clock network", figures["clock_power_mw"] - hold_clock * 1e3),
        ("registers", figures["sequential_power_mw"]),
        ("combinational logic", figures["combinational_power_mw"] - hold_comb * 1e3),
        ("hold buffers", hold),
        ("macros", figures["macro_power_mw"]),
    ]
    total = figures["power_mw"]
    lines = [f"Power of the {level} on the sign-off's workload activity (typical corner)"]
    lines.append(f"{'Group':<22}{'mW':>10}{'share':>9}")
    for label, value in rows:
        lines.append(f"{label:<22}{value:>10.2f}{100.0 * value / total:>8.1f}%")
    lines.append(f"{'total':<22}{total:>10.2f}")
    if abs(sum(value for _, value in rows) + figures["pad_power_mw"] - total) > 0.01:
        fail("the groups do not add up to the total")
    return lines, figures


# ------------------------------------------------------------ clock
def clock_table(level, paths):
    references = {}
    sinks = {}
    tree = None
    for path in paths:
        for line in read_text(path).splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "REFERENCE" and len(fields) == 6:
                references[(fields[2], fields[1])] = (float(fields[3]), float(fields[4]), fields[5])
            elif fields[0] == "SINKS" and len(fields) == 5:
                sinks[(fields[2], fields[1])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "TREE" and len(fields) == 5:
                tree = tuple(int(value) for value in fields[2:])
            elif fields[0] in ("REFERENCE", "SINKS", "TREE"):
                fail(f"{path}: line not understood: {line}")
    if not references or not sinks or tree is None:
        fail(f"the clock sessions of the {level} left no reference, sink or tree line")

    lines = [f"Clock latency of the {level} from its clock pin, rising edge, early/late (ps)"]
    lines.append(f"{'Clock':<8}{'Item':<28}{'SS':>16}{'FF':>16}")
    for clock in sorted({key[0] for key in sinks}):
        for label, table in (("reference register", references), ("over all sinks", sinks)):
            cells = []
            for corner in ("SS", "FF"):
                if (clock, corner) not in table:
                    fail(f"no {label} latency of {clock} at {corner}")
                early, late = table[(clock, corner)][:2]
                cells.append(f"{early:.1f}/{late:.1f}")
            lines.append(f"{clock:<8}{label:<28}{cells[0]:>16}{cells[1]:>16}")
    lines.append(f"Clock tree cells of this level: {tree[0]:,} buffers, {tree[1]:,} inverters, "
                 f"{tree[2]:,} clock gates")
    return lines


# ------------------------------------------------------------ timing and size
def size_table(level, figures, cells_path):
    cells = None
    for line in read_text(cells_path).splitlines():
        fields = line.split()
        if fields and fields[0] == "CELLS" and len(fields) == 5:
            cells = [int(value) for value in fields[1:]]
    if cells is None:
        fail(f"{cells_path} has no CELLS line")
    lines = [f"Slack, size and wire length of the {level}"]
    for mode in ("func", "shift"):
        keys = [f"setup_slack_{mode}_SS_ns", f"hold_slack_{mode}_SS_ns", f"hold_slack_{mode}_FF_ns"]
        for key in keys:
            if key not in figures:
                fail(f"report.json has no figure {key}")
        hold = min(figures[f"hold_slack_{mode}_SS_ns"], figures[f"hold_slack_{mode}_FF_ns"])
        lines.append(f"{mode:<6} setup at SS {1e3 * figures[keys[0]]:+.1f} ps, "
                     f"hold {1e3 * hold:+.1f} ps (worst of SS and FF)")
    for key in ("placed_cells", "cell_area_um2", "wire_length_um"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    total, lvt, rvt, slvt = cells
    lines.append(f"cells {figures['placed_cells']:,.0f}, cell area {figures['cell_area_um2']:,.1f} um2, "
                 f"wire length {figures['wire_length_um']:,.0f} um")
    lines.append(f"threshold LVT {lvt:,}, RVT {rvt:,}, SLVT {slvt:,} of {total:,} standard cells "
                 f"(SLVT {100.0 * slvt / total:.1f}%)")
    return lines, 100.0 * slvt / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--holds", required=True)
    parser.add_argument("--stage", action="append", default=[],
                        help="LABEL=NAMES_FILE:STAGE_LOG, in flow order")
    parser.add_argument("--final-cells", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-holds", type=int, required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    holds = read_holds(args.holds)
    stages = []
    for item in args.stage:
        match = re.fullmatch(r"([^=]+)=([^:]+):(.+)", item)
        if not match:
            fail(f"stage not understood: {item}")
        stages.append(match.groups())
    if not stages:
        fail("no stage given")

    lines = hold_table(args.level, holds, stages)
    power_lines, figures = power_table(args.level, args.signoff, holds)
    lines += [""] + power_lines
    lines += [""] + clock_table(args.level, args.clock)
    size_lines, slvt = size_table(args.level, figures, args.final_cells)
    lines += [""] + size_lines

    # ------------------------------------------------------------ bounds
    misses = []
    if len(holds) > args.max_holds:
        misses.append(f"{len(holds):,} hold buffers, above the bound of {args.max_holds:,}")
    if slvt > args.max_slvt_pct:
        misses.append(f"SLVT {slvt:.1f}% of cells, above the bound of {args.max_slvt_pct:g}%")
    lines += ["", f"Bounds: at most {args.max_holds:,} hold buffers and {args.max_slvt_pct:g}% SLVT"]
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if misses:
        for miss in misses:
            print(f"baseline: FAIL: {args.level}: {miss}")
        sys.exit(1)
    print(f"BASELINE PASS {args.level}")


if __name__ == "__main__":
    main()
