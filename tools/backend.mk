# LAYOUT, ONE SCRIPT IN SEVERAL RUNS
# As run_layout, with a log of its own for each run of the script; the
# caller makes the log folder and may put settings in front.
run_layout_log = $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log
