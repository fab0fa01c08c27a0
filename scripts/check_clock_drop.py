#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")

# Flops and latches end the trace. Every other cell on the clock network passes the clock on.
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
TREE_KINDS = [("clock gate", re.compile(r"^ICG")), ("inverter", re.compile(r"^(INV|CKINV)")),
              ("buffer", re.compile(r"^(BUF|HB)"))]


class InputError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")


def plain(name):
    return name.replace("\\", "")


def output_pins(lef_paths):
    """{master: set of output pin names} from the cell LEFs."""
    outputs = {}
    for path in lef_paths:
        text = read_text(path)
        for master, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            outputs[master] = {pin for pin, pin_body in pins if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    return outputs


def read_def(path):
    """Components as {instance: (master, x, y)} and nets as {net: [(instance or PIN, pin)]}."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not (units and components and nets):
        raise InputError(f"{path} is not a DEF with UNITS, COMPONENTS and NETS")
    scale = float(units.group(1))

    placed = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            x, y = (int(where.group(1)) / scale, int(where.group(2)) / scale) if where else (None, None)
            placed[plain(match.group(1))] = (match.group(2), x, y)

    connections = {}
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        connections[plain(match.group(1))] = [(plain(owner), plain(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return placed, connections


def clock_tree(placed, connections, outputs, port):
    """Cells that drive or gate a net of the clock network that starts at the port, and the sinks reached."""
    net_of = {}
    for net, pins in connections.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    start = [net for net, pins in connections.items() if ("PIN", port) in pins]
    if not start:
        raise InputError(f"no net connects to the port {port}")

    tree, sinks, seen, queue = {}, 0, set(start), list(start)
    while queue:
        net = queue.pop()
        for owner, pin in connections[net]:
            if owner == "PIN" or owner in tree:
                continue
            master = placed.get(owner, (None,))[0]
            if master is None:
                raise InputError(f"net {net} names an instance {owner} that COMPONENTS lacks")
            cell_outputs = outputs.get(master)
            if pin in (cell_outputs or ()):
                continue
            if cell_outputs is None or REGISTER.match(master):
                sinks += 1
                continue
            tree[owner] = master
            for output in cell_outputs:
                driven = net_of.get((owner, output))
                if driven and driven not in seen:
                    seen.add(driven)
                    queue.append(driven)
    return tree, sinks


def rail_voltages(path, names):
    """Worst voltage of each named instance on one rail: the lowest for a supply, the highest for a ground."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not rows or not {"Instance", "Voltage"} <= set(rows[0]):
        raise InputError(f"{path} has no Instance and Voltage columns")
    found = defaultdict(list)
    for row in rows:
        instance = plain(row["Instance"])
        if instance in names:
            try:
                found[instance].append(float(row["Voltage"]))
            except ValueError:
                raise InputError(f"{path}: voltage {row['Voltage']!r} of {instance} is not a number")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static supply drop at the clock-tree cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--vdd", required=True, help="per-pin voltages of the supply net (CSV)")
    parser.add_argument("--vss", required=True, help="per-pin voltages of the ground net (CSV)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the IR corner in volts")
    parser.add_argument("--limit-pct", type=float, default=1.6, help="drop limit at the analysed power")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's)")
    args = parser.parse_args()

    try:
        lefs = args.lef or sorted(glob.glob(KIT_LEFS))
        if not lefs:
            raise InputError(f"no cell LEF matches {KIT_LEFS}")
        outputs = output_pins(lefs)
        placed, connections = read_def(args.def_path)
        tree, sinks = clock_tree(placed, connections, outputs, args.clock_port)
        if not tree:
            raise InputError(f"no buffer, inverter or clock gate on the clock network of {args.clock_port}")
        supply = rail_voltages(args.vdd, tree)
        ground = rail_voltages(args.vss, tree)
        for rail, found in (("supply", supply), ("ground", ground)):
            missing = sorted(set(tree) - found.keys())
            if missing:
                raise InputError(f"{len(missing)} clock cells have no {rail} voltage, {missing[0]} first")
    except InputError as error:
        print(f"ERROR {error}")
        print("RESULT FAIL")
        return 2

    # DROP PER CELL
    drops = {}
    for instance in tree:
        drops[instance] = (100.0 * (args.supply - min(supply[instance])) / args.supply,
                           100.0 * max(ground[instance]) / args.supply)

    kinds = defaultdict(int)
    for master in tree.values():
        kinds[next((kind for kind, pattern in TREE_KINDS if pattern.match(master)), "other gate")] += 1
    counted = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"note: {len(tree)} clock-tree cells ({counted}) driving {sinks} sink pins, supply {args.supply:g} V")
    others = sorted({master for master in tree.values() if not any(pattern.match(master) for _, pattern in TREE_KINDS)})
    if others:
        print(f"note: the clock also passes through {', '.join(others)}")

    # WORST CELLS
    print("worst clock cells (VDD drop %, VSS drop %, master, x um, y um):")
    for instance in sorted(drops, key=lambda name: -max(drops[name]))[:5]:
        master, x, y = placed[instance]
        print(f"  {instance} {drops[instance][0]:.3f} {drops[instance][1]:.3f} {master} {x} {y}")

    # VERDICT PER RAIL
    results = []
    for index, rail in enumerate(("VDD", "VSS")):
        worst = max(drops, key=lambda name: drops[name][index])
        share = drops[worst][index]
        verdict = "PASS" if share <= args.limit_pct else "FAIL"
        results.append((verdict, share))
        print(f"{verdict} drop/{rail} {share:.3f} % (limit {args.limit_pct:g} %) at {worst} "
              f"({share * args.supply * 10:.2f} mV)")

    print(f"clock_cell_drop_pct {max(share for _, share in results):.3f}")
    verdict = "PASS" if all(result == "PASS" for result, _ in results) else "FAIL"
    print(f"RESULT {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
