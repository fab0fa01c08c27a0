kind = "block"
kit = "asap7"
cells = 100000

[limits]
# 3% per rail at 1.25 times the power-virus power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.5

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = ["sch_*", "rn_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["exe_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 45]

[[timing.port]]
name = ["br_*", "rob_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["axi_*", "scan_*", "ctl_phase"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_l1_reads_per_cycle"
min = 4.0

# on a mispredict the live set is copied back two a cycle
[[goal]]
figure = "bench_min_copy_backs_per_cycle"
min = 2.0

# OUTLINE
# frozen at RTL freeze: a 4:1 strip of 311.04 x 77.76 um from 46% start utilization
[[goal]]
figure = "die_area_um2"
max = 24187
