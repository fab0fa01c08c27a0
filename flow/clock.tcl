# CLOCK BRANCHES
# A branch is the part of the tree below one tap buffer, down to the flop
# and macro clock pins, and its latency is the latest arrival there.
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] || [is_macro $inst]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc branch_latency {sinks} {
  return [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
}

# The most recent delay buffer of a branch, the one that drives its tap, is
# taken out again.
proc remove_delay {tap_inst} {
  set input [$tap_inst findITerm A]
  set delay [[[$input getNet] getFirstOutput] getInst]
  set net [$input getNet]
  $input disconnect
  $input connect [[$delay findITerm A] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

# Brings a branch that ends early as near the target as its tap buffer, one
# of the cells given (strongest first), and up to the given number of delay
# buffers ahead of it can; returns the delay buffers added, the tap's cell
# and the latency.
proc level_branch {tap_inst sinks target cells max_stages} {
  set name [[[$tap_inst findITerm Y] getNet] getName]
  set best {}
  set stages 0
  while {1} {
    foreach cell $cells {
      $tap_inst swapMaster [[ord::get_db] findMaster $cell]
      set latency [branch_latency $sinks]
      if {$best eq "" || abs($target - $latency) < abs($target - [lindex $best 2])} {
        set best [list $stages $cell $latency]
      }
    }
    if {$target - $latency <= $::env(CLOCK_TRIM_TOLERANCE) || $stages >= $max_stages} {
      break
    }
    $tap_inst swapMaster [[ord::get_db] findMaster [lindex $cells 0]]
    set location [lmap coordinate [$tap_inst getLocation] {um $coordinate}]
    insert_buffer -load_pins [get_pins [$tap_inst getName]/A] -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -location $location -buffer_name ${name}_delay_buf -net_name ${name}_delay
    incr stages
  }
  lassign $best best_stages cell latency
  for {} {$stages > $best_stages} {incr stages -1} {
    remove_delay $tap_inst
  }
  $tap_inst swapMaster [[ord::get_db] findMaster $cell]
  return $best
}
