#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_nets.py           Total wire R and C of every SPEF net
# ----------------------------------------------------------------------------
"""Reads a SPEF file and returns, for each net, its total capacitance in fF
(grounded plus coupling) and its summed resistance in ohm. A line that fits
no known section is an error."""

import re
import sys

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read(path):
    cap_scale = res_scale = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = key
            elif key == "*D_NET":
                name = words[1]
                name = unescape(names.get(name, name))
                net = nets.setdefault(name, [0.0, 0.0, 0])
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {key} outside a net")
                section = key
            elif key == "*END":
                net = None
                section = None
            elif key.startswith("*") and section is None:
                continue
            elif section == "*NAME_MAP":
                names[key] = words[1]
            elif section in ("*PORTS", "*CONN", "*POWER_NETS", "*GROUND_NETS"):
                continue
            elif section == "*CAP" and len(words) in (3, 4):
                net[0] += float(words[-1]) * cap_scale
            elif section == "*RES" and len(words) == 4:
                net[1] += float(words[3]) * res_scale
                net[2] += 1
            else:
                raise SpefError(f"{path}:{number}: unparsed line: {line.strip()}")
    if cap_scale is None or res_scale is None:
        raise SpefError(f"{path}: no C_UNIT or R_UNIT")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets


if __name__ == "__main__":
    for net, (cap, res, count) in sorted(read(sys.argv[1]).items()):
        print(f"{net} {cap:.5f} {res:.3f} {count}")
