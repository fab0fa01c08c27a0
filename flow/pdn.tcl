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
# take tracks only between bits: M5 on every boundary and M7 on every
# second one, VDD and VSS alternating. M3 and M4 carry none and stay free
# for pin access and the bank's local wiring.
set width 0.12
add_pdn_stripe -grid core -layer M5 -width $width -pitch [expr {2 * $column}] \
  -spacing [expr {$column - $width}] -offset [slice_offset 2 0 $width]
set width 0.288
add_pdn_stripe -grid core -layer M7 -width $width -pitch [expr {4 * $column}] \
  -spacing [expr {2 * $column - $width}] -offset [slice_offset 4 0 $width]

# Horizontal straps run with the select lines over the bank.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 1.35

# The chip's mesh, which the bumps feed. Straps stay under 0.5 um wide,
# where the spacing rule is 0.04 um, so each net covers 43% of both layers.
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch 1.12 -spacing 0.08 -offset 0.2
add_pdn_stripe -grid core -layer M9 -width 0.48 -pitch 1.12 -spacing 0.08 -offset 0.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macro's supply pins run across it on M4. Each macro draws as much as
# a few hundred cells, so the straps over it are twice as dense as over the
# logic on M5, M6 and M7, and M5 picks up every one of its rails.
# The macros of a column abut, so their grids take no halo north and south,
# where it would overlap the neighbour's and cut its top rail off.
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) 0] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 1.79 -spacing 0.679 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 2.7 -spacing 1.062 -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch 3.58 -spacing 1.246 -offset 0.3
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

# The same points as sign-off's power sources
set bumps [open $report_dir/bumps.txt]
set points [dict create VDD {} VSS {}]
foreach line [split [read $bumps] "\n"] {
  if {[regexp {^(VDD|VSS) (M9) (\S+) (\S+)$} $line -> net layer x y]} {
    dict lappend points $net "\[\"$layer\", $x, $y\]"
  }
}
close $bumps
set sources [open $report_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join [dict get $points $net] ", "]\]"
}
close $sources

save_stage pdn
