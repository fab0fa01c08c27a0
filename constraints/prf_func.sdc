# CLOCKS
set clk_period 1111.0
create_clock -name clk -period $clk_period [get_ports clk]

# The control clock gate is found by its enable, which ctl_phase drives, so
# that the pin name follows whatever the netlist calls the gate. Any size and
# threshold of the ICG cell is accepted, because repair may swap it.
set ctl_gate {}
foreach cell [get_fanout -from [get_ports ctl_phase] -only_cells -flat] {
  if {[string match ICGx*_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend ctl_gate $cell
  }
}
set ctl_period [expr {2 * $clk_period}]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $ctl_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# test_mode opens the control clock gate and holds both resets released, which
# functional operation never does. scan_en stays free, so that the shift paths
# are timed at the core clock and get hold repair with the real clock tree.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has only a typical view, so its delays take 10% and
# its setup checks are stretched by the same amount. An early check derate
# would shrink its hold times, so none is set.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_32x46]

# RESETS
# Both resets are asserted asynchronously and released through two-stage
# synchronizers, so only their delay to the synchronizers is bounded, to one
# core period, and the hold check is dropped.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# SCHEDULER AND RENAME
set inputs [get_ports -filter "direction == input" {sch_* rn_*}]
set outputs [get_ports -filter "direction == output" {sch_* rn_*}]
set_input_delay {*}$core -max [expr {ceil(0.40 * $clk_period)}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {ceil(0.40 * $clk_period)}] $outputs
set_output_delay {*}$core -min 0 $outputs

# EXECUTION
set inputs [get_ports -filter "direction == input" exe_*]
set outputs [get_ports -filter "direction == output" exe_*]
set_input_delay {*}$core -max [expr {ceil(0.50 * $clk_period)}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {ceil(0.45 * $clk_period)}] $outputs
set_output_delay {*}$core -min 0 $outputs

# BRANCH UNIT AND REORDER BUFFER
set inputs [get_ports -filter "direction == input" {br_* rob_*}]
set outputs [get_ports -filter "direction == output" {br_* rob_*}]
set_input_delay {*}$core -max [expr {ceil(0.55 * $clk_period)}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {ceil(0.55 * $clk_period)}] $outputs
set_output_delay {*}$core -min 0 $outputs

# CONTROL BUS
set inputs [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$control -max [expr {ceil(0.40 * $ctl_period)}] $inputs
set_input_delay {*}$control -min 0 $inputs
set_output_delay {*}$control -max [expr {ceil(0.40 * $ctl_period)}] $outputs
set_output_delay {*}$control -min 0 $outputs

# TEST AND CLOCK PHASE
set inputs [get_ports {scan_in* scan_en test_mode ctl_phase}]
set outputs [get_ports scan_out*]
set_input_delay {*}$core -max [expr {ceil(0.40 * $clk_period)}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {ceil(0.40 * $clk_period)}] $outputs
set_output_delay {*}$core -min 0 $outputs
