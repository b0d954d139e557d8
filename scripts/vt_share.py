#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a layout."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/dlsync/base"
SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MASTER = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def read_components(path):
    """Name and master of every component in the DEF's COMPONENTS section."""
    text = path.read_text(errors="replace")
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read the component '{statement.strip()[:80]}'")
        masters.append((words[1], words[2]))
    if len(masters) != int(match.group(1)):
        raise ValueError(f"{path} declares {match.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=RESULTS / "6_final.def")
    args = parser.parse_args()

    try:
        if not args.def_file.is_file():
            raise ValueError(f"no layout {args.def_file}")
        print(f"vt_share: reading {args.def_file}", flush=True)
        masters = read_components(args.def_file)
    except ValueError as error:
        print(f"vt_share: FAIL cannot run: {error}", flush=True)
        return 2

    # Count the design's logic cells by flavour; taps, fill, decap and SRAMs carry no logic, and spares are
    # counted apart
    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = 0
    spares = 0
    unknown = set()
    for name, master in masters:
        if PHYSICAL.match(master) or MACRO.match(master):
            left_out += 1
            continue
        if name.startswith("spare_"):
            spares += 1
            continue
        match = MASTER.match(master)
        if not match or match.group(1) not in FLAVOURS:
            unknown.add(master)
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    print(f"vt_share: {len(masters)} components, {left_out} taps, fill, decap and SRAMs left out, "
          f"{spares} spare cells counted apart", flush=True)
    if unknown:
        print(f"vt_share: FAIL {len(unknown)} masters of no known flavour, such as {', '.join(sorted(unknown)[:4])}",
              flush=True)
        return 2
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL the layout has no standard cell", flush=True)
        return 2

    for name, count in counts.items():
        print(f"vt_share: {name:<5} {count:>7} cells {100 * count / total:6.2f}%", flush=True)
    share = 100 * counts["SLVT"] / total
    good = share <= SLVT_LIMIT_PCT
    print(f"vt_share: {'PASS' if good else 'FAIL'} SLVT is {share:.2f}% of {total} design cells "
          f"(at most {SLVT_LIMIT_PCT:.0f}%)", flush=True)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
