#!/usr/bin/env python3
import argparse
import re
import sys

# Physical-only cells carry no logic and are not counted as placed cells.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")

# Instance names that the layout stages give their own cells, checked in
# order. Everything else came from synthesis.
ADDED = [
    ("taps and row ends", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold buffers", re.compile(r"^(hold\d+|eco_port_hold_buf|eco_hold)")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_)")),
    ("repair", re.compile(r"^(rebuffer|remap|split|load_slew|max_length|max_cap|wire|gate_clone|eco_)")),
]

UNITS = ["bank", "usage", "rename", "copy", "l2", "ctl", "clocks"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def components(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS declares {section.group(1)} entries and {len(found)} were read")
    return found


def unit_of(name):
    name = name.replace("\\", "")
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a DEF by origin, with area")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts, areas, registers = {}, {}, {}
    missing = set()
    for name, master in components(args.def_file):
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        kind = "synthesized"
        for label, pattern in ADDED:
            if pattern.match(name):
                kind = label
                break
        if master.startswith("fakeregfile"):
            kind = "macros"
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + sizes[master]
        unit = unit_of(name)
        if kind == "synthesized" and unit and re.match(r"^(SDF|DFF|ASYNC_DFF|DH|DL)", master):
            registers[unit] = registers.get(unit, 0) + 1
    if missing:
        print(f"FAIL no size for {len(missing)} masters: {' '.join(sorted(missing)[:5])}")
        return 1

    order = ["synthesized"] + [label for label, _ in ADDED] + ["macros"]
    total = sum(counts.get(kind, 0) for kind in order)
    print(f"{'origin':18} {'cells':>8} {'um2':>10}")
    for kind in order:
        print(f"{kind:18} {counts.get(kind, 0):8d} {areas.get(kind, 0.0):10.1f}")
    print(f"{'placed':18} {total:8d} {sum(areas.values()):10.1f}")
    print()
    print("registers by unit (named after synthesis)")
    for unit in UNITS:
        print(f"{unit:18} {registers.get(unit, 0):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
