source flow/common.tcl

# One corner and one mode a session: with several corners loaded, a
# timing view takes the slow corner's clock-to-output at every corner.
read_lef $::env(TECH_LEF)
foreach lef [concat [env_list SC_LEF] [env_list MACRO_LEF]] {
  read_lef $lef
}
foreach lib [env_list HANDOFF_LIB_FILES] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
file mkdir $out

# The timer sees the extracted wires only once their file is read back. The
# constraints are read again on them, since the port budgets' reference
# register is picked from the clock arrivals with wires, as sign-off does.
set views [env_list HANDOFF_VIEWS]
if {"lib" in $views || "sdc" in $views} {
  if {"lib" in $views} {
    set spef $out/${design}_$corner.spef
  } else {
    file mkdir $out/work
    set spef $out/work/${design}_$::env(HANDOFF_MODE)_$corner.spef
  }
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
}

foreach view $views {
  switch $view {
    lef {
      write_abstract_lef $out/$design.lef
    }
    verilog {
      write_verilog -remove_cells [concat [list $::env(TAP_CELL_NAME)] [env_list FILL_CELLS]] $out/$design.v
    }
    sdc {
      write_sdc $out/${design}_$::env(HANDOFF_MODE)_$corner.sdc
    }
    lib {
      write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
    }
    default {
      fail "no view $view"
    }
  }
}
