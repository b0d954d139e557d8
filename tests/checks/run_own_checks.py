#!/usr/bin/env python3
"""Each own layout check passes a good input and fails its bad ones."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SCRIPTS = ROOT / "scripts"
CASE_SDC = HERE / "layout_case.sdc"


def run(words, log):
    """Run a command from the project's root; returns its exit code and output."""
    result = subprocess.run([str(word) for word in words], capture_output=True, text=True, cwd=ROOT)
    text = result.stdout + result.stderr
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(text)
    return result.returncode, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, default=ROOT / "build/flow/results/asap7/dlsync/base")
    parser.add_argument("--netlist", type=Path, help="default: 6_final.v of --results")
    parser.add_argument("--chains", type=Path, help="default: the stitch's scan_chains.txt beside --results")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/faults")
    args = parser.parse_args()
    netlist = args.netlist or args.results / "6_final.v"
    chains = args.chains or Path(str(args.results).replace("/results/", "/reports/")) / "scan_chains.txt"
    work = args.work.resolve()
    cases = work / "cases"
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")

    outcomes = []

    def judge(name, code, text, expect_fail, says=None):
        if expect_fail:
            good = code != 0 and (says is None or re.search(says, text, re.M) is not None)
        else:
            good = code == 0
        seen = f"exit {code}" + (f", says '{says}'" if says and good and expect_fail else "")
        print(f"run_own_checks: {'pass' if good else 'FAIL'} {name}: {seen}", flush=True)
        outcomes.append(good)

    # Small layouts: good, with many hold buffers, and with a skewed clock
    code, text = run([sys.executable, HERE / "layout_case.py", "--out", cases], work / "layout_case.log")
    print(text.strip(), flush=True)
    if code != 0:
        print("run_own_checks: FAIL the small layouts could not be built", flush=True)
        print("0 passed, 1 failed")
        return 1
    good = cases / "good"
    def hold_report(variant, *extra):
        folder = cases / variant
        return [sys.executable, SCRIPTS / "hold_report.py", "--def", folder / "layout.def", "--spef", folder / "FF.spef",
                "--sdc", CASE_SDC, "--work", work / f"hold_report_{variant}", *extra]
    judge("hold_report good", *run(hold_report("good"), work / "hold_report_good.log"), False)
    judge("hold_report many buffers", *run(hold_report("many_hold"), work / "hold_report_many.log"),
          True, r"^hold_report: FAIL hold buffers are [\d.]+% of standard-cell area")
    judge("hold_report wrong names", *run(hold_report("good", "--pattern", r"^hb\d+$"), work / "hold_report_names.log"),
          True, r"^hold_report: FAIL 0 cells match")
    judge("hold_report names that take in other cells", *run(hold_report("good", "--pattern", r"^"),
                                                             work / "hold_report_strangers.log"),
          True, r"^hold_report: FAIL cannot run: \d+ cells named as hold buffers are no buffers")

    def clock_report(variant):
        folder = cases / variant
        return [sys.executable, SCRIPTS / "clock_report.py", "--def", folder / "layout.def", "--spef-dir", folder,
                "--sdc", CASE_SDC, "--clocks", "clk_core", "clk_half", "--work", work / f"clock_report_{variant}"]
    judge("clock_report good", *run(clock_report("good"), work / "clock_report_good.log"), False)
    judge("clock_report skewed", *run(clock_report("skewed"), work / "clock_report_skewed.log"),
          True, r"^clock_report: FAIL .*missed: .*TT clk_core.*TT core-half")

    vt_share = [sys.executable, SCRIPTS / "vt_share.py", "--def"]
    judge("vt_share good", *run(vt_share + [good / "layout.def"], work / "vt_share_good.log"), False)
    judge("vt_share SLVT", *run(vt_share + [HERE / "bad_vt_share.def"], work / "vt_share_slvt.log"),
          True, r"^vt_share: FAIL SLVT is 60.00%")
    judge("vt_share not a layout", *run(vt_share + [CASE_SDC], work / "vt_share_text.log"),
          True, r"^vt_share: FAIL cannot run: .* has no COMPONENTS section")

    # Faults in the final netlist for the two benches, run through their make targets
    def bench(target, folder, **settings):
        words = ["make", "--no-print-directory", "-f", ROOT / "scripts/checks.mk", target, f"CHECKS_BUILD={work / folder}"]
        return run(words + [f"CHECKS_{key}={value}" for key, value in settings.items()], work / f"{folder}.log")

    if not netlist.is_file() or not chains.is_file():
        print(f"run_own_checks: FAIL no final netlist {netlist} or chain report {chains}", flush=True)
        outcomes.append(False)
    else:
        # A chain cut in the middle
        code, text = run([sys.executable, HERE / "netlist_fault.py", "--netlist", netlist, "--report", chains,
                          "--break-chain", "7", "--output", work / "broken_chain.v"], work / "fault_chain.log")
        judge("fault: chain 7 cut", code, text, False)
        judge("scan_shift cut chain", *bench("scan-shift", "scan_shift_cut", NETLIST=work / "broken_chain.v",
                                             CHAINS=chains), True, r"^scan_shift: chain  7: FAIL")

        # A chain length that the netlist does not have
        heads = [line for line in chains.read_text().splitlines() if line.startswith("chain ")]
        words = heads[3].split()
        words[3] = str(int(words[3]) - 1)
        heads[3] = " ".join(words)
        (work / "short_chain.txt").write_text("\n".join(heads) + "\n")
        judge("scan_shift wrong length", *bench("scan-shift", "scan_shift_length", NETLIST=netlist,
                                                CHAINS=work / "short_chain.txt"), True, r"^scan_shift: chain  3: FAIL")

        # An inferred clock gate whose test enable stayed tied low, so the flops behind it take a shift clock only
        # while its functional enable is high. The shift bench missed this fault on release 2.0's netlist (a
        # listed miss, doc/verification.rst); make sram-clocks catches it in the layout (below).
        code, text = run([sys.executable, HERE / "netlist_fault.py", "--netlist", netlist, "--untest-gate",
                          "clockgate$_1", "--output", work / "untested_gate.v"], work / "fault_gate.log")
        judge("fault: clockgate$_1 test enable low", code, text, False)
        judge("scan_shift gate without test enable", *bench("scan-shift", "scan_shift_gate",
                                                            NETLIST=work / "untested_gate.v", CHAINS=chains),
              True, r"^scan_shift: chain +\d+: FAIL")

        # A control output left open
        code, text = run([sys.executable, HERE / "netlist_fault.py", "--netlist", netlist, "--open-output", "tim_lock",
                          "--output", work / "open_output.v"], work / "fault_output.log")
        judge("fault: tim_lock open", code, text, False)
        judge("xprop open output", *bench("xprop", "xprop_open", NETLIST=work / "open_output.v"),
              True, r"xprop: FAIL unknown control outputs .*tim_lock")

        # A scan output whose gate passes the chain outside test mode
        code, text = run([sys.executable, HERE / "netlist_fault.py", "--netlist", netlist, "--ungate-scan-out", "5",
                          "--output", work / "ungated_scan_out.v"], work / "fault_scan_out.log")
        judge("fault: scan_out[5] ungated", code, text, False)
        judge("xprop scan output ungated", *bench("xprop", "xprop_scan_out", NETLIST=work / "ungated_scan_out.v"),
              True, r"xprop: FAIL scan_out is not 0 in functional mode")

    # SRAM clock faults in the routed DEF: a gate bypassed, a gate shared by two SRAMs, an enable from another ce,
    # an enable inverted from its own ce
    layout_def = args.results / "6_final.def"
    sram_clocks = [sys.executable, SCRIPTS / "check_sram_clocks.py", "--def"]
    if not layout_def.is_file():
        print(f"run_own_checks: FAIL no routed DEF {layout_def}", flush=True)
        outcomes.append(False)
    else:
        judge("sram_clocks good", *run(sram_clocks + [layout_def], work / "sram_clocks_good.log"), False)
        for fault, says in [("bypass-gate", r"its clock comes from the port \S+ through \d+ buffers and no clock gate"),
                            ("share-gate", r"^check_sram_clocks: FAIL the gate \S+ clocks 2 SRAMs"),
                            ("swap-enable", r"the enable of \S+ comes from \S+, the SRAM's ce from"),
                            ("invert-enable", r"the enable of \S+ is the inverse of the SRAM's ce")]:
            faulty = work / f"sram_clocks_{fault}.def"
            code, text = run([sys.executable, HERE / "def_fault.py", "--def", layout_def, "--output", faulty,
                              f"--{fault}"], work / f"fault_{fault}.log")
            judge(f"fault: SRAM clock {fault}", code, text, False)
            judge(f"sram_clocks {fault}", *run(sram_clocks + [faulty], work / f"sram_clocks_{fault}.log"), True,
                  r"(?s)" + says + r".*^check_sram_clocks: FAIL \d+ of 11 SRAM clock pins")

        # A register clock gate from synthesis whose test enable is off scan_en, so the flops behind it would take no
        # shift clock while its enable is low
        faulty = work / "sram_clocks_untest-gate.def"
        code, text = run([sys.executable, HERE / "def_fault.py", "--def", layout_def, "--output", faulty,
                          "--untest-gate", "clockgate$_1"], work / "fault_untest-gate.log")
        judge("fault: clock gate test enable", code, text, False)
        judge("sram_clocks untest-gate", *run(sram_clocks + [faulty], work / "sram_clocks_untest-gate.log"), True,
              r"(?s)the test enable of the clock gate clockgate\$_1 comes from .*^check_sram_clocks: FAIL 1 of \d+ "
              r"clock gates have their test enable off scan_en")

    passed = sum(outcomes)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
