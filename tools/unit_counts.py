#!/usr/bin/env python3
"""Cell counts by unit against the plan."""

import argparse
import re
import sys

PLAN = {
    "dlsync_correlator": 24000,
    "dlsync_energy": 6000,
    "dlsync_control": 3000,
    "dlsync_resampler": 10000,
    "dlsync_input": 3000,
    "dlsync_output": 1000,
    "dlsync_registers": 3000,
}
SLVT_LIMIT = 35.0


def read_usage(path):
    """Cells, area, SRAMs and flops of each module in a gatesyn cell report."""
    modules = {}
    module = None
    header = re.compile(r"^=== (.+?) ===")
    cell_line = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = header.match(line)
            if match:
                module = match.group(1)
                if module == "design hierarchy":
                    module = None
                    continue
                modules[module] = {"cells": 0, "area": 0.0, "srams": 0, "sram_area": 0.0,
                                   "flops": 0, "vt": {}}
                continue
            match = cell_line.match(line)
            if not match or module is None:
                continue
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            entry = modules[module]
            if name == "cells":
                continue
            entry["cells"] += count
            entry["area"] += area
            if name.startswith("fakeram"):
                entry["srams"] += count
                entry["sram_area"] += area
            if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", name):
                entry["flops"] += count
            vt = re.search(r"_ASAP7_75t_(\w+)$", name)
            if vt:
                entry["vt"][vt.group(1)] = entry["vt"].get(vt.group(1), 0) + count
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--usage", required=True, help="report of the build with units kept")
    parser.add_argument("--flat", required=True, help="report of the flat build")
    parser.add_argument("--netlist", help="flat netlist, named in the output")
    args = parser.parse_args()

    units = read_usage(args.usage)
    flat = read_usage(args.flat)
    if not units or not flat:
        sys.exit("unit_counts: a cell report has no module")

    # Count cells by unit, SRAMs left out
    print(f"{'unit':<20} {'plan':>7} {'cells':>7} {'flops':>6} {'area um2':>9} {'to plan':>8}")
    total = 0
    missing = []
    for unit, planned in PLAN.items():
        found = [name for name in units if name == unit or name.startswith(unit + "$")
                 or name.startswith(unit + "__")]
        if not found:
            missing.append(unit)
            continue
        cells = sum(units[name]["cells"] - units[name]["srams"] for name in found)
        flops = sum(units[name]["flops"] for name in found)
        area = sum(units[name]["area"] - units[name]["sram_area"] for name in found)
        total += cells
        print(f"{unit:<20} {planned:>7} {cells:>7} {flops:>6} {area:>9.1f} {100.0 * (cells - planned) / planned:>+7.1f}%")
    others = [name for name in units if not any(name == u or name.startswith(u + "$")
                                                 or name.startswith(u + "__") for u in PLAN)]
    rest = sum(units[name]["cells"] - units[name]["srams"] for name in others)
    total += rest
    print(f"{'top and wrappers':<20} {'':>7} {rest:>7}")
    print(f"{'total':<20} {sum(PLAN.values()):>7} {total:>7}")

    # Share of threshold voltages in the flat netlist
    top = max(flat.values(), key=lambda entry: entry["cells"])
    vt_total = sum(top["vt"].values())
    print()
    print(f"flat netlist{' ' + args.netlist if args.netlist else ''}: {top['cells'] - top['srams']} cells, "
          f"{top['area'] - top['sram_area']:.1f} um2 without SRAMs, {top['flops']} flops")
    for vt in sorted(top["vt"]):
        print(f"  {vt:<3} {top['vt'][vt]:>7} {100.0 * top['vt'][vt] / vt_total:5.1f}%")
    slvt = 100.0 * top["vt"].get("SL", 0) / vt_total if vt_total else 0.0

    status = 0
    if missing:
        print(f"unit_counts: FAIL, no module for {' '.join(missing)}")
        status = 1
    if slvt > SLVT_LIMIT:
        print(f"unit_counts: FAIL, SLVT {slvt:.1f}% of cells, above {SLVT_LIMIT}%")
        status = 1
    else:
        print(f"unit_counts: SLVT {slvt:.1f}% of cells, limit {SLVT_LIMIT}%")
    sys.exit(status)


if __name__ == "__main__":
    main()
