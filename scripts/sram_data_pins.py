#!/usr/bin/env python3
"""Judge the SRAM data-pin monitor of `make sram-data`.

Reads the logs of bench runs of the RTL with tests/sram_data/sram_data_monitor.sv
bound into every SRAM wrapper. Each run must have passed the bench and printed
one line for each of the expected SRAM instances:

    data-pins: <instance> writes <n> idle_changes <n> known_edges <n>

The check fails where a log is missing, the bench did not pass, a monitor line
does not parse, an instance is missing or reported twice with different
figures, an instance compared no edge, an SRAM was never written over all runs
(the check would then see nothing at it), or any SRAM's write data changed
between two edges at neither of which it wrote.
"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^data-pins: (\S+) writes (\d+) idle_changes (\d+) known_edges (\d+)$")
INSTANCE = re.compile(r"^(?:\S+\.)?dut\.(\S+)\.data_monitor$")


def read_log(path, expect, problems):
    """Figures of one run by SRAM instance, or None where the run can't be judged."""
    if not path.is_file():
        problems.append(f"{path}: no log")
        return None
    text = path.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in text or any(line.startswith("BENCH FAIL") for line in text):
        problems.append(f"{path}: the bench did not pass")
    figures = {}
    for line in text:
        if not line.startswith("data-pins:"):
            continue
        match = LINE.match(line.strip())
        name = INSTANCE.match(match.group(1)) if match else None
        if not match or not name:
            problems.append(f"{path}: unparsed monitor line '{line.strip()}'")
            continue
        values = tuple(int(match.group(k)) for k in (2, 3, 4))
        instance = name.group(1)
        if instance in figures and figures[instance] != values:
            problems.append(f"{path}: {instance} reported twice with different figures")
        figures[instance] = values
    if len(figures) != expect:
        problems.append(f"{path}: {len(figures)} SRAM instances reported, {expect} expected")
    for instance, (_, _, known) in sorted(figures.items()):
        if known == 0:
            problems.append(f"{path}: {instance} compared no edge")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("logs", nargs="+", type=Path, help="one log a bench run")
    parser.add_argument("--expect", type=int, required=True, help="number of SRAM instances in the design")
    args = parser.parse_args()

    problems = []
    totals = {}
    for path in args.logs:
        figures = read_log(path, args.expect, problems)
        for instance, (writes, idle, known) in (figures or {}).items():
            total = totals.setdefault(instance, [0, 0, 0])
            total[0] += writes
            total[1] += idle
            total[2] += known
            if idle:
                problems.append(f"{path.stem}: {instance} data pins changed at {idle} edges while it wrote at neither")

    print(f"sram-data: {len(args.logs)} runs: {', '.join(path.stem for path in args.logs)}")
    print(f"sram-data: {'instance':44} {'writes':>8} {'idle changes':>13} {'edges compared':>15}")
    for instance, (writes, idle, known) in sorted(totals.items()):
        print(f"sram-data: {instance:44} {writes:8d} {idle:13d} {known:15d}")
        if writes == 0:
            problems.append(f"{instance} was never written, so no change at it can be judged")

    for problem in problems:
        print(f"sram-data: FAIL {problem}")
    if problems:
        return 1
    print(f"sram-data: PASS no data-pin change at an idle SRAM, {len(totals)} SRAMs over {len(args.logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
