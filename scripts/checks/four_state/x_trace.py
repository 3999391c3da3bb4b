#!/usr/bin/env python3
# ==============================================================================
# x_trace.py : walk an unknown net back to its source
# ==============================================================================

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign"}

# Macro outputs, where a trace stops
MACRO_OUTPUTS = {"fakeram7_128x64": {"rd_out"}, "fakeram_256x128": {"rd_out"},
                 "fakeregfile_128x64": {"rdata_out"}}


def plain(net):
    return net.strip().lstrip("\\").strip()


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, paths, top, cells):
        text = "\n".join(open(path, errors="replace").read() for path in paths)
        modules = {match.group(1): match.group(2) for match in MODULE.finditer(text)}
        if top not in modules:
            raise SystemExit(f"x_trace: no module {top}")
        self.kinds = {name: info["kind"] for name, info in cells.items()}
        self.directions = {name: {pin["name"]: pin["direction"] for pin in info["pins"]}
                           for name, info in cells.items()}
        for name, body in modules.items():
            self.directions[name] = {port: direction for direction, port in PORT.findall(body)}
        for name, outputs in MACRO_OUTPUTS.items():
            self.directions.setdefault(name, {pin: "output" for pin in outputs})

        body = modules[top]
        self.ports = {port: direction for direction, port in PORT.findall(body)}
        self.instances = {}
        self.drivers = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, nets in PIN.findall(connections):
                pins[pin] = [plain(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
            name = plain(name)
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                if self.directions.get(cell, {}).get(pin) == "output":
                    for index, net in enumerate(nets):
                        self.drivers[net] = (name, pin, len(nets) - 1 - index)
        self.assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: nets[0] for pin, nets in pins.items() if self.directions[cell].get(pin) == "input"}


# ------------------------------------------------------------------------------
# Waveform
# ------------------------------------------------------------------------------

class Waveform:
    def __init__(self, path, scope):
        codes = defaultdict(list)
        self.changes = defaultdict(list)
        scopes = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var" and ".".join(scopes) == scope:
                    width, code, name = int(words[2]), words[3], plain(words[4])
                    if width == 1 or not words[5].startswith("["):
                        codes[code].append([name])
                    else:
                        high, low = (int(value) for value in words[5].strip("[]").split(":"))
                        step = -1 if high >= low else 1
                        codes[code].append([f"{name}[{index}]" for index in range(high, low + step, step)])
                elif words[0] == "$enddefinitions":
                    break
            time = 0
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                elif line[0] in "01xz":
                    for names in codes.get(line[1:], []):
                        self.changes[names[0]].append((time, line[0]))
                elif line[0] == "b":
                    value, code = line[1:].split()
                    for names in codes.get(code, []):
                        value = value.rjust(len(names), value[0] if value[0] in "xz" else "0")
                        for name, bit in zip(names, value):
                            self.changes[name].append((time, bit))
        self.times = {name: [time for time, _ in changes] for name, changes in self.changes.items()}

    def before(self, net, time):
        """Value just ahead of any change at time (ps), as a flop samples it."""
        if re.fullmatch(r"\d*'b[01xz]", net):
            return net[-1]
        if net not in self.changes:
            return "?"
        index = bisect.bisect_left(self.times[net], time)
        return self.changes[net][index - 1][1] if index > 0 else "?"

    def unknown_since(self, net, time):
        """Start of the unknown run that holds at time, or None from the start of the dump."""
        changes = self.changes.get(net, [])
        index = bisect.bisect_left(self.times.get(net, []), time) - 1
        while index > 0 and changes[index - 1][1] in "xz":
            index -= 1
        return changes[index][0] if index > 0 else None


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def trace(netlist, waveform, net, time, depth, limit, seen):
    if (net, time) in seen or depth > limit:
        return
    seen.add((net, time))
    pad = "  " * depth
    value = waveform.before(net, time)
    if netlist.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
        print(f"{pad}{net} = {value} at {time} ps: input port")
        return
    if net in netlist.assigns:
        print(f"{pad}{net} = {value} at {time} ps: assigned from {netlist.assigns[net]}")
        trace(netlist, waveform, netlist.assigns[net], time, depth, limit, seen)
        return
    if net not in netlist.drivers:
        print(f"{pad}{net} = {value} at {time} ps: no driver")
        return

    name, pin, bit = netlist.drivers[net]
    cell = netlist.instances[name][0]
    kind = netlist.kinds.get(cell, "block")
    inputs = netlist.inputs(name) if kind != "block" else {}

    # A flop output went unknown at a clock edge, so its inputs are read
    # just ahead of that edge.
    if kind == "flop":
        since = waveform.unknown_since(net, time)
        if since is None:
            print(f"{pad}{net} = {value} at {time} ps: flop {name} ({cell}), unknown from the start of the dump")
            return
        time = since
    values = " ".join(f"{pin}={waveform.before(source, time)}" for pin, source in inputs.items())
    if kind == "flop":
        print(f"{pad}{net} = {value} from {time} ps: flop {name} ({cell}), ahead of the edge {values}")
    elif kind in ("combinational", "clock_gate", "latch"):
        print(f"{pad}{net} = {value} at {time} ps: {cell} {name} ({values})")
    else:
        print(f"{pad}{net} = {value} at {time} ps: {cell} {name} pin {pin}[{bit}]")
        return
    for pin, source in inputs.items():
        if waveform.before(source, time) in "xz?" and not (kind == "flop" and pin == "SI"):
            trace(netlist, waveform, source, time, depth + 1, limit, seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="lnb_top")
    parser.add_argument("--cells", required=True, help="cells.json of the cell models")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="four_state_tb.dut")
    parser.add_argument("--net", required=True, help="net or port of the top, e.g. dx_valid")
    parser.add_argument("--time", type=int, required=True, help="time in ps")
    parser.add_argument("--depth", type=int, default=40)
    arguments = parser.parse_args()

    with open(arguments.cells) as handle:
        cells = json.load(handle)
    netlist = Netlist(arguments.netlist, arguments.top, cells)
    waveform = Waveform(arguments.vcd, arguments.scope)
    if not waveform.changes:
        print(f"x_trace: no nets of {arguments.scope} in {arguments.vcd}", file=sys.stderr)
        return 1
    trace(netlist, waveform, plain(arguments.net), arguments.time, 0, arguments.depth, set())
    return 0


if __name__ == "__main__":
    sys.exit(main())
