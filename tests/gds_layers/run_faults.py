#!/usr/bin/env python3
"""GDS layer comparison on planted faults."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print(f"gds_layers_faults: FAIL {sys.executable} has no klayout module (run it with $PYTHON_EXE)", flush=True)
    sys.exit(1)

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SCRIPT = ROOT / "scripts/gds_layers.py"

# One placement site of the kit's standard cells
SITE_UM = 0.054
PHYSICAL = re.compile(r"^(VIA|TAPCELL|FILLER|DECAP|TIE|fakeram)", re.I)

# Layers of the synthetic layout, by the kit's stream map
WELL, FIN, GATE, ACTIVE, NSELECT, PSELECT = (1, 0), (2, 0), (7, 0), (11, 0), (12, 0), (13, 0)
LIG, LISD, V0, M1, M1_PIN = (16, 0), (17, 0), (18, 0), (19, 0), (19, 251)
M2, V2, M3, V3, M4, M4_PIN, M4_LABEL = (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (40, 251), (40, 2)
SDT, BOUNDARY, DIEAREA = (88, 0), (100, 0), (235, 0)
UNKNOWN = (250, 0)


def say(text):
    print(f"gds_layers_faults: {text}", flush=True)


def box(layout, um_left, um_bottom, um_right, um_top):
    return db.Box(db.DBox(um_left, um_bottom, um_right, um_top).to_itype(layout.dbu))


def synthetic_layout(path):
    layout = db.Layout()
    layout.dbu = 0.00025

    def add(cell, key, *coordinates):
        cell.shapes(layout.layer(*key)).insert(box(layout, *coordinates))

    # Draw two standard cells, one site wide per gate pitch
    cells = {}
    for name, sites in (("INVx1_ASAP7_75t_R", 3), ("NAND2x1_ASAP7_75t_R", 4)):
        cell = layout.create_cell(name)
        width = sites * SITE_UM
        add(cell, BOUNDARY, 0, 0, width, 0.27)
        add(cell, WELL, 0, 0.135, width, 0.27)
        add(cell, NSELECT, 0, 0, width, 0.135)
        add(cell, PSELECT, 0, 0.135, width, 0.27)
        for row in range(9):
            add(cell, FIN, 0, 0.02 + row * 0.027, width, 0.027 + row * 0.027)
        for site in range(sites + 1):
            add(cell, GATE, site * SITE_UM - 0.008, 0, site * SITE_UM + 0.008, 0.27)
        add(cell, ACTIVE, 0.027, 0.036, width - 0.027, 0.108)
        add(cell, ACTIVE, 0.027, 0.162, width - 0.027, 0.234)
        add(cell, SDT, 0.027, 0.036, 0.045, 0.108)
        for site in range(1, sites):
            add(cell, LIG, site * SITE_UM - 0.008, 0.12, site * SITE_UM + 0.008, 0.15)
            add(cell, V0, site * SITE_UM - 0.009, 0.126, site * SITE_UM + 0.009, 0.144)
        add(cell, LISD, 0.018, 0.036, 0.036, 0.234)
        add(cell, M1, 0, -0.009, width, 0.009)
        add(cell, M1, 0, 0.261, width, 0.279)
        for site, pin in enumerate("AY" if sites == 3 else "ABY", 1):
            add(cell, M1, site * SITE_UM - 0.009, 0.054, site * SITE_UM + 0.009, 0.216)
            add(cell, M1_PIN, site * SITE_UM - 0.009, 0.054, site * SITE_UM + 0.009, 0.216)
            cell.shapes(layout.layer(*M1_PIN)).insert(
                db.Text(pin, db.Trans(db.DVector(site * SITE_UM, 0.135).to_itype(layout.dbu))))
        cells[name] = (cell, width)

    # Draw a via stack from M2 to M3
    via = layout.create_cell("VIA_VIA23")
    add(via, M2, -0.018, -0.009, 0.018, 0.009)
    add(via, V2, -0.009, -0.009, 0.009, 0.009)
    add(via, M3, -0.009, -0.018, 0.009, 0.018)

    # Place four rows of cells, every other one flipped
    top = layout.create_cell("dlsync")
    rows, per_row = 4, 8
    for row in range(rows):
        x = 0.0
        for column in range(per_row):
            cell, width = cells["INVx1_ASAP7_75t_R" if (row + column) % 2 else "NAND2x1_ASAP7_75t_R"]
            flip = row % 2 == 1
            trans = db.DCplxTrans(1, 0, flip, x, (row + 1) * 0.27 if flip else row * 0.27)
            top.insert(db.DCellInstArray(cell.cell_index(), trans))
            x += width
    width = x

    # Route on M2 and M3 with vias, and draw the pins and die area
    for row in range(rows):
        add(top, M2, 0, row * 0.27 + 0.126, width, row * 0.27 + 0.144)
    for column in range(3):
        x = 0.3 + column * 0.4
        add(top, M3, x - 0.009, 0.135, x + 0.009, rows * 0.27 - 0.135)
        for row in range(rows):
            top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, row * 0.27 + 0.135)))
    add(top, M4, 0, 0.5, 0.2, 0.524)
    add(top, M4_PIN, 0, 0.5, 0.2, 0.524)
    top.shapes(layout.layer(*M4_LABEL)).insert(db.Text("clk_core", db.Trans(db.DVector(0.1, 0.512).to_itype(layout.dbu))))
    add(top, DIEAREA, 0, 0, width, rows * 0.27)
    layout.write(str(path))


def logic_instance(layout):
    top = layout.top_cell()
    for instance in top.each_inst():
        if not PHYSICAL.match(instance.cell.name) and not instance.cell.is_empty():
            return instance
    raise RuntimeError("no standard cell instance in the top cell")


def middle(layout, size_um):
    center = layout.top_cell().dbbox().center()
    return box(layout, center.x, center.y, center.x + size_um, center.y + size_um)


def plant(source, work):
    cases = []

    def copy(name, change):
        layout = db.Layout()
        layout.read(str(source))
        detail = change(layout)
        path = work / f"{name}.gds"
        layout.write(str(path))
        say(f"planted {name}: {detail}")
        return path

    # Write an unchanged copy
    cases.append(("same", copy("same", lambda layout: "unchanged copy"), 0, set(), r"PASS no layer differs"))

    # Add a metal shape, then a via
    def metal(layout):
        layout.top_cell().shapes(layout.layer(*M4)).insert(middle(layout, 0.2))
        return "a 0.2 um square on M4 (40/0) in the top cell"
    cases.append(("metal_shape", copy("metal_shape", metal), 0, {"40/0"}, r"PASS only metal and via .*40/0"))

    def via(layout):
        layout.top_cell().shapes(layout.layer(*V3)).insert(middle(layout, 0.018))
        return "an 18 nm square on V3 (35/0) in the top cell"
    cases.append(("via_shape", copy("via_shape", via), 0, {"35/0"}, r"PASS only metal and via .*35/0"))

    # Move a pin label on M4
    def label(layout):
        shapes = layout.top_cell().shapes(layout.layer(*M4_LABEL))
        text = next((shape for shape in shapes.each() if shape.is_text()), None)
        if text is None:
            raise RuntimeError("no M4 label (40/2) in the top cell")
        detail = f"M4 label {text.text_string} at {text.text_dpos} moved 0.1 um in y"
        text.transform(db.DTrans(0, 0.1))
        return detail
    cases.append(("label_moved", copy("label_moved", label), 0, {"40/2"}, r"PASS only metal and via .*40/2"))

    # Add a base shape in the top cell
    def base(layout):
        layout.top_cell().shapes(layout.layer(*ACTIVE)).insert(middle(layout, 0.2))
        return "a 0.2 um square on Active (11/0) in the top cell"
    cases.append(("base_shape", copy("base_shape", base), 1, {"11/0"}, r"FAIL layers other than metal and via .*11/0"))

    # Add a V0, which joins M1 to the cells' local interconnect
    def contact(layout):
        layout.top_cell().shapes(layout.layer(*V0)).insert(middle(layout, 0.018))
        return "an 18 nm square on V0 (18/0) in the top cell"
    cases.append(("v0_shape", copy("v0_shape", contact), 1, {"18/0"}, r"FAIL layers other than metal and via .*18/0"))

    # Move a standard cell by one site
    def moved(layout):
        instance = logic_instance(layout)
        before = instance.dcplx_trans
        instance.transform(db.DTrans(SITE_UM, 0))
        return f"{instance.cell.name} at {before.disp} moved {SITE_UM} um in x"
    cases.append(("cell_moved", copy("cell_moved", moved), 1, None, r"FAIL layers other than metal and via differ"))

    # Change a standard cell's own content
    def changed(layout):
        cell = logic_instance(layout).cell
        shapes = cell.shapes(layout.layer(*ACTIVE))
        shape = next(iter(shapes.each()), None)
        if shape is None:
            raise RuntimeError(f"{cell.name} has no Active shape")
        detail = f"Active shape {shape.box if shape.is_box() else shape.polygon} taken out of {cell.name}"
        shapes.erase(shape)
        return detail
    cases.append(("cell_changed", copy("cell_changed", changed), 1, {"11/0"},
                  r"FAIL layers other than metal and via .*11/0"))

    # Add a shape on a layer that no map names
    def unknown(layout):
        layout.top_cell().shapes(layout.layer(*UNKNOWN)).insert(middle(layout, 0.1))
        return "a 0.1 um square on 250/0 in the top cell"
    cases.append(("unknown_layer", copy("unknown_layer", unknown), 1, None, r"FAIL unclassified layers: 250/0"))

    # Rename the top cell
    def renamed(layout):
        top = layout.top_cell()
        old = top.name
        top.name = f"{old}_renamed"
        return f"top cell {old} renamed {top.name}"
    cases.append(("top_renamed", copy("top_renamed", renamed), 1, None, r"FAIL top cells differ"))

    # Cut the file short
    truncated = work / "truncated.gds"
    data = source.read_bytes()
    truncated.write_bytes(data[:len(data) // 2])
    say(f"planted truncated: first {len(data) // 2} of {len(data)} bytes")
    cases.append(("truncated", truncated, 1, None, r"FAIL cannot read after"))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, nargs="?", help="GDS to plant the faults in; a small synthetic layout "
                                                          "is drawn without it")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    started = time.time()

    # Take the layout
    if args.gds:
        if not args.gds.is_file():
            say(f"FAIL no file {args.gds}")
            return 1
        source = work / "source.gds"
        shutil.copyfile(args.gds, source)
        say(f"faults planted in a copy of {args.gds}")
    else:
        source = work / "synthetic.gds"
        synthetic_layout(source)
        say(f"faults planted in a synthetic layout {source}")

    # Plant the faults
    try:
        cases = plant(source, work)
    except (RuntimeError, OSError) as error:
        say(f"FAIL the faults could not be planted: {error}")
        return 1

    # Compare each copy with the source
    outcomes = []
    for name, path, expect_code, expect_layers, says in cases:
        case_start = time.time()
        report = work / f"{name}.txt"
        result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(source), "--after", str(path),
                                 "--output", str(report), "--jobs", str(args.jobs)],
                                capture_output=True, text=True, cwd=ROOT)
        text = result.stdout + result.stderr
        (work / f"{name}.log").write_text(text)
        found = re.findall(r"^gds_layers: differs (\d+/\d+) (\S+) (\S+)$", text, re.M)
        layers = {layer for layer, _, _ in found}
        verdicts = re.findall(r"^gds_layers: ((?:PASS|FAIL) .*)$", text, re.M)
        problems = []
        if result.returncode != expect_code:
            problems.append(f"exit {result.returncode}, expected {expect_code}")
        if not any(re.search(says, verdict) for verdict in verdicts):
            problems.append(f"no verdict matching '{says}'")
        if expect_layers is not None and layers != expect_layers:
            problems.append(f"differing layers {sorted(layers) or 'none'}, expected {sorted(expect_layers) or 'none'}")
        if name == "cell_moved" and not any(kind == "base" for _, _, kind in found):
            problems.append("no base layer differs")
        seconds = time.time() - case_start
        listed = ", ".join(f"{layer} {layer_name} {kind}" for layer, layer_name, kind in found) or "no differing layer listed"
        if problems:
            say(f"FAIL {name}: {'; '.join(problems)} ({seconds:.1f} s)")
            for line in text.splitlines()[-12:]:
                print(f"    {line}", flush=True)
        else:
            say(f"pass {name}: exit {result.returncode}, {listed} ({seconds:.1f} s)")
            for verdict in verdicts:
                print(f"    {verdict}", flush=True)
        outcomes.append(not problems)

    failed = outcomes.count(False)
    say(f"{len(outcomes) - failed} passed, {failed} failed, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
