#!/usr/bin/env python3
"""Picture of the metal change between two releases."""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from gds_layers import LAYER_MAPS, layer_classes  # noqa: E402
from picture_floorplan import add_png_text  # noqa: E402

CHANGE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
METAL = re.compile(r"^M\d+$")

ADDED = {"M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x17becf}
REMOVED = 0x202020
SPARE_USED = 0xe377c2
SPARE_EDGE = 0xb5179e
SPARE_FREE = 0xe377c2
CELL = 0xc8c8c8
LEADER = 0x707070
INK = 0x000000

TEXT_FONT = 3
TEXT_PIXELS = 15
INSET = 30.0


def fail(message):
    print(f"picture_change: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"picture_change: {message}", flush=True)


def read_gds(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def flat(layout, key, box=None):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    top = layout.top_cell()
    if box is None:
        shapes = top.begin_shapes_rec(index)
        return db.Region(shapes), db.Texts(shapes)
    shapes = top.begin_shapes_rec_touching(index, box)
    return db.Region(shapes) & db.Region(box), db.Texts(shapes).interacting(db.Region(box))


# Find the drawing layer of each changed layer, by its name in the layer maps
def change_keys(classes, names):
    keys = {}
    for key, (name, kind) in sorted(classes.items()):
        stem, _, purpose = name.partition(".")
        if stem.upper() in names and purpose.lower() in ("", "drawing") and kind in ("metal", "via"):
            keys.setdefault(stem.upper(), key)
    missing = [name for name in names if name not in keys]
    if missing:
        fail(f"the layer maps name no drawing layer for {', '.join(missing)}")
    return {name: keys[name] for name in names}


def read_components(path, keep):
    components = {}
    dbu = None
    statement = []
    section = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            name = re.sub(r"\\(.)", r"\1", statement[1])
            if keep(name):
                for status in ("PLACED", "FIXED"):
                    if status in statement:
                        index = statement.index(status)
                        components[name] = {"master": statement[2], "x": int(statement[index + 2]),
                                            "y": int(statement[index + 3]), "orient": statement[index + 5]}
            statement = []
    if dbu is None or not section:
        fail(f"{path} has no units or no components")
    return components, dbu


def read_spare_list(path):
    names = []
    with open(path) as listing:
        for line in listing:
            name = line.split("#")[0].strip()
            if name:
                names.append(name)
    if not names:
        fail(f"{path} lists no spare")
    return names


def short_name(name):
    match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
    return f"{match[1]} {match[2]}" if match else name


def cluster_of(name):
    match = re.match(r"spare_(\d+)_", name)
    return match[1] if match else name


# Move points at least a pitch apart, each run of them centred on where its points want to be
def spread(wanted, pitch):
    blocks = []
    for value in wanted:
        blocks.append([value, 1])
        while len(blocks) > 1:
            (low_sum, low_count), (high_sum, high_count) = blocks[-2], blocks[-1]
            if low_sum / low_count + low_count * pitch <= high_sum / high_count:
                break
            blocks[-2] = [low_sum + high_sum - low_count * high_count * pitch, low_count + high_count]
            blocks.pop()
    return [total / count + index * pitch for total, count in blocks for index in range(count)]


def nice_length(span):
    for length in (1, 2, 5, 10, 20, 50, 100):
        if length >= span:
            return length
    return 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout, for the spares")
    parser.add_argument("--spares", required=True, help="spares in use, one name a line")
    parser.add_argument("--layers", nargs="+", default=CHANGE_LAYERS, help="layers the change may touch")
    parser.add_argument("--layer-map", type=Path, action="append", help="layer map in place of the kit's own")
    parser.add_argument("--margin", type=float, default=3.0, help="margin around the change in um")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()
    start = time.time()

    # Read the layer maps and both layouts
    classes = layer_classes(args.layer_map or LAYER_MAPS)
    keys = change_keys(classes, [name.upper() for name in args.layers])
    boundary_key = next((key for key, (name, _) in classes.items() if name.split(".")[0].upper() == "BOUNDARY"), None)
    if boundary_key is None:
        fail("the layer maps name no BOUNDARY layer")
    before = read_gds(args.before)
    after = read_gds(args.after)
    if before.top_cell().name != after.top_cell().name:
        fail(f"top cells differ: {before.top_cell().name} before, {after.top_cell().name} after")
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu:g} um before, {after.dbu:g} um after")
    dbu = before.dbu
    say(f"read {args.before} and {args.after} (top {before.top_cell().name}) in {time.time() - start:.1f} s")

    # Find the change from the XOR of the changed layers over the whole block
    changed = db.Box()
    for name, key in keys.items():
        difference = flat(before, key)[0] ^ flat(after, key)[0]
        if not difference.is_empty():
            changed += difference.bbox()
        say(f"{name} {key[0]}/{key[1]}: {difference.count()} XOR polygons")
    if changed.empty():
        fail(f"no shape of {', '.join(keys)} differs")
    say(f"change spans x {changed.left * dbu:.2f}..{changed.right * dbu:.2f} um, "
        f"y {changed.bottom * dbu:.2f}..{changed.top * dbu:.2f} um")

    # Place the spares from the DEF, with the size of their cells in the GDS
    boundary = after.find_layer(*boundary_key)
    if boundary is None:
        fail(f"{args.after} has no BOUNDARY layer ({boundary_key[0]}/{boundary_key[1]})")
    used = read_spare_list(args.spares)
    spares, def_dbu = read_components(args.def_file, lambda name: name.startswith("spare_"))
    missing = [name for name in used if name not in spares]
    if missing:
        fail(f"no placed spare {', '.join(missing)} in {args.def_file}")
    spare_boxes = {}
    for name, component in spares.items():
        cell = after.cell(component["master"])
        if cell is None:
            fail(f"no cell {component['master']} in {args.after}")
        outline = cell.bbox_per_layer(boundary)
        width, height = outline.width(), outline.height()
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = round(component["x"] / def_dbu / dbu), round(component["y"] / def_dbu / dbu)
        spare_boxes[name] = db.Box(x, y, x + width, y + height)

    # Take the window around the change and the spares in use, on a whole micron
    reach = changed
    for name in used:
        reach += spare_boxes[name]
    margin = round(args.margin / dbu)
    step = round(1.0 / dbu)
    window = db.Box((reach.left - margin) // step * step, (reach.bottom - margin) // step * step,
                    -((-reach.right - margin) // step) * step, -((-reach.top - margin) // step) * step)
    window &= after.top_cell().bbox()
    say(f"window x {window.left * dbu:.0f}..{window.right * dbu:.0f} um, y {window.bottom * dbu:.0f}.."
        f"{window.top * dbu:.0f} um")

    # Check every other layer in the window
    others = sorted((layer_keys(before) | layer_keys(after)) - set(keys.values()))
    for key in others:
        before_region, before_texts = flat(before, key, window)
        after_region, after_texts = flat(after, key, window)
        texts = sorted(str(text) for text in before_texts.each()) != sorted(str(text) for text in after_texts.each())
        if not (before_region ^ after_region).is_empty() or texts:
            fail(f"layer {key[0]}/{key[1]}, which the change may not touch, differs in the window")
    say(f"{len(others)} other layers are the same in the window")

    # Check that each spare in use sits on a cell outline
    outlines = flat(after, boundary_key, window)[0]
    for name in used:
        box = spare_boxes[name]
        if not (db.Region(box) - outlines).is_empty():
            fail(f"{name} at {box.left * dbu:.3f} {box.bottom * dbu:.3f} um has no cell outline there")

    # Group the spares in use by cluster
    clusters = {}
    cluster_boxes = {}
    for name in used:
        clusters.setdefault(cluster_of(name), []).append(name)
        cluster_boxes[cluster_of(name)] = cluster_boxes.get(cluster_of(name), db.Box()) + spare_boxes[name]
    for cluster, box in cluster_boxes.items():
        cluster_boxes[cluster] = box.enlarged(round(0.5 / dbu), round(0.5 / dbu)) & window

    # Size the picture so that text comes out at the same height in pixels at any window. The panel on the
    # right holds a magnified inset of each cluster with the labels of its spares.
    width = window.width() * dbu
    labels = {name: short_name(name) for name in used}
    column = 3.0 + 0.8 * max(len(label) for label in labels.values())
    size = width / (args.width / TEXT_PIXELS - (3.0 + INSET + column))
    pitch = 1.6 * size
    left, bottom, right, top_edge = (value * dbu for value in (window.left, window.bottom, window.right, window.top))
    panel = right + 2.0 * size
    zoom = min(INSET * size / (box.width() * dbu) for box in cluster_boxes.values())
    zoom = max(1.0, int(2.0 * zoom) / 2.0)

    # Draw on one layer for each kind of mark, the later ones on top
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell("change")
    metals = sorted((name for name in keys if METAL.match(name)), key=lambda name: int(name[1:]))
    drawing = ["cells", "spare_free", "spare_used", "removed"] + [f"added_{name}" for name in metals] + ["spare_edge"]
    marks = drawing + [f"{mark}_zoomed" for mark in drawing] + ["outline", "leaders", "ink", "text"]
    numbers = {mark: index + 1 for index, mark in enumerate(marks)}
    layers = {mark: cell.shapes(layout.layer(numbers[mark], 0)) for mark in marks}

    def write(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        label = db.DText(string, db.DTrans(x, y))
        label.size = size
        label.font = TEXT_FONT
        label.halign = halign
        label.valign = valign
        layers["text"].insert(label)

    # Collect the cells, the spares and the wires that the change added and removed, layer by layer
    drawn = {"cells": outlines, "spare_used": db.Region(), "spare_free": db.Region(), "removed": db.Region()}
    for name, box in spare_boxes.items():
        if name in used:
            drawn["spare_used"].insert(box)
        elif window.contains(box.center()):
            drawn["spare_free"].insert(box & window)
    counts = []
    for name in metals:
        old, new = flat(before, keys[name], window)[0], flat(after, keys[name], window)[0]
        drawn[f"added_{name}"] = (new - old).merged()
        drawn["removed"] += old - new
        counts.append(f"{name} {drawn[f'added_{name}'].area() * dbu * dbu:.2f}/{(old - new).area() * dbu * dbu:.2f}")
    say("wire area added/removed in um2: " + ", ".join(counts))

    # Draw the window, with the edges of the spares in use again over the wires
    drawn["spare_edge"] = drawn["spare_used"]
    for mark, region in drawn.items():
        layers[mark].insert(region)
    layers["outline"].insert(window)

    # Draw each cluster magnified in the panel, as near its own height as the insets above it allow
    ceiling = top_edge
    for cluster in sorted(clusters, key=lambda cluster: -cluster_boxes[cluster].center().y):
        box = cluster_boxes[cluster]
        names = clusters[cluster]
        inset_height = box.height() * dbu * zoom
        extent = max(inset_height, len(names) * pitch)
        middle = min(box.center().y * dbu, ceiling - 2.0 * size - 0.5 * extent)
        ceiling = middle - 0.5 * extent - 1.5 * size
        inset_bottom = middle - 0.5 * inset_height
        shift = db.Vector(round(panel / dbu - box.left * zoom), round(inset_bottom / dbu - box.bottom * zoom))
        magnify = db.ICplxTrans(zoom, 0, False, shift)
        for mark, region in drawn.items():
            layers[f"{mark}_zoomed"].insert((region & db.Region(box)).transformed(magnify))
        inset = box.transformed(magnify)
        layers["outline"].insert(inset)
        layers["outline"].insert(box)
        layers["leaders"].insert(db.DPath([db.DPoint(box.right * dbu, box.center().y * dbu),
                                           db.DPoint(panel, inset.center().y * dbu)], 0.0))
        write(f"spare cluster {cluster}, {zoom:g}x", panel, inset.top * dbu + 0.4 * size,
              valign=db.VAlign.VAlignBottom)

        # Label the spares in use beside the inset, spreading the labels apart where they would meet
        label_x = inset.right * dbu + 2.5 * size
        centres = {name: magnify * spare_boxes[name].center() for name in names}
        order = sorted(names, key=lambda name: (centres[name].y, -centres[name].x))
        for name, y in zip(order, spread([centres[name].y * dbu for name in order], pitch)):
            layers["leaders"].insert(db.DPath([db.DPoint(centres[name].x * dbu, centres[name].y * dbu),
                                               db.DPoint(label_x - 0.3 * size, y)], 0.0))
            write(labels[name], label_x, y)

    # Title above the window
    write(f"{before.top_cell().name}: wiring of release 2.3 against 2.2, x {left:.0f}..{right:.0f} um, "
          f"y {bottom:.0f}..{top_edge:.0f} um", left, top_edge + 1.2 * size, valign=db.VAlign.VAlignBottom)
    canvas_top = top_edge + 2.8 * size

    # Scale bar under the window
    length = nice_length(0.2 * width)
    bar_y = bottom - 1.5 * size
    layers["ink"].insert(db.DBox(left, bar_y - 0.15 * size, left + length, bar_y + 0.15 * size))
    for x in (left, left + length):
        layers["ink"].insert(db.DBox(x - 0.05 * size, bar_y - 0.5 * size, x + 0.05 * size, bar_y + 0.5 * size))
    write(f"{length} um", left + length + 0.8 * size, bar_y)
    write("vias are not drawn", right, bar_y, halign=db.HAlign.HAlignRight)

    # Legend under the scale bar
    entries = [(f"added_{name}", f"added {name}") for name in metals]
    entries += [("removed", "removed, any metal"), ("spare_used", "spare cell in use"),
                ("spare_free", "spare cell, unused"), ("cells", "cell outline")]
    canvas_right = panel + (INSET + column) * size
    columns = int((canvas_right - left) / ((4.0 + 0.8 * max(len(string) for _, string in entries)) * size))
    spacing = (canvas_right - left) / columns
    for index, (mark, string) in enumerate(entries):
        x = left + (index % columns) * spacing
        y = bar_y - (index // columns + 1.6) * 1.7 * size
        layers[mark].insert(db.DBox(x, y - 0.4 * size, x + 1.6 * size, y + 0.4 * size))
        write(string, x + 2.2 * size, y)
    canvas_bottom = min(bar_y - ((len(entries) - 1) // columns + 2.4) * 1.7 * size, ceiling)

    # Set the colours. Wires are drawn wider than they are in the window, but at their own width in the insets.
    # The text layer's frame is white because the view marks each text's origin with a dot in
    # that colour, while the glyphs take text-color.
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
    styles = [("cells", CELL, CELL, 1, 1), ("spare_free", SPARE_FREE, SPARE_FREE, 1, 1),
              ("spare_used", SPARE_USED, SPARE_USED, 0, 1), ("removed", REMOVED, REMOVED, 0, 3)]
    styles += [(f"added_{name}", ADDED.get(name, INK), ADDED.get(name, INK), 0, 3) for name in metals]
    styles += [("spare_edge", SPARE_EDGE, SPARE_EDGE, 1, 2)]
    styles += [(f"{mark}_zoomed", fill, frame, pattern, min(line, 2)) for mark, fill, frame, pattern, line in styles]
    styles += [("outline", INK, INK, 1, 1), ("leaders", LEADER, LEADER, 1, 1), ("ink", INK, INK, 0, 1),
               ("text", 0xffffff, 0xffffff, 1, 3)]
    for mark, fill, frame, pattern, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[mark]}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)

    # Save the picture
    canvas = db.DBox(left - 0.5 * size, canvas_bottom, canvas_right, canvas_top)
    pixels = round(args.width * canvas.height() / canvas.width())
    view.save_image_with_options(args.output, args.width, pixels, 0, 3, 0, canvas, False)
    add_png_text(args.output, "Comment", f"Drawn by flow/picture_change.py from {args.before} and {args.after}")
    say(f"wrote {args.output} ({args.width} x {pixels}) in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
