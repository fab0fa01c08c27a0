source flow/common.tcl
source flow/corners.tcl

# RELEASE 1.2: PARITY_LOG OVERFLOW BIT
# A functional ECO on release 1.1's routed database (final.def 0f18709e):
# one scan flop and four gates, placed in free sites beside the logic that
# they join, on the plan of doc/plan.rst. No placed cell moves; only fillers
# give way. Every net that the ECO names was read from that database, and
# each is checked against its drivers before anything is changed, so that
# the stage stops on any other start.
set eco_dir $::env(ECO_LAYOUT_DIR)
file mkdir $eco_dir $eco_dir/reports
set report_dir $eco_dir/reports

read_corner_libraries
read_db $::env(ECO_START)
define_corner_scenes
set ::clock_tree_built 1
read_corner_constraints
source $::env(SET_RC_TCL)
set_dont_use [env_list LAYOUT_DONT_USE]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO start: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "ECO start: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    fail "ECO start: net [$net getName] has no driver"
  }
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
}

proc expect_driver {net inst pin} {
  lassign [driver_of $net] driver driver_pin
  if {$driver ne $inst || $driver_pin ne $pin} {
    fail "ECO start: [$net getName] is driven by $driver/$driver_pin, not $inst/$pin"
  }
}

# NETS THAT THE CHANGE JOINS
# log_valid's next state is (log_valid | any error) & ~(core reset | clear),
# one OA21 whose inputs give three of the nets; the parity counter's AND of
# the two lane errors gives the fourth. PARITY_LOG's address decode is the
# third input of the AND term that reads log_valid into rdata_q[31].
set log_valid [find_inst {ctl.log_valid$_SDFFE_PP0P_}]
set valid_next [find_inst _120810_]
expect_driver [pin_net $log_valid D] _120810_ Y
set valid_net [pin_net $valid_next A1]
set any_error [pin_net $valid_next A2]
set keep_log [pin_net $valid_next B]
expect_driver $valid_net _075953_ Y
if {[[pin_net [find_inst _075953_] A] getName] ne [[pin_net $log_valid QN] getName]} {
  fail "ECO start: _075953_ does not invert log_valid"
}
expect_driver $any_error _120790_ Y
set lane_errors [find_inst _120788_]
foreach pin {A B} {
  if {[[pin_net $lane_errors $pin] getName] ne [[pin_net [find_inst _120790_] $pin] getName]} {
    fail "ECO start: _120788_ does not take the two lane errors of _120790_"
  }
}
set both_errors [pin_net $lane_errors Y]

set rdata_30 [find_inst {ctl.rdata_q[30]$_DFFE_PP_}]
set rdata_30_next [find_inst _104334_]
expect_driver [pin_net $rdata_30 D] _104334_ Y
set read_30 [pin_net $rdata_30_next A2]
expect_driver $read_30 _075241_ Y
set rdata_31_term [find_inst _104335_]
if {[[pin_net $rdata_31_term B2] getName] ne [$valid_net getName]} {
  fail "ECO start: _104335_ does not read log_valid"
}
set log_address [pin_net $rdata_31_term B3]
expect_driver $log_address _075216_ Y

foreach {name net} [list valid $valid_net any_error $any_error keep_log $keep_log both_errors $both_errors \
    read_30 $read_30 log_address $log_address] {
  puts [format "ECO net %-12s %-12s driven by %s" $name [$net getName] [driver_of $net]]
}

# TIMING OF 1.1
# The routed wires of 1.1 from its ECO stage; the fillers add none.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_corner_constraints

proc findings {} {
  return [dict create \
    slow_setup [sta::worst_slack -max -corner slow] \
    fast_setup [sta::worst_slack -max -corner fast] \
    slow_hold [sta::worst_slack -min -corner slow] \
    fast_hold [sta::worst_slack -min -corner fast] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Worst setup at the slow corner and hold at the fast one, of the paths
# through each pin that the ECO loads or rewires
proc pin_slacks {pins} {
  set lines {}
  foreach pin $pins {
    set setup [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -scenes fast -group_path_count 1] 0]
    lappend lines [format "%-40s setup %8s  hold %8s  (%s / %s)" $pin \
      [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}] \
      [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}] \
      [expr {$setup eq "" ? "-" : [get_full_name [get_property $setup endpoint]]}] \
      [expr {$hold eq "" ? "-" : [get_full_name [get_property $hold endpoint]]}]]
  }
  return $lines
}

set watched [list _120810_/A1 _120810_/A2 _120810_/B _120788_/Y _075241_/Y _075216_/Y \
  {ctl.rdata_q[30]$_DFFE_PP_/D} {ctl.log_valid$_SDFFE_PP0P_/SI}]
set summary [open $report_dir/overflow_eco.rpt w]
puts $summary "start: [findings]"
puts $summary "paths through the pins that the ECO touches, in 1.1:"
foreach line [pin_slacks $watched] {
  puts $summary "  $line"
}

set cells {}
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# NETLIST CHANGE
proc new_inst {master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no cell $master"
  }
  return [odb::dbInst_create [block] $lib_master $name]
}

proc new_net {name} {
  return [odb::dbNet_create [block] $name]
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The flop takes log_valid's clock leaf and scan enable, and goes into
# log_valid's chain just ahead of it. The scan flop has only QN.
set overflow [new_inst SDFHx1_ASAP7_75t_R {ctl.log_overflow$_SDFFE_PP0P_}]
set overflow_n [new_net ctl.log_overflow_n]
set overflow_q [new_net ctl.log_overflow]
set overflow_set [new_net ctl.log_overflow_set]
set overflow_next [new_net ctl.log_overflow_next]
set read_30_new [new_net ctl.read_value_30]

join_pin $overflow CLK [pin_net $log_valid CLK]
join_pin $overflow SE [pin_net $log_valid SE]
join_pin $overflow SI [pin_net $log_valid SI]
join_pin $overflow QN $overflow_n
join_pin $log_valid SI $overflow_n
join_pin $overflow D $overflow_next

set invert [new_inst INVx1_ASAP7_75t_R ctl.eco_overflow_inv]
join_pin $invert A $overflow_n
join_pin $invert Y $overflow_q

# set when an error lands on a valid log, or both lanes err at once
set set_term [new_inst AO21x1_ASAP7_75t_R ctl.eco_overflow_set]
join_pin $set_term A1 $valid_net
join_pin $set_term A2 $any_error
join_pin $set_term B $both_errors
join_pin $set_term Y $overflow_set

# held or set, unless a core reset or a clear of the log
set next_term [new_inst OA21x2_ASAP7_75t_R ctl.eco_overflow_next]
join_pin $next_term A1 $overflow_q
join_pin $next_term A2 $overflow_set
join_pin $next_term B $keep_log
join_pin $next_term Y $overflow_next

# read as bit 30 of PARITY_LOG, beside ID's constant bit 30
set read_term [new_inst AO21x1_ASAP7_75t_R ctl.eco_read_30]
join_pin $read_term A1 $log_address
join_pin $read_term A2 $overflow_q
join_pin $read_term B $read_30
join_pin $read_term Y $read_30_new
join_pin $rdata_30_next A2 $read_30_new

set added [list $overflow $invert $set_term $next_term $read_term]

# PLACEMENT
# Each new cell takes the run of fillers nearest the middle of the pins it
# joins, in its own row or the rows around it; the fillers under it go and
# the rest of the run is filled again at the end.
proc fillers_by_row {} {
  set rows {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  dict for {y fillers} $rows {
    dict set rows $y [lsort -integer -index 0 $fillers]
  }
  return $rows
}

proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    fail "[$inst getName] joins no placed cell"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_in_fillers {inst rows_var} {
  upvar $rows_var rows
  set width [[$inst getMaster] getWidth]
  set site [[lindex [[block] getRows] 0] getSite]
  set pitch [$site getWidth]
  lassign [pin_centre $inst] target_x target_y
  set best {}
  dict for {y fillers} $rows {
    # contiguous runs of fillers in this row
    set runs {}
    set run {}
    set end {}
    foreach filler $fillers {
      lassign $filler x w
      if {$end ne "" && $x != $end} {
        lappend runs $run
        set run {}
      }
      lappend run $filler
      set end [expr {$x + $w}]
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
    foreach run $runs {
      set start [lindex $run 0 0]
      set stop [expr {[lindex $run end 0] + [lindex $run end 1]}]
      if {$stop - $start < $width} {
        continue
      }
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($start, min($x, $stop - $width))}]
      set x [expr {$start + (($x - $start) / $pitch) * $pitch}]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $run]
      }
    }
  }
  if {$best eq ""} {
    fail "no free run of sites for [$inst getName]"
  }
  lassign $best cost x y run
  set orient [[lindex $run 0 2] getOrient]
  set kept {}
  set removed 0
  foreach filler [dict get $rows $y] {
    lassign $filler fx fw finst
    if {$fx < $x + $width && $fx + $fw > $x} {
      odb::dbInst_destroy $finst
      incr removed
    } else {
      lappend kept $filler
    }
  }
  dict set rows $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [format "%-34s %-20s at (%.3f, %.3f) %s, %.2f um from its pins' centre, %d fillers removed" \
    [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $orient [um $cost] $removed]
}

set rows [fillers_by_row]
puts $summary "cells added:"
foreach inst $added {
  puts $summary "  [place_in_fillers $inst rows]"
}
global_connect

# HOLD ON THE NEW PATHS
# Timed on estimated wires for the new nets; where a new path keeps less
# hold than the ECO's margin at the fast corner, a delay buffer goes in
# front of its end, placed the same way.
estimate_parasitics -placement
set new_ends [list {ctl.log_overflow$_SDFFE_PP0P_/D} {ctl.log_overflow$_SDFFE_PP0P_/SI} \
  {ctl.log_valid$_SDFFE_PP0P_/SI} {ctl.rdata_q[30]$_DFFE_PP_/D}]
set buffered 0
foreach end $new_ends {
  for {set round 0} {$round < 3} {incr round} {
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -scenes fast -group_path_count 1] 0]
    set slack [get_property $path slack]
    puts $summary [format "  hold at %s on estimated wires: %.1f ps" $end $slack]
    if {$slack >= $::env(ECO_HOLD_MARGIN)} {
      break
    }
    set buffer [insert_buffer -load_pins [get_pins $end] -buffer_cell $::env(ECO_HOLD_CELL) \
      -buffer_name eco_overflow_hold -net_name eco_overflow_hold]
    lappend added $buffer
    puts $summary "  [place_in_fillers $buffer rows]"
    estimate_parasitics -placement
    incr buffered
  }
}
global_connect
puts $summary "hold buffers added: $buffered"

# Nothing that was placed may have moved.
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts $summary "  moved or resized: $name"
  }
}
if {$moved > 0} {
  fail "$moved placed cells moved or changed"
}
write_db $eco_dir/placed.odb

# ROUTE
# Every net that the change rewired loses its wires and is routed again,
# with the rest of the routing as 1.1 left it.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "nets routed again: [dict size $touched] ([lsort [dict keys $touched]])"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/overflow_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
set violations [detailed_route_num_drvs]
for {set round 1} {$round <= 3 && [check_antennas -report_file $report_dir/overflow_eco_antenna_$round.rpt] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $report_dir/overflow_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
  set violations [detailed_route_num_drvs]
}
set_thread_count $::env(NUM_CORES)
puts $summary "router violations $violations"
if {$violations > 0} {
  close $summary
  fail "the router left $violations violations"
}

# FILL
# The rest of each run that a new cell took is filled again.
filler_placement -prefix ECO_FILLER_ [env_list FILL_CELLS]
check_placement -verbose -report_file_name $report_dir/overflow_eco_placement.rpt
global_connect
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# OUTPUTS
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL_NAME)] [env_list FILL_CELLS]] $eco_dir/final.v

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}
read_corner_constraints
puts $summary "after: [findings]"
puts $summary "paths through the pins that the ECO touched, after:"
foreach line [pin_slacks [concat $watched [list {ctl.log_overflow$_SDFFE_PP0P_/D} ctl.eco_read_30/Y]]] {
  puts $summary "  $line"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/overflow_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/overflow_eco_hold.rpt
close $summary
