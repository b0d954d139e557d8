#!/usr/bin/env python3
"""Mask layers that differ between two GDS files."""

import argparse
import multiprocessing
import os
import re
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor, as_completed
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print(f"gds_layers: FAIL {sys.executable} has no klayout module (run it with $PYTHON_EXE)", flush=True)
    sys.exit(1)

# The kit's stream map names the cells' layers. The platform's KLayout technology names the layers that the GDS
# merge writes from the DEF, the die area (235/0) among them.
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_MAPS = [PDK_ROOT / "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap",
              FLOW_HOME / "platforms/asap7/KLayout/asap7.lyt"]

METAL = re.compile(r"^M(\d+)$")
VIA = re.compile(r"^V(\d+)$")

lines = []
BEFORE = AFTER = None
AFTER_SCALE = None


def say(text=""):
    print(f"gds_layers: {text}" if text else "", flush=True)
    lines.append(f"gds_layers: {text}" if text else "")


def table(text):
    print(text, flush=True)
    lines.append(text)


def read_layer_map(path):
    names = {}
    text = path.read_text()
    if path.suffix == ".lyt":
        bodies = re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S)
        for body in bodies:
            for entry in re.findall(r"'([^']*)'", body):
                match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
                if not match:
                    raise ValueError(f"{path}: unparsed layer-map entry '{entry}'")
                names.setdefault((int(match[2]), int(match[3])), []).append(match[1])
        if not names:
            raise ValueError(f"{path}: no layer-map entry")
        return names
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
            raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
        names.setdefault((int(fields[2]), int(fields[3])), []).append(f"{fields[0]}.{fields[1]}")
    return names


def layer_classes(maps):
    names = {}
    for path in maps:
        for key, found in read_layer_map(path).items():
            known = names.setdefault(key, [])
            known.extend(name for name in found if name not in known)
    metals = {int(METAL.match(name.split(".")[0].upper())[1]) for found in names.values() for name in found
              if METAL.match(name.split(".")[0].upper())}

    # Count V<n> as a via only above a metal M<n>. V0 joins M1 to the cells' local interconnect (LIG, LISD),
    # so it belongs to the cells and is a base layer.
    def kind(name):
        stem = name.split(".")[0].upper()
        if METAL.match(stem):
            return "metal"
        via = VIA.match(stem)
        if via and int(via[1]) in metals:
            return "via"
        return "base"

    classes = {}
    for key, found in names.items():
        kinds = sorted({kind(name) for name in found})
        classes[key] = (found[0], kinds[0] if len(kinds) == 1 else "/".join(kinds))
    return classes


def read_layout(label, path):
    if not path.is_file():
        raise OSError(f"no file {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise OSError(f"{len(tops)} top cells in {path} ({', '.join(cell.name for cell in tops[:5])})")
    say(f"{label:6} {path}: top {tops[0].name}, {layout.cells()} cells, dbu {layout.dbu:g} um")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def flat_size(layout, keys):
    # Weigh each layer by its flat shape count to hand out the largest first
    multiple = Counter({layout.top_cell().cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        for instance in layout.cell(cell_index).each_inst():
            multiple[instance.cell_index] += multiple[cell_index] * instance.size()
    return {key: sum(layout.cell(cell_index).shapes(index).size() * count for cell_index, count in multiple.items())
            for key, index in keys.items()}


def flatten(layout, key, scale=None):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    region = db.Region(shapes) if scale is None else db.Region(shapes, scale)
    texts = db.Texts(shapes) if scale is None else db.Texts(shapes, scale)
    return region, Counter(str(text) for text in texts.each())


def compare(key):
    start = time.time()
    before_region, before_texts = flatten(BEFORE, key)
    after_region, after_texts = flatten(AFTER, key, AFTER_SCALE)
    difference = before_region ^ after_region
    text_changes = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
    return {"key": key,
            "before": before_region.count() + sum(before_texts.values()),
            "after": after_region.count() + sum(after_texts.values()),
            "xor_polygons": difference.count(),
            "xor_area": difference.area() * BEFORE.dbu ** 2,
            "text_changes": text_changes,
            "seconds": time.time() - start}


def write_report(path):
    if path:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")


def main():
    global BEFORE, AFTER, AFTER_SCALE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="GDS of the released layout")
    parser.add_argument("--after", type=Path, required=True, help="GDS of the changed layout")
    parser.add_argument("--output", type=Path, help="report file")
    parser.add_argument("--layer-map", type=Path, action="append",
                        help="layer map to classify by (kit stream map or KLayout .lyt), in place of the kit's own")
    parser.add_argument("--jobs", type=int, default=2, help="layers compared at once")
    args = parser.parse_args()
    started = time.time()
    failures = []

    # Classify by the layer maps
    maps = args.layer_map or LAYER_MAPS
    try:
        classes = layer_classes(maps)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the layer map: {error}")
        write_report(args.output)
        return 1
    say(f"layer maps {', '.join(str(path) for path in maps)}: {len(classes)} layers")

    # Read both files
    try:
        BEFORE = read_layout("before", args.before)
        AFTER = read_layout("after", args.after)
    except (OSError, RuntimeError) as error:
        say(f"FAIL cannot read {'before' if BEFORE is None else 'after'}: {str(error).strip()}")
        write_report(args.output)
        return 1
    if BEFORE.top_cell().name != AFTER.top_cell().name:
        say(f"FAIL top cells differ: {BEFORE.top_cell().name} before, {AFTER.top_cell().name} after")
        write_report(args.output)
        return 1
    if BEFORE.dbu != AFTER.dbu:
        AFTER_SCALE = db.ICplxTrans(AFTER.dbu / BEFORE.dbu)
        say(f"note: database units differ, after is compared at {BEFORE.dbu:g} um")

    # Layers of either file, with their class
    before_keys = layer_keys(BEFORE)
    after_keys = layer_keys(AFTER)
    keys = sorted(set(before_keys) | set(after_keys))
    unknown = [key for key in keys if key not in classes]
    mixed = [key for key in keys if key in classes and "/" in classes[key][1]]
    for key in unknown:
        where = " and ".join(label for label, found in (("before", before_keys), ("after", after_keys)) if key in found)
        say(f"unclassified layer {key[0]}/{key[1]} in {where}: no layer map names it")
    for key in mixed:
        say(f"unclassified layer {key[0]}/{key[1]}: the layer maps give it as {classes[key][1]}")

    # Compare each layer flat, largest first
    size = flat_size(BEFORE, before_keys)
    order = sorted(keys, key=lambda key: -size.get(key, 0))
    say(f"comparing {len(keys)} layers flat over {BEFORE.top_cell().name}, {args.jobs} at a time")
    results = {}
    jobs = max(1, min(args.jobs, len(order)))

    def take(result):
        key = result["key"]
        results[key] = result
        name, kind = classes.get(key, ("unnamed", "unclassified"))
        verdict = "differs" if result["xor_polygons"] or result["text_changes"] else "same"
        say(f"{len(results):3}/{len(order)} {key[0]}/{key[1]} {name} {kind}: {verdict}, "
            f"{result['before']} and {result['after']} shapes, {result['seconds']:.1f} s")

    # Fork the workers after reading, so they share both layouts. A worker that dies stops the run, where a
    # multiprocessing pool would wait for it forever.
    if jobs == 1:
        for key in order:
            take(compare(key))
    else:
        try:
            with ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork")) as pool:
                for future in as_completed([pool.submit(compare, key) for key in order]):
                    take(future.result())
        except BrokenProcessPool:
            say(f"FAIL a worker died after {len(results)} of {len(order)} layers, so the rest were not compared")
            write_report(args.output)
            return 1

    # Table of every layer
    table("")
    table(f"{'Layer':8} {'Name':16} {'Class':12} {'Shapes before':>13} {'Shapes after':>13} {'XOR polygons':>12} "
          f"{'XOR area um2':>14} {'Texts changed':>13}  Result")
    differing = []
    for key in keys:
        result = results[key]
        name, kind = classes.get(key, ("unnamed", "unclassified"))
        differs = bool(result["xor_polygons"] or result["text_changes"])
        if differs:
            differing.append((key, name, kind))
        table(f"{f'{key[0]}/{key[1]}':8} {name:16} {kind:12} {result['before']:13} {result['after']:13} "
              f"{result['xor_polygons']:12} {result['xor_area']:14.6g} {result['text_changes']:13}  "
              f"{'differs' if differs else 'same'}")
    table("")

    # Differing layers and verdict
    if not differing:
        say("no layer differs")
    for key, name, kind in differing:
        say(f"differs {key[0]}/{key[1]} {name} {kind}")
    others = [f"{key[0]}/{key[1]} {name}" for key, name, kind in differing if kind not in ("metal", "via")]
    if others:
        failures.append(f"layers other than metal and via differ: {', '.join(others)}")
    if unknown or mixed:
        failures.append(f"unclassified layers: {', '.join(f'{key[0]}/{key[1]}' for key in unknown + mixed)}")
    say(f"compared in {time.time() - started:.0f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    if not failures:
        say("PASS no layer differs" if not differing else
            f"PASS only metal and via layers differ: {', '.join(f'{key[0]}/{key[1]} {name}' for key, name, kind in differing)}")
    write_report(args.output)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
