`prf` is the two-level integer physical register file of one out-of-order server core, built as one flat ASAP7 block at 900 MHz.

The first level is a bank of 48 entries of 64 bits in flops with four read ports, two write ports and a writeback bypass. The second level holds 64 values in four 32x46 SRAM macros. The block also holds the rename map with 32 checkpoints in six more macros, a usage row for every first-level entry, a copy engine that spills dead values and copies live ones back after a mispredict, and an AXI4-Lite control port. The behaviour is specified in `doc/interface.rst`, the physical plan in `doc/plan.rst`.

![Routing congestion of the routed layout, 311.04 x 77.76 um](runs/pictures/routed-3-congestion.png)

**The design is not signed off.** It is routed to GDS on the frozen outline. The full sign-off run on it (run 07) passed every check but the mutant check of that commit's bench, and the current bench passes that check, but no single run has yet given SIGNOFF PASS. The open items are listed below.

## Targets and results

Figures come from the run named in the last column; runs are described in `runs/`. Run 07 is the sign-off run of commit 7e6e5cb (RTL of de69fdd) on the layout that the flow of that commit builds.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, func and shift | 0 ps | +18.4 ps func, +960 ps shift | met | 07 |
| Hold at FF, func and shift | 0 ps | +11.1 ps | met | 07 |
| Port budgets, slew, capacitance, fanout, port buffers | sign-off's electrical check | pass | met | 07 |
| Core-domain skew | 80 ps | 23.7 ps SS, 28.0 ps FF (own script) | met | 07 |
| Static IR drop at the virus power, per rail | 2.4% (3% at 1.25 times) | 1.30% VDD, 1.03% VSS | met | 07 |
| Drop at clock-tree cells | 1.6% (2% at 1.25 times) | 1.295% at clock_macro_10_buf (own script) | met | 07 |
| Power in the workload run | none | 35.67 mW, of it 16.29 mW in the macros | recorded | 07 |
| DRC, LVS, routing, antennas | clean | pass; the kit has no antenna rules | met | 07 |
| Equivalence, RTL to routed netlist | proved | pass | met | 07 |
| Bench runs | 12 at most, under 40 s, all pass | 12 of 12 pass | met | 07, and commit 05621d3 |
| Reads through the bank in the workload | at least 4.0 a cycle | 4.000 | met | 07 |
| Gate-level simulation of synthesized and routed netlists | all runs pass | 24 of 24 items, on the bench of 7e6e5cb and of 618c655 | met | 07 |
| Coverage | 90% of lines and branches | 100% of lines and branches, one item excluded with its reason | met | 07 |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 on the bench of 05621d3; 22 of 30 on the bench of run 07 | met since 05621d3 | function checks on 618c655 (`runs/07-signoff-frozen.rst`) |
| Scan chains | 16, every flop but the synchronizers | 16 of 16 shift, 473 to 474 flops each (own script) | met | 06, layout C |
| Control outputs known after reset | none unknown | 0 of 11 (own four-state run) | met | RTL of de69fdd |
| SLVT share | 25% of cells | 0.50% | met | 07 |
| Start utilization, 4:1 strip | 46% | 46.17%, 311.04 x 77.76 um die | met | 06, layout C |
| Flush to an accepted rename | 5 cycles | bench assertion holds in every run | met | 07 |
| Copy-back rate | two a cycle from a split live set | two land in one cycle, one lane every other cycle | open | 07 |
| Clock tree: slew at TT, port-register spread | sign-off's clocks check | clock slew 32.9 ps at TT (limit 60), port-register spread 14.9 ps | met | 07 |
| Cells | about 50,000 | 71,699 synthesized, 90,952 placed and routed | over the estimate | 03, 07 |

## RTL freeze

RTL freeze is declared at de69fdd. The outline is fixed at a die of (0, 0) to (311.04, 77.76) um (24,186.5 um2) with the core at (1.08, 1.08) to (309.96, 76.68) um, 280 rows, 46.17% start utilization with the frozen RTL. The bumps are 16 um pads on a 50 um pitch in two rows: at y = 63.88 um, VSS at x = 25, 125 and 225 um and VDD at x = 75, 175 and 275 um; at y = 13.88 um, VDD at x = 25, 125 and 225 um and VSS at x = 75, 175 and 275 um. `doc/plan.rst` ('RTL freeze') gives the rule for later RTL changes.

The block is flat, so there is no hierarchy to time across, and the sign-off command's levels check has no hardened block to judge.

## What is open

- Copy-back rate. Each copy-back lane picks its next record in the cycle its record lands, so a lane lands one record every other cycle. A live set split over both banks lands two copy-backs in one cycle, every other cycle, where the requirement asks for two a cycle. A second record in flight in each lane would close it and is not built.
- No single full sign-off run has been made on the current bench. Run 07 passed every check on 7e6e5cb except the mutant check, which that commit's bench failed (22 of 30). On 618c655, with the bench of 05621d3 and the same layout, the bench, gate-level simulation, coverage and mutant checks pass (`runs/07-signoff-frozen.rst`). A full run on the current commit has to give SIGNOFF PASS before the block is signed off.
- `runs/signoff.csv` holds the figures of run 07; the bench has changed since (commits a15eeb4 and 05621d3, in runs other than the workload), and no full run has been recorded on it.
- Mutant survivors. Of the four left on the bench of 05621d3, two are believed equivalent without a proof and two are reachable by tests not yet written (`runs/07-signoff-frozen.rst`).
- The flow and sign-off take the port budgets from different reference registers, because the reference is chosen from the corners loaded in a session. The ECO pads input paths to 22 ps of hold to cover the difference (`runs/06-routed-frozen-outline.rst`), which is a margin and not a cure.
- The workload run reads L2 only through copy-backs, which it does not make in its window, and writes a checkpoint in 1,101 of its 2,000 cycles. IR is judged at the power that sign-off measures from that run plus 1.5 mW for each macro, as the plan's activity rule gives.
- The cell count is over the estimate of about 50,000 at every entry count from 40 to 56 (`runs/03-entry-count.rst`).
- The layout picture is the congestion map, because the routed signal wires cover the whole strip in a plain picture.

## Test

The checks that run on every landing are started from the root of a checkout:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow through detailed placement, the equivalence check of the placed netlist against the RTL, the sign-off command's early constraint check on the placed design, and the floorplan and scan check. `make signoff` rebuilds every stage to GDS and runs the whole sign-off and the project's own checks (`checks.mk`).

## Tools

The project needs the installed `signoff` command, which is its sign-off; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. KLayout merges the GDS and OpenROAD draws the pictures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `sim/` | the behavioural model of the SRAM macro |
| `model/`, `tb/` | the reference model and the lockstep testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
