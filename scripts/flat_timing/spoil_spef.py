#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spoil_spef.py          Copy of a SPEF with one net's resistance raised
# ----------------------------------------------------------------------------
# spoil_spef.py INPUT OUTPUT NET OHMS

import sys

source, target, net, ohms = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

with open(source) as handle:
    lines = handle.readlines()

# The net may go by its own name or by a *NAME_MAP index
names = {net}
for line in lines:
    if line.startswith("*D_NET"):
        break
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
        names.add(fields[0])

inside = False
section = None
changed = 0
for index, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        inside = fields[1] in names
        section = None
    elif inside and line.startswith("*END"):
        inside = False
    elif inside and line.startswith("*"):
        section = fields[0]
    elif inside and section == "*RES" and len(fields) == 4:
        lines[index] = f"{fields[0]} {fields[1]} {fields[2]} {ohms:g}\n"
        changed += 1

if not changed:
    sys.exit(f"spoil_spef: no resistor of net {net} in {source}")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"spoil_spef: {changed} resistors of {net} set to {ohms:g} ohm in {target}")
