#!/usr/bin/env python3
"""Small placed layouts on which the own layout checks are seen to pass and to fail."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FLAVOUR = "R"
STAGES = 16
BULK = 320

# Variants: hold uncertainty for the repair, and the clock chain put in front of half the core flops
VARIANTS = {
    "good": {"HOLD_PS": 5, "SKEW_BUFFERS": 0},
    "many_hold": {"HOLD_PS": 60, "SKEW_BUFFERS": 0},
    "skewed": {"HOLD_PS": 5, "SKEW_BUFFERS": 14},
}


def cell(master, name, pins):
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    return f"  {master}_ASAP7_75t_{FLAVOUR} {name} ({connections});"


def netlist():
    """Two registers of clk_core, one of clk_half, an SRAM fed from flops, a scan chain and some bulk logic."""
    lines = ["// Small layout case of the own checks", "module layout_case (clk_core, clk_half, se, si, so, d_in, q_out, b_in, b_out);",
             "  input clk_core, clk_half, se, si;", "  output so;", f"  input [{STAGES - 1}:0] d_in;",
             f"  output [{STAGES - 1}:0] q_out;", "  input b_in;", "  output b_out;"]
    wires = []
    body = []
    chain = "si"
    flops = []
    for index in range(STAGES):
        flops.append(("a", index, "clk_core", f"d_in[{index}]"))
    for index in range(STAGES):
        wires += [f"x{index}", f"y{index}"]
        body.append(cell("XOR2x2", f"mix{index}", {"A": f"a{index}", "B": f"a{(index + 1) % STAGES}", "Y": f"x{index}"}))
        body.append(cell("NAND2x1", f"gate{index}", {"A": f"x{index}", "B": f"a{(index + 3) % STAGES}", "Y": f"y{index}"}))
        flops.append(("b", index, "clk_core", f"y{index}"))
    for index in range(STAGES):
        flops.append(("c", index, "clk_half", f"b{index}"))
    for stage, index, clock, data in flops:
        wires.append(f"{stage}{index}")
        body.append(cell("SDFHx1", f"{stage}_reg{index}", {"CLK": clock, "D": data, "SE": "se", "SI": chain,
                                                          "QN": f"{stage}{index}"}))
        chain = f"{stage}{index}"
    body.append(f"  assign so = {chain};")
    for index in range(STAGES):
        body.append(f"  assign q_out[{index}] = c{index};")

    # SRAM with address, data and controls straight from registers
    sram = {"clk": "clk_core", "we_in": "a0", "ce_in": "a1"}
    sram.update({f"addr_in[{bit}]": f"a{bit + 2}" for bit in range(6)})
    sram.update({f"wd_in[{bit}]": f"b{bit % STAGES}" for bit in range(21)})
    sram.update({f"rd_out[{bit}]": f"ram{bit}" for bit in range(21)})
    wires += [f"ram{bit}" for bit in range(21)]
    body.append("  fakeram7_64x21 ram (" + ", ".join(f".{pin}({net})" for pin, net in sram.items()) + ");")

    # Bulk logic from port to port, which only adds area
    previous = "b_in"
    for index in range(BULK):
        wires.append(f"bulk{index}")
        body.append(cell("XOR2x2", f"bulk_gate{index}", {"A": previous, "B": f"d_in[{index % STAGES}]",
                                                        "Y": f"bulk{index}"}))
        previous = f"bulk{index}"
    body.append(f"  assign b_out = {previous};")
    return "\n".join(lines + [f"  wire {name};" for name in wires] + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/cases")
    parser.add_argument("variants", nargs="*", default=list(VARIANTS))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    source = args.out / "layout_case.v"
    source.write_text(netlist())
    for variant in args.variants:
        folder = args.out / variant
        (folder / "logs").mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, CASE_NETLIST=str(source), CASE_FOLDER=str(folder),
                           **{f"CASE_{key}": str(value) for key, value in VARIANTS[variant].items()})
        log = folder / "logs/layout_case.log"
        print(f"layout_case: building {variant} in {folder}", flush=True)
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(HERE / "layout_case.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment)
        if result.returncode != 0 or not (folder / "layout.def").is_file():
            print(f"layout_case: FAIL {variant} (exit {result.returncode}); see {log}", flush=True)
            return 1
    print(f"layout_case: {len(args.variants)} variants built", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
