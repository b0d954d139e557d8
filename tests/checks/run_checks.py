#!/usr/bin/env python3
"""Each check of scripts/check_targets.py passes the good layout and fails its own bad input."""

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts/check_targets.py"
GOOD = {"--def": "good.def", "--netlist": "good.v", "--chains": "good_chains.txt", "--config": "good_config.mk"}

# Case name, the inputs that differ from the good ones, the check that must fail
CASES = [
    ("good", {}, None),
    ("missing input", {"--def": "absent.def"}, "inputs"),
    ("aspect", {"--def": "bad_aspect.def"}, "aspect"),
    ("utilization", {"--netlist": "bad_utilization.v"}, "utilization"),
    ("macro count", {"--def": "bad_macro_count.def"}, "macro_count"),
    ("macro orientation", {"--def": "bad_macro_orientation.def"}, "macro_orientation"),
    ("halo", {"--def": "bad_halo.def"}, "halo"),
    ("pin sides", {"--def": "bad_pin_sides.def"}, "pin_sides"),
    ("routing layers", {"--config": "bad_routing_layers.mk"}, "routing_layers"),
    ("routed layers", {"--def": "bad_routed_layers.def"}, "routed_layers"),
    ("scan hooks", {"--config": "bad_scan_hooks.mk"}, "scan_hooks"),
    ("masters", {"--def": "bad_masters.def"}, "masters"),
    ("chains", {"--def": "bad_chains.def"}, "chains"),
    ("chain clocks", {"--def": "bad_chain_clocks.def"}, "chain_clocks"),
    ("chain balance", {"--def": "bad_chain_balance.def"}, "chain_balance"),
    ("lockups", {"--def": "bad_lockups.def"}, "lockups"),
    ("chain domains", {"--def": "bad_chain_domains.def"}, "chain_domains"),
    ("synchronizers", {"--def": "bad_synchronizers.def"}, "synchronizers"),
    ("chain report", {"--chains": "bad_chain_report.txt"}, "chain_report"),
]


def run(inputs):
    words = [sys.executable, str(SCRIPT)]
    for flag, name in {**GOOD, **inputs}.items():
        words += [flag, str(HERE / name)]
    result = subprocess.run(words, capture_output=True, text=True)
    failed = [line.split()[2].rstrip(":") for line in result.stdout.splitlines() if line.startswith("check_targets: FAIL")]
    return result.returncode, failed


def main():
    passed = failed = 0
    for name, inputs, expected in CASES:
        code, failures = run(inputs)
        if expected is None:
            good = code == 0 and not failures
            seen = "passes" if good else f"exit {code}, failed {failures}"
        else:
            good = code != 0 and expected in failures
            seen = f"exit {code}, failed {failures}"
        print(f"run_checks: {'pass' if good else 'FAIL'} {name}: {seen}", flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
