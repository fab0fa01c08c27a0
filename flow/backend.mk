include tools/backend.mk

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, both loaded
# in one session; the macro has one view, which serves at both.
export SLOW_LIB_FILES = $(LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES)) $(MACRO_LIB)
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES)) $(MACRO_LIB)

# CLOCK TREE
export CLOCK_PORT = clk
# Three buffers carry the clock from the east edge to the middle of the
# strip, and the spine feeds taps about 40 um apart
export CLOCK_FEED_BUFFERS = 3
export CLOCK_TAP_PITCH = 40
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_LAYERS = M6-M7
# Capacitance in fF/um at which the tree stage prices the trunk's wide wire
# on those layers, so that its estimate of the spine and feed loads meets
# their extraction after routing (the kit gives 0.18 for the least width)
export CLOCK_TRUNK_CAPACITANCE = 0.40
# Clock wires are estimated on M5, near the layers that they take, rather
# than at the platform's blend of all layers
export CLOCK_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L
# Skew the builder may leave below the taps, in ps, against the limit of 80
export CTS_MAX_SKEW = 40
# Branches are levelled with tap buffers of these sizes, strongest first,
# and up to three delay buffers ahead of a tap, to within 5 ps
export CLOCK_TRIM_CELLS = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_TRIM_STAGES = 3
export CLOCK_TRIM_TOLERANCE = 5
# Rows between a macro clock pin and its buffer, below the lower pin and above
# the upper one, so that each macro's two buffers share no rail
export MACRO_CLOCK_ROW_OFFSET = 2

# REPAIR
# Slack kept in hand before routing, in ps. Detailed routing has taken 19 ps
# and more of setup from the long read wires of the L2 macros.
export SETUP_MARGIN = 20
export HOLD_MARGIN = 10

# DETAILED ROUTE
# The router alone runs on more threads than the other steps; a fixed count
# and seed make its runs repeat.
export ROUTE_THREADS = 8
export ROUTE_SEED = 0
# The router starts only if setup at global route misses by less, in ps
export ROUTE_SETUP_LIMIT = -25
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ECO
# Slack kept in hand on extracted wires, in ps: the ECO repairs whenever a
# slack is below it. Sign-off's slack at SS and FF lay within a few ps of
# these figures on earlier layouts (runs/port-hold-and-hold-classes.rst);
# hold ends that timing repair leaves get a buffer each
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 15
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R

# FINISH
# Fillers of each threshold, since a gap takes the implant of its neighbours
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register-file macro has no layout in the kit; sign-off takes it as a
# black box
GDS_ALLOW_EMPTY = fakeregfile_.*

# PICTURES
PICTURES = $(BUILD)/pictures
IMAGE_WIDTH = 1200

# HAND-OFF
# The views go to HANDOFF, and the stamp, logs and runs behind them to its
# work folder, which is not handed off.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = ss tt ff
LIB_FILES_ss = $(SLOW_LIB_FILES)
LIB_FILES_tt = $(TYPICAL_LIB_FILES)
LIB_FILES_ff = $(FAST_LIB_FILES)
# Drop maps of each rail, PREFIX then the net, from sign-off run 23 on the
# layout of release 1.4 (runs/23-signoff-1.4.rst)
HANDOFF_IR_RUN = 23
HANDOFF_IR_PREFIX = runs/pictures/ir-1.4-

# SIGN-OFF
SIGNOFF_FULL = build/signoff/full
# A full run writes its figures to runs/signoff.csv; a release adds
# --release, under which nothing may stand open.
SIGNOFF_FLAGS ?= --record

# STAGE INPUTS
BACKEND_STAGES = cts global_route detail_route eco finish gds

INPUTS_cts = flow/cts.tcl flow/corners.tcl flow/clock.tcl $(STAGE_SCRIPTS) $(SDC_FILE) $(BUILD)/placed.odb
VARS_cts = SLOW_LIB_FILES FAST_LIB_FILES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER CLOCK_PORT CLOCK_FEED_BUFFERS CLOCK_TAP_PITCH CLOCK_TRUNK_CELL \
  CLOCK_TAP_CELL CLOCK_TRUNK_LAYERS CLOCK_TRUNK_CAPACITANCE CLOCK_WIRE_LAYER CTS_BUFFERS CTS_MAX_SKEW CLOCK_TRIM_CELLS \
  CLOCK_DELAY_CELL CLOCK_TRIM_STAGES CLOCK_TRIM_TOLERANCE MACRO_CLOCK_ROW_OFFSET SETUP_MARGIN HOLD_MARGIN

INPUTS_global_route = flow/global_route.tcl flow/corners.tcl $(STAGE_SCRIPTS) $(SDC_FILE) $(BUILD)/cts.odb
VARS_global_route = SLOW_LIB_FILES FAST_LIB_FILES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN

INPUTS_detail_route = flow/detail_route.tcl flow/corners.tcl $(STAGE_SCRIPTS) $(SDC_FILE) $(BUILD)/groute.odb
VARS_detail_route = SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  ROUTE_THREADS ROUTE_SEED ROUTE_SETUP_LIMIT EXTRACTION_RULES

INPUTS_eco = flow/eco.tcl flow/corners.tcl flow/clock.tcl $(STAGE_SCRIPTS) $(SDC_FILE) $(BUILD)/droute.odb $(BUILD)/droute.spef
VARS_eco = SLOW_LIB_FILES FAST_LIB_FILES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER ECO_SETUP_MARGIN ECO_HOLD_MARGIN ROUTE_THREADS ROUTE_SEED EXTRACTION_RULES ECO_HOLD_CELL \
  CLOCK_TRIM_CELLS CLOCK_TRIM_TOLERANCE CLOCK_TRIM_STAGES CLOCK_DELAY_CELL

INPUTS_finish = flow/finish.tcl $(STAGE_SCRIPTS) $(BUILD)/eco.odb
VARS_finish = SLOW_LIB_FILES FILL_CELLS TAP_CELL_NAME

INPUTS_gds = scripts/merge_gds.py $(BUILD)/final.def
VARS_gds = KLAYOUT_TECH TECH_LEF SC_LEF MACRO_LEF GDS_FILES GDS_ALLOW_EMPTY DESIGN_NAME

$(foreach stage,$(BACKEND_STAGES),$(eval $(STAMPS)/$(stage).sum: $(INPUTS_$(stage))))

.PHONY: cts global_route detail_route eco finish gds pictures handoff signoff

# STAGES
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/groute.odb
detail_route: $(BUILD)/droute.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(STAMPS)/cts.sum
	$(call run_layout,cts)

$(BUILD)/groute.odb $(BUILD)/groute.def &: $(STAMPS)/global_route.sum
	$(call run_layout,global_route)

$(BUILD)/droute.odb $(BUILD)/droute.def $(BUILD)/droute.spef &: $(STAMPS)/detail_route.sum
	$(call run_layout,detail_route)

$(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.spef &: $(STAMPS)/eco.sum
	$(call run_layout,eco)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/finish.sum
	$(call run_layout,finish)

$(BUILD)/final.gds: $(STAMPS)/gds.sum
	python3 scripts/merge_gds.py --def $(BUILD)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) -o $@ 2>&1 | tee $(LOGS)/gds.log

# PICTURES
# The congestion picture routes the placed cells again in the picture
# session, since the layout's own router keeps its map to itself.
pictures: $(PICTURES)/placed.png $(PICTURES)/routed.png $(PICTURES)/congestion.png

picture = @mkdir -p $(PICTURES) $(LOGS); \
  IMAGE_DEF=$(2) IMAGE_PNG=$@ IMAGE_KIND=$(1) IMAGE_WIDTH=$(IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit scripts/layout_image.tcl 2>&1 | tee $(LOGS)/picture_$(1).log

$(PICTURES)/placed.png: scripts/layout_image.tcl $(BUILD)/placed.def
	$(call picture,placed,$(BUILD)/placed.def)

$(PICTURES)/routed.png: scripts/layout_image.tcl $(BUILD)/final.def
	$(call picture,routed,$(BUILD)/final.def)

$(PICTURES)/congestion.png: scripts/layout_image.tcl $(BUILD)/groute.def
	$(call picture,congestion,$(BUILD)/groute.def)

# UNITS PICTURE
# The README's picture of the routed block, with each unit in its own colour
.PHONY: layout-picture
layout-picture: runs/pictures/layout-units.png

runs/pictures/layout-units.png: scripts/layout_units.py $(BUILD)/final.def
	python3 scripts/layout_units.py --def $(BUILD)/final.def --lef $(SC_LEF) $(MACRO_LEF) \
	  --title '$(DESIGN_NAME), routed layout' --commit $$(git rev-parse --short=7 HEAD) -o $@

# HAND-OFF
# The hand-off is of the current release, 1.4: its layout's database, with
# the sources of eco/, eco/1.3 and eco/1.4 for the workload run and the
# flow's last timing report for the readback. HANDOFF_LAYOUT=$(ECO13_LAYOUT)
# with HANDOFF_DESIGN=$(ECO13_DIR)/design.json and
# HANDOFF_FLOW_REPORT=$(ECO13_LAYOUT)/reports/mend_eco.rpt hands off 1.3.
HANDOFF_LAYOUT ?= $(LAYOUT14)
HANDOFF_DESIGN ?= $(ECO14_DIR)/design.json
HANDOFF_FLOW_REPORT ?= $(LAYOUT14)/reports/eco_timing.rpt

# The layout stages' stamps and logs stay in the layout's build folder, and
# the hand-off keeps its own, so that views can be written from a layout
# that another build folder holds without writing into it.
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.odb .def .gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _func_$(corner).sdc _shift_$(corner).sdc)) \
  $(addprefix $(HANDOFF)/virus/$(DESIGN_NAME),_workload.saif _workload.vcd _ir_VDD.png _ir_VSS.png)

handoff: $(HANDOFF)/manifest.tsv

$(HANDOFF)/manifest.tsv: scripts/handoff_manifest.py $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --exclude work --layout $(HANDOFF_LAYOUT)/final.odb \
	  --source $(DESIGN_NAME).odb=$(HANDOFF_LAYOUT)/final.odb --source $(DESIGN_NAME).def=$(HANDOFF_LAYOUT)/final.def \
	  --source $(DESIGN_NAME).gds=$(HANDOFF_LAYOUT)/final.gds \
	  $(foreach net,VDD VSS,--source virus/$(DESIGN_NAME)_ir_$(net).png='$(HANDOFF_IR_PREFIX)$(net).png of sign-off run $(HANDOFF_IR_RUN)') \
	  -o $@

INPUTS_handoff = flow/handoff.tcl $(STAGE_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC_FILE) $(HANDOFF_LAYOUT)/final.odb
VARS_handoff = SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES EXTRACTION_RULES FILL_CELLS TAP_CELL_NAME

$(HANDOFF_WORK)/handoff.sum: FORCE $(INPUTS_handoff)
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_handoff); $(foreach var,$(sort $(VARS_handoff)),echo '$(var)=$($(var))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout, database and GDS as the flow wrote them
$(HANDOFF)/$(DESIGN_NAME).odb: $(HANDOFF_LAYOUT)/final.odb
$(HANDOFF)/$(DESIGN_NAME).def: $(HANDOFF_LAYOUT)/final.def
$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF_LAYOUT)/final.gds
$(HANDOFF)/$(DESIGN_NAME).odb $(HANDOFF)/$(DESIGN_NAME).def $(HANDOFF)/$(DESIGN_NAME).gds:
	@mkdir -p $(@D)
	cp $< $@

# Each timing view is written in a session with its corner alone, from the
# functional constraints less the driving cells, which would otherwise be
# counted into every arc of the view. The mode constraints keep them, as
# sign-off reads them.
$(HANDOFF_WORK)/views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

$(HANDOFF)/$(DESIGN_NAME)_%.lib $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(HANDOFF_WORK)/handoff.sum $(HANDOFF_WORK)/views.sdc
	@mkdir -p $(HANDOFF_WORK)/logs; HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_MODE=func \
	  HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_LIB_FILES='$(LIB_FILES_$*)' HANDOFF_VIEWS=lib \
	  FLOW_BUILD_DIR=$(HANDOFF_LAYOUT) $(call run_layout_log,flow/handoff.tcl,$(HANDOFF_WORK)/logs/handoff_$*.log)

$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v &: $(HANDOFF_WORK)/handoff.sum
	@mkdir -p $(HANDOFF_WORK)/logs; HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=ss HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FILE) \
	  HANDOFF_LIB_FILES='$(SLOW_LIB_FILES)' HANDOFF_VIEWS='lef verilog' \
	  FLOW_BUILD_DIR=$(HANDOFF_LAYOUT) $(call run_layout_log,flow/handoff.tcl,$(HANDOFF_WORK)/logs/handoff_abstract.log)

# The port budgets count from the register nearest the mean clock arrival,
# which differs between corners, so each mode's constraints are written once
# a corner, as sign-off reads them at that corner.
$(HANDOFF)/$(DESIGN_NAME)_func_%.sdc: $(HANDOFF_WORK)/handoff.sum
	@mkdir -p $(HANDOFF_WORK)/logs; HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FILE) \
	  HANDOFF_LIB_FILES='$(LIB_FILES_$*)' HANDOFF_VIEWS=sdc \
	  FLOW_BUILD_DIR=$(HANDOFF_LAYOUT) $(call run_layout_log,flow/handoff.tcl,$(HANDOFF_WORK)/logs/handoff_func_$*.log)

$(HANDOFF)/$(DESIGN_NAME)_shift_%.sdc: $(HANDOFF_WORK)/handoff.sum
	@mkdir -p $(HANDOFF_WORK)/logs; HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SDC=$(SHIFT_SDC_FILE) \
	  HANDOFF_LIB_FILES='$(LIB_FILES_$*)' HANDOFF_VIEWS=sdc \
	  FLOW_BUILD_DIR=$(HANDOFF_LAYOUT) $(call run_layout_log,flow/handoff.tcl,$(HANDOFF_WORK)/logs/handoff_shift_$*.log)

# POWER VIRUS
# The workload run of the bench on the hand-off netlist, dumped from time
# zero to its end at the period that sign-off gives the bench, since
# signoff/prf.toml sets no window. The kit has cell models of RVT alone;
# the LVT and SLVT cells are copies with the names changed.
HANDOFF_PERIOD_NS = $(if $(wildcard $(HANDOFF_DESIGN)),$(shell python3 -c 'import json; print(json.load(open("$(HANDOFF_DESIGN)"))["clocks"][0]["period_ns"])'))
HANDOFF_BENCH = $(if $(wildcard $(HANDOFF_DESIGN)),$(shell python3 -c 'import json; print(*json.load(open("$(HANDOFF_DESIGN)"))["bench"]["files"])'))
HANDOFF_MACRO_MODELS = sim/fakeregfile_32x46.v
HANDOFF_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(HANDOFF_WORK)/activity/files.f: $(HANDOFF_CELL_MODELS)
	@mkdir -p $(@D)
	for model in $(HANDOFF_CELL_MODELS); do \
	  for vt in L SL; do \
	    sed -e '/^primitive\b/,/^endprimitive\b/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	{ $(foreach model,$(HANDOFF_CELL_MODELS),echo '-v $(abspath $(model))';) \
	  for copy in $(abspath $(@D))/*_L.v $(abspath $(@D))/*_SL.v; do echo "-v $$copy"; done; } > $@

# The SAIF names the nets of the design. The timer of the layout tool takes
# from it only the ports and the macro pins, so the VCD of the same run goes
# along, from which it annotates every pin.
HANDOFF_ACTIVITY = $(addprefix $(HANDOFF)/virus/$(DESIGN_NAME)_workload,.saif .vcd)

$(HANDOFF_ACTIVITY) &: $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF_WORK)/activity/files.f \
  $(HANDOFF_BENCH) $(HANDOFF_MACRO_MODELS) $(HANDOFF_DESIGN)
	@mkdir -p $(@D)
	$(call workload_activity,$(HANDOFF_BENCH) $(HANDOFF_MACRO_MODELS) $<,$(HANDOFF_WORK)/activity/files.f,$(HANDOFF_PERIOD_NS),$(filter %.saif,$(HANDOFF_ACTIVITY)),$(filter %.vcd,$(HANDOFF_ACTIVITY))) \
	  > $(HANDOFF_WORK)/activity/workload.log 2>&1; status=$$?; tail -4 $(HANDOFF_WORK)/activity/workload.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(HANDOFF_WORK)/activity/workload.log; then \
	    echo "workload run failed: see $(HANDOFF_WORK)/activity/workload.log"; rm -f $(HANDOFF_ACTIVITY); exit 1; \
	  fi

$(HANDOFF)/virus/$(DESIGN_NAME)_ir_%.png: $(HANDOFF_IR_PREFIX)%.png
	@mkdir -p $(@D)
	cp $< $@

# READBACK
# Every view is read once more, in a fresh session: the abstract and each
# Liberty view around a small top against the netlist and SPEF of the same
# corner, the netlist, SPEF and mode constraints against the flow's last
# timing report, and the GDS against the DEF. READBACK_VIEWS may name another
# folder of views, to see the comparisons fail on a spoilt copy.
READBACK_VIEWS ?= $(HANDOFF)
READBACK = $(HANDOFF_WORK)/readback
READBACK_REPORT = $(HANDOFF_FLOW_REPORT)
# Port slack of a Liberty view against the netlist, and worst slack of the
# hand-off netlist against the flow's report, in ps. Interpolation in the
# views' tables leaves under 1 ps on all other ports.
READBACK_TOLERANCE = 2
READBACK_FLOW_TOLERANCE = 2
# The views miss where a falling rn_valid or rn_dst_valid reaches rename's
# ready register through a full adder's sum output: they give it the rising
# input's setup, up to 9.5 ps short at SS. They also ask up to 15 ps more
# hold at axi_awvalid and 3.2 ps more at axi_bready than the netlist. Each
# stays allowed a quarter above what layout C showed, as PORT:DELAY:PS.
READBACK_ALLOW = rn_dst_valid:max:12 rn_valid:max:6 axi_awvalid:min:18 axi_bready:min:5
READBACK_PERIOD_PS = $(shell python3 -c 'print(round(1000 * $(HANDOFF_PERIOD_NS), 3))')

# A run that stops leaves its figures without their end line, which the
# comparison fails, so the other runs still go ahead.
readback = @-mkdir -p $(READBACK)/logs; READBACK_VIEWS=$(READBACK_VIEWS) READBACK_STEP=$(1) READBACK_CORNER=$(2) \
  READBACK_MODE=$(3) READBACK_LIB_FILES='$(LIB_FILES_$(2))' READBACK_TOP=$(READBACK)/top.v \
  READBACK_DERATES=$(READBACK)/derates_$(if $(filter model,$(1)),model,flat).tcl READBACK_LOAD_FF=5 \
  READBACK_PERIOD_PS=$(READBACK_PERIOD_PS) READBACK_SCOPE=prf_tb/dut READBACK_OUT=$(READBACK)/$(1)$(if $(3),_$(3))_$(2).txt \
  $(call run_layout_log,scripts/handoff_readback.tcl,$(READBACK)/logs/$(1)$(if $(3),_$(3))_$(2).log) > /dev/null

handoff-readback: $(HANDOFF)/manifest.tsv
	@rm -rf $(READBACK)
	python3 scripts/handoff_readback.py prepare --views $(READBACK_VIEWS) --work $(READBACK)
	$(foreach corner,$(HANDOFF_CORNERS),$(call readback,model,$(corner))$(newline))
	$(foreach corner,$(HANDOFF_CORNERS),$(call readback,block,$(corner))$(newline))
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call readback,mode,$(corner),$(mode))$(newline)))
	$(call readback,activity,tt)
	-python3 scripts/handoff_readback.py gds --views $(READBACK_VIEWS) --work $(READBACK) --out $(READBACK)/gds.txt
	python3 scripts/handoff_readback.py compare --views $(READBACK_VIEWS) --work $(READBACK) \
	  --flow-report $(READBACK_REPORT) --period $(READBACK_PERIOD_PS) --tolerance $(READBACK_TOLERANCE) \
	  --flow-tolerance $(READBACK_FLOW_TOLERANCE) --allow $(READBACK_ALLOW) | tee $(READBACK)/compare.txt

define newline


endef

# SIGN-OFF
# Every stage is rebuilt as far as its inputs changed, then each
# configuration of SIGNOFF_CONFIGS is signed off in turn, each printing to a
# log beside its report folder: two side by side ran out of memory on a
# machine of 47 GB (run 20). The project's own checks then read each run's
# results; they run even where sign-off fails, and any failure fails the
# target. SIGNOFF_CONFIGS=prf_r14 signs off release 1.4 alone.
SIGNOFF_CONFIGS ?= prf prf_eco prf_eco13 prf_r14
SIGNOFF_ECO = build/signoff/eco
SIGNOFF_ECO13 = build/signoff/eco13
SIGNOFF_R14 = build/signoff/r14

SIGNOFF_OUT_prf = $(SIGNOFF_FULL)
SIGNOFF_OUT_prf_eco = $(SIGNOFF_ECO)
SIGNOFF_OUT_prf_eco13 = $(SIGNOFF_ECO13)
SIGNOFF_OUT_prf_r14 = $(SIGNOFF_R14)
SIGNOFF_NEEDS_prf = $(BUILD)/final.def $(BUILD)/final.gds
SIGNOFF_NEEDS_prf_eco = eco-synth eco-gds
SIGNOFF_NEEDS_prf_eco13 = eco13-synth eco13-gds
SIGNOFF_NEEDS_prf_r14 = layout14 eco13-layout
SIGNOFF_CHECKS_prf = $(MAKE) -f checks.mk checks check-cases SIGNOFF_OUT=$(SIGNOFF_FULL)
SIGNOFF_CHECKS_prf_eco = ( $(MAKE) -f checks.mk checks SIGNOFF_OUT=$(SIGNOFF_ECO) CHECKS_OUT=build/checks-eco \
  CHECK_RTL=$(ECO_SRC)/rtl/files.f; checked=$$?; $(MAKE) -f checks.mk diff-1.1 CHECKS_OUT=build/checks-eco || checked=1; \
  exit $$checked )
SIGNOFF_CHECKS_prf_eco13 = $(MAKE) -f checks.mk checks SIGNOFF_OUT=$(SIGNOFF_ECO13) CHECKS_OUT=build/checks-eco13 \
  CHECK_RTL=$(ECO13_SRC)/rtl/files.f
SIGNOFF_CHECKS_prf_r14 = $(MAKE) -k -f checks.mk checks reset-assert-sim reset-assert-before reset-assert-cone \
  reset-assert-cone-before SIGNOFF_OUT=$(SIGNOFF_R14) CHECKS_OUT=build/checks-r14 CHECK_RTL=$(ECO14_SRC)/rtl/files.f

signoff: power-view $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_NEEDS_$(config)))
	@mkdir -p build/signoff
	@status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS), \
	  signoff run signoff/$(config).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_$(config)) \
	    > $(SIGNOFF_OUT_$(config)).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT_$(config)).status;) \
	$(foreach config,$(SIGNOFF_CONFIGS), \
	  echo "=== $(config)"; cat $(SIGNOFF_OUT_$(config)).log; \
	  [ "$$(cat $(SIGNOFF_OUT_$(config)).status)" = 0 ] || status=1;) \
	$(foreach config,$(SIGNOFF_CONFIGS), \
	  echo "=== own checks of $(config)"; \
	  { $(SIGNOFF_CHECKS_$(config)); } || status=1;) \
	exit $$status
