#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS
# Registers and macros keep the module path of the RTL in their names; the
# rest of the logic is renamed by synthesis and repair, and takes the unit
# of the nearest named cell in the netlist.
UNITS = [
    # key, legend, fill colour
    ("bank", "L1 bank (prf_l1_bank)", 0x3b6fd4),
    ("usage", "usage table (prf_usage)", 0xf0a030),
    ("rename", "rename (prf_rename)", 0x2fa05a),
    ("copy", "copy engine (prf_copy)", 0x9a4fc8),
    ("l2", "L2 (prf_l2)", 0xd04040),
    ("control", "control (prf_ctl, prf_clocks)", 0x20a8b0),
    ("clock", "clock tree", 0x404040),
    ("other", "not traced to a unit", 0xc8c8c8),
]
MACRO_UNITS = {"l2": ("L2 macros", 0xe89090), "rename": ("checkpoint macros", 0x8cd0a0)}
PREFIXES = {"bank": "bank", "usage": "usage", "rename": "rename", "copy": "copy", "l2": "l2",
            "ctl": "control", "clocks": "control"}
CLOCK_CELL = re.compile(r"^(clkbuf_|clock_|CTS_)")
SKIPPED = re.compile(r"^(FILLER|ECO_FILLER|TAP|PHY_)")
CLOCK_PINS = {"CLK", "GCLK", "rclk", "wclk"}
# Nets this wide are clock, reset, scan enable or select trees, which would
# join every unit to every other.
WIDE_NET = 40

PIN_COLOUR = 0x000000


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    """Size of every cell, and the names of the blocks among them."""
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and words[1].rstrip(";") == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_def(path):
    """Die, placed cells, signal pins and the pins of each signal net."""
    die = None
    units = 1000
    cells = {}
    pins = []
    nets = []
    section = None
    statement = []
    reading = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(number / units for number in numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # Only the connections are read; the wiring starts at the
                # first plus.
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    reading = True
                    words = words[2:]
                if reading:
                    for end in ("+", ";"):
                        if end in words:
                            words = words[:words.index(end)]
                            reading = False
                    net.extend((unescape(words[index + 1]), words[index + 2]) for index in range(len(words) - 3)
                               if words[index] == "(" and words[index + 3] == ")" and words[index + 1] != "PIN")
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                if "+ USE POWER" in text or "+ USE GROUND" in text:
                    continue
                name = re.match(r"- (\S+)", text).group(1)
                rect = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if rect and place:
                    x, y = int(place.group(1)) / units, int(place.group(2)) / units
                    pins.append((name, x, y))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, cells, pins, nets


def assign_units(cells, nets, macros):
    """Unit of each cell: by name where it carries one, else by the nearest named cell."""
    unit = {}
    for name, (master, *_rest) in cells.items():
        if SKIPPED.match(name):
            continue
        if CLOCK_CELL.match(name):
            unit[name] = "clock"
            continue
        prefix = re.split(r"[.\[]", name, maxsplit=1)[0]
        if prefix in PREFIXES:
            unit[name] = PREFIXES[prefix]

    neighbours = defaultdict(list)
    for net in nets:
        if len(net) > WIDE_NET or any(pin in CLOCK_PINS for _inst, pin in net):
            continue
        members = [inst for inst, _pin in net if inst in cells and inst not in macros]
        for inst in members:
            neighbours[inst].extend(other for other in members if other != inst)

    # Breadth first from every named cell at once; a cell reached in the
    # same step from several units takes the one reached most often.
    frontier = sorted(name for name, key in unit.items() if key != "clock")
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in unit and not SKIPPED.match(other):
                    votes[other][unit[name]] += 1
        for other, counter in votes.items():
            unit[other] = counter.most_common(1)[0][0]
        frontier = sorted(votes)
    for name in cells:
        if not SKIPPED.match(name) and name not in unit:
            unit[name] = "other"
    return unit


def footprint(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def pin_edge(die, x, y):
    x0, y0, x1, y1 = die
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF with each unit in its own colour.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every cell and macro")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--title", default="prf", help="first words of the caption")
    parser.add_argument("--def-name", help="the DEF as the caption names it, such as its path in the build (default: the path given)")
    parser.add_argument("--commit", help="the commit that built the DEF, named in the caption")
    parser.add_argument("--counts", help="write the cells of each unit to this file")
    parser.add_argument("--mark", nargs="+", default=[], help="name patterns of cells to ring, such as an ECO's new cells")
    parser.add_argument("--mark-label", default="marked cells", help="legend text of the ringed cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    die, cells, pins, nets = read_def(args.def_file)
    missing = sorted({master for master, *_rest in cells.values() if master not in sizes})
    if missing:
        print(f"ERROR no LEF size for {' '.join(missing[:10])}")
        return 1
    macros = {name for name, (master, *_rest) in cells.items() if master in blocks}
    unit = assign_units(cells, nets, macros)
    strays = sorted(name for name in macros if unit[name] not in MACRO_UNITS)
    if strays:
        print(f"ERROR macros outside the L2 and rename units: {' '.join(strays)}")
        return 1

    # LAYOUT
    # One layer a unit and one for macros of each unit, drawn in that order,
    # then the outline, the pins and the legend.
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}
    styles = []

    def layer(key, fill, frame, width=1, dither=0, transparent=False):
        layers[key] = layout.layer(len(layers) + 1, 0)
        styles.append((len(layers), fill, frame, width, dither, transparent))
        return layers[key]

    for key, _legend, colour in UNITS:
        layer(key, colour, colour)
    for key, (_legend, colour) in MACRO_UNITS.items():
        layer(f"macro_{key}", colour, 0x000000, width=2)
    layer("die", 0xffffff, 0x000000, width=2, dither=1)
    layer("pins", PIN_COLOUR, PIN_COLOUR)
    layer("text", 0x000000, 0x000000)
    layer("mark", 0xff0000, 0xff0000, width=3, dither=1, transparent=True)

    counts = Counter()
    for name, (master, x, y, orient) in cells.items():
        if SKIPPED.match(name):
            continue
        box = footprint(sizes, master, x, y, orient)
        key = f"macro_{unit[name]}" if name in macros else unit[name]
        top.shapes(layers[key]).insert(box)
        counts[key] += 1

    x0, y0, x1, y1 = die
    top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))

    # MARKED CELLS
    # A ring several microns across round each, since a cell is a few
    # pixels wide at the picture's scale.
    marked = sorted(name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark))
    if args.mark and not marked:
        print(f"ERROR no cell matches {' '.join(args.mark)}")
        return 1
    ring = 3.0
    for name in marked:
        box = footprint(sizes, *cells[name])
        top.shapes(layers["mark"]).insert(db.DBox(box.left - ring, box.bottom - ring, box.right + ring, box.top + ring))

    # Each pin is a tick outside its edge, long enough to show at the
    # picture's scale, where the pin itself is smaller than a pixel.
    scale = (x1 - x0) / args.width
    tick = 6 * scale
    thick = 1.2 * scale
    edge_pins = defaultdict(list)
    for name, x, y in pins:
        edge = pin_edge(die, x, y)
        edge_pins[edge].append(name)
        if edge == "N":
            box = db.DBox(x - thick / 2, y1, x + thick / 2, y1 + tick)
        elif edge == "S":
            box = db.DBox(x - thick / 2, y0 - tick, x + thick / 2, y0)
        elif edge == "W":
            box = db.DBox(x0 - tick, y - thick / 2, x0, y + thick / 2)
        else:
            box = db.DBox(x1, y - thick / 2, x1 + tick, y + thick / 2)
        top.shapes(layers["pins"]).insert(box)

    # TEXT
    generator = db.TextGenerator.default_generator()
    text_height = 10 * scale

    def text(string, x, y, height=text_height, rotate=False):
        region = generator.text(string, layout.dbu, height / generator.dheight())
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        region.move(round(x / layout.dbu) - box.left, round(y / layout.dbu) - box.bottom)
        top.shapes(layers["text"]).insert(region)
        return region.bbox().to_dtype(layout.dbu)

    def pin_groups(edge):
        prefixes = Counter(re.match(r"[a-z]*", name).group(0) or name for name in edge_pins[edge])
        return f"{len(edge_pins[edge])} pins ({', '.join(prefix for prefix, _count in prefixes.most_common())})"

    gap = 4 * scale
    with open(args.def_file, "rb") as stream:
        checksum = hashlib.file_digest(stream, "sha256").hexdigest()[:8]
    source = args.def_name or args.def_file
    if args.commit:
        source += f" of {args.commit}"
    text(f"{args.title} ({source}, sha256 {checksum}), {x1 - x0:.2f} x {y1 - y0:.2f} um; "
         "signal wiring, supply mesh and fill not drawn",
         x0, y1 + tick + 3 * gap + text_height)
    text(f"north: {pin_groups('N')}", x0, y1 + tick + gap)
    label = text(f"south: {pin_groups('S')}", x0, y0 - tick - gap - text_height)
    text(f"west: {pin_groups('W')}", x0 - tick - gap - text_height, y0, rotate=True)
    text(f"east: {pin_groups('E')}", x1 + tick + gap, y0, rotate=True)

    # LEGEND
    # Swatches in rows of four under the strip, with the count of cells.
    legend = [(key, legend_text, colour) for key, legend_text, colour in UNITS if counts[key]]
    legend += [(f"macro_{key}", text_label, colour) for key, (text_label, colour) in MACRO_UNITS.items()]
    row_height = 16 * scale
    column_width = (x1 - x0) / 4
    top_y = label.bottom - 2 * gap
    for index, (key, legend_text, _colour) in enumerate(legend):
        column, row = index % 4, index // 4
        left = x0 + column * column_width
        bottom = top_y - (row + 1) * row_height
        top.shapes(layers[key]).insert(db.DBox(left, bottom, left + text_height * 1.6, bottom + text_height))
        what = "macros" if key.startswith("macro_") else "cells"
        text(f"{legend_text}: {counts[key]} {what}", left + text_height * 2.2, bottom)
    rows = (len(legend) + 3) // 4
    if marked:
        bottom = top_y - (rows + 1) * row_height
        top.shapes(layers["mark"]).insert(db.DBox(x0, bottom, x0 + text_height * 1.6, bottom + text_height))
        # Past a few cells the legend names the patterns, not every cell
        names = marked if len(marked) <= 8 else args.mark
        text(f"{args.mark_label}: {len(marked)} ({', '.join(names)})", x0 + text_height * 2.2, bottom)
        rows += 1
    text("cells without a module path in their name are given the unit of the nearest named cell in the netlist",
         x0, top_y - rows * row_height - row_height)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, width, dither, transparent in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = dither
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = top.dbbox().enlarged(8 * scale, 8 * scale)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, frame, False)

    total = sum(counts[key] for key, _legend, _colour in UNITS)
    traced = total - counts["other"]
    print(f"wrote {args.output}: {args.width} x {height} pixels, {total} cells, {traced} with a unit, "
          f"{len(macros)} macros, {len(pins)} pins")
    if args.counts:
        with open(args.counts, "w") as stream:
            for key, legend_text, _colour in UNITS:
                stream.write(f"{key}\t{counts[key]}\t{legend_text}\n")
            for key, (legend_text, _colour) in MACRO_UNITS.items():
                stream.write(f"macro_{key}\t{counts['macro_' + key]}\t{legend_text}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
