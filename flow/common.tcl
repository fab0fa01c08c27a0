proc env_list {name} {
  return [regexp -all -inline {\S+} $::env($name)]
}

set_thread_count $::env(NUM_CORES)
set build_dir $::env(FLOW_BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat [env_list SC_LEF] [env_list MACRO_LEF]] {
    read_lef $lef
  }
  foreach lib [concat [env_list LIB_FILES] [env_list MACRO_LIB]] {
    read_liberty $lib
  }
}

# An SDC query that matches nothing is an error, not a warning, so that a
# stale constraint stops the flow instead of leaving a path unconstrained.
proc read_constraints {sdc} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands sdc_$query] eq ""} {
      rename $query sdc_$query
      proc $query {args} [string map [list QUERY $query] {
        set result [sdc_QUERY {*}$args]
        if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
          error "constraint matches nothing: QUERY $args"
        }
        return $result
      }]
    }
  }
  read_sdc $sdc
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename sdc_$query $query
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Flops are DFFHQN before the swap and SDFH after it; the synchronizer flops
# keep their asynchronous reset and never join a chain.
proc is_flop {inst} {
  return [regexp {^(DFFHQN|SDFH|DFFASRHQN)x} [[$inst getMaster] getName]]
}

proc is_synchronizer {inst} {
  return [regexp {^DFFASRHQN} [[$inst getMaster] getName]]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# ZONES
# The core is cut west to east into the control zone, the L1 bank and the
# control bus zone. The bank holds one column per bit plus a few centre
# columns for the writeback name and valid pins.
proc zone_geometry {} {
  set core [[block] getCoreArea]
  set core_x0 [$core xMin]
  set core_x1 [$core xMax]
  set length [expr {$core_x1 - $core_x0}]

  set control_x1 [expr {$core_x0 + round($length * $::env(ZONE_CONTROL))}]
  set bank_length [expr {round($length * $::env(ZONE_BANK))}]
  set columns [expr {$::env(L1_BITS) + $::env(BANK_CENTER_COLUMNS)}]
  set column_width [expr {$bank_length / $columns}]
  set bank_x1 [expr {$control_x1 + $columns * $column_width}]

  return [dict create \
    core_x0 $core_x0 core_x1 $core_x1 core_y0 [$core yMin] core_y1 [$core yMax] \
    control [list $core_x0 $control_x1] \
    bank [list $control_x1 $bank_x1] \
    bus [list $bank_x1 $core_x1] \
    column_width $column_width]
}

# Column index of an L1 bit; the centre columns sit between the two halves.
proc bit_column {bit} {
  set half [expr {$::env(L1_BITS) / 2}]
  if {$bit < $half} {
    return $bit
  }
  return [expr {$bit + $::env(BANK_CENTER_COLUMNS)}]
}

proc column_x0 {zones column} {
  return [expr {[lindex [dict get $zones bank] 0] + $column * [dict get $zones column_width]}]
}

# Port names sort by bus name, then by bit.
proc port_sort_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [format "%s %06d" $bus $bit]
  }
  return "$name 000000"
}

proc sorted_ports {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [list [port_sort_key $name] $name]
    }
  }
  return [lmap entry [lsort -index 0 $names] {lindex $entry 1}]
}
