source flow/common.tcl
source flow/corners.tcl

# LIBRARIES
read_corner_libraries
read_db $build_dir/groute.odb
define_corner_scenes
set ::clock_tree_built 1
read_corner_constraints
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ENTRY CHECK
# The router starts only on a layout whose setup is nearly met; a far miss
# goes back to the logic first.
estimate_parasitics -global_routing
# The port budgets take their reference register from the arrivals on
# these wires, so the constraints are read again.
read_corner_constraints
set slack [sta::worst_slack -max -corner slow]
if {$slack < $::env(ROUTE_SETUP_LIMIT)} {
  fail "setup misses by [format %.1f $slack] ps at global route, beyond ROUTE_SETUP_LIMIT"
}

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/droute_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
set_thread_count $::env(NUM_CORES)

set violations [detailed_route_num_drvs]
set summary [open $report_dir/droute_violations.rpt w]
puts $summary "router violations $violations"
close $summary
puts "router violations $violations"

# OUTPUTS
# The database is written before extraction, which drops the router's
# patches.
save_stage droute

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $build_dir/droute.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/droute.spef
}
read_corner_constraints
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/droute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/droute_hold.rpt
set summary [open $report_dir/droute_timing.rpt w]
foreach corner {slow fast} {
  puts $summary "$corner worst setup slack [format %.1f [sta::worst_slack -max -corner $corner]]"
  puts $summary "$corner worst hold slack [format %.1f [sta::worst_slack -min -corner $corner]]"
}
close $summary
