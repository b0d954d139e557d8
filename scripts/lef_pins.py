#!/usr/bin/env python3
"""LEF PIN sections of dlsync: write a release's sections as a reference, or compare a LEF with one."""

import argparse
import difflib
import hashlib
import re
import shlex
import sys
from pathlib import Path

MACRO = re.compile(r"^MACRO dlsync\s*$(.*?)^END dlsync\s*$", re.M | re.S)
PIN = re.compile(r"^[ \t]*PIN (\S+)[ \t]*$(.*?)^[ \t]*END \1[ \t]*$", re.M | re.S)
COUNT = re.compile(r"^# (\d+) PIN sections$", re.M)


class CannotRun(Exception):
    pass


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}") from error


def sections(path, text):
    """Every PIN section of MACRO dlsync, as its name and its whole text."""
    macro = MACRO.search(text)
    if macro is None:
        raise CannotRun(f"{path} holds no MACRO dlsync")
    found = {}
    for match in PIN.finditer(macro.group(1)):
        if match.group(1) in found:
            raise CannotRun(f"{path} holds PIN {match.group(1)} twice")
        found[match.group(1)] = match.group(0)
    if not found:
        raise CannotRun(f"{path} holds no PIN section")
    return found


def body(section):
    """The lines inside a PIN section, with their spacing made uniform."""
    return [" ".join(line.split()) for line in section.splitlines()[1:-1] if line.strip()]


def changes(old, new):
    """The first few line changes between two section bodies, in words."""
    words = []
    for kind, old_from, old_to, new_from, new_to in difflib.SequenceMatcher(None, old, new).get_opcodes():
        if kind == "replace" and old_to - old_from == new_to - new_from:
            words += [f"'{before}' is '{after}'" for before, after in zip(old[old_from:old_to], new[new_from:new_to])]
        elif kind != "equal":
            words += [f"'{line}' removed" for line in old[old_from:old_to]]
            words += [f"'{line}' added" for line in new[new_from:new_to]]
    text = "; ".join(words[:3])
    if len(words) > 3:
        text += f"; {len(words) - 3} more"
    if len(old) != len(new):
        text += f" ({len(old)} lines are {len(new)})"
    return text


def extract(args):
    text = read(args.lef)
    digest = hashlib.sha256(text.encode()).hexdigest()
    print(f"lef_pins: {args.lef} has sha256 {digest}", flush=True)
    if args.expect_sha256 and not digest.startswith(args.expect_sha256.lower()):
        raise CannotRun(f"{args.lef} does not have the expected sha256 {args.expect_sha256}...")
    found = sections(args.lef, text)

    # Write the sections with a header that says where they came from
    command = ["python3", "scripts/lef_pins.py", "extract", str(args.lef), "--release", args.release,
               "--source", args.source, "--output", str(args.output)]
    if args.expect_sha256:
        command[4:4] = ["--expect-sha256", args.expect_sha256]
    lines = [
        f"# LEF PIN sections of dlsync, release {args.release}",
        "#",
        "# Generated file, do not edit. Generator:",
        f"#   {shlex.join(command)}",
        f"# Source: {args.source}",
        f"# Source sha256: {digest}",
        f"# {len(found)} PIN sections",
        "MACRO dlsync",
        *[found[name] for name in found],
        "END dlsync",
    ]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"lef_pins: wrote {len(found)} PIN sections to {args.output}", flush=True)
    return 0


def compare(args):
    reference_text = read(args.reference)
    reference = sections(args.reference, reference_text)
    candidate = sections(args.candidate, read(args.candidate))

    # Refuse a reference that has lost sections since it was written
    count = COUNT.search(reference_text)
    if count is not None and int(count.group(1)) != len(reference):
        raise CannotRun(f"{args.reference} announces {count.group(1)} PIN sections and holds {len(reference)}")
    print(f"lef_pins: {len(candidate)} PIN sections of {args.candidate} against {len(reference)} of "
          f"{args.reference}", flush=True)

    # Report every pin that is missing, added or drawn differently
    differences = []
    for name in sorted(reference.keys() | candidate.keys()):
        if name not in candidate:
            differences.append(f"{name}: missing")
        elif name not in reference:
            differences.append(f"{name}: added")
        else:
            old, new = body(reference[name]), body(candidate[name])
            if old != new:
                differences.append(f"{name}: " + changes(old, new))
    for line in differences[:20]:
        print(f"lef_pins: {line}", flush=True)
    if len(differences) > 20:
        print(f"lef_pins: and {len(differences) - 20} more", flush=True)
    if differences:
        print(f"lef_pins: FAIL {len(differences)} of {len(reference)} pins differ", flush=True)
        return 1
    print(f"lef_pins: PASS all {len(reference)} PIN sections equal", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("extract", help="write the PIN sections of a LEF as a reference")
    writer.add_argument("lef", type=Path)
    writer.add_argument("--release", required=True, help="the release whose abstract the LEF is")
    writer.add_argument("--source", required=True, help="the commit and run that wrote the LEF")
    writer.add_argument("--expect-sha256", help="first hex digits that the LEF's sha256 must start with")
    writer.add_argument("--output", type=Path, required=True)
    writer.set_defaults(run=extract)

    checker = commands.add_parser("compare", help="compare the PIN sections of a LEF with a reference")
    checker.add_argument("reference", type=Path, help="a reference written by extract, or a LEF")
    checker.add_argument("candidate", type=Path)
    checker.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        return args.run(args)
    except CannotRun as error:
        print(f"lef_pins: FAIL cannot run: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
