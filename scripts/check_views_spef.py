import os
import re
import sys

spef_path = os.environ.get("VIEW_SPEF", "")
flow_spef_path = os.environ.get("VIEW_FLOW_SPEF", "")
netlist_path = os.environ.get("VIEW_NETLIST", "")

# a rewritten SPEF rounds every value to six digits, which moves the total by far less than this
tolerance = 1e-5

units = {
    "T_UNIT": {"NS", "PS"},
    "C_UNIT": {"PF", "FF"},
    "R_UNIT": {"OHM", "KOHM"},
    "L_UNIT": {"HENRY", "MH", "UH"},
}
picofarads = {"PF": 1.0, "FF": 1e-3}
directions = {"input": "I", "output": "O", "inout": "B"}
failures = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"FAIL views spef: {message}")


def stop(message):
    print(f"FAIL views spef: {message}")
    sys.exit(1)


def shown(names):
    names = sorted(names)
    if len(names) > 3:
        return f"{', '.join(names[:3])} and {len(names) - 3} more"
    return ", ".join(names)


# ports and nets of the routed netlist, with the number of pins on each net
token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path):
    with open(path) as text:
        tokens = [token for token in token_pattern.findall(text.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("the file ends inside the module")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"'{token}' where '{expected}' belongs, token {position}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bus_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return range(min(high, low), max(high, low) + 1)

    def connection():
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            take("{")
            nets = connection()
            while True:
                separator = take()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise Unreadable(f"'{separator}' inside a concatenation, token {position}")
                nets += connection()
        token = take()
        if re.match(r"\d+'", token):
            return []
        if tokens[position] == "[":
            take("[")
            bit = take()
            take("]")
            return [f"{name(token)}[{bit}]"]
        if token in buses:
            return [f"{name(token)}[{bit}]" for bit in buses[token]]
        return [name(token)]

    while take() != "module":
        pass
    design = take()
    while take() != ";":
        pass
    ports = {}
    buses = {}
    pins = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in directions or word == "wire":
            bits = bus_range() if tokens[position] == "[" else None
            while True:
                token = take()
                nets = [f"{name(token)}[{bit}]" for bit in bits] if bits else [name(token)]
                if bits:
                    buses[token] = bits
                for net in nets:
                    pins.setdefault(net, 0)
                    if word in directions:
                        ports[net] = directions[word]
                        pins[net] += 1
                if take() == ";":
                    break
            continue
        if word == "assign":
            raise Unreadable(f"an assign statement at token {position}, which this check does not follow")
        take()
        take("(")
        while tokens[position] != ")":
            take(".")
            take()
            take("(")
            for net in connection():
                if net not in pins:
                    raise Unreadable(f"net {net} is not declared")
                pins[net] += 1
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
    return design, ports, pins


# header, ports and the total capacitance of every net, each line read
def read_spef(path, keep_nets):
    header = {}
    names = {}
    ports = {}
    nets = {}
    total = 0.0
    section = "header"
    net = None

    def real(text):
        value = names.get(text, text) if text.startswith("*") else text
        return re.sub(r"\\(.)", r"\1", value)

    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            word = words[0]
            if section in ("CAP", "RES", "INDUC") and word[0].isdigit():
                if len(words) not in (3, 4):
                    raise Unreadable(f"line {number} of {path} is not a {section} entry: {line.strip()}")
                continue
            if section == "CONN" and word in ("*I", "*P"):
                continue
            if word == "*D_NET":
                if net is not None or len(words) != 3:
                    raise Unreadable(f"line {number} of {path} opens a net inside another: {line.strip()}")
                net = real(words[1])
                try:
                    value = float(words[2])
                except ValueError:
                    raise Unreadable(f"line {number} of {path} has no total capacitance: {line.strip()}")
                total += value
                if keep_nets:
                    if net in nets:
                        raise Unreadable(f"net {net} has two *D_NET entries in {path}")
                    nets[net] = value
                section = "NET"
                continue
            if net is not None and word in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = word[1:]
                continue
            if net is not None and word == "*END":
                net = None
                section = "NETS"
                continue
            if section == "NAME_MAP" and word.startswith("*") and len(words) == 2 and word[1:].isdigit():
                names[word] = words[1]
                continue
            if section == "PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[real(word)] = words[1]
                continue
            if net is None and word in ("*NAME_MAP", "*PORTS"):
                section = word[1:]
                continue
            if section == "header" and word.startswith("*") and word != "*D_NET":
                header[word[1:]] = " ".join(words[1:])
                continue
            raise Unreadable(f"line {number} of {path} is not understood: {line.strip()}")
    if net is not None:
        raise Unreadable(f"{path} ends inside the net {net}")
    if section != "NETS":
        raise Unreadable(f"{path} has no nets")
    for key in units:
        scale = header.get(key, "").split()
        if len(scale) != 2 or scale[1].upper() not in units[key]:
            raise Unreadable(f"{path} gives {key} as '{header.get(key, '')}'")
    header["DESIGN"] = header.get("DESIGN", "").strip('"')
    scale, unit = header["C_UNIT"].split()
    return header, ports, nets, total * float(scale) * picofarads[unit.upper()]


for label, path in (("SPEF view", spef_path), ("flow's extraction", flow_spef_path), ("netlist", netlist_path)):
    if not path or not os.access(path, os.R_OK):
        stop(f"cannot read the {label} '{path}'")
try:
    design, netlist_ports, pins = read_netlist(netlist_path)
except (Unreadable, ValueError, IndexError) as error:
    stop(f"cannot read the netlist {netlist_path}: {error}")
try:
    header, ports, nets, total = read_spef(spef_path, True)
    flow_header, _, _, flow_total = read_spef(flow_spef_path, False)
except (Unreadable, ValueError) as error:
    stop(f"cannot read parasitics: {error}")

# design and units
if header["DESIGN"] != design:
    fail(f"design {header['DESIGN']} in the SPEF, {design} in the netlist")
turned = [key for key in ("T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT", "DIVIDER", "DELIMITER", "BUS_DELIMITER") if header.get(key) != flow_header.get(key)]
if turned:
    fail(f"units or delimiters {', '.join(f'{key} {header.get(key)}' for key in turned)}, not as in the flow's extraction")
if header["DESIGN"] == design and not turned:
    print(f"PASS views spef: design {design}, units {header['T_UNIT']}, {header['C_UNIT']}, {header['R_UNIT']} as in the flow's extraction")

# ports
missing = set(netlist_ports) - set(ports)
extra = set(ports) - set(netlist_ports)
turned = [port for port in set(ports) & set(netlist_ports) if ports[port] != netlist_ports[port]]
if missing:
    fail(f"SPEF lacks {len(missing)} of the netlist's {len(netlist_ports)} ports: {shown(missing)}")
if extra:
    fail(f"SPEF has {len(extra)} ports the netlist lacks: {shown(extra)}")
if turned:
    fail(f"SPEF gives {len(turned)} ports another direction than the netlist: {shown(turned)}")
if not missing and not extra and not turned:
    print(f"PASS views spef: {len(ports)} ports, names and directions as in the netlist")

# every net of two pins or more has parasitics
signals = {net for net, count in pins.items() if count >= 2}
single = {net for net, count in pins.items() if count < 2}
bare = signals - set(nets)
unknown = set(nets) - set(pins)
if bare:
    fail(f"{len(bare)} of the netlist's {len(signals)} signal nets have no parasitics: {shown(bare)}")
if unknown:
    fail(f"SPEF has {len(unknown)} nets the netlist lacks: {shown(unknown)}")
if not bare and not unknown:
    print(f"PASS views spef: {len(signals)} signal nets in the netlist, {len(signals)} with parasitics and none without; "
          f"{len(single)} nets of one pin, {len(single & set(nets))} of them with parasitics")

# total capacitance against the flow's extraction
difference = total - flow_total
if abs(difference) > tolerance * abs(flow_total):
    fail(f"total capacitance {total:.6f} pF, the flow's extraction {flow_total:.6f} pF, "
         f"{difference * 1000:+.3f} fF apart, beyond {tolerance * abs(flow_total) * 1000:.3f} fF")
else:
    print(f"PASS views spef: total capacitance {total:.6f} pF of {len(nets)} nets, "
          f"{difference * 1000:+.3f} fF from the flow's extraction, within {tolerance * abs(flow_total) * 1000:.3f} fF")

if failures:
    print(f"FAIL views spef ({len(failures)} failures)")
    sys.exit(1)
print("PASS views spef")
