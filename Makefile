export FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include flow/settings.mk

export FLOW_BUILD_DIR ?= build/flow
BUILD = $(FLOW_BUILD_DIR)
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs

export SDC_FILE ?= constraints/prf_func.sdc
export SHIFT_SDC_FILE ?= constraints/prf_shift.sdc
export SYNTH_NETLIST = $(BUILD)/synth.v

RTL_FILES = $(if $(wildcard $(VERILOG_FILELIST)),$(shell sed -e 's://.*::' -e 's:#.*::' $(VERILOG_FILELIST) | grep -v '^\s*[-+]' | grep -v '^\s*$$'))

include tools/flow.mk
-include ci.mk
-include tools/sim.mk

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place \
        check-floorplan check-floorplan-case ir-estimate power-view clean-flow FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

# STAGE INPUTS
# A stage runs again only when the content of its inputs changes: each stamp
# holds the checksums of the files and the values of the settings it reads,
# and is rewritten only when they differ.
STAGE_SCRIPTS = flow/common.tcl

INPUTS_synth = $(VERILOG_FILELIST) $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT)
VARS_synth = DESIGN_NAME L1_ENTRIES LIB_FILES MACRO_LIB DONT_USE_CELLS TIE_HI_CELL TIE_LO_CELL $(SYNTH_VARS)

INPUTS_floorplan = flow/floorplan.tcl $(STAGE_SCRIPTS) $(SDC_FILE) $(BUILD)/synth.v
VARS_floorplan = CORE_UTILIZATION CORE_ROWS DIE_ASPECT CORE_MARGIN ZONE_CONTROL ZONE_BANK ZONE_BUS \
  L1_BITS BANK_CENTER_COLUMNS MACRO_MASTER MACRO_ORDER MACRO_WEST_SPACE MACRO_CHANNEL \
  MACROS_PER_COLUMN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME TAP_DISTANCE \
  PINS_NORTH PINS_SOUTH PINS_WEST PINS_EAST PINS_NORTH_BANK IO_PLACER_H IO_PLACER_V \
  TIE_HI_CELL TIE_LO_CELL

INPUTS_pdn = flow/pdn.tcl $(STAGE_SCRIPTS) $(BUILD)/floorplan.odb
VARS_pdn = BUMP_PITCH BUMP_ROW_OFFSET BUMP_PAD_WIDTH MACRO_MASTER MACRO_ROWS_HALO_X

INPUTS_scan_swap = flow/scan_swap.tcl $(STAGE_SCRIPTS) $(BUILD)/pdn.odb
VARS_scan_swap = SCAN_CHAINS

INPUTS_global_place = flow/global_place.tcl $(STAGE_SCRIPTS) $(BUILD)/scan_swap.odb
VARS_global_place = BANK_NORTH_SHARE BANK_SOUTH_SHARE PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE

INPUTS_scan_stitch = flow/scan_stitch.tcl $(STAGE_SCRIPTS) $(BUILD)/global_place.odb
VARS_scan_stitch = SCAN_CHAINS

INPUTS_detail_place = flow/detail_place.tcl $(STAGE_SCRIPTS) $(BUILD)/scan_stitch.odb
VARS_detail_place = LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_BUFFER_CELL

STAGES = synth floorplan pdn scan_swap global_place scan_stitch detail_place
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage).sum: $(INPUTS_$(stage))))

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); $(foreach var,$(sort $(VARS_$*)),echo '$(var)=$($(var))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_swap: $(BUILD)/scan_swap.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/placed.def

# Each stage writes its database and a DEF of it.
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(STAMPS)/floorplan.sum
	$(call run_layout,floorplan)

$(BUILD)/pdn.odb $(BUILD)/pdn.def &: $(STAMPS)/pdn.sum
	$(call run_layout,pdn)

$(BUILD)/scan_swap.odb $(BUILD)/scan_swap.def &: $(STAMPS)/scan_swap.sum
	$(call run_layout,scan_swap)

$(BUILD)/global_place.odb $(BUILD)/global_place.def &: $(STAMPS)/global_place.sum
	$(call run_layout,global_place)

$(BUILD)/scan_stitch.odb $(BUILD)/scan_stitch.def &: $(STAMPS)/scan_stitch.sum
	$(call run_layout,scan_stitch)

$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v &: $(STAMPS)/detail_place.sum
	$(call run_layout,detail_place)

# CHECKS
# The floorplan check runs on the placed design, and must also be seen to
# fail on a bad input: each item below has to fail there.
FLOORPLAN_CASE = tests/cases/floorplan_bad
FLOORPLAN_CASE_FAILS = utilization/start outline/aspect pins/edges macros/count \
  macros/ckpt_macro/orientation macros/l2_macro/zone keepouts/cells keepouts/rows \
  scan/swapped scan/chains scan/balance layers/settings

check-floorplan: check-floorplan-case $(BUILD)/placed.def $(BUILD)/scan_swap.def
	python3 scripts/check_floorplan.py --settings flow/settings.mk --pending signoff/pending \
	  --start $(BUILD)/scan_swap.def --placed $(BUILD)/placed.def | tee $(BUILD)/reports/check_floorplan.rpt

check-floorplan-case:
	@mkdir -p $(BUILD)/reports
	@python3 scripts/check_floorplan.py --settings $(FLOORPLAN_CASE).mk \
	  --start $(FLOORPLAN_CASE).def --placed $(FLOORPLAN_CASE).def > $(BUILD)/reports/floorplan_case.rpt; \
	status=$$?; missing=; \
	for item in $(FLOORPLAN_CASE_FAILS); do \
	  grep -q "^FAIL $$item " $(BUILD)/reports/floorplan_case.rpt || missing="$$missing $$item"; \
	done; \
	if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
	  echo "bad floorplan case: failed as expected"; \
	else \
	  cat $(BUILD)/reports/floorplan_case.rpt; echo "bad floorplan case: NOT caught:$$missing"; exit 1; \
	fi

# POWER GRID ESTIMATE
# IR_STAGE=final judges the routed layout, clock tree included.
ir-estimate: $(BUILD)/$(IR_STAGE).odb build/views/fakeregfile_32x46.lib
	$(call run_layout,ir_estimate)

# VIEWS
# The kit's macro view carries placeholder internal power; sign-off reads a
# copy without it and adds each macro's power from the limits instead.
power-view: build/views/fakeregfile_32x46.lib

build/views/fakeregfile_32x46.lib: scripts/lib_power_view.py $(MACRO_LIB)
	@mkdir -p $(@D)
	python3 scripts/lib_power_view.py $(MACRO_LIB) $@

clean-flow:
	rm -rf $(BUILD)
include eco.mk
include eco13.mk
include eco14.mk
include flow/backend.mk
