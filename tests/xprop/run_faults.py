#!/usr/bin/env python3
"""The unknown-output bench passes a final netlist and fails a copy with an open D at STATUS bit 11's read data."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
READ_DATA_FLOP = "registers.core.cross_rdata[11]"


def run(words, log):
    """Run a command from the project's root; returns its exit code and output."""
    result = subprocess.run([str(word) for word in words], capture_output=True, text=True, cwd=ROOT)
    text = result.stdout + result.stderr
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(text)
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/xprop_faults")
    args = parser.parse_args()
    work = args.work.resolve()
    outcomes = []

    def judge(name, code, text, expect_fail, says=()):
        missing = [pattern for pattern in says if not re.search(pattern, text, re.M)]
        good = (code != 0 if expect_fail else code == 0) and not missing
        seen = f"exit {code}" + (f", missing '{missing[0]}'" if missing else "")
        print(f"xprop_faults: {'pass' if good else 'FAIL'} {name}: {seen}", flush=True)
        outcomes.append(good)

    def xprop(folder, netlist):
        words = ["make", "--no-print-directory", "-f", ROOT / "scripts/checks.mk", "xprop",
                 f"CHECKS_BUILD={work / folder}", f"CHECKS_NETLIST={netlist}"]
        return run(words, work / f"{folder}.log")

    if not args.netlist.is_file():
        print(f"xprop_faults: FAIL no final netlist {args.netlist}", flush=True)
        print("0 passed, 1 failed")
        return 1

    # The netlist as it is
    judge("xprop good", *xprop("good", args.netlist.resolve()), False,
          [r"^xprop: STATUS reads 0x[0-9a-f]{8} after \d+ clk_reg cycles, no bit unknown", r"^xprop: PASS$"])

    # The core's read data flop of STATUS bit 11 with its D open, which only the STATUS read can see
    faulty = work / "open_read_data_11.v"
    code, text = run([sys.executable, ROOT / "tests/checks/netlist_fault.py", "--netlist", args.netlist,
                      "--open-d", READ_DATA_FLOP, "--output", faulty], work / "fault_read_data_11.log")
    print(text.strip(), flush=True)
    judge(f"fault: D of {READ_DATA_FLOP} open", code, text, False)
    judge("xprop STATUS bit 11 unknown", *xprop("open_read_data_11", faulty), True,
          [r"xprop: FAIL unknown bits in the STATUS read data: 11 \(",
           r"^xprop: no control output is unknown after reset", r"^xprop: FAIL$"])

    passed = sum(outcomes)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
