-include tools/sim_checks.mk

# INPUTS FROM THE LAST SIGN-OFF RUN
CHECKS_OUT = build/checks
SIGNOFF_OUT ?= build/signoff/full
CHECK_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
CHECK_DEF ?= $(SIGNOFF_OUT)/layout/final.def
CHECK_IR ?= $(SIGNOFF_OUT)/ir
CHECK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CHECK_SDC ?= constraints/prf_func.sdc
CHECK_RTL ?= rtl/files.f

.PHONY: checks check-skew check-clock-drop check-vt-mix scan-shift-sim scan-shift-break reset-x-sim check-cases \
  diff-1.0 diff-1.0-case diff-1.1 diff-1.1-case reset-assert-sim reset-assert-before reset-assert-cone \
  reset-assert-cone-before

CHECK_TARGETS = check-skew check-clock-drop check-vt-mix scan-shift-sim reset-x-sim

# Every check runs even after an earlier one has failed.
checks:
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	done; \
	exit $$failed

# ONE TARGET PER SCRIPT
# $(call check_run,LOG,COMMAND) keeps the output and the command's exit status.
check_run = mkdir -p $(CHECKS_OUT) && $(2) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; cat $(CHECKS_OUT)/$(1).log; exit $$status

check-skew:
	@status=0; \
	for corner in SS FF; do \
	  ( $(call check_run,skew_$$corner,python3 scripts/check_skew.py --netlist $(CHECK_NETLIST) \
	    --spef $(CHECK_SPEF_DIR)/$$corner.spef --sdc $(CHECK_SDC) --corner $$corner --work $(CHECKS_OUT)/skew) ) || status=1; \
	done; \
	exit $$status

check-clock-drop:
	@$(call check_run,clock_drop,python3 scripts/check_clock_drop.py --def $(CHECK_DEF) \
	  --vdd $(CHECK_IR)/VDD.voltage.csv --vss $(CHECK_IR)/VSS.voltage.csv)

check-vt-mix:
	@$(call check_run,vt_mix,python3 scripts/check_vt_mix.py $(CHECK_DEF))

scan-shift-sim:
	@$(call check_run,scan_shift,scripts/scan_shift_sim $(CHECK_NETLIST) --simulator '$(SCAN_SIMULATOR)' \
	  --work $(CHECKS_OUT)/scan)

# The same run on a copy of the netlist with one scan connection swapped must fail.
scan-shift-break:
	@( $(call check_run,scan_shift_break,scripts/scan_shift_sim $(CHECK_NETLIST) --break \
	  --simulator '$(SCAN_SIMULATOR)' --work $(CHECKS_OUT)/scan_break) ); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL chain/0 ' $(CHECKS_OUT)/scan_shift_break.log; then \
	  echo "broken chain caught"; \
	else \
	  echo "broken chain NOT caught"; exit 1; \
	fi

reset-x-sim:
	@$(call check_run,reset_x,scripts/reset_x_sim --files $(CHECK_RTL) --simulator '$(RESET_SIMULATOR)' \
	  --work $(CHECKS_OUT)/xprop)

# BAD INPUTS
# check-cases passes only when every script fails on its input under tests/cases/.
# $(call expect_fail,NAME,PATTERN,COMMAND): the command must exit with 1 and print PATTERN.
expect_fail = mkdir -p $(CHECKS_OUT)/cases; \
	$(3) > $(CHECKS_OUT)/cases/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(CHECKS_OUT)/cases/$(1).log; then \
	  echo "case $(1): failed as expected"; \
	else \
	  cat $(CHECKS_OUT)/cases/$(1).log; echo "case $(1): NOT caught (exit $$status)"; failed=1; \
	fi

check-cases:
	@failed=0; \
	$(call expect_fail,skew_unbalanced,^FAIL skew/SS ,python3 scripts/check_skew.py \
	  --netlist tests/cases/skew_unbalanced.v --spef tests/cases/skew_unbalanced.spef \
	  --sdc tests/cases/skew_unbalanced.sdc --corner SS --top skew_case --clocks clk \
	  --work $(CHECKS_OUT)/cases/skew); \
	$(call expect_fail,clock_drop_hot,^FAIL drop/VDD ,python3 scripts/check_clock_drop.py \
	  --def tests/cases/clock_drop_hot.def --vdd tests/cases/clock_drop_hot.VDD.csv \
	  --vss tests/cases/clock_drop_hot.VSS.csv); \
	$(call expect_fail,vt_mix_slvt_heavy,^FAIL vt/slvt ,python3 scripts/check_vt_mix.py \
	  tests/cases/vt_mix_slvt_heavy.def); \
	$(call expect_fail,scan_enable_tied_low,^FAIL chain/11 ,scripts/scan_shift_sim \
	  tests/cases/scan_enable_tied_low.v --simulator '$(SCAN_SIMULATOR)' --work $(CHECKS_OUT)/cases/scan); \
	$(call expect_fail,reset_x_ctl_rst_dropped,^FAIL xprop/axi_bvalid ,scripts/reset_x_sim \
	  --files $(CHECK_RTL) --patch tests/cases/reset_x_ctl_rst_dropped.patch \
	  --simulator '$(RESET_SIMULATOR)' --work $(CHECKS_OUT)/cases/xprop); \
	$(call expect_fail,usage_land_unsettled,landing at oldest without its settled bit,$(UNIT_CASE_SIMULATOR) \
	  --top usage_land_case tests/cases/usage_land_unsettled.sv rtl/prf_usage.v); \
	exit $$failed

# RELEASE 1.0 AT EVERY PIN
# The bench drives the working tree's RTL and release 1.0 side by side, once
# for each of its runs and for more seeds of the random run. Every output of
# the two must agree in every cycle once both domains are out of reset.
DIFF_RELEASE ?= 4b99671
DIFF_SEEDS ?= 3 4 5 6 7 8 9 10
release_diff = python3 scripts/release_diff.py --ref $(DIFF_RELEASE) --seeds '$(DIFF_SEEDS)' \
  --simulator '$(RELEASE_DIFF_SIMULATOR)' --jobs $(RELEASE_DIFF_JOBS)

diff-1.0:
	@$(call check_run,diff_1.0,$(release_diff) --out $(CHECKS_OUT)/diff)

# A copy of the RTL with bit 0 of scan_out inverted, which the bench does not
# compare, must fail every run at that port.
diff-1.0-case:
	@failed=0; \
	$(call expect_fail,diff_1.0_scan_out_bit,^FAIL run/test=workload mismatch at scan_out ,$(release_diff) \
	  --patch tests/cases/diff_1.0_scan_out_bit.patch --out $(CHECKS_OUT)/cases/diff); \
	if grep -q '^PASS run/' $(CHECKS_OUT)/cases/diff_1.0_scan_out_bit.log; then \
	  grep '^PASS run/' $(CHECKS_OUT)/cases/diff_1.0_scan_out_bit.log; echo "case diff_1.0_scan_out_bit: runs passed"; failed=1; \
	fi; \
	exit $$failed

# RELEASE 1.2 AGAINST RELEASE 1.1
# Release 1.2 is the copy under build/eco/src, with every patch in eco/, and
# release 1.1 is the RTL of its release commit. They must agree at every
# output in every cycle, except bit 30 of a PARITY_LOG read, which the 1.2
# side alone shows where 1.1's parity log has missed an error since its last
# clear, and must show there. The bench and model come from the copy too.
# While eco/ leaves the model as 1.1's, the bench checks the 1.1 side, whose
# model does not know the new bit; once the model is patched, the 1.2 side.
DIFF_1_1_RELEASE ?= 74545a1
DIFF_1_1_SOURCES = build/eco/src
release_diff_1_1 = python3 scripts/release_diff.py --ref $(DIFF_1_1_RELEASE) --new-root $(DIFF_1_1_SOURCES) \
  --overflow-bit --bench-watches auto --seeds '$(DIFF_SEEDS)' --simulator '$(RELEASE_DIFF_SIMULATOR)' \
  --jobs $(RELEASE_DIFF_JOBS)

diff-1.1:
	@$(MAKE) --no-print-directory eco-sources > /dev/null
	@$(call check_run,diff_1.1,$(release_diff_1_1) --out $(CHECKS_OUT)/diff_1.1)

# Two copies of release 1.2 that each show the overflow bit once more than
# specified must fail the parity run at axi_rdata: one sets bit 29 of
# PARITY_LOG with it, the other sets bit 30 of PARITY_COUNT.
diff-1.1-case:
	@$(MAKE) --no-print-directory eco-sources > /dev/null
	@failed=0; \
	$(call expect_fail,diff_1.1_overflow_bit_29,^FAIL run/test=parity mismatch at axi_rdata ,$(release_diff_1_1) \
	  --only test=parity --patch tests/cases/diff_1.1_overflow_bit_29.patch --out $(CHECKS_OUT)/cases/diff_1.1_bit_29); \
	$(call expect_fail,diff_1.1_overflow_on_count,^FAIL run/test=parity mismatch at axi_rdata ,$(release_diff_1_1) \
	  --only test=parity --patch tests/cases/diff_1.1_overflow_on_count.patch --out $(CHECKS_OUT)/cases/diff_1.1_count); \
	exit $$failed

# RESET ASSERTION AT THE CONTROL UNIT
# The bench runs two copies of prf_ctl whose reset rises just before and just
# after one clk edge, and right after that edge gives each register bit of
# the first copy the value of one or the other. It comes with release 1.4's
# patches and takes the RTL of either release; 1.3's register names need
# RELEASE_1_3. Release 1.4 must pass every case.
ASSERT_SOURCES ?= build/eco14/src
ASSERT_BENCH = $(ASSERT_SOURCES)/tb/assert/prf_ctl_assert_tb.sv
ASSERT_SEED ?= 1

reset-assert-sim:
	@$(MAKE) --no-print-directory eco14-sources > /dev/null
	@$(call check_run,reset_assert,$(RESET_ASSERT_SIMULATOR) +seed=$(ASSERT_SEED) $(ASSERT_BENCH) \
	  $(ASSERT_SOURCES)/rtl/prf_sync_level.v $(ASSERT_SOURCES)/rtl/prf_ctl.v)

# On release 1.3 the read at E1 in phase A returns part of a count, and a
# control reset at an address or data beat clears a core register, so these
# three cases must fail.
reset-assert-before:
	@$(MAKE) --no-print-directory eco13-sources eco14-sources > /dev/null
	@failed=0; \
	$(call expect_fail,reset_assert_1.3,^FAIL core/A ,$(RESET_ASSERT_SIMULATOR) +seed=$(ASSERT_SEED) \
	  +define+RELEASE_1_3 $(ASSERT_BENCH) build/eco13/src/rtl/prf_ctl.v); \
	for name in control/address control/data; do \
	  if ! grep -q "^FAIL $$name " $(CHECKS_OUT)/cases/reset_assert_1.3.log; then \
	    echo "case reset_assert_1.3: $$name NOT caught"; failed=1; \
	  fi; \
	done; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_OUT)/cases/reset_assert_1.3.log; \
	exit $$failed

# RESET ASSERTION IN THE NETLIST
# The control unit's registers evaluated from random values with each reset
# released and asserted, its copies inside the unit still low: a register
# that the port returns must not change, and any other must not change or be
# reset. Release 1.3's routed netlist must fail on both resets.
FLOW_HOME ?= /opt/orfs/flow
ASSERT_LIBERTY = $(foreach lib,AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
  OA_RVT_TT_nldm_211120.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib))
ASSERT_NETLIST_1_3 = build/eco13/layout/final.v

reset-assert-cone:
	@$(call check_run,reset_assert_cone,python3 scripts/check_reset_assertion.py --netlist $(CHECK_NETLIST) \
	  --liberty $(ASSERT_LIBERTY))

reset-assert-cone-before:
	@$(MAKE) --no-print-directory eco13-gds > /dev/null
	@failed=0; \
	$(call expect_fail,reset_assert_cone_1.3,^FAIL core reset: ctl.spill_count,python3 scripts/check_reset_assertion.py \
	  --netlist $(ASSERT_NETLIST_1_3) --liberty $(ASSERT_LIBERTY)); \
	grep -q '^FAIL control reset: ctl.awaddr_q' $(CHECKS_OUT)/cases/reset_assert_cone_1.3.log || \
	  { echo "case reset_assert_cone_1.3: the control reset at awaddr_q NOT caught"; failed=1; }; \
	tail -1 $(CHECKS_OUT)/cases/reset_assert_cone_1.3.log; \
	exit $$failed
