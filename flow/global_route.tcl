source flow/common.tcl
source flow/corners.tcl

# LIBRARIES
read_corner_libraries
read_db $build_dir/cts.odb
define_corner_scenes
set ::clock_tree_built 1
# The router takes the clock nets from the constraints, to keep them on
# their own layers.
read_corner_constraints
source $::env(SET_RC_TCL)
set_dont_use [env_list LAYOUT_DONT_USE]

# GLOBAL ROUTE
# Signals stay below M8, which the chip's supply mesh holds. The kit has no
# antenna rules, so no diodes are planned.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
# The port budgets take their reference register from the arrivals on
# these wires, so the constraints are read again.
read_corner_constraints
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/groute_setup_before.rpt

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $report_dir/groute_placement.rpt
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_limits.rpt
set summary [open $report_dir/groute_timing.rpt w]
foreach corner {slow fast} {
  puts $summary "$corner worst setup slack [format %.1f [sta::worst_slack -max -corner $corner]]"
  puts $summary "$corner worst hold slack [format %.1f [sta::worst_slack -min -corner $corner]]"
}
close $summary

# OUTPUTS
save_stage groute
write_guides $build_dir/groute.guide
