# PROCEDURES OF THE ECO STAGES
# Shared by the ECO stages after release 1.2 (the stage of 1.2 keeps its own
# copies, so that its database is rebuilt from unchanged inputs).

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO start: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "ECO start: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    fail "ECO start: net [$net getName] has no driver"
  }
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]]
}

proc expect_driver {net inst pin} {
  lassign [driver_of $net] driver driver_pin
  if {$driver ne $inst || $driver_pin ne $pin} {
    fail "ECO start: [$net getName] is driven by $driver/$driver_pin, not $inst/$pin"
  }
}

proc new_inst {master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no cell $master"
  }
  return [odb::dbInst_create [block] $lib_master $name]
}

proc new_net {name} {
  return [odb::dbNet_create [block] $name]
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc fillers_by_row {} {
  set rows {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  dict for {y fillers} $rows {
    dict set rows $y [lsort -integer -index 0 $fillers]
  }
  return $rows
}

proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    fail "[$inst getName] joins no placed cell"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_in_fillers {inst rows_var} {
  upvar $rows_var rows
  set width [[$inst getMaster] getWidth]
  set site [[lindex [[block] getRows] 0] getSite]
  set pitch [$site getWidth]
  lassign [pin_centre $inst] target_x target_y
  set best {}
  dict for {y fillers} $rows {
    # contiguous runs of fillers in this row
    set runs {}
    set run {}
    set end {}
    foreach filler $fillers {
      lassign $filler x w
      if {$end ne "" && $x != $end} {
        lappend runs $run
        set run {}
      }
      lappend run $filler
      set end [expr {$x + $w}]
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
    foreach run $runs {
      set start [lindex $run 0 0]
      set stop [expr {[lindex $run end 0] + [lindex $run end 1]}]
      if {$stop - $start < $width} {
        continue
      }
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($start, min($x, $stop - $width))}]
      set x [expr {$start + (($x - $start) / $pitch) * $pitch}]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $run]
      }
    }
  }
  if {$best eq ""} {
    fail "no free run of sites for [$inst getName]"
  }
  lassign $best cost x y run
  set orient [[lindex $run 0 2] getOrient]
  set kept {}
  set removed 0
  foreach filler [dict get $rows $y] {
    lassign $filler fx fw finst
    if {$fx < $x + $width && $fx + $fw > $x} {
      odb::dbInst_destroy $finst
      incr removed
    } else {
      lappend kept $filler
    }
  }
  dict set rows $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [format "%-34s %-20s at (%.3f, %.3f) %s, %.2f um from its pins' centre, %d fillers removed" \
    [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $orient [um $cost] $removed]
}


proc findings {} {
  return [dict create \
    slow_setup [sta::worst_slack -max -corner slow] \
    fast_setup [sta::worst_slack -max -corner fast] \
    slow_hold [sta::worst_slack -min -corner slow] \
    fast_hold [sta::worst_slack -min -corner fast] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Worst setup at the slow corner and hold at the fast one, of the paths
# through each pin that the ECO loads or rewires
proc pin_slacks {pins} {
  set lines {}
  foreach pin $pins {
    set setup [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -scenes fast -group_path_count 1] 0]
    lappend lines [format "%-40s setup %8s  hold %8s  (%s / %s)" $pin \
      [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}] \
      [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}] \
      [expr {$setup eq "" ? "-" : [get_full_name [get_property $setup endpoint]]}] \
      [expr {$hold eq "" ? "-" : [get_full_name [get_property $hold endpoint]]}]]
  }
  return $lines
}
