#!/usr/bin/env python3
"""Verilog models of ASAP7 standard cells, derived from the kit's Liberty.

The platform ships behavioural models for RVT only, built on UDP tables that
Verilator cannot read, so the gate-level simulations take their models from
the functions in the Liberty files instead. Only the cells that the given
netlists instantiate, or that --cells names, are written. Combinational
cells, flip-flops with their clear and preset, and the posedge clock gate
are supported, and any other cell stops the script.

    cell_models.py OUT.v NETLIST...       models for the cells of the netlists
    cell_models.py OUT.v --cells NAME...  models for the named cells
"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\b")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def liberty_files(vt):
    """The kit's SS Liberty files of one Vt flavor."""
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    name = VT_NAMES[vt]
    files = sorted(lib_dir.glob(f"asap7sc7p5t_*_{name}_SS_nldm_2*.lib*"))
    if not files:
        sys.exit(f"cell_models: no Liberty for {name} in {lib_dir}")
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def group_body(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def top_groups(body):
    """(kind, argument, body) of each group directly inside a body."""
    groups = []
    index = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, index)
        if not match:
            return groups
        inner = group_body(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip().strip('"'), inner))
        index = match.end() + len(inner) + 1


def attributes(body):
    """Simple attributes of a group, its nested groups left out."""
    flat = body
    for _, _, inner in top_groups(body):
        flat = flat.replace("{" + inner + "}", "{}", 1)
    found = {}
    for match in re.finditer(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]+);", flat):
        found[match.group(1)] = match.group(2).strip().strip('"')
    return found


def expression(function, names):
    """A Liberty function as a Verilog expression over the given names."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", text):
        if token not in names:
            raise ValueError(f"unknown name {token} in '{function}'")
    text = re.sub(r"\b[01]\b", lambda match: "1'b" + match.group(0), text)
    if re.search(r"[A-Za-z0-9)]\s+[A-Za-z(~]", text):
        raise ValueError(f"implicit AND in '{function}'")
    return text


def edge_of(condition):
    """Edge and test of an asynchronous clear or preset such as '!SETN'."""
    match = re.fullmatch(r"\s*(~?)\s*(\w+)\s*", condition.replace("!", "~"))
    if not match:
        raise ValueError(f"unsupported asynchronous condition '{condition}'")
    if match.group(1):
        return f"negedge {match.group(2)}", f"!{match.group(2)}"
    return f"posedge {match.group(2)}", match.group(2)


def cell_model(name, body):
    groups = top_groups(body)
    pins = {}
    for kind, argument, inner in groups:
        if kind == "pin":
            pins[argument] = attributes(inner)
    inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
    cell_attrs = attributes(body)
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]

    gating = cell_attrs.get("clock_gating_integrated_cell")
    storage = [group for group in groups if group[0] in ("ff", "latch")]
    if gating:
        # Enable latch open while the clock is low, then an AND
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {gating} is not supported")
        clock = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in inputs if pin != clock]
        out = outputs[0]
        lines += [
            "  reg IQ;",
            f"  always @(*) if (!{clock}) IQ = {' | '.join(enables)};",
            f"  assign {out} = {clock} & IQ;",
        ]
    elif storage:
        kind, argument, inner = storage[0]
        if kind != "ff" or len(storage) > 1:
            raise ValueError(f"{name}: only single flip-flops are supported")
        state, state_inverse = [part.strip() for part in argument.split(",")]
        ff = attributes(inner)
        names = set(inputs) | {state, state_inverse}
        clock_match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", ff["clocked_on"])
        clock_edge = ("negedge " if clock_match.group(1) else "posedge ") + clock_match.group(2)
        events = [clock_edge]
        branches = []
        # Clear wins over preset, as clear_preset_var1 = L gives for these cells
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                event, test = edge_of(ff[key])
                events.append(event)
                branches.append((test, value))
        lines.append(f"  reg {state};")
        uses_inverse = re.search(rf"\b{state_inverse}\b", ff["next_state"] + "".join(
            pins[out].get("function", "") for out in outputs))
        if uses_inverse:
            lines.append(f"  wire {state_inverse} = ~{state};")
        lines.append(f"  always @({' or '.join(events)})")
        next_state = expression(ff["next_state"], names)
        if branches:
            first = True
            for test, value in branches:
                lines.append(f"    {'if' if first else 'else if'} ({test}) {state} <= {value};")
                first = False
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"    {state} <= {next_state};")
        for out in outputs:
            lines.append(f"  assign {out} = {expression(pins[out]['function'], names)};")
    else:
        for out in outputs:
            if "function" not in pins[out]:
                raise ValueError(f"{name}: output {out} has no function")
            lines.append(f"  assign {out} = {expression(pins[out]['function'], set(inputs))};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--cells", nargs="*", default=[])
    args = parser.parse_args()

    wanted = set(args.cells)
    for netlist in args.netlists:
        wanted |= set(CELL_SUFFIX.findall(Path(netlist).read_text()))
    if not wanted:
        sys.exit("cell_models: no cells to model")

    models = {}
    for vt in sorted({name.rsplit("_", 1)[1] for name in wanted}):
        for path in liberty_files(vt):
            text = read_text(path)
            for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in wanted and name not in models:
                    try:
                        models[name] = cell_model(name, group_body(text, match.end() - 1))
                    except (ValueError, KeyError, StopIteration) as error:
                        sys.exit(f"cell_models: {name}: {error}")

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {' '.join(missing)}")
    header = "// Generated by tests/cell_models.py from the kit's SS Liberty\n"
    Path(args.output).write_text(header + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"cell_models: {len(models)} cells written to {args.output}")


if __name__ == "__main__":
    main()
