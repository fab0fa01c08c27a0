source flow/common.tcl

load_stage scan_stitch
set_dont_use [env_list LAYOUT_DONT_USE]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
# Every switching port meets one buffer next to its pin, so that the
# neighbour's load and drive stop at a known cell. Constant ports and the
# clocks are left out.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# REPAIR
# Slew, capacitance and fanout, which also gives scan enable its buffer
# tree, then setup against ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/placement.rpt
global_connect

# SUPPLY
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# TIMING
# Every gap is reported; an endpoint without a constraint, a register
# without a clock, a broken generated clock or a loop stops the flow.
estimate_parasitics -placement
check_setup -verbose > $report_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
  > $report_dir/check_setup_fatal.rpt
set check [open $report_dir/check_setup_fatal.rpt]
set problems [string trim [read $check]]
close $check
if {$problems ne ""} {
  puts $problems
  fail "the constraints leave endpoints untimed, see $report_dir/check_setup_fatal.rpt"
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/placed_endpoints.rpt
set summary [open $report_dir/placed_timing.rpt w]
puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]]"
puts $summary "total negative setup slack [format %.1f [sta::total_negative_slack -max]]"
close $summary

# The bank's own paths: the read from the registered names and the bypass
# into the operand registers, the writes into the entries and the late
# write enable into the entry clock gates
foreach {group from to} {
  reads    *read_port*_q*/CLK *operand_q*/D
  operands {}                 *operand_q*/D
  storage  {}                 *value_q*/D
  gates    {}                 *entry*/ENA
} {
  set options [list -to [get_pins -quiet $to]]
  if {$from ne ""} {
    lappend options -from [get_pins -quiet $from]
  }
  if {[llength [lindex $options 1]] > 0} {
    report_checks -path_delay max {*}$options -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup_$group.rpt
  }
}

# OUTPUTS
save_stage placed
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $build_dir/placed.v
