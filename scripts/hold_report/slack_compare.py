#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_compare.py       Estimated against extracted slack per endpoint
# ----------------------------------------------------------------------------
"""slack_compare.py EXTRACTED.slack ESTIMATE.slack...

Reads the slack files of rc_compare.tcl and prints, for each estimate, the
loss (estimated minus extracted slack, positive where extraction is worse)
of every endpoint, and of the endpoints near a miss: hold slack under 30 ps
at FF, setup slack under 60 ps at SS."""

import sys

import numpy

NEAR = {("FF", "min"): 30.0, ("SS", "max"): 60.0}


def load(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 7:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            key = tuple(words[:3])
            slack = float(words[3])
            if key not in slacks or slack < slacks[key]:
                slacks[key] = slack
    if not slacks:
        raise SystemExit(f"{path}: no endpoints")
    return slacks


def summary(label, loss):
    p95, p99, p999 = numpy.percentile(loss, [95, 99, 99.9])
    over = " ".join(f">{m}:{int((loss > m).sum())}" for m in (6, 8, 10, 12, 14))
    return (f"  {label:24} {len(loss):6d} {loss.mean():+7.2f} {loss.std():6.2f} {p95:+7.2f} "
            f"{p99:+7.2f} {p999:+7.2f} {loss.max():+7.2f}   {over}")


def main():
    extracted = load(sys.argv[1])
    print(f"  {'check':24} {'ends':>6} {'mean':>7} {'sd':>6} {'p95':>7} {'p99':>7} {'p99.9':>7} {'max':>7}")
    for path in sys.argv[2:]:
        estimate = load(path)
        print(path)
        for corner, check in (("FF", "min"), ("SS", "min"), ("FF", "max"), ("SS", "max")):
            keys = [k for k in estimate if k[:2] == (corner, check) and k in extracted]
            keys = [k for k in keys if abs(estimate[k]) < 1e5 and abs(extracted[k]) < 1e5]
            loss = numpy.array([estimate[k] - extracted[k] for k in keys])
            print(summary(f"{corner} {check} all", loss))
            if (corner, check) in NEAR:
                near = numpy.array([estimate[k] - extracted[k] for k in keys if estimate[k] < NEAR[corner, check]])
                print(summary(f"{corner} {check} < {NEAR[corner, check]:.0f} ps", near))


if __name__ == "__main__":
    main()
