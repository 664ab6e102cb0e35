#!/usr/bin/env python3
# ===========================================================================
# trace_chains.py : trace scan chains through a placed netlist
# ===========================================================================

import argparse
import fnmatch
import itertools
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")

DIRECTION = re.compile(r"^\s*(input|output|inout)\b(?:\s*\[(\d+):(\d+)\])?\s*([^;]+);")
INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")
CONSTANT = re.compile(r"^\d*'[bBhHdD]")
TERM = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(.+?)\s*;")

# Functional mode, in which a synchronizer's inputs are judged
FUNCTIONAL_HOLD = {"scan_en": 0, "test_mode": 0}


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


# The Liberty-derived models hold one operator an assignment
def read_functions(paths):
    functions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
                if match:
                    module = match.group(1)
                    continue
                match = TERM.match(line)
                if not module or not match:
                    continue
                target, text = match.groups()
                if re.fullmatch(r"1'[bh][01]", text):
                    term = ("const", int(text[-1]))
                elif re.fullmatch(r"~\w+", text):
                    term = ("not", text[1:])
                elif re.fullmatch(r"\w+", text):
                    term = ("buf", text)
                else:
                    parts = re.fullmatch(r"(\w+) ([&|]) (~\()?(\w+)\)?", text)
                    if not parts:
                        fail(f"unparsed model line in {module}: {line.strip()}")
                    term = (parts.group(2), parts.group(1), parts.group(4), bool(parts.group(3)))
                functions.setdefault(module, {})[target] = term
    return functions


def logic_value(function, wire, inputs):
    """Three-valued result of a cell function, None where unknown."""
    if wire in inputs:
        return inputs[wire]
    term = function.get(wire)
    if term is None:
        return None
    if term[0] == "const":
        return term[1]
    if term[0] == "buf":
        return logic_value(function, term[1], inputs)
    if term[0] == "not":
        value = logic_value(function, term[1], inputs)
        return None if value is None else 1 - value
    left = logic_value(function, term[1], inputs)
    right = logic_value(function, term[2], inputs)
    if term[3] and right is not None:
        right = 1 - right
    dominant = 0 if term[0] == "&" else 1
    if dominant in (left, right):
        return dominant
    if left is None or right is None:
        return None
    return 1 - dominant


def sensitive(function, output, held, pin):
    """Whether the output can follow the pin, over every value of the unheld inputs."""
    free = [name for name, value in held.items() if value is None and name != pin]
    for combination in itertools.product((0, 1), repeat=len(free)):
        inputs = {**held, **dict(zip(free, combination))}
        if logic_value(function, output, {**inputs, pin: 0}) != logic_value(function, output, {**inputs, pin: 1}):
            return True
    return False


# ---------------------------------------------------------------- netlist
class Module:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.order = []
        self.cells = {}
        self.aliases = {}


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


def split_concatenation(value):
    """Nets of '{a, b, c}', most significant first."""
    inner = value[1:-1]
    nets = []
    position = 0
    while position < len(inner):
        if inner[position].isspace() or inner[position] == ",":
            position += 1
            continue
        match = re.compile(r"\\\S+|[^,\s]+").match(inner, position)
        nets.append(match.group(0))
        position = match.end()
    return nets


def read_module(path):
    module = Module(path)
    for statement in statements(path):
        if statement.startswith("module "):
            if module.name is not None:
                fail(f"{path} holds more than one module")
            module.name = statement.split()[1].split("(")[0]
            continue
        if statement == "endmodule":
            continue
        match = DIRECTION.match(statement)
        if match:
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                module.order.append(name)
                if msb is None:
                    module.ranges[name] = None
                    module.ports[name] = direction
                else:
                    module.ranges[name] = (int(msb), int(lsb))
                    for bit in range(min(int(lsb), int(msb)), max(int(lsb), int(msb)) + 1):
                        module.ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("wire "):
            continue
        match = ASSIGN.match(statement)
        if match:
            module.aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE_HEAD.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement[:100]}")
        master, name = match.group(1), match.group(2).strip()
        module.cells[name] = (master, parse_pins(statement[match.end():]))
    if module.name is None:
        fail(f"no module in {path}")
    return module


def bit_range(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def expand_pins(pins, parent, child=None):
    """One entry per bit, for a bus pin as '{...}' or as a whole bus."""
    expanded = {}
    for pin, value in pins.items():
        bounds = child.ranges.get(pin) if child else None
        if value.startswith("{"):
            nets = split_concatenation(value)
            bits = bit_range(bounds) if bounds else list(range(len(nets) - 1, -1, -1))
        elif bounds and parent.ranges.get(value):
            bits = bit_range(bounds)
            nets = [f"{value}[{bit}]" for bit in bit_range(parent.ranges[value])]
        elif bounds and bounds[0] != bounds[1]:
            fail(f"bus pin .{pin}({value}) of a {child.name} instance is not understood")
        else:
            expanded[pin] = value
            continue
        if len(nets) != len(bits):
            fail(f"pin .{pin} carries {len(nets)} nets for {len(bits)} bits")
        for bit, net in zip(bits, nets):
            expanded[f"{pin}[{bit}]"] = net
    return expanded


class Design:
    """The top module with every instance of a netlist module flattened into it."""

    def __init__(self, netlists, outputs, functions):
        modules = [read_module(path) for path in netlists]
        self.functions = functions
        self.values = {}
        self.top = modules[0]
        self.children = {module.name: module for module in modules[1:]}
        self.outputs = outputs
        self.ports = self.top.ports
        self.cells = {}
        self.aliases = {}
        self.add(self.top, "", {})

        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master] and net:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def add(self, module, prefix, port_map):
        def rename(net):
            if net in port_map:
                return port_map[net]
            if not net or CONSTANT.match(net):
                return net
            return prefix + net

        for target, origin in module.aliases.items():
            self.aliases[rename(target)] = rename(origin)
        for name, (master, pins) in module.cells.items():
            child = self.children.get(master)
            if child is not None:
                pins = expand_pins(pins, module, child)
                inner = {port: rename(net) for port, net in pins.items()}
                self.add(child, f"{prefix}{name}/", inner)
                continue
            if master not in self.outputs:
                fail(f"no cell model for {master} ({prefix}{name})")
            pins = expand_pins(pins, module)
            self.cells[prefix + name] = (master, {pin: rename(net) for pin, net in pins.items()})

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                fail(f"assignments loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    # Through buffers, inverters and clock gates to a top-level port, and
    # whether a clock gate was passed
    def clock_path(self, name):
        master, pins = self.cells[name]
        net = pins.get("clk" if MACRO.match(master) else "CLK", "")
        gated = False
        for _ in range(1000):
            net = self.resolve(net)
            if self.ports.get(net) == "input":
                return net, gated
            if net not in self.drivers:
                break
            driver, _ = self.drivers[net]
            master, pins = self.cells[driver]
            if CLOCK_GATE.match(master):
                gated = True
                net = pins.get("CLK", "")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A", "")
            else:
                break
        return None, gated

    def clock_root(self, name):
        return self.clock_path(name)[0]

    # Value of a net in functional mode, None where it is not constant
    def value(self, net):
        net = self.resolve(net)
        if CONSTANT.match(net):
            return int(net[-1])
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        if self.ports.get(net) == "input":
            value = FUNCTIONAL_HOLD.get(net)
        elif net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            function = self.functions.get(master)
            value = None
            if function and not REGISTER.match(master):
                inputs = {p: self.value(n) for p, n in pins.items() if p not in self.outputs[master]}
                value = logic_value(function, pin, inputs)
        else:
            value = None
        self.values[net] = value
        return value

    # Registers and inputs in the combinational fan-in of a net, through the
    # cell inputs that functional mode leaves able to change the output
    def fan_in(self, net):
        registers = set()
        inputs = set()
        stack = [net]
        seen = set()
        while stack:
            net = self.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "input":
                if net not in FUNCTIONAL_HOLD:
                    inputs.add(net)
                continue
            if net not in self.drivers:
                continue
            name, output = self.drivers[net]
            master, pins = self.cells[name]
            if REGISTER.match(master) or MACRO.match(master):
                registers.add(name)
                continue
            function = self.functions.get(master)
            held = {p: self.value(n) for p, n in pins.items() if p not in self.outputs[master]}
            for pin, source in pins.items():
                if pin.split("[")[0] in self.outputs[master]:
                    continue
                if function and not sensitive(function, output, held, pin):
                    continue
                stack.append(source)
        return registers, inputs


# ---------------------------------------------------------------- tracing
def trace(chain, design):
    """Return the flops of one chain from scan_in to scan_out, its inversions,
    and the cell input that the last flop drives on the way to scan_out."""
    net = f"scan_out[{chain}]"
    if design.ports.get(net) != "output":
        fail(f"the netlist has no output {net}")
    flops = []
    inversions = 0
    seen = set()
    load = None
    tail = None
    while True:
        net = design.resolve(net)
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        if design.ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                fail(f"chain {chain} starts at {net}")
            break
        if net not in design.drivers:
            fail(f"chain {chain} reaches net {net}, which nothing drives")
        name, pin = design.drivers[net]
        master, pins = design.cells[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            if not flops:
                tail = load
            flops.append(name)
            inversions += 1
            load = (name, "SI")
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += INVERTER.match(master) is not None
            load = (name, "A")
        else:
            fail(f"chain {chain} reaches {master} {name} through pin {pin}")
        net = pins.get(load[1], "")
    flops.reverse()
    return flops, inversions, tail


def input_clock(port, patterns):
    """Clock of an input port from PATTERN=CLOCK entries, 'none' if asynchronous."""
    base = port.split("[")[0]
    for entry in patterns:
        pattern, clock = entry.split("=", 1)
        if fnmatch.fnmatchcase(base, pattern):
            return clock
    return None


# A chain must not end on a synchronizer's first stage. That is taken here as
# a flop that samples another clock's register or an asynchronous input with
# neither a clock gate nor a hold path, which would qualify the data.
def first_stage_source(design, flop, clock, patterns):
    registers, inputs = design.fan_in(design.cells[flop][1].get("D", ""))
    if design.clock_path(flop)[1] or flop in registers:
        return None
    for register in sorted(registers):
        source = design.clock_root(register)
        if source != clock:
            return f"{register} on {source}"
    for port in sorted(inputs):
        source = input_clock(port, patterns)
        if source is not None and source != clock:
            return f"input {port} ({'asynchronous' if source == 'none' else source})"
    return None


# ---------------------------------------------------------------- harness
def write_harness(path, design, chains, clocks, high):
    top = design.top
    held = {"scan_en": "1'b1", "test_mode": "1'b1"}
    held.update({name: "1'b1" for name in high})
    lines = [f"// Written by trace_chains.py from {top.path}",
             f"localparam int CHAINS = {len(chains)};", ""]
    for name in top.order:
        bounds = top.ranges[name]
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if top.ports[f"{name}[{bounds[1]}]" if bounds else name] == "output":
            lines.append(f"wire  {width}{name};")
        elif name in clocks:
            lines.append(f"logic {width}{name} = 1'b0;")
        else:
            value = held.get(name, "'0")
            lines.append(f"logic {width}{name} = {value};")
    lines.append("")
    for clock in clocks:
        lines.append(f"always #(SHIFT_HALF) {clock} = ~{clock};")
    lines.append("")
    connections = ",\n".join(f"  .{name}({name})" for name in top.order)
    lines.append(f"{top.name} dut (\n{connections}\n);")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True,
                        help="top netlist first, then the netlists of its hardened modules")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--chain-clocks", nargs="*", default=[],
                        help="expected clock port of every chain")
    parser.add_argument("--input-clocks", nargs="*", default=[],
                        help="PATTERN=CLOCK for inputs, CLOCK 'none' if asynchronous")
    parser.add_argument("--high", nargs="*", default=[], help="inputs held high")
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    design = Design(arguments.netlists, read_output_pins(arguments.models),
                    read_functions(arguments.models))
    chains = sorted(int(re.search(r"\[(\d+)\]", p).group(1)) for p in design.ports if p.startswith("scan_in["))
    if not chains or chains != list(range(len(chains))):
        fail("the netlist has no scan_in bus")
    if arguments.chain_clocks and len(arguments.chain_clocks) != len(chains):
        fail(f"{len(arguments.chain_clocks)} chain clocks given for {len(chains)} chains")
    for name in arguments.high:
        if design.ports.get(name) != "input":
            fail(f"no input {name} to hold high")

    scan_flops = {name for name, (master, _) in design.cells.items() if SCAN_FLOP.match(master)}
    on_chain = {}
    plusargs = []
    clocks = []
    errors = []
    print(f"{design.top.name}: {len(design.cells)} cells, {len(scan_flops)} scan flops, {len(chains)} chains")
    print("chain  flops  inverters  clock  scan_out  last flop")
    with open(arguments.order, "w") as order:
        for chain in chains:
            flops, inversions, _ = trace(chain, design)
            if not flops:
                fail(f"chain {chain} holds no flop")
            for name in flops:
                if name in on_chain:
                    fail(f"{name} is on chains {on_chain[name]} and {chain}")
                on_chain[name] = chain
                order.write(f"{chain} {name}\n")

            chain_clock = {}
            for name in flops:
                chain_clock.setdefault(design.clock_root(name), name)
            if None in chain_clock:
                errors.append(f"chain {chain}: no clock port found behind {chain_clock[None]}")
            if len(chain_clock) > 1:
                errors.append(f"chain {chain} mixes clocks {sorted(map(str, chain_clock))}")
            clock = design.clock_root(flops[0])
            if arguments.chain_clocks and clock != arguments.chain_clocks[chain]:
                errors.append(f"chain {chain} is on {clock}, expected {arguments.chain_clocks[chain]}")
            if clock is not None and clock not in clocks:
                clocks.append(clock)

            source = first_stage_source(design, flops[-1], clock, arguments.input_clocks)
            if source:
                errors.append(f"chain {chain} ends on {flops[-1]}, a synchronizer's first stage "
                              f"that samples {source}")

            invert = inversions % 2
            print(f"{chain:<6} {len(flops):<6} {inversions - len(flops):<10} {str(clock):<6} "
                  f"{'inverted' if invert else 'true':<9} {flops[-1]}")
            plusargs.append(f"+chain_length_{chain}={len(flops)} +chain_invert_{chain}={invert}")

    missing = sorted(scan_flops - set(on_chain))
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, the first {missing[0]}")
    for error in errors:
        print(f"trace_chains: FAIL: {error}")
    if errors:
        sys.exit(1)

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    write_harness(arguments.harness, design, chains, clocks, arguments.high)


if __name__ == "__main__":
    main()
