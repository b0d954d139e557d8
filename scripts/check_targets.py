#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/dlsync/base"
REPORTS = ROOT / "build/flow/reports/asap7/dlsync/base"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef",
             "fakeram7_64x21.lef"]

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACROS = {"fakeram_256x128": 8, "fakeram7_64x256": 1, "fakeram7_64x21": 2}
UPRIGHT = {"fakeram_256x128": {"N", "FN"}}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SIDES = [
    ("west", r"dfe_.*|clk_dfe|rst_dfe_n"),
    ("east", r"fft_.*"),
    ("north", r"tim_.*|reg_.*|clk_core|clk_half|clk_reg|rst_core_n|rst_half_n|rst_reg_n|scan_.*"),
]
SPARE_PREFIX = "spare_"
SCAN_HOOKS = {"POST_FLOORPLAN_TCL": "scan_swap.tcl", "POST_GLOBAL_PLACE_SKIP_IO_TCL": "scan_stitch.tcl"}
SYNC_STAGE = re.compile(r"^(.*[./])stage([12])(\[\d+\])?(\$.*)?$")

failures = []


def report(name, passed, text):
    print(f"check_targets: {'ok  ' if passed else 'FAIL'} {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


# Readers

def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                name = words[1]
                masters[name] = {"class": "SITE", "size": (0.0, 0.0), "pins": {}}
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def section(text, keyword):
    match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}", text, re.M | re.S)
    if not match:
        raise ValueError(f"the DEF has no {keyword} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ValueError("the DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count_x) * int(step_x)) / scale, site))
    if not rows:
        raise ValueError("the DEF has no ROW")
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[plain(words[1])] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[plain(words[1])] = {
            "net": plain(net.group(1)) if net else None,
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
        }
    design["pins"] = pins

    nets = {}
    layers = {}
    for statement in section(text, "NETS"):
        head = statement.split("+", 1)
        name = plain(head[0].split()[1])
        nets[name] = [(plain(first), plain(second)) for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        if len(head) > 1 and not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", head[1]):
                layers[layer] = layers.get(layer, 0) + 1
    design["nets"] = nets
    design["signal_layers"] = layers
    return design


def read_netlist_area(path, masters):
    area = 0.0
    cells = 0
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for line in open(path):
        match = instance.match(line)

        # Spare cells count once, from the layout
        if match and match.group(2).startswith(SPARE_PREFIX):
            continue
        if match and match.group(1) in masters and masters[match.group(1)]["class"] != "BLOCK":
            width, height = masters[match.group(1)]["size"]
            area += width * height
            cells += 1
    return cells, area


def read_make_settings(path, seen=None):
    seen = seen or set()
    settings = {}
    folder = path.parent
    for line in open(path):
        line = line.split("#", 1)[0].rstrip()
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            value = match.group(2).strip().replace("$(FLOW_DIR)", str(folder)).replace("$(DLSYNC_ROOT)", str(folder.parent))
            settings.setdefault(match.group(1), value)
    return settings


# Checks

def check_outline(design, masters, netlist):
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    sites = {row[3] for row in design["rows"]}
    if not all(site in masters and masters[site]["size"][1] > 0 for site in sites):
        raise ValueError(f"no LEF size for the row sites {sorted(sites)}")
    y1 = max(row[1] + masters[row[3]]["size"][1] for row in design["rows"])
    core_width, core_height = x1 - x0, y1 - y0
    core_area = core_width * core_height
    print(f"check_targets: core {core_width:.3f} x {core_height:.3f} um from {len(design['rows'])} rows", flush=True)

    # Aspect of the core
    aspect = core_width / core_height
    report("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"core aspect {aspect:.3f} (target {ASPECT}, tolerance {ASPECT_TOLERANCE})")

    # Utilization: synthesized cells, taps and SRAMs over the core, and the spare cells that placement adds
    taps = macros = spares = 0.0
    spare_cells = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros += width * height
        elif component["master"].startswith("TAPCELL"):
            taps += width * height
        elif name.startswith(SPARE_PREFIX):
            spares += width * height
            spare_cells += 1
    cells, cell_area = read_netlist_area(netlist, masters)
    if cells == 0:
        report("utilization", False, f"no kit cell found in {netlist}")
        return
    starting = 100 * (cell_area + taps + macros) / core_area
    added = 100 * spares / core_area
    print(f"check_targets: {cells} synthesized cells of {cell_area:.1f} um2, taps {taps:.1f} um2, "
          f"SRAMs {macros:.1f} um2, core {core_area:.1f} um2", flush=True)
    print(f"check_targets: {spare_cells} spare cells of {spares:.1f} um2 in the placed layout", flush=True)
    report("utilization", abs(starting + added - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{starting + added:.2f}%, {starting:.2f}% synthesized and {added:.2f}% spare "
           f"(target {UTILIZATION}%, tolerance {UTILIZATION_TOLERANCE} points)")


def check_macros(design, masters, settings):
    # Count and orientation
    found = {}
    wrong = []
    for name, component in design["components"].items():
        master = component["master"]
        if masters.get(master, {}).get("class") != "BLOCK":
            continue
        found[master] = found.get(master, 0) + 1
        allowed = UPRIGHT.get(master)
        if component["at"] is None or component["status"] not in ("FIXED", "FIRM", "PLACED"):
            wrong.append(f"{name} is not placed")
        elif allowed and component["orient"] not in allowed:
            wrong.append(f"{name} ({master}) is {ORIENT_NAMES.get(component['orient'], component['orient'])}")
    report("macro_count", found == MACROS, f"{found} (expected {MACROS})")
    report("macro_orientation", not wrong,
           "every 256x128 SRAM is R0 or MY" if not wrong else f"{len(wrong)} wrong: {', '.join(wrong[:4])}")

    # Keep-out around each SRAM: no cell inside the halo
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        report("halo", False, "the flow settings give no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
        return
    if halo_x <= 0 or halo_y <= 0:
        report("halo", False, f"halo {halo_x} x {halo_y} um is no keep-out")
        return
    keepouts = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK" and component["at"]:
            width, height = master["size"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = component["at"]
            keepouts.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] == "BLOCK" or component["at"] is None:
            continue
        width, height = master["size"]
        x, y = component["at"]
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if x < kx1 - 1e-3 and x + width > kx0 + 1e-3 and y < ky1 - 1e-3 and y + height > ky0 + 1e-3:
                intruders.append(f"{name} in the halo of {macro}")
                break
    report("halo", not intruders and bool(keepouts),
           f"{len(intruders)} cells inside the {halo_x} x {halo_y} um halos of {len(keepouts)} SRAMs"
           + (f", such as {', '.join(intruders[:3])}" if intruders else ""))


def check_pins(design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    unplaced = []
    counted = 0
    for name, pin in design["pins"].items():
        expected = next((side for side, pattern in SIDES if re.fullmatch(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} has no side in the plan")
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        gaps = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        side = min(gaps, key=gaps.get)
        counted += 1
        if side != expected:
            wrong.append(f"{name} on the {side} edge, not {expected}")
    report("pin_sides", not wrong and not unplaced and counted > 0,
           f"{counted} pins placed, {len(wrong)} on a wrong side, {len(unplaced)} unplaced"
           + (f": {', '.join((wrong + unplaced)[:4])}" if wrong or unplaced else ""))


def check_layers(design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    good = top in SIGNAL_LAYERS and bottom in SIGNAL_LAYERS
    report("routing_layers", good and top == SIGNAL_LAYERS[-1],
           f"the flow routes signals on {bottom} to {top} (target M1 to M7)")
    above = {layer: count for layer, count in design["signal_layers"].items() if layer not in SIGNAL_LAYERS}
    routed = sum(design["signal_layers"].values())
    report("routed_layers", not above,
           f"{routed} signal wire pieces in the DEF, {sum(above.values())} above M7 {above if above else ''}".rstrip())


def check_scan_settings(settings):
    missing = []
    for variable, script in SCAN_HOOKS.items():
        hook = settings.get(variable)
        if not hook or not Path(hook).is_file():
            missing.append(f"{variable} names no hook file")
        elif script not in open(hook).read():
            missing.append(f"{variable} ({Path(hook).name}) does not source {script}")
    scan = settings.get("DLSYNC_SCAN", "")
    if scan.strip() not in ("1",):
        missing.append(f"DLSYNC_SCAN is {scan or 'unset'}")
    report("scan_hooks", not missing, "swap after the floorplan, stitch after global placement"
           if not missing else "; ".join(missing))


def clock_port(design, masters, net, pin_of, driver_of):
    for _ in range(64):
        if net is None:
            return None
        ports = [second for first, second in design["nets"].get(net, []) if first == "PIN"]
        if ports:
            return ports[0]
        driver = driver_of.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            net = pin_of[driver].get("CLK")
        elif re.match(r"(BUF|HB|CKBUF)", master):
            net = pin_of[driver].get("A")
        else:
            return None
    return None


def check_chains(design, masters, chain_report):
    pin_of = {}
    driver_of = {}
    loads_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pin_of.setdefault(inst, {})[pin] = net
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if master and master["pins"].get(pin) == "OUTPUT":
                driver_of[net] = inst
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    port_of_net = {}
    net_of_port = {}
    for net, connections in design["nets"].items():
        for first, second in connections:
            if first == "PIN":
                port_of_net.setdefault(net, []).append(second)
                net_of_port[second] = net
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    print(f"check_targets: {len(flops)} scan flops in the DEF", flush=True)

    # Follow a scan path from a net through buffers, inverters and the scan_mode gate at a chain's end to the
    # next scan input. Repair may share a
    # net of the same value, so every element that the path reaches counts, with the number of inversions.
    def successor(net):
        frontier, seen, found = [(net, 0)], set(), []
        while frontier:
            current, inversions = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            found += [("PORT", port, inversions) for port in port_of_net.get(current, []) if port.startswith("scan_out")]
            for inst, pin in loads_of.get(current, []):
                master = design["components"][inst]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("FLOP", inst, inversions))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("LATCH", inst, inversions))
                elif (re.match(r"(BUF|HB)", master) or inst.startswith("scan_out_gate_")) and pin == "A":
                    frontier.append((pin_of[inst].get("Y"), inversions))
                elif master.startswith(("INV", "CKINV")) and pin == "A":
                    frontier.append((pin_of[inst].get("Y"), inversions + 1))
        return found

    chains = {}
    problems = []
    inverted_hops = 0
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in net_of_port:
            problems.append(f"no net on port {port}")
            continue
        elements, net, end = [], net_of_port[port], None
        while net is not None and len(elements) <= len(flops) + 100:
            found = successor(net)
            if len(found) != 1:
                problems.append(f"chain {index} branches or stops after {len(elements)} elements: {found[:3]}")
                break
            kind, name, inversions = found[0]
            inverted_hops += inversions % 2
            if kind == "PORT":
                end = name
                break
            elements.append((kind, name))
            net = pin_of[name].get("QN" if kind == "FLOP" else "Q")
        chains[index] = elements
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")

    # Each flop on exactly one chain
    listed = [name for elements in chains.values() for kind, name in elements if kind == "FLOP"]
    loose = flops - set(listed)
    twice = len(listed) - len(set(listed))
    lengths = [sum(kind == "FLOP" for kind, _ in elements) for elements in chains.values()]
    report("chains", not problems and len(chains) == CHAINS and not loose and not twice,
           f"{len(chains)} chains from scan_in to scan_out, {len(set(listed))} of {len(flops)} flops on them"
           + (f"; {'; '.join(problems[:3])}" if problems else "") + (f"; {len(loose)} flops on none" if loose else "")
           + (f"; {twice} flops twice" if twice else ""))
    print(f"check_targets: {inverted_hops} scan hops pass an odd number of inverters", flush=True)
    if not lengths:
        return
    report("chain_balance", max(lengths) - min(lengths) <= 2,
           f"{min(lengths)} to {max(lengths)} flops a chain")

    # A lockup latch at every change of clock domain, clocked by the launching domain
    domain = {}
    for kind, name in [element for elements in chains.values() for element in elements]:
        domain[name] = clock_port(design, masters, pin_of[name].get("CLK"), pin_of, driver_of)
    untraced = [name for name, port in domain.items() if port is None]
    report("chain_clocks", not untraced, f"{len(domain) - len(untraced)} of {len(domain)} chain elements traced to a clock port"
           + (f", not {', '.join(untraced[:3])}" if untraced else ""))
    joins = bad_joins = 0
    ends_on_first = []
    unpaired = []
    for index, elements in chains.items():
        flops_only = [(position, name) for position, (kind, name) in enumerate(elements) if kind == "FLOP"]
        for (place, first), (next_place, second) in zip(flops_only, flops_only[1:]):
            if domain[first] != domain[second]:
                joins += 1
                between = [name for kind, name in elements[place + 1:next_place] if kind == "LATCH"]
                if len(between) != 1 or domain[between[0]] != domain[first]:
                    bad_joins += 1
        for position, (kind, name) in enumerate(elements):
            match = SYNC_STAGE.match(name)
            if kind == "FLOP" and match and match.group(2) == "1":
                following = elements[position + 1][1] if position + 1 < len(elements) else None
                if following is None:
                    ends_on_first.append(name)
                else:
                    partner = SYNC_STAGE.match(following)
                    if not partner or partner.group(2) != "2" or partner.group(1) != match.group(1) \
                            or partner.group(3) != match.group(3):
                        unpaired.append(name)
    domains = len(set(domain.values()) - {None})
    report("lockups", bad_joins == 0, f"{joins} joins of two domains, {bad_joins} without a lockup latch of the launching clock")
    report("chain_domains", joins <= max(domains - 1, 0),
           f"{joins} joins for {domains} domains (at most {max(domains - 1, 0)}, one a domain boundary)")
    report("synchronizers", not ends_on_first and not unpaired,
           f"{len(ends_on_first)} chains end on a first stage, {len(unpaired)} first stages not followed by their second"
           + (f": {', '.join((ends_on_first + unpaired)[:3])}" if ends_on_first or unpaired else ""))

    # The stitch's own report agrees
    if chain_report is None:
        return
    stated = {}
    for line in open(chain_report):
        words = line.split()
        if words and words[0] == "chain":
            stated[int(words[1])] = int(words[3])
    traced = dict(zip(chains, lengths))
    report("chain_report", stated == traced, f"{chain_report.name} gives {len(stated)} chains"
           + ("" if stated == traced else f", lengths {stated} against traced {traced}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=RESULTS / "3_place.def", help="placed DEF")
    parser.add_argument("--netlist", type=Path, default=RESULTS / "1_2_yosys.v", help="synthesized netlist")
    parser.add_argument("--chains", type=Path, default=REPORTS / "scan_chains.txt", help="the stitch's chain report")
    parser.add_argument("--config", type=Path, default=ROOT / "flow/config.mk", help="the flow's settings")
    parser.add_argument("--lef", type=Path, nargs="*", default=[LEF_DIR / name for name in LEF_FILES])
    args = parser.parse_args()

    # Read the inputs; one that can't be read fails the run
    try:
        for path in [args.def_file, args.netlist, args.config, *args.lef]:
            if not path.is_file():
                raise FileNotFoundError(f"no file {path}")
        print(f"check_targets: reading {args.config}, {args.def_file}, {args.netlist}", flush=True)
        settings = read_make_settings(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_targets: FAIL inputs: {error}", flush=True)
        return 2
    print(f"check_targets: {len(design['components'])} instances, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets", flush=True)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report("masters", not unknown, "every instance has a LEF view" if not unknown else f"no LEF view of {unknown[:5]}")

    try:
        check_outline(design, masters, args.netlist)
    except ValueError as error:
        report("outline", False, str(error))
    check_macros(design, masters, settings)
    check_pins(design)
    check_layers(design, settings)
    check_scan_settings(settings)
    check_chains(design, masters, args.chains if args.chains.is_file() else None)
    if not args.chains.is_file():
        report("chain_report", False, f"no chain report {args.chains}")

    print(f"check_targets: {len(failures)} failed{': ' + ', '.join(failures) if failures else ''}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
