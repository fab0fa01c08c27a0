# TOOLS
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

# EQUIVALENCE
# The last netlist of the flow against the RTL. The checker refuses paths
# through links and inputs beside its job, so it runs in the real build
# folder with its inputs one level down. Scan is held off, and the scan
# outputs, tied low in the RTL and stitched in the layout, leave both sides.
# Where the reference holds x (a read past the end of an array of 48
# entries, say), the netlist may take any value there, as the findings of
# the reference tell; otherwise it must agree whatever the x holds.
EQUIV_NETLIST ?= $(BUILD)/placed.v
EQUIV_BUDGET_S = 1800

equiv-place: $(EQUIV_NETLIST) $(BUILD)/synth.v
	@rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in $(LOGS)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) -G L1_ENTRIES=$(L1_ENTRIES) -f $(VERILOG_FILELIST) \
	  $(foreach lib,$(LIB_FILES) $(MACRO_LIB),--lib $(lib)) --remove-port scan_out \
	  --findings $(BUILD)/equiv/findings.txt -o $(BUILD)/equiv/in/ref.v 2>&1 | tee $(LOGS)/equiv_ref.log
	python3 tools/remove_port.py scan_out $(EQUIV_NETLIST) $(BUILD)/equiv/in/netlist.v
	cp -r $(SYNTH_OUT_DIR)/stages $(BUILD)/equiv/in/stages
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/equiv/findings.txt && echo dont_care || echo free); \
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBS@|$(foreach lib,$(LIB_FILES) $(MACRO_LIB),'$(lib)',)|" -e 's|,]|]|' \
	  tools/equiv.yaml.in > $(BUILD)/equiv/job.yaml
	cd $$(realpath $(BUILD)/equiv) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee $(abspath $(LOGS))/equiv.log

.PHONY: synth-count equiv-place
