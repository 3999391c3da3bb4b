#!/usr/bin/env python3
# ==============================================================================
# hold_flop.py : netlist copy with one flop holding its start value
# ==============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^([ \t]*)(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
INVERTER = "INVx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("flop", help="start of the flop instance name, e.g. u_drain.drain_last$")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = [flop for flop in FLOP.finditer(text) if flop.group(3).lstrip("\\").startswith(arguments.flop)]
    if len(flops) != 1:
        print(f"hold_flop: {len(flops)} flops named {arguments.flop}*", file=sys.stderr)
        return 1
    flop = flops[0]
    output = re.search(r"\.QN\(([^)]*)\)", flop.group(4))
    if not output or INVERTER not in text:
        print(f"hold_flop: {flop.group(3)} has no QN pin, or the netlist no {INVERTER}", file=sys.stderr)
        return 1

    # D takes the inverse of QN, so the flop keeps its value through every
    # edge and loses both its reset and its load.
    pins, count = re.subn(r"\.D\([^)]*\)", ".D(four_state_hold)", flop.group(4))
    if count != 1:
        print(f"hold_flop: {flop.group(3)} has no D pin", file=sys.stderr)
        return 1
    indent = flop.group(1)
    inverter = f"{indent}{INVERTER} four_state_hold_inverter (.A({output.group(1)}),\n    .Y(four_state_hold));\n"
    start, end = flop.span(4)
    text = text[:start] + pins + text[end:flop.end()] + inverter + text[flop.end():]

    # The new net is declared with the module's other wires.
    module = list(re.finditer(r"^module\s+\w+\s*\(.*?\);\n", text[:start], re.M | re.S))[-1]
    text = text[:module.end()] + " wire four_state_hold;\n" + text[module.end():]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"hold_flop: {flop.group(3)} holds its start value in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
