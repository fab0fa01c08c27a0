# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. Each corner
# is timed in a mode of its own, which holds its own copy of the constraints.
set corners {slow fast}

proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat [env_list SC_LEF] [env_list MACRO_LEF]] {
    read_lef $lef
  }
  foreach corner $::corners {
    foreach lib [env_list [string toupper $corner]_LIB_FILES] {
      read_liberty $lib
    }
  }
}

proc define_corner_scenes {} {
  foreach corner $::corners {
    set_mode $corner
    define_scene $corner -mode $corner -liberty [env_list [string toupper $corner]_LIB_FILES]
  }
  set_mode [lindex $::corners 0]
}

# The port budgets count from the register whose clock arrives nearest the
# mean, and sign-off picks it from one corner's arrivals alone. Each mode
# reads the constraints while the clocks of the other modes are ideal, since
# an ideal clock reaches every register at once and so cannot move the pick.
proc read_corner_constraints {} {
  foreach corner $::corners {
    foreach other $::corners {
      set_mode $other
      if {$other ne $corner && [llength [all_clocks]] > 0} {
        unset_propagated_clock [all_clocks]
      }
    }
    set_mode $corner
    read_constraints $::env(SDC_FILE)
  }
  foreach corner $::corners {
    set_mode $corner
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::corners 0]
}
