#!/usr/bin/env python3
"""Simulation models of the kit cells that a netlist uses, from the functions in the kit's Liberty files."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_views as views  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Registers and latches change their outputs this long after the clock, in ps. Clock buffers have no delay, so
# every register sees an edge before any data moves, whatever the depth of its branch of the tree.
CLOCK_TO_OUTPUT = 10

SEQUENTIAL = {
    "SDFH": ("QN, D, SE, SI, CLK", "output QN;\n  input D, SE, SI, CLK;",
             "  always @(posedge CLK)\n    state <= #{delay} (SE ? SI : D);\n\n  assign QN = ~state;"),
    "DFFHQN": ("QN, D, CLK", "output QN;\n  input D, CLK;",
               "  always @(posedge CLK)\n    state <= #{delay} D;\n\n  assign QN = ~state;"),
    "DFFHQ": ("Q, D, CLK", "output Q;\n  input D, CLK;",
              "  always @(posedge CLK)\n    state <= #{delay} D;\n\n  assign Q = state;"),
    "DLL": ("Q, D, CLK", "output Q;\n  input D, CLK;",
            "  always @(CLK or D)\n    if (CLK === 1'b0)\n      state <= #{delay} D;\n\n  assign Q = state;"),
    "DHL": ("Q, D, CLK", "output Q;\n  input D, CLK;",
            "  always @(CLK or D)\n    if (CLK === 1'b1)\n      state <= #{delay} D;\n\n  assign Q = state;"),
    # The gate's latch and output carry no delay, since they are part of the clock tree
    "ICG": ("GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;",
            "  always @(CLK or ENA or SE)\n    if (CLK === 1'b0)\n      state = ENA | SE;\n\n"
            "  assign GCLK = CLK & state;"),
}


def liberty_functions(paths, wanted):
    """{cell: [(pin, direction, function)]} for the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = []
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s{4}\}", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins.append((pin.group(1), direction.group(1) if direction else "internal",
                             function.group(1) if function else None))
            cells[name] = pins
    return cells


def verilog_expression(function):
    """A Liberty function as a Verilog expression."""
    text = function.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if not re.fullmatch(r"[\w\s!*+^&|()']+", text):
        raise ValueError(f"cannot read the function '{function}'")
    text = re.sub(r"(\w+)'", r"(!\1)", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return text


def model(name, pins):
    kind = next((key for key in sorted(SEQUENTIAL, key=len, reverse=True) if name.startswith(key)), None)
    if kind:
        ports, declarations, body = SEQUENTIAL[kind]
        return (f"module {name} ({ports});\n  {declarations}\n  reg state;\n\n"
                f"{body.format(delay=CLOCK_TO_OUTPUT)}\n\nendmodule\n")
    if not pins or any(function is None and direction == "output" for _, direction, function in pins):
        raise ValueError(f"{name} has an output without a function and no model of its own")
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
    lines += [f"  output {pin};" for pin, _ in outputs] + [f"  input {pin};" for pin in inputs]
    lines += [f"  assign {pin} = {verilog_expression(function)};" for pin, function in outputs]
    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"cell_models: FAIL no netlist {args.netlist}", flush=True)
        return 2
    masters = set(INSTANCE.findall(args.netlist.read_text(errors="replace")))
    logic = {name for name in masters if not PHYSICAL.match(name)}
    try:
        libraries = views.liberty_files("TT", views.WORK / "cell_models")
        cells = liberty_functions(libraries, logic)
        missing = sorted(logic - set(cells))
        if missing:
            raise ValueError(f"no Liberty cell for {', '.join(missing[:5])}")
        text = [f"// Cell models for {args.netlist.name}, written by scripts/cell_models.py from the kit's Liberty",
                "`timescale 1ps/1ps", ""]
        text += [model(name, cells[name]) for name in sorted(logic)]
        text += [f"module {name} ();\nendmodule\n" for name in sorted(masters - logic)]
    except ValueError as error:
        print(f"cell_models: FAIL {error}", flush=True)
        return 2
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(text))
    print(f"cell_models: {len(logic)} logic and {len(masters - logic)} physical cell models in {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
