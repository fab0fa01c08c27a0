# RELEASE 1.3: TWO RTL MENDS, MADE AS AN ECO ON 1.2
# Release 1.3 is 1.2 with the patches of eco/1.3 applied after those of
# eco/, synthesized again as the reference for equivalence; its ECO stage
# changes 1.2's routed database by the plan in doc/plan.rst.
ECO13_DIR = build/eco13
ECO13_SRC = $(ECO13_DIR)/src
ECO13_STAMPS = $(ECO13_DIR)/stamps
ECO13_LOGS = $(ECO13_DIR)/logs
ECO13_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/1.3/*.patch))

.PHONY: eco13-sources eco13-synth

eco13-sources: $(ECO13_DIR)/design.json

INPUTS_eco13_sources = scripts/eco_sources.py $(ECO13_PATCHES) $(ECO_FROZEN_SOURCES)
$(ECO13_STAMPS)/sources.sum: $(INPUTS_eco13_sources) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco13_sources) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO13_DIR)/design.json: $(ECO13_STAMPS)/sources.sum
	python3 scripts/eco_sources.py --patches $(ECO13_PATCHES) --out $(ECO13_DIR)

eco13-synth: $(ECO13_DIR)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD_DIR=$(ECO13_DIR)/synth VERILOG_FILELIST=$(ECO13_SRC)/rtl/files.f

# THE ECO'S CHANGES
# The table of pins that the ECO ties or moves is committed; this target
# writes it again from 1.2's routed netlist and 1.3's synthesized RTL, to
# compare with the committed one.
ECO13_CHANGES = flow/mend_eco.changes
ECO13_FIND_LIBERTY = $(foreach lib,AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
  OA_RVT_TT_nldm_211120.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib))
.PHONY: eco13-find
eco13-find: $(ECO_LAYOUT)/final.v eco13-synth
	python3 scripts/eco_find.py --mend 1.3 --old $(ECO_LAYOUT)/final.v --new $(ECO13_DIR)/synth/synth.v \
	  --liberty $(ECO13_FIND_LIBERTY) -o $(ECO13_DIR)/mend_eco.changes | tee $(ECO13_DIR)/find.log
	diff $(ECO13_CHANGES) $(ECO13_DIR)/mend_eco.changes

# THE ECO'S LAYOUT
# The ECO starts from 1.2's final database and wires, and writes release
# 1.3's database, netlist, wires and GDS.
ECO13_LAYOUT = $(ECO13_DIR)/layout
ECO13_START ?= $(ECO_LAYOUT)/final.odb
ECO13_START_SPEF ?= $(ECO_LAYOUT)/final.spef
.PHONY: eco13-layout eco13-gds eco13-picture

INPUTS_eco13_layout = flow/mend_eco.tcl flow/eco_procs.tcl $(ECO13_CHANGES) flow/corners.tcl $(STAGE_SCRIPTS) \
  $(SDC_FILE) $(ECO13_START) $(ECO13_START_SPEF)
$(ECO13_STAMPS)/layout.sum: $(INPUTS_eco13_layout) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_eco13_layout); $(foreach var,$(sort $(VARS_eco_layout)),echo '$(var)=$($(var))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco13-layout: $(ECO13_LAYOUT)/final.odb

$(ECO13_LAYOUT)/final.odb $(ECO13_LAYOUT)/final.def $(ECO13_LAYOUT)/final.v $(ECO13_LAYOUT)/final.spef &: $(ECO13_STAMPS)/layout.sum
	@mkdir -p $(ECO13_LOGS)
	ECO_LAYOUT_DIR=$(ECO13_LAYOUT) ECO_START=$(ECO13_START) ECO_START_SPEF=$(ECO13_START_SPEF) ECO_CHANGES=$(ECO13_CHANGES) \
	  $(call run_layout_log,flow/mend_eco.tcl,$(ECO13_LOGS)/layout.log)

eco13-gds: $(ECO13_LAYOUT)/final.gds

$(ECO13_LAYOUT)/final.gds: scripts/merge_gds.py $(ECO13_LAYOUT)/final.def
	python3 scripts/merge_gds.py --def $(ECO13_LAYOUT)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $@ 2>&1 | tee $(ECO13_LOGS)/gds.log

# UNITS PICTURE OF THE ECO
ECO13_MARKED = copy.eco_start_tie_* ctl.core_rst_meta* ctl.core_rst_ctl* ctl.eco_core_rst_* ctl.eco_write_clear
eco13-picture: runs/pictures/layout-units-1.3.png

runs/pictures/layout-units-1.3.png: scripts/layout_units.py $(ECO13_LAYOUT)/final.def
	python3 scripts/layout_units.py --def $(ECO13_LAYOUT)/final.def --lef $(SC_LEF) $(MACRO_LEF) \
	  --title '$(DESIGN_NAME) release 1.3, routed ECO layout' --def-name $(ECO13_LAYOUT)/final.def \
	  --commit $$(git rev-parse --short=7 HEAD) --mark $(ECO13_MARKED) --mark-label 'cells added by the ECO' -o $@
