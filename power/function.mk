# ============================================================================
# function.mk    release 1.5 bench runs on the patched RTL
# ============================================================================

.PHONY: power-bench power-bench-one

POWER_BENCH_TOP    := fayette_lin_tb
POWER_BENCH_MODELS := tb/fakeram_256x64.sv
POWER_BENCH_JOBS   ?= 6
POWER_RTL_NAMES    := $(notdir $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                          $(POWER_DESIGN) 2>/dev/null))
POWER_TESTS        := $(shell python3 -c 'import json, sys; print(" ".join(run.split()[0][len("+test="):] \
                          for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(POWER_DESIGN) 2>/dev/null)

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# A test's plusargs are its line in the run list of power/design.json
power_plusargs = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                 print(next(run for run in runs if run.split()[0] == "+test=" + sys.argv[2]))' $(POWER_DESIGN) $(1) 2>/dev/null

# $(call power_sim,PLUSARGS,LOG)
power_sim = $(SIM) $(SIM_RTL_FLAGS) $(POWER_BENCH_MODELS) $(addprefix $(POWER_SRC)/rtl/,$(POWER_RTL_NAMES)) \
            $(POWER_SRC)/tb/fayette_lin_tb.sv $(SIM_LIBRARY_FLAG) $(CELL_MODELS) $(SIM_TOP_FLAG) $(POWER_BENCH_TOP) \
            $(1) +case_dir=$(POWER_SRC)/tests/cases > $(2) 2>&1

# Exit 0, BENCH PASS on the last line and no BENCH FAIL, as in the sign-off
power_passed = [ $(1) -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)

# $(call power_run,TEST) runs one test and leaves its exit code beside the log
power_run = log=$(POWER_LOGS)/bench_$(1).log; rm -f $$log.status; \
            plusargs=$$($(call power_plusargs,$(1))) \
              || { echo "power-bench: $(1) is not a bench run of $(POWER_DESIGN)"; echo 2 > $$log.status; exit 0; }; \
            $(call power_sim,$$plusargs,$$log); echo $$? > $$log.status

# $(call power_verdict,TESTS) reads the logs of the runs
define power_verdict
	failed=0; \
	for test in $(1); do \
	  log=$(POWER_LOGS)/bench_$$test.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	  if $(call power_passed,$$status,$$log); then \
	    echo "power-bench: $$test PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "power-bench: $$test FAIL, exit $$status: $$(grep -m 1 -E '^(BENCH FAIL|ERROR|FATAL|%Error)' $$log 2>/dev/null)"; \
	  fi; \
	done; \
	echo "power-bench: $$(($(words $(1)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Runs go side by side on one thread each
power-bench power-bench-one: SIM_THREADS := 1
power-bench power-bench-one: SHELL := /bin/bash

power-bench: power-src $(CELL_MODELS)
	@test -n "$(POWER_RTL_NAMES)" || { echo "power-bench: $(POWER_DESIGN) lists no RTL files"; exit 1; }
	@test -n "$(POWER_TESTS)" || { echo "power-bench: $(POWER_DESIGN) lists no bench runs"; exit 1; }
	@mkdir -p $(POWER_LOGS)
	@echo "power-bench: $(words $(POWER_TESTS)) runs, $(POWER_BENCH_JOBS) at a time, logs in $(POWER_LOGS)"
	@for test in $(POWER_TESTS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(POWER_BENCH_JOBS) ]; do wait -n; done; \
	  ( $(call power_run,$$test) ) & \
	done; \
	wait
	@$(call power_verdict,$(POWER_TESTS))

power-bench-one: power-src $(CELL_MODELS)
	@test -n "$(TEST)" || { echo "power-bench-one: name a test, TEST=workload"; exit 1; }
	@mkdir -p $(POWER_LOGS)
	@$(call power_run,$(TEST))
	@$(call power_verdict,$(TEST))
