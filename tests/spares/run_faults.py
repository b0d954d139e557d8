#!/usr/bin/env python3
"""Spare checks on the placed layout and on faulty copies of it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
REPORT = ROOT / "scripts/spare_report.py"
TARGETS = ROOT / "scripts/check_targets.py"


def run(words, log):
    result = subprocess.run([str(word) for word in words], capture_output=True, text=True, cwd=ROOT)
    text = result.stdout + result.stderr
    log.write_text(text)
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF with spares")
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--config", type=Path, default=ROOT / "flow/config.mk")
    parser.add_argument("--chains", type=Path, help="the stitch's chain report")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    outcomes = []

    def judge(name, code, text, expect_code, says):
        lines = [line for line in text.splitlines() if re.search(says, line)]
        good = (expect_code is None or code == expect_code) and bool(lines)
        print(f"spare_faults: {'pass' if good else 'FAIL'} {name}: exit {code}"
              + (f" (expected {expect_code})" if expect_code is not None else ""), flush=True)
        for line in lines[:3] if good else text.splitlines()[-8:]:
            print(f"    {line}", flush=True)
        outcomes.append(good)
        return good

    report = [sys.executable, REPORT, "--plan", args.plan, "--def"]
    targets = [sys.executable, TARGETS, "--netlist", args.netlist, "--config", args.config,
               "--chains", args.chains or work / "no_chain_report", "--def"]

    # The good layout first, or nothing below means anything
    if not judge("good layout", *run(report + [args.def_file], work / "good.log"), 0, r"^spare_report: PASS "):
        print("spare_faults: FAIL the good layout does not pass, so the faults were not planted", flush=True)
        return 1
    # Its utilization alone is judged here; the other targets are check-targets' own
    judge("utilization of the good layout", *run(targets + [args.def_file], work / "good_targets.log"), None,
          r"^check_targets: ok   utilization: ")

    # Plant the faults
    code, text = run([sys.executable, HERE / "plant.py", "--def", args.def_file, "--plan", args.plan,
                      "--out", work], work / "plant.log")
    print(text.rstrip(), flush=True)
    if code != 0:
        print("spare_faults: FAIL the faults could not be planted", flush=True)
        return 1
    manifest = [line.split("\t") for line in (work / "manifest.tsv").read_text().splitlines() if line]

    # Each faulty copy must fail with its own line
    for name, path, says in manifest:
        if name == "excess_area":
            judge(name, *run(targets + [path], work / f"{name}.log"), 1, says)
            continue
        judge(name, *run(report + [path], work / f"{name}.log"), 1, says)
        if name == "output_on_design_net":
            spare = (work / "in_use.txt").read_text().split()[0]
            judge(f"{name}, with {spare} in use",
                  *run(report + [path, "--in-use", work / "in_use.txt"], work / f"{name}_in_use.log"), 0,
                  rf"^spare_report:   {spare} \S+: .*Y -> ")

    failed = outcomes.count(False)
    print(f"spare_faults: {len(outcomes) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
