# Working on prf

## Build folder

Every result goes to `build/` in the checkout. Make it a link to a folder outside the checkout before the first `make`, so that a fresh clone does not fill the source tree and a build survives a new checkout:

    mkdir -p /var/cache/prf-build
    ln -s /var/cache/prf-build build

The link is not committed. Each layout stage records the content of its inputs and is redone only when that content changes, not when a file's date does, so a new clone pointed at an old build folder rebuilds nothing that is still valid. An empty folder rebuilds everything from the committed files.

## Everyday checks

| Command | What it runs | Time |
|---|---|---|
| `make ci` | the checks that run on every landing (see the README) | about 15 min |
| `make -f checks.mk diff-1.0` | the bench on the RTL and on release 1.0 side by side, every output compared every cycle | about 2 min |
| `make NUM_CORES=4 gds` | every layout stage to the merged GDS | 7 to 18 min |

`NUM_CORES` sets the layout tools' threads. The layouts in `runs/` were built at 4, and the same inputs at the same thread count give the same layout.

## Bench

The bench is `tb/prf_tb.sv`, with its twelve runs listed in `design.json`. It draws its stimulus from its own generator, seeded by `+seed=N`, and must give the same stimulus in every simulator. Every draw from the generator is therefore a statement of its own: the language leaves open the order in which the operands of one expression and the arguments of one call are evaluated, and the two simulators in use differ in it (`tools/README.rst`). `+trace=N` prints the life of L1 entry N.

## Sign-off and release

Sign-off is the installed `signoff` command, run on a clean checkout with the machine to itself:

1. `make NUM_CORES=14 signoff` builds any stage that is out of date (release 1.1, the ECO of release 1.2 on it, the ECO of release 1.3 on that, and release 1.4's own layout), signs off each configuration of `SIGNOFF_CONFIGS` in turn (`signoff/prf.toml`, `signoff/prf_eco.toml`, `signoff/prf_eco13.toml`, `signoff/prf_r14.toml` by default) with `--record` (which writes their rows of `runs/signoff.csv`) and then runs the project's own checks on each. `SIGNOFF_CONFIGS=prf_r14` signs off the current release alone. Build the layouts first with `make NUM_CORES=4 layout14 eco13-gds`, so that they are built at the thread count of the records. Commit `runs/signoff.csv` and the run record.
2. `make NUM_CORES=14 signoff SIGNOFF_FLAGS=--release` on the same commit, or a later one with only documents changed. Its record check compares the figures with `runs/signoff.csv`. The four timing audits at the end of each configuration's run take one thread each, so plan about 90 minutes a configuration. The configurations run one after the other: two side by side need more than the 47 GB of memory of the machine in use.
3. `make handoff handoff-readback` from the same checkout builds and reads back the views for chip integration; `build/handoff/manifest.tsv` names the commit.

Only SIGNOFF PASS counts. Each run gets a record in `runs/` with the summary lines of its report.
