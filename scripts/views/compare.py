#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py             Hand-off SDC slack against the sign-off's
# ----------------------------------------------------------------------------
"""compare.py CHECK_DIR LEVEL=SIGNOFF_DIR ... [--only LEVEL/MODE/CORNER ...]

Compares every endpoint's setup and hold slack of the hand-off check with
the sign-off's timing of the same database, session by session.
"""

import os
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODES = ("func", "shift")
# The sign-off writes ns with six digits, the check ps with four
TOLERANCE_PS = 0.01


def read(path, scale):
    """Worst slack per (side, endpoint), overall worst, errors and facts."""
    slacks, worst, errors, facts = {}, {}, [], {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                side, value, end = fields[1], fields[-3], fields[-2]
                start = fields[-1]
                port = fields[-4] == "1" or "/" not in start
                key = (side, end)
                value = float(value) * scale
                if key not in slacks or value < slacks[key][0]:
                    slacks[key] = (value, port)
            elif kind == "worst":
                worst[fields[1]] = float(fields[2]) * scale
            elif kind == "error":
                errors.append(" ".join(fields[1:]))
            elif kind in ("unannotated", "done"):
                facts[kind] = fields[1:] if len(fields) > 1 else True
    return slacks, worst, errors, facts


def session(level, mode, corner, check_dir, signoff_dir):
    name = f"{level}/{mode}/{corner}"
    ours_path = os.path.join(check_dir, f"{level}_{mode}_{corner}.tsv")
    theirs_path = os.path.join(signoff_dir, "timing", mode, CORNERS[corner], "sta.tsv")
    for path in (ours_path, theirs_path):
        if not os.path.isfile(path):
            return False, f"FAIL  {name:22s} missing {path}"
    ours, our_worst, errors, facts = read(ours_path, 1.0)
    theirs, their_worst, _, _ = read(theirs_path, 1000.0)
    if errors:
        return False, f"FAIL  {name:22s} " + "; ".join(errors)
    if "done" not in facts or set(our_worst) != {"max", "min"} or set(their_worst) != {"max", "min"}:
        return False, f"FAIL  {name:22s} a report is incomplete"

    only_ours = [key for key in ours if key not in theirs]
    only_theirs = [key for key in theirs if key not in ours]
    common = [key for key in ours if key in theirs]
    apart = max((abs(ours[key][0] - theirs[key][0]) for key in common), default=0.0)
    ports = [key for key in common if theirs[key][1]]
    port_apart = max((abs(ours[key][0] - theirs[key][0]) for key in ports), default=0.0)
    worst_apart = max(abs(our_worst[side] - their_worst[side]) for side in ("max", "min"))

    passed = not only_ours and not only_theirs and apart <= TOLERANCE_PS and worst_apart <= TOLERANCE_PS
    text = (f"{'PASS' if passed else 'FAIL'}  {name:22s} "
            f"setup {our_worst['max']:+9.2f} ps (sign-off {their_worst['max']:+9.2f}), "
            f"hold {our_worst['min']:+7.2f} ps (sign-off {their_worst['min']:+7.2f}), "
            f"{len(common)} endpoints, {len(ports)} on port paths, "
            f"largest difference {apart:.3f} ps ({port_apart:.3f} on port paths)")
    if only_ours or only_theirs:
        text += f", {len(only_ours)} endpoints only here, {len(only_theirs)} only in the sign-off"
    return passed, text


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 2
    check_dir = sys.argv[1]
    arguments = sys.argv[2:]
    only = []
    if "--only" in arguments:
        only = arguments[arguments.index("--only") + 1:]
        arguments = arguments[:arguments.index("--only")]
    failed = 0
    total = 0
    for argument in arguments:
        level, signoff_dir = argument.split("=", 1)
        for mode in MODES:
            for corner in CORNERS:
                if only and f"{level}/{mode}/{corner}" not in only:
                    continue
                passed, text = session(level, mode, corner, check_dir, signoff_dir)
                print(text)
                total += 1
                failed += not passed
    print(f"views-check: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
