# SIMULATOR FOR THE SIGN-OFF SCRIPTS
# The scripts write a file list and put its path where {files} stands. The kit's
# cell models carry specify blocks, which are turned off so that every cell is
# zero-delay. Both runs are four-state, so every register starts unknown.
SCAN_SIMULATOR = poppy sim -nospecify --threads 4 --build-threads 4 --top prf_scan_tb -f {files}
RESET_SIMULATOR = poppy sim -nospecify --threads 4 --build-threads 4 --top prf_reset_tb -f {files}

# WORKLOAD ACTIVITY
# $(call workload_activity,SOURCES,FILE LIST,PERIOD NS,SAIF,VCD) runs the
# bench's workload test on a netlist and writes the activity of the design
# under test over the whole run, and a VCD of the whole bench. Sources without
# a time scale take 1ns/1ps, as sign-off's bench does; otherwise a half period
# of 0.5555 ns would round to 1 ns.
workload_activity = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --top prf_tb \
  $(1) -f $(2) +test=workload +period_ns=$(3) --activity $(4) --activity-scope prf_tb.dut -vcd $(5)

# RELEASE DIFFERENTIAL RUN
# The bench, its file list and plusargs follow. Two runs go side by side on
# two threads each, inside the machine's four.
RELEASE_DIFF_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --top prf_tb
RELEASE_DIFF_JOBS = 2

# UNIT CASES
# A small bench around one unit, which must end with exit status 1 when one of
# the unit's assertions fails.
UNIT_CASE_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --error-exit 1

# RESET ASSERTION AT THE CONTROL UNIT
RESET_ASSERT_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --error-exit 1 \
  --top prf_ctl_assert_tb
