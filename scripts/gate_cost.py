#!/usr/bin/env python3
"""Power of the energy banks' write-data gates against the power at the banks' data pins."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BANK_PATTERN = r"energy_window\.bank\[\d+\]\.ram\.sram"
DATA_BUS = "wd_in"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def fail(message):
    print(f"gate_cost: FAIL {message}", flush=True)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_netlist(path):
    """Instances of a flat structural netlist as name -> (master, {pin: [nets, most significant first]})."""
    text = read_text(path)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for chunk in body.split(";"):
        words = chunk.strip()
        if not words or words == "endmodule" or words.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = statement.match(words)
        if match is None:
            fail(f"{path}: statement not understood: {words[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin in connection.finditer(connections):
            value = pin.group(2)
            nets = [net.strip() for net in value[1:-1].split(",")] if value.startswith("{") else [value]
            pins[pin.group(1)] = [net.lstrip("\\") for net in nets]
        # A spare tie cell is written with no connection at all
        if not pins and connections.strip():
            fail(f"{path}: connections of instance {name} not understood: {connections.strip()[:80]}")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_liberty(paths):
    """Pin direction, capacitance (fF), function and bus width, and whether sequential, of every cell."""
    cells = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if unit is None or unit.group(1).lower() not in ("ff", "pf"):
            fail(f"{path}: no capacitive_load_unit in fF or pF")
        scale = 1000.0 if unit.group(1).lower() == "pf" else 1.0
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cell_text = text[start.end():end]
            pins = {}
            heads = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_text))
            for number, head in enumerate(heads):
                stop = heads[number + 1].start() if number + 1 < len(heads) else len(cell_text)
                pin_text = cell_text[head.end():stop]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_text)
                capacitance = re.search(r"(?<![_\w])capacitance\s*:\s*([\d.eE+-]+)", pin_text)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_text)
                pins[head.group(2)] = {
                    "direction": direction.group(1) if direction else None,
                    "capacitance": float(capacitance.group(1)) * scale if capacitance else 0.0,
                    "function": function.group(1) if function else None,
                    "text": pin_text,
                }
            sequential = re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", cell_text) is not None
            cells[start.group(1)] = {"pins": pins, "sequential": sequential, "path": path}
    return cells


def read_activity(path):
    """Transition density (per second) of every pin that sign-off's power check annotated."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    # The rates come first, then a loop that applies them, which is not read
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach ") and activity:
            break
        match = pattern.match(line)
        if match is None:
            fail(f"{path.name} line {number} not understood: {line[:80]}")
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            fail(f"{path.name} line {number} not understood: {line[:80]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_instance_power(path):
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path.name} has an unknown header")
    power = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            fail(f"{path.name} line not understood: {line[:80]}")
        try:
            power[words[0]] = (words[1], *[float(word) for word in words[2:]])
        except ValueError:
            fail(f"{path.name} line not understood: {line[:80]}")
    return power


def read_wire_caps(path, nets):
    """Total capacitance (fF) of the named nets from a SPEF file in pF."""
    names = {}
    caps = {}
    wanted = set(nets)
    with open(path) as handle:
        if "*C_UNIT 1 PF" not in handle.read(4096):
            fail(f"{path}: the capacitance unit is not 1 PF")
        handle.seek(0)
        for line in handle:
            if line.startswith("*D_NET "):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path.name}: line not understood: {line[:80]}")
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(words[2]) * 1000.0
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    missing = wanted - set(caps)
    if missing:
        fail(f"{path.name} has no net {sorted(missing)[0]} (and {len(missing) - 1} more)")
    return caps


def pin_energy(cell, pin):
    """Mean of the rise and fall energy (pJ) of a macro's input pin, which must not depend on the slew."""
    energies = []
    for kind in ("rise_power", "fall_power"):
        values = set()
        for table in re.finditer(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin["text"]):
            values |= {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{kind} of a data pin is missing or depends on the slew or state, which this script does not model")
        energies.append(values.pop())
    return sum(energies) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="a sign-off output folder with a power check")
    parser.add_argument("--netlist", type=Path, help="final netlist (default: the folder's layout/final.v)")
    parser.add_argument("--spef", type=Path, help="parasitics (default: the folder's parasitics/TT.spef)")
    parser.add_argument("--banks", type=int, default=4, help="expected number of gated SRAMs")
    parser.add_argument("--width", type=int, default=128, help="expected data width of each")
    parser.add_argument("--enables", type=int, default=4, help="expected number of enable signals")
    args = parser.parse_args()
    folder = args.folder
    netlist_path = args.netlist or folder / "layout/final.v"
    spef_path = args.spef or folder / "parasitics/TT.spef"
    print(f"gate_cost: reading {folder}", flush=True)

    # Read the reports before the netlist, so a missing one fails early
    power_folder = folder / "power"
    for path in (power_folder / "instances.tsv", power_folder / "power.tcl", folder / "activity/activity.tcl",
                 netlist_path, spef_path):
        if not path.is_file():
            fail(f"{path} is missing")
    power = read_instance_power(power_folder / "instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    duration_ns = None
    report = folder / "report.json"
    if report.is_file():
        match = re.search(r'"workload_ns"\s*:\s*([\d.eE+-]+)', read_text(report))
        duration_ns = float(match.group(1)) if match else None
    if duration_ns is None:
        fail(f"no workload_ns in {report}")

    # Libraries that the power check read
    libraries = re.search(r"set ::so::libs \[list (.*)\]", read_text(power_folder / "power.tcl"))
    if libraries is None:
        fail("power.tcl names no libraries")
    library_paths = [Path(path) for path in re.findall(r"\"([^\"]+)\"", libraries.group(1))]
    liberty = read_liberty(library_paths)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", read_text(library_paths[0]))
    if voltage is None:
        fail(f"{library_paths[0]} has no nom_voltage")
    voltage = float(voltage.group(1))
    print(f"gate_cost: {len(liberty)} cells from {len(library_paths)} libraries, {voltage} V", flush=True)

    # Connectivity of the netlist
    instances = read_netlist(netlist_path)
    print(f"gate_cost: {len(instances)} instances in {netlist_path}", flush=True)
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = liberty.get(master)
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if cell is None or pin not in cell["pins"]:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                else:
                    direction = cell["pins"][pin]["direction"]
                if direction == "output":
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = (name, bit)
                else:
                    loads[net].append((name, bit))

    def master_of(name):
        return instances[name][0]

    def is_buffer(name):
        cell = liberty.get(master_of(name))
        if cell is None or cell["sequential"]:
            return False
        inputs = [pin for pin, value in cell["pins"].items() if value["direction"] == "input"]
        outputs = [value for value in cell["pins"].values() if value["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        return (outputs[0]["function"] or "").replace(" ", "").strip("()") in (inputs[0], f"!{inputs[0]}")

    def is_repeater(name):
        if not is_buffer(name):
            return False
        cell = liberty[master_of(name)]
        inputs = [pin for pin, value in cell["pins"].items() if value["direction"] == "input"]
        output = next(value for value in cell["pins"].values() if value["direction"] == "output")
        return (output["function"] or "").replace(" ", "").strip("()") == inputs[0]

    def input_nets(name):
        cell = liberty[master_of(name)]
        return {pin: nets[0] for pin, nets in instances[name][1].items()
                if cell["pins"].get(pin, {}).get("direction") == "input"}

    def trace(net):
        """Buffers and inverters between a net and the cell that first drives it otherwise."""
        path = []
        while net in driver and is_buffer(driver[net][0]):
            if len(path) > 1000:
                fail(f"a loop of buffers drives {net}")
            path.append(driver[net][0])
            net = next(iter(input_nets(driver[net][0]).values()))
        return path, (driver[net][0] if net in driver else f"port {net}")

    # Gated SRAMs
    banks = sorted(name for name in instances if re.fullmatch(BANK_PATTERN, name))
    if len(banks) != args.banks:
        fail(f"{len(banks)} energy banks in the netlist, expected {args.banks}")
    for bank in banks:
        bus = instances[bank][1].get(DATA_BUS, [])
        if len(bus) != args.width:
            fail(f"{bank}.{DATA_BUS} has {len(bus)} bits, expected {args.width}")

    # Gates are the two-input cells that drive the data pins and nothing else. Hold repair may put
    # non-inverting buffers between a gate and its pin, each driving only the next.
    gates = {}
    gate_nets = {}
    gate_loads = {}
    repeaters = set()
    for bank in banks:
        for position, net in enumerate(instances[bank][1][DATA_BUS]):
            bit = args.width - 1 - position
            if net not in driver:
                fail(f"{bank}.{DATA_BUS}[{bit}] is not driven by a cell ({net})")
            load_capacitance = None
            while is_repeater(driver[net][0]):
                name = driver[net][0]
                if len(loads[net]) != 1:
                    fail(f"buffer {name} before {bank}.{DATA_BUS}[{bit}] drives {len(loads[net])} pins, not one")
                if name in repeaters or len(repeaters) > 10000:
                    fail(f"buffer {name} lies before more than one data pin")
                repeaters.add(name)
                input_pin, net = next(iter(input_nets(name).items()))
                load_capacitance = liberty[master_of(name)]["pins"][input_pin]["capacitance"]
                if net not in driver:
                    fail(f"buffer {name} before {bank}.{DATA_BUS}[{bit}] is not driven by a cell ({net})")
            name = driver[net][0]
            cell = liberty.get(master_of(name))
            if cell is None or cell["sequential"] or len(input_nets(name)) != 2:
                fail(f"{bank}.{DATA_BUS}[{bit}] is driven by {name} ({master_of(name)}), not by a two-input gate")
            if len(loads[net]) != 1:
                fail(f"gate {name} drives {len(loads[net])} pins, not only {bank}.{DATA_BUS}[{bit}]")
            gates[name] = (bank, bit)
            gate_nets[name] = net
            gate_loads[name] = load_capacitance
    if not gates:
        fail("no gate at the data pins")

    # Enable input: the input that leads back to combinational logic, the data input to a register
    enable_driver = defaultdict(set)
    enable_pins = Counter()
    data_roots = defaultdict(dict)
    for name, (bank, bit) in gates.items():
        roots = {pin: trace(net)[1] for pin, net in input_nets(name).items()}
        registers = [pin for pin, root in roots.items()
                     if not root.startswith("port ") and liberty[master_of(root)]["sequential"]]
        if len(registers) != 1:
            fail(f"gate {name} at {bank}.{DATA_BUS}[{bit}] has {len(registers)} inputs from registers, expected 1")
        enable = next(pin for pin in roots if pin != registers[0])
        if roots[enable].startswith("port ") or len(input_nets(roots[enable])) < 2:
            fail(f"gate {name}: its enable input comes from {roots[enable]}, not from a gate of ce and we")
        enable_driver[bank].add(roots[enable])
        enable_pins[enable] += 1
        data_roots[bank][bit] = roots[registers[0]]

    # Copies of an enable driver, which the layout may make, share its master's function and its input nets
    enables = set()
    for bank in banks:
        shapes = {(frozenset(input_nets(name).values()),
                   next(value["function"] for value in liberty[master_of(name)]["pins"].values()
                        if value["direction"] == "output")) for name in enable_driver[bank]}
        if len(shapes) != 1:
            fail(f"{bank}: its gates are enabled by {len(shapes)} different signals")
        enables |= shapes
    if len(enables) != args.enables:
        fail(f"{len(enables)} enable signals, expected {args.enables}")
    reference = data_roots[banks[0]]
    if len(set(reference.values())) != args.width:
        fail(f"{banks[0]}: write data from {len(set(reference.values()))} registers, expected {args.width}")
    for bank in banks[1:]:
        if data_roots[bank] != reference:
            fail(f"{bank} takes its write data from other registers than {banks[0]}")
    drivers = set().union(*enable_driver.values())

    # Buffers that exist only for the gates: every load is a gate, an enable driver or another such buffer
    related = set(gates) | drivers | repeaters
    candidates = set()
    enable_side = set()
    for name in gates:
        for net in input_nets(name).values():
            path, root = trace(net)
            candidates |= set(path)
            if root in drivers:
                enable_side |= set(path)
    buffers = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates - buffers):
            output = [nets[0] for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS]
            if output and all(load in related | buffers for load, _ in loads[output[0]]):
                buffers.add(name)
                changed = True
    for name in drivers:
        output = [nets[0] for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS]
        if not output or not all(load in set(gates) | buffers for load, _ in loads[output[0]]):
            fail(f"enable driver {name} also drives other cells")
    related |= buffers

    # Count by master
    if enable_side & buffers & set().union(*(set(trace(net)[0]) for name in gates for pin, net in
                                             input_nets(name).items() if trace(net)[1] not in drivers)):
        fail("a buffer lies on both an enable and a data path")
    groups = [("gates", sorted(gates)), ("enable drivers", sorted(drivers)),
              ("enable buffers", sorted(buffers & enable_side)), ("data buffers", sorted(buffers - enable_side)),
              ("buffers at the pins", sorted(repeaters))]
    pins = ", ".join(f"{count} on {pin}" for pin, count in sorted(enable_pins.items()))
    print(f"gate_cost: {len(gates)} gates at {len(banks)} banks' {DATA_BUS}, enable {pins}, data from "
          f"{len(reference)} shared registers", flush=True)
    for label, members in groups:
        counts = Counter(master_of(name) for name in members)
        listing = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
        print(f"gate_cost: {label:18s} {len(members):4d}: {listing or 'none'}", flush=True)
    for bank in banks:
        members = sorted(name for name, (owner, _) in gates.items() if owner == bank)
        sources = ", ".join(f"{name} ({master_of(name)})" for name in sorted(enable_driver[bank]))
        print(f"gate_cost: {bank:32s} {len(members)} gates, enabled by {sources}", flush=True)

    # Power of the added cells
    print(f"gate_cost: power over {duration_ns:.1f} ns by sign-off's power by instance (uW, estimates)", flush=True)
    print(f"gate_cost: {'group':28s} {'leakage':>9s} {'internal':>9s} {'switching':>9s} {'total':>9s}", flush=True)
    totals = {}
    for label, members in groups:
        sums = [0.0, 0.0, 0.0]
        for name in members:
            if name not in power:
                fail(f"instances.tsv has no {name}")
            if power[name][0] != master_of(name):
                fail(f"instances.tsv gives {name} as {power[name][0]}, the netlist as {master_of(name)}")
            internal, switching, leakage = power[name][1:4]
            sums = [sums[0] + leakage * 1e6, sums[1] + internal * 1e6, sums[2] + switching * 1e6]
        totals[label] = sums
        print(f"gate_cost: {label:28s} {sums[0]:9.3f} {sums[1]:9.3f} {sums[2]:9.3f} {sum(sums):9.3f}", flush=True)

    # Extra load on the shared nets: gate-side pin capacitance times the driver's toggle rate
    shared = defaultdict(float)
    shared_nets = 0
    for net, sinks in loads.items():
        if net not in driver or driver[net][0] in related:
            continue
        extra = sum(liberty[master_of(load)]["pins"][pin]["capacitance"] for load, pin in sinks if load in related)
        if extra == 0.0:
            continue
        source, pin = driver[net]
        key = f"{source}.{pin}"
        if key not in activity:
            fail(f"no activity at {key}")
        kind = "data registers" if source in reference.values() else "enable sources"
        shared[kind] += 0.5 * extra * 1e-15 * voltage ** 2 * activity[key] * 1e6
        shared_nets += 1
    for kind in ("data registers", "enable sources"):
        print(f"gate_cost: extra load, {kind:16s} {0:9.3f} {0:9.3f} {shared[kind]:9.3f} {shared[kind]:9.3f} "
              f"(gate-side pin capacitance only)", flush=True)
    print(f"gate_cost: {shared_nets} shared nets feed the gates or their buffers", flush=True)

    # Check the switching model on the gates' own outputs, whose load is the data pin or the first buffer
    gate_outputs = {gate_nets[name]: name for name in gates}
    wires = read_wire_caps(spef_path, gate_outputs)
    bank_cell = liberty[master_of(banks[0])]
    data_pin = bank_cell["pins"].get(DATA_BUS)
    if data_pin is None:
        fail(f"no {DATA_BUS} in the Liberty of {master_of(banks[0])}")
    modelled = 0.0
    for net, name in gate_outputs.items():
        bank, bit = gates[name]
        key = f"{bank}.{DATA_BUS}[{bit}]"
        if key not in activity:
            fail(f"no activity at {key}")
        load = data_pin["capacitance"] if gate_loads[name] is None else gate_loads[name]
        modelled += 0.5 * (wires[net] + load) * 1e-15 * voltage ** 2 * activity[key] * 1e6
    reported = totals["gates"][2]
    print(f"gate_cost: gates' switching {reported:.3f} uW reported, {modelled:.3f} uW as 0.5 C V^2 rate "
          f"with wire and pin capacitance", flush=True)

    # Data pins of the banks by the SRAM Liberty, which sign-off's power report does not charge
    energy = pin_energy(bank_cell, data_pin)
    gated = {}
    for bank in banks:
        rate = 0.0
        for bit in range(args.width):
            key = f"{bank}.{DATA_BUS}[{bit}]"
            if key not in activity:
                fail(f"no activity at {key}")
            rate += activity[key]
        gated[bank] = rate
    register_rate = 0.0
    for bit, root in reference.items():
        outputs = [pin for pin in instances[root][1] if pin in OUTPUT_PINS]
        key = f"{root}.{outputs[0]}" if outputs else None
        if key not in activity:
            fail(f"no activity at {key}")
        register_rate += activity[key]
    seconds = duration_ns * 1e-9
    print(f"gate_cost: {DATA_BUS} energy {energy} pJ a transition by the Liberty of {master_of(banks[0])}", flush=True)
    # Sign-off's internal power of an SRAM, less what its scalar input pins explain, is what it charged on the buses
    scalar = [pin for pin, value in bank_cell["pins"].items()
              if value["direction"] == "input" and len(instances[banks[0]][1].get(pin, [])) == 1]
    for bank in banks:
        explained = 0.0
        for pin in scalar:
            if f"{bank}.{pin}" not in activity:
                fail(f"no activity at {bank}.{pin}")
            explained += activity[f"{bank}.{pin}"] * pin_energy(bank_cell, bank_cell["pins"][pin]) * 1e-6
        charged = power[bank][1] * 1e6 - explained
        print(f"gate_cost: {bank:32s} {DATA_BUS} {gated[bank] * seconds:7.0f} transitions, "
              f"{gated[bank] * energy * 1e-6:6.3f} uW; sign-off's internal {power[bank][1] * 1e6:.3f} uW less "
              f"{', '.join(scalar)} leaves {charged:.3f} uW for the buses", flush=True)
    gated_total = sum(gated.values()) * energy * 1e-6
    ungated_total = len(banks) * register_rate * energy * 1e-6
    print(f"gate_cost: data pins, gated (this run)      {sum(gated.values()) * seconds:7.0f} transitions "
          f"{gated_total:7.3f} uW", flush=True)
    print(f"gate_cost: data pins, ungated (same run)    {len(banks) * register_rate * seconds:7.0f} transitions "
          f"{ungated_total:7.3f} uW ({len(banks)} banks following the shared registers)", flush=True)
    print(f"gate_cost: saving at the data pins           {ungated_total - gated_total:7.3f} uW", flush=True)

    # Sum, with the buffers at the pins counted as cost, since their output switching stands for the gates'
    cells = sum(totals["gates"][:2]) + sum(totals["enable drivers"]) + sum(totals["enable buffers"]) + \
        sum(totals["data buffers"]) + sum(totals["buffers at the pins"][:2])
    extra = sum(shared.values())
    outputs = totals["gates"][2] + totals["buffers at the pins"][2]
    print(f"gate_cost: cost without the gates' output switching {cells + extra:7.3f} uW", flush=True)
    print(f"gate_cost: cost with the gates' output switching    {cells + extra + outputs:7.3f} uW",
          flush=True)
    print("gate_cost: done", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
