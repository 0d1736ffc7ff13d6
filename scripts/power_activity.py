#!/usr/bin/env python3

import argparse
import re
import sys

SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\].]*$")
NET_LINE = re.compile(
    r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$"
)
HEADER_LINE = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION)\b")


class ActivityError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    timescale = None
    duration = None
    scopes = {}
    stack = []
    in_net = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("(TIMESCALE"):
                timescale = line[len("(TIMESCALE"):].rstrip(")").strip()
            elif line.startswith("(DURATION"):
                duration = int(line[len("(DURATION"):].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                stack.append(line.split()[1])
                scopes.setdefault("/".join(stack), {})
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net and NET_LINE.match(line):
                name, _, t1, tz, tx, _, tc = NET_LINE.match(line).groups()
                if int(tz) or int(tx):
                    raise ActivityError(f"{path}:{number}: Z or X time on {name}")
                scopes["/".join(stack)][unescape(name)] = (int(t1), int(tc))
            elif HEADER_LINE.match(line):
                continue
            else:
                raise ActivityError(f"{path}:{number}: unexpected line: {line[:80]}")
    if timescale is None or duration is None:
        raise ActivityError(f"{path}: no TIMESCALE or DURATION, the run may have been cut short")
    if stack or in_net:
        raise ActivityError(f"{path}: ends inside a scope, the file is truncated")
    return timescale, duration, scopes


def find_scope(scopes, wanted, path):
    if wanted in scopes:
        return scopes[wanted]
    matches = [name for name in scopes if name.endswith("/" + wanted)]
    if len(matches) != 1:
        raise ActivityError(f"{path}: scope {wanted} found {len(matches)} times")
    return scopes[matches[0]]


# the simulator's SAIF counts from time zero, and adds a toggle for each bit that is high
# when the file opens. two runs of one simulation, stopped at the start and at the end of
# the window, give the window exactly as their difference
def window_activity(start_path, end_path, scope):
    start_scale, start_duration, start_scopes = read_saif(start_path)
    end_scale, end_duration, end_scopes = read_saif(end_path)
    if start_scale != end_scale:
        raise ActivityError(f"timescales differ: {start_scale} and {end_scale}")
    duration = end_duration - start_duration
    if duration <= 0:
        raise ActivityError(f"window of {duration} {end_scale}: the second run must stop later")
    start_nets = find_scope(start_scopes, scope, start_path)
    end_nets = find_scope(end_scopes, scope, end_path)
    if start_nets.keys() != end_nets.keys():
        raise ActivityError("the two runs traced different nets")
    nets = {}
    for name, (end_high, end_toggles) in end_nets.items():
        start_high, start_toggles = start_nets[name]
        high = end_high - start_high
        toggles = end_toggles - start_toggles
        if high < 0 or toggles < 0 or high > duration:
            raise ActivityError(f"net {name} loses activity between the runs, which must be the same simulation")
        nets[name] = (high, toggles)
    return end_scale, duration, nets


def split_statements(text):
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not match:
        raise ActivityError("no module in the netlist")
    return match.group(1), match.group(3).split(";")


def parse_range(text):
    match = re.match(r"\[(\d+):(\d+)\]", text)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def bits_of(name, ranges):
    bounds = ranges.get(name)
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression_bits(expression, ranges):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ActivityError(f"unparsed connection {expression[:60]}")
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expression_bits(part, ranges))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if constant:
        return ["'" + value for value in constant.group(2)]
    if expression.startswith("\\"):
        name, _, rest = expression[1:].partition(" ")
        rest = rest.strip()
        return [name + rest] if rest else bits_of(name, ranges)
    select = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?", expression)
    if not select:
        raise ActivityError(f"unparsed connection {expression[:60]}")
    if select.group(2):
        return [select.group(1) + select.group(2)]
    return bits_of(select.group(1), ranges)


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    top, statements = split_statements(text)
    ranges = {}
    ports = []
    aliases = {}
    instances = []
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split(" ", 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[len(keyword):].strip()
            bounds = parse_range(rest)
            if bounds:
                rest = rest[rest.index("]") + 1:].strip()
            for name in rest.split(","):
                name = name.strip().lstrip("\\").strip()
                if bounds:
                    ranges[name] = bounds
                if keyword != "wire":
                    ports.append(name)
        elif keyword == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            left_bits = expression_bits(left, ranges)
            right_bits = expression_bits(right, ranges)
            if len(left_bits) != len(right_bits):
                raise ActivityError(f"unparsed assign {statement[:60]}")
            aliases.update(zip(left_bits, right_bits))
        else:
            instances.append(parse_instance(statement, ranges))
    port_bits = [bit for port in ports for bit in bits_of(port, ranges)]
    return top, port_bits, aliases, instances


def parse_instance(statement, ranges):
    match = re.match(r"(\S+) (\\\S+ |\S+)\s*\((.*)\)$", statement)
    if not match:
        raise ActivityError(f"unparsed statement {statement[:60]}")
    cell, name, body = match.groups()
    name = name.strip().lstrip("\\")
    pins = []
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
        bits = expression_bits(expression, ranges)
        if len(bits) == 1:
            pins.append((pin, bits[0]))
        else:
            for index, bit in enumerate(bits):
                pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
    return cell, name, pins


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_entry(name, activity, duration):
    high, toggles = activity
    return f"({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"


# read_saif annotates pins, not nets, so each net's activity goes to every pin on it
def write_window(args):
    timescale, duration, nets = window_activity(args.start, args.end, args.source_scope)
    top, port_bits, aliases, instances = read_netlist(args.netlist)

    def activity(bit):
        if bit.startswith("'"):
            return (duration if bit == "'1" else 0, 0)
        bit = aliases.get(bit, bit)
        return nets.get(bit)

    pins = 0
    missing = 0
    skipped = 0
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        "(DIVIDER / )",
        f"(TIMESCALE {timescale})",
        f"(DURATION {duration})",
    ]
    scope = args.scope.split("/")
    lines += [f"(INSTANCE {name}" for name in scope]
    entries = []
    for bit in port_bits:
        value = activity(bit)
        if value is None:
            missing += 1
        else:
            entries.append(net_entry(bit, value, duration))
    pins += len(entries)
    if entries:
        lines += ["(NET"] + entries + [")"]
    for cell, name, connections in instances:
        if not connections:
            continue
        if not SAIF_NAME.match(name):
            skipped += len(connections)
            continue
        entries = []
        for pin, bit in connections:
            value = activity(bit)
            if value is None:
                missing += 1
            else:
                entries.append(net_entry(pin, value, duration))
        if entries:
            lines += [f"(INSTANCE {name}", "(NET"] + entries + [")", ")"]
            pins += len(entries)
    lines += [")"] * len(scope) + [")"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"window {duration} x {timescale}, {len(nets)} traced nets, {pins} pins written, "
          f"{missing} pins without activity, {skipped} pins of instances whose names SAIF cannot carry")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--start", required=True, help="activity of the run stopped at the window start")
    parser.add_argument("--end", required=True, help="activity of the run stopped at the window end")
    parser.add_argument("--source-scope", required=True, help="instance path of the design in the simulation")
    parser.add_argument("--scope", required=True, help="instance path to write, for read_saif -scope")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        write_window(args)
    except (ActivityError, OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
