#!/usr/bin/env python3
"""Faulty copies of a placed DEF with spare cells."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import spare_report  # noqa: E402

EXTRA_ROLES = [role for role in spare_report.expected_roles() if not role.startswith("flop")]


class DefText:
    """A DEF held as lines, edited in place; new components and nets go at the ends of their sections."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.heads = {}
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.added_components = []
        self.added_nets = []
        section = None
        net = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                self.heads[section] = index
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                self.heads[f"END {section}"] = index
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if not line.rstrip().endswith(";"):
                    raise ValueError(f"component on more than one line: {line.strip()[:80]}")
                self.components[words[1]] = index
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    self.nets[net] = [index, index]
                self.nets[net][1] = index
                head = line.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    self.net_of[(inst, pin)] = net

    def raw_net(self, name):
        """The DEF's own spelling of a net named without escapes."""
        if not hasattr(self, "spelling"):
            self.spelling = {net.replace("\\", ""): net for net in self.nets}
        return self.spelling[name]

    def component(self, name):
        words = self.lines[self.components[name]].split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", self.lines[self.components[name]])
        return words[2], placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)

    def place(self, name, x, y, orient, status="FIXED"):
        master = self.component(name)[0]
        self.lines[self.components[name]] = f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;"

    def remove_component(self, name):
        self.lines[self.components.pop(name)] = None
        for inst, pin in [key for key in self.net_of if key[0] == name]:
            self.disconnect(inst, pin)

    def add_component(self, name, master, x, y, orient, status="FIXED"):
        self.added_components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def disconnect(self, inst, pin):
        net = self.net_of.pop((inst, pin))
        first, last = self.nets[net]
        pattern = re.compile(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)\s?")
        for index in range(first, last + 1):
            if self.lines[index] is not None and pattern.search(self.lines[index]):
                self.lines[index] = pattern.sub("", self.lines[index], count=1)
                return net
        raise ValueError(f"no ( {inst} {pin} ) on net {net}")

    def connect(self, net, inst, pin):
        first = self.nets[net][0]
        head, _, rest = self.lines[first].partition(f"- {net} ")
        self.lines[first] = f"{head}- {net} ( {inst} {pin} ) {rest}"
        self.net_of[(inst, pin)] = net

    def add_net(self, name, connections):
        ends = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        self.added_nets.append(f"    - {name} {ends} + USE SIGNAL ;")
        for connection in connections:
            self.net_of[connection] = name

    def write(self, path):
        lines = list(self.lines)
        count = {"COMPONENTS": len(self.components) + len(self.added_components),
                 "NETS": len(self.nets) + len(self.added_nets)}
        for section, added in (("NETS", self.added_nets), ("COMPONENTS", self.added_components)):
            end = self.heads[f"END {section}"]
            lines[end:end] = added
            lines[self.heads[section]] = f"{section} {count[section]} ;"
        Path(path).write_text("\n".join(line for line in lines if line is not None))


# Faults

def floating_input(text, cluster):
    name = f"spare_{cluster}_nand2_0"
    text.disconnect(name, "B")
    return f"{name} pin B taken off the tie-low net", rf"^spare_report: FAIL input: {name} pin B has no net$"


def missing_cluster(text, cluster, size):
    names = [name for name in list(text.components) if name.startswith(f"spare_{cluster}_")]
    for name in names:
        text.remove_component(name)
    return (f"{len(names)} spares of cluster {cluster} deleted",
            rf"^spare_report: FAIL missing: cluster {cluster} \(\w+\): none of its {size} spares is in the layout$")


def moved_spare(text, cluster):
    name = f"spare_{cluster}_inv_0"
    _, _, x, y, orient = text.component(name)
    text.place(name, x + 216, y, orient, "PLACED")
    return f"{name} moved 0.216 um east and left PLACED", rf"^spare_report: FAIL moved: {re.escape(name)} PLACED"


def gated_clock(text, layout, cluster, domain):
    name = f"spare_{cluster}_gate"
    for gate, component in sorted(layout.components.items()):
        if not component[0].startswith("ICG") or gate.startswith("spare_"):
            continue
        port, _ = spare_report.trace_clock(layout, layout.net_of.get((gate, "CLK")))
        gclk = layout.net_of.get((gate, "GCLK"))
        if port == domain and gclk is not None:
            text.disconnect(name, "CLK")
            text.connect(text.raw_net(gclk), name, "CLK")
            return (f"{name} pin CLK moved to the output of {gate}",
                    rf"^spare_report: FAIL clock: {name} pin CLK is clocked through clock gate {re.escape(gate)} ")
    raise ValueError(f"no clock gate of {domain} in the layout")


def core_on_register_clock(text, layout, plan):
    cluster = next((row["cluster"] for row in plan if row["region"] == "registers_core"), None)
    if cluster is None:
        raise ValueError("the plan has no registers_core cluster")
    name = f"spare_{cluster}_gate"
    port_net = next((net for net, ports in sorted(layout.ports_of.items()) if "clk_reg" in ports), None)
    if port_net is None:
        raise ValueError("no net on port clk_reg in the layout")
    text.disconnect(name, "CLK")
    text.connect(text.raw_net(port_net), name, "CLK")
    return (f"{name} pin CLK moved to port clk_reg's net {port_net}",
            rf"^spare_report: FAIL clock: {name} pin CLK comes from port clk_reg, the cluster's domain is clk_core$")


def output_on_design_net(text, layout, cluster):
    name = f"spare_{cluster}_nand2_1"
    for net, (inst, pin) in sorted(layout.driver_of.items()):
        master = layout.master(inst)
        if inst.startswith("spare_") or not master.startswith("NAND2") or not layout.loads_of.get(net):
            continue
        text.connect(text.raw_net(net), name, "Y")
        return (f"{name} pin Y joined to design net {net}", name,
                rf"^spare_report: FAIL output: {name} pin Y drives net {re.escape(net)}: ")
    raise ValueError("no design net driven by a NAND2 cell")


EXCESS_CLUSTERS = 3


def excess_area(text, plan, masters, die_area, scale):
    """Extra clusters without their flops, which would need stitching: three of them (6.4 um2) take the layout of
    release 3.1, at 56.985% with its 27 clusters, over the tolerance (to 57.005%)."""
    roles = spare_report.expected_roles()
    per_cluster = sum(masters[roles[role]]["size"][0] * masters[roles[role]]["size"][1] for role in EXTRA_ROLES)
    count = EXCESS_CLUSTERS
    for index in range(count):
        row = plan[index % len(plan)]
        for role in EXTRA_ROLES:
            text.add_component(f"spare_extra{index:03d}_{role}", roles[role], round(row["x"] * scale),
                               round(row["y"] * scale), row["orient"])
    return f"{count} extra clusters of {len(EXTRA_ROLES)} cells, {count * per_cluster:.1f} um2"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF that passes the report")
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="*", default=[spare_report.LEF_DIR / name
                                                                 for name in spare_report.LEF_FILES])
    parser.add_argument("--out", type=Path, required=True, help="folder for the faulty copies")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the good layout once
    plan = spare_report.read_plan(args.plan)
    masters = spare_report.read_lef(args.lef)
    design = spare_report.read_def(args.def_file)
    layout = spare_report.Layout(design, masters)
    clusters = sorted({row["cluster"] for row in plan if row["instance"] in layout.components})
    if len(clusters) < 2:
        raise SystemExit("plant: the layout holds fewer than two planned clusters")
    first, last = clusters[0], clusters[-1]
    domain = next(row["domain"] for row in plan if row["cluster"] == first)
    size = sum(1 for row in plan if row["cluster"] == last)
    x0, y0, x1, y1 = (int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", open(args.def_file).read(4000)).groups())
    die_area = (x1 - x0) * (y1 - y0) / design["scale"] ** 2

    # One copy a fault, and a manifest of what each must print
    manifest = []
    for name, plant in (
            ("floating_input", lambda text: floating_input(text, first)),
            ("missing_cluster", lambda text: missing_cluster(text, last, size)),
            ("moved_spare", lambda text: moved_spare(text, first)),
            ("gated_clock", lambda text: gated_clock(text, layout, first, domain)),
            ("core_on_register_clock", lambda text: core_on_register_clock(text, layout, plan)),
            ("output_on_design_net", lambda text: output_on_design_net(text, layout, first)),
            ("excess_area", lambda text: excess_area(text, plan, masters, die_area, design["scale"]))):
        text = DefText(args.def_file)
        result = plant(text)
        path = args.out / f"{name}.def"
        text.write(path)
        if name == "output_on_design_net":
            what, spare, expected = result
            (args.out / "in_use.txt").write_text(f"{spare}\n")
        elif name == "excess_area":
            what, expected = result, r"^check_targets: FAIL utilization: "
        else:
            what, expected = result
        print(f"plant: {name}: {what}", flush=True)
        manifest.append(f"{name}\t{path}\t{expected}")
    (args.out / "manifest.tsv").write_text("\n".join(manifest) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
