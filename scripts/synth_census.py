#!/usr/bin/env python3
import argparse
import re
import sys

from netlist_tools import Graph, ParseError, base_name, read_liberty, read_netlist


def register_group(name):
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


class Census:
    def __init__(self, module, liberty):
        self.graph = Graph(module, liberty)
        self.cells = module.cells
        self.views = [liberty[cell.master] for cell in self.cells]
        self.groups = []
        self.bit = {}

    def group_bit(self, name):
        if name not in self.bit:
            self.bit[name] = 1 << len(self.groups)
            self.groups.append(name)
        return self.bit[name]

    def names(self, mask):
        return [name for name in self.groups if mask & self.bit[name]]

    def is_register(self, index):
        return self.views[index].sequential

    def outputs(self, index):
        view = self.views[index]
        return [net for pin, net in self.cells[index].pins.items()
                if net is not None and view.directions.get(base_name(pin)) == "output"
                or net is not None and view.directions.get(pin) == "output"]

    def inputs(self, index):
        view = self.views[index]
        found = []
        for pin, net in self.cells[index].pins.items():
            if net is None:
                continue
            direction = view.directions.get(pin) or view.directions.get(base_name(pin))
            if direction == "input":
                found.append((pin, net))
        return found

    # Fan-out: registers and output ports that a cell's value reaches
    def fanout_masks(self):
        graph = self.graph
        masks = [None] * len(self.cells)

        def direct(index):
            mask = 0
            pending = []
            for net in self.outputs(index):
                for load, pin in graph.loads.get(net, []):
                    if load == "port":
                        mask |= self.group_bit(base_name(pin))
                    elif self.is_register(load):
                        if pin in self.views[load].clocks:
                            mask |= self.group_bit("clock of " + register_group(self.cells[load].name))
                        else:
                            mask |= self.group_bit(register_group(self.cells[load].name))
                    else:
                        pending.append(load)
            return mask, pending

        return self.propagate(masks, direct, "fan-out")

    # Fan-in: registers and input ports whose values reach a cell
    def fanin_masks(self):
        graph = self.graph
        masks = [None] * len(self.cells)

        def direct(index):
            mask = 0
            pending = []
            for pin, net in self.inputs(index):
                if net.startswith("const."):
                    mask |= self.group_bit("constant")
                    continue
                if net not in graph.driver:
                    raise ParseError(f"net {net} at {self.cells[index].name}.{pin} has no driver")
                source, source_pin = graph.driver[net]
                if source == "port":
                    if source_pin in ("clk", "rst"):
                        mask |= self.group_bit(source_pin)
                    else:
                        mask |= self.group_bit(base_name(source_pin))
                elif self.is_register(source):
                    mask |= self.group_bit(register_group(self.cells[source].name))
                else:
                    pending.append(source)
            if not self.inputs(index):
                mask |= self.group_bit("constant")
            return mask, pending

        return self.propagate(masks, direct, "fan-in")

    def propagate(self, masks, direct, label):
        state = [0] * len(self.cells)  # 0 new, 1 open, 2 done
        for start in range(len(self.cells)):
            if self.is_register(start) or state[start] == 2:
                continue
            stack = [(start, None)]
            while stack:
                index, partial = stack.pop()
                if partial is None:
                    if state[index] == 2:
                        continue
                    if state[index] == 1:
                        raise ParseError(f"combinational loop through {self.cells[index].name} ({label})")
                    state[index] = 1
                    mask, pending = direct(index)
                    pending = [cell for cell in pending if not self.is_register(cell)]
                    stack.append((index, (mask, pending)))
                    for cell in pending:
                        if state[cell] == 1:
                            raise ParseError(f"combinational loop through {self.cells[cell].name} ({label})")
                        if state[cell] == 0:
                            stack.append((cell, None))
                else:
                    mask, pending = partial
                    for cell in pending:
                        mask |= masks[cell]
                    masks[index] = mask
                    state[index] = 2
        return masks


def label_of(names, limit):
    if len(names) == 1:
        return names[0]
    if len(names) <= limit:
        return "shared by " + " + ".join(names)
    return f"shared by {len(names)} groups: " + " + ".join(names[:limit]) + " + ..."


def table(title, rows, total_cells, total_area, top):
    print(title)
    print(f"  {'cells':>7} {'area um2':>9}  group")
    shown = sorted(rows.items(), key=lambda item: -item[1][0])
    for label, (count, area) in shown[:top]:
        print(f"  {count:7d} {area:9.2f}  {label}")
    rest = shown[top:]
    if rest:
        count = sum(value[0] for _, value in rest)
        area = sum(value[1] for _, value in rest)
        print(f"  {count:7d} {area:9.2f}  {len(rest)} further groups")
    print(f"  {total_cells:7d} {total_area:9.2f}  total")
    print()


def census(module, liberty, views, top, limit, structures):
    work = Census(module, liberty)
    areas = [view.area for view in work.views]
    total_area = sum(areas)
    print(f"== {module.name}: {len(module.cells)} cells, {total_area:.2f} um2")
    print()

    registers = {}
    for index, cell in enumerate(module.cells):
        if work.is_register(index):
            group = "flops " + register_group(cell.name)
            count, area = registers.get(group, (0, 0.0))
            registers[group] = (count + 1, area + areas[index])

    masks = {}
    for view in views:
        masks[view] = work.fanout_masks() if view == "fan-out" else work.fanin_masks()
        rows = dict(registers)
        cones = {}
        for index, mask in enumerate(masks[view]):
            if mask is None:
                continue
            if mask == 0:
                raise ParseError(f"{module.name}: cell {module.cells[index].name} reaches no register or port ({view})")
            names = work.names(mask)
            label = label_of(names, limit)
            count, area = rows.get(label, (0, 0.0))
            rows[label] = (count + 1, area + areas[index])
            for name in names:
                count, area = cones.get(name, (0, 0.0))
                cones[name] = (count + 1, area + areas[index])
        table(f"{view} groups (each cell once)", rows, len(module.cells), total_area, top)
        table(f"{view} cones (a cell in every group it reaches)", cones, len(module.cells), total_area, top)

    if structures and "fan-out" in masks and "fan-in" in masks:
        rules, flop_rules = structures
        rows = {}
        for index, cell in enumerate(module.cells):
            if work.is_register(index):
                group = register_group(cell.name)
                label = next(name for name, pattern in flop_rules if re.match(pattern, group))
                count, area = rows.get(label, (0, 0.0))
                rows[label] = (count + 1, area + areas[index])
        for index in range(len(module.cells)):
            if masks["fan-out"][index] is None:
                continue
            sinks = set(work.names(masks["fan-out"][index]))
            sources = set(work.names(masks["fan-in"][index]))
            label = None
            for name, rule in rules:
                if rule(sinks, sources):
                    label = name
                    break
            if label is None:
                raise ParseError(f"{module.name}: no structure for {module.cells[index].name}, "
                                 f"reaching {' '.join(sorted(sinks))} from {' '.join(sorted(sources))}")
            count, area = rows.get(label, (0, 0.0))
            rows[label] = (count + 1, area + areas[index])
        table("structures (fan-out and fan-in together, first rule that matches)", rows,
              len(module.cells), total_area, 1000)


def main():
    parser = argparse.ArgumentParser(description="Cells of kept modules by the registers and ports they reach")
    parser.add_argument("netlist", help="netlist with the units as modules")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", action="append", default=None)
    parser.add_argument("--view", choices=["fan-out", "fan-in", "both"], default="both")
    parser.add_argument("--top", type=int, default=40, help="rows shown a table")
    parser.add_argument("--names", type=int, default=6, help="groups named in a shared label")
    args = parser.parse_args()

    wanted = args.module or ["prf_copy", "prf_usage"]
    views = ["fan-out", "fan-in"] if args.view == "both" else [args.view]
    try:
        liberty = read_liberty(args.liberty)
        modules = read_netlist(args.netlist, set(wanted))
        for name in wanted:
            if name not in modules:
                raise ParseError(f"{args.netlist}: no module {name}")
            if not modules[name].cells:
                raise ParseError(f"{args.netlist}: module {name} has no cells")
            census(modules[name], liberty, views, args.top, args.names, STRUCTURES.get(name))
    except (ParseError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


# STRUCTURES
# Rules are tried in order on the groups that a cell reaches (sinks) and the
# groups that reach it (sources), so a cell shared by two structures goes to
# the first one listed.
PLANES = {"grant_row", "vacate_row", "release_row"}
RECORD_DATA = {"rec_former_q", "rec_start_q", "rec_end_q", "rec_start_settled_q", "rec_end_settled_q"}
REQUESTS = {"free_name_q", "undo_name_q"}
MOVES = {"move_name_q", "move_before_name_q", "move_slot_q", "move_before_slot_q"}
LANE_DATA = {"held_value_q", "cb_data", "l2_wdata_q", "l2_wdata", "held_error_q", "held_lreg_q",
             "parity_error_q", "rob_parity_error", "parity_event", "parity_lreg", "land_lreg"}
SPILL = {"s1_valid_q", "s1_victim_q", "s1_row_q", "next_lane_q", "spill_name", "spill_req"}
COPY_BACK = {"held_valid_q", "held_read_q", "held_former_q", "held_row_q", "l2_ren", "l2_raddr",
             "head_q", "cb_valid", "cb_name"}
RECORD_STATE = {"rec_valid_q", "rec_pending_q", "rec_start_settled_q", "rec_end_settled_q"}
TAGS = {"rec_start_q", "rec_end_q", "oldest", "rec_start_settled_q", "rec_end_settled_q",
        "rec_valid_q", "rec_pending_q", "rst"}
REQUEST_INPUTS = REQUESTS | MOVES | {"free_valid_q", "free_l2_q", "undo_valid_q", "move_valid_q",
                                     "move_before_valid_q"}

COPY_RULES = [
    ("landing muxes (land_start from rec_start_q[head slot])",
     lambda sinks, sources: sinks <= {"land_start", "land_start_settled"}),
    ("lane data, L2 word and parity",
     lambda sinks, sources: sinks <= LANE_DATA),
    ("record write muxes (rec_*_q from row_*[victim]) and settle updates",
     lambda sinks, sources: sinks <= RECORD_DATA),
    ("undo former mux (rec_former_q[undo slot]) and undo decodes",
     lambda sinks, sources: "rec_former_q" in sources and sources & {"undo_prev_q", "undo_prev_l2_q"}),
    ("grant, drop and release planes (former entry against 48 names)",
     lambda sinks, sources: sinks <= PLANES and "rec_former_q" in sources),
    ("free requests against every former entry (rec_cancelled)",
     lambda sinks, sources: "rec_former_q" in sources and sources & REQUESTS
     and sources <= REQUEST_INPUTS | {"rec_former_q", "rec_valid_q", "rec_pending_q"}),
    ("record range compares against the branch age (rec_dropped, rec_live)",
     lambda sinks, sources: "compare_tag" in sources and sources <= TAGS | {"compare_tag", "compare"}),
    ("record ages and settle compares (tag minus oldest, equal to oldest)",
     lambda sinks, sources: sources & {"rec_start_q", "rec_end_q"} and sources <= TAGS),
    ("release and slot decodes (release_any, slot_release, redirects)",
     lambda sinks, sources: sources & (REQUESTS | MOVES) and sources <= REQUEST_INPUTS),
    ("spill pick and lowest free slot",
     lambda sinks, sources: sinks & SPILL),
    ("copy-back pick and lane state",
     lambda sinks, sources: sinks & COPY_BACK),
    ("record valid and pending update",
     lambda sinks, sources: sinks <= RECORD_STATE | PLANES),
    ("other control", lambda sinks, sources: True),
]

ROW_STATE = {"row[*].valid_q", "row[*].lreg_q", "row[*].written_q", "row[*].overwritten_q",
             "row[*].start_q", "row[*].start_settled_q", "row[*].end_q", "row[*].end_settled_q",
             "row[*].linked_q"}

TAG_INPUTS = {"row[*].start_q", "row[*].end_q", "row[*].start_settled_q", "row[*].end_settled_q",
              "row[*].valid_q", "row[*].linked_q", "oldest", "compare_tag", "compare"}

USAGE_RULES = [
    ("increment decode (8 names a row)",
     lambda sinks, sources: sources <= {"increment_name", "increment_valid"}),
    ("read decode (4 names a row)",
     lambda sinks, sources: sources <= {"read_name", "read_valid"}),
    ("previous decode (4 names a row)",
     lambda sinks, sources: sources <= {"prev_name", "prev_valid"}),
    ("writeback decode (2 names a row)",
     lambda sinks, sources: sources <= {"wb_name", "wb_valid"}),
    ("landing decode (2 names a row)",
     lambda sinks, sources: sources <= {"land_name", "land_valid"}),
    ("dead", lambda sinks, sources: sinks == {"dead"}),
    ("count update (up, down, saturate)",
     lambda sinks, sources: sinks <= {"row[*].count_q", "dead"}),
    ("range compares (start and end age against the branch age)",
     lambda sinks, sources: "compare_tag" in sources and sources <= TAG_INPUTS),
    ("ages and settle compares (tag minus oldest, equal to oldest)",
     lambda sinks, sources: "oldest" in sources and sources & {"row[*].start_q", "row[*].end_q", "land_start"}
     and sources <= TAG_INPUTS | {"land_start", "land_name", "land_valid", "land_start_settled"}),
    ("allocation muxes (alloc_lreg, alloc_epoch by alloc_row)",
     lambda sinks, sources: "alloc_row" in sources and sources <= {"alloc_row", "alloc_lreg", "alloc_epoch",
                                                                    "prev_name", "prev_valid"}),
    ("row next-state muxes",
     lambda sinks, sources: sinks <= ROW_STATE | {"row_cleared"}),
    ("row outputs (flops hold the complement) and the rest", lambda sinks, sources: True),
]

COPY_FLOPS = [
    ("record flops (rec_*_q)", r"rec_"),
    ("lane data flops (held_value_q, l2_wdata_q)", r"(held_value_q|l2_wdata_q)$"),
    ("other flops", r""),
]

USAGE_FLOPS = [("row flops", r"")]

STRUCTURES = {"prf_copy": (COPY_RULES, COPY_FLOPS), "prf_usage": (USAGE_RULES, USAGE_FLOPS)}

if __name__ == "__main__":
    sys.exit(main())
