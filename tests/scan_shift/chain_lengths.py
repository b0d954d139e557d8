#!/usr/bin/env python3
"""Chain lengths from the stitch's chain report, one hexadecimal line a chain, for the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"chain_lengths: FAIL no chain report {args.report}", flush=True)
        return 2
    lengths = {}
    for line in args.report.read_text().splitlines():
        match = re.match(r"^chain (\d+) flops (\d+) lockups (\d+) ", line)
        if match:
            lengths[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif not re.match(r"^(flop|lockup) \S+ \S+$", line):
            print(f"chain_lengths: FAIL cannot read the line '{line}' of {args.report}", flush=True)
            return 2
    if sorted(lengths) != list(range(CHAINS)):
        print(f"chain_lengths: FAIL {args.report} gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}", flush=True)
        return 2
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(f"{lengths[chain][0]:x}\n" for chain in range(CHAINS)))
    for chain in range(CHAINS):
        print(f"chain_lengths: chain {chain:2d}: {lengths[chain][0]} flops, {lengths[chain][1]} lockup latches", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
