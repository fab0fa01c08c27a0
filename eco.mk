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

# The copy is made afresh whenever a patch or a frozen source changes, and
# the stamp is kept outside it.
$(ECO_DIR)/design.json: $(ECO_STAMPS)/sources.sum
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) --out $(ECO_DIR)

# The patched RTL through the same synthesis as 1.1, in a build folder of
# its own: sign-off's reference for the ECO's netlist.
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD_DIR=$(ECO_DIR)/synth VERILOG_FILELIST=$(ECO_SRC)/rtl/files.f
