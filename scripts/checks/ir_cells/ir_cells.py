#!/usr/bin/env python3
# ==============================================================================
# ir_cells.py : static drop at the top's own cells
# ==============================================================================

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"IR CELLS FAIL: {message}")
    sys.exit(1)


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if value is None:
        fail(f"no ir_drop_pct in {path}")
    return float(value)


def read_supply(log):
    try:
        text = log.read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
    if not match:
        fail(f"no supply voltage line in {log}")
    return float(match.group(1))


def block_instances(netlist, modules):
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    names = set()
    for module in modules:
        pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(", re.MULTILINE)
        found = {name.lstrip("\\") for name in pattern.findall(text)}
        if not found:
            fail(f"no instance of {module} in {netlist}")
        names |= found
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="module of a hardened block")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    args = parser.parse_args()

    limit = read_limit(args.limits)
    blocks = block_instances(args.netlist, args.block)
    folder = Path(args.ir)

    # Supply nets and their levels
    files = sorted(folder.glob("*.voltage.csv"))
    if not files:
        fail(f"no voltage file in {folder}")
    nets = [path.name.removesuffix(".voltage.csv") for path in files]
    levels = {net: read_supply(folder / f"{net}.log") for net in nets}
    supply = max(levels.values())
    if supply <= 0:
        fail("no power net among " + ", ".join(nets))

    print(f"LIMIT {limit} % of {supply} V")
    failed = False
    for net, path in zip(nets, files):
        rows = 0
        block_rows = 0
        worst = None
        block_worst = None
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != HEADER:
                fail(f"unexpected header in {path}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(HEADER):
                    fail(f"unparsed line {number} of {path}")
                try:
                    volts = float(row[5])
                    x = float(row[3])
                    y = float(row[4])
                except ValueError:
                    fail(f"unparsed line {number} of {path}")
                drop = levels[net] - volts if levels[net] > 0 else volts
                instance = row[0].replace("\\", "")
                entry = (drop, instance, x, y)
                if instance in blocks:
                    block_rows += 1
                    block_worst = max(block_worst or entry, entry)
                else:
                    rows += 1
                    worst = max(worst or entry, entry)

        if rows == 0:
            fail(f"no cell of the level's own in {path}")
        if block_rows == 0:
            fail(f"no hardened block in {path}")
        drop, instance, x, y = worst
        percent = 100.0 * drop / supply
        verdict = "over" if percent > limit else "within"
        failed |= percent > limit
        print(f"{net:4s} own cells {rows:8d}  worst {percent:.4f} % ({1000 * drop:.2f} mV) "
              f"at {instance} ({x}, {y}), {verdict} the limit")
        drop, instance, x, y = block_worst
        print(f"{net:4s} block nodes {block_rows:6d}  worst {100.0 * drop / supply:.4f} % "
              f"({1000 * drop:.2f} mV) at {instance}, judged at the block's own level")

    if failed:
        fail(f"own cells over the limit of {limit} %")
    print("IR CELLS PASS")


if __name__ == "__main__":
    main()
