source flow/common.tcl

read_libraries
read_db $build_dir/pdn.odb

# SWAP
# Every flop but the reset synchronizers becomes the SDFH of the same drive
# and threshold. The twin has two more pins, so the flop is built anew under
# its own name instead of changing its master in place. Scan enable is tied
# to its port now; scan inputs are stitched by location after placement.
set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "port scan_en drives nothing"
}

set flops {}
foreach inst [[block] getInsts] {
  if {[is_flop $inst] && ![is_synchronizer $inst]} {
    lappend flops $inst
  }
}

set swapped 0
set added_area 0
foreach inst $flops {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    fail "flop [$inst getName] is a [$master getName], which has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create [block] $twin "$name.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr added_area [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
  incr swapped
}
global_connect

set report [open $report_dir/scan_swap.rpt w]
puts $report [format "swapped %d flops, %.1f um2 added" $swapped [expr {[um [um $added_area]]}]]
foreach inst [[block] getInsts] {
  if {[is_synchronizer $inst]} {
    puts $report "kept [$inst getName] ([[$inst getMaster] getName])"
  }
}
close $report
puts [exec cat $report_dir/scan_swap.rpt]

save_stage scan_swap
