source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl

# RELEASE 1.3: TWO RTL MENDS
# A functional ECO on release 1.2's routed database, on the plan of
# doc/plan.rst. The changes to existing cells are the table that
# scripts/eco_find.py wrote from 1.2's netlist and 1.3's synthesized RTL:
# 64 inputs tied low (an undo step no longer settles a record's start tag),
# two inputs moved to the core reset's copy on ctl_clk and four to a clear
# strobe that takes neither the control reset nor a write answered SLVERR. The new cells go into free sites beside
# the logic that they join; no placed cell moves.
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

# CHANGES
# Each row names the cell, its master and the net on the pin as 1.2 has
# them; any other start stops the stage.
set changes {}
set table [open $::env(ECO_CHANGES)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line register cell master pin net change
  set inst [find_inst $cell]
  if {[[$inst getMaster] getName] ne $master} {
    fail "ECO start: $cell is [[$inst getMaster] getName], not $master"
  }
  if {[[pin_net $inst $pin] getName] ne $net} {
    fail "ECO start: $cell/$pin is on [[pin_net $inst $pin] getName], not $net"
  }
  lappend changes [list $register $inst $pin $net $change]
}
close $table
if {[llength $changes] != 70} {
  fail "ECO start: [llength $changes] changes in $::env(ECO_CHANGES), the plan has 70"
}

# The core reset's copy takes the core reset from the net that fed the two
# response terms; the clear strobe is built from the two held flags and the
# copy.
set response_pins {}
set strobe_pins {}
foreach row $changes {
  lassign $row register inst pin net change
  switch $change {
    core_rst_ctl { lappend response_pins [list $inst $pin $net] }
    write_clear { lappend strobe_pins [list $inst $pin $net] }
  }
}
set core_rst [[block] findNet [lindex $response_pins 0 2]]
set aw_held [find_inst {ctl.aw_held$_DFFE_PP_}]
set w_held [find_inst {ctl.w_held$_DFFE_PP_}]
set response [find_inst {ctl.rresp_q[1]$_DFFE_PP_}]
puts [format "ECO net core reset %s driven by %s" [$core_rst getName] [driver_of $core_rst]]

# TIMING OF 1.2
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_corner_constraints

set watched {}
foreach row $changes {
  lassign $row register inst pin
  if {[lindex $row 4] ne "tie0"} {
    lappend watched [$inst getName]/$pin
  }
}
lappend watched {ctl.rresp_q[1]$_DFFE_PP_/SI}
set summary [open $report_dir/mend_eco.rpt w]
puts $summary "start: [findings]"
puts $summary "paths through the pins that the ECO rewires, in 1.2:"
foreach line [pin_slacks $watched] {
  puts $summary "  $line"
}

set cells {}
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# NETLIST CHANGE
set added {}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

# Ties: the pending term of each record's settled start tag
foreach row $changes {
  lassign $row register inst pin net change
  if {$change ne "tie0"} {
    continue
  }
  regexp {\[(\d+)\]} $register -> record
  set tie [new_inst TIELOx1_ASAP7_75t_R copy.eco_start_tie_$record]
  set low [new_net copy.eco_start_low_$record]
  join_pin $tie L $low
  touch [pin_net $inst $pin]
  join_pin $inst $pin $low
  lappend added $tie
}

# The core reset's copy: two scan flops on the response registers' clock
# leaf, stitched into their chain ahead of rresp_q[1]. The scan flop has
# only QN, so an inverter after each stage keeps the register's polarity.
set meta [new_inst SDFHx1_ASAP7_75t_R {ctl.core_rst_meta$_SDFF_PP0_}]
set copy [new_inst SDFHx1_ASAP7_75t_R {ctl.core_rst_ctl$_DFF_P_}]
set meta_inv [new_inst INVx1_ASAP7_75t_R ctl.eco_core_rst_meta_inv]
set copy_inv [new_inst INVx1_ASAP7_75t_R ctl.eco_core_rst_ctl_inv]
set meta_n [new_net ctl.core_rst_meta_n]
set meta_q [new_net ctl.core_rst_meta]
set copy_n [new_net ctl.core_rst_ctl_n]
set copy_q [new_net ctl.core_rst_ctl]
set chain_in [pin_net $response SI]

join_pin $meta CLK [pin_net $response CLK]
join_pin $meta SE [pin_net $response SE]
join_pin $meta SI $chain_in
join_pin $meta D $core_rst
join_pin $meta QN $meta_n
join_pin $meta_inv A $meta_n
join_pin $meta_inv Y $meta_q
join_pin $copy CLK [pin_net $response CLK]
join_pin $copy SE [pin_net $response SE]
join_pin $copy SI $meta_n
join_pin $copy D $meta_q
join_pin $copy QN $copy_n
join_pin $copy_inv A $copy_n
join_pin $copy_inv Y $copy_q
join_pin $response SI $copy_n
foreach entry $response_pins {
  lassign $entry inst pin
  join_pin $inst $pin $copy_q
}
touch $core_rst
touch $chain_in

# The clear strobe for clear_toggle: both held flags, without ctl_rst, and
# not while the copy answers SLVERR
set strobe [new_inst NOR3x1_ASAP7_75t_R ctl.eco_write_clear]
set write_clear [new_net ctl.write_clear]
join_pin $strobe A [pin_net $aw_held QN]
join_pin $strobe B [pin_net $w_held QN]
join_pin $strobe C $copy_q
join_pin $strobe Y $write_clear
foreach entry $strobe_pins {
  lassign $entry inst pin
  touch [pin_net $inst $pin]
  join_pin $inst $pin $write_clear
}
lappend added $meta $meta_inv $copy $copy_inv $strobe

# PLACEMENT
# Each new cell takes the run of fillers nearest the middle of the placed
# pins that it joins; the fillers under it go and the rest of the run is
# filled again at the end.
set rows [fillers_by_row]
puts $summary "cells added:"
foreach inst $added {
  puts $summary "  [place_in_fillers $inst rows]"
}
global_connect

# HOLD ON THE NEW PATHS
estimate_parasitics -placement
set new_ends [list {ctl.core_rst_meta$_SDFF_PP0_/D} {ctl.core_rst_meta$_SDFF_PP0_/SI} \
  {ctl.core_rst_ctl$_DFF_P_/D} {ctl.core_rst_ctl$_DFF_P_/SI} {ctl.rresp_q[1]$_DFFE_PP_/SI} \
  {ctl.rresp_q[1]$_DFFE_PP_/D} {ctl.bresp_q[1]$_DFFE_PP_/D}]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend new_ends "ctl.rdata_q\[$bit\]\$_DFFE_PP_/D"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend new_ends "ctl.clear_toggle\[$bit\]\$_SDFF_PP0_/D"
}
set buffered 0
foreach end $new_ends {
  for {set round 0} {$round < 3} {incr round} {
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -scenes fast -group_path_count 1] 0]
    set slack [get_property $path slack]
    if {$round > 0 || $slack < $::env(ECO_HOLD_MARGIN)} {
      puts $summary [format "  hold at %s on estimated wires: %.1f ps" $end $slack]
    }
    if {$slack >= $::env(ECO_HOLD_MARGIN)} {
      break
    }
    set buffer [insert_buffer -load_pins [get_pins $end] -buffer_cell $::env(ECO_HOLD_CELL) \
      -buffer_name mend_hold -net_name mend_hold]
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
# with the rest of the routing as 1.2 left it.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $touched] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "nets routed again: [dict size $touched]"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/mend_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
set violations [detailed_route_num_drvs]
for {set round 1} {$round <= 3 && [check_antennas -report_file $report_dir/mend_eco_antenna_$round.rpt] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $report_dir/mend_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
  set violations [detailed_route_num_drvs]
}
set_thread_count $::env(NUM_CORES)
puts $summary "router violations $violations"
if {$violations > 0} {
  close $summary
  fail "the router left $violations violations"
}

# FILL
filler_placement -prefix ECO13_FILLER_ [env_list FILL_CELLS]
check_placement -verbose -report_file_name $report_dir/mend_eco_placement.rpt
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
puts $summary "paths through the pins that the ECO rewired, after:"
foreach line [pin_slacks [concat $watched [list {ctl.core_rst_meta$_SDFF_PP0_/D} {ctl.core_rst_ctl$_DFF_P_/D}]]] {
  puts $summary "  $line"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/mend_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/mend_eco_hold.rpt
close $summary
