# Synthesis runs gatesyn, layout runs laypnr, equivalence runs eqcheck.
SYNTH_EXE = gatesyn
LAYOUT_EXE = laypnr
EQUIV_EXE = eqcheck

# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
export SYNTH_EFFORT = medium
export SYNTH_THREADS = $(NUM_CORES)
export SYNTH_OUT_DIR = $(BUILD)/synth
export SYNTH_FILELIST = $(VERILOG_FILELIST)
export SYNTH_TOP = $(DESIGN_NAME)
export SYNTH_PARAMETERS = L1_ENTRIES=$(L1_ENTRIES)
export SYNTH_LIBS = $(LIB_FILES) $(MACRO_LIB)
export SYNTH_DONT_USE = $(DONT_USE_CELLS)
# The constraints take their port budgets from the sign-off helper
export SYNTH_SDC_DIR = /opt/signoff
SYNTH_VARS = SYNTH_EFFORT SYNTH_PARAMETERS

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/synth.log

# Cell count and area by unit, from a build that keeps the modules
synth-count: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_HIERARCHY=units SYNTH_OUT_DIR=$(BUILD)/synth_count SYNTH_NETLIST=$(BUILD)/synth_count/synth.v \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/synth_count.log

# LAYOUT
# The thread count is pinned so that every run places the same way.
run_layout = @mkdir -p $(LOGS); \
  $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

.PHONY: synth-count
