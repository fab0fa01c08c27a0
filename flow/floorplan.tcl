source flow/common.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# START AREA
# Flops count at the size of their scan twin, since the swap follows the
# floorplan and the outline never changes after it.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# A die four times as long as it is tall, whose core holds the cells and
# macros at the start utilization. With margin m around a core of height h,
# (4h + 6m) h = A, solved for h and rounded to whole rows. Once the outline
# is frozen, its row count is given instead and the utilization follows.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} { break }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

set extra_width [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$extra_width + sqrt($extra_width ** 2 + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
set rows [expr {round($core_height / $row_height)}]
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set rows $::env(CORE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(($die_width - 2.0 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set zones [zone_geometry]
set core_x0 [dict get $zones core_x0]
set core_y0 [dict get $zones core_y0]
set core_y1 [dict get $zones core_y1]

# MACROS
# Checkpoint macros go west and L2 macros east, nearest the bank, in short
# columns along the west end of the control zone. Columns alternate between
# the north and south core edges, flush with the edge so that no short rows
# are left beside them, and the pin edge faces east toward the logic.
set order [env_list MACRO_ORDER]
set macros {}
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} { continue }
  set name [$inst getName]
  set rank -1
  foreach pattern $order {
    incr rank
    if {[string match $pattern $name]} { break }
  }
  if {![string match [lindex $order $rank] $name]} {
    fail "macro $name matches no pattern of MACRO_ORDER"
  }
  lappend macros [list $rank $name $inst]
}
set macros [lsort -index 1 $macros]
set macros [lsort -integer -index 0 $macros]

set master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# The kit's macro has its signal pins on one vertical edge; mirror it if
# that edge is the west one.
set pin_x_sum 0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  set box [$mterm getBBox]
  incr pin_x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  incr pin_count
}
set orientation [expr {$pin_x_sum / $pin_count < $macro_width / 2 ? "MY" : "R0"}]

set grid [[ord::get_db_tech] getManufacturingGrid]
set site_dbu [dbu $site_width]

# The macro's pins are M4 stubs, which the router reaches only when their
# centres sit on M4 tracks, so each row of macros is moved onto that grid.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { break }
}
set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
set pin_box [$mterm getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set track_grid [[ord::get_db_block] findTrackGrid $pin_layer]
set track_rows [$track_grid getGridY]
set track_y0 [lindex $track_rows 0]
set track_pitch [expr {[lindex $track_rows 1] - $track_y0}]
set column_pitch [expr {$macro_width + [dbu $::env(MACRO_CHANNEL)]}]
set first_x [expr {$core_x0 + [dbu $::env(MACRO_WEST_SPACE)]}]
set per_column $::env(MACROS_PER_COLUMN)

set index 0
foreach entry $macros {
  set inst [lindex $entry 2]
  set column [expr {$index / $per_column}]
  set level [expr {$index % $per_column}]
  set x [expr {$first_x + $column * $column_pitch}]
  set x [expr {($x - $core_x0) / $site_dbu * $site_dbu + $core_x0}]
  if {$column % 2 == 0} {
    set y [expr {$core_y1 - ($level + 1) * $macro_height}]
  } else {
    set y [expr {$core_y0 + $level * $macro_height}]
  }
  set x [expr {$x / $grid * $grid}]
  set steps [expr {double($y + $pin_offset - $track_y0) / $track_pitch}]
  set steps [expr {$column % 2 == 0 ? int(floor($steps)) : int(ceil($steps))}]
  set y [expr {$track_y0 + $steps * $track_pitch - $pin_offset}]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr index
}

set macro_x1 [expr {$first_x + (($index + $per_column - 1) / $per_column) * $column_pitch}]
if {$macro_x1 > [lindex [dict get $zones control] 1]} {
  fail "macro columns end at [um $macro_x1] um, beyond the control zone"
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# PINS
proc spread_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    place_edge_pin $name $edge $along
    incr index
  }
}

proc place_edge_pin {name edge along} {
  set die [[block] getDieArea]
  switch $edge {
    north { set location [list [um $along] [um [$die yMax]]]; set layer $::env(IO_PLACER_V) }
    south { set location [list [um $along] [um [$die yMin]]]; set layer $::env(IO_PLACER_V) }
    west  { set location [list [um [$die xMin]] [um $along]]; set layer $::env(IO_PLACER_H) }
    east  { set location [list [um [$die xMax]] [um $along]]; set layer $::env(IO_PLACER_H) }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

proc ports_of {patterns {except {}}} {
  set names {}
  foreach pattern $patterns {
    foreach name [sorted_ports $pattern] {
      set skip 0
      foreach other $except {
        if {[string match $other $name]} { set skip 1 }
      }
      if {!$skip && $name ni $names} { lappend names $name }
    }
  }
  return $names
}

set control [dict get $zones control]
set bank [dict get $zones bank]
set die [[block] getDieArea]

# North: rename and wakeup over the control zone, read requests over the bank
set north_control [ports_of $::env(PINS_NORTH) $::env(PINS_NORTH_BANK)]
set north_bank [ports_of $::env(PINS_NORTH_BANK)]
spread_pins $north_control north [lindex $control 0] [lindex $control 1]
spread_pins $north_bank north [lindex $bank 0] [lindex $bank 1]

# South: bit b of every operand and writeback bus over bit column b, the
# writeback names and valids in the centre columns
set column_width [dict get $zones column_width]
set data_buses {}
foreach port [ports_of $::env(PINS_SOUTH)] {
  if {[regexp {^(exe_opd_data|exe_wb_data)\[(\d+)\]$} $port -> bus index]} {
    set bit [expr {$index % $::env(L1_BITS)}]
    dict lappend data_buses $bit $port
  }
}
dict for {bit ports} $data_buses {
  set x0 [column_x0 $zones [bit_column $bit]]
  spread_pins $ports south $x0 [expr {$x0 + $column_width}]
}
set centre_x0 [column_x0 $zones [expr {$::env(L1_BITS) / 2}]]
set centre_x1 [expr {$centre_x0 + $::env(BANK_CENTER_COLUMNS) * $column_width}]
spread_pins [ports_of $::env(PINS_SOUTH) {exe_opd_data* exe_wb_data*}] south $centre_x0 $centre_x1

# West: branch unit and ROB along the whole edge
spread_pins [ports_of $::env(PINS_WEST)] west [$die yMin] [$die yMax]

# East: the clock enters at the midline, everything else is spread around it
set east [ports_of $::env(PINS_EAST) clk]
set half [expr {[llength $east] / 2}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set gap [expr {[dbu 2.0]}]
spread_pins [lrange $east 0 [expr {$half - 1}]] east [$die yMin] [expr {$middle - $gap}]
spread_pins [lrange $east $half end] east [expr {$middle + $gap}] [$die yMax]
place_edge_pin clk east $middle

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] has no edge"
  }
}

# TIE CELLS
# One tie cell per load, placed with it, instead of one net across the die.
foreach tie [list $::env(TIE_HI_CELL) $::env(TIE_LO_CELL)] {
  repair_tie_fanout [join $tie /]
}

# CHECKS
set core [[block] getCoreArea]
set placed_macros {}
foreach entry $macros {
  set inst [lindex $entry 2]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient], which its pins do not allow"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}

# REPORT
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die       0 0 %.3f %.3f um (%.3f x %.3f)" [um [$die xMax]] [um [$die yMax]] [um [$die dx]] [um [$die dy]]]
puts $report [format "core      %.3f %.3f %.3f %.3f um (%.3f x %.3f)" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] [um [$core dx]] [um [$core dy]]]
puts $report [format "cells     %.1f um2 (%d flops at scan size)" $cell_area $flop_count]
puts $report [format "macros    %.1f um2 (%d)" $macro_area [llength $macros]]
puts $report [format "start utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach zone {control bank bus} {
  lassign [dict get $zones $zone] x0 x1
  puts $report [format "zone %-8s x %8.3f to %8.3f um, %7.3f um, %4.1f %% of the length" \
    $zone [um $x0] [um $x1] [um [expr {$x1 - $x0}]] [expr {100.0 * ($x1 - $x0) / [$core dx]}]]
}
puts $report [format "bit column %.3f um" [um $column_width]]
foreach entry $macros {
  set inst [lindex $entry 2]
  set box [$inst getBBox]
  puts $report [format "macro %-40s %8.3f %8.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

save_stage floorplan
