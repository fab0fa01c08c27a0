source flow/common.tcl

# An estimate of the static drop, fed at the bumps only, at the typical corner
# with every data net switching at the virus activity. On the placed design
# the clock has no tree yet, so clock power is counted at the registers'
# pins. The routed layout (IR_STAGE final) carries its tree and is timed on
# the wires that the ECO stage extracted.
read_lef $::env(TECH_LEF)
foreach lef [concat [env_list SC_LEF] [env_list MACRO_LEF]] {
  read_lef $lef
}
foreach lib [env_list IR_LIB_FILES] {
  read_liberty $lib
}
read_db $build_dir/$::env(IR_STAGE).odb
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
# The kit gives M8 and M9 no resistance; these are its extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$::env(IR_STAGE) eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/eco.spef
} else {
  estimate_parasitics -placement
}

set_power_activity -global -activity $::env(IR_ACTIVITY)
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_MACRO_MW) / 1000.0}]
  }
}
report_power > $report_dir/ir_power_$::env(IR_STAGE).rpt

# SOURCES
# One square source under each bump on each of its M9 straps
set bumps [open $report_dir/bumps.txt]
set sources [dict create VDD {} VSS {}]
foreach line [split [read $bumps] "\n"] {
  if {[regexp {^(VDD|VSS) M9 (\S+) (\S+)$} $line -> net x y]} {
    dict lappend sources $net [list $x $y]
  }
}
close $bumps

foreach net {VDD VSS} volts {0.7 0.0} {
  set file [open $report_dir/ir_$net.src w]
  foreach point [dict get $sources $net] {
    puts $file [format "%s, %s, 1.6, %.2f" {*}$point $volts]
  }
  close $file
  analyze_power_grid -net $net -vsrc $report_dir/ir_$net.src \
    -voltage_file $report_dir/ir_$::env(IR_STAGE)_$net.voltage.csv
}
