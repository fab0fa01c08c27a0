`prf` is the two-level integer physical register file of one out-of-order server core, built as one flat ASAP7 block at 900 MHz.

The first level is a bank of 48 entries of 64 bits in flops with four read ports, two write ports and a writeback bypass. The second level holds 64 values in four 32x46 SRAM macros. The block also holds the rename map with 32 checkpoints in six more macros, a usage row for every first-level entry, a copy engine that spills dead values and copies live ones back after a mispredict, and an AXI4-Lite control port. The behaviour is specified in `doc/interface.rst`, the physical plan in `doc/plan.rst`.

![Routed layout, 307.8 x 77.0 um](runs/pictures/routed-1.png)

**The design is not signed off.** It is routed to GDS and a full sign-off run has been made on it; the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the run named in the last column; runs are described in `runs/`.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, func | 0 ps | -35.2 ps (flow's own timing after the ECO) | open | 04, RTL 282cba4, flow ce48a30 |
| Hold at FF, func | 0 ps | +9.2 ps (flow's own timing) | met in the flow | 04 |
| Placed setup at SS, ideal clocks | within 56 ps | +8.8 ps | met | 02, 229fa90 |
| Core-domain skew | 80 ps | 38.4 ps SS, 45.9 ps FF (own script) | met | 04 |
| SLVT share | 25% of cells | 1.13% | met | 04 |
| Router violations, overflow | 0 | 0, 0 | met | 04 |
| LVS, equivalence of the routed netlist | clean | pass | met | 05 (sign-off) |
| Scan chains | 16, every flop | 16 of 16 shift, 473 to 474 flops each (own script) | met | 04 |
| Control outputs known after reset | none unknown | 0 of 11 unknown (own four-state run) | met | RTL of 282cba4 |
| Start utilization, 4:1 strip | 46% | 46.16%, 307.8 x 76.95 um die | met | 02 |
| Reads through the bank in the workload | at least 4.0 a cycle | 3.91 | open | bench at a13406c |
| Bench runs passing | all | 3 of 5 (random seeds 2 and 4 fail) | open | bench at a13406c |
| Mutants | 26 of 30 and 14 of 20 | not drawn (the RTL reads differently in Yosys) | open | CI trial |
| Coverage | 90% lines and branches | not measured | open | 05 |
| Static IR drop, 1.25 x virus power | 3% per rail, 2% at clock cells | see `runs/05-signoff-first.rst` | open | 05 |
| Cells | about 50,000 | 69,875 synthesized, 85,865 placed | over the estimate | 03, 04 |

The cell count is over the estimate at any entry count from 40 to 56; `runs/03-entry-count.rst` gives the figures and why 48 entries are kept.

## What is open

- Setup at SS after routing misses by 35 ps; the ECO fixes hold but does not recover it.
- Every port needs a buffer (sign-off's electrical check); the placement stage does not insert them yet.
- Two random bench runs fail, the workload reaches 3.91 reads a cycle, and the bench has only the workload and random runs so far. The directed runs (mispredict storms, undo walks, the 32-branch window, delayed releases, resets, AXI, parity) are not written yet.
- The mutant check stops before drawing mutants, because the RTL as Yosys reads it differs from the simulation in `rn_src_name`.
- Coverage, IR drop at the clock cells and the power-virus activity rule of `doc/plan.rst` are not yet run to a result.
- RTL freeze is not declared.

## Test

The checks that run on every landing are started from the root of a checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through detailed placement, the equivalence check of the placed netlist against the RTL, the sign-off command's early constraint check on the placed design, and the floorplan and scan check. `make signoff` rebuilds every stage to GDS and runs the whole sign-off and the project's own checks (`checks.mk`).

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
