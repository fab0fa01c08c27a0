source flow/common.tcl
source flow/corners.tcl
source flow/clock.tcl

# LIBRARIES
read_corner_libraries
read_db $build_dir/droute.odb
define_corner_scenes
set ::clock_tree_built 1
read_corner_constraints
source $::env(SET_RC_TCL)
set_dont_use [env_list LAYOUT_DONT_USE]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc findings {} {
  return [dict create \
    slow_setup [sta::worst_slack -max -corner slow] \
    fast_setup [sta::worst_slack -max -corner fast] \
    slow_hold [sta::worst_slack -min -corner slow] \
    fast_hold [sta::worst_slack -min -corner fast] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Repair runs where a slack falls short of its margin, not only where it
# fails: clock levelling on extracted wires takes setup and hold from paths
# that met, and the margins are the slack that the layout is to keep.
proc needs_repair {found} {
  set setup $::env(ECO_SETUP_MARGIN)
  set hold $::env(ECO_HOLD_MARGIN)
  return [expr {[dict get $found slow_setup] < $setup || [dict get $found fast_setup] < $setup
    || [dict get $found slow_hold] < $hold || [dict get $found fast_hold] < $hold
    || [dict get $found slew] > 0 || [dict get $found capacitance] > 0}]
}

# Worst hold of the paths from input ports, whose budgets count from the
# reference register
proc input_hold {} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

# Each net by its pins, to find the ones that the edits rewired
proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# The routed layout's parasitics come from the routing stage, since an
# extraction here would drop the router's patches from the database.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/droute.spef
}
# The port budgets take their reference register from the arrivals on
# these wires, so the constraints are read again.
read_corner_constraints
set summary [open $report_dir/eco_timing.rpt w]
puts $summary "extracted: [findings]"

set cells {}
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wiring [net_pins]
global_route -start_incremental

# CLOCK LEVELS ON EXTRACTED WIRES
# The tree stage levels the branches on estimated wires, which put the wide
# trunk at about half its extracted capacitance, so the branches fed ahead of
# the spine (the bank's and the control clock gate's) end well before those
# behind it. Each early branch is slowed again to the latest one on these
# wires, by a weaker tap buffer that fits in the place of the present one
# and by delay buffers ahead of it. The extracted wires of the nets that
# this leaves unchanged keep timing the branches meanwhile.
set taps {}
foreach net [[block] getNets] {
  if {[regexp {^clock_tap_(\d+|bank|gate_\d+)$} [$net getName]]} {
    dict set taps [$net getName] [branch_sinks $net]
  }
}
set target 0
dict for {name sinks} $taps {
  if {[llength $sinks] > 0} {
    set target [expr {max($target, [branch_latency $sinks])}]
  }
}
set trim_cells [env_list CLOCK_TRIM_CELLS]
set levels [open $report_dir/eco_levels.rpt w]
puts $levels [format "latest branch %.1f ps" $target]
set levelled 0
dict for {name sinks} $taps {
  if {[llength $sinks] == 0} {
    continue
  }
  set tap_inst [[[[block] findNet $name] getFirstOutput] getInst]
  set start [[$tap_inst getMaster] getName]
  set initial [branch_latency $sinks]
  set latency $initial
  set stages 0
  set cell $start
  set index [lsearch -exact $trim_cells $start]
  if {$index >= 0 && $target - $latency > $::env(CLOCK_TRIM_TOLERANCE)} {
    # A delay buffer ahead of a spine tap goes on the spine, which is held.
    set feed [[$tap_inst findITerm A] getNet]
    set feed_held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $tap_inst setDoNotTouch 0
    lassign [level_branch $tap_inst $sinks $target [lrange $trim_cells $index end] $::env(CLOCK_TRIM_STAGES)] \
      stages cell latency
    $tap_inst setDoNotTouch 1
    $feed setDoNotTouch $feed_held
  }
  if {$stages > 0 || $cell ne $start} {
    incr levelled
  }
  puts $levels [format "%-20s %-22s %d delay stages more, %.1f ps (was %s, %.1f ps)" $name $cell $stages $latency \
    $start $initial]
}
close $levels
foreach inst [[block] getInsts] {
  if {[string match clock_tap_*_delay_buf* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts $summary "branches levelled again: $levelled"

set before [findings]
puts $summary "before: $before"
puts $summary "input hold before: [input_hold]"
if {![needs_repair $before] && $levelled == 0} {
  puts "ECO: nothing to repair"
  puts $summary "nothing to repair"
  puts $summary "after: $before"
  close $summary
  save_stage eco
  # The layout is the routing stage's, and so are its wires.
  file copy -force $build_dir/droute.spef $build_dir/eco.spef
  exit
}

# EDITS
if {[needs_repair $before]} {
  repair_design
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

  # Hold repair can leave a few ends; each gets a buffer of its own.
  set stubborn [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  foreach path $stubborn {
    insert_buffer -load_pins [get_full_name [$path pin]] -buffer_cell $::env(ECO_HOLD_CELL) \
      -buffer_name eco_hold_buf -net_name eco_hold
  }
  puts $summary "hold ends buffered one by one: [llength $stubborn]"
}

# Only new and resized cells move while the rest are held.
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells were resized or moved, lose their
# wires and are routed again.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $wiring $name] || [dict get $wiring $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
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
puts $summary "nets routed again: [dict size $touched]"
global_route -end_incremental

# ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
set_thread_count $::env(NUM_CORES)
set violations [detailed_route_num_drvs]
puts $summary "router violations $violations"
puts "router violations $violations"

# OUTPUTS
save_stage eco

# Extracted wires reach the timer only through a SPEF.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
read_corner_constraints
set after [findings]
puts $summary "after: $after"
puts $summary "input hold after: [input_hold]"
close $summary
