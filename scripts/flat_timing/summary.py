#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py             Verdict of the flat tile timing sessions
# ----------------------------------------------------------------------------
# summary.py OUT MODE:CORNER...

import json
import os
import sys

LINKS = ("0-1", "1-2", "2-3", "3-0")
DIRECTIONS = ("v2c", "c2v")
HOPS = (1, 2, 3, 4)
HOP_NAMES = {
    1: "engine output to sender station",
    2: "sender station to coupling",
    3: "coupling to receiver station",
    4: "receiver station to engine input",
}
SEGMENTS = ("in", "1-2", "2-3", "out")
SEGMENT_NAMES = {
    "in": "tx_in to stage 1",
    "1-2": "stage 1 to stage 2",
    "2-3": "stage 2 to stage 3",
    "out": "stage 3 to tx_out",
}
ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")

out = sys.argv[1]
sessions = [session.split(":") for session in sys.argv[2:]]
report = os.environ.get("FLAT_ENGINE_REPORT", "")

passed = 0
failed = 0


def verdict(good, label, detail):
    global passed, failed
    if good:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if good else 'FAIL'}  {label:<44} {detail}")


def ps(value):
    return "none" if value is None else f"{value:+.1f} ps"


# ============================================================ engine sign-off
engine_figures = {}
if report and os.path.isfile(report):
    try:
        engine_figures = json.load(open(report))["figures"]
        verdict(True, "engine sign-off report", report)
    except (ValueError, KeyError) as error:
        verdict(False, "engine sign-off report", f"{report} unreadable: {error}")
else:
    verdict(False, "engine sign-off report", f"{report or 'none given'} missing")

# ============================================================ sessions
for mode, corner in sessions:
    tag = f"{mode}/{corner}"
    folder = os.path.join(out, f"{mode}_{corner}")
    items = {}
    errors = []
    annotation = None
    bits = {}
    done = False
    path = os.path.join(folder, "items.tsv")
    lines = open(path).read().splitlines() if os.path.isfile(path) else []
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "item":
                name, check, slack, reached, expected, start, end, estimate = fields[1:9]
                items[(name, check)] = {
                    "slack": float(slack) if slack else None,
                    "reached": int(reached),
                    "expected": int(expected),
                    "start": start,
                    "end": end,
                    "estimate": estimate == "1",
                }
            elif kind == "error":
                errors.append(" ".join(fields[1:]))
            elif kind == "annotation":
                annotation = (int(fields[1]), int(fields[2]), int(fields[3]))
            elif kind in ("link_bits", "pass_bits"):
                bits[kind] = int(fields[1])
            elif kind == "done":
                done = True
            elif kind not in ("session", "input", "leaves", "stop", "reference"):
                errors.append(f"unparsed line: {line}")
        except (ValueError, IndexError):
            errors.append(f"unparsed line: {line}")

    if mode == "func":
        for kind in ("link_bits", "pass_bits"):
            if bits.get(kind, 0) <= 0:
                errors.append(f"no {kind.replace('_', ' ')} found")

    code = open(os.path.join(folder, "rc")).read().strip() if os.path.isfile(os.path.join(folder, "rc")) else "none"
    run_good = code == "0" and done and not errors
    detail = f"sta exit {code}" + ("" if done else ", session did not finish")
    verdict(run_good, f"{tag} session", detail + "".join(f"; {error}" for error in errors))

    if annotation is None:
        verdict(False, f"{tag} parasitics annotated", "no annotation report")
    else:
        verdict(annotation[:2] == (0, 0), f"{tag} parasitics annotated",
                f"{annotation[0]} unannotated and {annotation[1]} partially annotated drivers with loads, "
                f"{annotation[2]} drivers without a load left out")

    checks = ("setup", "hold") if corner == "SS" else ("hold",)

    def figures(name):
        """Slack of each check, worst path and reach; the item passes when all meet."""
        good = True
        parts = []
        for check in checks:
            found = items.get((name, check))
            if found is None:
                good = False
                parts.append(f"{check} no result")
                continue
            slack = found["slack"]
            if slack is None or slack < 0:
                good = False
            if found["expected"] and found["reached"] != found["expected"]:
                good = False
                parts.append(f"{check} reached {found['reached']} of {found['expected']} endpoints")
            note = " (estimate)" if found["estimate"] else ""
            parts.append(f"{check} {ps(slack)}{note} {found['start']} -> {found['end']}")
        return good, "; ".join(parts)

    # ======================================================== whole design
    good, detail = figures("design")
    verdict(good, f"{tag} whole design", detail)

    # ======================================================== engines
    for engine in ENGINES:
        good, detail = figures(f"engine/{engine}")
        own = engine_figures.get(f"hold_slack_{mode}_{corner}_ns")
        found = items.get((f"engine/{engine}", "hold"))
        if own is not None and found and found["slack"] is not None:
            detail += (f"; engine sign-off hold {own * 1000:+.1f} ps (ports included), "
                       f"flat {found['slack'] - own * 1000:+.1f} ps from it")
        verdict(good, f"{tag} inside {engine}", detail)

    if mode != "func":
        continue

    # ======================================================== links
    for link in LINKS:
        for direction in DIRECTIONS:
            whole = True
            for hop in HOPS:
                good, detail = figures(f"link/{direction}/{link}/hop{hop}")
                whole = whole and good
                verdict(good, f"{tag} {direction} {link} hop {hop}", f"{HOP_NAMES[hop]}; {detail}")
            verdict(whole, f"{tag} {direction} {link} in four cycles",
                    "four register hops of one cycle each" if whole else "a hop misses its cycle")

    # ======================================================== pass-through
    for segment in SEGMENTS:
        good, detail = figures(f"pass/{segment}")
        budget = ", 400 ps port budget" if segment in ("in", "out") else ""
        verdict(good, f"{tag} pass-through {segment}", f"{SEGMENT_NAMES[segment]}{budget}; {detail}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
