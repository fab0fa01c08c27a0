# Release 1.4: release 1.3 with the control port's registers cleared and
# loaded whole as a reset asserts, made as an ECO on 1.3's routed database.
# The sources are 1.3's patched copy with the patches of eco/1.4 (make
# eco14-sources), and files.synth is that RTL synthesized again, so that
# equivalence proves the ECO's netlist against it.
include = "signoff/prf.common.toml"
design = "build/eco14/design.json"

[files]
synth = "build/eco14/synth/synth.v"
def = "build/eco14/layout/final.def"
gds = "build/eco14/layout/final.gds"

# FROZEN
# The ECO keeps 1.3's ports, pin shapes and order, outline and every placed
# cell where it was, and its clock tree but for the two flops that it adds.
# The two stages of the core reset's copy on ctl_clk keep their place and
# clock, under the names of their synchronizer.
[frozen]
start = "build/eco13/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["ctl.core_rst_meta*", "ctl.core_rst_ctl*", "ctl.core_rst_clk_sync.*"]
reason = "the two flops of the core reset's copy on clk are new sinks of a counter's clock leaf, and the two stages of the copy on ctl_clk are renamed in place; fillers, which give way under the new cells, are not counted as cells"

# TARGETS OF THE ECO
# The plan's counts (doc/plan.rst, 'Release 1.4: whole values as a reset
# asserts'): no start cell moves, the two renamed stages count as removed
# and added again, nine cells and no more than ten hold buffers are added,
# and no more than 60 nets are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "nets_rerouted"
max = 60
