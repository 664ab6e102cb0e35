#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py : trace scan chains through a placed netlist
# ===========================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

DIRECTION = re.compile(r"^\s*(input|output|inout)\b(?:\s*\[(\d+):(\d+)\])?\s*([^;]+);")
INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")


def fail(message):
    print(f"trace_chains: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- cell models
def read_output_pins(paths):
    outputs = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = DIRECTION.match(line)
                if module and match and match.group(1) == "output":
                    for name in match.group(4).split(","):
                        outputs[module].add(name.strip())
    return outputs


# ---------------------------------------------------------------- netlist
def statements(path):
    """Yield the netlist's statements, each joined onto one line."""
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            text.append(stripped)
            if stripped.endswith(";") or stripped == "endmodule":
                yield " ".join(text)
                text = []
    if text:
        fail(f"unterminated statement at the end of {path}: {text[0][:80]}")


def parse_pins(body):
    """Split '.A(net), .Y(net)' into a dict, keeping escaped names whole."""
    pins = {}
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            break
        open_paren = body.find("(", start)
        name = body[start + 1:open_paren].strip()
        position = open_paren + 1
        depth = 1
        value = []
        while depth:
            if position >= len(body):
                fail(f"unbalanced pin list near .{name}")
            char = body[position]
            if char == "\\":
                end = body.find(" ", position)
                value.append(body[position:end + 1])
                position = end + 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            value.append(char)
            position += 1
        pins[name] = "".join(value).strip()
        index = position + 1
    return pins


def read_netlist(path, outputs):
    ports = {}
    cells = {}
    aliases = {}
    top = None
    for statement in statements(path):
        if statement.startswith("module "):
            if top is not None:
                fail("the netlist holds more than one module")
            top = statement.split()[1].split("(")[0]
            continue
        if statement == "endmodule":
            continue
        match = DIRECTION.match(statement)
        if match:
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(int(lsb), int(msb) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("wire "):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE_HEAD.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement[:100]}")
        master, name = match.group(1), match.group(2).strip()
        if master not in outputs:
            fail(f"no cell model for {master} ({name})")
        body = statement[match.end():]
        cells[name] = (master, parse_pins(body))

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return top, ports, cells, aliases, drivers


# ---------------------------------------------------------------- tracing
def trace(chain, ports, cells, aliases, drivers):
    """Return the flops of one chain from scan_in to scan_out and its inversions."""
    net = f"scan_out[{chain}]"
    if ports.get(net) != "output":
        fail(f"the netlist has no output {net}")
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        if ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                fail(f"chain {chain} starts at {net}")
            break
        if net not in drivers:
            fail(f"chain {chain} reaches net {net}, which nothing drives")
        name, pin = drivers[net]
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain} reaches {master} {name} through pin {pin}")
    flops.reverse()
    return flops, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs")
    parser.add_argument("order")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    outputs = read_output_pins(arguments.models)
    top, ports, cells, aliases, drivers = read_netlist(arguments.netlist, outputs)
    chains = sorted(int(re.search(r"\[(\d+)\]", p).group(1)) for p in ports if p.startswith("scan_in["))
    if not chains or chains != list(range(len(chains))):
        fail("the netlist has no scan_in bus")

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    on_chain = {}
    plusargs = []
    print(f"{top}: {len(cells)} cells, {len(scan_flops)} scan flops, {len(chains)} chains")
    print("chain  flops  inverters  scan_out")
    with open(arguments.order, "w") as order:
        for chain in chains:
            flops, inversions = trace(chain, ports, cells, aliases, drivers)
            for name in flops:
                if name in on_chain:
                    fail(f"{name} is on chains {on_chain[name]} and {chain}")
                on_chain[name] = chain
                order.write(f"{chain} {name}\n")
            invert = inversions % 2
            print(f"{chain:<6} {len(flops):<6} {inversions - len(flops):<10} {'inverted' if invert else 'true'}")
            plusargs.append(f"+chain_length_{chain}={len(flops)} +chain_invert_{chain}={invert}")

    missing = sorted(scan_flops - set(on_chain))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, the first {missing[0]}")

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
