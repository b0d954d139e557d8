#!/usr/bin/env python3
"""Spare cells of the layout."""

import argparse
import csv
import math
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import read_lef  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/dlsync/base"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeram7_64x21.lef"]
PLAN_HEADER = ["instance", "master", "x_um", "y_um", "orient", "cluster", "region", "domain"]

# Roles of a cluster: master and count
ROLES = {
    "nand2": ("NAND2x1_ASAP7_75t_R", 4),
    "nor2": ("NOR2x1_ASAP7_75t_R", 4),
    "inv": ("INVx1_ASAP7_75t_R", 4),
    "buf": ("BUFx2_ASAP7_75t_R", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 2),
    "oai22": ("OAI22x1_ASAP7_75t_R", 2),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", None),
    "tielo": ("TIELOx1_ASAP7_75t_R", None),
    "gate": ("ICGx1_ASAP7_75t_R", None),
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
}
LOGIC = {"nand2", "nor2", "inv", "buf", "aoi22", "oai22", "xor2"}
SPARE_NAME = re.compile(r"^spare_(\d{2})_([a-z0-9]+?)(?:_(\d))?$")
REGION_DOMAIN = {
    "input_stage": "clk_dfe",
    "registers": "clk_reg",
    "registers_core": "clk_core",
    "correlator": "clk_core",
    "energy_window": "clk_core",
    "control": "clk_core",
    "resampler": "clk_core",
    "output_stage": "clk_half",
}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SIGNAL_PATH = re.compile(r"^(BUF|INV|HB|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEPTH = 64

faults = []


def say(text):
    print(f"spare_report: {text}", flush=True)


def fail(kind, text):
    faults.append(kind)
    say(f"FAIL {kind}: {text}")


def plain(name):
    return name.replace("\\", "")


def expected_roles():
    roles = []
    for role, (master, count) in ROLES.items():
        if count is None:
            roles.append((role, master))
        else:
            roles += [(f"{role}_{index}", master) for index in range(count)]
    return dict(roles)


# Readers

def read_plan(path):
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header is None or [word.strip() for word in header] != PLAN_HEADER:
        raise ValueError(f"{path}: header {header}, expected {','.join(PLAN_HEADER)}")
    for number, words in enumerate(reader, start=2):
        words = [word.strip() for word in words]
        if len(words) != len(PLAN_HEADER):
            raise ValueError(f"{path}: row {number} has {len(words)} fields: {','.join(words)}")
        row = dict(zip(PLAN_HEADER, words))
        try:
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
        except ValueError:
            raise ValueError(f"{path}: row {number} has no number in x_um or y_um: {','.join(words)}") from None
        if not re.fullmatch(r"\d{2}", row["cluster"]) or row["orient"] not in ORIENTS:
            raise ValueError(f"{path}: row {number} has cluster '{row['cluster']}' and orientation '{row['orient']}'")
        rows.append(row)
    if not rows:
        raise ValueError(f"{path} lists no spare")
    return rows


def read_in_use(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names += line.split()
    return names


def read_def(path):
    """Stream the DEF: components, pins and the connections of every net; wiring is skipped."""
    design = {"scale": None, "components": {}, "pins": {}, "nets": {}}
    declared = {}
    section = None
    statement = []
    net = None
    collecting = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue

            # Section heads and ends
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["scale"] = int(words[3])
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or net is not None:
                    raise ValueError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "SPECIALNETS":
                continue

            # Nets: connections up to the first option, then skip to the statement's end
            if section == "NETS":
                if words[0] == "-" and net is None:
                    net = plain(words[1])
                    design["nets"][net] = []
                    collecting = True
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                elif net is None:
                    raise ValueError(f"{path}:{number}: cannot read the net line '{line.strip()[:80]}'")
                if collecting:
                    text = line.replace("+ SYNTHESIZED", "")
                    if "+" in text:
                        text = text.split("+", 1)[0]
                        collecting = False
                    for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        design["nets"][net].append((plain(first), plain(second)))
                if line.rstrip().endswith(";"):
                    net = None
                    collecting = False
                continue

            # Components and pins: whole statements
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"{path}:{number}: cannot read the {section} statement '{text[:80]}'")
            if section == "COMPONENTS":
                placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                design["components"][plain(words[1])] = (
                    words[2], placed.group(1) if placed else "UNPLACED",
                    int(placed.group(2)) if placed else None, int(placed.group(3)) if placed else None,
                    placed.group(4) if placed else None)
            else:
                net_word = re.search(r"\+\s*NET\s+(\S+)", text)
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                design["pins"][plain(words[1])] = (plain(net_word.group(1)) if net_word else None,
                                                   direction.group(1) if direction else None)

    if section is not None:
        raise ValueError(f"{path}: the file ends inside {section}")
    for name, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if name not in declared:
            raise ValueError(f"{path} has no {name} section")
        if declared[name] != len(design[key]):
            raise ValueError(f"{path} declares {declared[name]} {name.lower()} and lists {len(design[key])}")
    if design["scale"] is None:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")
    return design


# Connectivity

class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.net_of = {}
        self.driver_of = {}
        self.loads_of = {}
        self.ports_of = {}
        self.inputs = set()
        for name, (net, direction) in design["pins"].items():
            if net is not None and direction == "INPUT":
                self.inputs.add(name)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports_of.setdefault(net, []).append(pin)
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver_of[net] = (inst, pin)
                else:
                    self.loads_of.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else None

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        if master is None:
            return "INPUT"
        return master["pins"].get(pin, "INPUT")

    def signal_pins(self, inst):
        pins = self.masters.get(self.master(inst), {"pins": {}})["pins"]
        return {pin: direction for pin, direction in pins.items() if direction in ("INPUT", "OUTPUT")}

    def source_port(self, net):
        ports = [port for port in self.ports_of.get(net, []) if port in self.inputs]
        return ports[0] if ports else None

    def describe(self, net, leave_out=None):
        ends = [f"{inst}/{pin}" for inst, pin in self.design["nets"].get(net, []) if (inst, pin) != leave_out
                and inst != "PIN"]
        ends += [f"port {port}" for port in self.ports_of.get(net, [])]
        shown = ", ".join(ends[:4]) + (f" and {len(ends) - 4} more" if len(ends) > 4 else "")
        return shown or "nothing"


def trace_clock(layout, net):
    """Follow a clock net up through buffers and inverters; returns the port, or None with the reason."""
    for _ in range(DEPTH):
        if net is None:
            return None, "an open pin"
        port = layout.source_port(net)
        if port is not None:
            return port, None
        if net not in layout.driver_of:
            return None, f"net {net}, which has no driver"
        inst, _ = layout.driver_of[net]
        master = layout.master(inst)
        if master.startswith("ICG"):
            return None, f"clock gate {inst} ({master})"
        if not SIGNAL_PATH.match(master):
            return None, f"{inst} ({master}), which is no clock buffer or inverter"
        net = layout.net_of.get((inst, "A"))
    return None, f"more than {DEPTH} cells"


def trace_scan_enable(layout, net):
    """Follow a net up through buffers and inverter pairs to the scan_en port; returns None when it gets there,
    else the reason."""
    inversions = 0
    for _ in range(DEPTH):
        if net is None:
            return "an open pin"
        port = layout.source_port(net)
        if port == "scan_en" and inversions % 2 == 0:
            return None
        if port is not None:
            return f"port {port}" + (" through an odd number of inverters" if port == "scan_en" else "")
        if net not in layout.driver_of:
            return f"net {net}, which has no driver"
        inst, _ = layout.driver_of[net]
        master = layout.master(inst)
        if not SIGNAL_PATH.match(master):
            return f"{inst} ({master}), which is no buffer or inverter"
        inversions += 0 if BUFFER.match(master) else 1
        net = layout.net_of.get((inst, "A"))
    return f"more than {DEPTH} cells"


def scan_source(layout, net):
    """The scan output or scan_in port that drives a scan input, through buffers and inverters; None if none."""
    for _ in range(DEPTH):
        port = layout.source_port(net)
        if port is not None:
            return f"port {port}" if port.startswith("scan_in") else None
        if net not in layout.driver_of:
            return None
        inst, pin = layout.driver_of[net]
        master = layout.master(inst)
        if (master.startswith("SDFH") and pin == "QN") or (inst.startswith("scan_lockup_") and pin == "Q"):
            return f"{inst}/{pin}"
        if not SIGNAL_PATH.match(master):
            return None
        net = layout.net_of.get((inst, "A"))
    return None


def next_scan_input(layout, net):
    """The one scan input that a flop output reaches, through buffers and inverters of one load; returns (end,
    reason)."""
    for _ in range(DEPTH):
        loads = layout.loads_of.get(net, [])
        ports = layout.ports_of.get(net, [])
        if ports or len(loads) != 1:
            return None, f"net {net} has {len(loads)} loads and {len(ports)} ports: {layout.describe(net)}"
        inst, pin = loads[0]
        master = layout.master(inst) or ""
        if master.startswith("SDFH") and pin == "SI":
            return f"{inst}/SI", None
        if inst.startswith("scan_lockup_") and master.startswith("DLL") and pin == "D":
            return f"{inst}/D", None
        if inst.startswith("scan_out_gate_") and master.startswith("AND2") and pin == "A":
            return f"{inst}/A", None
        if SIGNAL_PATH.match(master) and pin == "A":
            net = layout.net_of.get((inst, "Y"))
            continue
        return None, f"net {net} reaches {inst}/{pin} ({master}), which is no scan input"
    return None, f"more than {DEPTH} buffers"


# Checks

def check_plan(plan):
    """Names, masters, clusters and domains of the plan table; returns the clusters."""
    roles = expected_roles()
    clusters = {}
    seen = set()
    for row in plan:
        name = row["instance"]
        match = SPARE_NAME.match(name)
        role = None
        if match:
            role = match.group(2) + (f"_{match.group(3)}" if match.group(3) is not None else "")
        if name in seen:
            fail("plan", f"{name} is listed twice")
            continue
        seen.add(name)
        if role not in roles:
            fail("plan", f"{name} is no spare name of the convention")
            continue
        if match.group(1) != row["cluster"]:
            fail("plan", f"{name} is listed in cluster {row['cluster']}")
        if row["master"] != roles[role]:
            fail("plan", f"{name} is a {row['master']}, the convention has {roles[role]}")
        cluster = clusters.setdefault(match.group(1), {"members": {}, "regions": set(), "domains": set()})
        cluster["members"][role] = row
        cluster["regions"].add(row["region"])
        cluster["domains"].add(row["domain"])

    # One region and domain a cluster, as the plan of units wants
    for number, cluster in sorted(clusters.items()):
        absent = sorted(set(roles) - set(cluster["members"]))
        if absent:
            fail("plan", f"cluster {number} lists no {', '.join(absent)}")
        if len(cluster["regions"]) != 1 or len(cluster["domains"]) != 1:
            fail("plan", f"cluster {number} is given regions {sorted(cluster['regions'])} "
                         f"and domains {sorted(cluster['domains'])}")
        cluster["region"] = sorted(cluster["regions"])[0]
        cluster["domain"] = sorted(cluster["domains"])[0]
        wanted = REGION_DOMAIN.get(cluster["region"])
        if wanted is None:
            fail("domain", f"cluster {number} is in region {cluster['region']}, which is no unit")
        elif cluster["domain"] != wanted:
            fail("domain", f"cluster {number} in {cluster['region']} is on {cluster['domain']}, "
                           f"the unit's clock is {wanted}")
    return clusters


def check_presence(layout, plan, clusters, scale):
    components = layout.components

    # Clusters and spares missing from the layout
    for number, cluster in sorted(clusters.items()):
        members = cluster["members"]
        present = [role for role, row in members.items() if row["instance"] in components]
        cluster["present"] = present
        if not present:
            fail("missing", f"cluster {number} ({cluster['region']}): none of its {len(members)} spares is in the layout")
            continue
        for role, row in sorted(members.items()):
            if row["instance"] not in components:
                fail("missing", f"{row['instance']} of cluster {number} is not in the layout")

    # Spares in the layout that the plan does not list
    listed = {row["instance"] for row in plan}
    for name in sorted(components):
        if name.startswith("spare_") and name not in listed:
            fail("plan", f"{name} ({components[name][0]}) is in the layout but not in the plan")

    # Master, status, place and orientation
    for row in plan:
        name = row["instance"]
        if name not in components:
            continue
        master, status, x, y, orient = components[name]
        if master != row["master"]:
            fail("master", f"{name} is a {master}, the plan has {row['master']}")
        planned = (round(row["x"] * scale), round(row["y"] * scale))
        if status not in ("FIXED", "FIRM") or (x, y) != planned or orient != row["orient"]:
            at = "unplaced" if x is None else f"at ({x / scale:.3f}, {y / scale:.3f}) {orient}"
            fail("moved", f"{name} {status} {at}, the plan has FIXED or FIRM at ({row['x']:.3f}, {row['y']:.3f}) "
                          f"{row['orient']}")


def check_connections(layout, clusters, in_use):
    for number, cluster in sorted(clusters.items()):
        members = {role: row["instance"] for role, row in cluster["members"].items()
                   if row["instance"] in layout.components}
        if not members:
            continue
        tielo = members.get("tielo")
        tie_net = layout.net_of.get((tielo, "L")) if tielo else None
        gate = members.get("gate")
        gclk_net = layout.net_of.get((gate, "GCLK")) if gate else None

        # Pins that the cluster's tie-low cell holds
        tied = set()
        for role, inst in members.items():
            kind = role.split("_")[0]
            for pin, direction in layout.signal_pins(inst).items():
                if direction == "INPUT" and (kind in LOGIC or (kind == "flop" and pin == "D")
                                             or (kind == "gate" and pin == "ENA")):
                    tied.add((inst, pin))

        for role, inst in sorted(members.items()):
            if inst in in_use:
                continue
            kind = role.split("_")[0]
            for pin, direction in sorted(layout.signal_pins(inst).items()):
                net = layout.net_of.get((inst, pin))

                # Inputs held low
                if direction == "INPUT" and net is None:
                    fail("input", f"{inst} pin {pin} has no net")
                elif (inst, pin) in tied:
                    if tie_net is None:
                        fail("input", f"{inst} pin {pin} is on net {net}, and cluster {number} has no tie-low net")
                    elif net != tie_net:
                        fail("input", f"{inst} pin {pin} is on net {net}, not on the cluster's tie-low net {tie_net}")

                # Test enables from scan_en
                elif pin == "SE":
                    reason = trace_scan_enable(layout, net)
                    if reason:
                        fail("scan_enable", f"{inst} pin SE comes from {reason}, not from scan_en")

                # Flop clocks from the cluster's own gate
                elif kind == "flop" and pin == "CLK":
                    if gclk_net is None or net != gclk_net:
                        fail("clock", f"{inst} pin CLK is on net {net}, not on the output of {gate or 'the cluster gate'}")

                # Gate clock from the domain's port through buffers and inverters only
                elif kind == "gate" and pin == "CLK":
                    port, reason = trace_clock(layout, net)
                    if port is None:
                        fail("clock", f"{inst} pin CLK is clocked through {reason}")
                    elif port != cluster["domain"]:
                        fail("clock", f"{inst} pin CLK comes from port {port}, the cluster's domain is {cluster['domain']}")

                # Scan input from the chain
                elif kind == "flop" and pin == "SI":
                    if scan_source(layout, net) is None:
                        fail("input", f"{inst} pin SI is on net {net}, which no scan output or scan_in port drives")

                elif direction == "INPUT":
                    fail("input", f"{inst} pin {pin} has no rule of the convention")

                # Outputs: tie-low to its own cluster, gate to its own flops, flops to the next scan input
                elif direction == "OUTPUT":
                    loads = set(layout.loads_of.get(net, [])) if net else set()
                    ports = layout.ports_of.get(net, []) if net else []
                    if kind == "tielo":
                        strangers = sorted(loads - tied)
                        if strangers or ports:
                            shown = [f"{load}/{load_pin}" for load, load_pin in strangers[:4]] + \
                                    [f"port {port}" for port in ports]
                            fail("output", f"{inst} pin L drives more than its cluster's spare inputs: "
                                           f"{', '.join(shown)}" + (f" and {len(strangers) - 4} more"
                                                                    if len(strangers) > 4 else ""))
                    elif kind == "gate":
                        flops = {(members[f"flop_{index}"], "CLK") for index in range(2) if f"flop_{index}" in members}
                        if loads != flops or ports:
                            fail("output", f"{inst} pin GCLK drives {layout.describe(net, (inst, pin)) if net else 'nothing'}, "
                                           f"not exactly the CLK pins of its cluster's two flops")
                    elif kind == "flop":
                        end, reason = next_scan_input(layout, net) if net else (None, "no net")
                        if end is None:
                            fail("output", f"{inst} pin QN reaches no single next scan input: {reason}")
                    elif loads or ports:
                        fail("output", f"{inst} pin {pin} drives net {net}: {layout.describe(net, (inst, pin))}")


def check_units(clusters):
    covered = {cluster["region"] for cluster in clusters.values() if cluster.get("present")}
    for region in REGION_DOMAIN:
        if region not in covered:
            fail("unit", f"{region} has no spare cluster in the layout")


def cell_centre(layout, component, scale):
    master, _, x, y, orient = component
    width, height = layout.masters[master]["size"] if master in layout.masters else (0.0, 0.0)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale + width / 2, y / scale + height / 2


def check_distance(layout, clusters, scale, limit):
    """Largest distance from a design cell's centre to the centre of the nearest cluster."""
    centres = []
    for number, cluster in sorted(clusters.items()):
        points = [cell_centre(layout, layout.components[row["instance"]], scale)
                  for row in cluster["members"].values()
                  if row["instance"] in layout.components and layout.components[row["instance"]][2] is not None]
        if points:
            centres.append((number, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    if not centres:
        fail("distance", "no cluster is placed, so no distance can be measured")
        return

    worst = None
    cells = 0
    for name, component in layout.components.items():
        master = component[0]
        lef = layout.masters.get(master)
        if name.startswith("spare_") or PHYSICAL.match(master) or component[2] is None:
            continue
        if lef is None or lef["class"] != "CORE":
            continue
        cells += 1
        x, y = cell_centre(layout, component, scale)
        distance, nearest = min((math.hypot(x - cx, y - cy), number) for number, cx, cy in centres)
        if worst is None or distance > worst[0]:
            worst = (distance, nearest, name, master, x, y)
    if worst is None:
        fail("distance", "the layout has no placed design cell")
        return
    distance, nearest, name, master, x, y = worst
    say(f"distance: {cells} design cells; the farthest from a cluster centre is {name} ({master}) at "
        f"({x:.3f}, {y:.3f}), {distance:.2f} um from cluster {nearest}")
    if limit is not None and distance > limit:
        fail("distance", f"{name} is {distance:.2f} um from the nearest cluster centre ({nearest}), "
                         f"over the limit of {limit:.2f} um")


def summarize(layout, plan, clusters, in_use, scale):
    present = [row for row in plan if row["instance"] in layout.components]

    def area(master):
        width, height = layout.masters[master]["size"] if master in layout.masters else (0.0, 0.0)
        return width * height

    # By master
    say(f"{len(present)} of {len(plan)} planned spares in the layout, in "
        f"{sum(1 for cluster in clusters.values() if cluster.get('present'))} of {len(clusters)} clusters")
    by_master = {}
    for row in present:
        master = layout.components[row["instance"]][0]
        count, total = by_master.get(master, (0, 0.0))
        by_master[master] = (count + 1, total + area(master))
    say("spares by master:")
    for master, (count, total) in sorted(by_master.items()):
        say(f"  {master:24s} {count:5d} {total:9.3f} um2")
    total_area = sum(total for _, total in by_master.values())
    say(f"total spare area {total_area:.3f} um2")

    # By cluster
    say("clusters:")
    for number, cluster in sorted(clusters.items()):
        points = [cell_centre(layout, layout.components[row["instance"]], scale) for row in cluster["members"].values()
                  if row["instance"] in layout.components and layout.components[row["instance"]][2] is not None]
        centre = (f"({sum(x for x, _ in points) / len(points):.2f}, {sum(y for _, y in points) / len(points):.2f})"
                  if points else "not placed")
        say(f"  {number} {cluster['region']:14s} {cluster['domain']:9s} {len(cluster.get('present', [])):3d} cells, "
            f"centre {centre}")

    # By region and by domain
    for key in ("region", "domain"):
        groups = {}
        for number, cluster in clusters.items():
            group = groups.setdefault(cluster[key], [0, 0])
            group[0] += 1 if cluster.get("present") else 0
            group[1] += len(cluster.get("present", []))
        say(f"spares by {key}:")
        for name, (count, cells) in sorted(groups.items()):
            say(f"  {name:16s} {count:3d} clusters {cells:5d} cells")

    # Spares taken into use, with what they now connect
    if in_use:
        say(f"{len(in_use)} spares in use:")
    for name in sorted(in_use):
        if name not in layout.components:
            continue
        links = []
        for pin in sorted(layout.signal_pins(name)):
            net = layout.net_of.get((name, pin))
            links.append(f"{pin} -> " + (f"{net} ({layout.describe(net, (name, pin))})" if net else "open"))
        say(f"  {name} {layout.components[name][0]}: {'; '.join(links)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=RESULTS / "3_place.def", help="placed or routed DEF")
    parser.add_argument("--plan", type=Path, default=ROOT / "flow/spares.csv", help="spare plan table")
    parser.add_argument("--lef", type=Path, nargs="*", default=[LEF_DIR / name for name in LEF_FILES])
    parser.add_argument("--in-use", type=Path, help="spares that a change has taken into use, one name a line")
    parser.add_argument("--max-distance", type=float, help="limit on the distance to the nearest cluster, um")
    args = parser.parse_args()

    # Read the inputs; one that can't be read stops the run
    try:
        for path in [args.def_file, args.plan, *args.lef] + ([args.in_use] if args.in_use else []):
            if not path.is_file():
                raise ValueError(f"no file {path}")
        say(f"reading {args.plan}")
        plan = read_plan(args.plan)
        in_use = set(read_in_use(args.in_use)) if args.in_use else set()
        masters = read_lef(args.lef)
        start = time.time()
        say(f"reading {args.def_file}")
        design = read_def(args.def_file)
        say(f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets "
            f"in {time.time() - start:.1f} s")
        unknown = sorted({row["master"] for row in plan} - set(masters))
        if unknown:
            raise ValueError(f"no LEF view of {', '.join(unknown)}")
    except (OSError, ValueError, IndexError) as error:
        say(f"FAIL inputs: {error}")
        return 2
    layout = Layout(design, masters)
    scale = design["scale"]

    clusters = check_plan(plan)
    for name in sorted(in_use - {row["instance"] for row in plan}):
        fail("in_use", f"{name} is named in use but is no spare of the plan")
    check_presence(layout, plan, clusters, scale)
    check_connections(layout, clusters, in_use)
    check_units(clusters)
    check_distance(layout, clusters, scale, args.max_distance)
    summarize(layout, plan, clusters, in_use, scale)

    if faults:
        say(f"{len(faults)} fault{'' if len(faults) == 1 else 's'} found")
        return 1
    say(f"PASS {len(plan)} spares in {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
