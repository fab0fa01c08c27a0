set step $::env(READBACK_STEP)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set design $::env(DESIGN_NAME)
set out [open $::env(READBACK_OUT) w]

proc figure {args} {
  puts $::out [join $args " "]
}

proc env_list {name} {
  return [regexp -all -inline {\S+} $::env($name)]
}

# A constraint that matches nothing stops the run, so that a name which the
# netlist lacks (a module pin, say) is not passed over with a warning.
proc read_checked_sdc {sdc} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
      set result [checked_QUERY {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint matches nothing: QUERY $args"
      }
      return $result
    }]
  }
  read_sdc $sdc
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
  }
}

# PORT CONSTRAINTS
# The same plain constraints in the flat run and around the Liberty view:
# every port against clk at its edge, so that a port's slack is its own
# setup, hold or clock-to-output figure.
proc constrain_ports {} {
  create_clock -name clk -period $::env(READBACK_PERIOD_PS) [get_ports clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk rst_n ctl_rst_n test_mode}} {
      lappend inputs $port
    }
  }
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_load $::env(READBACK_LOAD_FF) [all_outputs]
  source $::env(READBACK_DERATES)
}

proc port_slacks {} {
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    foreach delay {max min} {
      port_slack $port from $delay
    }
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach delay {max min} {
      port_slack $port to $delay
    }
  }
}

proc port_slack {port direction delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay]
  if {[llength $paths] == 0} {
    figure port $port $delay none
  } else {
    figure port $port $delay [format %.3f [get_property [lindex $paths 0] slack]]
  }
}

# LIBRARIES
# The flat runs read no LEF, since the timer links cells from Liberty alone.
if {$step eq "model"} {
  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  read_liberty $views/${design}_$corner.lib
  read_verilog $::env(READBACK_TOP)
  link_design top
} else {
  foreach lib [env_list READBACK_LIB_FILES] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
}

switch $step {
  model {
    # ABSTRACT
    set master [[ord::get_db] findMaster $design]
    figure lef_size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        figure lef_supply [$mterm getName] [$mterm getSigType] [llength [[lindex [$mterm getMPins] 0] getGeometry]]
      } else {
        incr signal
      }
    }
    figure lef_signal_pins $signal
    set layers {}
    foreach box [$master getObstructions] {
      dict incr layers [[$box getTechLayer] getName]
    }
    dict for {layer count} $layers {
      figure lef_obstruction $layer $count
    }

    # LIBERTY
    set cell [get_lib_cells */$design]
    figure lib_cell [get_full_name $cell]
    figure lib_pins [llength [get_lib_pins -of_objects $cell]]
    constrain_ports
    port_slacks
  }
  block {
    # PARASITICS
    # Drivers without a load have no net in the SPEF and are left out.
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing 0
    set dangling 0
    foreach line [split $report "\n"] {
      if {[regexp {^\s*(\S+/\S+)\s*$} $line -> pin_name]} {
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          incr missing
        } else {
          incr dangling
        }
      } elseif {[regexp {Found (\d+) partially unannotated} $line -> partial]} {
        figure spef_partial $partial
      }
    }
    figure spef_unannotated_loaded $missing
    figure spef_unannotated_dangling $dangling
    constrain_ports
    port_slacks
  }
  mode {
    # SIGN-OFF CONSTRAINTS
    read_checked_sdc $views/${design}_$::env(READBACK_MODE)_$corner.sdc
    set_propagated_clock [all_clocks]
    figure worst_setup [format %.3f [sta::worst_slack -max]]
    figure worst_hold [format %.3f [sta::worst_slack -min]]
    figure setup_violations [sta::endpoint_violation_count max]
    figure hold_violations [sta::endpoint_violation_count min]
  }
  activity {
    # POWER VIRUS
    create_clock -name clk -period $::env(READBACK_PERIOD_PS) [get_ports clk]
    set_propagated_clock [all_clocks]
    set connected 0
    foreach pin [get_pins -hierarchical *] {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        incr connected
      }
    }
    figure pins_on_nets $connected [llength [get_ports *]]
    foreach kind {saif vcd} {
      sta::with_output_to_variable text {
        read_$kind -scope $::env(READBACK_SCOPE) $views/virus/${design}_workload.$kind
      }
      if {![regexp {Annotated (\d+) pin activities} $text -> count]} {
        error "read_$kind reported no annotation: $text"
      }
      figure ${kind}_annotated $count
    }
    sta::with_output_to_variable text { report_power }
    foreach group {Sequential Combinational Clock Macro Total} {
      if {[regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        figure power [string tolower $group] [format %.3f [expr {1000 * $total}]]
      }
    }
  }
  default {
    error "READBACK_STEP is model, block, mode or activity"
  }
}

figure end
close $out
