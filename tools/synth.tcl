proc env_list {name} {
  return [regexp -all -inline {\S+} $::env($name)]
}

set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# LIBRARIES
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [env_list SYNTH_DONT_USE]
set_tie_cells -high $::env(TIE_HI_CELL) -low $::env(TIE_LO_CELL)
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set sources {}
set include_dirs {}
set list_file [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if {$line eq ""} { continue }
  if {[regexp {^\+incdir\+(.+?)\+?$} $line -> dir] || [regexp {^-I\s*(.+)$} $line -> dir]} {
    lappend include_dirs $dir
  } else {
    lappend sources $line
  }
}
close $list_file

set read_options [list -top $::env(SYNTH_TOP)]
foreach dir $include_dirs {
  lappend read_options -include $dir
}
foreach parameter [env_list SYNTH_PARAMETERS] {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources

# REGISTERS AND HIERARCHY
# Registers pair by name with the RTL, including constant and equal ones,
# so that sign-off can follow every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist for layout is flat, so that constraints name the same cells in
# synthesis, layout and sign-off. The count run keeps the units as modules.
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY) eq "units"} {
  set_keep_hierarchy -all
}

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $::env(SYNTH_NETLIST)

# The count run also writes its modules whole, with their ports, for the
# census of cells by structure.
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY) eq "units"} {
  write_netlist $out_dir/units.v
}
