# SIMULATOR FOR THE SIGN-OFF SCRIPTS
# The scripts write a file list and put its path where {files} stands. The kit's
# cell models carry specify blocks, which are turned off so that every cell is
# zero-delay. Both runs are four-state, so every register starts unknown.
SCAN_SIMULATOR = poppy sim -nospecify --threads 4 --build-threads 4 --top prf_scan_tb -f {files}
RESET_SIMULATOR = poppy sim -nospecify --threads 4 --build-threads 4 --top prf_reset_tb -f {files}
