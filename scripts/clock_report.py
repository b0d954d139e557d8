#!/usr/bin/env python3
"""Clock insertion delay and skew of every domain at every corner, with the core and half trees compared."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_views as views  # noqa: E402

SKEW_PS = 80.0
INSERTION_PS = 350.0
# The specification allows 25 ps between clk_core and clk_half. Since release 2.2 the layout balances them on
# its routed wires, and the check holds that step to half the limit.
CORE_HALF_PS = 12.5
CLOCKS = ["clk_core", "clk_half", "clk_dfe", "clk_reg"]
LINE = re.compile(r"^CLOCK corner=(\S+) clock=(\S+) sinks=(\d+) srams=(\d+) min_ps=(-?[\d.]+) mean_ps=(-?[\d.]+) "
                  r"max_ps=(-?[\d.]+) skew_ps=(-?[\d.]+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, default=views.RESULTS / "6_final.def")
    parser.add_argument("--spef-dir", type=Path, default=views.ROOT / "build/signoff/dlsync/parasitics",
                        help="folder with one CORNER.spef for each corner")
    parser.add_argument("--spef", type=Path, help="one parasitics file for every corner, in place of --spef-dir")
    parser.add_argument("--sdc", type=Path, default=views.MODES["func"])
    parser.add_argument("--clocks", nargs="+", default=CLOCKS, help="the domains that must have figures")
    parser.add_argument("--corner", action="append", choices=views.CORNERS, help="default: SS, TT and FF")
    parser.add_argument("--work", type=Path, default=views.WORK / "clock_report")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    corners = args.corner or views.CORNERS
    sessions = {}
    try:
        lefs = views.lef_files()
        layout = views.require(args.def_file, "layout")
        sdc = views.require(args.sdc, "constraints")
        for corner in corners:
            spef = views.require(args.spef or args.spef_dir / f"{corner}.spef", "parasitics")
            sessions[corner] = {"LEF": lefs, "LIB": views.liberty_files(corner, args.work), "DEF": layout,
                                "SPEF": spef, "SDC": sdc, "CORNER": corner}
    except views.CannotRun as error:
        print(f"clock_report: FAIL cannot run: {error}", flush=True)
        return 2
    print(f"clock_report: layout {args.def_file}, constraints {args.sdc}, corners {', '.join(corners)}", flush=True)

    rows = {}
    broken = []
    for corner, settings in sessions.items():
        print(f"clock_report: timing corner {corner} with {settings['SPEF']}", flush=True)
        log = args.work / f"{corner}.log"
        text, code = views.run_openroad(Path(__file__).with_suffix(".tcl"), log, settings, args.threads)
        for line in text.splitlines():
            if line.startswith("clock_report:") and not line.startswith("clock_report: read"):
                print(line, flush=True)
        found = {match[1]: match for match in LINE.findall(text) if match[0] == corner}
        missing = [clock for clock in args.clocks if clock not in found]
        if code != 0 or missing:
            broken.append(corner)
            print(f"clock_report: FAIL corner {corner} gave no figures for {', '.join(missing) or 'some clocks'} "
                  f"(exit {code}); see {log}", flush=True)
        for clock, match in found.items():
            rows[(corner, clock)] = {"sinks": int(match[2]), "srams": int(match[3]), "min": float(match[4]),
                                     "mean": float(match[5]), "max": float(match[6]), "skew": float(match[7])}

    # Judge each domain, and the core tree against the half tree
    failures = list(broken)
    print("clock_report:", flush=True)
    print(f"clock_report: {'corner':<6} {'clock':<9} {'sinks':>6} {'SRAMs':>5} {'min ps':>8} {'mean ps':>8} "
          f"{'insertion ps':>12} {'skew ps':>8}  verdict", flush=True)
    for (corner, clock), row in rows.items():
        misses = []
        if row["skew"] > SKEW_PS:
            misses.append(f"skew over {SKEW_PS:.0f}")
        if row["max"] > INSERTION_PS:
            misses.append(f"insertion over {INSERTION_PS:.0f}")
        failures += [f"{corner} {clock}"] if misses else []
        print(f"clock_report: {corner:<6} {clock:<9} {row['sinks']:>6} {row['srams']:>5} {row['min']:>8.1f} "
              f"{row['mean']:>8.1f} {row['max']:>12.1f} {row['skew']:>8.1f}  {', '.join(misses) or 'met'}", flush=True)
    for corner in corners:
        core, half = rows.get((corner, "clk_core")), rows.get((corner, "clk_half"))
        if not core or not half:
            continue
        difference = abs(core["mean"] - half["mean"])
        good = difference <= CORE_HALF_PS
        failures += [] if good else [f"{corner} core-half"]
        print(f"clock_report: {corner:<6} mean insertion of clk_core {core['mean']:.1f} ps against clk_half "
              f"{half['mean']:.1f} ps: {difference:.1f} ps apart (at most {CORE_HALF_PS:.1f}), "
              f"{'met' if good else 'missed'}", flush=True)

    print(f"clock_report: {'FAIL' if failures else 'PASS'} skew at most {SKEW_PS:.0f} ps, insertion at most "
          f"{INSERTION_PS:.0f} ps, clk_core and clk_half within {CORE_HALF_PS:.1f} ps"
          + (f"; missed: {', '.join(failures)}" if failures else ""), flush=True)
    return 2 if broken else 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
