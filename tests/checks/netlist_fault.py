#!/usr/bin/env python3
"""A copy of the final netlist with one fault, for the scan shift and unknown-output benches to catch."""

import argparse
import re
import sys
from pathlib import Path


def break_chain(text, report, chain, position):
    """Tie the scan input of one flop of a chain low, as an open stitch would leave it."""
    flops = []
    current = None
    for line in report.read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and words[0] == "flop" and current == chain:
            flops.append(words[1].replace("\\", ""))
    if position >= len(flops):
        raise ValueError(f"chain {chain} has {len(flops)} flops, no position {position}")
    name = flops[position]
    head = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\(", text, re.M)
    if not head:
        raise ValueError(f"no instance {name} in the netlist")
    end = text.index(");", head.end())
    cell = text[head.start():end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
    if count != 1:
        raise ValueError(f"{name} has {count} scan inputs")
    print(f"netlist_fault: scan input of {name}, flop {position} of chain {chain}, tied low", flush=True)
    return text[:head.start()] + broken + text[end:]


def open_output(text, port):
    """Cut an output port from its driver and leave it undriven."""
    connections = len(re.findall(r"\(\s*" + re.escape(port) + r"\s*\)", text))
    assigns = len(re.findall(r"^\s*assign\s+" + re.escape(port) + r"\s*=", text, re.M))
    if connections + assigns == 0:
        raise ValueError(f"nothing drives {port} in the netlist")
    text = re.sub(r"\(\s*" + re.escape(port) + r"\s*\)", f"({port}_cut)", text)
    text = re.sub(r"^(\s*)assign\s+" + re.escape(port) + r"\s*=", rf"\1assign {port}_cut =", text, flags=re.M)
    text = text.replace("endmodule", f" wire {port}_cut;\n wire {port}_open;\n assign {port} = {port}_open;\nendmodule", 1)
    print(f"netlist_fault: output {port} cut from its driver and left open", flush=True)
    return text


def ungate_scan_out(text, chain):
    """Hold the scan_mode input of one chain's output gate high, as if the gate were left out."""
    name = f"scan_out_gate_{chain}"
    head = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not head:
        raise ValueError(f"no instance {name} in the netlist")
    end = text.index(");", head.end())
    cell, count = re.subn(r"\.B\([^)]*\)", ".B(1'b1)", text[head.start():end])
    if count != 1:
        raise ValueError(f"{name} has {count} inputs B")
    print(f"netlist_fault: scan_mode input of {name} tied high, so scan_out[{chain}] carries the chain", flush=True)
    return text[:head.start()] + cell + text[end:]


def untest_gate(text, name):
    """Tie the test enable of one clock gate low, as synthesis leaves an inferred gate before the scan swap."""
    head = re.search(r"^\s*ICG\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not head:
        raise ValueError(f"no clock gate {name} in the netlist")
    end = text.index(");", head.end())
    cell, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[head.start():end])
    if count != 1:
        raise ValueError(f"{name} has {count} test enables")
    print(f"netlist_fault: test enable of the clock gate {name} tied low", flush=True)
    return text[:head.start()] + cell + text[end:]


def open_d(text, name):
    """Cut the D input of one flop from its net and leave it undriven, as an open at the pin would."""
    pattern = r"^\s*\w+\s+\\?" + re.escape(name) + r"(?:\$\S*)?\s+\("
    heads = list(re.finditer(pattern, text, re.M))
    if len(heads) != 1:
        raise ValueError(f"{len(heads)} instances named {name} in the netlist, not 1")
    head = heads[0]
    end = text.index(");", head.end())
    net = re.search(r"\.D\(([^)]*)\)", text[head.start():end])
    if not net:
        raise ValueError(f"{name} has no input D")
    cell = re.sub(r"\.D\([^)]*\)", ".D(fault_d_open)", text[head.start():end])
    text = text[:head.start()] + cell + text[end:]
    text = text.replace("endmodule", " wire fault_d_open;\nendmodule", 1)
    print(f"netlist_fault: D of {name} cut from {net.group(1).strip()} and left undriven", flush=True)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN")
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--report", type=Path, help="the stitch's chain report, for --break-chain")
    parser.add_argument("--open-output", metavar="PORT")
    parser.add_argument("--ungate-scan-out", type=int, metavar="CHAIN")
    parser.add_argument("--untest-gate", metavar="INSTANCE", help="a clock gate whose test enable is tied low")
    parser.add_argument("--open-d", metavar="INSTANCE", help="a flop whose D input is left undriven")
    args = parser.parse_args()

    try:
        for path in [args.netlist] + ([args.report] if args.break_chain is not None else []):
            if path is None or not path.is_file():
                raise ValueError(f"no input {path}")
        text = args.netlist.read_text()
        if args.break_chain is not None:
            text = break_chain(text, args.report, args.break_chain, args.position)
        if args.open_output:
            text = open_output(text, args.open_output)
        if args.ungate_scan_out is not None:
            text = ungate_scan_out(text, args.ungate_scan_out)
        if args.untest_gate:
            text = untest_gate(text, args.untest_gate)
        if args.open_d:
            text = open_d(text, args.open_d)
    except ValueError as error:
        print(f"netlist_fault: FAIL {error}", flush=True)
        return 2
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
