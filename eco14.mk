# RELEASE 1.4: A CORE-REGISTER READ AS THE CORE RESET ASSERTS, MADE AS AN ECO ON 1.3
# Release 1.4 is 1.3 with the patches of eco/1.4 applied after those of
# eco/ and eco/1.3, synthesized again as the reference for equivalence; its
# ECO stage changes 1.3's routed database by the plan in doc/plan.rst.
ECO14_DIR = build/eco14
ECO14_SRC = $(ECO14_DIR)/src
ECO14_STAMPS = $(ECO14_DIR)/stamps
ECO14_LOGS = $(ECO14_DIR)/logs
ECO14_PATCHES = $(ECO13_PATCHES) $(sort $(wildcard eco/1.4/*.patch))

.PHONY: eco14-sources eco14-synth

eco14-sources: $(ECO14_DIR)/design.json

INPUTS_eco14_sources = scripts/eco_sources.py $(ECO14_PATCHES) $(ECO_FROZEN_SOURCES)
$(ECO14_STAMPS)/sources.sum: $(INPUTS_eco14_sources) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco14_sources) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO14_DIR)/design.json: $(ECO14_STAMPS)/sources.sum
	python3 scripts/eco_sources.py --patches $(ECO14_PATCHES) --out $(ECO14_DIR)

eco14-synth: $(ECO14_DIR)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD_DIR=$(ECO14_DIR)/synth VERILOG_FILELIST=$(ECO14_SRC)/rtl/files.f

# THE ECO'S CHANGES
# The table of pins that the ECO ties or moves is committed; this target
# writes it again from 1.3's routed netlist and 1.4's synthesized RTL, to
# compare with the committed one.
ECO14_CHANGES = flow/mend_eco14.changes
.PHONY: eco14-find
eco14-find: $(ECO13_LAYOUT)/final.v eco14-synth
	python3 scripts/eco_find.py --mend 1.4 --old $(ECO13_LAYOUT)/final.v --new $(ECO14_DIR)/synth/synth.v \
	  --liberty $(ECO13_FIND_LIBERTY) -o $(ECO14_DIR)/mend_eco.changes | tee $(ECO14_DIR)/find.log
	diff $(ECO14_CHANGES) $(ECO14_DIR)/mend_eco.changes

# THE ECO'S LAYOUT
# The ECO starts from 1.3's final database and wires, and writes release
# 1.4's database, netlist, wires and GDS.
ECO14_LAYOUT = $(ECO14_DIR)/layout
ECO14_START ?= $(ECO13_LAYOUT)/final.odb
ECO14_START_SPEF ?= $(ECO13_LAYOUT)/final.spef
.PHONY: eco14-layout eco14-gds eco14-picture

INPUTS_eco14_layout = flow/mend_eco14.tcl flow/eco_procs.tcl $(ECO14_CHANGES) flow/corners.tcl $(STAGE_SCRIPTS) \
  $(SDC_FILE) $(ECO14_START) $(ECO14_START_SPEF)
$(ECO14_STAMPS)/layout.sum: $(INPUTS_eco14_layout) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_eco14_layout); $(foreach var,$(sort $(VARS_eco_layout)),echo '$(var)=$($(var))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco14-layout: $(ECO14_LAYOUT)/final.odb

$(ECO14_LAYOUT)/final.odb $(ECO14_LAYOUT)/final.def $(ECO14_LAYOUT)/final.v $(ECO14_LAYOUT)/final.spef &: $(ECO14_STAMPS)/layout.sum
	@mkdir -p $(ECO14_LOGS)
	ECO_LAYOUT_DIR=$(ECO14_LAYOUT) ECO_START=$(ECO14_START) ECO_START_SPEF=$(ECO14_START_SPEF) ECO_CHANGES=$(ECO14_CHANGES) \
	  $(call run_layout_log,flow/mend_eco14.tcl,$(ECO14_LOGS)/layout.log)

eco14-gds: $(ECO14_LAYOUT)/final.gds

$(ECO14_LAYOUT)/final.gds: scripts/merge_gds.py $(ECO14_LAYOUT)/final.def
	python3 scripts/merge_gds.py --def $(ECO14_LAYOUT)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $@ 2>&1 | tee $(ECO14_LOGS)/gds.log

# UNITS PICTURE OF THE ECO
ECO14_MARKED = ctl.core_rst_clk_sync.* ctl.eco14_*
eco14-picture: runs/pictures/layout-units-1.4.png

runs/pictures/layout-units-1.4.png: scripts/layout_units.py $(ECO14_LAYOUT)/final.def
	python3 scripts/layout_units.py --def $(ECO14_LAYOUT)/final.def --lef $(SC_LEF) $(MACRO_LEF) \
	  --title '$(DESIGN_NAME) release 1.4, routed ECO layout' --def-name $(ECO14_LAYOUT)/final.def \
	  --commit $$(git rev-parse --short=7 HEAD) --mark $(ECO14_MARKED) --mark-label 'cells added by the ECO' -o $@
