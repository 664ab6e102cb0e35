# ----------------------------------------------------------------------------
# cones.py               New registers and their input cones
# ----------------------------------------------------------------------------
# openroad -python cones.py PATCHED_SYNTH_ODB RELEASED_SYNTH_ODB OUT_JSON

import json
import re
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


patched = load(sys.argv[1])
released = load(sys.argv[2])

released_registers = {inst.getName() for inst in released.getInsts() if inst.getMaster().isSequential()}
new_registers = [inst for inst in patched.getInsts()
                 if inst.getMaster().isSequential() and inst.getName() not in released_registers]
new_names = {inst.getName() for inst in new_registers}
if not new_registers:
    fail("the patched netlist has no register that the release lacks")

# ------------------------------------------------------------------ naming
net_names = {}
gates = {}


def new_net(net):
    name = net.getName()
    if name not in net_names:
        net_names[name] = f"eco_net_{len(net_names)}"
    return net_names[name]


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) > 1:
        fail(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0] if drivers else None


# ------------------------------------------------------------------ cone walk
# A reference is where a new pin connects in the routed database: a new
# net, a pin of a released register, an input port or a constant.
def reference(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ["port", bterm.getName()]
    source = driver(net)
    if source is None:
        fail(f"net {net.getName()} has no driver")
    inst = source.getInst()
    master = inst.getMaster().getName()
    pin = source.getMTerm().getName()
    if master.startswith("TIEHI"):
        return ["const", 1]
    if master.startswith("TIELO"):
        return ["const", 0]
    if inst.getMaster().isSequential():
        if inst.getName() in new_names:
            return ["new", new_net(net)]
        return ["register", inst.getName(), pin]
    copy_gate(inst)
    return ["new", new_net(net)]


def copy_gate(inst):
    name = inst.getName()
    if name in gates:
        return
    number = len(gates)
    gates[name] = None
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            pins[pin] = ["new", new_net(net)]
        else:
            pins[pin] = reference(net)
    gates[name] = {"name": f"eco_cell_{number}",
                   "master": inst.getMaster().getName(),
                   "pins": pins}


# ------------------------------------------------------------------ registers
registers = []
for inst in sorted(new_registers, key=lambda inst: inst.getName()):
    master = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)", master)
    if not match:
        fail(f"new register {inst.getName()} is a {master}, which has no scan twin")
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins[iterm.getMTerm().getName()] = net
    registers.append({"name": inst.getName(),
                      "master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}",
                      "clock": pins["CLK"].getName(),
                      "d": reference(pins["D"]),
                      "qn": new_net(pins["QN"]) if "QN" in pins else None})

result = {"registers": registers,
          "gates": [gate for gate in gates.values()]}
with open(sys.argv[3], "w") as stream:
    json.dump(result, stream, indent=1)
print(f"cones: {len(registers)} new registers, {len(gates)} gates in their input cones")
