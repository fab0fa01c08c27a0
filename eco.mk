# RELEASE 1.2: THE PARITY LOG'S OVERFLOW BIT, MADE AS AN ECO
# Release 1.1's sources and layout scripts stay as they are, and the targets
# above still build its database. Release 1.2 is 1.1 with the patches in
# eco/: they are applied to a copy of the sources under ECO_DIR, the patched
# RTL is synthesized again as the reference for equivalence, and the ECO
# stage changes 1.1's routed database by the plan in doc/plan.rst.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_LOGS = $(ECO_DIR)/logs
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN_SOURCES = design.json $(shell git ls-files rtl model tb sim 2> /dev/null)

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_DIR)/design.json

INPUTS_eco_sources = scripts/eco_sources.py $(ECO_PATCHES) $(ECO_FROZEN_SOURCES)
$(ECO_STAMPS)/sources.sum: $(INPUTS_eco_sources)
$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy under src/ is made afresh whenever a patch or a frozen source
# changes; the synthesis and layout beside it stay.
$(ECO_DIR)/design.json: $(ECO_STAMPS)/sources.sum
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) --out $(ECO_DIR)

# The patched RTL through the same synthesis as 1.1, in a build folder of
# its own: sign-off's reference for the ECO's netlist.
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD_DIR=$(ECO_DIR)/synth VERILOG_FILELIST=$(ECO_SRC)/rtl/files.f

# THE ECO'S LAYOUT
# The ECO starts from 1.1's final database and the wires extracted at its
# ECO stage, and writes release 1.2's database, netlist, wires and GDS.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_START ?= $(BUILD)/final.odb
ECO_START_SPEF ?= $(BUILD)/eco.spef
.PHONY: eco-layout eco-gds

INPUTS_eco_layout = flow/overflow_eco.tcl flow/corners.tcl $(STAGE_SCRIPTS) $(SDC_FILE) $(ECO_START) $(ECO_START_SPEF)
VARS_eco_layout = SLOW_LIB_FILES FAST_LIB_FILES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER ECO_HOLD_MARGIN ECO_HOLD_CELL ROUTE_THREADS ROUTE_SEED EXTRACTION_RULES FILL_CELLS TAP_CELL_NAME
$(ECO_STAMPS)/layout.sum: $(INPUTS_eco_layout) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_eco_layout); $(foreach var,$(sort $(VARS_eco_layout)),echo '$(var)=$($(var))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-layout: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef &: $(ECO_STAMPS)/layout.sum
	@mkdir -p $(ECO_LOGS)
	ECO_LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
	  $(call run_layout_log,flow/overflow_eco.tcl,$(ECO_LOGS)/layout.log)

eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: scripts/merge_gds.py $(ECO_LAYOUT)/final.def
	python3 scripts/merge_gds.py --def $(ECO_LAYOUT)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $@ 2>&1 | tee $(ECO_LOGS)/gds.log

# UNITS PICTURE OF THE ECO
# 1.2's routed layout by unit, with a ring round each cell that the ECO added
ECO_MARKED = ctl.log_overflow* ctl.eco_* eco_overflow_hold*
.PHONY: eco-picture
eco-picture: runs/pictures/layout-units-1.2.png

runs/pictures/layout-units-1.2.png: scripts/layout_units.py $(ECO_LAYOUT)/final.def
	python3 scripts/layout_units.py --def $(ECO_LAYOUT)/final.def --lef $(SC_LEF) $(MACRO_LEF) \
	  --title '$(DESIGN_NAME) release 1.2, routed ECO layout' --def-name $(ECO_LAYOUT)/final.def \
	  --commit $$(git rev-parse --short=7 HEAD) --mark $(ECO_MARKED) --mark-label 'cells added by the ECO' -o $@
