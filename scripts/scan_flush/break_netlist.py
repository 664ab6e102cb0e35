#!/usr/bin/env python3
# ===========================================================================
# break_netlist.py : one broken chain connection for the failing run
# ===========================================================================

import argparse
import re
import sys

from trace_chains import fail, read_netlist, read_output_pins, trace

CHAIN = 2
POSITION = 1000


def repin(text, instance, pin, net):
    head = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not head:
        fail(f"instance {instance} not found")
    match = re.compile(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)").search(text, head.end())
    if not match:
        fail(f"pin {pin} of {instance} not found")
    print(f"break_netlist: {instance}/{pin} moved from {match.group(1).strip()} to {net}")
    return text[:match.start()] + f".{pin}({net})" + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["enable", "stitch"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    outputs = read_output_pins(arguments.models)
    _, ports, cells, aliases, drivers = read_netlist(arguments.netlist, outputs)
    flops, _ = trace(CHAIN, ports, cells, aliases, drivers)
    target = flops[POSITION]
    text = open(arguments.netlist).read()

    # A scan enable held low, so the flop captures its D input while shifting
    if arguments.case == "enable":
        ties = [pins["L"] for master, pins in cells.values() if master.startswith("TIELO")]
        if not ties:
            fail("no tie-low cell in the netlist")
        text = repin(text, target, "SE", ties[0])

    # A stitch that skips the flop ahead of the target
    else:
        skipped_from = cells[flops[POSITION - 2]][1]["QN"]
        text = repin(text, target, "SI", skipped_from)

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
