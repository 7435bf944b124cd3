#!/usr/bin/env python3
"""Find the registers whose next state differs between two flat netlists and write the edits that copy
their fan-in cones from the new netlist into the routed layout of the old one."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
CLOCK_GATE_PATTERN = re.compile(r"^ICG")
TIE_PATTERN = re.compile(r"^TIE")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# netlist

def read_lef_pins(paths):
    """Pin directions by master, and the masters that are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, blocks


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def strip_escape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions, blocks):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.directions = directions
        self.blocks = blocks
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if module is None:
            fail(f"{path}: no module")
        body = module.group(1)
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = strip_escape(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in statement.findall(body):
            if master in ("wire", "input", "output", "assign"):
                continue
            if master not in self.directions:
                fail(f"{path}: no LEF for master {master} of {name}")
            name = strip_escape(name)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", pins, re.S):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [strip_escape(bit) for bit in value.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    connections[pin] = strip_escape(value)
            for pin, net in connections.items():
                if re.match(r"^\d+'", net):
                    fail(f"{path}: constant {net} on {name}/{pin}")
                direction = self.directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, connections)
        if not self.cells:
            fail(f"{path}: no cells")

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.blocks:
            return "macro"
        if CLOCK_GATE_PATTERN.match(master):
            return "clock_gate"
        if FLOP_PATTERN.match(master):
            return "flop"
        return "logic"

    def registers(self):
        """Flops by register name, the instance name without the mapping suffix."""
        registers = {}
        for name in self.cells:
            if self.kind(name) == "flop":
                base = name.split("$")[0]
                if base in registers:
                    fail(f"{self.path}: register {base} twice")
                registers[base] = name
        return registers

    def input_pins(self, name):
        master, connections = self.cells[name]
        return [(pin, net) for pin, net in connections.items() if self.directions[master][pin] != "OUTPUT"]


# cones

class Cones:
    """Structural signatures of nets, with registers, ports and macro pins as leaves."""

    def __init__(self, netlist, register_of):
        self.netlist = netlist
        self.register_of = register_of
        self.memo = {}

    def boundary(self, net):
        """The leaf that a net stands for, or None where a logic cell drives it."""
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            fail(f"{netlist.path}: net {net} has no driver")
        cell, pin = netlist.driver[net]
        kind = netlist.kind(cell)
        if kind == "flop":
            return ("register", self.register_of[cell], pin)
        if kind == "macro":
            return ("macro", cell, pin)
        if kind == "clock_gate":
            fail(f"{netlist.path}: clock gate {cell} drives data net {net}")
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.boundary(current)
            if leaf is not None:
                self.memo[current] = hash(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            pending = [input_net for _, input_net in self.netlist.input_pins(cell) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[cell][0]
            self.memo[current] = hash((master, pin, tuple((input_pin, self.memo[input_net])
                                                          for input_pin, input_net in self.netlist.input_pins(cell))))
            stack.pop()
        return self.memo[net]

    def reaches(self, net, registers, memo):
        """Whether the cone of a net reads one of the registers."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.boundary(current)
            if leaf is not None:
                memo[current] = leaf[0] == "register" and leaf[1] in registers
                stack.pop()
                continue
            cell, _ = self.netlist.driver[current]
            inputs = [input_net for _, input_net in self.netlist.input_pins(cell)]
            pending = [input_net for input_net in inputs if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = any(memo[input_net] for input_net in inputs)
            stack.pop()
        return memo[net]

    def clock_signature(self, net):
        """A clock gate counts by its enable and its own clock."""
        netlist = self.netlist
        if net in netlist.inputs:
            return hash(("clock_port", net))
        cell, pin = netlist.driver.get(net, (None, None))
        if cell is None:
            fail(f"{netlist.path}: clock net {net} has no driver")
        master, connections = netlist.cells[cell]
        if netlist.kind(cell) == "clock_gate":
            return hash(("gate", master, self.signature(connections["ENA"]), self.clock_signature(connections["CLK"])))
        return hash(("clock_cell", master, tuple((input_pin, self.clock_signature(input_net))
                                                 for input_pin, input_net in netlist.input_pins(cell))))

    def register_signature(self, instance):
        connections = self.netlist.cells[instance][1]
        return (self.signature(connections["D"]), self.clock_signature(connections["CLK"]))

    def cone_cells(self, nets):
        """Logic cells of the fan-in cones of the nets, in a stable order."""
        cells = []
        seen = set()
        stack = list(reversed(nets))
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if self.boundary(net) is not None:
                continue
            cell, _ = self.netlist.driver[net]
            if cell not in seen:
                seen.add(cell)
                cells.append(cell)
            stack.extend(reversed([input_net for _, input_net in self.netlist.input_pins(cell)]))
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers whose function changes or that are new, as names or patterns")
    parser.add_argument("--allow-unchanged", action="store_true",
                        help="accept listed registers whose cone is the same in both netlists")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells and nets")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lefs)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    old_registers = old.registers()
    new_registers = new.registers()
    old_cones = Cones(old, {cell: base for base, cell in old_registers.items()})
    new_cones = Cones(new, {cell: base for base, cell in new_registers.items()})

    # registers by change
    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    differing = sorted(base for base in set(new_registers) & set(old_registers)
                       if new_cones.register_signature(new_registers[base])
                       != old_cones.register_signature(old_registers[base]))
    listed = []
    for pattern in args.registers:
        matched = sorted((base for base in new_registers if fnmatch.fnmatchcase(base, pattern.replace("[", "[[]"))),
                         key=natural_key)
        if not matched:
            fail(f"no register of {args.new} matches the listed {pattern}")
        listed.extend(base for base in matched if base not in listed)
    problems = []
    if dropped:
        problems.append(f"{len(dropped)} registers of the old netlist are gone: {' '.join(dropped[:20])}")
    unlisted_new = [base for base in added if base not in listed]
    if unlisted_new:
        problems.append(f"{len(unlisted_new)} new registers are not listed: {' '.join(unlisted_new[:20])}")
    unchanged_listed = [base for base in listed if base in old_registers and base not in differing]
    if unchanged_listed and not args.allow_unchanged:
        problems.append(f"{len(unchanged_listed)} listed registers have the same cone in both netlists: "
                        f"{' '.join(unchanged_listed[:20])}")
    restructured = [base for base in differing if base not in listed]

    # other endpoints: output ports and macro inputs
    endpoint_changes = []
    for port in sorted(new.outputs):
        if port in old.outputs and port in new.driver and port in old.driver:
            if new_cones.signature(port) != old_cones.signature(port):
                endpoint_changes.append(f"port {port}")
    for cell in sorted(new.cells):
        if new.kind(cell) == "macro":
            if cell not in old.cells:
                problems.append(f"macro {cell} is new")
                continue
            for pin, net in new.input_pins(cell):
                old_net = old.cells[cell][1].get(pin)
                if pin == "clk" or old_net is None:
                    continue
                if new_cones.signature(net) != old_cones.signature(old_net):
                    endpoint_changes.append(f"macro {cell}/{pin}")
    # an unlisted register or endpoint that reads a new register has changed its function for certain
    new_set = set(added)
    memo = {}
    readers = [base for base in restructured if new_cones.reaches(new.cells[new_registers[base]][1]["D"], new_set, memo)]
    readers += [endpoint for endpoint in endpoint_changes
                if new_cones.reaches(endpoint.split()[1] if endpoint.startswith("port ")
                                     else new.cells[endpoint.split()[1].split("/")[0]][1][endpoint.split("/")[-1]],
                                     new_set, memo)]
    if readers:
        problems.append(f"{len(readers)} unlisted registers or endpoints read new registers: {' '.join(readers[:20])}")
    if problems:
        fail("\n  ".join(["the register list does not fit the netlists:"] + problems))

    # cones of the listed registers
    copied = [new_registers[base] for base in listed]
    data_nets = [new.cells[cell][1]["D"] for cell in copied]
    cells = new_cones.cone_cells(data_nets)
    prefix = args.prefix
    new_names = {cell: prefix + cell for cell in cells}
    # new flops keep the register names of the new netlist, which equivalence and sign-off pair by name
    for base in listed:
        if base not in old_registers:
            if new_registers[base] in old.cells:
                fail(f"the new register {new_registers[base]} has the name of a cell of the old netlist")
            new_names[new_registers[base]] = new_registers[base]

    # a net of the new netlist as the layout finds it: a new net, or a leaf mapped by name
    def reference(net):
        leaf = new_cones.boundary(net)
        if leaf is None:
            return ("net", prefix + net)
        kind = leaf[0]
        if kind == "port":
            return ("port", net)
        if kind == "macro":
            return ("macro", leaf[1], leaf[2])
        if leaf[1] in old_registers:
            return ("register", old_registers[leaf[1]], leaf[2])
        return ("net", prefix + net)

    # clock of each new flop: a register of both netlists on the same clock net of the new one
    clock_peers = {}
    for base in listed:
        if base in old_registers:
            continue
        clock_net = new.cells[new_registers[base]][1]["CLK"]
        peers = sorted(peer for peer, cell in new_registers.items()
                       if peer in old_registers and peer not in listed and new.cells[cell][1]["CLK"] == clock_net)
        if not peers:
            driver = new.driver.get(clock_net, ("the port " + clock_net, ""))[0]
            fail(f"new register {base} is clocked by {driver}, which clocks no register of the old netlist")
        # a peer of the same unit reads best in the report
        peer = max(peers, key=lambda name: (len(os.path.commonprefix([name, base])), [-ord(c) for c in name]))
        old_clock = old.cells[old_registers[peer]][1]["CLK"]
        if old_cones.clock_signature(old_clock) != new_cones.clock_signature(clock_net):
            fail(f"the clock of {base} ({peer}'s clock) changed its enable between the netlists")
        clock_peers[base] = peer

    # edit list
    # every new net must end up with exactly one driver among the new cells
    cells_lines, connect_lines, other_lines = [], [], []
    new_nets = set()
    drivers = Counter()
    for cell in cells + [new_registers[base] for base in listed if base not in old_registers]:
        master, connections = new.cells[cell]
        cells_lines.append(f"cell {new_names[cell]} {master}")
        for pin, net in connections.items():
            if new.kind(cell) == "flop" and pin == "CLK":
                continue
            if directions[master][pin] == "OUTPUT":
                target = ("net", prefix + net)
                drivers[target[1]] += 1
            else:
                target = reference(net)
            if target[0] == "net":
                new_nets.add(target[1])
            connect_lines.append(f"connect {new_names[cell]} {pin} {' '.join(target)}")
    for base in listed:
        cell = new_registers[base]
        target = reference(new.cells[cell][1]["D"])
        if target[0] == "net":
            new_nets.add(target[1])
        if base in old_registers:
            other_lines.append(f"data {old_registers[base]} {' '.join(target)}")
        else:
            other_lines.append(f"clock {new_names[cell]} {old_registers[clock_peers[base]]}")
    undriven = sorted(net for net in new_nets if drivers[net] != 1)
    if undriven:
        fail(f"{len(undriven)} new nets without exactly one driver: {' '.join(undriven[:10])}")
    lines = cells_lines + [f"net {net}" for net in sorted(new_nets)] + connect_lines + other_lines

    with open(args.edits, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # report
    masters = Counter(new.cells[cell][0] for cell in cells)
    boundaries = Counter(reference(net)[0] for cell in cells + copied for pin, net in new.input_pins(cell)
                         if not (cell in copied and pin == "CLK") and reference(net)[0] != "net")
    report = [
        f"old netlist        {args.old} ({len(old.cells)} cells, {len(old_registers)} registers)",
        f"new netlist        {args.new} ({len(new.cells)} cells, {len(new_registers)} registers)",
        f"new registers      {len(added)}",
        f"changed cones      {len(differing)} registers whose cone or clock enable differs in structure",
        f"listed             {len(listed)} registers, {len([b for b in listed if b in old_registers])} of the old netlist",
        f"restructured       {len(restructured)} registers differ in structure but are not listed, so keep the old cone",
        f"listed unchanged   {len(unchanged_listed)}",
        f"other endpoints    {len(endpoint_changes)} output ports and macro inputs whose cone differs",
        f"cells copied       {len(cells)} logic cells and {len(added)} flops",
        f"nets created       {len(new_nets)}",
        f"cone inputs        " + ", ".join(f"{count} {kind}" for kind, count in sorted(boundaries.items())),
        "",
        "listed registers",
    ]
    for base in listed:
        state = "new" if base not in old_registers else ("changed" if base in differing else "unchanged")
        clock = f", same clock as {old_registers[clock_peers[base]]}" if base in clock_peers else ""
        report.append(f"  {base} {state}{clock}")
    report.append("")
    report.append("restructured registers not copied, by unit")
    units = Counter(base.split(".")[0] if "." in base else "(top)" for base in restructured)
    report.extend(f"  {unit} {count}" for unit, count in sorted(units.items()))
    report.append("")
    report.append("restructured registers not copied")
    report.extend(f"  {base}" for base in restructured)
    report.append("")
    report.append("other endpoints whose cone differs")
    report.extend(f"  {endpoint}" for endpoint in endpoint_changes)
    report.append("")
    report.append("copied cells by master")
    report.extend(f"  {master} {count}" for master, count in sorted(masters.items()))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    for line in report[:11]:
        print(f"eco_cones: {line}")


if __name__ == "__main__":
    main()
