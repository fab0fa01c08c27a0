# CLOCKS
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Shift holds scan_en high. test_mode opens the control clock gate and holds
# both resets released, so every chain shifts on scan_clk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The reset pins still reach the synchronizers' asynchronous inputs while
# test_mode masks their outputs. Their delay is bounded as in functional
# operation and the hold check is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set inputs [get_ports -filter "direction == input && name != clk && name != rst_n && name != ctl_rst_n" *]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr {ceil(0.40 * $scan_period)}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {ceil(0.40 * $scan_period)}] $outputs
set_output_delay {*}$outside -min 0 $outputs
