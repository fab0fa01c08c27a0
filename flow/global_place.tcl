source flow/common.tcl

load_stage scan_swap
set_dont_use [env_list LAYOUT_DONT_USE]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# BANK REGISTERS
# The bank is laid out as bit slices: bit b of every entry in column b,
# entries stacked north to south, the operand registers at the south edge
# under their bits. The read-name registers and their one-hot copies sit at
# the north end of the two centre columns, and each entry's clock gate in
# the centre columns on its entry's row, so that its clock reaches 32
# slices each way. These cells are placed here and held while the placer
# puts the read muxes, bypass and write muxes around them.
set zones [zone_geometry]
set column_width [dict get $zones column_width]
set core_y0 [dict get $zones core_y0]
set core_y1 [dict get $zones core_y1]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

set storage {}
set operands {}
set read_names {}
set gates {}
set entries 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {column\\?\[(\d+)\\?\]\.row\\?\[(\d+)\\?\]\.value_q} $name -> bit entry]} {
    lappend storage [list $inst $bit $entry]
    set entries [expr {max($entries, $entry + 1)}]
  } elseif {[regexp {column\\?\[(\d+)\\?\]\.port\\?\[(\d+)\\?\]\.operand_q} $name -> bit port]} {
    lappend operands [list $inst $bit $port]
  } elseif {[regexp {read_port\\?\[(\d+)\\?\]\.(name|low|high)_q\\?\[(\d+)\\?\]} $name]} {
    lappend read_names $inst
  } elseif {[regexp {entry\\?\[(\d+)\\?\]\.gate\.gate$} $name -> entry] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $inst $entry]
  }
}
if {$entries == 0 || [llength $operands] == 0} {
  fail "no bank registers found by name"
}

# Rows are counted from the core's south edge. The north band holds the
# read-name registers and decoders, the south band the operand registers
# and bypass, and the entries share the rows between them evenly.
set rows [expr {($core_y1 - $core_y0) / $row_height}]
set north_rows [expr {round($rows * $::env(BANK_NORTH_SHARE))}]
set south_rows [expr {round($rows * $::env(BANK_SOUTH_SHARE))}]
set entry_rows [expr {double($rows - $north_rows - $south_rows) / $entries}]

# Row orientations, and the fixed cells (taps and end caps) in each row
set row_orient [dict create]
foreach row [[block] getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set blocked [dict create]
foreach inst [[block] getInsts] {
  if {[$inst isFixed] && ![is_macro $inst]} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc hold_at {inst column_x row} {
  upvar site_width site_width row_height row_height core_y0 core_y0 blocked blocked row_orient row_orient
  set width [[$inst getMaster] getWidth]
  set x [expr {$column_x / $site_width * $site_width}]
  set y [expr {$core_y0 + $row * $row_height}]
  if {[dict exists $blocked $y]} {
    foreach span [dict get $blocked $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set x [expr {(($x1 + $site_width - 1) / $site_width) * $site_width}]
      }
    }
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc column_centre {zones bit width} {
  upvar column_width column_width
  return [expr {[column_x0 $zones [bit_column $bit]] + ($column_width - $width) / 2}]
}

foreach entry $storage {
  lassign $entry inst bit index
  set row [expr {$rows - $north_rows - int(($index + 0.5) * $entry_rows) - 1}]
  hold_at $inst [column_centre $zones $bit [[$inst getMaster] getWidth]] $row
}
foreach entry $operands {
  lassign $entry inst bit port
  hold_at $inst [column_centre $zones $bit [[$inst getMaster] getWidth]] [expr {$port + 1}]
}

set centre_x0 [column_x0 $zones [expr {$::env(L1_BITS) / 2}]]
set centre_width [expr {$::env(BANK_CENTER_COLUMNS) * $column_width}]

foreach entry $gates {
  lassign $entry inst index
  set row [expr {$rows - $north_rows - int(($index + 0.5) * $entry_rows) - 1}]
  hold_at $inst [expr {$centre_x0 + ($centre_width - [[$inst getMaster] getWidth]) / 2}] $row
}

set x $centre_x0
set row [expr {$rows - 1}]
foreach inst $read_names {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $centre_x0 + $centre_width} {
    set x $centre_x0
    incr row -1
  }
  hold_at $inst $x $row
  set x [expr {$x + $width + $site_width}]
}

# PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# The bank registers were held for global placement only. Legalization
# moves them onto free sites clear of the grid's vias, and later stages may
# size them like any other cell.
foreach entry [concat $storage $operands $gates] {
  [lindex $entry 0] setPlacementStatus PLACED
}
foreach inst $read_names {
  $inst setPlacementStatus PLACED
}

save_stage global_place
