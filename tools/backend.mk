include tools/sim_checks.mk

# LAYOUT, ONE SCRIPT IN SEVERAL RUNS
# As run_layout, for any script of the layout tool and with a log named by
# the caller, who makes its folder and may put settings in front.
run_layout_log = $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(1) 2>&1 | tee $(2)
