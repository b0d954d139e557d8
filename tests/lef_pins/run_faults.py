#!/usr/bin/env python3
"""LEF PIN comparison on planted faults."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts/lef_pins.py"


def say(text):
    print(f"lef_pins_faults: {text}", flush=True)


def first_pin(text, use):
    """Name and text of the first PIN section of the given USE."""
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if f"USE {use} ;" in match.group(2):
            return match.group(1), match.group(0)
    raise ValueError(f"no PIN section with USE {use}")


def plant(name, text):
    """A copy of the reference with one fault planted, or the reference itself for the case 'equal'."""
    signal, section = first_pin(text, "SIGNAL")
    if name == "equal":
        return text
    if name == "rect_moved":
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", section)
        left, bottom, right, top = (float(value) for value in rect.groups())
        moved = f"RECT  {left + 0.024:g} {bottom:g} {right + 0.024:g} {top:g} ;"
        return text.replace(section, section.replace(rect.group(0), moved, 1), 1)
    if name == "layer_changed":
        layer = re.search(r"LAYER M(\d) ;", section)
        return text.replace(section, section.replace(layer.group(0), f"LAYER M{int(layer.group(1)) + 1} ;", 1), 1)
    if name == "direction_changed":
        turned = re.sub(r"DIRECTION (INPUT|OUTPUT) ;",
                        lambda match: f"DIRECTION {'OUTPUT' if match.group(1) == 'INPUT' else 'INPUT'} ;", section, 1)
        return text.replace(section, turned, 1)
    if name == "pin_missing":
        return text.replace(section, "", 1)
    if name == "pin_added":
        copy = section.replace(f"PIN {signal}\n", "PIN spare_pin\n").replace(f"END {signal}\n", "END spare_pin\n")
        return text.replace(section, section + copy, 1)
    if name == "supply_shape_added":
        supply, power = first_pin(text, "POWER")
        rect = re.search(r"^(\s*RECT .*)$", power, re.M)
        return text.replace(power, power.replace(rect.group(0), rect.group(0) + "\n        RECT  1 1 2 2 ;", 1), 1)
    raise ValueError(name)


# Each case, the exit code that the comparison must give, and the line that it must print
CASES = [
    ("equal", 0, r"^lef_pins: PASS all \d+ PIN sections equal$"),
    ("rect_moved", 1, r"^lef_pins: \S+: 'RECT .*' is 'RECT .*'$"),
    ("layer_changed", 1, r"^lef_pins: \S+: 'LAYER M\d ;' is 'LAYER M\d ;'$"),
    ("direction_changed", 1, r"^lef_pins: \S+: 'DIRECTION \w+ ;' is 'DIRECTION \w+ ;'$"),
    ("pin_missing", 1, r"^lef_pins: \S+: missing$"),
    ("pin_added", 1, r"^lef_pins: spare_pin: added$"),
    ("supply_shape_added", 1, r"^lef_pins: VDD: 'RECT 1 1 2 2 ;' added \(\d+ lines are \d+\)$"),
    ("reference_cut", 1, r"^lef_pins: FAIL cannot run: .* announces \d+ PIN sections and holds \d+$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="the committed reference of PIN sections")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    try:
        text = args.reference.read_text()
    except OSError as error:
        say(f"FAIL cannot run: cannot read {args.reference}: {error.strerror}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)

    failed = 0
    for name, expected, says in CASES:
        reference = args.reference
        candidate = args.work / f"{name}.lef"
        # The last case cuts a section out of a copy of the reference and compares the reference itself with it
        if name == "reference_cut":
            reference = args.work / "reference_cut.txt"
            reference.write_text(plant("pin_missing", text))
            candidate = args.reference
        else:
            try:
                candidate.write_text(plant(name, text))
            except (ValueError, AttributeError) as error:
                say(f"FAIL cannot plant {name}: {error}")
                failed += 1
                continue
        result = subprocess.run([sys.executable, str(SCRIPT), "compare", str(reference), str(candidate)],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        (args.work / f"{name}.log").write_text(output)
        line = next((line for line in output.splitlines() if re.match(says, line)), None)
        if result.returncode != expected:
            say(f"FAIL {name}: exit {result.returncode}, not {expected}; see {args.work / name}.log")
            failed += 1
        elif line is None:
            say(f"FAIL {name}: no line matching '{says}'; see {args.work / name}.log")
            failed += 1
        else:
            say(f"pass {name}: exit {result.returncode}, '{line}'")
    if failed:
        say(f"FAIL {failed} of {len(CASES)} cases")
        return 1
    say(f"PASS the comparison passed the equal copy and failed each of {len(CASES) - 1} planted faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
