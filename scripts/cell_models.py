#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

GROUP_START = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;")


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().replace("\\\n", " ")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ModelError("unbalanced braces in Liberty")


def top_level(body):
    attributes = {}
    groups = []
    position = 0
    while position < len(body):
        group = GROUP_START.search(body, position)
        flat_end = group.start() if group else len(body)
        for name, value in ATTRIBUTE.findall(body[position:flat_end]):
            attributes[name] = value.strip('"')
        if not group:
            break
        end = block_end(body, body.index("{", group.start()))
        groups.append((group.group(1), group.group(2).strip().strip('"'), body[body.index("{", group.start()) + 1:end]))
        position = end + 1
    return attributes, groups


def find_cells(text, wanted):
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in wanted and name not in cells:
            end = block_end(text, match.end() - 1)
            cells[name] = text[match.end():end]
    return cells


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if not re.fullmatch(r"[\w\s()!*+^]+", text):
        raise ModelError(f"unsupported Liberty function {function}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(signal):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", signal)
    if not match:
        raise ModelError(f"unsupported clear or preset {signal}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(name, body):
    attributes, groups = top_level(body)
    inputs = []
    outputs = []
    functions = {}
    gate_pins = {}
    for kind, argument, group_body in groups:
        if kind != "pin":
            continue
        pin_attributes, _ = top_level(group_body)
        direction = pin_attributes.get("direction")
        if direction == "input":
            inputs.append(argument)
        elif direction == "output":
            outputs.append(argument)
            function = pin_attributes.get("function") or pin_attributes.get("state_function")
            if function:
                functions[argument] = function
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin_attributes.get(role) == "true":
                gate_pins[role] = argument

    ports = ", ".join([f"output {pin}" for pin in outputs] + [f"input {pin}" for pin in inputs])
    lines = [f"module {name} ({ports});"]
    gating = attributes.get("clock_gating_integrated_cell")
    registers = [(kind, argument, group_body) for kind, argument, group_body in groups if kind in ("ff", "latch")]

    if gating:
        if gating not in ("latch_posedge", "latch_posedge_precontrol") or len(gate_pins) < 3:
            raise ModelError(f"{name}: clock gate {gating} not modelled")
        clock = gate_pins["clock_gate_clock_pin"]
        enable = gate_pins["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in gate_pins:
            enable += " | " + gate_pins["clock_gate_test_pin"]
        lines += [
            "  reg open;",
            "  always_latch",
            f"    if (!{clock})",
            f"      open = {enable};",
            f"  assign {gate_pins['clock_gate_out_pin']} = {clock} & open;",
        ]
    elif registers:
        if len(registers) > 1 or registers[0][0] != "ff":
            raise ModelError(f"{name}: only single flip-flops are modelled")
        _, variables, group_body = registers[0]
        state, inverse = [variable.strip() for variable in variables.split(",")]
        ff_attributes, _ = top_level(group_body)
        clock = ff_attributes["clocked_on"].strip()
        events = ["negedge " + clock[1:].strip() if clock.startswith("!") else "posedge " + clock]
        clear = ff_attributes.get("clear")
        preset = ff_attributes.get("preset")
        lines.append(f"  reg {state};")
        if any(re.search(rf"\b{inverse}\b", functions.get(pin, "")) for pin in outputs):
            lines.append(f"  wire {inverse} = !{state};")
        statements = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff_attributes.get("clear_preset_var1"))
            if both is None:
                raise ModelError(f"{name}: clear and preset together not modelled")
            statements.append(f"if (({expression(clear)}) && ({expression(preset)})) {state} <= {both};")
        if clear:
            events.append(edge(clear))
            statements.append(f"if ({expression(clear)}) {state} <= 1'b0;")
        if preset:
            events.append(edge(preset))
            statements.append(f"if ({expression(preset)}) {state} <= 1'b1;")
        statements.append(f"{state} <= {expression(ff_attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(statements))
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(functions[pin])};")
    else:
        for pin in outputs:
            if pin not in functions:
                raise ModelError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(functions[pin])};")
    if [kind for kind, _, _ in groups if kind == "statetable"] and not gating:
        raise ModelError(f"{name}: state table not modelled")
    lines.append("endmodule")
    return "\n".join(lines)


# taps and fillers have no Liberty and no connections, so they get empty modules
def used_cells(netlists):
    cells = set()
    physical = set()
    for path in netlists:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*(\w+)\s+\\?\S+\s*\((\);)?", line)
                if match and match.group(1) != "module":
                    (physical if match.group(2) else cells).add(match.group(1))
    return cells, physical - cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--exclude", action="append", default=[], help="cells modelled elsewhere")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        wanted, physical = used_cells(args.netlist)
        wanted -= set(args.exclude)
        bodies = {}
        for path in args.liberty:
            bodies.update({name: body for name, body in find_cells(read_text(path), wanted).items() if name not in bodies})
        missing = sorted(wanted - bodies.keys())
        if missing:
            raise ModelError(f"no Liberty cell for {', '.join(missing[:10])}")
        with open(args.output, "w") as stream:
            stream.write("// verilator lint_off DECLFILENAME\n")
            for name in sorted(bodies):
                stream.write(model(name, bodies[name]) + "\n\n")
            for name in sorted(physical):
                stream.write(f"module {name};\nendmodule\n\n")
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print(f"{len(bodies)} cell models written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
