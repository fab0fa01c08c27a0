source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl

# RELEASE 1.4: WHOLE VALUES AS A RESET ASSERTS
# A functional ECO on release 1.3's routed database, on the plan of
# doc/plan.rst. The pins that move are the table that scripts/eco_find.py
# wrote from 1.3's netlist and 1.4's synthesized RTL: four clear terms of the
# core registers move from the core reset to core_clear, and the load enables
# of awaddr_q, wdata_q and araddr_q lose the control reset. The new cells go
# into free sites beside the logic that they join; no placed cell moves.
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
# Each row names the cell, its master and the net on the pin as 1.3 has
# them; any other start stops the stage.
set moves {}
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
  dict lappend moves $change [list $inst $pin $net]
}
close $table
set counts {}
foreach change [lsort [dict keys $moves]] {
  lappend counts "$change [llength [dict get $moves $change]]"
}
if {$counts ne {{ar_load 13} {aw_free 1} {core_clear 4} {w_load 7} {~w_load 7}}} {
  fail "ECO start: the table moves $counts, the plan moves ar_load 13, aw_free 1, core_clear 4, w_load 7, ~w_load 7"
}

# SOURCES OF THE NEW SIGNALS
# The core reset is the net that fed the four clear terms. Each held flag is
# read from its flop's inverted output, and each valid from its input buffer.
proc register_n {name} {
  return [pin_net [find_inst $name] QN]
}

proc port_buffered {port} {
  set loads {}
  foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    fail "ECO start: $port feeds [llength $loads] buffers, not one"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

set core_rst [[block] findNet [lindex [dict get $moves core_clear] 0 2]]
puts [format "ECO net core reset %s driven by %s" [$core_rst getName] [driver_of $core_rst]]
set aw_held_n [register_n {ctl.aw_held$_DFFE_PP_}]
set w_held_n [register_n {ctl.w_held$_DFFE_PP_}]
set ar_held_n [register_n {ctl.ar_held$_DFFE_PP_}]
set bvalid_n [register_n {ctl.bvalid_q$_DFFE_PP_}]
set rvalid_n [register_n {ctl.rvalid_q$_DFFE_PP_}]
set wvalid [port_buffered axi_wvalid]
set arvalid [port_buffered axi_arvalid]
set counter [find_inst {ctl.spill_count[0]$_SDFF_PP0_}]

# TIMING OF 1.3
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_corner_constraints

set watched {}
dict for {change rows} $moves {
  foreach row $rows {
    lassign $row inst pin
    lappend watched [$inst getName]/$pin
  }
}
lappend watched {ctl.spill_count[0]$_SDFF_PP0_/SI}
set summary [open $report_dir/mend_eco.rpt w]
puts $summary "start: [findings]"
puts $summary "paths through the pins that the ECO rewires, in 1.3:"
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

proc move_pins {rows net} {
  foreach row $rows {
    lassign $row inst pin
    touch [pin_net $inst $pin]
    join_pin $inst $pin $net
  }
}

# The copy of the core reset on ctl_clk keeps its cells, place and clock,
# under the names of its synchronizer.
foreach {old new} {
  {ctl.core_rst_meta$_SDFF_PP0_} {ctl.core_rst_ctl_sync.first_q$_SDFF_PP0_}
  {ctl.core_rst_ctl$_DFF_P_} {ctl.core_rst_ctl_sync.second_q$_DFF_P_}
} {
  [find_inst $old] rename $new
  puts $summary "renamed: $old to $new"
}

# The copy of the core reset on clk: two scan flops on the clock leaf of
# spill_count[0], stitched into its chain ahead of it. The scan flop has
# only QN, so an inverter after each stage keeps the register's polarity.
set first [new_inst SDFHx1_ASAP7_75t_R {ctl.core_rst_clk_sync.first_q$_SDFF_PP0_}]
set second [new_inst SDFHx1_ASAP7_75t_R {ctl.core_rst_clk_sync.second_q$_DFF_P_}]
set first_inv [new_inst INVx1_ASAP7_75t_R ctl.eco14_seen_first_inv]
set second_inv [new_inst INVx1_ASAP7_75t_R ctl.eco14_seen_second_inv]
set first_n [new_net ctl.core_rst_clk_sync.first_n]
set first_q [new_net ctl.core_rst_clk_sync.first_q]
set second_n [new_net ctl.core_rst_clk_sync.second_n]
set seen [new_net ctl.core_rst_seen]
set chain_in [pin_net $counter SI]

join_pin $first CLK [pin_net $counter CLK]
join_pin $first SE [pin_net $counter SE]
join_pin $first SI $chain_in
join_pin $first D $core_rst
join_pin $first QN $first_n
join_pin $first_inv A $first_n
join_pin $first_inv Y $first_q
join_pin $second CLK [pin_net $counter CLK]
join_pin $second SE [pin_net $counter SE]
join_pin $second SI $first_n
join_pin $second D $first_q
join_pin $second QN $second_n
join_pin $second_inv A $second_n
join_pin $second_inv Y $seen
join_pin $counter SI $second_n
touch $core_rst
touch $chain_in
touch [pin_net $counter CLK]
touch [pin_net $counter SE]

# The clear of the core registers: the core reset, once its copy on clk
# stands
set clear_gate [new_inst AND2x2_ASAP7_75t_R ctl.eco14_core_clear]
set core_clear [new_net ctl.core_clear]
join_pin $clear_gate A $core_rst
join_pin $clear_gate B $seen
join_pin $clear_gate Y $core_clear
move_pins [dict get $moves core_clear] $core_clear

# The load enables: valid and a free channel, without the control reset.
# awaddr_q's enable keeps its gate, which takes the free channel in place of
# the ready output.
set aw_gate [new_inst AND2x2_ASAP7_75t_R ctl.eco14_aw_free]
set aw_free [new_net ctl.aw_free]
join_pin $aw_gate A $aw_held_n
join_pin $aw_gate B $bvalid_n
join_pin $aw_gate Y $aw_free
move_pins [dict get $moves aw_free] $aw_free

set w_gate [new_inst AND3x2_ASAP7_75t_R ctl.eco14_w_load]
set w_gate_n [new_inst NAND3x1_ASAP7_75t_R ctl.eco14_w_load_n]
set w_load [new_net ctl.w_load]
set w_load_n [new_net ctl.w_load_n]
foreach {gate net} [list $w_gate $w_load $w_gate_n $w_load_n] {
  join_pin $gate A $wvalid
  join_pin $gate B $w_held_n
  join_pin $gate C $bvalid_n
  join_pin $gate Y $net
}
move_pins [dict get $moves w_load] $w_load
move_pins [dict get $moves ~w_load] $w_load_n

set ar_gate [new_inst AND3x2_ASAP7_75t_R ctl.eco14_ar_load]
set ar_load [new_net ctl.ar_load]
join_pin $ar_gate A $arvalid
join_pin $ar_gate B $ar_held_n
join_pin $ar_gate C $rvalid_n
join_pin $ar_gate Y $ar_load
move_pins [dict get $moves ar_load] $ar_load

lappend added $first $first_inv $second $second_inv $clear_gate $aw_gate $w_gate $w_gate_n $ar_gate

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
# The new flops' inputs, the next flop on the chain, and every register that
# a moved pin reaches
estimate_parasitics -placement
set new_ends [list {ctl.core_rst_clk_sync.first_q$_SDFF_PP0_/D} {ctl.core_rst_clk_sync.first_q$_SDFF_PP0_/SI} \
  {ctl.core_rst_clk_sync.second_q$_DFF_P_/D} {ctl.core_rst_clk_sync.second_q$_DFF_P_/SI} \
  {ctl.spill_count[0]$_SDFF_PP0_/SI}]
foreach pattern {ctl.spill_count* ctl.copyback_count* ctl.parity_count* ctl.log_* ctl.awaddr_q* ctl.wdata_q* ctl.araddr_q*} {
  foreach pin [get_pins -quiet $pattern/D] {
    lappend new_ends [get_full_name $pin]
  }
}
puts $summary "hold endpoints checked: [llength $new_ends]"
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
      -buffer_name mend14_hold -net_name mend14_hold]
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
# with the rest of the routing as 1.3 left it.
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
filler_placement -prefix ECO14_FILLER_ [env_list FILL_CELLS]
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
foreach line [pin_slacks [concat $watched [list {ctl.core_rst_clk_sync.first_q$_SDFF_PP0_/D} \
  {ctl.core_rst_clk_sync.second_q$_DFF_P_/D} {ctl.eco14_core_clear/Y}]]] {
  puts $summary "  $line"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/mend_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/mend_eco_hold.rpt
close $summary
