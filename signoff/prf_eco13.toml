# Release 1.3: release 1.2 with two RTL mends, made as an ECO on 1.2's
# routed database. The sources are 1.2's patched copy with the patches of
# eco/1.3 (make eco13-sources), and files.synth is that RTL synthesized
# again, so that equivalence proves the ECO's netlist against it.
include = "signoff/prf.common.toml"
design = "build/eco13/design.json"

[files]
synth = "build/eco13/synth/synth.v"
def = "build/eco13/layout/final.def"
gds = "build/eco13/layout/final.gds"

# FROZEN
# The ECO keeps 1.2's ports, pin shapes and order, outline and every placed
# cell where it was, and its clock tree but for the two flops that it adds.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["ctl.core_rst_meta*", "ctl.core_rst_ctl*"]
reason = "the two flops of the core reset's copy on ctl_clk are new sinks of the control port's clock leaf; fillers, which give way under the new cells, are not counted as cells"

# TARGETS OF THE ECO
# The plan's counts (doc/plan.rst, 'Release 1.3: two RTL mends by ECO'): no
# start cell moves or goes, 69 cells and no more than eight hold buffers are
# added, and no more than 170 nets are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 77

[[goal]]
figure = "nets_rerouted"
max = 170
