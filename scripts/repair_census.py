#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist_tools import Graph, ParseError, base_name, read_liberty, read_netlist
from synth_census import Census

REPAIR = re.compile(r"^(rebuffer|remap|split|load_slew|max_length|max_cap|wire|gate_clone|eco_)")
REMAPPED = re.compile(r"^(remap|gate_clone)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNITS = ["bank", "usage", "rename", "copy", "l2", "ctl", "clocks"]
KINDS = ["broadcast", "macro wire", "other net", "remapped gate"]


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            return unit
    return None


def group_unit(group):
    return unit_of(group.replace("clock of ", "")) or "top"


# DEF PLACEMENT
def read_placement(path):
    places = {}
    pins = {}
    section = None
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS") and len(words) >= 2:
                section = words[0]
                declared = int(words[1])
                found = 0
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if found != declared:
                    raise ParseError(f"{path}: {section} declares {declared} entries and {found} were read")
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                found += 1
                current = words[1].replace("\\", "")
            match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and current is not None:
                target = places if section == "COMPONENTS" else pins
                target.setdefault(current, (int(match.group(2)), int(match.group(3))))
    if section is not None:
        raise ParseError(f"{path}: file ends inside {section}")
    if not places or not pins:
        raise ParseError(f"{path}: no placed components or no pins")
    return places, pins


def strip_physical(module):
    module.cells = [cell for cell in module.cells if not PHYSICAL.match(cell.master)]


def main():
    parser = argparse.ArgumentParser(description="Repair cells of a routed netlist by unit and kind of net")
    parser.add_argument("final_netlist")
    parser.add_argument("--synth", required=True, help="netlist that the layout started from")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fanout", type=int, default=16, help="loads above which a net is a broadcast")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    try:
        return census(args)
    except (ParseError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


def census(args):
    liberty = read_liberty(args.liberty)
    final = next(iter(read_netlist(args.final_netlist).values()))
    synth = next(iter(read_netlist(args.synth).values()))
    strip_physical(final)
    strip_physical(synth)
    final_graph = Graph(final, liberty)
    synth_census = Census(synth, liberty)
    synth_graph = synth_census.graph
    places, pins = read_placement(args.def_file)

    # units of the synthesized cells, from their names or their cones
    sinks = synth_census.fanout_masks()
    sources = synth_census.fanin_masks()
    synth_index = {cell.name: index for index, cell in enumerate(synth.cells)}

    def units_of(mask):
        return {group_unit(name) for name in synth_census.names(mask)}

    def synth_unit(index):
        cell = synth.cells[index]
        named = unit_of(cell.name)
        if named:
            return named
        if sinks[index] is None:
            return "top"
        reached = units_of(sinks[index])
        if len(reached) == 1:
            return reached.pop()
        both = reached & units_of(sources[index])
        if len(both) == 1:
            return both.pop()
        return "+".join(sorted(reached))

    # repair cells and the original cells around them
    views = [liberty[cell.master] for cell in final.cells]
    is_original = [cell.name in synth_index and not REPAIR.match(cell.name) for cell in final.cells]
    repair = [index for index, cell in enumerate(final.cells) if REPAIR.match(cell.name)]
    if not repair:
        raise ParseError(f"{args.final_netlist}: no repair cells")

    def outputs(index):
        view = views[index]
        return [net for pin, net in final.cells[index].pins.items()
                if net is not None and (view.directions.get(pin) or view.directions.get(base_name(pin))) == "output"]

    def inputs(index):
        view = views[index]
        return [net for pin, net in final.cells[index].pins.items()
                if net is not None and (view.directions.get(pin) or view.directions.get(base_name(pin))) == "input"]

    def terminal_loads(index):
        found = []
        seen = {index}
        stack = [index]
        while stack:
            for net in outputs(stack.pop()):
                for load, pin in final_graph.loads.get(net, []):
                    if load == "port" or is_original[load]:
                        found.append((load, pin))
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        return found

    def original_driver(index):
        current = index
        for _ in range(10000):
            nets = inputs(current)
            if len(nets) != 1:
                return None
            if nets[0].startswith("const."):
                return None
            driver = final_graph.driver.get(nets[0])
            if driver is None:
                raise ParseError(f"net {nets[0]} has no driver in {args.final_netlist}")
            if driver[0] == "port" or is_original[driver[0]]:
                return driver
            current = driver[0]
        raise ParseError(f"buffer chain without end at {final.cells[index].name}")

    def synth_net(owner, pin):
        if owner == "port":
            return synth_graph.resolve(pin)
        name = final.cells[owner].name
        net = synth.cells[synth_index[name]].pins.get(pin)
        if net is None:
            raise ParseError(f"pin {pin} of {name} is not in the synthesized netlist")
        return net

    # Synthesis buffers its own large fan-outs, so a net is taken from the
    # root of its buffer tree and counted by the logic it reaches.
    def is_buffer(index):
        master = synth.cells[index].master
        return re.match(r"^(BUF|INV|HB)", master) and len(synth_census.inputs(index)) == 1

    def root(net):
        for _ in range(1000):
            source = synth_graph.driver.get(net)
            if source is None or source[0] == "port" or not is_buffer(source[0]):
                return net
            net = synth_census.inputs(source[0])[0][1]
        raise ParseError(f"buffer chain without end at {net}")

    tree_loads = {}

    def logic_loads(net):
        if net not in tree_loads:
            found = []
            stack = [net]
            while stack:
                for load, pin in synth_graph.loads.get(stack.pop(), []):
                    if load != "port" and is_buffer(load):
                        stack.extend(synth_census.outputs(load))
                    else:
                        found.append((load, pin))
            tree_loads[net] = found
        return tree_loads[net]

    counts = Counter()
    areas = Counter()
    by_net = Counter()
    net_kind = {}
    spans = {}
    macro_masters = {cell.master for cell in final.cells if liberty[cell.master].area > 10}

    for index in repair:
        cell = final.cells[index]
        loads = terminal_loads(index)
        driver = original_driver(index)
        if driver is not None:
            net = synth_net(*driver)
        else:
            voted = Counter(synth_net(*load) for load in loads)
            if not voted:
                raise ParseError(f"repair cell {cell.name} reaches no original cell or port")
            net = voted.most_common(1)[0][0]

        net = root(net)

        # unit: a named driver, else most named loads, else the cone of the driver
        source = synth_graph.driver.get(net)
        if source is None:
            raise ParseError(f"net {net} has no driver in {args.synth}")
        unit = None
        if source[0] == "port":
            unit = "top"
        elif unit_of(synth.cells[source[0]].name):
            unit = unit_of(synth.cells[source[0]].name)
        else:
            named = Counter()
            for load, pin in loads:
                if load == "port":
                    named["top"] += 1
                elif unit_of(final.cells[load].name):
                    named[unit_of(final.cells[load].name)] += 1
            unit = named.most_common(1)[0][0] if named else synth_unit(source[0])

        # kind of net
        fanout = len(logic_loads(net))
        touches_macro = any(load != "port" and final.cells[load].master in macro_masters for load, _ in loads)
        if source[0] != "port" and synth.cells[source[0]].master in macro_masters:
            touches_macro = True
        if REMAPPED.match(cell.name):
            kind = "remapped gate"
        elif touches_macro:
            kind = "macro wire"
        elif fanout > args.fanout:
            kind = "broadcast"
        else:
            kind = "other net"

        counts[(unit, kind)] += 1
        areas[(unit, kind)] += views[index].area
        by_net[net] += 1
        net_kind.setdefault(net, Counter())[kind] += 1
        if net not in spans:
            points = []
            if source[0] == "port":
                points.append(pins.get(source[1]))
            else:
                points.append(places.get(synth.cells[source[0]].name))
            for load, pin in logic_loads(net):
                if load == "port":
                    points.append(pins.get(pin))
                else:
                    points.append(places.get(synth.cells[load].name))
            points = [point for point in points if point is not None]
            if len(points) >= 2:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                spans[net] = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
            else:
                spans[net] = 0.0

    report(args, synth, synth_graph, synth_unit, counts, areas, by_net, net_kind, spans, len(repair), logic_loads)
    return 0


def report(args, synth, synth_graph, synth_unit, counts, areas, by_net, net_kind, spans, total, logic_loads):
    units = sorted({unit for unit, _ in counts}, key=lambda unit: -sum(counts[(unit, kind)] for kind in KINDS))
    print(f"repair cells by unit and kind of net ({total} cells; broadcast is more than {args.fanout} loads "
          "in the synthesized netlist, through its buffers)")
    print(f"  {'unit':14}" + "".join(f"{kind:>22}" for kind in KINDS) + f"{'all':>22}")
    for unit in units + ["all"]:
        row = f"  {unit:14}"
        unit_cells = 0
        unit_area = 0.0
        for kind in KINDS:
            if unit == "all":
                cells = sum(counts[(name, kind)] for name in units)
                area = sum(areas[(name, kind)] for name in units)
            else:
                cells = counts[(unit, kind)]
                area = areas[(unit, kind)]
            unit_cells += cells
            unit_area += area
            row += f"{cells:>12d} {area:8.2f} "
        row += f"{unit_cells:>12d} {unit_area:8.2f}"
        print(row)
    print("  (cells, then um2)")
    print()

    print("spans of the original nets that carry repair cells (half-perimeter of their pins, um)")
    for kind in KINDS:
        nets = [net for net in net_kind if net_kind[net].most_common(1)[0][0] == kind]
        if nets:
            values = sorted(spans[net] for net in nets)
            print(f"  {kind:14} nets {len(nets):6d}   median {values[len(values) // 2]:7.1f}   "
                  f"largest {values[-1]:7.1f}")
    print()

    broadcast = Counter({net: cells for net, cells in by_net.items()
                         if net_kind[net].most_common(1)[0][0] == "broadcast"})
    net_table("original nets with the most repair cells", by_net.most_common(args.top),
              synth, synth_graph, synth_unit, net_kind, spans, logic_loads)
    net_table("broadcast nets with the most repair cells", broadcast.most_common(args.top),
              synth, synth_graph, synth_unit, net_kind, spans, logic_loads)


def net_table(title, rows, synth, synth_graph, synth_unit, net_kind, spans, logic_loads):
    print(title)
    print(f"  {'cells':>5} {'loads':>5} {'span um':>8}  {'kind':14} {'unit':10} driver -> net")
    for net, cells in rows:
        source = synth_graph.driver[net]
        if source[0] == "port":
            driver = f"port {source[1]}"
            unit = "top"
        else:
            driver = f"{synth.cells[source[0]].name} ({synth.cells[source[0]].master})"
            unit = synth_unit(source[0])
        loads = len(logic_loads(net))
        kind = net_kind[net].most_common(1)[0][0]
        print(f"  {cells:5d} {loads:5d} {spans[net]:8.1f}  {kind:14} {unit:10} {driver} -> {net}")
    print()


if __name__ == "__main__":
    sys.exit(main())
