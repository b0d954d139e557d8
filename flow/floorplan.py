#!/usr/bin/env python3
"""Block outline from the synthesized netlist."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TAP_DISTANCE = 25.0
TAP_MASTER = "TAPCELL_ASAP7_75t_L"


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def count_instances(netlist, sizes):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S")
    with open(netlist) as verilog:
        for line in verilog:
            match = instance.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=1.4, help="width over height")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core in um")
    parser.add_argument("--output", required=True, help="make include to write")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, sizes)
    if not counts:
        sys.exit(f"floorplan: no known cell in {args.netlist}")

    # Sum cells and SRAMs
    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    macro_count = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += count * width * height
            macro_count += count
        else:
            cell_area += count * width * height
            cell_count += count
    print(f"floorplan: {cell_count} cells of {cell_area:.1f} um2, "
          f"{macro_count} SRAMs of {macro_area:.1f} um2")

    # Size the core, taps included, until the tap count settles
    tap_width, tap_height = sizes[TAP_MASTER]
    tap_area = 0.0
    for _ in range(10):
        area = (cell_area + macro_area + tap_area) / args.utilization
        width = math.sqrt(area * args.aspect)
        height = area / width
        rows = height / ROW_HEIGHT
        taps = rows * (width / (2 * TAP_DISTANCE) + 4)
        tap_area = taps * tap_width * tap_height

    # Snap to sites and rows
    core_width = snap(width, SITE_WIDTH)
    core_height = snap(height, ROW_HEIGHT)
    used = cell_area + macro_area + tap_area
    print(f"floorplan: about {taps:.0f} taps of {tap_area:.1f} um2")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, "
          f"aspect {core_width / core_height:.3f}, utilization {100 * used / (core_width * core_height):.1f}%")

    margin_x = snap(args.margin, SITE_WIDTH)
    margin_y = snap(args.margin, ROW_HEIGHT)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    with open(args.output, "w") as out:
        out.write("# Outline written by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"# {cell_count} cells of {cell_area:.1f} um2, {macro_count} SRAMs of "
                  f"{macro_area:.1f} um2, utilization {args.utilization}, aspect {args.aspect}\n")
        out.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} "
                  f"{margin_x + core_width:.3f} {margin_y + core_height:.3f}\n")
    print(f"floorplan: wrote {args.output}")


if __name__ == "__main__":
    main()
