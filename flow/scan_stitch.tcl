source flow/common.tcl

read_libraries
read_db $build_dir/global_place.odb

# CHAINS BY LOCATION
# The flops are cut into equal bands from south to north, one chain to a
# band. A chain enters at its scan_in pin on the east edge, runs west along
# the upper half of its band and comes back east along the lower half to its
# scan_out pin, so that both ends stay near the scan pins. Gated registers
# are taken on the way back, one branch after the other, and the ungated
# ones of the lower half within their stretch on the way out.
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# CLOCK BRANCHES
# The tree gives gated registers branches of their own: the bank's entry
# gates share one tap, every other gate has its own. Such a branch can lead
# the register taps around it by several picoseconds at the fast corner, and
# each shift connection from it into an ungated neighbour then needs hold
# buffers. A band therefore keeps the registers of each branch together.
set bank [dict get [zone_geometry] bank]
proc clock_branch {inst bank} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return direct
  }
  set gate [$driver getInst]
  set x [[$gate getBBox] xCenter]
  if {$x >= [lindex $bank 0] && $x <= [lindex $bank 1]} {
    return bank
  }
  return [$gate getName]
}
set branch_of {}
foreach entry $flops {
  set inst [lindex $entry 0]
  dict set branch_of [$inst getName] [clock_branch $inst $bank]
}
proc branch {entry} {
  return [dict get $::branch_of [[lindex $entry 0] getName]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# A scan output is tied low in the RTL, behind the port buffer that
# synthesis adds. The tie cell and its buffers go, and the chain's last flop
# drives the port.
proc drive_port {port_name driver} {
  set bterm [[block] findBTerm $port_name]
  set net [$bterm getNet]
  set cells {}
  set nets {}
  set expected 1
  while {$net ne "NULL"} {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "NULL" || [llength [$net getITerms]] != $expected} {
      fail "$port_name is not tied off alone"
    }
    lappend cells $source
    lappend nets $net
    set master [[$source getMaster] getName]
    if {[string match TIE* $master]} { break }
    if {![string match BUF* $master]} {
      fail "$port_name is driven by $master [$source getName], not by a tie cell"
    }
    set net [[$source findITerm A] getNet]
    set expected 2
  }
  $bterm disconnect
  foreach cell $cells { odb::dbInst_destroy $cell }
  foreach net $nets { odb::dbNet_destroy $net }
  $bterm connect [net_of $driver "${port_name}_chain"]
}

set report [open $report_dir/scan_chains.rpt w]
puts $report "chain flops wire_um crossings first last"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set middle [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$middle - 1}]]
  set upper [lrange $band $middle end]

  set groups {}
  foreach entry $band {
    if {[branch $entry] ne "direct"} {
      dict lappend groups [branch $entry] $entry
    }
  }
  set outward {}
  foreach entry $upper {
    if {[branch $entry] eq "direct"} {
      lappend outward $entry
    }
  }
  set west {}
  set east {}
  if {[dict size $groups] > 0} {
    set gated_x [lmap entry [concat {*}[dict values $groups]] {lindex $entry 1}]
    set gated_x0 [tcl::mathfunc::min {*}$gated_x]
    set gated_x1 [tcl::mathfunc::max {*}$gated_x]
  }
  foreach entry $lower {
    if {[branch $entry] ne "direct"} {
      continue
    }
    set x [lindex $entry 1]
    if {[dict size $groups] == 0 || $x > $gated_x1} {
      lappend east $entry
    } elseif {$x < $gated_x0} {
      lappend west $entry
    } else {
      lappend outward $entry
    }
  }
  set runs {}
  dict for {name members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double([llength $members])}]
    lappend runs [list $mean [lsort -integer -index 1 $members]]
  }
  set order [lsort -integer -decreasing -index 1 $outward]
  lappend order {*}[lsort -integer -index 1 $west]
  foreach run [lsort -real -index 0 $runs] {
    lappend order {*}[lindex $run 1]
  }
  lappend order {*}[lsort -integer -index 1 $east]

  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create [block] "scan_in_${chain}_chain"]
    $scan_in connect $previous_net
  }
  set wire 0
  set crossings 0
  set previous {}
  set link 0
  foreach entry $order {
    lassign $entry inst x y
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of [$inst findITerm QN] "scan_${chain}_link_[incr link]"]
    if {$previous ne ""} {
      incr wire [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
      if {[branch $entry] ne [branch $previous]} {
        incr crossings
      }
    }
    set previous $entry
  }
  set last [lindex $order end 0]
  drive_port "scan_out\[$chain\]" [$last findITerm QN]
  puts $report [format "%5d %5d %7.0f %9d %s %s" $chain [llength $order] [um $wire] $crossings \
    [[lindex $order 0 0] getName] [$last getName]]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

save_stage scan_stitch
