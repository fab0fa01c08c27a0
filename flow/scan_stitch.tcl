source flow/common.tcl

read_libraries
read_db $build_dir/global_place.odb

# CHAINS BY LOCATION
# The flops are cut into equal bands from south to north, one chain to a
# band. A chain enters at its scan_in pin on the east edge, runs west along
# the upper half of its band and comes back east along the lower half to its
# scan_out pin, so that both ends stay near the scan pins.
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
puts $report "chain flops wire_um first last"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set middle [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
  set order [concat $upper $lower]

  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create [block] "scan_in_${chain}_chain"]
    $scan_in connect $previous_net
  }
  set wire 0
  set previous_xy {}
  set link 0
  foreach entry $order {
    lassign $entry inst x y
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of [$inst findITerm QN] "scan_${chain}_link_[incr link]"]
    if {$previous_xy ne ""} {
      incr wire [expr {abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
    }
    set previous_xy [list $x $y]
  }
  set last [lindex $order end 0]
  drive_port "scan_out\[$chain\]" [$last findITerm QN]
  puts $report [format "%5d %5d %7.0f %s %s" $chain [llength $order] [um $wire] \
    [[lindex $order 0 0] getName] [$last getName]]
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

save_stage scan_stitch
