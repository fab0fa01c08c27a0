# One step of the case a session: the view of one corner, the view read back
# around a top, or the netlist timed flat. Each prints its port figures.
set step $::env(CASE_STEP)
set corner $::env(CASE_CORNER)
set variant $::env(CASE_VARIANT)
set out $::env(CASE_OUT)
set design bready_view
set period 1111

proc env_list {name} {
  return [regexp -all -inline {\S+} $::env($name)]
}

# PORT CONSTRAINTS
# As the hand-off readback gives them: every port at zero delay against clk,
# so that the setup figure of an input is the period less its slack.
proc constrain_ports {} {
  create_clock -name clk -period $::period [get_ports clk]
  set_propagated_clock [all_clocks]
  set inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] clk]
  set_input_delay 0 -clock clk [get_ports $inputs]
  set_output_delay 0 -clock clk [all_outputs]
  set_load 5 [all_outputs]
}

proc figures {} {
  set file [open $::out/${::variant}_${::corner}_$::step.txt w]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -${edge}_from [get_ports axi_bready] -path_delay $delay] 0]
      set slack [get_property $path slack]
      set figure [expr {$delay eq "max" ? $::period - $slack : -$slack}]
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $file [format "%s %s %s %s %s %.3f" $::variant $::corner $::step $check $edge $figure]
    }
  }
  close $file
}

switch $step {
  view {
    foreach lib [env_list CASE_LIB_FILES] {
      read_liberty $lib
    }
    read_verilog $::env(CASE_NETLIST)
    link_design $design
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${variant}_$corner.lib
  }
  model {
    read_liberty $out/${variant}_$corner.lib
    set pins [get_lib_pins */$design/*]
    set names [lmap pin $pins {get_property $pin name}]
    set top [open $out/${variant}_${corner}_top.v w]
    puts $top "module top ([join $names {, }]);"
    foreach pin $pins {
      puts $top "  [get_property $pin direction] [get_property $pin name];"
    }
    puts $top "  $design block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $out/${variant}_${corner}_top.v
    link_design top
    constrain_ports
    figures
  }
  flat {
    foreach lib [env_list CASE_LIB_FILES] {
      read_liberty $lib
    }
    read_verilog $::env(CASE_NETLIST)
    link_design $design
    constrain_ports
    figures
  }
  default {
    error "CASE_STEP is view, model or flat"
  }
}
