#!/usr/bin/env python3
"""Clock arrivals by unit, from the timer logs of scripts/check_skew.py.

check_skew.py leaves the timer's log of each corner in
SIGNOFF_OUT's checks folder (checks/skew/CORNER/skew.log), one SINK line for
each register or macro clock pin with its late arrival (derates removed) and
its clocks. This script groups the pins of one clock by the first part of
their instance path (the unit) and prints count, earliest, median and latest
arrival for each, so that two layouts can be set side by side:

    scripts/skew_by_unit.py --clock clk LABEL=LOG [LABEL=LOG ...]

It fails on a log without SINK lines or with a line it cannot read.
"""
import argparse
import statistics
import sys
from collections import defaultdict


def read_sinks(path, clock):
    units = defaultdict(list)
    seen = 0
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if not line.startswith("SINK "):
                continue
            parts = line.split(None, 3)
            if len(parts) != 4:
                sys.exit(f"{path}:{number}: unreadable SINK line: {line.rstrip()}")
            _, pin, arrival, clocks = parts
            try:
                arrival = float(arrival)
            except ValueError:
                sys.exit(f"{path}:{number}: arrival is not a number: {line.rstrip()}")
            seen += 1
            if clocks.strip() != "{" + clock + "}":
                continue
            unit = pin.split(".")[0] if "." in pin else "(top)"
            units[unit].append(arrival)
    if not seen:
        sys.exit(f"{path}: no SINK lines")
    if not units:
        sys.exit(f"{path}: no pin of clock {clock} alone")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("logs", nargs="+", metavar="LABEL=LOG")
    args = parser.parse_args()
    print(f"{'layout':10} {'unit':8} {'pins':>5} {'first':>7} {'median':>7} {'last':>7}  (ps, clock {args.clock})")
    for item in args.logs:
        if "=" not in item:
            sys.exit(f"not LABEL=LOG: {item}")
        label, path = item.split("=", 1)
        units = read_sinks(path, args.clock)
        every = [t for times in units.values() for t in times]
        for unit in sorted(units):
            times = units[unit]
            print(f"{label:10} {unit:8} {len(times):5d} {min(times):7.1f} {statistics.median(times):7.1f} {max(times):7.1f}")
        print(f"{label:10} {'all':8} {len(every):5d} {min(every):7.1f} {statistics.median(every):7.1f} {max(every):7.1f}"
              f"  spread {max(every) - min(every):.1f}")


if __name__ == "__main__":
    main()
