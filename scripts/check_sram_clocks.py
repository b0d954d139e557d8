#!/usr/bin/env python3
"""Clock gates of the routed layout: each SRAM clock pin behind its own gate, enabled by its ce register, and the
test enable of every clock gate, the SRAMs' and the registers', on scan_en."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets as layout  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(CK)?INV")
REGISTER = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
DEPTH = 16


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins_of = {}
        self.driver_of = {}
        self.loads_of = {}
        self.ports_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports_of.setdefault(net, []).append(pin)
                    continue
                self.pins_of.setdefault(inst, {})[pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver_of[net] = (inst, pin)
                else:
                    self.loads_of.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        if master is None:
            raise ValueError(f"no LEF view of {self.master(inst)} ({inst})")
        return master["pins"].get(pin, "INPUT")

    def net(self, inst, pin):
        return self.pins_of.get(inst, {}).get(pin)

    def inversions(self, cells):
        return sum(1 for inst in cells if INVERTER.match(self.master(inst)))

    def source(self, net):
        """Follow a net up through buffers and inverters to the cell or port that makes its value."""
        cells = []
        for _ in range(DEPTH):
            if net is None:
                return None, cells
            if net in self.driver_of:
                inst, pin = self.driver_of[net]
                master = self.master(inst)
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
                    cells.append(inst)
                    net = self.net(inst, "A")
                    continue
                return (inst, pin), cells
            ports = self.ports_of.get(net, [])
            return (("PIN", ports[0]) if ports else None), cells
        return None, cells


def check_sram(netlist, sram):
    """Return the gate of one SRAM, with the problems found on the way."""
    problems = []
    net = netlist.net(sram, "clk")
    if net is None:
        return None, ["its clock pin is open"]

    # Walk from the pin up through the driver buffers, each net serving this SRAM alone
    buffers = []
    load = (sram, "clk")
    for _ in range(DEPTH):
        loads = netlist.loads_of.get(net, []) + [("PIN", port) for port in netlist.ports_of.get(net, [])]
        if loads != [load]:
            problems.append(f"net {net} on its clock path also drives {len(loads) - 1} other pins")
        driver = netlist.driver_of.get(net)
        if driver is None:
            ports = netlist.ports_of.get(net)
            source = f"the port {ports[0]}" if ports else f"the undriven net {net}"
            return None, problems + [f"its clock comes from {source} through {len(buffers)} buffers and no clock gate"]
        inst, pin = driver
        if BUFFER.match(netlist.master(inst)) and pin == "Y":
            buffers.append(inst)
            load = (inst, "A")
            net = netlist.net(inst, "A")
            continue
        break
    else:
        return None, problems + [f"more than {DEPTH} buffers ahead of its clock pin"]
    if not (CLOCK_GATE.match(netlist.master(inst)) and pin == "GCLK"):
        return None, problems + [f"its clock comes from {inst}/{pin} ({netlist.master(inst)}), not from a clock gate"]
    gate = inst
    if not buffers:
        problems.append(f"the gate {gate} drives the pin with no driver buffer")

    # The enable and the SRAM's ce come from the same register pin with as many inversions, so that the gate
    # opens exactly on the cycles that access the SRAM
    enable, enable_cells = netlist.source(netlist.net(gate, "ENA"))
    select, select_cells = netlist.source(netlist.net(sram, "ce_in"))
    if enable is None or enable[0] == "PIN" or not REGISTER.match(netlist.master(enable[0])):
        problems.append(f"the enable of {gate} does not come from a register ({enable})")
    elif select is None or select[0] != enable[0]:
        problems.append(f"the enable of {gate} comes from {enable[0]}, the SRAM's ce from "
                        f"{select[0] if select else 'no cell'}")
    elif select[1] != enable[1]:
        problems.append(f"the enable of {gate} comes from {'/'.join(enable)}, the SRAM's ce from {'/'.join(select)}")
    else:
        enable_inversions = netlist.inversions(enable_cells)
        select_inversions = netlist.inversions(select_cells)
        if enable_inversions % 2 != select_inversions % 2:
            problems.append(f"the enable of {gate} is the inverse of the SRAM's ce: {enable_inversions} inverters "
                            f"from {'/'.join(enable)} to ENA, {select_inversions} to ce_in")

    # The gate's clock comes through buffers from a clock port, and its test enable from scan_en
    clock, _ = netlist.source(netlist.net(gate, "CLK"))
    if clock is None or clock[0] != "PIN":
        problems.append(f"the clock of {gate} does not come from a clock port through buffers ({clock})")
    test, _ = netlist.source(netlist.net(gate, "SE"))
    if test != ("PIN", "scan_en"):
        problems.append(f"the test enable of {gate} does not come from scan_en ({test})")
    return gate, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=layout.RESULTS / "6_final.def", help="routed DEF")
    parser.add_argument("--lef", type=Path, nargs="*", default=[layout.LEF_DIR / name for name in layout.LEF_FILES])
    parser.add_argument("--srams", type=int, default=sum(layout.MACROS.values()), help="SRAMs that the design has")
    args = parser.parse_args()

    try:
        for path in [args.def_file, *args.lef]:
            if not path.is_file():
                raise FileNotFoundError(f"no file {path}")
        print(f"check_sram_clocks: reading {args.def_file}", flush=True)
        netlist = Netlist(layout.read_def(args.def_file), layout.read_lef(args.lef))
        srams = sorted(name for name, component in netlist.design["components"].items()
                       if SRAM.match(component["master"]))
    except (OSError, ValueError, IndexError) as error:
        print(f"check_sram_clocks: FAIL cannot run: {error}", flush=True)
        return 2
    if len(srams) != args.srams:
        print(f"check_sram_clocks: FAIL cannot run: {len(srams)} SRAMs in the layout, not {args.srams}", flush=True)
        return 2

    # Check each SRAM, then that no gate serves two
    failed = []
    served = {}
    for sram in srams:
        try:
            gate, problems = check_sram(netlist, sram)
        except ValueError as error:
            gate, problems = None, [str(error)]
        if gate is not None:
            served.setdefault(gate, []).append(sram)
        if problems:
            failed.append(sram)
            for problem in problems:
                print(f"check_sram_clocks: FAIL {sram}: {problem}", flush=True)
        else:
            print(f"check_sram_clocks: ok   {sram} <- {gate} ({netlist.master(gate)})", flush=True)
    for gate, names in served.items():
        if len(names) > 1:
            failed += names
            print(f"check_sram_clocks: FAIL the gate {gate} clocks {len(names)} SRAMs: {', '.join(names)}", flush=True)

    # Every clock gate, the registers' included, opens in shift mode by scan_en, so that the chains take every clock
    gates = sorted(name for name, component in netlist.design["components"].items()
                   if CLOCK_GATE.match(component["master"]))
    untested = []
    for gate in gates:
        try:
            test, _ = netlist.source(netlist.net(gate, "SE"))
        except ValueError as error:
            test = str(error)
        if test != ("PIN", "scan_en"):
            untested.append(gate)
            print(f"check_sram_clocks: FAIL the test enable of the clock gate {gate} comes from {test}, not scan_en",
                  flush=True)

    status = 0
    if failed:
        print(f"check_sram_clocks: FAIL {len(set(failed))} of {len(srams)} SRAM clock pins are not driven through "
              "their own gate", flush=True)
        status = 1
    if untested or not gates:
        print(f"check_sram_clocks: FAIL {len(untested)} of {len(gates)} clock gates have their test enable off "
              "scan_en", flush=True)
        status = 1
    if status == 0:
        print(f"check_sram_clocks: PASS {len(srams)} SRAM clock pins, each through its own gate and driver; "
              f"the test enable of all {len(gates)} clock gates on scan_en", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
