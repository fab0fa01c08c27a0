#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by the kind of path they pad."""

import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_buf\d*|eco_port_hold_buf\d*)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile)")
CONSTANT = re.compile(r"^TIE")
TAP_NET = re.compile(r"^clock_tap_[A-Za-z0-9_]+$")
CLASSES = ["scan shift", "port inputs", "bank", "others"]


class NetlistError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    escaped = False
    for char in text:
        statement.append(char)
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
    rest = "".join(statement).strip()
    if rest and rest != "endmodule":
        raise NetlistError(f"netlist ends inside a statement: {rest[:80]}")


NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^" + NAME + r"\s+" + NAME + r"\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b(.*)$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    cells = {}
    module_seen = False
    for statement in split_statements(text):
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement.startswith("module"):
            module_seen = True
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, body = declaration.groups()
            if kind == "wire":
                continue
            body = re.sub(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", r"[\1:\2]", body.strip().rstrip(";"))
            width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", body, re.S)
            names = (width.group(3) if width else body).split(",")
            for name in (plain(name.strip()) for name in names):
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        instance = INSTANCE.match(statement.rstrip(";").strip())
        if not instance:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        master, name, body = instance.groups()
        if master not in masters:
            raise NetlistError(f"cell {master} of {plain(name)} is in no LEF given")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    if not module_seen or not cells:
        raise NetlistError("no module with cells found")
    return ports, cells


class Design:
    def __init__(self, ports, cells, masters):
        self.ports = ports
        self.cells = cells
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, kind in ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in cells.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def output_nets(self, cell):
        master, pins = self.cells[cell]
        directions = self.masters[master]["pins"]
        return [net for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]

    def input_nets(self, cell):
        master, pins = self.cells[cell]
        directions = self.masters[master]["pins"]
        return [net for pin, net in pins.items() if directions.get(pin) != "OUTPUT"]

    def is_hold(self, cell):
        return cell in self.cells and bool(HOLD_NAME.match(cell)) and self.master(cell).startswith("BUF")

    def area(self, cell):
        width, height = self.masters[self.master(cell)]["size"]
        return width * height

    # Startpoints at the fewest stages behind a net: registers, macros and
    # input ports. Constants end a branch.
    def nearest_starts(self, net, depth=24):
        frontier = {net}
        seen = set()
        for _ in range(depth):
            starts = set()
            following = set()
            for item in frontier:
                if item in seen:
                    continue
                seen.add(item)
                source = self.driver.get(item)
                if source is None:
                    continue
                cell, pin = source
                if cell == "port":
                    starts.add(("port", pin))
                    continue
                master = self.master(cell)
                if CONSTANT.match(master):
                    continue
                if SEQUENTIAL.match(master):
                    starts.add(("cell", cell))
                    continue
                following.update(self.input_nets(cell))
            if starts:
                return starts
            frontier = following
            if not frontier:
                break
        return set()

    # Registers and output ports reached first ahead of the given loads.
    def nearest_ends(self, loads, depth=24):
        frontier = set(loads)
        seen = set()
        for _ in range(depth):
            ends = set()
            following = set()
            for cell, pin in frontier:
                if (cell, pin) in seen:
                    continue
                seen.add((cell, pin))
                if cell == "port":
                    ends.add(("port", pin))
                    continue
                master = self.master(cell)
                if SEQUENTIAL.match(master):
                    ends.add(("cell", cell))
                    continue
                for net in self.output_nets(cell):
                    following.update(self.loads.get(net, []))
                    if self.ports.get(net) == "output":
                        following.add(("port", net))
            if ends:
                return ends
            frontier = following
            if not frontier:
                break
        return set()

    def clock_branch(self, cell):
        net = self.cells[cell][1].get("CLK")
        gated = False
        for _ in range(40):
            if net is None:
                return "none"
            if TAP_NET.match(net):
                return net + (" gated" if gated else "")
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return net
            driver = source[0]
            if self.master(driver).startswith("ICG"):
                gated = True
                net = self.cells[driver][1].get("CLK")
            else:
                net = self.cells[driver][1].get("A")
        return "deep"


def chains(design):
    """Each group of hold buffers in series, from its driver to its loads."""
    groups = []
    for cell in design.cells:
        if not design.is_hold(cell):
            continue
        source_net = design.cells[cell][1].get("A")
        source = design.driver.get(source_net)
        if source and source[0] != "port" and design.is_hold(source[0]):
            continue
        members = []
        loads = []
        queue = [cell]
        while queue:
            member = queue.pop()
            members.append(member)
            for net in design.output_nets(member):
                for load in design.loads.get(net, []):
                    if design.is_hold(load[0]):
                        queue.append(load[0])
                    else:
                        loads.append(load)
                if design.ports.get(net) == "output":
                    loads.append(("port", net))
        groups.append((source_net, members, loads))
    return groups


def classify(design, source_net, loads, bank_prefix):
    source = design.driver.get(source_net)
    if (source and source[0] != "port" and SEQUENTIAL.match(design.master(source[0]))
            and loads and all(pin == "SI" for _, pin in loads)):
        return "scan shift"
    starts = design.nearest_starts(source_net)
    if any(kind == "port" for kind, _ in starts):
        return "port inputs"
    ends = design.nearest_ends(loads)
    names = [name for _, name in starts | ends]
    if starts and ends and all(kind == "cell" for kind, _ in starts | ends) \
            and all(name.startswith(bank_prefix) for name in names):
        return "bank"
    return "others"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--bank", default="bank.", help="instance prefix of the L1 bank")
    parser.add_argument("--scan-pairs", help="file for the scan connections padded, with their clock branches")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        ports, cells = read_netlist(args.netlist, masters)
    except (OSError, NetlistError) as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        return 2
    design = Design(ports, cells, masters)

    counts = collections.Counter()
    areas = collections.Counter()
    scan_rows = []
    for source_net, members, loads in chains(design):
        kind = classify(design, source_net, loads, args.bank)
        counts[kind] += len(members)
        areas[kind] += sum(design.area(member) for member in members)
        if kind == "scan shift":
            launch = design.driver[source_net][0]
            for capture, _ in loads:
                scan_rows.append((len(members), launch, design.clock_branch(launch),
                                  capture, design.clock_branch(capture)))

    total = sum(counts.values())
    if total == 0:
        print("hold_classes: no hold buffers found", file=sys.stderr)
        return 1
    print(f"{'class':<12} {'buffers':>8} {'area_um2':>9}")
    for kind in CLASSES:
        print(f"{kind:<12} {counts[kind]:>8} {areas[kind]:>9.2f}")
    print(f"{'total':<12} {total:>8} {sum(areas.values()):>9.2f}")

    if args.scan_pairs:
        branches = collections.Counter()
        with open(args.scan_pairs, "w") as out:
            out.write("buffers launch launch_branch capture capture_branch\n")
            for row in sorted(scan_rows, key=lambda row: -row[0]):
                out.write(" ".join(str(field).replace(" ", "/") for field in row) + "\n")
                same = "same branch" if row[2] == row[4] else "across branches"
                branches[same] += row[0]
        print("scan shift buffers: " + ", ".join(f"{count} {kind}" for kind, count in sorted(branches.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
