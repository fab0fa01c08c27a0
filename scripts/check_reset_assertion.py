#!/usr/bin/env python3
"""Check, on a synthesized netlist, where the control unit takes a reset's asynchronous assertion.

Both resets assert asynchronously. A register takes the assertion as data
when its next state depends on the reset's synchronizer output; near a clock
edge its bits then take it at different edges. The script evaluates the
next state of every register of the control unit from random values, once
with the reset released and once asserted, with every copy of the reset
inside the unit (its synchronizer stages) still low, as in the edges just
after the assertion. Then:

- a register that the control port returns while those copies are low (the
  core-domain registers, for the core reset) must not depend on the reset;
- any other register of the unit must not depend on it, or be reset by it
  (its next state constant while the reset is asserted).

Two methods. The first propagates constants from the copies held low and
test_mode low, and follows the reset's synchronizer output forward through
every gate whose output it can still change: a register that it reaches may
depend on the reset, one that it does not reach cannot. The second evaluates
the register inputs that it reaches from random values, released and
asserted: a change seen is a real dependence, and a next state constant
while the reset is asserted marks a register that the reset resets. A
register that the port returns fails when it is reached; any other fails
when it is reached, changes, and is not reset.
"""
import argparse
import sys

import eco_find

RESETS = {
    "core": {"released": "clocks.core_sync.second_q",
             "copies": ["ctl.core_rst_ctl_sync.", "ctl.core_rst_clk_sync.", "ctl.core_rst_meta", "ctl.core_rst_ctl"],
             "returned": ["ctl.spill_count[", "ctl.copyback_count[", "ctl.parity_count[", "ctl.log_valid",
                          "ctl.log_overflow", "ctl.log_former[", "ctl.log_lreg[", "ctl.log_slot["]},
    "control": {"released": "clocks.ctl_sync.second_q", "copies": [], "returned": []},
}


def constants(netlist, fixed):
    """net values that the fixed nets decide, whatever the others hold"""
    value = dict(fixed)
    value.update({"1'b0": 0, "1'b1": 1})
    for name in netlist.order:
        master, base, pins, sequential, outputs = netlist.cells[name]
        inputs = {p: n for p, n in pins.items() if p not in outputs}
        known = {p: value[n] for p, n in inputs.items() if n in value}
        unknown = [p for p in inputs if p not in known]
        if len(unknown) > 10:
            continue
        for out, function in netlist.functions[base].items():
            if out not in pins:
                continue
            results = set()
            for combination in range(1 << len(unknown)):
                given = dict(known)
                for k, pin in enumerate(unknown):
                    given[pin] = (combination >> k) & 1
                results.add(eval(function, {"p": given}) & 1)
                if len(results) > 1:
                    break
            if len(results) == 1:
                value[pins[out]] = results.pop()
    return value


def reached(netlist, start, value, scope):
    """register inputs in scope that the start nets reach through gates they can still change"""
    found = set()
    seen = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in seen or net in value:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            master, base, pins, sequential, outputs = netlist.cells[cell]
            if sequential:
                key = (eco_find.register(cell), pin)
                found.update(k for k in scope if k[:2] == key)
                continue
            stack.extend(pins[o] for o in outputs if o in pins)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", default="ctl.", help="registers checked, by name prefix")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = eco_find.read_functions(args.liberty)
    netlist = eco_find.Netlist(args.netlist, functions)
    inputs = netlist.register_inputs()
    scope = sorted(k for k in inputs if k[0].startswith(args.scope))
    if not scope:
        sys.exit(f"check_reset_assertion: no register named {args.scope}* in {args.netlist}")
    registers = {eco_find.register(name) for name, cell in netlist.cells.items() if cell[3]}

    outputs = {}
    for name, (master, base, pins, sequential, outs) in netlist.cells.items():
        if sequential:
            for pin in outs:
                outputs.setdefault(eco_find.register(name), {})[pin] = pins[pin]

    failures = 0
    for reset, spec in RESETS.items():
        if spec["released"] not in registers:
            sys.exit(f"check_reset_assertion: no synchronizer register {spec['released']}")
        copies = sorted(r for r in registers if any(r.startswith(p) for p in spec["copies"]))
        fixed = {"test_mode": 0}
        for copy in copies:
            for pin, net in outputs[copy].items():
                fixed[net] = 1 if pin == "QN" else 0
        reach = reached(netlist, outputs[spec["released"]].values(), constants(netlist, fixed), scope)
        values = {}
        for released in (1, 0):
            vectors = eco_find.Vectors(args.vectors, args.seed)
            vectors.values["port test_mode"] = 0
            vectors.values[spec["released"]] = vectors.mask if released else 0
            for copy in copies:
                vectors.values[copy] = 0
            simulated = vectors.simulate(netlist)
            values[released] = {k: simulated[inputs[k]] for k in scope}
        mask = (1 << args.vectors) - 1
        taken = 0
        for key in scope:
            before, after = values[1][key], values[0][key]
            returned = any(key[0].startswith(p) for p in spec["returned"])
            if key not in reach or not returned and (before == after or after in (0, mask)):
                continue
            taken += 1
            failures += 1
            changed = bin(before ^ after).count("1")
            kind = "returned by the port" if returned else "not reset by it"
            print(f"FAIL {reset} reset: {key[0]}/{key[1]} ({kind}) takes the assertion as data, "
                  f"reached through the logic, changed on {changed} of {args.vectors} vectors")
        print(f"{reset} reset: copies held low {copies or 'none'}; {len(scope)} register inputs, "
              f"{len(reach)} reached, {taken} take the assertion")
    if failures:
        print(f"check_reset_assertion: FAIL, {failures} register inputs")
        sys.exit(1)
    print("check_reset_assertion: PASS")


if __name__ == "__main__":
    main()
