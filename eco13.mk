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
