# The axi_bready setup case: make -f tests/cases/bready_view/case.mk
export FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include flow/settings.mk
include tools/flow.mk
include tools/backend.mk

CASE = tests/cases/bready_view
CASE_OUT = build/cases/bready_view
CASE_CORNERS = ss tt ff
CASE_LIBS_ss = $(LIB_FILES)
CASE_LIBS_tt = $(subst _SS_,_TT_,$(LIB_FILES))
CASE_LIBS_ff = $(subst _SS_,_FF_,$(LIB_FILES))

# VARIANTS
# The netlist as cut out of the block, with the synchronizer's first stage
# tied low instead, and without the output buffer of axi_awready.
CASE_VARIANTS = tied_high tied_low no_output

$(CASE_OUT)/tied_high.v: $(CASE)/bready_view.v
	@mkdir -p $(@D)
	cp $< $@

$(CASE_OUT)/tied_low.v: $(CASE)/bready_view.v
	@mkdir -p $(@D)
	sed 's/TIEHIx1_ASAP7_75t_R \(\S*\) (.H(/TIELOx1_ASAP7_75t_R \1 (.L(/' $< > $@

$(CASE_OUT)/no_output.v: $(CASE)/bready_view.v
	@mkdir -p $(@D)
	sed '/ output12058 /d' $< > $@

# One session a step, a corner and a variant, as the hand-off writes one
# corner a session.
case_step = @mkdir -p $(CASE_OUT)/logs; CASE_STEP=$(1) CASE_CORNER=$(2) CASE_VARIANT=$(3) CASE_OUT=$(CASE_OUT) \
  CASE_NETLIST=$(CASE_OUT)/$(3).v CASE_LIB_FILES='$(CASE_LIBS_$(2))' \
  $(call run_layout_log,$(CASE)/bready_view.tcl,$(CASE_OUT)/logs/$(3)_$(2)_$(1).log) > /dev/null

define case_run
$(CASE_OUT)/$(1)_$(2)_flat.txt: $(CASE)/bready_view.tcl $(CASE_OUT)/$(1).v
	$$(call case_step,view,$(2),$(1))
	$$(call case_step,model,$(2),$(1))
	$$(call case_step,flat,$(2),$(1))
endef
$(foreach variant,$(CASE_VARIANTS),$(foreach corner,$(CASE_CORNERS),$(eval $(call case_run,$(variant),$(corner)))))

CASE_RUNS = $(foreach variant,$(CASE_VARIANTS),$(foreach corner,$(CASE_CORNERS),$(CASE_OUT)/$(variant)_$(corner)_flat.txt))

$(CASE_OUT)/figures.txt: $(CASE_RUNS) $(CASE)/figures.py
	python3 $(CASE)/figures.py $(CASE_OUT) $(CASE_VARIANTS) --corners $(CASE_CORNERS) | tee $@

.DEFAULT_GOAL := $(CASE_OUT)/figures.txt
