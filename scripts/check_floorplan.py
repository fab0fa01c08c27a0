#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 1.0     # points of the start utilization
ASPECT_TOLERANCE = 0.005        # share of the 4:1 ratio
CHAIN_TOLERANCE = 0.05          # share of the mean chain length
MACROS = 10
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]


# SETTINGS
def read_settings(path, settings=None):
    values = dict(os.environ)
    values.setdefault("FLOW_HOME", "/opt/orfs/flow")
    settings = {} if settings is None else settings
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line.startswith("include "):
            read_settings(line.split()[1], settings)
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*)$", line)
        if not match or "$(foreach" in line:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), values.get(m.group(1), "")), value)
        settings[name] = " ".join(value.split())
    return settings


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                masters[name]["pins"].append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def def_sections(path):
    sections = {}
    header = []
    current = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS"):
                current = words[0]
                body = []
            else:
                header.append(line)
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            sections[current] = " ".join(body)
            current = None
        else:
            body.append(line.strip())
    return header, sections


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip().startswith("-")]


class Design:
    def __init__(self, path):
        header, sections = def_sections(path)
        self.units = 1000.0
        self.rows = []
        for line in header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                self.rows.append(words)
        self.components = {}
        for text in statements(sections.get("COMPONENTS", "")):
            words = text.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            self.components[words[1]] = {
                "master": words[2],
                "at": (float(place.group(2)), float(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for text in statements(sections.get("PINS", "")):
            words = text.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            self.pins[words[1]] = (float(place.group(2)), float(place.group(3))) if place else None
        self.nets = {}
        self.routed_layers = set()
        for text in statements(sections.get("NETS", "")):
            name = text.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))

    def um(self, value):
        return value / self.units

    def core(self, masters):
        boxes = []
        for words in self.rows:
            site = words[2]
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11])
            height = self.units * masters[site]["size"][1]
            boxes.append((x, y, x + count_x * step_x, y + count_y * height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and ";" not in words:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sites[name] = {"size": (float(words[1]), float(words[3]))}
                name = None
    return sites


# CHECK
class Report:
    def __init__(self, pending=None):
        self.failed = []
        self.passed = 0
        self.pending = pending or {}
        self.open = []

    def check(self, item, good, message):
        if good:
            self.passed += 1
            print(f"PASS {item} {message}")
        elif item in self.pending:
            self.open.append(item)
            print(f"OPEN {item} {message} (pending: {self.pending[item]})")
        else:
            self.failed.append(item)
            print(f"FAIL {item} {message}")

    def stale(self):
        for item in sorted(set(self.pending) - set(self.open)):
            self.failed.append(f"pending/{item}")
            print(f"FAIL pending/{item} the pending row names an item that does not fail")

    def note(self, item, message):
        print(f"note {item} {message}")


# Rows "floorplan:ITEM reason" of the pending list stand for misses that are
# known and reported; every other row belongs to the sign-off command.
def read_pending(path):
    pending = {}
    if path is None:
        return pending
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0].startswith("floorplan:"):
            pending[words[0].split(":", 1)[1]] = words[1].strip() if len(words) > 1 else ""
    return pending


def placed_box(design, masters, name):
    component = design.components[name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width * design.units, y + height * design.units)


def pin_edge_after(master, orient):
    width, _ = master["size"]
    xs = [(r[0] + r[2]) / 2 for p in master["pins"] if p["use"] == "SIGNAL" for r in p["rects"]]
    west = sum(xs) / len(xs) < width / 2
    if orient in ("N", "FS"):
        return "west" if west else "east"
    if orient in ("S", "FN"):
        return "east" if west else "west"
    return "north or south"


def edge_of(design, location):
    x, y = location
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def zones(settings, core):
    x0, _, x1, _ = core
    length = x1 - x0
    control_x1 = x0 + round(length * float(settings["ZONE_CONTROL"]))
    columns = int(settings["L1_BITS"]) + int(settings["BANK_CENTER_COLUMNS"])
    column = round(length * float(settings["ZONE_BANK"])) // columns
    bank_x1 = control_x1 + columns * column
    return {"control": (x0, control_x1), "bank": (control_x1, bank_x1), "bus": (bank_x1, x1)}, column


def bit_column(settings, bit):
    half = int(settings["L1_BITS"]) // 2
    return bit if bit < half else bit + int(settings["BANK_CENTER_COLUMNS"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--pending", help="pending list whose floorplan rows are known misses")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_paths = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["MACRO_LEF"].split()
    masters = read_lef(lef_paths)
    masters.update(read_sites([settings["TECH_LEF"]] + settings["SC_LEF"].split()))
    start = Design(args.start)
    design = Design(args.placed)
    report = Report(read_pending(args.pending))
    um = design.um

    def is_tap(master):
        return "WELLTAP" in masters.get(master, {}).get("class", "")

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    macro_master = settings["MACRO_MASTER"]

    # START UTILIZATION
    core = start.core(masters)
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    used = sum(area(c["master"]) for c in start.components.values() if not is_tap(c["master"]))
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.check("utilization/start", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of the core, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # OUTLINE
    x0, y0, x1, y1 = design.die
    ratio = (x1 - x0) / (y1 - y0)
    aspect = float(settings["DIE_ASPECT"])
    report.check("outline/aspect", abs(ratio / aspect - 1.0) <= ASPECT_TOLERANCE,
                 f"die {um(x1 - x0):.3f} x {um(y1 - y0):.3f} um, {ratio:.3f}:1, target {aspect:.0f}:1")
    report.check("outline/fixed", design.die == start.die, "die unchanged since the floorplan")

    # PINS BY EDGE
    wrong = []
    for name, location in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        expected = [edge for edge in ("north", "south", "east", "west")
                    if any(fnmatch.fnmatchcase(name, p) for p in settings[f"PINS_{edge.upper()}"].split())]
        if location is None:
            wrong.append(f"{name} unplaced")
        elif len(expected) != 1:
            wrong.append(f"{name} matches {len(expected)} edges")
        elif edge_of(design, location) != expected[0]:
            wrong.append(f"{name} on the {edge_of(design, location)} edge, not {expected[0]}")
    report.check("pins/edges", not wrong, "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else "")
                 if wrong else f"{len(design.pins)} pins on their edges")

    core = design.core(masters)
    zone, column = zones(settings, core)
    off_column = []
    for name, location in design.pins.items():
        match = re.match(r"(exe_opd_data|exe_wb_data)\[(\d+)\]$", name)
        if match and location is not None:
            bit = int(match.group(2)) % int(settings["L1_BITS"])
            left = zone["bank"][0] + bit_column(settings, bit) * column
            if not left <= location[0] <= left + column:
                off_column.append(name)
    report.check("pins/bit_columns", not off_column,
                 f"{len(off_column)} data pins off their bit column {off_column[:4]}" if off_column
                 else "operand and writeback bits over their bank columns")

    # MACROS
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * design.units
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * design.units
    macros = {n: c for n, c in design.components.items() if c["master"] == macro_master}
    report.check("macros/count", len(macros) == MACROS, f"{len(macros)} {macro_master}")
    for name, component in sorted(macros.items()):
        box = placed_box(design, masters, name)
        facing = pin_edge_after(masters[macro_master], component["orient"])
        report.check(f"macros/{name}/orientation", facing == "east",
                     f"{component['orient']}, pin edge faces {facing}, the logic lies east")
        inside = zone["control"][0] <= box[0] and box[2] <= zone["control"][1] and core[1] <= box[1] and box[3] <= core[3]
        report.check(f"macros/{name}/zone", inside,
                     f"at {um(box[0]):.3f} {um(box[1]):.3f} um, control zone {um(zone['control'][0]):.3f} to {um(zone['control'][1]):.3f}")

    # KEEP-OUTS
    intruders = []
    rows_inside = 0
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
             for b in (placed_box(design, masters, n) for n in macros)]
    for name, component in design.components.items():
        if component["master"] == macro_master or component["at"] is None:
            continue
        box = placed_box(design, masters, name)
        for halo in halos:
            if box[0] < halo[2] and halo[0] < box[2] and box[1] < halo[3] and halo[1] < box[3]:
                intruders.append(name)
    row_height = masters[design.rows[0][2]]["size"][1] * design.units
    for words in design.rows:
        x, y = float(words[3]), float(words[4])
        x_end, y_end = x + int(words[7]) * float(words[11]), y + row_height
        if any(x < h[2] and h[0] < x_end and y < h[3] and h[1] < y_end for h in halos):
            rows_inside += 1
    report.check("keepouts/cells", not intruders,
                 f"{len(intruders)} cells inside macro halos {intruders[:4]}" if intruders
                 else f"no cell within {um(halo_x):.2f} x {um(halo_y):.2f} um of a macro")
    report.check("keepouts/rows", rows_inside == 0, f"{rows_inside} rows reach into macro halos")

    # SCAN CHAINS
    flops = {n for n, c in design.components.items() if re.match(r"(SDF|DFF)", c["master"])}
    scan_flops = {n for n in flops if design.components[n]["master"].startswith("SDFH")}
    synchronizers = {n for n in flops if design.components[n]["master"].startswith("DFFASRHQN")}
    plain = flops - scan_flops - synchronizers
    report.check("scan/swapped", not plain,
                 f"{len(plain)} flops without scan {sorted(plain)[:4]}" if plain
                 else f"{len(scan_flops)} scan flops, {len(synchronizers)} synchronizer flops kept out")

    loads = defaultdict(list)
    driver_net = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            loads[net].append((instance, pin))
            driver_net[(instance, pin)] = net

    # Repairs may put buffers or inverters, of any kind, between two flops
    # of a chain: cells whose only signal pins are A and Y.
    def passes(master):
        pins = {p["name"] for p in masters.get(master, {}).get("pins", []) if p["use"] == "SIGNAL"}
        return pins == {"A", "Y"}

    def follow(net, seen):
        found = []
        for instance, pin in loads[net]:
            master = design.components.get(instance, {}).get("master", "")
            if instance == "PIN" or pin == "SI":
                found.append((instance, pin))
            elif pin == "A" and passes(master) and instance not in seen:
                seen.add(instance)
                output = driver_net.get((instance, "Y"))
                if output:
                    found += follow(output, seen)
        return found

    chains = int(settings["SCAN_CHAINS"])
    lengths = []
    in_chain = set()
    broken = []
    for index in range(chains):
        net = driver_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        end = None
        while net:
            targets = follow(net, set())
            scan_inputs = [t for t in targets if t[1] == "SI"]
            outputs = [t for t in targets if t[0] == "PIN" and t[1].startswith("scan_out")]
            if outputs and not scan_inputs:
                end = outputs[0][1]
                break
            if len(scan_inputs) != 1 or scan_inputs[0][0] in in_chain:
                broken.append(f"chain {index} forks or loops after {length} flops")
                break
            flop = scan_inputs[0][0]
            in_chain.add(flop)
            length += 1
            net = driver_net.get((flop, "QN"))
        if net is None:
            broken.append(f"chain {index} ends after {length} flops without a scan output")
        elif end != f"scan_out[{index}]" and not any(b.startswith(f"chain {index} ") for b in broken):
            broken.append(f"chain {index} ends at {end}")
        lengths.append(length)
    report.check("scan/chains", not broken, "; ".join(broken[:6]) if broken else f"{chains} chains traced")
    missing = scan_flops - in_chain
    report.check("scan/coverage", not missing,
                 f"{len(missing)} scan flops in no chain {sorted(missing)[:4]}" if missing
                 else "every scan flop is in one chain")
    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = max(abs(n - mean) for n in lengths) / mean if mean else 1.0
    report.check("scan/balance", spread <= CHAIN_TOLERANCE,
                 f"lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, target within {100 * CHAIN_TOLERANCE:.0f}%")

    # ROUTING LAYERS
    layers = {key: settings.get(key, "") for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER")}
    outside = {k: v for k, v in layers.items() if v not in SIGNAL_LAYERS}
    report.check("layers/settings", not outside,
                 f"{outside} outside M1 to M7" if outside else
                 f"signals {layers['MIN_ROUTING_LAYER']} to {layers['MAX_ROUTING_LAYER']}")
    above = sorted(design.routed_layers - set(SIGNAL_LAYERS))
    report.check("layers/wires", not above, f"signal wires on {above}" if above else "no signal wire above M7")

    # ZONE DENSITY
    for zone_name, (zx0, zx1) in zone.items():
        free = um(zx1 - zx0) * um(core[3] - core[1])
        cells = 0.0
        for name, component in design.components.items():
            if component["at"] is None:
                continue
            center = component["at"][0] + masters[component["master"]]["size"][0] * design.units / 2
            if zx0 <= center < zx1:
                if component["master"] == macro_master:
                    box = placed_box(design, masters, name)
                    free -= um(box[2] - box[0] + 2 * halo_x) * um(box[3] - box[1] + halo_y)
                elif not is_tap(component["master"]):
                    cells += area(component["master"])
        report.note(f"density/{zone_name}", f"{100 * cells / free:.1f}% of the free rows, {cells:.0f} um2 of cells")

    sliced = 0
    storage = 0
    for name, component in design.components.items():
        match = re.search(r"column\\?\[(\d+)\\?\]\.row\\?\[\d+\\?\]\.value_q", name)
        if match and component["at"] is not None:
            storage += 1
            left = zone["bank"][0] + (bit_column(settings, int(match.group(1))) - 1) * column
            if left <= component["at"][0] <= left + 3 * column:
                sliced += 1
    if storage:
        report.note("bank/slices", f"{sliced} of {storage} storage flops within one column of their bit")

    report.stale()
    print(f"{report.passed} passed, {len(report.open)} open, {len(report.failed)} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
