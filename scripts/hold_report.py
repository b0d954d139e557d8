#!/usr/bin/env python3
"""Hold-buffer area as a share of standard-cell area, by clock pair, SRAM inputs and scan, and hold WNS."""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_views as views  # noqa: E402

LIMIT_PCT = 10.0
AREA = re.compile(r"^HOLD_AREA cells=(\d+) area_um2=([\d.]+) buffers=(\d+)$", re.M)
WORST = re.compile(r"^HOLD_WNS corner=(\S+) slack_ps=(-?[\d.]+) endpoint=(\S+) clocks=(\S+)$", re.M)


def label(kind):
    if kind == "sram":
        return "SRAM input pins"
    if kind == "scan":
        return "scan inputs (SI)"
    if kind == "none":
        return "no timing end"
    if kind == "untimed":
        return "untimed ends"
    port = kind.startswith("port:")
    launch, _, capture = kind.removeprefix("port:").partition(">")
    text = f"{launch} to {capture}" if capture else launch
    return f"output ports, {text}" if port else text


def rst_table(header, rows):
    widths = [max(len(row[index]) for row in [header, *rows]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    body = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    body += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return body + [rule]


def corner_spef(text):
    corner, _, path = text.partition("=")
    if corner not in views.CORNERS or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=SPEF with a corner of {', '.join(views.CORNERS)}")
    return corner, Path(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=views.RESULTS / "6_final.def")
    parser.add_argument("--spef", type=Path, default=views.ROOT / "build/signoff/dlsync/parasitics/FF.spef")
    parser.add_argument("--constraints", type=Path, help="folder of each mode's constraints; default constraints/")
    parser.add_argument("--sdc", type=Path, help="constraints of the buffer table; default func.sdc of --constraints")
    parser.add_argument("--corner", default="FF", choices=views.CORNERS)
    parser.add_argument("--hold-spef", type=corner_spef, action="append", default=[], metavar="CORNER=SPEF",
                        help="also give the hold WNS at this corner in every mode, each in a session of its own")
    parser.add_argument("--pattern", default=r"^hold\d+$", help="instance names of the repair's hold buffers")
    parser.add_argument("--work", type=Path, default=views.WORK / "hold_report")
    parser.add_argument("--output", type=Path, help="the tables in reStructuredText; default in --work")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
    parser.add_argument("--jobs", type=int, default=1, help="timing sessions at once")
    args = parser.parse_args()
    output = args.output or args.work / "hold_report.rst"
    modes = views.MODES
    if args.constraints:
        modes = {mode: args.constraints / sdc.name for mode, sdc in views.MODES.items()}
    args.sdc = args.sdc or modes["func"]
    table_mode = next((mode for mode, sdc in modes.items() if sdc.resolve() == args.sdc.resolve()),
                      args.sdc.stem)
    table_key = (table_mode, args.corner)

    # One session for the buffers, and one for each further corner and mode
    sessions = {}
    try:
        lefs = views.lef_files()
        layout = views.require(args.def_file, "layout")
        table = args.work / "buffers.tsv"
        sessions[table_key] = {
            "LEF": lefs, "LIB": views.liberty_files(args.corner, args.work), "DEF": layout,
            "SPEF": views.require(args.spef, "parasitics"), "SDC": views.require(args.sdc, "constraints"),
            "CORNER": args.corner, "HOLD_PATTERN": args.pattern, "TABLE": table}
        for corner, spef in args.hold_spef:
            for mode, sdc in modes.items():
                if (mode, corner) in sessions:
                    if views.require(spef, "parasitics").resolve() != args.spef.resolve():
                        raise views.CannotRun(f"{corner} has two parasitics files, {args.spef} and {spef}")
                    continue
                sessions[(mode, corner)] = {
                    "LEF": lefs, "LIB": views.liberty_files(corner, args.work), "DEF": layout,
                    "SPEF": views.require(spef, "parasitics"), "SDC": views.require(sdc, "constraints"),
                    "CORNER": corner, "HOLD_PATTERN": args.pattern, "TABLE": ""}
    except views.CannotRun as error:
        print(f"hold_report: FAIL cannot run: {error}", flush=True)
        return 2
    print(f"hold_report: layout {args.def_file}, buffers timed at {args.corner} with {args.sdc}", flush=True)

    # Run the sessions, a few at once
    table.unlink(missing_ok=True)

    def run(key):
        mode, corner = key
        log = args.work / f"hold_report_{mode}_{corner}.log"
        print(f"hold_report: timing {mode} at {corner} with {sessions[key]['SPEF']}", flush=True)
        text, code = views.run_openroad(Path(__file__).with_suffix(".tcl"), log, sessions[key], args.threads)
        return key, log, text, code

    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for key, log, text, code in pool.map(run, list(sessions)):
            results[key] = (log, text, code)

    # Take the worst hold path of every session
    worst = {}
    for key, (log, text, code) in results.items():
        for line in text.splitlines():
            if line.startswith("hold_report:") and not line.startswith("hold_report: read"):
                print(line, flush=True)
        found = WORST.findall(text)
        if len(found) != 1 or found[0][0] != key[1] or (code != 0 and key != table_key):
            print(f"hold_report: FAIL the {key[0]} session at {key[1]} gave no hold WNS (exit {code}); see {log}",
                  flush=True)
            return 2
        worst[key] = (float(found[0][1]), found[0][2], found[0][3])

    log, text, code = results[table_key]
    totals = AREA.findall(text)
    if code != 0 or len(totals) != 1 or not table.is_file():
        print(f"hold_report: FAIL the timing session gave no table (exit {code}); see {log}", flush=True)
        return 2
    cells, cell_area, buffers = int(totals[0][0]), float(totals[0][1]), int(totals[0][2])
    if cell_area <= 0:
        print("hold_report: FAIL the layout has no standard-cell area", flush=True)
        return 2

    # An empty match can't be told from a layout without hold repair, so it can't pass
    if buffers == 0:
        print(f"hold_report: FAIL 0 cells match {args.pattern}, so the name pattern does not fit the repair's names "
              "or the layout had no hold repair", flush=True)
        return 2

    # Split each buffer's area over the ends it serves
    groups = {}
    hold_area = 0.0
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["buffer", "master", "area_um2", "ends"]:
        print(f"hold_report: FAIL {table} has no header", flush=True)
        return 2
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, master, area, ends = fields
            area = float(area)
            served = {kind: int(count) for kind, count in (item.rsplit("=", 1) for item in ends.split(","))}
        except ValueError:
            print(f"hold_report: FAIL {table} line {number} cannot be read: {line}", flush=True)
            return 2
        hold_area += area
        total = sum(served.values())
        for kind, count in served.items():
            group = groups.setdefault(label(kind), {"buffers": 0, "area": 0.0, "ends": 0})
            group["buffers"] += 1
            group["area"] += area * count / total
            group["ends"] += count
    if len(lines) - 1 != buffers:
        print(f"hold_report: FAIL {table} lists {len(lines) - 1} buffers, the session counted {buffers}", flush=True)
        return 2

    share = 100 * hold_area / cell_area
    order = sorted(groups.items(), key=lambda item: -item[1]["area"])
    rows = [(name, str(group["buffers"]), str(group["ends"]), f"{group['area']:.2f}",
             f"{100 * group['area'] / cell_area:.2f}") for name, group in order]
    rows.append(("All hold buffers", str(buffers), str(sum(group["ends"] for group in groups.values())),
                 f"{hold_area:.2f}", f"{share:.2f}"))
    buffer_table = rst_table(("Served ends", "Buffers", "Ends", "Area (um2)", "Share (%)"), rows)

    modes = list(dict.fromkeys(mode for mode, _ in worst))
    corners = [corner for corner in views.CORNERS if any(key[1] == corner for key in worst)]
    rows = []
    for mode in modes:
        for corner in corners:
            if (mode, corner) in worst:
                slack, endpoint, clocks = worst[(mode, corner)]
                rows.append((mode, corner, f"{slack:.1f}", clocks.replace(">", " to "), endpoint))
    worst_table = rst_table(("Mode", "Corner", "Hold WNS (ps)", "Clocks", "Worst endpoint"), rows)

    spefs = ", ".join(f"{corner} {session['SPEF']}" for corner, session in
                      {key[1]: value for key, value in sessions.items()}.items())
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(
        f"Hold buffers of {args.def_file.name} ({cells} standard cells, {cell_area:.2f} um2; ends timed at "
        f"{args.corner} in {table_mode} mode). A buffer that serves several kinds of end is split between them "
        "by the number of ends.\n\n" + "\n".join(buffer_table) + "\n\n"
        "Hold WNS of each mode and corner, each timed in a session that holds that corner alone, with the "
        f"parasitics {spefs}.\n\n" + "\n".join(worst_table) + "\n")
    for line in buffer_table + [""] + worst_table:
        print(f"hold_report: {line}", flush=True)
    print(f"hold_report: wrote {output}", flush=True)

    good = share < LIMIT_PCT
    print(f"hold_report: {'PASS' if good else 'FAIL'} hold buffers are {share:.2f}% of standard-cell area "
          f"(under {LIMIT_PCT:.0f}%)", flush=True)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
