#!/usr/bin/env python3
"""Split sign-off's power figures into SRAM clock, other SRAM, sequential, combinational and clock tree."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

REFERENCE_CLOCK = "clk_core"
SRAM_PREFIX = "fakeram"


def fail(message):
    print(f"power_split: FAIL cannot run: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_pin_energy(liberty):
    """Mean of the rise and fall energy of the clk pin, in pJ, from a macro's Liberty."""
    text = read_text(liberty)
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)(?=\b(?:pin|bus)\s*\()", text, re.S)
    if cell is None or pin is None:
        fail(f"{liberty} has no cell or no clk pin")
    energies = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin.group(1))
        if table is None:
            fail(f"{liberty}: no {kind} table at the clk pin")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{liberty}: the clk pin's {kind} depends on the slew, which this split does not model")
        energies.append(values.pop())
    return cell.group(1), sum(energies) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a sign-off output folder with a power check")
    args = parser.parse_args()
    folder = args.folder
    print(f"power_split: reading {folder}", flush=True)

    # Figures of the power check
    report = json.loads(read_text(folder / "report.json"))
    figures = report.get("figures", {})
    names = ["power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
             "workload_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"report.json lacks {', '.join(missing)}")

    # Clock-pin energy of each SRAM master
    energy = {}
    for liberty in sorted((folder / "power").glob("macro*.lib")):
        cell, value = clock_pin_energy(liberty)
        energy[cell] = value
    if not energy:
        fail(f"no macro Liberty under {folder / 'power'}")

    # Toggle rates of the workload run
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    # The rates come first, then a loop that applies them, which is not read
    for number, line in enumerate(read_text(folder / "activity/activity.tcl").splitlines(), 1):
        if line.startswith("foreach ") and activity:
            break
        match = pattern.match(line)
        if match is None:
            fail(f"activity.tcl line {number} not understood: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if REFERENCE_CLOCK not in activity or activity[REFERENCE_CLOCK] <= 0:
        fail(f"no activity of {REFERENCE_CLOCK}")
    core_rate = activity[REFERENCE_CLOCK]

    # Each SRAM's power and clock-pin toggle rate
    rows = []
    lines = read_text(folder / "power/instances.tsv").splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                "total_w"]:
        fail("instances.tsv has an unknown header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            fail(f"instances.tsv line not understood: {line[:80]}")
        instance, cell = words[0], words[1]
        if not cell.startswith(SRAM_PREFIX):
            continue
        if cell not in energy:
            fail(f"no Liberty of {cell} in the power check's folder")
        pin = f"{instance}.clk"
        if pin not in activity:
            fail(f"no activity at {pin}")
        clock_mw = activity[pin] * energy[cell] * 1e-12 * 1e3
        rows.append((instance, cell, float(words[5]) * 1e3, clock_mw, activity[pin] / core_rate))
    if not rows:
        fail("no SRAM in instances.tsv")

    # Split
    sram_liberty = sum(row[2] for row in rows)
    sram_clock = sum(row[3] for row in rows)
    assumed = figures["macro_power_mw"] - sram_liberty
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"power_split: window of {figures['workload_ns']:.1f} ns, {len(rows)} SRAMs; every figure is an estimate",
          flush=True)
    table = [
        ("total (sign-off power_mw)", figures["power_mw"]),
        ("SRAM clock pins", sram_clock),
        ("SRAM other (pins, leakage)", sram_liberty - sram_clock),
        ("SRAM assumed figure (limits)", assumed),
        ("logic (power_mw - macro_power_mw)", logic),
        ("  sequential", figures["sequential_power_mw"]),
        ("  combinational", figures["combinational_power_mw"]),
        ("  clock tree", figures["clock_power_mw"]),
    ]
    for label, value in table:
        print(f"power_split: {label:36s} {value:8.3f} mW (estimate)", flush=True)
    for instance, cell, total, clock, share in sorted(rows):
        print(f"power_split: {instance:45s} {cell:16s} clock edges {100 * share:6.2f}% of {REFERENCE_CLOCK}, "
              f"clock {clock:6.3f} mW, all {total:6.3f} mW (estimate)", flush=True)
    print("power_split: done", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
