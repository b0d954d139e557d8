"""Kit views and timing sessions for the own layout checks."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
RESULTS = ROOT / "build/flow/results/asap7/dlsync/base"
WORK = ROOT / "build/checks"

FLAVOURS = ["LVT", "RVT", "SLVT"]
# The releases that the platform itself reads
FAMILIES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz",
            "SEQ": "220123.lib"}
SRAMS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_64x21"]
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef"] + [f"{name}.lef" for name in SRAMS]
CORNERS = ["SS", "TT", "FF"]
MODES = {"func": ROOT / "constraints/func.sdc", "shift": ROOT / "constraints/shift.sdc"}

# The clock gates' falling-only arc carries a condition that, with ENA or SE held at 1 by case analysis,
# also disables the default rising arc, so the timer would leave every register behind the gate unclocked
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class CannotRun(Exception):
    pass


def lef_files():
    files = [PLATFORM / "lef" / name for name in LEFS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"no LEF {missing[0]}")
    return files


def liberty_files(corner, work):
    """The kit's Liberty files of one corner, with run-time copies where the clock gates need mending."""
    files = []
    for flavour in FLAVOURS:
        for family, release in FAMILIES.items():
            files.append(PLATFORM / "lib/NLDM" / f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{release}")
    files += [PLATFORM / "lib/NLDM" / f"{name}.lib" for name in SRAMS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"no Liberty file {missing[0]}")

    mended = []
    folder = work / "liberty" / corner
    for path in files:
        if "_SEQ_" not in path.name:
            mended.append(path)
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            text, count = ICG_CONDITION.subn(r"\1", stream.read())
        if count == 0:
            raise CannotRun(f"{path.name} has no clock-gate arc of the expected form")
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / path.name.removesuffix(".gz")
        copy.write_text(text)
        mended.append(copy)
    return mended


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no {what} {path}")
    return path


def run_openroad(script, log, settings, threads=2):
    """Run a Tcl script in openroad with CHECK_* settings; returns the log's text and the exit code."""
    environment = dict(os.environ)
    for key, value in settings.items():
        environment[f"CHECK_{key}"] = " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-exit", "-no_splash", "-threads", str(threads), str(script)]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    return log.read_text(errors="replace"), result.returncode


def main():
    parser = argparse.ArgumentParser(description="List the kit's LEF files, or one corner's Liberty files with the "
                                                 "mended run-time copies, one path a line.")
    parser.add_argument("--corner", choices=CORNERS, help="list this corner's Liberty files")
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the mended copies")
    args = parser.parse_args()
    try:
        files = liberty_files(args.corner, args.work) if args.corner else lef_files()
    except CannotRun as error:
        print(f"layout_views: FAIL cannot run: {error}", file=sys.stderr, flush=True)
        return 2
    print("\n".join(str(path) for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
