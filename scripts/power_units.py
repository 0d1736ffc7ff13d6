#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from power_activity import ActivityError, read_netlist

CLOCK_TREE = re.compile(r"clkbuf_")
INFERRED_GATE = re.compile(r"clockgate\$")


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro, pin] = words[1].lower()
                elif words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return directions


# unit of an instance that keeps its RTL name: the enclosing scopes, two levels at most, with the
# eight banks taken together and the whole clock and reset wrapper as one unit
def rtl_unit(name):
    scopes = name.split(".")[:-1]
    if not scopes:
        return None
    if scopes[0] == "u_clock_reset":
        return "u_clock_reset"
    return re.sub(r"g_bank\[\d+\]", "g_bank[*]", ".".join(scopes[:2]))


def branch_name(name):
    return re.sub(r"^u_clock_reset\.|\.u_cell$", "", name)


class Design:
    def __init__(self, netlist, directions):
        top, port_bits, aliases, instances = read_netlist(netlist)
        self.ports = set(port_bits)
        self.cells = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        unknown = set()
        for cell, name, pins in instances:
            self.cells[name] = cell
            for pin, bit in pins:
                if bit.startswith("'"):
                    continue
                bit = aliases.get(bit, bit)
                direction = directions.get((cell, pin))
                if direction is None:
                    unknown.add((cell, pin))
                elif direction == "output":
                    self.outputs[name].append(bit)
                    self.driver[bit] = name
                elif direction == "input":
                    self.inputs[name].append((pin, bit))
                    self.loads[bit].append(name)
        if unknown:
            cell, pin = sorted(unknown)[0]
            raise ActivityError(f"{len(unknown)} cell pins without a direction in the LEF, {cell}/{pin} first")

    def fanout(self, name):
        return [load for bit in self.outputs[name] for load in self.loads[bit]]

    def fanin(self, name):
        return [self.driver[bit] for _, bit in self.inputs[name] if bit in self.driver]


def assign_units(design):
    units = {}
    tree = set()
    for name in design.cells:
        if not design.outputs[name]:
            units[name] = "no outputs"
        elif CLOCK_TREE.match(name):
            tree.add(name)
        else:
            unit = rtl_unit(name)
            if unit:
                units[name] = unit

    # clock tree buffers by the root mux, branch gate or port they hang from
    for name in tree:
        source = name
        seen = set()
        while source in tree or INFERRED_GATE.match(source):
            seen.add(source)
            clock_pins = [bit for pin, bit in design.inputs[source] if pin in ("A", "CLK")]
            if len(clock_pins) != 1:
                raise ActivityError(f"clock cell {source} has no single clock input")
            bit = clock_pins[0]
            if bit in design.driver:
                source = design.driver[bit]
            elif bit in design.ports:
                source = "port " + bit
                break
            else:
                raise ActivityError(f"clock net {bit} of {source} has no driver")
            if source in seen:
                raise ActivityError(f"clock tree loop at {source}")
        units[name] = "tree " + branch_name(source)

    # neighbours seen through tree buffers, so that an inferred clock gate goes with the registers it clocks
    def through_tree(step):
        def neighbours(name, depth=0):
            result = []
            for other in step(name):
                if other in tree and depth < 32:
                    result.extend(neighbours(other, depth + 1))
                else:
                    result.append(other)
            return result
        return neighbours

    loads_of = through_tree(design.fanout)
    drivers_of = through_tree(design.fanin)

    # logic goes with the unit it feeds, and what feeds no unit with the unit that drives it
    for neighbours, towards in ((loads_of, drivers_of), (drivers_of, loads_of)):
        queue = collections.deque(name for name in units if name not in tree)
        while queue:
            name = queue.popleft()
            for other in towards(name):
                if other in units:
                    continue
                votes = collections.Counter(units[item] for item in neighbours(other)
                                            if item in units and item not in tree)
                if votes:
                    units[other] = votes.most_common(1)[0][0]
                    queue.append(other)
    for name in design.cells:
        units.setdefault(name, "unplaced logic")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        design = Design(args.netlist, read_directions(args.lef))
        units = assign_units(design)
    except (ActivityError, OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as stream:
        for name in sorted(units):
            stream.write(f"{name} {units[name]}\n")
    counts = collections.Counter(units.values())
    print(f"{len(units)} instances in {len(counts)} units, {counts['unplaced logic']} without a unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
