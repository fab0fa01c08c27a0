source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat [env_list SC_LEF] [env_list MACRO_LEF]] {
  read_lef $lef
}
foreach lib [env_list SLOW_LIB_FILES] {
  read_liberty $lib
}
read_db $build_dir/eco.odb

# FILL
# Every free site of every row gets a filler; the taps stay where they are.
filler_placement [env_list FILL_CELLS]
check_placement -verbose -report_file_name $report_dir/final_placement.rpt
global_connect

foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# OUTPUTS
save_stage final
write_verilog -remove_cells [concat [list $::env(TAP_CELL_NAME)] [env_list FILL_CELLS]] $build_dir/final.v
