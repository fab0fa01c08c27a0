`prf` is the two-level integer physical register file of one out-of-order server core, built as one flat ASAP7 block at 900 MHz on a frozen 4:1 strip of 311.04 x 77.76 um.

The first level is a bank of 48 entries of 64 bits in flops with four read ports, two write ports and a writeback bypass. The second level holds 64 values in four 32x46 SRAM macros, in two banks. The block also holds the rename map with 32 checkpoints in six more macros, a usage row for every first-level entry, a copy engine that spills dead values and copies live ones back after a mispredict (one record a bank a cycle, so two a cycle from a set split over both banks), and an AXI4-Lite control port. The behaviour is specified in `doc/interface.rst`, the physical plan in `doc/plan.rst`, and what chip integration needs in `doc/integration.rst`.

![Routed layout of release 1.4 with each unit in its own colour, 311.04 x 77.76 um, macros outlined and pins on each edge (scripts/layout_units.py)](runs/pictures/layout-units-1.4.png)

**Release 1.4 (release 1.3 with the control port's values made whole as a reset asserts, laid out again on 1.3's outline) is the current release.** Full run 23 (`make NUM_CORES=12 signoff SIGNOFF_CONFIGS=prf_r14` on a clean checkout of 8a1ccbc pulled to 3bf0143, `--record`) gives SIGNOFF PASS with 29 passed, frozen and goals included, and every own check and the four reset-assertion checks pass on its results (`runs/23-signoff-1.4.rst`). Its release run 24 (`SIGNOFF_FLAGS=--release` on 943d96d, which adds only run 23's rows of `runs/signoff.csv` and its record) gives SIGNOFF PASS with 30 passed, the record check finding every figure equal to run 23's, and the own checks pass again (`runs/24-release-1.4.rst`). The hand-off of 1.4 was built from 943d96d with a clean tree and reads back 27 of 27.

**Release 1.3 (release 1.2 with two RTL mends, made as an ECO on 1.2's routed database) is signed off; 1.4 replaces it.** Full run 21 (`make NUM_CORES=14 signoff SIGNOFF_CONFIGS=prf_eco13` on a clean checkout of 39886ff, `--record`) gives SIGNOFF PASS with 29 passed, frozen and goals included, and every own check passes on its results (`runs/21-signoff-1.3.rst`). Its release run 22 (`SIGNOFF_FLAGS=--release` on a42cc78, which adds only run 21's rows of `runs/signoff.csv`) gives SIGNOFF PASS with 30 passed, the record check finding every figure equal to run 21's, and the own checks pass again (`runs/22-release-1.3.rst`). The hand-off of 1.3 was built from 741ceca and reads back 24 of 27, the known `axi_bready` arc (see 'Release 1.3').

**Release 1.2 (release 1.1 with one change, `PARITY_LOG` bit 30 `overflow`, made as an ECO on 1.1's routed database) has SIGNOFF PASS in its full run and no release run; 1.3 replaces it.** Run 20 (`make NUM_CORES=14 signoff` on a clean checkout of fe4194a) signed off both configurations with `--record`: `signoff/prf.toml` (1.1's database, rebuilt byte-equal from its sources) gave SIGNOFF PASS with 28 passed, and `signoff/prf_eco.toml` (the ECO's database, `final.def` 1fb115a3), run again alone after the side-by-side run ran out of memory, gave SIGNOFF PASS with 29 passed, frozen and goals included; every own check passes on each (`runs/20-signoff-1.2.rst`). No release run of 1.2 was made. The hand-off of 1.2 was built from df0736f and reads back 24 of 27, the known `axi_bready` arc (see 'Release 1.2').

**Release 1.1 (area and power recovery, same behaviour at the pins) is signed off.** Its release run 19 (`make signoff SIGNOFF_FLAGS=--release` on 74545a1, a clean checkout with the layout of a7aa701) gives SIGNOFF PASS: 29 checks pass, none fails, and the record check finds all 15 figures equal to those of full run 18 (`make signoff`, `--record`, on d199237), which also gave SIGNOFF PASS; every own check passes after each run (`runs/18-bench-1.1.rst`, `runs/19-release-1.1.rst`). Between a7aa701 and the release only the testbench, the pending list, the names of the drop maps that the hand-off copies (`flow/backend.mk`) and documents changed. The bench was revised for this release: the random-seed failures of the final check were the bench's own, and it now catches two more mutants (see 'Release 1.1'). **Release 1.0 is signed off.** Release run 11 (`signoff run signoff/prf.toml --release`, on a clean checkout of 4b99671 with the layout that `make gds` builds from 1250da7) gives SIGNOFF PASS, with every figure equal to the record of full run 10, and every own check after the run passes (`runs/11-release.rst`); the floorplan check reports its one open row, the start utilization. The hand-off views were built from the same checkout; their readback fails on one timing arc of the Liberty views (open, below).

## Targets and results

Figures come from release run 24 of release 1.4 and the project's own checks after it (`runs/24-release-1.4.rst`), on commit 943d96d with the layout that a clean checkout builds from empty (`final.def` d6adcb33); every figure equals that of full run 23 (`runs/23-signoff-1.4.rst`). Release 1.3's figures (release run 22 on a42cc78) are in 'Release 1.3' and `runs/22-release-1.3.rst`, 1.1's in `runs/19-release-1.1.rst`, 1.2's in 'Release 1.2', and 1.0's in 'Release 1.0' and `runs/11-release.rst`.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, func and shift | 0 ps | +46.2 ps func, +950.9 ps shift | met |
| Hold at FF, func and shift | 0 ps | +14.5 ps | met |
| Port budgets, slew, capacitance, port buffers | sign-off's electrical and sdc checks | pass | met |
| Clock tree (slew, port-register spread) | sign-off's clocks check | clock slew 29.3 ps at TT (limit 60), port-register spread 18.5 ps (limit 55.6) | met |
| Core-domain skew | 80 ps | 32.1 ps SS, 29.5 ps FF (own script) | met |
| Static IR drop at the virus power, a rail (estimate) | 2.4% (3% at 1.25 times) | 1.036% VDD, 0.878% VSS (1.30% and 1.10% at 1.25 times, scaled) | met |
| Drop at clock-tree cells (estimate) | 1.6% (2% at 1.25 times) | 1.036% at clock_macro_11_buf (1.30% at 1.25 times, scaled) (own script) | met |
| Power in the workload run, TT | none | 35.06 mW, of it 16.29 mW in the macros | recorded |
| DRC, LVS, routing | clean | pass; the kit has no antenna rules | met |
| Equivalence, RTL to routed netlist | proved | pass | met |
| Bench runs | 12 at most | 12 of 12 pass | met |
| Reads through the bank in the workload | at least 4.0 a cycle | 4.000 | met |
| Copy-backs from a split live set, idle write ports | at least 2.0 a cycle | 2.000, rate assertion in every run | met |
| Gate-level simulation of synthesized and routed netlists | all runs pass | 24 of 24 | met |
| Coverage | 90% of lines and branches | 100% and 100%, one item excluded with its reason | met |
| Mutants | 85% of all, 70% of control | 27 of 30 (90.0%), 20 of 20 | met |
| Flush to an accepted rename | 5 cycles | bench assertion holds in every run | met |
| Scan chains | 16, every flop but the synchronizers | 16 of 16 shift, 484 to 485 flops each, 7,753 in all (own script) | met |
| Control outputs known after reset | none unknown | 0 of 11 (own four-state run) | met |
| Whole values at the control port as a reset asserts | none taken in part | no counter or log input reached by the core reset, no unreset register by the control reset (own netlist check); 5 of 5 cases of the reset-assertion bench | met |
| SLVT share | 25% of cells | 0.92% | met |
| Die area, 4:1 strip fixed at freeze | 24,187 um2 | 24,186 um2, 311.04 x 77.76 um | met |
| Start utilization | 46 +- 1% | 45.56% (floorplan check on 1.4's layout, 34 of 34 pass) | met |
| Cells, 1.1 | at most 70,000 synthesized, set in `doc/plan.rst` from the census where 62,000 was asked; fewer placed cells than 1.0 by as many | 69,744 synthesized (1.0: 73,440), 85,878 placed (1.0: 90,871) | met |
| Cells, estimate | about 50,000 | 69,477 synthesized and 83,001 placed (1.4) | over |

## Release 1.4

Release 1.4 is release 1.3 with the control port made whole as a reset asserts, and nothing else (`doc/plan.rst`, 'Release 1.4: whole values as a reset asserts'; design review E5 to E7):

- The counters and the parity log clear from a two-stage copy of the core reset on `clk`, all bits at one edge, and count the core's landing strobe without the reset; in 1.3 their bits took the reset's asynchronous assertion at different edges, directly and through the strobe, and a read at E1 could return part of a count with OKAY. The interface specification's table now gives E1 the count as the core took the reset and E2 that count or 0 (`Core reset at the control port`).
- `awaddr_q`, `wdata_q` and `araddr_q` load while their channel is free, by enables without the control reset, so a beat offered as `ctl_rst_n` falls is taken whole or not at all; in 1.3 a held write could be performed with part of its address and clear another register.
- Both copies of the core reset in the control unit are `prf_sync_level` synchronizers, whose stages are scan flops, as the comments, the integration notes and the layout now agree.

The RTL, model and bench changes are patches in `eco/1.4` that `make eco14-sources` applies after those of `eco/` and `eco/1.3`. The change was first made as an ECO on 1.3's database (`flow/mend_eco14.tcl`, which builds at 386376f with `make eco14-gds`), but the landing strobe's reset gating is spread by synthesis through logic shared with the copy and usage units, and the ECO's netlist failed the new netlist check on 67 register inputs. So 1.4 is laid out again with 1.1's flow on its patched sources (`make layout14`, in `build/eco14/flow`), on 1.3's outline and pins, which `signoff/prf_r14.toml` holds as `[frozen]` (`runs/23-signoff-1.4.rst`).

| Figure | 1.3 (run 21, 39886ff) | 1.4 (run 23, 3bf0143) |
|---|---|---|
| Setup at SS | +18.7 ps | +46.2 ps, `exe_wb_name[2]` to `bank.column[28].port[3].operand_q` |
| Hold at FF | +17.7 ps | +14.5 ps, a scan path inside the usage rows |
| Skew SS, FF (own script) | 40.5, 23.3 ps | 32.1, 29.5 ps |
| IR drop VDD, VSS; clock-cell drop | 1.041%, 0.953%; 1.041% | 1.036%, 0.878%; 1.036% |
| SLVT share | 0.26% | 0.92% |
| Power in the workload run, TT | 35.295 mW | 35.055 mW |
| Synthesized cells, registers | 68,943, 7,755 | 69,477, 7,757 |
| Placed cells, cell area, wire length | 85,952, 11,064.5 um2, 818,045 um | 83,001, 10,942.5 um2, 769,876 um |
| Scan | 16 chains, 7,751 flops, 484 to 486 a chain | 16 chains, 7,753 flops, 484 to 485 a chain |
| Bench, mutants, coverage | 12 of 12; 27 of 30, 20 of 20; 100%, 100% | 12 of 12; 27 of 30, 20 of 20; 100%, 100% |

Closed in 1.4:

- Both mends and the wrapper, with their specification, plan, integration notes and design-review rows. The axi run of the bench (`eco/1.4/bench.patch`) reads each of the four core registers, full, at E1 to E4 in both phases of the reset against the control clock and at D3, against the table and the exact zero-delay answer; on 1.3's RTL it fails at E1 between control edges and at E2 on a control edge. The model carries the same change (`eco/1.4/model.patch`). All 12 runs pass in both simulators.
- A reset's asynchronous assertion, which no zero-delay run can show, is checked twice: the reset-assertion bench (`eco/1.4/assert.patch`, `make -f checks.mk reset-assert-sim`) gives each register bit of the control unit the value of a copy that took the reset one edge earlier or later, and passes its five cases on 1.4 while 1.3 fails three (`reset-assert-before`); the netlist check (`scripts/check_reset_assertion.py`, `reset-assert-cone`) follows each reset through the routed netlist with the unit's copies low and finds no counter or log input that the core reset reaches, and no register of the unit that the control reset reaches without resetting it, while 1.3's netlist fails on 130 register inputs (`reset-assert-cone-before`).
- Full sign-off with `--record` (run 23) and release run (run 24, record equal), SIGNOFF PASS each, own checks and the reset-assertion checks passing after each.
- Hand-off of 1.4 from 943d96d, its manifest naming that commit with a clean tree; readback 27 of 27. The `axi_bready` arc that failed on every earlier layout lies within 2 ps on this one; its cause in the view writer is not found (run 24).

Open in 1.4:

- No differential run of 1.4 against 1.3 at every pin; the new directed cases and the checks above stand for it.
- A landing that the core signals in the cycle in which it takes the reset may be counted and logged whole, from flops of which some have taken the reset; `WATERMARK` and `CTRL` may take a control reset at different edges for one control cycle, which the core sees as its spill threshold for that cycle; the core's data registers that load under `~rst` are read only behind valid bits. Each is argued in `doc/plan.rst` ('Release 1.4'), not checked.
- The netlist check's second stage draws 4,096 random values, so it proves a dependence where it finds one but only suggests independence; its first stage, which follows the reset through the gates with the copies held low, found no path to the counters and the log.
- The axi run's core-reset cases of 1.3 need a non-zero count before the reset; with `+seed=8` the traffic makes none and the run fails on that precondition (the committed runs use the default seed; the bench before 1.4's patch fails the same way).
- Every open item of 1.1 stands for 1.4, the mutant survivors under new numbers (6, 12, 21).

To rebuild 1.4: a clean checkout of 943d96d or later, `build/` linked to an empty folder, `make NUM_CORES=4 layout14 eco13-gds power-view` (every database, about 16 minutes), then `make NUM_CORES=12 signoff SIGNOFF_CONFIGS=prf_r14` (about 48 minutes) and `make handoff handoff-readback`.

## Release 1.3

Release 1.3 is release 1.2 with two RTL mends and nothing else (`doc/plan.rst`, 'Release 1.3: two RTL mends by ECO'; design review E2 to E4):

- An undo step that brings a value back from L2 no longer settles the record's own start tag, so a later mispredict of a branch older than the value's writer frees it, as `doc/interface.rst` ('Mispredict', 'Exception walk') requires. In 1.2 the value kept its row: entries were lost and squashed values copied back until rename stalled.
- The control port's response registers take SLVERR from a two-stage copy of the core reset on `ctl_clk`, not from the core reset's asynchronous assertion, so a read performed as `rst_n` falls gets one answer for the whole transfer (`Core reset at the control port`, with the answer at each edge). A write answered SLVERR clears nothing. The same pattern, the control reset's assertion reaching `clear_toggle` through the write strobe, is mended too: a write held on both channels when `ctl_rst_n` falls is performed.

It is made as 1.2 was: `make` still rebuilds 1.1's and 1.2's databases; the RTL, model and bench changes are patches in `eco/1.3` that `make eco13-sources` applies after those of `eco/`, and the ECO stage (`flow/mend_eco.tcl`, `make eco13-layout eco13-gds`) changes 1.2's routed database. The 64 records' changes sit in 64 differently shaped cones of 1.2's netlist, so `scripts/eco_find.py` finds them by simulating 1.2's routed netlist and 1.3's resynthesized RTL on the same random values and trying every input pin in front of each register that differs; its table of 70 pin changes (`flow/mend_eco.changes`) is committed and `make eco13-find` writes it again and compares. Sign-off judges the result with `signoff/prf_eco13.toml`, which shares the common limits, proves the netlist against the resynthesized RTL, freezes 1.2's ports, pins, outline, placement and clock tree (the two new flops excepted) and holds the plan's counts as goals.

| Figure | 1.2 (run 20, fe4194a) | 1.3 (run 21, 39886ff) |
|---|---|---|
| Cells added, moved, removed; nets routed again (sign-off's frozen figures) | 5, 0, 0; 16 | 69 (64 TIELO, two scan flops, two INV, NOR3), 0, 0; 158; goals 77, 0, 0, 170 |
| Setup at SS | +21.8 ps, `exe_wb_name[1]` to `bank.column[23].port[2].operand_q` | +18.7 ps, the same path; the port budgets' reference register moved with the two new sinks |
| Hold at FF | +17.7 ps | +17.7 ps, the same path |
| Skew SS, FF (own script) | 37.5, 23.3 ps | 40.5, 23.3 ps (the new `ctl.core_rst_meta` is the latest sink at SS) |
| IR drop VDD, VSS; clock-cell drop | 1.041%, 0.953%; 1.041% | the same, at the same cells |
| SLVT share | 0.26% | 0.26% |
| Power in the workload run, TT | 35.293 mW | 35.295 mW |
| Placed cells, cell area, wire length | 85,883, 11,060.7 um2, 818,280 um | 85,952, 11,064.5 um2, 818,045 um |
| Scan | 16 chains, 7,749 flops | 16 chains, 7,751 flops; the chain of `rresp_q[1]` 484 to 486 |
| Bench, mutants, coverage (patched bench on patched RTL) | 12 of 12; 27 of 30, 20 of 20; 100%, 100% | 12 of 12; 27 of 30, 20 of 20; 100%, 100% |

![Routed ECO layout of 1.3 (final.def 07846e81) by unit, the 69 added cells ringed (scripts/layout_units.py)](runs/pictures/layout-units-1.3.png)

Closed in 1.3:

- Both mends, their specification (`doc/interface.rst`, with the answers of the control port around both resets), plan and design-review rows E2 to E4. The bench of 1.3 (`eco/1.3/bench.patch`) holds the three cases of the undo fault at the pins in the exception run, whose random part now takes undo steps from L2 under older unresolved branches, and the accesses at each edge around the core reset and the held write across a control reset in the axi run; each fails on 1.2's RTL and passes on 1.3's, in both simulators. The model carries the same mends (`eco/1.3/model.patch`).
- The ECO: 69 cells in free sites, no placed cell moved, no hold buffer needed, 141 nets routed again with no router violation; the stage gives `final.def` 07846e81 in every build folder it ran in (run 21).
- Full sign-off with `--record` (run 21) and release run (run 22, record equal), SIGNOFF PASS each, own checks passing after each.
- Hand-off of 1.3 from 741ceca, its manifest naming that commit with a clean tree; readback 24 passed and 3 failed on the `axi_bready` arc (run 21).

Open in 1.3:

- The readback's `axi_bready` arc (7.53 ps at SS), as for 1.2; its cause lies in the view writer (`tests/cases/bready_view`).
- No differential run of 1.3 against 1.2 at every pin was built.
- A read performed as `rst_n` falls can return part of a count with OKAY, and a write performed as `ctl_rst_n` falls part of its address; both are mended in 1.4 (design review E5, E6).
- Every open item of 1.1 stands for 1.3.

To rebuild 1.3: a clean checkout of 39886ff or later, `build/` linked to an empty folder, `make eco13-gds eco13-synth eco-synth power-view` (all three databases, about 20 minutes at 4 threads), then `make NUM_CORES=14 signoff SIGNOFF_CONFIGS=prf_eco13` (about 35 minutes) and `make handoff handoff-readback`.

## Release 1.2

Release 1.2 is release 1.1 with one change asked for by chip integration: `PARITY_LOG` bit 30 `overflow` tells software whether the logged parity error is the only one since it last cleared the log (`doc/interface.rst`, 'Parity log overflow', with the outcome of every case; design review E1). Every other bit, register, port and cycle is as in 1.1. It is made the way a late change to a handed-off block is made: 1.1's sources, constraints and layout scripts stay as they are and `make` still rebuilds 1.1's database; the RTL, model and bench changes are patches in `eco/` that `make eco-sources` applies to a copy under `build/eco/src`, and the ECO stage (`flow/overflow_eco.tcl`, `make eco-layout eco-gds`) changes 1.1's routed database by the plan in `doc/plan.rst` ('Release 1.2: parity log overflow by ECO'). Sign-off judges it with `signoff/prf_eco.toml`, which shares 1.1's limits and settings (`signoff/prf.common.toml`), takes the patched RTL synthesized again as the reference for equivalence, freezes 1.1's ports, pins, pin order, outline, placement and clock tree, and holds the plan's counts as goals.

| Figure | 1.1 (run 19; 1.1's half of run 20) | 1.2 (run 20, fe4194a) |
|---|---|---|
| Cells added, moved, removed; nets routed again (sign-off's frozen figures) | | 5 (one scan flop, INV, two AO21, OA21), 0, 0; 16 (the 14 rewired and two beside them); goals 9, 0, 0, 40 |
| Setup at SS | +18.6 ps, `exe_wb_name[1]` to `bank.column[23].port[2].operand_q` | +21.8 ps, the same path; the port budgets count from the register nearest the mean clock arrival, which the new sink moved |
| Hold at FF | +17.7 ps, `rename.group_dst_lreg_q[11]` to `rename.group_dst_lreg_q[4]/SI` | +17.7 ps, the same path |
| Skew SS, FF (own script) | 37.5, 23.3 ps | 37.5, 23.3 ps |
| IR drop VDD, VSS at the virus power | 1.041% at `clock_macro_11_buf`, 0.953% at `clock_macro_7_buf` | the same |
| Clock-cell drop (own script) | 1.041% | 1.041%, the same cell |
| SLVT share | 0.26% | 0.26% |
| Power in the workload run, TT | 35.291 mW | 35.293 mW |
| Placed cells, cell area, wire length | 85,878, 11,060.0 um2, 818,162 um | 85,883, 11,060.7 um2, 818,280 um |
| Scan | 16 chains, 7,748 flops | 16 chains, 7,749 flops; log_valid's chain 484 to 485 |
| Bench, mutants, coverage (patched bench on patched RTL) | 12 of 12; 27 of 30, 20 of 20; 100% | 12 of 12; 27 of 30, 20 of 20; 100% and 100% |
| Differential run against 1.1 (`make -f checks.mk diff-1.1`) | | 20 of 20 runs; differences only at `axi_rdata[30]` on 430 reads of `PARITY_LOG` in the parity and reset runs, each listed and expected |

![Routed ECO layout of 1.2 (final.def 1fb115a3) by unit, the five added cells ringed (scripts/layout_units.py)](runs/pictures/layout-units-1.2.png)

Closed in 1.2:

- The change, its specification, plan and design-review row; model and bench patches test every case at the pins inside the existing runs (twelve runs, 10.6 s together in Verilator); the patched bench fails on 1.1's RTL; the four-state reset run reads `PARITY_LOG` after each reset and finds bit 30 known; the differential run against 1.1 (run 20).
- The ECO: five cells in free filler runs beside the logic they join, no placed cell moved, the new flop stitched into log_valid's chain, 14 nets routed again with no router violation; the stage gives the same `final.def` in every build folder (run 20).
- Sign-off of both configurations with `--record`, SIGNOFF PASS each, own checks passing on each (run 20).
- Hand-off of 1.2 (`make handoff handoff-readback`, now of the ECO's database): the manifest names df0736f with a clean tree and carries run 20's drop maps; readback 24 passed and 3 failed on the `axi_bready` arc (run 20).
- `axi_bready`: a standalone cut of 33 cells (`tests/cases/bready_view`, `make -f tests/cases/bready_view/case.mk`) shows the view's 4.07 ps of extra rising setup at SS with only the clock; it needs the tied-high first stage of the control reset synchronizer, the synchronized reset reaching `axi_awready` and a side input of the path. The project's constraints and scripts are not its cause, so the fault lies in the view writer; the readback keeps failing on it (`doc/integration.rst`).

Open in 1.2:

- Release runs: none was made for 1.2, which 1.3 replaces.
- The readback's `axi_bready` arc, as above; no tool row stands, since the check is the project's own.
- The 1.1 base has no spare cells, so the ECO changed every layer; a fix after tapeout on metal alone would need spare cells placed in a later base (`doc/integration.rst`, 'Release 1.2').
- Every open item of 1.1 stands for 1.2.

To rebuild 1.2: a clean checkout of 1e05bb0 or later (fe4194a, run 20's commit, started the two sign-offs side by side, which ran out of memory on 47 GB), `build/` linked to an empty folder as `DEVELOPERS.md` says, then `make NUM_CORES=14 signoff` (1.1's layout about 25 minutes at 4 threads from an empty folder, the ECO stage two minutes, each sign-off about 75 to 80 minutes alone), and `make handoff handoff-readback`. No tag marks a release in this repository: the tags v1.0 and v1.1 were made in working clones and are not in it, so releases are named by their commits.

## Release 1.1

Release 1.1 takes back area and power in the copy engine and the usage rows without changing the block's behaviour at its pins, on the frozen outline. It is signed off: full run 18 on d199237 and release run 19 on 74545a1 both give SIGNOFF PASS. Its layout is that of a7aa701 (`final.def` 0f18709e, `final.gds` c58fdf25, `synth.v` 984cfb2e), and since then only the testbench, the pending list, the hand-off's drop-map names and documents changed. Its figures below come from run 16 (`runs/16-signoff-1.1.rst`), which runs 18 and 19 measured again equal but for the power and the drops that follow it, unless another run is named: runs 12 and 13 (`runs/12-census.rst`, `runs/13-rtl-1.1.rst`) for the RTL, and runs 14 and 15 (`runs/14-layout-1.1.rst`, `runs/15-rails-and-eco-margins.rst`) for the layout changes.

| Figure | 1.0 (4b99671, release run 11) | 1.1 (a7aa701, run 16 unless named) |
|---|---|---|
| Synthesized cells, flat (sign-off's count) | 73,440 | 69,744 |
| Copy engine, usage rows (count synthesis) | 32,363, 13,360 | 30,065, 12,459 (run 13) |
| Placed cells, by origin (`scripts/cell_census.py`) | 94,095 | 89,102 (run 15, layout D, the same `final.def`) |
| of them repair, hold buffers | 23,104, 2,085 | 19,268, 2,470 |
| Cell area (sign-off), placed area with macros | 11,589 um2, 12,704 um2 | 11,060 um2, 12,175 um2 |
| Start utilization | 47.20% | 45.60% (`runs/zones-1.1.rst`) |
| Power in the workload run, TT | 36.12 mW (16.29 mW macros) | 35.29 mW (16.29 mW macros; runs 18 and 19, with the revised bench's data; 35.33 mW in run 16) |
| Setup at SS | +17.9 ps | +18.6 ps, `exe_wb_name[1]` to `bank.column[23].port[2].operand_q` |
| Hold at FF | +11.9 ps | +17.7 ps, `rename.group_dst_lreg_q[11]` to `rename.group_dst_lreg_q[4]/SI` |
| Skew SS, FF (own script) | 50.5, 60.0 ps | 37.5, 23.3 ps |
| IR drop VDD, VSS at the virus power | 1.279%, 0.975% | 1.041% at `clock_macro_11_buf`, 0.953% at `clock_macro_7_buf` (runs 18 and 19; 1.040% and 0.952% in run 16) |
| IR drop VDD, VSS at 1.25 times (scaled) | 1.60%, 1.22% | 1.30%, 1.19% |
| Clock-cell drop (own script) | 1.279% at clock_macro_10_buf | 1.041% at clock_macro_11_buf (runs 18 and 19; 1.040% in run 16) |
| Routed wire length | 886,728 um | 818,162 um |
| Mutants caught, all and control (bench of the release) | 28 of 30, 20 of 20 (bench of 1.0); 28 of 30 with the revised bench | 27 of 30, 20 of 20 (runs 18 and 19) |

![Routed layout of 1.1 (a7aa701) with each unit in its own colour (scripts/layout_units.py)](runs/pictures/layout-units-1.1.png)

Closed in 1.1:

- Bench lock: `signoff lock` passes with the locked testbench, model and macro model.
- Cell census before the RTL (run 12) and the restructure written in `doc/plan.rst` ('Copy engine and usage rows in release 1.1'), with the target set from the count there.
- Restructured RTL (812fe0e and the landing assertion in e947adf): the locked bench, both gate-level simulations, equivalence and coverage pass (runs 13 and 16); the design review's rows D1 to D8 are in `doc/design_review.rst`.
- Start utilization 45.60%, within 46 +- 1; the floorplan row is gone from `signoff/pending`.
- Clock spine skew: the trunk's wide wire is kept by the router, priced on its layers, and the branches are levelled again on the extracted wires (880e55b); FF skew 41.0 to 23.6 ps on the same netlist (run 14), 23.3 ps in run 16.
- Macro clock buffers: each macro's two buffers stand two rows apart, so they share no rail (01509a6); the clock-cell drop fell from 1.281% to 1.038% on the same netlist (run 15), 1.040% in run 16, against 1.279% in 1.0. Sizing the buffers to their pins, the other cure, was tried and not kept: it cost 6 ps of hold (run 14).
- Hold at FF: the ECO repairs any slack under its margin, with 15 ps of hold in hand (a7aa701); sign-off's FF hold went from +1.2 ps to +17.7 ps (runs 15 and 16). Sign-off picks its port-budget reference register on its own extraction, about 5 ps earlier at FF than the flow's pick, so the flow's margin covers that gap; the gap itself is not cured.
- Random-seed failures of the final check (design review D8): the bench's own, not the design's. The final check left random control writes on, and one could clear `CTRL.spill_enable` or lower `WATERMARK` after the check had set them, after which the block rightly made no spill. The two simulators drew other stimulus from one seed, because the bench drew from its generator several times inside one expression, whose operand order the language leaves open. Both are fixed in the bench (14a4fde). Seeds 1 to 50 pass in both simulators with equal reports, the four seeds that failed pass on the synthesized netlist, and `diff-1.0` passes 60 of 60 runs with seeds 3 to 50 (`runs/18-bench-1.1.rst`).
- Mutants: the revised bench lands range ends across the wrap of `oldest` and a copy-back as `oldest` reaches its start tag (branches run, design review D2) and drops pending records from all 64 slots with former entries from every group of eight (release run, 2,512 of 3,072 pairs). It catches survivors 10 and 14, and 27 of 30 (90%) in runs 18 and 19; the pending list is empty. Survivors 6, 11 and 20 are believed equivalent, with the argument for each in `runs/bench-closure.rst` and `runs/18-bench-1.1.rst`; none is proved.
- Every figure that 1.1 was to keep at 1.0's level or better meets it: setup, hold, skew at both corners, IR on each rail and the clock-cell drop (run 16), with power 0.79 mW lower.

Open in 1.1:

- Hand-off of 1.1: `make handoff handoff-readback` in the checkout of release run 19 (74545a1) wrote the views of the a7aa701 layout, and the manifest names 74545a1 with a clean tree; the readback gives 24 passed and 3 failed, the same `axi_bready` arc of the Liberty views as on 1.0 (9.44 ps pessimistic at SS; `runs/19-release-1.1.rst`). The drop maps it carries are run 16's, 0.001 points from run 19's figures.
- Cells: 69,744 synthesized against this release's 62,000 target; the plan sets the target from the census, since the three copy planes are needed by function (`doc/plan.rst`).
- Hold buffers: 2,470 against 1.0's 2,085, from the ECO's 15 ps hold margin (1,240 before it, run 15).

To rebuild 1.1: a clean checkout of 74545a1, `build/` linked to an empty folder as `DEVELOPERS.md` says, then `make NUM_CORES=4 signoff` (layout about 18 minutes from an empty folder; it gives the `final.def` of a7aa701, and the sign-off took 81 minutes at 14 threads in run 18), `make NUM_CORES=14 signoff SIGNOFF_FLAGS=--release` and `make handoff handoff-readback`. `NUM_CORES` sets the sign-off's threads and the layout tools'; the layouts in `runs/` were built at 4. To rebuild 1.0, see 'Release 1.0'.

## Release 1.0

Release 1.0 is commit 4b99671. Its release run 11 (`--release`, nothing may stand open) gives **SIGNOFF PASS**: 29 checks pass, none fails, and the record check finds all 15 figures equal to `runs/signoff.csv`, which full run 10 wrote with `--record` on f938d55 (only documents changed between the two commits). The project's own checks pass on the same run. `make handoff handoff-readback` on the same checkout built views with the same checksums as the earlier build of this layout; the manifest names 4b99671.

The revised bench of 1.1 (run 18) found nothing new on 1.0: all twelve runs pass on 1.0's RTL, it catches 28 of 30 of 1.0's mutants as 1.0's bench did, and the differential run finds every output of 1.1 equal to 1.0's in every cycle of 60 runs. The four random seeds that failed on 1.0 were a fault of the bench, so 1.0 has no erratum (`runs/18-bench-1.1.rst`).

Open in 1.0, none of them a sign-off miss: the Liberty views' setup arc at `axi_bready` (4.6 to 9.9 ps pessimistic against flat timing, so the readback fails), the start utilization of 47.20% against 46 +- 1 on the frozen outline, the cell count over the estimate, mutants 6 and 9 without a proof, and the rest of the list below.

To rebuild 1.0: a clean checkout of 4b99671, `build/` linked to an empty folder, `make NUM_CORES=4 gds` (a rebuild of 4b99671 from an empty folder gave the same `synth.v` and `final.def`, SHA-256 33eba0b4, and a GDS that differs from the released one only in the dates of its records; `runs/11-release.rst`), then `make signoff SIGNOFF_FLAGS=--release` and `make handoff handoff-readback`. Release run 11 ran the sign-off recipe directly on an existing build folder (`runs/11-release.rst` says why).

## RTL freeze

RTL freeze was declared at de69fdd. The outline is fixed at a die of (0, 0) to (311.04, 77.76) um (24,186.5 um2) with the core at (1.08, 1.08) to (309.96, 76.68) um, 280 rows, 46.17% start utilization with the frozen RTL. The bumps are 16 um pads on a 50 um pitch in two rows: at y = 63.88 um, VSS at x = 25, 125 and 225 um and VDD at x = 75, 175 and 275 um; at y = 13.88 um, VDD at x = 25, 125 and 225 um and VSS at x = 75, 175 and 275 um. `doc/plan.rst` ('RTL freeze') gives the rule for later RTL changes.

One RTL change was made after freeze for an unmet requirement: the copy-back lanes hold two records and land one a cycle (8af9133), after the specification was changed and reviewed (`doc/design_review.rst`, rows C1 to C9). It added 168 flops and about 1,700 cells and raised the start utilization to 47.2% on the unchanged outline.

## What is closed

- Copy-back at two a cycle: each lane holds two records in flight and lands one a cycle; the mispredict run measures 2.000 on a split set of 16 records, and an assertion of the specification's rate rule runs in every run (`runs/bench-closure.rst`).
- Port-budget hold: the layout stages time each corner in a mode of its own, so the flow's port reference was sign-off's on layout C, and the ECO's extra padding of input paths went (69 paths before, 0 after; `runs/port-hold-and-hold-classes.rst`). On the 1.1 layouts the two picks differ again, by about 5 ps at FF, since sign-off extracts the clock feed faster; the ECO's 15 ps hold margin covers the gap (`runs/15-rails-and-eco-margins.rst`).
- Hold buffers by class: the scan stitch keeps each clock branch together, which took the scan shift class from 1,043 to 78 buffers; port-input padding and the remaining classes come from real logic and the constraints, and were left alone (same record).
- Mutants: 0, 10 and a new survivor 13 are caught by extended runs; 6 and 9 have bench assertions of the invariants that make them equivalent (`runs/bench-closure.rst`).
- The spill victim that indexes the usage rows cannot reach 48 to 63 (one-hot pick over 48 entries); the bench fails any move or wake that names an entry of 48 or more.
- IR rounds: no strap, via, feed-point or clock-buffer change was made since the first IR maps, and the grid was judged again on the final layout with no round called for (`runs/ir-rounds.rst`).
- Hand-off views with manifest and readback (`runs/handoff-views.rst`, `make handoff handoff-readback`), built for release 1.0 from 4b99671 (`runs/11-release.rst`) for release 1.1 from 74545a1 (`runs/19-release-1.1.rst`), for release 1.3 from 741ceca (`runs/21-signoff-1.3.rst`), and for release 1.4 from 943d96d (`runs/24-release-1.4.rst`, 27 of 27).
- Release 1.0: release run 11 on 4b99671, SIGNOFF PASS.
- Release 1.1: full run 18 on d199237 and release run 19 on 74545a1, SIGNOFF PASS, with the revised bench (`runs/18-bench-1.1.rst`, `runs/19-release-1.1.rst`).
- Release 1.3: full run 21 on 39886ff and release run 22 on a42cc78, SIGNOFF PASS, hand-off from 741ceca (`runs/21-signoff-1.3.rst`, `runs/22-release-1.3.rst`).
- Release 1.4: full run 23 on 3bf0143 and release run 24 on 943d96d, SIGNOFF PASS, hand-off from 943d96d (`runs/23-signoff-1.4.rst`, `runs/24-release-1.4.rst`).
- Start utilization: release 1.1 starts at 45.60% of the frozen core, within the 46 +- 1 that the floorplan check holds (47.20% in 1.0), so the check passes with no open row. Its placement density is 0.68, which keeps the copy engine beside the usage rows instead of spreading it over the bank (`runs/zones-1.1.rst`).

## What is open

- Cell count: 69,744 synthesized and 85,878 placed in 1.1 (73,440 and 90,871 in 1.0) against the estimate of about 50,000, at every entry count from 40 to 56 (`runs/03-entry-count.rst`, `doc/plan.rst` 'Block and sizes'). Nothing was added or cut to move it.
- Mutants without a proof: 6 (checkpoint read enable held high) and 11 (`rec_written[45]` in the pending update; 9 in 1.0's draw) survive in 1.0 and 1.1, and 20 (bit 4 of a row's end tag in the compare with `oldest`) in 1.1. Each is believed equivalent: the first two have bench assertions of their invariants in every run (`runs/bench-closure.rst`), and 20 changes the compare only for an unsettled end tag 48 or more tags ahead of `oldest`, which the tag window never holds (`runs/18-bench-1.1.rst`). These are arguments, not proofs. The drop sequence reaches 2,512 of 3,072 record and entry pairs (not entries 42 to 47), and rows kept closed across the wrap miss rows 26, 28 and 30 to 34.
- Hand-off readback, releases 1.0 to 1.3: the Liberty views read the rising-input setup of `axi_bready` up to 9.9 ps below flat timing at SS (pessimistic), outside the readback's 2 ps tolerance, and `rn_valid` and `rn_dst_valid` up to 8.1 ps above it within allowances set on layout C; `make handoff-readback` fails on the first. On release 1.4's layout every arc lies within 2 ps and the readback passes (run 24), which does not show the cause mended. The same figure comes out of the view writer with the full constraints or with only the clock and derates, from the database or from the netlist and parasitics, so the fault lies in the view writer; its cause inside it was not found (`runs/handoff-views.rst`).
- In 1.0 only (cured in 1.1, see 'Release 1.1'): skew rose from 23.7 and 28.0 ps (layout C) to 50.5 and 60.0 ps at SS and FF; it meets 80 ps. The routed clock spine that feeds every tap but the bank's carries 31% more capacitance than on layout C, its slew at the taps rose from 57 to 73 ps, and every unit behind it arrives 20 to 30 ps later while the bank's gated branches do not move. The tree stage levels the taps on estimated wires before routing. A cure (spine routed first, or levelled on the extracted spine) needs a new layout and was not made (`runs/skew-trace.rst`).
- In 1.0 only (cured in 1.1 by buffers that share no rail, see 'Release 1.1'): the worst drop on every 1.0 layout sits at the two macro clock buffers of the north-west checkpoint column (1.279%, 1.60% at 1.25 times against 2%); a buffer sized to its pin would remove most of it and has not been built (`runs/ir-rounds.rst`).
- The workload run reads L2 only through copy-backs, which it does not make in its window, and writes a checkpoint in about half its cycles; IR is judged at the power sign-off measures from that run plus 1.5 mW a macro, as the plan's activity rule gives. Every IR figure is an estimate on that macro figure.
- In the layout tool, the sign-off command's SDC procedure that picks the port reference register can pick a macro clock pin, which sign-off does not take (`runs/port-hold-and-hold-classes.rst`); on 1.0's final layout the flow's and sign-off's figures agreed, so it did not bite there.
- The path from the L2 macros' read data to the copy engine's parity flags crosses about 170 um of the strip; it passes, but its slack moves by tens of ps between rebuilds.

## Test and build

The checks that run on every landing are started from the root of a checkout:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the lock, design and bench checks of the configurations of releases 1.2, 1.3 and 1.4 on their patched sources, the flow through detailed placement, the equivalence check of the placed netlist against the RTL, the sign-off command's early constraint check on the placed design, and the floorplan and scan check. `make signoff` rebuilds every stage to GDS, both ECOs and release 1.4's layout, runs the whole sign-off of each configuration in `SIGNOFF_CONFIGS` (1.1, 1.2, 1.3 and 1.4 by default; `SIGNOFF_CONFIGS=prf_r14` for the current release alone) with `--record` and the project's own checks on each (`checks.mk`); `SIGNOFF_FLAGS=--release` runs the release. `make handoff handoff-readback` builds and reads back the views for chip integration, `make layout14-picture` draws the picture above, and `make layout-picture` that of 1.1. `make eco-sources eco-synth eco-layout eco-gds` builds release 1.2 from 1.1's database and `make eco13-sources eco13-synth eco13-layout eco13-gds` release 1.3 from 1.2's, `make eco-picture` and `make eco13-picture` draw their pictures, `make eco13-find` checks the committed table of 1.3's pin changes, `make eco14-sources layout14` builds release 1.4 and `make layout14-picture` draws it, `make -f checks.mk reset-assert-sim reset-assert-cone` (with `reset-assert-before` and `reset-assert-cone-before` on 1.3) run 1.4's reset-assertion checks, and `make -f checks.mk diff-1.1` runs release 1.2 beside 1.1 at every pin. `make -f checks.mk diff-1.0` runs the bench on the RTL and release 1.0 side by side and compares every output in every cycle; it finds no difference and passes every run, seeds 3 to 50 of the random run included (`runs/release-diff.rst`, `runs/18-bench-1.1.rst`). `DEVELOPERS.md` says how to set up a build folder and run a release. Build results go to `build/`, which may be a link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. KLayout merges the GDS and draws the unit picture, and OpenROAD draws the other pictures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `sim/` | the behavioural model of the SRAM macro |
| `model/`, `tb/` | the reference model and the lockstep testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks and utility scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, records and pictures |
| `eco/` | the patches of release 1.2 to RTL, model, bench and reset bench, in `eco/1.3` those of release 1.3, and in `eco/1.4` those of release 1.4 with its reset-assertion bench |
| `tools/` | everything that names a particular tool |
