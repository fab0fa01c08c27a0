#!/usr/bin/env python3
"""Find the netlist changes of a release's ECO by simulating two netlists.

The old netlist is the routed netlist of the release that the ECO changes
(1.2 for 1.3, 1.3 for 1.4), the new one the next release's RTL synthesized.
Registers keep their names in both, or are renamed by the mend's table, so
the script gives
every register, macro output and input port the same random values in both,
evaluates the logic between them bit-parallel from the cells' Liberty
functions, and compares the next state of every register.

Each change is one input pin of one cell in the old netlist. For a register
whose next state differs, it tries every input pin in the register's fan-in
cone, with the pin held at a constant (a tie) or moved to a named new signal
(a rewire), and keeps the pins with which the register, and every other
register that the cell reaches, then agrees with the new netlist on every
vector. It writes the changes as a table for the ECO stage. The table is a
finding on random vectors; equivalence of the changed netlist is proved
afterwards.
"""
import argparse
import collections
import gzip
import random
import re
import sys

# CHANGES SOUGHT
# For each release, the registers whose next state its mends change, and
# what may stand in for a pin: a constant, or a new signal given by registers
# of both netlists. Renamed registers take their old name's values.
MENDS = {
    "1.3": {
        "ties": ["copy.rec_start_settled_q["],
        "rewires": {
            "core_rst_ctl": ["ctl.rdata_q[", "ctl.rresp_q[", "ctl.bresp_q["],
            "write_clear": ["ctl.clear_toggle["],
        },
        "new": {"ctl.core_rst_meta", "ctl.core_rst_ctl"},
        "renamed": {},
    },
    "1.4": {
        "ties": ["ctl.copyback_count[", "ctl.parity_count[", "ctl.log_"],
        "rewires": {
            "core_clear": ["ctl.spill_count[", "ctl.copyback_count[", "ctl.parity_count[", "ctl.log_valid",
                           "ctl.log_overflow", "ctl.log_former[", "ctl.log_lreg[", "ctl.log_slot["],
            "aw_load": ["ctl.awaddr_q["],
            "aw_free": ["ctl.awaddr_q["],
            "w_load": ["ctl.wdata_q["],
            "w_free": ["ctl.wdata_q["],
            "ar_load": ["ctl.araddr_q["],
            "ar_free": ["ctl.araddr_q["],
        },
        "new": {"ctl.core_rst_clk_sync.first_q", "ctl.core_rst_clk_sync.second_q"},
        "renamed": {"ctl.core_rst_ctl_sync.first_q": "ctl.core_rst_meta",
                    "ctl.core_rst_ctl_sync.second_q": "ctl.core_rst_ctl"},
    },
}
RENAMED = {}
ADDRESSES = [0x000, 0x004, 0x008, 0x010, 0x014, 0x018, 0x01C]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile|fakeram)")
NOT_NEXT_STATE = {"CLK", "clk", "rclk", "wclk", "SE", "SI", "SETN", "RESETN"}


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for k, m in enumerate(starts):
            body = text[m.end(): starts[k + 1].start() if k + 1 < len(starts) else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"p['\1']", expression).strip()
                    outputs[pin.group(1)] = compile(expression, m.group(1), "eval")
            functions.setdefault(cell_base(m.group(1)), outputs)
    return functions


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = m.group(1), m.group(2).lstrip("\\"), m.group(3)
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {p: n.strip() for p, n in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
            base = cell_base(master)
            sequential = bool(SEQUENTIAL.match(base)) or base not in functions
            if sequential:
                outputs = {p for p in pins if p in ("Q", "QN", "GCLK") or p.endswith("_out")}
            else:
                outputs = set(functions[base])
            self.cells[name] = (master, base, pins, sequential, outputs)
            for pin, net in pins.items():
                for bit in bus(net):
                    if pin in outputs:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.order = self.sort()
        self.position = {name: k for k, name in enumerate(self.order)}

    def sort(self):
        logic = [n for n, c in self.cells.items() if not c[3]]
        users = collections.defaultdict(list)
        waiting = {}
        for name in logic:
            master, base, pins, sequential, outputs = self.cells[name]
            before = {self.driver[n][0] for p, n in pins.items()
                      if p not in outputs and n in self.driver and not self.cells[self.driver[n][0]][3]}
            waiting[name] = len(before)
            for other in before:
                users[other].append(name)
        ready = [n for n in logic if waiting[n] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            sys.exit(f"eco_find: a loop through {len(logic) - len(order)} cells")
        return order

    def evaluate(self, name, get, mask, held=None):
        master, base, pins, sequential, outputs = self.cells[name]
        p = {}
        for pin, net in pins.items():
            if pin not in outputs:
                value = held.get((name, pin)) if held else None
                p[pin] = get(net) if value is None else value
        scope = {"p": p}
        return {pins[o]: eval(f, scope) & mask for o, f in self.functions[base].items() if o in pins}

    def register_inputs(self):
        """(register, pin, bit) -> net, for every next-state input"""
        inputs = {}
        for name, (master, base, pins, sequential, outputs) in self.cells.items():
            if not sequential:
                continue
            for pin, net in pins.items():
                if pin in outputs or pin in NOT_NEXT_STATE:
                    continue
                bits = bus(net)
                for k, bit in enumerate(bits):
                    inputs[(register(name), pin, len(bits) - 1 - k)] = bit
        return inputs


def bus(net):
    net = net.strip()
    if net.startswith("{"):
        return [b.strip() for b in net.strip("{}").split(",")]
    return [net]


def register(name):
    name = name.split("$")[0]
    return RENAMED.get(name, name)


class Vectors:
    """The same random value for each register, macro output and port in both netlists"""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}
        pick = random.Random(seed + 1)
        self.addresses = [pick.choice(ADDRESSES + [pick.getrandbits(12)]) for _ in range(width)]

    def state(self, name):
        if name not in self.values:
            address = re.match(r"ctl\.(ar|aw)addr_q\[(\d+)\]$", name)
            if address:
                bit = int(address.group(2))
                self.values[name] = sum(((a >> bit) & 1) << k for k, a in enumerate(self.addresses))
            else:
                self.values[name] = self.random.getrandbits(self.width)
        return self.values[name]

    def sources(self, netlist):
        values = {"1'b0": 0, "1'b1": self.mask}
        for name, (master, base, pins, sequential, outputs) in netlist.cells.items():
            if not sequential:
                continue
            for pin in outputs:
                bits = bus(pins[pin])
                for k, bit in enumerate(bits):
                    if pin == "Q":
                        values[bit] = self.state(register(name))
                    elif pin == "QN":
                        values[bit] = ~self.state(register(name)) & self.mask
                    else:
                        values[bit] = self.state(f"{name}/{pin}[{len(bits) - 1 - k}]")
        for net in set(netlist.loads) | set(netlist.driver):
            if net not in values and net not in netlist.driver:
                values[net] = self.state(f"port {net}")
        return values

    def simulate(self, netlist):
        values = self.sources(netlist)
        for name in netlist.order:
            values.update(netlist.evaluate(name, values.__getitem__, self.mask))
        return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mend", required=True, choices=sorted(MENDS), help="release whose changes are sought")
    parser.add_argument("--old", required=True, help="netlist that the ECO changes")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=8, help="levels of logic searched in front of a register")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    mend = MENDS[args.mend]
    RENAMED.update(mend["renamed"])
    functions = read_functions(args.liberty)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    vectors = Vectors(args.vectors, args.seed)
    mask = vectors.mask
    old_values = vectors.simulate(old)
    new_values = vectors.simulate(new)
    old_inputs = old.register_inputs()
    new_inputs = new.register_inputs()
    by_net = collections.defaultdict(list)
    for key, net in old_inputs.items():
        by_net[net].append(key)

    # NEW SIGNALS
    state = vectors.state
    test_mode = state("port test_mode")
    core_rst = ~state("clocks.core_sync.second_q") & ~test_mode & mask
    ctl_rst = ~state("clocks.ctl_sync.second_q") & ~test_mode & mask
    if args.mend == "1.3":
        signals = {
            "core_rst_ctl": (core_rst, state("ctl.core_rst_ctl")),
            "write_clear": (state("ctl.aw_held") & state("ctl.w_held") & ~ctl_rst & mask,
                            state("ctl.aw_held") & state("ctl.w_held") & ~state("ctl.core_rst_ctl") & mask),
        }
    else:
        # A channel's load enable is its valid and its ready without the
        # control reset; either may stand in, where the netlist forms the
        # enable from the ready output.
        write_free = ~state("ctl.bvalid_q") & mask
        aw_free = ~state("ctl.aw_held") & write_free
        w_free = ~state("ctl.w_held") & write_free
        ar_free = ~state("ctl.ar_held") & ~state("ctl.rvalid_q") & mask
        signals = {"core_clear": (core_rst, core_rst & state("ctl.core_rst_clk_sync.second_q"))}
        for channel, free in (("aw", aw_free), ("w", w_free), ("ar", ar_free)):
            load = state(f"port axi_{channel}valid") & free
            signals[f"{channel}_load"] = (load & ~ctl_rst & mask, load)
            signals[f"{channel}_free"] = (free & ~ctl_rst & mask, free)

    def agrees(key, get):
        return get(old_inputs[key]) == new_values[new_inputs[key]]

    def fan_in(net):
        found = {}
        stack = [(net, 0)]
        while stack:
            net, depth = stack.pop()
            driver = old.driver.get(net)
            if not driver or old.cells[driver[0]][3]:
                continue
            name = driver[0]
            if name in found and found[name] <= depth:
                continue
            found[name] = depth
            if depth < args.depth:
                master, base, pins, sequential, outputs = old.cells[name]
                stack.extend((n, depth + 1) for p, n in pins.items() if p not in outputs)
        return sorted(found, key=lambda n: (found[n], n))

    def fan_out(name):
        cells = set()
        reached = set()
        stack = [name]
        while stack:
            cell = stack.pop()
            if cell in cells:
                continue
            cells.add(cell)
            master, base, pins, sequential, outputs = old.cells[cell]
            for pin in outputs:
                net = pins[pin]
                reached.update(by_net.get(net, []))
                stack.extend(c for c, p in old.loads.get(net, []) if not old.cells[c][3])
        return sorted(cells, key=old.position.get), reached

    # Pins changed so far for registers that need more than one change; the
    # old netlist's values are simulated again with them after each one.
    given = {}

    def resimulate():
        values = vectors.sources(old)
        for name in old.order:
            values.update(old.evaluate(name, values.__getitem__, mask, given))
        return values

    def trial(held):
        held = {**given, **held}
        cells = set()
        reached = set()
        for cell, pin in held:
            more, keys = fan_out(cell)
            cells.update(more)
            reached.update(keys)
        changed = {}

        def get(net):
            return changed[net] if net in changed else old_values[net]
        for name in sorted(cells, key=old.position.get):
            changed.update(old.evaluate(name, get, mask, held))
        return get, reached

    def group_loads(net, prefixes):
        """the loads of a net through which it reaches only registers of the group"""
        loads = []
        for cell, pin in old.loads.get(net, []):
            if old.cells[cell][3]:
                return []
            reached = fan_out(cell)[1]
            if reached and all(any(k[0].startswith(p) for p in prefixes) for k in reached):
                loads.append((cell, pin))
        return loads

    # REGISTERS THAT DIFFER
    differ = sorted(k for k, net in new_inputs.items()
                    if k in old_inputs and old_values[old_inputs[k]] != new_values[net])
    missing = sorted({k[0] for k in new_inputs if k not in old_inputs} - mend["new"])
    if missing:
        sys.exit(f"eco_find: registers of the new netlist missing in the old one: {missing[:8]}")

    changes = []
    settled = set()
    for key in differ:
        if key in settled or agrees(key, lambda net: old_values[net]):
            continue
        kind = "tie" if any(key[0].startswith(p) for p in mend["ties"]) else None
        candidates = [s for s, prefixes in mend["rewires"].items() if any(key[0].startswith(p) for p in prefixes)]
        if kind is None and not candidates:
            sys.exit(f"eco_find: {key[0]}/{key[1]} differs, and no change is sought for it")
        found = None
        for cell in fan_in(old_inputs[key]):
            master, base, pins, sequential, outputs = old.cells[cell]
            for pin in sorted(p for p in pins if p not in outputs):
                net = pins[pin]
                tries = []
                if kind:
                    tries = [("tie0", 0), ("tie1", mask)]
                for signal in candidates:
                    was, now = signals[signal]
                    if old_values[net] == was:
                        tries.append((signal, now))
                    elif old_values[net] == ~was & mask:
                        tries.append((f"~{signal}", ~now & mask))
                for change, value in tries:
                    if value == old_values[net]:
                        continue
                    get, reached = trial({(cell, pin): value})
                    if agrees(key, get) and all(agrees(k, get) for k in reached if k in new_inputs):
                        found = ([(cell, pin)], net, change, reached)
                        break
                if found:
                    break
            if found:
                break

        # Where the signal, or its inverse, also feeds registers outside the
        # group, every pin in the cone that carries it and reaches only the
        # group moves together.
        if found:
            found = [found]
        else:
            for signal in candidates:
                was, now = signals[signal]
                moves = []
                nets = []
                for cell in fan_in(old_inputs[key]):
                    master, base, pins, sequential, outputs = old.cells[cell]
                    for pin in sorted(p for p in pins if p not in outputs):
                        net = pins[pin]
                        if net in nets or old_values[net] not in (was, ~was & mask):
                            continue
                        nets.append(net)
                        change, value = (signal, now) if old_values[net] == was else (f"~{signal}", ~now & mask)
                        loads = group_loads(net, mend["rewires"][signal])
                        if loads:
                            moves.append((loads, net, change, value))
                if not moves or now == was:
                    continue
                def mends(moves):
                    get, reached = trial({load: value for loads, net, change, value in moves for load in loads})
                    return agrees(key, get) and all(agrees(k, get) for k in reached if k in new_inputs)
                if not mends(moves):
                    continue

                # Drop the nets that the others already change, the largest first.
                for move in sorted(moves, key=lambda m: -len(m[0])):
                    fewer = [m for m in moves if m is not move]
                    if fewer and mends(fewer):
                        moves = fewer
                found = []
                for loads, net, change, value in moves:
                    found.append((loads, net, change, trial({load: value for load in loads})[1]))
                break
        # A register that needs two changes (a term of its own and one of a
        # strobe that it shares) takes them one at a time: each must leave
        # the register wrong on fewer vectors and on no new one, and leave no
        # other register that it reaches wrong on a new vector.
        if not found and not agrees(key, lambda net: old_values[net]):
            found = []
            for step in range(3):
                def wrong(k, get):
                    return get(old_inputs[k]) ^ new_values[new_inputs[k]]
                before = wrong(key, lambda net: old_values[net])
                best = None
                for cell in fan_in(old_inputs[key]):
                    master, base, pins, sequential, outputs = old.cells[cell]
                    for pin in sorted(p for p in pins if p not in outputs and (cell, p) not in given):
                        net = pins[pin]
                        tries = [("tie0", 0), ("tie1", mask)] if kind else []
                        for signal in candidates:
                            was, now = signals[signal]
                            if old_values[net] == was:
                                tries.append((signal, now))
                            elif old_values[net] == ~was & mask:
                                tries.append((f"~{signal}", ~now & mask))
                        for change, value in tries:
                            if value == old_values[net]:
                                continue
                            get, reached = trial({(cell, pin): value})
                            after = wrong(key, get)
                            if after == before or after & ~before:
                                continue
                            if any(wrong(k, get) & ~wrong(k, lambda n: old_values[n])
                                   for k in reached if k in new_inputs and k != key):
                                continue
                            gain = bin(before & ~after).count("1")
                            if best is None or gain > best[0]:
                                best = (gain, cell, pin, net, change, value, reached)
                if best is None:
                    break
                gain, cell, pin, net, change, value, reached = best
                given[(cell, pin)] = value
                old_values = resimulate()
                found.append(([(cell, pin)], net, change, reached))
                if agrees(key, lambda net: old_values[net]):
                    break
            if not agrees(key, lambda net: old_values[net]):
                found = None
        if found is None or (not found and not agrees(key, lambda net: old_values[net])):
            sys.exit(f"eco_find: no pin or group of pins mends {key[0]}/{key[1]}")
        for loads, net, change, reached in found:
            settled.update(k for k in reached if k in differ)
            for cell, pin in loads:
                master = old.cells[cell][0]
                changes.append((register(key[0]), cell, master, pin, net, change))
                print(f"{key[0]:32s} {cell:16s} {master:24s} {pin:3s} {net:12s} {change}", flush=True)

    # CHECK
    # Every change at once, on the whole old netlist: every register of both
    # netlists must now agree.
    held = {}
    for reg, cell, master, pin, net, change in changes:
        held[(cell, pin)] = 0 if change == "tie0" else mask if change == "tie1" else \
            signals[change.lstrip("~")][1] ^ (mask if change.startswith("~") else 0)
    values = vectors.sources(old)
    for name in old.order:
        values.update(old.evaluate(name, values.__getitem__, mask, held))
    still = [k for k in new_inputs if k in old_inputs and values[old_inputs[k]] != new_values[new_inputs[k]]]
    if still:
        sys.exit(f"eco_find: with every change, {len(still)} register inputs still differ: {still[:4]}")

    with open(args.output, "w") as out:
        out.write("# Generated by scripts/eco_find.py; do not edit.\n")
        out.write(f"# old {args.old}, new {args.new}, {args.vectors} vectors, seed {args.seed}\n")
        out.write(f"# {len(differ)} register inputs differed; {len(changes)} changes mend them all\n")
        out.write("# register cell master pin net change\n")
        for change in changes:
            out.write(" ".join(change) + "\n")
    print(f"eco_find: {len(differ)} register inputs differ, {len(changes)} changes written to {args.output}")


if __name__ == "__main__":
    main()
