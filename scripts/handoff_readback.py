#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The kit's layer of the cell and die outlines
OUTLINE_LAYER = (235, 0)


class ReadbackError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise ReadbackError(f"cannot read {path}: {error.strerror}")


def netlist_ports(path, top):
    """Direction and width of each port of the netlist's top module."""
    text = read_text(path)
    body = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise ReadbackError(f"{path} holds no module {top}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", body.group(1), re.M)
    if not ports:
        raise ReadbackError(f"{path}: module {top} declares no ports")
    return [(direction, name, abs(int(msb) - int(lsb)) + 1 if msb else 0, msb, lsb)
            for direction, msb, lsb, name in ports]


def read_def(path):
    """Die outline, cells by master and signal pins of a DEF."""
    die = None
    units = None
    masters = Counter()
    pins = 0
    section = None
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
                    die = tuple(round(number / units, 4) for number in numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section == "PINS" and words[0] == "-" and "POWER" not in words and "GROUND" not in words:
                pins += 1
    if die is None or not masters:
        raise ReadbackError(f"{path} has no DIEAREA or no COMPONENTS")
    return die, masters, pins


def read_figures(path):
    """Lines of a figures file written by handoff_readback.tcl, which must be complete."""
    lines = [line.split() for line in read_text(path).splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise ReadbackError(f"{path} stops before its end line: the timing run did not finish")
    return lines[:-1]


# PREPARE
def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports = netlist_ports(Path(args.views) / f"{args.design}.v", args.design)
    lines = [f"module top ({', '.join(name for _direction, name, *_rest in ports)});"]
    for direction, name, width, msb, lsb in ports:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for _direction, name, *_rest in ports)
    lines += [f"  {args.design} block ({connections});", "endmodule", ""]
    (work / "top.v").write_text("\n".join(lines))

    # The derates of the functional mode, as the views were written with
    # them. The macro's own derates are inside the Liberty view, so the run
    # around that view takes only the general ones.
    sdc = read_text(Path(args.views) / f"{args.design}_func_ss.sdc")
    derates = [line for line in sdc.splitlines() if line.startswith("set_timing_derate")]
    if not derates:
        raise ReadbackError(f"{args.design}_func_ss.sdc sets no derates")
    (work / "derates_flat.tcl").write_text("\n".join(derates) + "\n")
    (work / "derates_model.tcl").write_text("\n".join(line for line in derates if "get_lib_cells" not in line) + "\n")
    print(f"wrote {work}/top.v with {len(ports)} ports, and {len(derates)} derates")


# GDS
def gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(Path(args.views) / f"{args.design}.gds"))
    lines = [f"gds_tops {' '.join(sorted(cell.name for cell in layout.top_cells()))}"]
    top = layout.cell(args.design)
    if top is None:
        raise ReadbackError(f"{args.design}.gds has no cell {args.design}")
    box = top.dbbox()
    lines.append(f"gds_bbox {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")
    outline = layout.find_layer(*OUTLINE_LAYER)
    if outline is not None:
        for shape in top.shapes(outline).each():
            edge = shape.dbbox()
            lines.append(f"gds_outline {edge.left:.4f} {edge.bottom:.4f} {edge.right:.4f} {edge.top:.4f}")
    counts = Counter()
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size()
    for name, count in sorted(counts.items()):
        lines.append(f"gds_cell {name} {count}")
    lines.append("end")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"read {args.design}.gds: {sum(counts.values())} instances of {len(counts)} cells")


# COMPARE
class Judge:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def flow_findings(path):
    """The slacks after the ECO, from the flow's last timing report."""
    for line in read_text(path).splitlines():
        if line.startswith("after:"):
            words = line.split()[1:]
            return {key: float(value) for key, value in zip(words[0::2], words[1::2])}
    raise ReadbackError(f"{path} has no 'after:' line")


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_abstract(judge, args, work, port_bits, die, def_pins):
    lines = read_figures(work / f"model_{args.corners[0]}.txt")
    size = next((tuple(float(value) for value in line[1:3]) for line in lines if line[0] == "lef_size"), None)
    judge.item(size == (die[2] - die[0], die[3] - die[1]), "lef/size",
               f"{size} against the DEF's die {die[2] - die[0]} x {die[3] - die[1]}")
    signal = next((int(line[1]) for line in lines if line[0] == "lef_signal_pins"), None)
    judge.item(signal == port_bits == def_pins, "lef/pins",
               f"{signal} signal pins, {port_bits} port bits in the netlist, {def_pins} in the DEF")
    supplies = {line[2]: int(line[3]) for line in lines if line[0] == "lef_supply"}
    judge.item(sorted(supplies) == ["GROUND", "POWER"] and min(supplies.values()) > 0, "lef/supply",
               ", ".join(f"{kind} {count} shapes" for kind, count in sorted(supplies.items())) or "no supply pins")
    obstructed = {line[1] for line in lines if line[0] == "lef_obstruction"}
    wanted = {f"M{number}" for number in range(1, 8)}
    judge.item(wanted <= obstructed, "lef/obstructions",
               f"on {' '.join(sorted(obstructed))}" +
               (f", none on {' '.join(sorted(wanted - obstructed))}" if wanted - obstructed else ""))


def compare_liberty(judge, args, work, corner, port_bits, inputs):
    """Same corner and the same plain constraints on both sides: each port's
    worst setup and hold slack, and for outputs the clock-to-output by way
    of the slack."""
    model = read_figures(work / f"model_{corner}.txt")
    flat = read_figures(work / f"block_{corner}.txt")
    pins = next((int(line[1]) for line in model if line[0] == "lib_pins"), None)
    judge.item(pins == port_bits, f"lib/{corner}/pins", f"{pins} pins in the Liberty cell, {port_bits} port bits")
    model_slack = {(line[1], line[2]): line[3] for line in model if line[0] == "port"}
    flat_slack = {(line[1], line[2]): line[3] for line in flat if line[0] == "port"}
    figures = {line[0]: line[1] for line in flat if line[0].startswith("spef_")}
    judge.item(figures.get("spef_unannotated_loaded") == "0" and figures.get("spef_partial") == "0",
               f"spef/{corner}/annotated",
               f"{figures.get('spef_unannotated_loaded', '?')} loaded drivers without parasitics, "
               f"{figures.get('spef_partial', '?')} partly annotated, "
               f"{figures.get('spef_unannotated_dangling', '?')} drivers without a load")
    judge.item(set(model_slack) == set(flat_slack) and len(model_slack) == 2 * port_bits, f"lib/{corner}/ports",
               f"{len(model_slack)} port figures around the view, {len(flat_slack)} in the netlist")

    differences = []
    one_sided = []
    for key in sorted(set(model_slack) & set(flat_slack)):
        if (model_slack[key] == "none") != (flat_slack[key] == "none"):
            one_sided.append(key)
        elif model_slack[key] != "none":
            differences.append((abs(float(model_slack[key]) - float(flat_slack[key])), key))
    differences.sort(reverse=True)
    over = [(difference, key) for difference, key in differences if difference > args.tolerance]
    allowed = [(difference, key) for difference, key in over
               if difference <= args.allow.get((bus_name(key[0]), key[1]), 0.0)]
    failing = [entry for entry in over if entry not in allowed]
    text = f"{len(differences)} figures, {len(over)} differ by more than {args.tolerance} ps"
    if allowed:
        text += f", {len(allowed)} of them within their allowance"
    if failing:
        difference, key = failing[0]
        text += (f"; largest not allowed {difference:.2f} ps at {key[0]} {key[1]} "
                 f"(view {model_slack[key]}, netlist {flat_slack[key]})")
    if one_sided:
        text += f"; {len(one_sided)} timed on one side only, first {' '.join(one_sided[0])}"
    judge.item(not failing and not one_sided and bool(differences), f"lib/{corner}/timing", text)
    for difference, key in allowed:
        print(f"  allowed {corner} {key[0]} {key[1]}: view {model_slack[key]}, netlist {flat_slack[key]}, "
              f"{difference:.2f} of {args.allow[(bus_name(key[0]), key[1])]} ps")

    for label, picked in (("setup", "max"), ("hold", "min")):
        slacks = [(float(flat_slack[key]), key) for key in flat_slack
                  if key[1] == picked and flat_slack[key] != "none" and key[0] in inputs]
        if slacks:
            slack, key = min(slacks)
            print(f"  {corner} worst input {label} slack: {key[0]} netlist {slack:.2f}, view {model_slack.get(key)}")
    slacks = [(float(flat_slack[key]), key) for key in flat_slack
              if key[1] == "max" and flat_slack[key] != "none" and key[0] not in inputs]
    if slacks:
        slack, key = min(slacks)
        print(f"  {corner} longest clock-to-output: {key[0]} netlist {args.period - slack:.2f}, "
              f"view {args.period - float(model_slack[key]):.2f}")


def compare_netlist(judge, args, work):
    findings = flow_findings(args.flow_report)
    for corner, name in (("ss", "slow"), ("ff", "fast")):
        mode = {line[0]: line[1] for line in read_figures(work / f"mode_func_{corner}.txt")}
        for kind, figure in (("setup", "worst_setup"), ("hold", "worst_hold")):
            flow = findings.get(f"{name}_{kind}")
            ours = float(mode[figure]) if figure in mode else None
            ok = flow is not None and ours is not None and abs(ours - flow) <= args.flow_tolerance
            judge.item(ok, f"netlist/{corner}/{kind}",
                       f"{ours} ps from the hand-off netlist, SPEF and func SDC, {flow} ps in the flow's report "
                       f"(tolerance {args.flow_tolerance} ps)")
    for mode_name in args.other_modes:
        for corner in ("ss", "ff"):
            mode = {line[0]: line[1] for line in read_figures(work / f"mode_{mode_name}_{corner}.txt")}
            judge.item("worst_setup" in mode and "worst_hold" in mode, f"sdc/{mode_name}/{corner}",
                       f"read with every name matched; worst setup {mode.get('worst_setup')} ps, "
                       f"hold {mode.get('worst_hold')} ps, not compared")


def compare_gds(judge, work, die, masters):
    lines = read_figures(work / "gds.txt")
    outline = [tuple(float(value) for value in line[1:5]) for line in lines if line[0] == "gds_outline"]
    judge.item(outline == [die], "gds/outline", f"{outline} against the DEF's die {die}")
    bbox = next(tuple(float(value) for value in line[1:5]) for line in lines if line[0] == "gds_bbox")
    inside = bbox[0] >= die[0] and bbox[1] >= die[1] and bbox[2] <= die[2] and bbox[3] <= die[3]
    judge.item(inside, "gds/extent", f"shapes span {bbox}")
    cells = {line[1]: int(line[2]) for line in lines if line[0] == "gds_cell"}
    wrong = sorted(master for master in masters if cells.get(master, 0) != masters[master])
    text = (f"{sum(cells.get(master, 0) for master in masters)} instances of the DEF's {len(masters)} masters, "
            f"{sum(masters.values())} components in the DEF")
    if wrong:
        text += f"; {len(wrong)} masters differ, first {wrong[0]} ({cells.get(wrong[0], 0)} against {masters[wrong[0]]})"
    judge.item(not wrong, "gds/cells", text)


def vcd_end(path):
    """Time of the last value change in a VCD."""
    with open(path, "rb") as stream:
        stream.seek(0, 2)
        stream.seek(max(0, stream.tell() - (1 << 20)))
        times = re.findall(rb"^#(\d+)\s*$", stream.read(), re.M)
    if not times:
        raise ReadbackError(f"{path} ends without a time")
    return int(times[-1])


def compare_activity(judge, args, views, work):
    """Both activity files come from one run: same span, and the VCD gives
    every connected pin its activity in the timer."""
    saif = views / "virus" / f"{args.design}_workload.saif"
    header = read_text(saif)[:2000]
    duration = re.search(r"\(DURATION (\d+)\)", header)
    scale = re.search(r"\(TIMESCALE 1 ps\)", header)
    if not duration or not scale:
        raise ReadbackError(f"{saif} has no DURATION in ps")
    end = vcd_end(views / "virus" / f"{args.design}_workload.vcd")
    judge.item(int(duration.group(1)) == end and end > 0, "activity/span",
               f"SAIF {int(duration.group(1)) / 1000:.3f} ns, VCD to {end / 1000:.3f} ns")
    figures = {line[0]: line[1:] for line in read_figures(work / "activity_tt.txt")}
    pins, ports = (int(value) for value in figures["pins_on_nets"])
    annotated = int(figures["vcd_annotated"][0])
    judge.item(annotated == pins + ports, "activity/vcd",
               f"{annotated} pin activities read from the VCD, {pins} cell pins on nets and {ports} ports")
    powers = {line[1]: line[2] for line in read_figures(work / "activity_tt.txt") if line[0] == "power"}
    print(f"  the SAIF gives {figures['saif_annotated'][0]} pin activities in the same timer (ports and macro pins)")
    print("  power at TT from the VCD, mW: " + ", ".join(f"{group} {value}" for group, value in powers.items()))


def compare(args):
    judge = Judge()
    work = Path(args.work)
    views = Path(args.views)
    ports = netlist_ports(views / f"{args.design}.v", args.design)
    port_bits = sum(width or 1 for _direction, _name, width, *_rest in ports)
    die, masters, def_pins = read_def(views / f"{args.design}.def")

    # Each part that can't be read fails on its own, and the others still run.
    sections = [("lef", lambda: compare_abstract(judge, args, work, port_bits, die, def_pins))]
    sections += [(f"lib/{corner}", lambda corner=corner: compare_liberty(judge, args, work, corner, port_bits,
                                                                           input_names(ports)))
                 for corner in args.corners]
    sections += [("netlist", lambda: compare_netlist(judge, args, work)),
                 ("activity", lambda: compare_activity(judge, args, views, work)),
                 ("gds", lambda: compare_gds(judge, work, die, masters))]
    for name, section in sections:
        try:
            section()
        except (ReadbackError, KeyError, ValueError, StopIteration) as error:
            judge.item(False, f"{name}/read", f"{type(error).__name__}: {error}")

    print(f"{judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


def input_names(ports):
    names = set()
    for direction, name, width, msb, lsb in ports:
        if direction != "input":
            continue
        if width:
            low, high = sorted((int(msb), int(lsb)))
            names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them with the layout.")
    parser.add_argument("step", choices=["prepare", "gds", "compare"])
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the readback's own files")
    parser.add_argument("--design", default="prf")
    parser.add_argument("--out", help="gds: figures file to write")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--other-modes", nargs="*", default=["shift"])
    parser.add_argument("--flow-report", help="compare: the flow's last timing report")
    parser.add_argument("--period", type=float, default=1111.0, help="clock period in ps")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps between the view and the netlist")
    parser.add_argument("--flow-tolerance", type=float, default=2.0, help="ps between the netlist and the flow")
    parser.add_argument("--allow", nargs="*", default=[], metavar="PORT:DELAY:PS",
                        help="a wider tolerance for the max or min figures of a port or bus")
    args = parser.parse_args()
    try:
        args.allow = {(port, delay): float(limit) for port, delay, limit in (entry.split(":") for entry in args.allow)}
    except ValueError:
        parser.error("--allow takes PORT:DELAY:PS")
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        if args.step == "gds":
            gds(args)
            return 0
        return compare(args)
    except ReadbackError as error:
        print(f"ERROR {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
