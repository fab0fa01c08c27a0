#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Cell libraries of one corner, as the kit names them
LIBRARY_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}

# The timer prints one SINK line per register or macro clock pin. A register whose own
# output carries a clock is a clock gate, not a sink, so it is left out.
SESSION = r"""
foreach lib $::env(SKEW_LIBS) { read_liberty $lib }
read_verilog $::env(SKEW_NETLIST)
link_design $::env(SKEW_TOP)
read_spef $::env(SKEW_SPEF)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
# Skew is the tree's own spread, so the OCV derates of the timing sign-off are removed.
unset_timing_derate

# Pins on nets with no load (unused half-adder outputs, dummy clock loads) are never annotated.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found*" $pin]} { continue }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        puts "UNANNOTATED $pin [llength [get_property [get_pins $pin] clocks]]"
    }
}

puts "UNIT [sta::unit_scale time]"
foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_full_name [get_property $clock sources]]"
}

set sinks [all_registers -clock_pins]
foreach master [get_lib_cells */*] {
    if {![get_property $master is_memory]} { continue }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name==[get_name $master]"] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $pin is_clock]} { lappend sinks $pin }
        }
    }
}

foreach pin [lsort -unique $sinks] {
    set gate 0
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        if {[llength [get_property $out clocks]]} { set gate 1 }
    }
    if {$gate} { continue }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    puts "SINK [get_full_name $pin] [get_property $pin arrival_max_rise] {$clocks}"
}
puts "SESSION DONE"
"""


def corner_libraries(corner, netlist_text):
    """The corner's cell libraries for every threshold flavour that the netlist uses."""
    flavours = ["RVT"] + [name for end, name in (("L", "LVT"), ("SL", "SLVT")) if re.search(rf"_ASAP7_75t_{end}\b", netlist_text)]
    return [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_{end}"
            for flavour in flavours for part, end in LIBRARY_PARTS]


def fail(message):
    print(f"ERROR {message}")
    print("RESULT FAIL")
    return 2


def main():
    parser = argparse.ArgumentParser(description="Core-domain clock skew after the clock tree, at one corner.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the corner")
    parser.add_argument("--sdc", required=True, help="the design's SDC, functional mode")
    parser.add_argument("--corner", required=True, choices=sorted(ROLES), help="kit corner")
    parser.add_argument("--top", default="prf")
    parser.add_argument("--clocks", default="clk ctl_clk", help="clocks of the core domain")
    parser.add_argument("--macro-lib", action="append", default=None,
                        help="Liberty of a macro (default: the kit's fakeregfile_32x46)")
    parser.add_argument("--limit-ps", type=float, default=80.0)
    parser.add_argument("--work", default="build/checks/skew", help="folder for the timer's script and log")
    parser.add_argument("--timer", default="sta", help="OpenSTA or OpenROAD executable")
    args = parser.parse_args()

    # INPUTS
    inputs = {"netlist": args.netlist, "spef": args.spef, "sdc": args.sdc}
    for name, path in inputs.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return fail(f"{name} {path} is missing or empty")
    netlist_text = Path(args.netlist).read_text(errors="replace")
    if not re.search(rf"^\s*module\s+{re.escape(args.top)}\b", netlist_text, re.M):
        return fail(f"{args.netlist} holds no module {args.top}")
    macro_libs = args.macro_lib or [str(PLATFORM / "lib" / "NLDM" / "fakeregfile_32x46.lib")]
    libraries = [str(path) for path in corner_libraries(args.corner, netlist_text)] + macro_libs
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        return fail(f"no Liberty file {missing[0]}")

    # TIMER RUN
    work = Path(args.work) / args.corner
    work.mkdir(parents=True, exist_ok=True)
    script = work / "skew.tcl"
    script.write_text(SESSION)
    environment = dict(os.environ, SKEW_LIBS=" ".join(libraries), SKEW_NETLIST=os.path.abspath(args.netlist),
                       SKEW_TOP=args.top, SKEW_SPEF=os.path.abspath(args.spef), SKEW_SDC=os.path.abspath(args.sdc),
                       SIGNOFF_MODE="func", SIGNOFF_CORNER=args.corner, SIGNOFF_ROLE=ROLES[args.corner])
    log_path = work / "skew.log"
    with open(log_path, "w") as log:
        run = subprocess.run([args.timer, "-no_splash", "-exit", str(script.resolve())], cwd=os.getcwd(),
                             env=environment, stdout=log, stderr=subprocess.STDOUT)
    log_text = log_path.read_text(errors="replace")
    if run.returncode != 0 or "SESSION DONE" not in log_text:
        errors = re.findall(r"^(?:Error|\[ERROR[^\]]*\]).*$", log_text, re.M)
        return fail(f"the timer stopped ({errors[0] if errors else 'exit ' + str(run.returncode)}); see {log_path}")

    # PARSE
    unit = float(re.search(r"^UNIT (\S+)", log_text, re.M).group(1))
    to_ps = unit / 1e-12
    unannotated = re.findall(r"^UNANNOTATED (\S+) (\d+)", log_text, re.M)
    clock_unannotated = [pin for pin, clocked in unannotated if clocked != "0"]
    core = set(args.clocks.split())
    clocks = dict(re.findall(r"^CLOCK (\S+) (.*)$", log_text, re.M))
    unknown = core - clocks.keys()
    if unknown:
        return fail(f"the SDC defines no clock {' '.join(sorted(unknown))}")

    arrivals, by_clock, unclocked, other = {}, {}, [], 0
    for pin, arrival, names in re.findall(r"^SINK (\S+) (\S*) \{(.*)\}$", log_text, re.M):
        names = set(names.split())
        if not names:
            unclocked.append(pin)
        elif names & core:
            try:
                arrivals[pin] = float(arrival) * to_ps
            except ValueError:
                unclocked.append(pin)
                continue
            for name in names & core:
                by_clock.setdefault(name, []).append(arrivals[pin])
        else:
            other += 1
    if not arrivals:
        return fail(f"no register clock pin of {args.clocks} found; see {log_path}")

    # REPORT
    latest = max(arrivals, key=arrivals.get)
    earliest = min(arrivals, key=arrivals.get)
    skew = arrivals[latest] - arrivals[earliest]
    print(f"note: {len(arrivals)} clock pins of {', '.join(sorted(core))} at {args.corner}, late arrivals, derates removed")
    if other:
        print(f"note: {other} clock pins of other clocks left out")
    for name, values in sorted(by_clock.items()):
        print(f"note: {name} reaches {len(values)} pins from {min(values):.1f} to {max(values):.1f} ps")
    items = []

    # Only the clock network sets the skew. Other gaps are the timing sign-off's to judge.
    if len(unannotated) > len(clock_unannotated):
        print(f"note: {len(unannotated) - len(clock_unannotated)} pins of loaded data nets have no parasitics")
    verdict = "PASS" if not clock_unannotated else "FAIL"
    items.append(verdict)
    listed = f" ({', '.join(clock_unannotated[:5])})" if clock_unannotated else ""
    print(f"{verdict} parasitics/{args.corner} {len(clock_unannotated)} clock-network pins without parasitics{listed}")

    verdict = "PASS" if not unclocked else "FAIL"
    items.append(verdict)
    listed = f" ({', '.join(unclocked[:5])})" if unclocked else ""
    print(f"{verdict} clocked/{args.corner} {len(unclocked)} register clock pins without a clock{listed}")

    verdict = "PASS" if skew <= args.limit_ps else "FAIL"
    items.append(verdict)
    print(f"{verdict} skew/{args.corner} {skew:.1f} ps (limit {args.limit_ps:g} ps) between "
          f"{earliest} at {arrivals[earliest]:.1f} ps and {latest} at {arrivals[latest]:.1f} ps")

    print(f"core_skew_{args.corner}_ps {skew:.1f}")
    result = "PASS" if all(item == "PASS" for item in items) else "FAIL"
    print(f"RESULT {result}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
