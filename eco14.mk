# RELEASE 1.4: WHOLE VALUES AS A RESET ASSERTS
# Release 1.4 is 1.3 with the patches of eco/1.4 applied after those of
# eco/ and eco/1.3. Its change reaches the core's landing strobe, whose reset
# gating synthesis spread through shared logic, so it is laid out again from
# its sources with the flow of release 1.1, on the same outline and pins
# (doc/plan.rst, 'Release 1.4'). The ECO on 1.3's database that was tried
# first builds at commit 386376f (make eco14-gds there).
ECO14_DIR = build/eco14
ECO14_SRC = $(ECO14_DIR)/src
ECO14_STAMPS = $(ECO14_DIR)/stamps
ECO14_PATCHES = $(ECO13_PATCHES) $(sort $(wildcard eco/1.4/*.patch))

.PHONY: eco14-sources layout14 layout14-picture

eco14-sources: $(ECO14_DIR)/design.json

INPUTS_eco14_sources = scripts/eco_sources.py $(ECO14_PATCHES) $(ECO_FROZEN_SOURCES)
$(ECO14_STAMPS)/sources.sum: $(INPUTS_eco14_sources) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco14_sources) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO14_DIR)/design.json: $(ECO14_STAMPS)/sources.sum
	python3 scripts/eco_sources.py --patches $(ECO14_PATCHES) --out $(ECO14_DIR)

# THE LAYOUT
# Every stage of the flow, from synthesis to the GDS, in a folder of its own;
# each runs again only when the content of its inputs changes.
LAYOUT14 = $(ECO14_DIR)/flow

layout14: eco14-sources
	$(MAKE) --no-print-directory FLOW_BUILD_DIR=$(LAYOUT14) VERILOG_FILELIST=$(ECO14_SRC)/rtl/files.f \
	  $(LAYOUT14)/final.gds

# UNITS PICTURE
layout14-picture: runs/pictures/layout-units-1.4.png

runs/pictures/layout-units-1.4.png: scripts/layout_units.py $(LAYOUT14)/final.def
	python3 scripts/layout_units.py --def $(LAYOUT14)/final.def --lef $(SC_LEF) $(MACRO_LEF) \
	  --title '$(DESIGN_NAME) release 1.4, routed layout' --def-name $(LAYOUT14)/final.def \
	  --commit $$(git rev-parse --short=7 HEAD) -o $@
