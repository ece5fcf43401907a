#!/usr/bin/env python3
# ============================================================================
# cell_models.py : Verilog cell models from the kit's Liberty
# ============================================================================
"""Writes a Verilog model for every standard cell of the Liberty file that
has a logic function. Flip-flops update with non-blocking assignments, so
that a flop behind a clock gate or clock buffer still samples the value of
the previous cycle. In the four-state models an unknown clock, enable or
reset gives X unless the stored value cannot change; --two-state leaves
those cases out for Verilator."""

import argparse
import re
import sys

# ---------------------------------------------------------------- liberty
GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path):
    cells = {}
    stack = []
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "order": [], "state": None}
                    cells[name] = cell
                elif kind == "pin" and len(stack) == 3 and cell is not None:
                    pin = {}
                    cell["pins"][name] = pin
                    cell["order"].append(name)
                elif kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell["state"] = {"kind": kind}
            elif ATTRIBUTE.match(line) and stack:
                key, value = ATTRIBUTE.match(line).groups()
                if stack[-1] == "pin" and len(stack) == 3:
                    pin[key] = value.strip()
                elif stack[-1] in ("ff", "latch") and len(stack) == 3:
                    cell["state"][key] = value.strip()
            if "}" in line and "{" not in line:
                for _ in range(line.count("}")):
                    stack.pop()
                    if len(stack) < 3:
                        pin = None
    return cells


# Liberty operators to Verilog; adjacent operands without '*' are refused
def expression(function):
    text = function.strip()
    if re.search(r"[\w)]\s+[\w(!]", text):
        raise ValueError(f"implicit AND in '{function}'")
    if text in ("0", "1"):
        return "1'b" + text
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# ---------------------------------------------------------------- models
def header(name, cell):
    inputs = [p for p in cell["order"] if cell["pins"][p].get("direction") == "input"]
    outputs = [p for p in cell["order"] if cell["pins"][p].get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]
    return lines, inputs, outputs


def combinational(name, cell):
    lines, inputs, outputs = header(name, cell)
    for out in outputs:
        pin = cell["pins"][out]
        # A mux is written as a select so that equal inputs survive an unknown select
        if set(inputs) == {"A0", "A1", "S"}:
            value = "S ? A1 : A0"
        elif set(inputs) == {"A0", "A1", "A2", "A3", "S0", "S1"}:
            value = "S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0)"
        else:
            value = expression(pin["function"])
        if "three_state" in pin:
            value = f"({expression(pin['three_state'])}) ? 1'bz : ({value})"
        lines.append(f"  assign {out} = {value};")
    return lines + ["endmodule", ""]


def sequential(name, cell, two_state):
    lines, inputs, outputs = header(name, cell)
    state = cell["state"]
    lines.append("  reg IQ;")
    lines.append("  wire IQN = ~IQ;")
    clear = expression(state["clear"]) if "clear" in state else "1'b0"
    preset = expression(state["preset"]) if "preset" in state else "1'b0"
    both = "1'b1" if state.get("clear_preset_var1") == "H" else "1'b0"
    lines += [f"  wire clear = {clear};", f"  wire preset = {preset};"]
    if state["kind"] == "ff":
        clock = state["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        lines += [
            f"  wire next = {expression(state['next_state'])};",
            f"  always @({edge} {clock} or posedge clear or posedge preset)",
        ]
    if state["kind"] == "ff" and two_state:
        lines += [
            f"    if (clear && preset) IQ <= {both};",
            "    else if (clear) IQ <= 1'b0;",
            "    else if (preset) IQ <= 1'b1;",
            "    else IQ <= next;",
        ]
    elif state["kind"] == "ff":
        lines += [
            f"    if (clear === 1'b1 && preset === 1'b1) IQ <= {both};",
            "    else if (clear === 1'b1) IQ <= 1'b0;",
            "    else if (preset === 1'b1) IQ <= 1'b1;",
            "    else if (clear !== 1'b0 || preset !== 1'b0)",
            "      IQ <= (IQ === 1'b0 && next === 1'b0 && preset === 1'b0) ? 1'b0 :",
            "            (IQ === 1'b1 && next === 1'b1 && clear === 1'b0) ? 1'b1 : 1'bx;",
            f"    else if ({clock} === 1'b{0 if edge == 'negedge' else 1}) IQ <= next;",
            "    else IQ <= (IQ === next) ? IQ : 1'bx;",
        ]
    elif two_state:
        # Verilator runs a non-blocking assignment in a level-sensitive block
        # as a blocking one, so a flop clocked as the latch opens would see
        # the new value. The latch takes D as it opens instead, which is exact
        # for a lockup latch, whose D changes only while it is closed.
        lines += [
            f"  wire enable = {expression(state['enable'])};",
            f"  wire data = {expression(state['data_in'])};",
            "  always @(posedge enable or posedge clear or posedge preset)",
            f"    if (clear && preset) IQ <= {both};",
            "    else if (clear) IQ <= 1'b0;",
            "    else if (preset) IQ <= 1'b1;",
            "    else IQ <= data;",
        ]
    else:
        lines += [
            f"  wire enable = {expression(state['enable'])};",
            f"  wire data = {expression(state['data_in'])};",
            "  always @(enable or data or clear or preset)",
            f"    if (clear === 1'b1 && preset === 1'b1) IQ <= {both};",
            "    else if (clear === 1'b1) IQ <= 1'b0;",
            "    else if (preset === 1'b1) IQ <= 1'b1;",
            "    else if (clear !== 1'b0 || preset !== 1'b0)",
            "      IQ <= (IQ === 1'b0 && preset === 1'b0 && (enable === 1'b0 || data === 1'b0)) ? 1'b0 :",
            "            (IQ === 1'b1 && clear === 1'b0 && (enable === 1'b0 || data === 1'b1)) ? 1'b1 : 1'bx;",
            "    else if (enable === 1'b1) IQ <= data;",
            "    else if (enable !== 1'b0) IQ <= (IQ === data) ? IQ : 1'bx;",
        ]
    for out in outputs:
        lines.append(f"  assign {out} = {cell['pins'][out]['function']};")
    return lines + ["endmodule", ""]


# The enable latch of a clock gate updates at once (blocking), so the gated
# clock rises in the same time step as its source and races no flop
def clock_gate(name, cell, two_state):
    lines, inputs, outputs = header(name, cell)
    if outputs != ["GCLK"] or not set(inputs) <= {"CLK", "GATE", "SCE"} or "CLK" not in inputs:
        raise ValueError(f"{name}: clock gate pins {inputs} {outputs} not modelled")
    enable = " | ".join(p for p in ("GATE", "SCE") if p in inputs)
    lines.append("  reg enable_latch;")
    if two_state:
        lines += ["  always @*", f"    if (!CLK) enable_latch = {enable};"]
    else:
        lines += [
            f"  always @(CLK or {' or '.join(p for p in ('GATE', 'SCE') if p in inputs)})",
            f"    if (CLK === 1'b0) enable_latch = {enable};",
            f"    else if (CLK !== 1'b1 && enable_latch !== ({enable})) enable_latch = 1'bx;",
        ]
    return lines + ["  assign GCLK = CLK & enable_latch;", "endmodule", ""]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--two-state", action="store_true", help="models for Verilator")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty)
    except OSError as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    text = [f"// Generated by tests/scan/cell_models.py from {args.liberty.split('/')[-1]}", ""]
    count = 0
    for name, cell in sorted(cells.items()):
        outputs = [p for p in cell["order"] if cell["pins"][p].get("direction") == "output"]
        if not outputs:
            continue
        if cell["state"] and cell["state"]["kind"] == "statetable":
            text += clock_gate(name, cell, args.two_state)
        elif cell["state"]:
            text += sequential(name, cell, args.two_state)
        elif all("function" in cell["pins"][p] for p in outputs):
            text += combinational(name, cell)
        else:
            print(f"cell_models: {name} has an output without a function", file=sys.stderr)
            return 1
        count += 1
    if count < 50:
        print(f"cell_models: only {count} cells read from {args.liberty}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"cell_models: {count} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
