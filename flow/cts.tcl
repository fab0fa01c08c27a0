source flow/common.tcl
source flow/corners.tcl
source flow/clock.tcl

# LIBRARIES
read_corner_libraries
read_db $build_dir/placed.odb
define_corner_scenes
read_corner_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
# The trunk is priced on the layers that it is routed on, at their
# capacitance for the least width; its wide wire extracts far heavier.
foreach layer [split $::env(CLOCK_TRUNK_LAYERS) -] {
  set_layer_rc -layer $layer -capacitance $::env(CLOCK_TRUNK_CAPACITANCE)
}
set_dont_use [env_list LAYOUT_DONT_USE]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set clock_port [[block] findBTerm $::env(CLOCK_PORT)]
set clock_net [$clock_port getNet]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their pins leave the clock net here and hang on the
# register tree once it is built.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[is_macro [$iterm getInst]]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# TRUNK
# The clock enters at the east edge. A feed of buffers along the midline
# carries it to the middle of the strip, where the last one drives the
# spine, one wire out to tap buffers spaced evenly both ways.
set core [[block] getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set mid_x [expr {($core_x0 + $core_x1) / 2}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set entry_x [expr {min([[$clock_port getBBox] xMin], $core_x1) - [dbu 2]}]

# A buffer and the net it drives; the net takes the name, the buffer the
# name with _buf, since parasitics files may confuse a net and an instance
# of one name.
proc add_clock_buffer {name master_name x y input} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create [block] $master ${name}_buf]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create [block] $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set feed_count $::env(CLOCK_FEED_BUFFERS)
set feed_step [expr {($entry_x - $mid_x) / ($feed_count - 1)}]
set trunk_nets [list $clock_net]
for {set index 0} {$index < $feed_count} {incr index} {
  lappend trunk_nets [add_clock_buffer clock_feed_$index $::env(CLOCK_TRUNK_CELL) \
    [expr {round($entry_x - $index * $feed_step)}] $mid_y [lindex $trunk_nets end]]
}
set spine [lindex $trunk_nets end]
$spine rename clock_spine

# An even number of taps, so that the spine is the same both ways
set core_width [expr {$core_x1 - $core_x0}]
set tap_count [expr {2 * max(1, round($core_width / [dbu $::env(CLOCK_TAP_PITCH)] / 2.0))}]
set tap_pitch [expr {double($core_width) / $tap_count}]
set tap_nets {}
for {set index 0} {$index < $tap_count} {incr index} {
  lappend tap_nets [add_clock_buffer clock_tap_$index $::env(CLOCK_TAP_CELL) \
    [expr {round($core_x0 + ($index + 0.5) * $tap_pitch)}] $mid_y $spine]
}
puts "clock trunk: $feed_count feed buffers, $tap_count taps [format %.1f [um $tap_pitch]] um apart"

# GATED BRANCHES
# A gate and the tree behind it take about two buffer stages more than a
# register tap, so the gates take their clock from the feed one stage
# ahead of the spine: the bank's entry gates through a tap of their own at
# their centre column, every other gate through a tap beside it.
set bank [dict get [zone_geometry] bank]
set entry_gates {}
set other_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  if {$x >= [lindex $bank 0] && $x <= [lindex $bank 1]} {
    lappend entry_gates $iterm
  } else {
    lappend other_gates $iterm
  }
}
set gate_feed [lindex $trunk_nets end-1]
if {[llength $entry_gates] > 0} {
  set gate_x [expr {round([tcl::mathop::+ {*}[lmap iterm $entry_gates {[[$iterm getInst] getBBox] xCenter}]] \
    / double([llength $entry_gates]))}]
  set net [add_clock_buffer clock_tap_bank $::env(CLOCK_TAP_CELL) $gate_x $mid_y $gate_feed]
  lappend tap_nets $net
  foreach iterm $entry_gates {
    $iterm disconnect
    $iterm connect $net
  }
}
set index 0
foreach iterm $other_gates {
  set box [[$iterm getInst] getBBox]
  set net [add_clock_buffer clock_tap_gate_$index $::env(CLOCK_TAP_CELL) [$box xCenter] [$box yCenter] $gate_feed]
  lappend tap_nets $net
  $iterm disconnect
  $iterm connect $net
  incr index
}

# Each register goes to the tap of its stretch of the strip.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_feed_* [$inst getName]]} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  set index [expr {min($tap_count - 1, max(0, int(($x - $core_x0) / $tap_pitch)))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $index]
}

# The feed and the spine take five times the least width, the first step of
# the kit's width table on every layer that has one. The router drops a rule
# whose width is not in the table, so a trunk at twice the width came out at
# the least width while the tree stage levelled the taps on the wide wire.
# Wide wires keep the spacing that the table gives them: with twice that,
# global routing found M6 too full beside the bank and moved half of the
# spine down to M4.
create_ndr -name clock_trunk -width *5
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [lmap net $trunk_nets {$net getName}]

# The builder keeps the trunk as it stands.
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}
foreach inst [[block] getInsts] {
  if {[string match clock_feed_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[string match clock_feed_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# BRANCHES
estimate_parasitics -placement
clock_tree_synthesis -buf_list [env_list CTS_BUFFERS] -max_skew $::env(CTS_MAX_SKEW) \
  -useful_skew 0 -no_gate_clones

# MACROS ON THE TREE
# Each macro clock pin gets a buffer beside it, of the size of the nearest
# leaf buffer and fed from the same net, so that it sits at the level of the
# flops; one pin is about the load of a leaf.
set leaves {}
foreach inst [[block] getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
# A macro's two clock pins stand 0.1 um apart, so buffers beside both would
# sit on one rail and add their currents on its short segment (the local part
# of the drop at the macro clock buffers, runs/ir-rounds.rst). The buffer of
# each macro's lower pin goes MACRO_CLOCK_ROW_OFFSET rows below it, that of
# the upper pin as many rows above, so that the pair shares no rail.
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set row_offset [expr {$::env(MACRO_CLOCK_ROW_OFFSET) * $row_height}]
set pin_side {}
set pair_buffers {}
foreach iterm $macro_pins {
  set macro [[$iterm getInst] getName]
  set y [[$iterm getBBox] yCenter]
  foreach other $macro_pins {
    if {$other ne $iterm && [[$other getInst] getName] eq $macro} {
      dict set pin_side $iterm [expr {$y < [[$other getBBox] yCenter] ? -1 : 1}]
    }
  }
}
set macro_index 0
foreach iterm $macro_pins {
  set x [[$iterm getBBox] xCenter]
  set y [[$iterm getBBox] yCenter]
  if {[dict exists $pin_side $iterm]} {
    set y [expr {$y + [dict get $pin_side $iterm] * $row_offset}]
  }
  set nearest {}
  set best 0
  dict for {name leaf} $leaves {
    set distance [expr {abs([[$leaf getBBox] xCenter] - $x) + abs([[$leaf getBBox] yCenter] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  dict lappend pair_buffers [[$iterm getInst] getName] clock_macro_${macro_index}_buf
  $iterm connect [add_clock_buffer clock_macro_$macro_index [[$nearest getMaster] getName] $x $y \
    [[$nearest findITerm A] getNet]]
  incr macro_index
}
detailed_placement

# The rows that the macro clock buffers came to after legalisation; a pair
# less than two rows apart shares a rail and is marked.
set rows_report [open $report_dir/cts_macro_rows.rpt w]
set core_y0 [[[block] getCoreArea] yMin]
set shared 0
dict for {macro names} $pair_buffers {
  set rows [lmap name $names {
    expr {([lindex [[[block] findInst $name] getLocation] 1] - $core_y0) / $row_height}
  }]
  set apart [expr {[llength $rows] == 2 ? abs([lindex $rows 0] - [lindex $rows 1]) : 2}]
  if {$apart < 2} {
    incr shared
  }
  puts $rows_report [format "%-12s %s rows %s%s" $macro $names $rows [expr {$apart < 2 ? "  shares a rail" : ""}]]
}
puts $rows_report "pairs on a shared rail: $shared"
close $rows_report

# TIMING AFTER THE TREE
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the clocks are propagated and the wires
# estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_corner_constraints

# BRANCH LEVELLING
# The builder balances each branch below its tap, but not the branches
# against each other: their depths differ with their loads, and the gated
# ones start early. Each branch that ends early is slowed to the latest one
# by a smaller tap buffer, and by delay buffers ahead of its tap where that
# is not enough.
set branches {}
foreach net $tap_nets {
  dict set branches [$net getName] [branch_sinks $net]
}
set target 0
dict for {name sinks} $branches {
  if {[llength $sinks] > 0} {
    set target [expr {max($target, [branch_latency $sinks])}]
  }
}

# The trunk is opened for the levelling and held again after it.
set trunk [concat $trunk_nets [lmap net $tap_nets {[$net getFirstOutput] getInst}]]
foreach object $trunk {
  $object setDoNotTouch 0
}
set trim_cells [env_list CLOCK_TRIM_CELLS]
set report [open $report_dir/cts_levels.rpt w]
puts $report [format "latest branch %.1f ps" $target]
dict for {name sinks} $branches {
  if {[llength $sinks] == 0} {
    continue
  }
  set tap_inst [[[[block] findNet $name] getFirstOutput] getInst]
  lassign [level_branch $tap_inst $sinks $target $trim_cells $::env(CLOCK_TRIM_STAGES)] stages cell latency
  puts $report [format "%-20s %-22s %d delay stages, %.1f ps" $name $cell $stages $latency]
}
foreach inst [[block] getInsts] {
  if {[string match clock_tap_*_delay_buf* [$inst getName]]} {
    lappend trunk $inst
  }
}
close $report
foreach object $trunk {
  $object setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# Test mode is held by case analysis in the functional constraints, and its
# net gets a buffer tree only when asked.
repair_design -case_ports
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
set summary [open $report_dir/cts_timing.rpt w]
foreach corner {slow fast} {
  puts $summary "$corner worst setup slack [format %.1f [sta::worst_slack -max -corner $corner]]"
  puts $summary "$corner worst hold slack [format %.1f [sta::worst_slack -min -corner $corner]]"
}
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts $summary "cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
close $summary

# OUTPUTS
save_stage cts

# Skew is the tree's own spread, so the derates are left out of this report.
foreach corner $corners {
  set_mode $corner
  unset_timing_derate
  report_clock_latency -scenes $corner > $report_dir/cts_latency_$corner.rpt
}
