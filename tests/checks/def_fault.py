#!/usr/bin/env python3
"""A copy of the routed DEF with one SRAM clock fault, for the SRAM clock check to catch."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_sram_clocks as clocks  # noqa: E402


def name_pattern(name):
    """Match a plain name in the DEF, where brackets may be escaped."""
    return "".join(r"\\?" + re.escape(char) if char in "[]" else re.escape(char) for char in name)


class Nets:
    """The NETS section of a DEF as statements that can be edited by net name."""

    def __init__(self, text):
        match = re.search(r"^\s*NETS\s+\d+\s*;\s*\n(.*?)^\s*END\s+NETS", text, re.M | re.S)
        if not match:
            raise ValueError("the DEF has no NETS section")
        self.head, self.tail = text[:match.start(1)], text[match.end(1):]
        self.statements = re.split(r"(?<=;)\n", match.group(1))
        self.index = {}
        for number, statement in enumerate(self.statements):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                self.index[words[1].replace("\\", "")] = number

    def move(self, inst, pin, source, target):
        """Take the pin inst/pin off net source and put it on net target."""
        token = re.compile(r"\(\s*" + name_pattern(inst) + r"\s+" + re.escape(pin) + r"\s*\)")
        number = self.index[source]
        statement, count = token.subn("", self.statements[number], count=1)
        if count != 1:
            raise ValueError(f"no pin {inst}/{pin} on net {source}")
        self.statements[number] = statement
        number = self.index[target]
        words = self.statements[number].split(None, 2)
        escaped = inst.replace("[", "\\[").replace("]", "\\]")
        self.statements[number] = f"{words[0]} {words[1]} ( {escaped} {pin} ) {words[2] if len(words) > 2 else ''}"

    def text(self):
        return self.head + "\n".join(self.statements) + self.tail


def branch(netlist, sram):
    """The gate of an SRAM and the first buffer behind it, by the check's own walk."""
    gate, problems = clocks.check_sram(netlist, sram)
    if gate is None or problems:
        raise ValueError(f"{sram} has no clean branch to fault: {problems}")
    gated = netlist.net(gate, "GCLK")
    buffer, pin = netlist.loads_of[gated][0]
    return gate, gated, buffer


def inverted_enable(netlist, gate):
    """The enable net of a gate and a net on its path from the ce register with one inversion more or less."""
    enable_net = netlist.net(gate, "ENA")
    register, cells = netlist.source(enable_net)
    if register is None or register[0] == "PIN":
        raise ValueError(f"the enable of {gate} has no register to invert")
    path = [netlist.net(register[0], register[1])] + [netlist.net(inst, "Y") for inst in reversed(cells)]
    parity = 0
    for net, inst in zip(path, [None] + list(reversed(cells))):
        if inst is not None and clocks.INVERTER.match(netlist.master(inst)):
            parity ^= 1
        if parity != netlist.inversions(cells) % 2:
            return enable_net, net
    raise ValueError(f"the enable path of {gate} has no inverter, so no net on it carries the inverse of ce")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--bypass-gate", action="store_true", help="clock the first SRAM's driver from its gate's clock")
    parser.add_argument("--share-gate", action="store_true", help="hang the second SRAM's pin on the first's driver")
    parser.add_argument("--swap-enable", action="store_true", help="enable the first SRAM's gate by the second's ce")
    parser.add_argument("--invert-enable", action="store_true",
                        help="enable the first SRAM's gate by the inverse of its own ce")
    parser.add_argument("--untest-gate", metavar="INSTANCE",
                        help="put the test enable of this clock gate on its own enable, off scan_en")
    args = parser.parse_args()

    try:
        text = args.def_file.read_text()
        netlist = clocks.Netlist(clocks.layout.read_def(args.def_file),
                                 clocks.layout.read_lef([clocks.layout.LEF_DIR / name for name in clocks.layout.LEF_FILES]))
        srams = sorted(name for name, component in netlist.design["components"].items()
                       if clocks.SRAM.match(component["master"]))
        if len(srams) < 2:
            raise ValueError(f"{len(srams)} SRAMs in the layout")
        first, second = srams[:2]
        nets = Nets(text)
        gate, gated, buffer = branch(netlist, first)
        if args.bypass_gate:
            nets.move(buffer, "A", gated, netlist.net(gate, "CLK"))
            print(f"def_fault: {buffer} of {first} clocked from the clock of {gate}, which is bypassed", flush=True)
        if args.share_gate:
            nets.move(second, "clk", netlist.net(second, "clk"), netlist.net(first, "clk"))
            print(f"def_fault: {second} clocked by the branch of {first} through {gate}", flush=True)
        if args.swap_enable:
            other, _, _ = branch(netlist, second)
            nets.move(gate, "ENA", netlist.net(gate, "ENA"), netlist.net(other, "ENA"))
            print(f"def_fault: {gate} enabled by the ce of {second}", flush=True)
        if args.invert_enable:
            source, target = inverted_enable(netlist, gate)
            nets.move(gate, "ENA", source, target)
            print(f"def_fault: {gate} enabled from net {target}, the inverse of its ce", flush=True)
        if args.untest_gate:
            nets.move(args.untest_gate, "SE", netlist.net(args.untest_gate, "SE"), netlist.net(args.untest_gate, "ENA"))
            print(f"def_fault: test enable of {args.untest_gate} on its enable net, off scan_en", flush=True)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"def_fault: FAIL {error}", flush=True)
        return 2
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(nets.text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
