include = "signoff/prf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_shift.sdc"]

# MACROS
# The kit's view carries a placeholder internal power, which the build-time
# copy leaves out. The limits add each macro's own figure instead.
[[macro]]
name = "fakeregfile_32x46"
lib = "build/views/fakeregfile_32x46.lib"
model = ["sim/fakeregfile_32x46.v"]

# POWER
# Bumps on M9, VDD and VSS alternating on a 50 um pitch, in two rows 25 um
# either side of the strip's midline.
[power]
workload = "test=workload"
sources.VDD = [["M9", 25.0, 8.0], ["M9", 125.0, 8.0], ["M9", 225.0, 8.0],
               ["M9", 75.0, 58.0], ["M9", 175.0, 58.0]]
sources.VSS = [["M9", 75.0, 8.0], ["M9", 175.0, 8.0],
               ["M9", 25.0, 58.0], ["M9", 125.0, 58.0], ["M9", 225.0, 58.0]]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode masks both synchronizer outputs while the chains shift, so no functional register sees the raw resets"
