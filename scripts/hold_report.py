#!/usr/bin/env python3
"""Hold-buffer area as a share of standard-cell area, by clock pair, SRAM inputs and scan."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_views as views  # noqa: E402

LIMIT_PCT = 10.0
AREA = re.compile(r"^HOLD_AREA cells=(\d+) area_um2=([\d.]+) buffers=(\d+)$", re.M)
INSERTED = re.compile(r"RSZ-0032\]? Inserted (\d+) hold buffers")
REPAIRED = re.compile(r"RSZ-00(32|33|46)")


def read_logs(folder):
    """Hold buffers that the flow's repair says it inserted, by log."""
    counts = {}
    seen = False
    for log in sorted(folder.glob("*.log")):
        text = log.read_text(errors="replace")
        seen = seen or bool(REPAIRED.search(text))
        inserted = [int(number) for number in INSERTED.findall(text)]
        if inserted:
            counts[log.name] = sum(inserted)
    return seen, counts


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=views.RESULTS / "6_final.def")
    parser.add_argument("--spef", type=Path, default=views.ROOT / "build/signoff/dlsync/parasitics/FF.spef")
    parser.add_argument("--sdc", type=Path, default=views.MODES["func"])
    parser.add_argument("--corner", default="FF", choices=views.CORNERS)
    parser.add_argument("--logs", type=Path, default=views.ROOT / "build/flow/logs/asap7/dlsync/base",
                        help="the flow's logs, which tell how many hold buffers its repair inserted")
    parser.add_argument("--pattern", default=r"^hold\d+$", help="instance names of the repair's hold buffers")
    parser.add_argument("--work", type=Path, default=views.WORK / "hold_report")
    parser.add_argument("--output", type=Path, help="the table in reStructuredText; default in --work")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    output = args.output or args.work / "hold_report.rst"

    try:
        settings = {"LEF": views.lef_files(), "LIB": views.liberty_files(args.corner, args.work),
                    "DEF": views.require(args.def_file, "layout"), "SPEF": views.require(args.spef, "parasitics"),
                    "SDC": views.require(args.sdc, "constraints"), "HOLD_PATTERN": args.pattern,
                    "TABLE": args.work / "buffers.tsv"}
        if not args.logs.is_dir():
            raise views.CannotRun(f"no log folder {args.logs}")
    except views.CannotRun as error:
        print(f"hold_report: FAIL cannot run: {error}", flush=True)
        return 2

    # The logs must show that hold repair ran, so that an empty match of the name pattern can't pass
    repaired, inserted = read_logs(args.logs)
    print(f"hold_report: layout {args.def_file}, corner {args.corner}, constraints {args.sdc}", flush=True)
    for log, count in inserted.items():
        print(f"hold_report: {log} inserted {count} hold buffers", flush=True)
    if not repaired:
        print(f"hold_report: FAIL cannot run: no log in {args.logs} shows a hold repair", flush=True)
        return 2

    table = settings["TABLE"]
    table.unlink(missing_ok=True)
    log = args.work / "hold_report.log"
    text, code = views.run_openroad(Path(__file__).with_suffix(".tcl"), log, settings, args.threads)
    for line in text.splitlines():
        if line.startswith("hold_report:") and not line.startswith("hold_report: read"):
            print(line, flush=True)
    totals = AREA.findall(text)
    if code != 0 or len(totals) != 1 or not table.is_file():
        print(f"hold_report: FAIL the timing session gave no table (exit {code}); see {log}", flush=True)
        return 2
    cells, cell_area, buffers = int(totals[0][0]), float(totals[0][1]), int(totals[0][2])
    if cell_area <= 0:
        print("hold_report: FAIL the layout has no standard-cell area", flush=True)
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

    # Hold the count against the flow's own
    logged = sum(inserted.values())
    if buffers > logged or (logged and not buffers):
        print(f"hold_report: FAIL {buffers} cells match {args.pattern}, but the logs give {logged} inserted; "
              "the name pattern does not fit the repair's names", flush=True)
        return 2
    if buffers < logged:
        print(f"hold_report: {logged - buffers} of the {logged} inserted hold buffers were removed by later steps",
              flush=True)

    share = 100 * hold_area / cell_area
    order = sorted(groups.items(), key=lambda item: -item[1]["area"])
    header = ("Served ends", "Buffers", "Ends", "Area (um2)", "Share (%)")
    rows = [(name, str(group["buffers"]), str(group["ends"]), f"{group['area']:.2f}",
             f"{100 * group['area'] / cell_area:.2f}") for name, group in order]
    rows.append(("All hold buffers", str(buffers), str(sum(group["ends"] for group in groups.values())),
                 f"{hold_area:.2f}", f"{share:.2f}"))
    widths = [max(len(row[index]) for row in [header, *rows]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    body = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    body += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    body.append(rule)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"Hold buffers of {args.def_file.name} ({cells} standard cells, {cell_area:.2f} um2; "
                      f"ends timed at {args.corner} in {args.sdc.stem} mode). A buffer that serves several kinds "
                      "of end is split between them by the number of ends.\n\n" + "\n".join(body) + "\n")
    for line in body:
        print(f"hold_report: {line}", flush=True)
    print(f"hold_report: wrote {output}", flush=True)

    good = share < LIMIT_PCT
    print(f"hold_report: {'PASS' if good else 'FAIL'} hold buffers are {share:.2f}% of standard-cell area "
          f"(under {LIMIT_PCT:.0f}%)", flush=True)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
