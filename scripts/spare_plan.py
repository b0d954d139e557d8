#!/usr/bin/env python3
"""Spare cell plan of dlsync, from a routed DEF of the same floorplan."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.270
UNITS = ["input_stage", "registers", "correlator", "energy_window", "control", "resampler", "output_stage",
         "registers_core"]
DOMAIN_OF = {"input_stage": "clk_dfe", "registers": "clk_reg", "output_stage": "clk_half", "registers_core": "clk_core"}
NOT_DESIGN = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeram)")
REGISTER_CORE = re.compile(r"^registers\\?[./]core\\?[./]")

# Cluster contents, row by row from the bottom: role and master
CLUSTER_ROWS = [
    [("flop_0", "SDFHx1"), ("flop_1", "SDFHx1"), ("gate", "ICGx1")],
    [(f"nand2_{index}", "NAND2x1") for index in range(4)] + [(f"nor2_{index}", "NOR2x1") for index in range(4)]
    + [(f"inv_{index}", "INVx1") for index in range(4)] + [("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")],
    [("buf_0", "BUFx2"), ("buf_1", "BUFx2"), ("aoi22_0", "AOI22x1"), ("aoi22_1", "AOI22x1"),
     ("oai22_0", "OAI22x1"), ("oai22_1", "OAI22x1"), ("xor2_0", "XOR2x1")],
]
LIBRARY_SUFFIX = "_ASAP7_75t_R"


def log(message):
    print(f"spare_plan: {message}", flush=True)


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise ValueError(f"{path} has no UNITS line")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, orient, int(count) * int(step) / dbu))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not rows or start < 0 or end < 0:
        raise ValueError(f"{path} lacks ROW lines or a COMPONENTS section")
    components = []
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match is None:
            if entry.strip():
                raise ValueError(f"cannot parse component: {entry.strip()[:80]}")
            continue
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / dbu, int(y) / dbu, orient))
    return rows, components


def unit_of(name):
    if REGISTER_CORE.match(name):
        return "registers_core"
    head = re.split(r"[.\\/]", name, maxsplit=1)[0]
    return head if head in UNITS else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the floorplan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="what the DEF was built from, for the table's header")
    parser.add_argument("--max-clusters", type=int, default=23)
    parser.add_argument("--region-radius", type=float, default=12.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.max_clusters < len(UNITS):
        log(f"FAIL {args.max_clusters} clusters are fewer than the {len(UNITS)} regions")
        return 1
    sizes = read_sizes(args.lef)
    rows, components = read_def(args.def_file)
    log(f"{len(rows)} rows and {len(components)} components read")

    # Obstacles: SRAMs, taps and end caps
    obstacles = []
    for name, master, x, y, orient in components:
        if master.startswith(("TAPCELL", "fakeram")):
            width, height = sizes[master]
            obstacles.append((x, y, x + width, y + height))
    srams = [(x, y, x + sizes[master][0], y + sizes[master][1])
             for name, master, x, y, orient in components if master.startswith("fakeram")]

    # Drop the spares of an earlier plan, which the new layout will not have
    spares = [component for component in components if component[0].startswith("spare_")]
    components = [component for component in components if not component[0].startswith("spare_")]
    if spares:
        log(f"{len(spares)} spare cells of an earlier plan left out")

    # Design cells that carry a unit's name
    named = [(unit_of(name), x + sizes.get(master, (0, 0))[0] / 2, y + ROW_HEIGHT_UM / 2)
             for name, master, x, y, orient in components if not NOT_DESIGN.match(master) and unit_of(name)]
    log(f"{len(named)} design cells carry a unit's name")
    for unit in UNITS:
        log(f"  {unit:16s} {sum(1 for owner, x, y in named if owner == unit):5d} cells")
    design = [(name, x + sizes.get(master, (0, 0))[0] / 2, y + ROW_HEIGHT_UM / 2)
              for name, master, x, y, orient in components if not NOT_DESIGN.match(master)]

    # Logic band above the SRAM row, and the pin channels between facing SRAMs
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[3] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + ROW_HEIGHT_UM
    south = sorted(box for box in srams if box[1] <= core_y0 + 1.0)
    band_y0 = max(box[3] for box in south)
    # Seeds: each unit's densest point
    def densest(unit):
        cells = [(x, y) for owner, x, y in named if owner == unit]
        if not cells:
            raise ValueError(f"no design cell of {unit} in the DEF")
        step = max(1, len(cells) // 400)
        return max(cells[::step], key=lambda cell: sum(1 for x, y in cells
                                                        if math.hypot(x - cell[0], y - cell[1]) <= args.region_radius))

    points = numpy.array([densest(unit) for unit in UNITS])
    cells = numpy.array([(x, y) for name, x, y in design])

    # Add points at the farthest cell, then move each added point to the middle of the cells that it serves
    def distances(points):
        return numpy.hypot(cells[:, None, 0] - points[None, :, 0], cells[:, None, 1] - points[None, :, 1])

    while len(points) < args.max_clusters:
        points = numpy.vstack([points, cells[distances(points).min(axis=1).argmax()]])
    best = (distances(points).min(axis=1).max(), points.copy())
    for step in range(200):
        nearest = distances(points).argmin(axis=1)
        for index in range(len(UNITS), len(points)):
            served = cells[nearest == index]
            if len(served):
                points[index] = (served.min(axis=0) + served.max(axis=0)) / 2
        farthest = distances(points).min(axis=1).max()
        if farthest < best[0] - 1e-6:
            best = (farthest, points.copy())
    farthest, points = best
    served = distances(points).min(axis=1)
    worst = design[int(served.argmax())][0]
    log(f"{len(points)} points, farthest design cell {worst} at {farthest:.1f} um before legalizing")

    # Region of an added point: the unit with most named cells nearby, else the nearest one
    def region_at(px, py):
        counts = {}
        nearest = None
        for unit, x, y in named:
            distance = math.hypot(x - px, y - py)
            if distance <= args.region_radius:
                counts[unit] = counts.get(unit, 0) + 1
            if nearest is None or distance < nearest[0]:
                nearest = (distance, unit)
        if counts:
            return max(counts, key=counts.get)
        return nearest[1]

    # A seed keeps its own unit, since a small unit such as the register core is outnumbered by its neighbours
    targets = [(x, y, "seed" if index < len(UNITS) else "point") for index, (x, y) in enumerate(points)]
    regions = UNITS + [region_at(x, y) for x, y in points[len(UNITS):]]

    # Legal places: three rows on top of each other, each with a free span for its cells
    widths = [sum(sizes[master + LIBRARY_SUFFIX][0] for role, master in row) for row in CLUSTER_ROWS]
    span = max(widths)
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row[1], 3), []).append(row)
    taken = list(obstacles)

    def free(x0, y0, x1, y1):
        for box in taken:
            if x0 < box[2] - 1e-6 and box[0] < x1 - 1e-6 and y0 < box[3] - 1e-6 and box[1] < y1 - 1e-6:
                return False
        return True

    def row_at(x0, x1, y):
        for row in by_y.get(round(y, 3), []):
            if row[0] <= x0 + 1e-6 and x1 <= row[0] + row[3] + 1e-6:
                return row
        return None

    def place(cx, cy):
        candidates = []
        for y in sorted(by_y):
            if abs(y + 1.5 * ROW_HEIGHT_UM - cy) > 20.0:
                continue
            for row in by_y[y]:
                first = max(0, math.ceil((cx - span / 2 - 10.0 - row[0]) / SITE_WIDTH_UM))
                last = min(int(row[3] / SITE_WIDTH_UM), math.floor((cx - span / 2 + 10.0 - row[0]) / SITE_WIDTH_UM))
                for site in range(first, last + 1):
                    x0 = row[0] + site * SITE_WIDTH_UM
                    centre = (x0 + span / 2, y + 1.5 * ROW_HEIGHT_UM)
                    candidates.append((math.hypot(centre[0] - cx, centre[1] - cy), x0, y))
        for distance, x0, y in sorted(candidates):
            stack = [row_at(x0, x0 + span, y + level * ROW_HEIGHT_UM) for level in range(3)]
            if all(stack) and free(x0, y, x0 + span, y + 3 * ROW_HEIGHT_UM):
                return x0, y, stack
        return None

    # Place each cluster
    lines = []
    for number, ((cx, cy, kind), region) in enumerate(zip(targets, regions)):
        found = place(cx, cy)
        if found is None:
            log(f"FAIL no legal place for cluster {number:02d} near {cx:.1f} {cy:.1f}")
            return 1
        x0, y0, stack = found
        taken.append((x0, y0, x0 + span, y0 + 3 * ROW_HEIGHT_UM))
        domain = DOMAIN_OF.get(region, "clk_core")
        for level, row in enumerate(CLUSTER_ROWS):
            x = x0
            for role, master in row:
                cell = master + LIBRARY_SUFFIX
                lines.append(f"spare_{number:02d}_{role},{cell},{x:.3f},{y0 + level * ROW_HEIGHT_UM:.3f},"
                             f"{stack[level][2]},{number:02d},{region},{domain}")
                x += sizes[cell][0]
        log(f"cluster {number:02d} {kind:7s} at {x0:.3f} {y0:.3f}, {region} in {domain}")

    # Area and spread
    cluster_area = sum(widths) * ROW_HEIGHT_UM
    log(f"{len(targets)} clusters of {sum(len(row) for row in CLUSTER_ROWS)} cells and {cluster_area:.3f} um2, "
        f"{len(targets) * cluster_area:.1f} um2 in all")
    with open(args.output, "w") as stream:
        stream.write(f"# Spare cells of dlsync, placed and fixed before the design's cells\n")
        stream.write(f"# {len(targets)} clusters, one at each unit's densest point, the register core counted as a unit, "
                     f"and the rest where the design cells lie farthest from one, then centred on the cells that each "
                     f"serves\n")
        stream.write(f"# Places and regions from {args.source}\n")
        stream.write("# Generated by scripts/spare_plan.py; do not edit\n")
        stream.write("instance,master,x_um,y_um,orient,cluster,region,domain\n")
        stream.write("\n".join(lines) + "\n")
    log(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
