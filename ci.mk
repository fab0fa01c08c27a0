# CONTINUOUS INTEGRATION
# Releases 1.2, 1.3 and 1.4 add the lock, design and bench checks of their
# configurations on their patched sources, beside the function checks of 1.1.
# The function checks run beside the layout, and the constraint check beside
# the equivalence and floorplan checks, each tool on at most NUM_CORES
# threads. The last three are failed unrun when the layout fails, so that make
# does not retry it for each of them. Each step keeps its own log, which is
# printed once all have ended.
CI_SIGNOFF = signoff run signoff/prf.toml -j $(NUM_CORES)
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
CI_ECO_CHECKS = lock,design,bench
CI_LOGS = build/ci
CI_STEPS = function eco-function eco13-function eco14-function placement equivalence constraints floorplan

ci_step = echo "=== $(1) started"; \
  ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; \
  echo $$? > $(CI_LOGS)/$(1).status; \
  echo "=== $(1) ended"

.PHONY: ci
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@{ $(call ci_step,function,$(CI_SIGNOFF) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function); } & \
	{ $(call ci_step,eco-function,$(MAKE) eco-sources && signoff run signoff/prf_eco.toml -j $(NUM_CORES) \
	  --only $(CI_ECO_CHECKS) --out build/signoff/ci-eco-function); } & \
	{ $(call ci_step,eco13-function,$(MAKE) eco13-sources && signoff run signoff/prf_eco13.toml -j $(NUM_CORES) \
	  --only $(CI_ECO_CHECKS) --out build/signoff/ci-eco13-function); } & \
	{ $(call ci_step,eco14-function,$(MAKE) eco14-sources && signoff run signoff/prf_r14.toml -j $(NUM_CORES) \
	  --only $(CI_ECO_CHECKS) --out build/signoff/ci-eco14-function); } & \
	$(call ci_step,placement,$(MAKE) place power-view); \
	if [ "$$(cat $(CI_LOGS)/placement.status)" = 0 ]; then \
	  { $(call ci_step,constraints,$(CI_SIGNOFF) --early $(BUILD)/placed.def --out build/signoff/ci-early); } & \
	  $(call ci_step,equivalence,$(MAKE) equiv-place); \
	  $(call ci_step,floorplan,$(MAKE) check-floorplan); \
	fi; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo; echo "=== $$step"; \
	  if [ -f $(CI_LOGS)/$$step.log ]; then cat $(CI_LOGS)/$$step.log; else echo "not run, because the layout failed"; fi; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2> /dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_LOGS)/summary.txt; \
	[ $$failed -eq 0 ]
