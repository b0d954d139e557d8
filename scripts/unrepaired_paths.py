#!/usr/bin/env python3
"""Failing setup paths after the clock tree and before repair, grouped by kind, with the cells that the later
repairs moved to SLVT on them."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) \+", re.M)
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"unrepaired_paths: FAIL {message}", flush=True)
    return 1


def masters(path):
    text = path.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {name.replace("\\", ""): master for name, master in COMPONENT.findall(text[start:end])}
    if not found:
        raise ValueError(f"{path} lists no component")
    return found


def vt_of(master):
    if master.startswith(PHYSICAL):
        return None
    match = VT.search(master)
    return match.group(1) if match else None


def pin_owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def group_of(row, gates):
    start, end = row["startpoint"], row["endpoint"]
    start_cell, end_cell = pin_owner(start), pin_owner(end)
    if start_cell is None:
        return f"input port {start.split('_')[0]}_*"
    if end_cell is None:
        return f"output port {end.split('_')[0]}_*"
    if ".sram" in start_cell or ".sram" in end_cell:
        return "SRAM pins"
    if end_cell in gates:
        return "clock gate enable, synthesis" if end_cell.startswith("clockgate$") else "clock gate enable, RTL"
    start_unit, end_unit = start_cell.split(".")[0], end_cell.split(".")[0]
    if start_unit == end_unit:
        return f"register to register, {end_unit}"
    return f"register to register, {start_unit} to {end_unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", type=Path, required=True, help="report of the failing paths before repair")
    parser.add_argument("--placed", type=Path, required=True, help="DEF before the clock tree")
    parser.add_argument("--final", type=Path, required=True, help="DEF after the last repair")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        with args.paths.open() as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        placed = masters(args.placed)
        final = masters(args.final)
    except (OSError, ValueError) as error:
        return fail(f"cannot run: {error}")
    for row in rows:
        if None in row.values() or not re.fullmatch(r"-?\d+\.\d", row["slack_ps"] or ""):
            return fail(f"cannot parse path line {row}")
    gates = {name for name, master in placed.items() if master.startswith("ICG")}

    # Group the failing endpoints
    groups = defaultdict(list)
    for row in rows:
        row["cells"] = row["cells"].replace("\\", "").split(",")
        groups[group_of(row, gates)].append(row)

    # Cells that the repairs moved from another Vt to SLVT
    moved = {name for name, master in final.items()
             if name in placed and vt_of(master) == "SL" and vt_of(placed[name]) not in (None, "SL")}
    swapped = {name for name, master in final.items()
               if name in placed and None not in (vt_of(master), vt_of(placed[name])) and vt_of(master) != vt_of(placed[name])}
    added = {name for name, master in final.items() if name not in placed and vt_of(master) == "SL"}
    logic = [master for master in final.values() if vt_of(master) is not None]
    slvt = sum(1 for master in logic if vt_of(master) == "SL")
    on_paths = set()

    print(f"{args.label}: {len(rows)} failing setup endpoints before repair, worst "
          f"{min((float(row['slack_ps']) for row in rows), default=0.0):.1f} ps, total "
          f"{sum(float(row['slack_ps']) for row in rows):.1f} ps")
    print(f"{'group':44} {'endpoints':>9} {'worst ps':>9} {'total ps':>9} {'to SLVT':>8}")
    for name, members in sorted(groups.items(), key=lambda item: sum(float(row["slack_ps"]) for row in item[1])):
        cells = {cell for row in members for cell in row["cells"]}
        on_paths |= cells
        print(f"{name:44} {len(members):9d} {min(float(row['slack_ps']) for row in members):9.1f} "
              f"{sum(float(row['slack_ps']) for row in members):9.1f} {len(cells & moved):8d}")
    print(f"cells moved to another Vt after placement: {len(swapped)}, to SLVT: {len(moved)}, of them on a failing "
          f"path above: {len(moved & on_paths)}; new SLVT cells: {len(added)}")
    print(f"SLVT cells in the final layout: {slvt} of {len(logic)} ({100.0 * slvt / len(logic):.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
