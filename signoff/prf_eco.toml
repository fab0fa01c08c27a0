# Release 1.2: release 1.1 with the PARITY_LOG overflow bit, made as an ECO
# on 1.1's routed database. The sources are 1.1's with the patches of eco/
# (make eco-sources), and files.synth is the patched RTL synthesized again,
# so that equivalence proves the ECO's netlist against the changed RTL.
include = "signoff/prf.common.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# FROZEN
# The ECO keeps 1.1's ports, pin shapes and order, outline and every placed
# cell where it was, and its clock tree but for the one flop that it adds.
# The start is 1.1's final DEF: sign-off's layout reader takes databases of
# an older schema than the layout tool writes.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["ctl.log_overflow*"]
reason = "the overflow flop is a new sink of log_valid's clock leaf; fillers, which give way under the new cells, are not counted as cells"

# TARGETS OF THE ECO
# The plan's counts (doc/plan.rst, 'Release 1.2: parity log overflow by
# ECO'): no start cell moves or goes, five cells and no more than four hold
# buffers are added, and no more than 40 nets are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "nets_rerouted"
max = 40
