import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)
SCAN_FLOP = re.compile(r"^SDF([HL])x")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            if match.lastindex == 5:
                continue
            kind = "name" if match.lastindex in (1, 2) else "number" if match.lastindex in (3, 4) else "symbol"
            value = match.group(1) if match.lastindex == 1 else match.group(0)
            self.tokens.append((kind, value, match.start()))
        self.position = 0
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.parse()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        raise NetlistError(f"line {self.line(offset)}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def take_name(self):
        kind, value, _ = self.take()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def take_number(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def take_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return high, low

    def take_net(self):
        if self.peek()[0] == "number":
            self.take()
            return None
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take_number()
            self.take("]")
            name = f"{name}[{index}]"
        return name

    def parse(self):
        self.take("module")
        self.module = self.take_name()
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")

        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.parse_declaration(word)
            elif word == "wire":
                self.parse_declaration(None)
            elif word == "assign":
                self.parse_assign()
            else:
                self.parse_instance()

        if self.position != len(self.tokens):
            self.fail("text after endmodule, hierarchical netlists are not handled")

    def parse_declaration(self, direction):
        self.take()
        bits = self.take_range()
        while True:
            name = self.take_name()
            if direction is not None:
                if bits is None:
                    self.ports[name] = direction
                else:
                    high, low = bits
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = direction
            if self.take()[1] == ";":
                return
            self.position -= 1
            self.take(",")

    def parse_assign(self):
        self.take("assign")
        left = self.take_net()
        self.take("=")
        right = self.take_net()
        self.take(";")
        if left is not None and right is not None:
            self.alias.setdefault(left, set()).add(right)
            self.alias.setdefault(right, set()).add(left)

    def parse_instance(self):
        master = self.take_name()
        instance = self.take_name()
        if instance in self.masters:
            self.fail(f"instance {instance} declared twice")
        self.masters[instance] = master
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            nets = []
            if self.peek()[1] == "{":
                self.take("{")
                while True:
                    nets.append(self.take_net())
                    if self.take()[1] == "}":
                        break
                    self.position -= 1
                    self.take(",")
            elif self.peek()[1] != ")":
                nets.append(self.take_net())
            self.take(")")
            if len(nets) == 1 and nets[0] is not None:
                pins[pin] = nets[0]
                self.loads[nets[0]].append((instance, pin))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.pins[instance] = pins

    def group(self, net):
        members = {net}
        pending = [net]
        while pending:
            for other in self.alias.get(pending.pop(), ()):
                if other not in members:
                    members.add(other)
                    pending.append(other)
        return members


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{(.*)\}|(\S+))\s*$", line)
            if match:
                settings[match.group(1)] = match.group(3) if match.group(3) is not None else match.group(4)
    for name in ("scan_chains", "scan_end_exclude"):
        if name not in settings:
            raise NetlistError(f"{path} does not set {name}")
    try:
        return int(settings["scan_chains"]), re.compile(settings["scan_end_exclude"])
    except (ValueError, re.error) as error:
        raise NetlistError(f"{path}: {error}")


def reach(netlist, start):
    # buffers and inverters are followed, so repair buffering on a chain is allowed
    found = []
    seen = set()
    pending = [(start, 0, 0)]
    while pending:
        net, buffers, inverters = pending.pop()
        for name in netlist.group(net):
            if name in seen:
                continue
            seen.add(name)
            if name.startswith("scan_out[") and netlist.ports.get(name) == "output":
                found.append(("port", name, buffers, inverters))
            for instance, pin in netlist.loads.get(name, ()):
                master = netlist.masters[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, buffers, inverters))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = netlist.pins[instance].get("Y")
                    if output is None:
                        raise NetlistError(f"{master} {instance} has no output net")
                    if INVERTER.match(master):
                        pending.append((output, buffers, inverters + 1))
                    else:
                        pending.append((output, buffers + 1, inverters))
    return found


def trace(netlist, chain, owner):
    problems = []
    order = []
    path = [0, 0]
    net = f"scan_in[{chain}]"
    if netlist.ports.get(net) != "input":
        return order, path, [f"chain {chain}: no input port {net}"]

    while True:
        ends = reach(netlist, net)
        where = order[-1][0] if order else net
        if not ends:
            problems.append(f"chain {chain}: dead end after {where}")
            break
        if len(ends) > 1:
            names = ", ".join(item[1] for item in ends[:4])
            problems.append(f"chain {chain}: {where} fans out to {len(ends)} scan inputs ({names})")
            break
        kind, name, buffers, inverters = ends[0]
        path[0] += buffers
        path[1] += inverters
        if kind == "port":
            if name != f"scan_out[{chain}]":
                problems.append(f"chain {chain}: ends on {name}")
            break
        if name in owner:
            problems.append(f"chain {chain}: reaches {name} a second time, already on chain {owner[name]}")
            break
        owner[name] = chain
        edge = SCAN_FLOP.match(netlist.masters[name]).group(1)
        net = netlist.pins[name].get("QN")
        order.append((name, edge, netlist.pins[name].get("SI")))
        if net is None:
            problems.append(f"chain {chain}: {name} has no QN net")
            break
    return order, path, problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.txt, chains.list and chains.rpt")
    arguments = parser.parse_args()

    owner = {}
    results = []
    problems = []
    try:
        chains, end_exclude = read_settings(arguments.settings)
        netlist = Netlist(arguments.netlist)
        for chain in range(chains):
            order, path, found = trace(netlist, chain, owner)
            problems += found
            results.append((chain, order, path))
    except (OSError, NetlistError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    # falling-edge flops must lead, and the last flop must not be a synchronizer
    for chain, order, _ in results:
        edges = "".join(edge for _, edge, _ in order)
        if "HL" in edges:
            position = edges.index("HL") + 1
            problems.append(f"chain {chain}: falling-edge flop {order[position][0]} follows a rising-edge flop")
        if order and end_exclude.search(order[-1][0]):
            problems.append(f"chain {chain}: ends on synchronizer flop {order[-1][0]}")

    # every scan flop on exactly one chain
    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")

    # the stitcher cuts the flops, sorted by x, into equal strips
    total = len(scan_flops)
    for chain, order, _ in results:
        split = (chain + 1) * total // chains - chain * total // chains
        if len(order) != split:
            problems.append(f"chain {chain}: length {len(order)}, the even split of {total} scan flops gives {split}")

    with open(f"{arguments.out}/chains.txt", "w") as table, \
            open(f"{arguments.out}/chains.list", "w") as listing, \
            open(f"{arguments.out}/chains.rpt", "w") as report:
        report.write(f"netlist {arguments.netlist}\n")
        report.write(f"{'chain':>5} {'length':>6} {'falling':>7} {'buffers':>7} {'inverters':>9} {'output':>8}  last flop\n")
        for chain, order, (buffers, inverters) in results:
            invert = (len(order) + inverters) % 2
            falling = sum(1 for _, edge, _ in order if edge == "L")
            last = order[-1][0] if order else "-"
            table.write(f"{chain} {len(order)} {invert}\n")
            report.write(f"{chain:>5} {len(order):>6} {falling:>7} {buffers:>7} {inverters:>9} "
                         f"{'inverted' if invert else 'true':>8}  {last}\n")
            for position, (name, edge, scan_input) in enumerate(order):
                listing.write(f"{chain} {position} {edge} {name} {scan_input}\n")
        report.write(f"scan flops {len(scan_flops)}, on chains {len(owner)}\n")

    with open(f"{arguments.out}/chains.rpt") as report:
        sys.stdout.write(report.read())
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS scan chains: {chains} chains, {len(owner)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
