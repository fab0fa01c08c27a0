source flow/common.tcl

read_libraries
read_db $build_dir/floorplan.odb

set zones [zone_geometry]
set column [um [dict get $zones column_width]]
set bank_offset [um [expr {[lindex [dict get $zones bank] 0] - [dict get $zones core_x0]}]]

# Offset from the core edge of the first strap that lands on a bit-slice
# boundary, for straps that repeat every given number of columns.
proc slice_offset {columns shift width} {
  upvar column column bank_offset bank_offset
  set pitch [expr {$columns * $column}]
  set offset [expr {fmod($bank_offset + $shift * $column, $pitch) - $width / 2.0}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply pins of the block are the M9 straps, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Vertical straps sit on bit-slice boundaries, so that over the bank they
# take tracks only between bits. M5 takes every second boundary (VDD and VSS
# alternating), M3 the boundaries between them, which halves the rail
# length between vias, and M7 every fourth.
set width 0.09
add_pdn_stripe -grid core -layer M3 -width $width -pitch [expr {4 * $column}] \
  -spacing [expr {2 * $column - $width}] -offset [slice_offset 4 1 $width]
set width 0.12
add_pdn_stripe -grid core -layer M5 -width $width -pitch [expr {4 * $column}] \
  -spacing [expr {2 * $column - $width}] -offset [slice_offset 4 0 $width]
set width 0.544
add_pdn_stripe -grid core -layer M7 -width $width -pitch [expr {8 * $column}] \
  -spacing [expr {4 * $column - $width}] -offset [slice_offset 8 0 $width]

# Horizontal straps run with the select lines over the bank.
add_pdn_stripe -grid core -layer M4 -width 0.12 -pitch 10.8 -spacing 5.28 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 1.35

# The chip's mesh, which the bumps feed. M9 is thin and the bumps stand
# 50 um apart, so each net covers 40% of both layers, in straps of the
# width that passed the GDS rules.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 4.0 -spacing 0.4 -offset 0.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 4.0 -spacing 0.4 -offset 0.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macro's supply pins run across it on M4; closely spaced M5 straps
# pick every one of them up and meet the core M6 straps above. Each macro
# draws as much as a few hundred cells, so it gets M7 straps of both nets
# of its own, which the bit-slice pitch of the core M7 would not give it.
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.5 -spacing 0.63 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch 3.04 -spacing 0.976 -offset 0.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# CHECKS
# Cells are not placed yet, so only the grid itself is checked here; the
# placed design is checked again after detailed placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# BUMPS
# Two rows 25 um either side of the strip's midline, 50 um apart along it,
# VDD and VSS alternating along each row and between the rows. Each bump is
# given as points on the M9 straps of its net under its pad, spread over
# the pad's height, to feed the sign-off's drop analysis.
set die [[block] getDieArea]
set middle [expr {[um [$die yMax]] / 2.0}]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD_WIDTH)
set m9 [[ord::get_db_tech] findLayer M9]

set bumps [open $report_dir/bumps.txt w]
puts $bumps "# net layer x y (um), points on the M9 straps under each bump's pad"
foreach {row y} [list north [expr {$middle + $::env(BUMP_ROW_OFFSET)}] south [expr {$middle - $::env(BUMP_ROW_OFFSET)}]] {
  set index 0
  for {set x [expr {$pitch / 2.0}]} {$x <= [um [$die xMax]] - $pitch / 2.0 + 0.001} {set x [expr {$x + $pitch}]} {
    set net [expr {($index + ($row eq "north")) % 2 ? "VSS" : "VDD"}]
    set points 0
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9} { continue }
        set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($center - $x) > $pad / 2.0} { continue }
        for {set step -2} {$step <= 2} {incr step} {
          puts $bumps [format "%s M9 %.3f %.3f" $net $center [expr {$y + $step * $pad / 5.0}]]
          incr points
        }
      }
    }
    if {$points == 0} {
      fail "bump at $x $y has no $net strap under it"
    }
    incr index
  }
}
close $bumps

save_stage pdn
