#!/usr/bin/env python3
"""Floorplan picture of the placed or routed block."""

import argparse
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = ["input_stage", "correlator", "energy_window", "control", "resampler", "output_stage", "registers"]
CLOCK_TREE = "clock tree"
SPARE = "spare cells"
OTHER = "other"
COLOURS = {
    "input_stage": 0x1f77b4,
    "correlator": 0xff7f0e,
    "energy_window": 0x2ca02c,
    "control": 0xd62728,
    "resampler": 0x9467bd,
    "output_stage": 0x17becf,
    "registers": 0xe6ab02,
    CLOCK_TREE: 0x404040,
    SPARE: 0xe377c2,
    OTHER: 0xa0a0a0,
}
MACRO_FILL = 0xe4e4e4
INK = 0x000000

# Leave out the scan pins, which join cells of different units
SKIPPED_PINS = {"SI", "SE"}

PIN_GROUPS = [("dfe_", r"dfe_"), ("fft_", r"fft_"), ("tim_", r"tim_"), ("reg_", r"reg_"), ("scan_", r"scan_"),
              ("clocks", r"clk_"), ("resets", r"rst_")]

TEXT_SIZE = 3.3
TEXT_FONT = 3
PIN_LENGTH = 2.0
PIN_WIDTH = 0.4
PIN_GAP = 20.0
LINE_PITCH = 1.55 * TEXT_SIZE


def nearest_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=lambda edge: (distances[edge], edge))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": None, "size": None, "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    design = {"dbu": None, "die": None, "components": {}, "pins": [], "nets": []}
    section = None
    statement = []
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue

            # Read components and pins up to their semicolon
            if section in ("COMPONENTS", "PINS"):
                statement.extend(words)
                if words[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    read_component(statement, design["components"])
                else:
                    read_pin(statement, design["pins"])
                statement = []
                continue

            # Read the connections of a net, which come before its first option
            if words[0] == "-":
                net = {"name": words[1], "use": "SIGNAL", "connections": [], "open": True}
                design["nets"].append(net)
                words = words[2:]
            if net is None:
                continue
            if net["open"]:
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        net["connections"].append((words[index + 1], words[index + 2]))
                        index += 4
                        continue
                    if word.startswith("+") or word == ";":
                        net["open"] = False
                        break
                    index += 1
            if "USE" in words:
                net["use"] = words[words.index("USE") + 1]

    if design["dbu"] is None or design["die"] is None or not design["components"]:
        sys.exit(f"picture_floorplan: {path} has no units, die area or components")
    return design


def read_component(words, components):
    for status in ("PLACED", "FIXED"):
        if status in words:
            index = words.index(status)
            components[words[1]] = {"master": words[2], "x": int(words[index + 2]), "y": int(words[index + 3]),
                                    "orient": words[index + 5]}
            return


def read_pin(words, pins):
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return
    for status in ("PLACED", "FIXED"):
        if status in words:
            index = words.index(status)
            pins.append({"name": unescape(words[1]), "x": int(words[index + 2]), "y": int(words[index + 3])})
            return
    sys.exit(f"picture_floorplan: pin {words[1]} is not placed")


# Find the unit of every cell. A cell under a unit's hierarchy (correlator.*) belongs to that unit, and one under
# another top-level instance (the reset synchronizers) is other. A flat name from synthesis or the flow (_12345_,
# hold123, rebuffer45) carries no unit. Such a cell is clock tree if it drives a clock net, else it takes in rounds
# the unit that most of its neighbours already have, counting each labelled cell once per shared signal net, with
# ties going to the earlier unit in UNITS. All cells of a round are decided together, so the order of the DEF does
# not matter. Clock nets and scan pins are left out of the count, and a cell that no round reaches is other. Spare
# cells are drawn apart.
def assign_units(design, macros):
    components = design["components"]
    units = {}
    connected = set()
    for net in design["nets"]:
        for instance, _ in net["connections"]:
            connected.add(instance)
    for net in design["nets"]:
        if net["use"] != "CLOCK":
            continue
        for instance, pin in net["connections"]:
            if instance in components and pin in macros[components[instance]["master"]]["outputs"]:
                if "." not in unescape(instance):
                    units[instance] = CLOCK_TREE
    for name in components:
        path = unescape(name)
        if path.startswith("spare_"):
            units[name] = SPARE
        elif name not in connected:
            continue
        elif "." in path:
            top = path.split(".")[0]
            units[name] = top if top in UNITS else OTHER

    # Collect the neighbours through signal nets
    neighbours = {}
    for net in design["nets"]:
        if net["use"] != "SIGNAL":
            continue
        members = sorted({instance for instance, pin in net["connections"]
                          if instance != "PIN" and instance in components and pin not in SKIPPED_PINS})
        for member in members:
            if member not in units:
                neighbours.setdefault(member, []).append(members)

    rank = {unit: index for index, unit in enumerate(UNITS)}
    pending = sorted(name for name in components if name in connected and name not in units)
    rounds = 0
    while pending:
        decided = {}
        for name in pending:
            votes = {}
            for members in neighbours.get(name, []):
                for member in members:
                    unit = units.get(member)
                    if unit in rank:
                        votes[unit] = votes.get(unit, 0) + 1
            if votes:
                decided[name] = min(votes, key=lambda unit: (-votes[unit], rank[unit]))
        if not decided:
            break
        units.update(decided)
        pending = [name for name in pending if name not in decided]
        rounds += 1
    for name in pending:
        units[name] = OTHER
    return units, rounds


def placed_box(component, macros, dbu):
    width, height = (round(value * dbu) for value in macros[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def text(shapes, string, x, y, rotation=0, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    label = db.DText(string, db.DTrans(rotation, False, x, y))
    label.size = TEXT_SIZE
    label.font = TEXT_FONT
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def text_width(string):
    return 0.8 * TEXT_SIZE * max(len(line) for line in string.split("\n"))


def sram_label(name, master):
    path = unescape(name).split(".")
    if path[-1] == "sram":
        path = path[:-1]
    words = re.search(r"(\d+x\d+)", master)
    return path[0], ".".join(path[1:]), words.group(1) if words else master


# Cluster the pins of each group along its edge, and give clusters that meet one label
def pin_labels(pins, die):
    located = []
    for pin in pins:
        group = next((group for group, pattern in PIN_GROUPS if re.match(pattern, pin["name"])), None)
        if group is None:
            sys.exit(f"picture_floorplan: pin {pin['name']} is in no pin group")
        edge = nearest_edge(pin["x"], pin["y"], die)
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        located.append((edge, group, along, pin["name"]))
    clusters = []
    for edge, group, along, name in sorted(located):
        last = clusters[-1] if clusters else None
        if last and last["edge"] == edge and last["group"] == group and along - last["high"] <= PIN_GAP:
            last["high"] = along
            last["names"].append(name)
        else:
            clusters.append({"edge": edge, "group": group, "low": along, "high": along, "names": [name]})

    labels = []
    for cluster in sorted(clusters, key=lambda cluster: (cluster["edge"], cluster["low"])):
        if len(cluster["names"]) <= 2:
            string = " ".join(sorted(cluster["names"]))
        else:
            string = f"{cluster['group']}* ({len(cluster['names'])})"
        anchor = 0.5 * (cluster["low"] + cluster["high"])
        last = labels[-1] if labels else None
        if last and last["edge"] == cluster["edge"] and abs(last["anchor"] - anchor) < 1.0:
            last["string"] += (" " if cluster["edge"] in ("north", "south") else "\n") + string
            last["low"] = min(last["low"], cluster["low"])
            last["high"] = max(last["high"], cluster["high"])
            continue
        labels.append({"edge": cluster["edge"], "anchor": anchor, "low": cluster["low"], "high": cluster["high"],
                       "string": string})
    return labels


def add_png_text(path, keyword, value):
    with open(path, "rb") as image:
        data = image.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        sys.exit(f"picture_floorplan: {path} is not a PNG")
    body = keyword.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--width", type=int, default=880, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()
    start = time.time()

    # Read the kit and the layout
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({component["master"] for component in design["components"].values()} - set(macros))
    if missing:
        sys.exit(f"picture_floorplan: no LEF size for {', '.join(missing)}")
    dbu = design["dbu"]
    print(f"picture_floorplan: read {len(design['components'])} components, {len(design['pins'])} pins and "
          f"{len(design['nets'])} nets in {time.time() - start:.1f} s")

    # Find the units
    units, rounds = assign_units(design, macros)
    counts = {}
    for unit in units.values():
        counts[unit] = counts.get(unit, 0) + 1
    empty = [unit for unit in UNITS if unit not in counts]
    if empty:
        sys.exit(f"picture_floorplan: no cell of {', '.join(empty)} in {args.def_file}")
    print(f"picture_floorplan: units settled in {rounds} rounds: " +
          ", ".join(f"{unit} {counts.get(unit, 0)}" for unit in UNITS + [CLOCK_TREE, SPARE, OTHER]))

    # Draw on one layer for each unit and each kind of mark
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("floorplan")
    numbers = {}
    layers = {}
    for index, name in enumerate(UNITS + [CLOCK_TREE, SPARE, OTHER, "sram", "back", "die", "pins", "leaders", "text"]):
        numbers[name] = index + 1
        layers[name] = top.shapes(layout.layer(index + 1, 0))

    # Draw the cells and the SRAMs
    srams = []
    for name, component in design["components"].items():
        if name not in units:
            continue
        box = db.Box(*placed_box(component, macros, dbu))
        if macros[component["master"]]["class"] == "BLOCK":
            srams.append((name, component["master"], box))
            layers["sram"].insert(box)
        else:
            layers[units[name]].insert(box)
    if len(srams) != 11:
        sys.exit(f"picture_floorplan: found {len(srams)} SRAMs, expected 11")

    die = tuple(value / dbu for value in design["die"])
    layers["die"].insert(db.DBox(*die))

    # Label the SRAMs inside, along the height of the tall ones, and the small ones beside them
    for name, master, box in sorted(srams):
        unit, instance, words = sram_label(name, master)
        left, bottom, right, top_edge = (value / dbu for value in (box.left, box.bottom, box.right, box.top))
        width, height = right - left, top_edge - bottom
        middle_x, middle_y = 0.5 * (left + right), 0.5 * (bottom + top_edge)
        string = f"{unit}\n{instance}\n{words}"
        lines = LINE_PITCH * 3
        if height > 2.0 * width and text_width(string) < height and lines < width:
            text(layers["text"], string, middle_x, middle_y, rotation=1,
                 halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter)
        elif text_width(string) < width and lines < height:
            text(layers["text"], string, middle_x, middle_y,
                 halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter)
        else:
            string = f"{unit}\n{instance}"
            layers["back"].insert(db.DBox(right + 0.6, middle_y - LINE_PITCH - 0.2,
                                          right + 1.8 + text_width(string), middle_y + LINE_PITCH - 0.1))
            text(layers["text"], string, right + 1.2, middle_y, valign=db.VAlign.VAlignCenter)

    # Draw the pins outside the die edge
    x1, y1 = die[2], die[3]
    half = 0.5 * PIN_WIDTH
    for pin in design["pins"]:
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edge = nearest_edge(x, y, die)
        if edge == "west":
            layers["pins"].insert(db.DBox(-PIN_LENGTH, y - half, 0.0, y + half))
        elif edge == "east":
            layers["pins"].insert(db.DBox(x1, y - half, x1 + PIN_LENGTH, y + half))
        elif edge == "north":
            layers["pins"].insert(db.DBox(x - half, y1, x + half, y1 + PIN_LENGTH))
        else:
            layers["pins"].insert(db.DBox(x - half, -PIN_LENGTH, x + half, 0.0))

    # Bracket the pin groups
    labels = pin_labels([dict(pin, x=pin["x"] / dbu, y=pin["y"] / dbu) for pin in design["pins"]], die)
    reach = PIN_LENGTH + 0.8
    for label in labels:
        low, high = label["low"] - half, label["high"] + half
        bracket = {"west": db.DEdge(-reach, low, -reach, high), "east": db.DEdge(x1 + reach, low, x1 + reach, high),
                   "north": db.DEdge(low, y1 + reach, high, y1 + reach), "south": db.DEdge(low, -reach, high, -reach)}
        if high - low > 2.0 * PIN_WIDTH:
            layers["leaders"].insert(bracket[label["edge"]])

    # Label the pin groups on the north edge in tiers, placing them from the east. A label goes above every label
    # whose leader it would cover, so no leader crosses a label.
    die_size = f"die {x1:.2f} x {y1:.2f} um"
    tiers = [x1 - text_width(die_size)]
    text(layers["text"], die_size, x1, y1 + reach + 1.2, halign=db.HAlign.HAlignRight)
    placed = []
    for label in sorted((label for label in labels if label["edge"] == "north"), key=lambda label: -label["anchor"]):
        left = label["anchor"] - 0.4
        right = left + text_width(label["string"]) + 1.5
        tier = 1 + max((other_tier for anchor, other_tier in placed if left <= anchor <= right), default=-1)
        while tier < len(tiers) and tiers[tier] < right:
            tier += 1
        if tier == len(tiers):
            tiers.append(left)
        tiers[tier] = left
        placed.append((label["anchor"], tier))
        base = y1 + reach + 1.2 + tier * LINE_PITCH
        layers["leaders"].insert(db.DEdge(label["anchor"], y1 + reach, label["anchor"], base))
        text(layers["text"], label["string"], left, base)
    north_top = y1 + reach + 1.2 + max(len(tiers), 1) * LINE_PITCH + 0.5

    # Label the west and east pin groups along the edge, moving a label up where it would meet the one below
    for edge in ("west", "east"):
        above = None
        for label in (label for label in labels if label["edge"] == edge):
            length = text_width(label["string"])
            middle = label["anchor"] if above is None else max(label["anchor"], above + 2.0 + 0.5 * length)
            above = middle + 0.5 * length
            if edge == "west":
                text(layers["text"], label["string"], -reach - 0.8, middle, rotation=1,
                     halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignBottom)
            else:
                text(layers["text"], label["string"], x1 + reach + 0.8, middle, rotation=1,
                     halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignTop)
    if any(label["edge"] == "south" for label in labels):
        sys.exit("picture_floorplan: pins on the south edge have no place for their labels")

    # Draw the legend under the die
    margins = {}
    for edge in ("west", "east"):
        lines = max((label["string"].count("\n") + 1 for label in labels if label["edge"] == edge), default=0)
        margins[edge] = reach + 1.3 + lines * LINE_PITCH
    entries = UNITS + [CLOCK_TREE, SPARE, OTHER, "sram"]
    columns = 5
    pitch = (x1 + margins["west"] + margins["east"]) / columns
    for index, entry in enumerate(entries):
        x = -margins["west"] + (index % columns) * pitch + 1.0
        y = -PIN_LENGTH - 3.0 - (index // columns + 1) * 1.8 * TEXT_SIZE
        layers[entry].insert(db.DBox(x, y, x + TEXT_SIZE, y + TEXT_SIZE))
        text(layers["text"], "SRAM" if entry == "sram" else entry, x + 1.4 * TEXT_SIZE, y + 0.1 * TEXT_SIZE)
    legend_bottom = -PIN_LENGTH - 3.0 - ((len(entries) - 1) // columns + 1) * 1.8 * TEXT_SIZE - 1.5

    # Set the colours, the later layers on top. Lazy rendering would leave most texts out. The text layer's frame
    # is white because the view marks each text's origin with a dot in that colour, while the glyphs take
    # text-color.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("text-color", "#000000")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(unit, COLOURS[unit], COLOURS[unit], 0, 0) for unit in UNITS + [CLOCK_TREE, SPARE, OTHER]]
    styles += [("sram", MACRO_FILL, 0x303030, 0, 1), ("back", 0xffffff, 0xffffff, 0, 0), ("die", INK, INK, 1, 1),
               ("pins", INK, INK, 0, 1), ("leaders", INK, INK, 1, 1), ("text", 0xffffff, 0xffffff, 1, 3)]
    for name, fill, frame, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[name]}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Save the picture
    canvas = db.DBox(-margins["west"], legend_bottom, x1 + margins["east"], north_top)
    height = round(args.width * canvas.height() / canvas.width())
    view.save_image_with_options(args.output, args.width, height, 0, 3, 0, canvas, False)
    add_png_text(args.output, "Comment", f"Drawn by flow/picture_floorplan.py from {args.def_file.split('/')[-1]}")
    print(f"picture_floorplan: wrote {args.output} ({args.width} x {height}) in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
