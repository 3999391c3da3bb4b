#!/usr/bin/env python3
# ==============================================================================
# check_views.py : a level's SS, TT and FF timing views compared
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
SUPPLIES = ("VDD", "VSS")
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")


def read_view(path, cell):
    """Arc sets by role, arc count, ports without arcs and clock-to-output of one view."""
    if not os.path.isfile(path):
        raise SystemExit(f"check_views: {path} is missing")
    env = dict(os.environ, VIEW_LIB=path, VIEW_CELL=cell)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", TCL],
                         env=env, capture_output=True, text=True)
    if run.returncode != 0 or "Error" in run.stdout:
        sys.stderr.write(run.stdout + run.stderr)
        raise SystemExit(f"check_views: OpenSTA could not read {path}")

    view = {"roles": {}, "arcs": 0, "unarced": [], "outputs": {}}
    for line in run.stdout.splitlines():
        if match := re.match(r"arc sets: (\d+) (.+)$", line):
            view["roles"][match.group(2)] = int(match.group(1))
        elif match := re.match(r"arcs: (\d+)$", line):
            view["arcs"] = int(match.group(1))
        elif match := re.match(r"no arc: (\S+) (\w+)$", line):
            view["unarced"].append((match.group(1), match.group(2)))
        elif match := re.match(r"clock to output: (\S+) (\S+) ([-\d.]+) ([-\d.]+)$", line):
            rise, fall = float(match.group(3)), float(match.group(4))
            view["outputs"][match.group(1)] = (match.group(2), max(rise, fall))
    if not view["arcs"]:
        raise SystemExit(f"check_views: {path} has no timing arcs")
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with CELL_ss.lib, CELL_tt.lib and CELL_ff.lib")
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    views = {corner: read_view(os.path.join(args.views, f"{args.cell}_{corner}.lib"), args.cell)
             for corner in CORNERS}
    failures = []

    # Arc counts
    roles = sorted(views["ss"]["roles"])
    print(f"{args.cell}_ss.lib, {args.cell}_tt.lib and {args.cell}_ff.lib, read by OpenSTA")
    print()
    print("%-22s %8s %8s %8s" % ("arc sets", *CORNERS))
    for role in roles:
        print("%-22s %8d %8d %8d" % (role, *(views[corner]["roles"].get(role, 0) for corner in CORNERS)))
    print("%-22s %8d %8d %8d" % ("arcs", *(views[corner]["arcs"] for corner in CORNERS)))
    for corner in CORNERS[1:]:
        if views[corner]["roles"] != views["ss"]["roles"]:
            failures.append(f"the {corner} view's arc sets differ from the ss view's")

    # Ports without arcs
    unarced = [name for name, direction in views["ss"]["unarced"] if name not in SUPPLIES]
    print()
    print("ports without arcs: %s" % (" ".join(unarced) or "none"))
    for name, direction in views["ss"]["unarced"]:
        if direction == "output" and name not in SUPPLIES:
            failures.append(f"output {name} has no arc")

    # Clock-to-output by clock, at 0 fF
    print()
    print("%-22s %8s %8s %8s  (ps, worst output, no load)" % ("clock-to-output", *CORNERS))
    clocks = sorted({clock for clock, _ in views["ss"]["outputs"].values()})
    for clock in clocks:
        worst = [max((delay for name, (owner, delay) in views[corner]["outputs"].items() if owner == clock),
                     default=float("nan")) for corner in CORNERS]
        count = sum(1 for owner, _ in views["ss"]["outputs"].values() if owner == clock)
        print("%-22s %8.1f %8.1f %8.1f  (%d outputs)" % (clock, *worst, count))

    # Every output faster at TT than at SS and faster again at FF
    ordered = 0
    for name, (clock, slow) in views["ss"]["outputs"].items():
        typical = views["tt"]["outputs"].get(name, (clock, None))[1]
        fast = views["ff"]["outputs"].get(name, (clock, None))[1]
        if typical is None or fast is None:
            failures.append(f"{name} has no clock-to-output arc at every corner")
        elif fast < typical < slow:
            ordered += 1
        else:
            failures.append(f"{name}: clock-to-output {fast:.1f} ps at FF, {typical:.1f} at TT, {slow:.1f} at SS")
    print()
    print(f"outputs with FF < TT < SS clock-to-output: {ordered} of {len(views['ss']['outputs'])}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("result             %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
