#!/usr/bin/env python3
"""Compare the PIN sections of two LEF views of dlsync."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)


def pins(path):
    text = path.read_text()
    macro = re.search(r"^MACRO dlsync\s*$(.*?)^END dlsync\s*$", text, re.M | re.S)
    if macro is None:
        raise ValueError(f"{path} holds no MACRO dlsync")
    found = {}
    for match in PIN.finditer(macro.group(1)):
        body = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        found[match.group(1)] = body
    if not found:
        raise ValueError(f"{path} holds no PIN section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="LEF whose pins must be kept")
    parser.add_argument("candidate", type=Path)
    args = parser.parse_args()
    try:
        reference = pins(args.reference)
        candidate = pins(args.candidate)
    except (OSError, ValueError) as error:
        print(f"lef_pins: FAIL cannot run: {error}", flush=True)
        return 1

    # Report every pin that is missing, added or drawn differently
    differences = []
    for name in sorted(reference.keys() | candidate.keys()):
        if name not in candidate:
            differences.append(f"{name}: missing")
        elif name not in reference:
            differences.append(f"{name}: added")
        elif reference[name] != candidate[name]:
            changed = [f"'{old}' is '{new}'" for old, new in zip(reference[name], candidate[name]) if old != new]
            if len(reference[name]) != len(candidate[name]):
                changed.append(f"{len(reference[name])} lines are {len(candidate[name])}")
            differences.append(f"{name}: " + "; ".join(changed))
    for line in differences[:20]:
        print(f"lef_pins: {line}")
    if differences:
        print(f"lef_pins: FAIL {len(differences)} of {len(reference)} pins differ", flush=True)
        return 1
    print(f"lef_pins: PASS all {len(reference)} PIN sections equal", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
