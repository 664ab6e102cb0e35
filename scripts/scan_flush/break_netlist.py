#!/usr/bin/env python3
# ===========================================================================
# break_netlist.py : one broken chain connection for the failing run
# ===========================================================================

import argparse
import re
import sys

from trace_chains import Design, fail, read_functions, read_output_pins, trace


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
    parser.add_argument("case", choices=["enable", "stitch", "last"])
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", required=True,
                        help="position on the chain, or for 'last' the name of the flop to move to its end")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    design = Design(arguments.netlists, read_output_pins(arguments.models),
                    read_functions(arguments.models))
    flops, _, tail = trace(arguments.chain, design)
    if any("/" in name for name in flops):
        fail(f"chain {arguments.chain} runs through a module netlist, not the top")
    text = open(arguments.netlists[0]).read()

    def pin(name, pin_name):
        return design.cells[name][1][pin_name]

    # A scan enable held low, so the flop captures its D input while shifting
    if arguments.case == "enable":
        target = flops[int(arguments.flop)]
        text = repin(text, target, "SE", "1'b0")

    # A stitch that skips the flop ahead of the target
    elif arguments.case == "stitch":
        target = flops[int(arguments.flop)]
        text = repin(text, target, "SI", pin(flops[int(arguments.flop) - 2], "QN"))

    # The named flop taken out of its place and put at the end of the chain
    else:
        moved = arguments.flop
        if moved not in flops[1:-1]:
            fail(f"{moved} is not inside chain {arguments.chain}")
        position = flops.index(moved)
        if tail is None:
            fail(f"chain {arguments.chain} ends on a port without a cell to rewire")
        text = repin(text, flops[position + 1], "SI", pin(flops[position - 1], "QN"))
        text = repin(text, moved, "SI", pin(flops[-1], "QN"))
        text = repin(text, tail[0], tail[1], pin(moved, "QN"))

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
