# ============================================================================
# lockstep.mk    release 1.5 RTL run in lockstep with release 1.4
# ============================================================================

.PHONY: power-lockstep power-lockstep-bad

LOCKSTEP_BUILD  ?= $(POWER_BUILD)/lockstep
LOCKSTEP_LOGS   := $(LOCKSTEP_BUILD)/logs
LOCKSTEP_BAD    := $(LOCKSTEP_BUILD)/bad
LOCKSTEP_JOBS   ?= 6
LOCKSTEP_TOP    := tests/lockstep_top.sv
LOCKSTEP_MODELS := tb/fakeram_256x64.sv
LOCKSTEP_CELLS  := ICGx1_ASAP7_75t_R fakeram_256x64

# A seed starts both designs from random register states
LOCKSTEP_SEED ?=
LOCKSTEP_START = $(if $(LOCKSTEP_SEED),$(call SIM_RANDOM_INIT,$(LOCKSTEP_SEED),$(TOP)))
LOCKSTEP_RUNS  = $(LOCKSTEP_LOGS)$(if $(LOCKSTEP_SEED),/seed$(LOCKSTEP_SEED))

lockstep_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1) 2>/dev/null)

LOCKSTEP_R14_FILES := $(call lockstep_json,$(ECO2_DESIGN),["files"])
LOCKSTEP_R15_FILES := $(call lockstep_json,$(POWER_DESIGN),["files"])
LOCKSTEP_TESTS     := $(patsubst +test=%,%,$(filter +test=%,$(call lockstep_json,$(POWER_DESIGN),["bench"]["plusargs"])))

# ----------------------------------------------------------------------------
# Renamed copies
# ----------------------------------------------------------------------------

# $(call lockstep_rename,SUFFIX,FOLDER,FILES)
define lockstep_rename
	@rm -rf $(2)
	@python3 power/lockstep.py --suffix $(1) --out $(2) $(addprefix --keep ,$(LOCKSTEP_CELLS)) $(3)
endef

# $(call lockstep_prepare,FOLDER,R15_FILES) fills FOLDER with both renamed
# copies and the bench. Only release 1.4's package is compiled, so the copies
# must agree on it. The bench and its cases are copied, so a rebuild of the
# patched sources during the runs cannot reach them.
define lockstep_prepare
	$(call lockstep_rename,_r14,$(1)/r14,$(LOCKSTEP_R14_FILES))
	$(call lockstep_rename,_r15,$(1)/r15,$(2))
	@for package in $$(cat $(1)/r14/packages.txt $(1)/r15/packages.txt); do \
	  name=$$(basename $$package); \
	  cmp -s $(1)/r14/$$name $(1)/r15/$$name || { echo "lockstep: $$name differs between the releases"; exit 1; }; \
	done
	@rm -rf $(1)/bench && mkdir -p $(1)/bench
	@cp $(POWER_SRC)/tb/fayette_lin_tb.sv $(1)/bench/
	@cp -r $(POWER_SRC)/tests/cases $(1)/bench/cases
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

lockstep_plusargs = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                    print(next(run for run in runs if run.split()[0] == "+test=" + sys.argv[2]))' $(POWER_DESIGN) $(1)

# $(call lockstep_sim,FOLDER,PLUSARGS,LOG)
lockstep_sim = $(SIM) $(SIM_RTL_FLAGS) $(LOCKSTEP_START) $(LOCKSTEP_MODELS) \
               $$(cat $(1)/r14/packages.txt $(1)/r14/sources.txt $(1)/r15/sources.txt) \
               $(LOCKSTEP_TOP) $(1)/bench/fayette_lin_tb.sv $(SIM_LIBRARY_FLAG) $(CELL_MODELS) \
               $(SIM_TOP_FLAG) fayette_lin_tb $(2) +case_dir=$(1)/bench/cases > $(3) 2>&1

# $(call lockstep_runs,FOLDER,LOG_PREFIX) runs every test, the exit code of
# each beside its log
define lockstep_runs
	mkdir -p $(LOCKSTEP_RUNS); \
	for test in $(LOCKSTEP_TESTS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(LOCKSTEP_JOBS) ]; do wait -n; done; \
	  ( log=$(LOCKSTEP_RUNS)/$(2)$$test.log; rm -f $$log.status; \
	    plusargs=$$($(call lockstep_plusargs,$$test)) || { echo 2 > $$log.status; exit 0; }; \
	    $(call lockstep_sim,$(1),$$plusargs,$$log); echo $$? > $$log.status ) & \
	done; \
	wait
endef

# The summary follows BENCH PASS, printed at the end of the run
lockstep_bench_said   = [ "$$(grep -v '^lockstep: ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)
lockstep_bench_passed = [ $(1) -eq 0 ] && $(call lockstep_bench_said,$(2))
lockstep_summary      = grep '^lockstep: [0-9]* core cycles and [0-9]* cfg cycles compared, [0-9]* differences$$' $(1) | tail -n 1
lockstep_first_diff   = grep -m 1 -o 'lockstep: [a-z_]* differs at .*' $(1)

# ----------------------------------------------------------------------------
# Lockstep check
# ----------------------------------------------------------------------------

# With an empty power patch release 1.5 is release 1.4, and the check
# compares release 1.4 with itself
power-lockstep power-lockstep-bad: SHELL := /bin/bash
power-lockstep power-lockstep-bad: SIM_THREADS := 1

power-lockstep: power-src eco2-src $(CELL_MODELS)
	@test -n "$(LOCKSTEP_TESTS)" || { echo "power-lockstep: $(POWER_DESIGN) lists no bench runs"; exit 1; }
	$(call lockstep_prepare,$(LOCKSTEP_BUILD),$(LOCKSTEP_R15_FILES))
	@if [ -n "$$(find $(POWER_PATCHES) -size +0c 2>/dev/null)" ]; then \
	  echo "power-lockstep: release 1.5 ($(POWER_PATCHES)) against release 1.4"; \
	else \
	  echo "power-lockstep: $(POWER_PATCHES) is empty, so release 1.4 is compared with itself"; \
	fi
	@echo "power-lockstep: $(words $(LOCKSTEP_TESTS)) runs, $(LOCKSTEP_JOBS) at a time$(if $(LOCKSTEP_SEED), from random states of seed $(LOCKSTEP_SEED)), logs in $(LOCKSTEP_RUNS)"
	@$(call lockstep_runs,$(LOCKSTEP_BUILD),)
	@failed=0; \
	for test in $(LOCKSTEP_TESTS); do \
	  log=$(LOCKSTEP_RUNS)/$$test.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	  summary=$$($(call lockstep_summary,$$log)); \
	  differences=$$(echo "$$summary" | sed -n 's/.*, \([0-9]*\) differences$$/\1/p'); \
	  if $(call lockstep_bench_passed,$$status,$$log) && [ "$$differences" = 0 ]; then \
	    echo "power-lockstep: $$test PASS, $${summary#lockstep: }"; \
	  else \
	    failed=$$((failed + 1)); \
	    if [ -z "$$summary" ]; then reason="no lockstep summary"; \
	    elif [ "$$differences" != 0 ]; then reason="$$differences differences, first $$($(call lockstep_first_diff,$$log))"; \
	    else reason="$$(grep -m 1 -i 'BENCH FAIL\|error' $$log)"; fi; \
	    echo "power-lockstep: $$test FAIL, exit $$status, $$reason"; \
	  fi; \
	done; \
	echo "power-lockstep: $$(($(words $(LOCKSTEP_TESTS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A copy of release 1.5 whose phase gate in sheet_trigger stays shut when a
# head's trigger is switched off, so the phase and trigger registers keep
# their values instead of clearing. With an empty power patch there is no
# gate to break, and the copy is release 1.4 with the STATUS clear edge
# register loading only while a clear strobe is high.
LOCKSTEP_PATCHED   ?= $(shell find $(POWER_PATCHES) -size +0c 2>/dev/null)
LOCKSTEP_BAD_FROM   = $(if $(LOCKSTEP_PATCHED),$(POWER_SRC),$(ECO2_SRC))/rtl
LOCKSTEP_BAD_FILE   = $(if $(LOCKSTEP_PATCHED),sheet_trigger.sv,status_counters.sv)
LOCKSTEP_BAD_EDIT   = $(if $(LOCKSTEP_PATCHED),s/~rst_n | enable | enable_seen/~rst_n | enable/,s/^    clear_seen_q <= status_clear;/    if (|status_clear) clear_seen_q <= status_clear;/)
LOCKSTEP_BAD_SOURCE = $(LOCKSTEP_BAD)/src

power-lockstep-bad: power-src eco2-src $(CELL_MODELS)
	@test -n "$(LOCKSTEP_TESTS)" || { echo "power-lockstep-bad: $(POWER_DESIGN) lists no bench runs"; exit 1; }
	@rm -rf $(LOCKSTEP_BAD) && mkdir -p $(LOCKSTEP_BAD_SOURCE)
	@cp $(LOCKSTEP_BAD_FROM)/*.sv $(LOCKSTEP_BAD_SOURCE)/
	@sed -i -e '$(LOCKSTEP_BAD_EDIT)' $(LOCKSTEP_BAD_SOURCE)/$(LOCKSTEP_BAD_FILE)
	@! cmp -s $(LOCKSTEP_BAD_FROM)/$(LOCKSTEP_BAD_FILE) $(LOCKSTEP_BAD_SOURCE)/$(LOCKSTEP_BAD_FILE) \
	  || { echo "power-lockstep-bad: the edit changed nothing in $(LOCKSTEP_BAD_FILE)"; exit 1; }
	@echo "power-lockstep-bad: $(LOCKSTEP_BAD_FROM) with $(LOCKSTEP_BAD_FILE) edited:"
	@diff $(LOCKSTEP_BAD_FROM)/$(LOCKSTEP_BAD_FILE) $(LOCKSTEP_BAD_SOURCE)/$(LOCKSTEP_BAD_FILE) | sed 's/^/  /'
	$(call lockstep_prepare,$(LOCKSTEP_BAD),$(addprefix $(LOCKSTEP_BAD_SOURCE)/,$(notdir $(LOCKSTEP_R15_FILES))))
	@echo "power-lockstep-bad: $(words $(LOCKSTEP_TESTS)) runs, $(LOCKSTEP_JOBS) at a time, logs in $(LOCKSTEP_RUNS)"
	@$(call lockstep_runs,$(LOCKSTEP_BAD),bad_)
	@caught=0; \
	for test in $(LOCKSTEP_TESTS); do \
	  log=$(LOCKSTEP_RUNS)/bad_$$test.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	  summary=$$($(call lockstep_summary,$$log)); \
	  differences=$$(echo "$$summary" | sed -n 's/.*, \([0-9]*\) differences$$/\1/p'); \
	  if $(call lockstep_bench_said,$$log); then bench="BENCH PASS"; else bench="BENCH FAIL"; fi; \
	  if [ -n "$$differences" ] && [ "$$differences" != 0 ]; then \
	    caught=$$((caught + 1)); \
	    echo "power-lockstep-bad: $$test caught by the lockstep ($$bench), $$differences differences, first $$($(call lockstep_first_diff,$$log))"; \
	  elif ! { $(call lockstep_bench_passed,$$status,$$log); }; then \
	    caught=$$((caught + 1)); \
	    if grep -q "BENCH FAIL" $$log; then reason="by the bench: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	    else reason="by exit $$status: $$(grep -m 1 -i 'error' $$log)"; fi; \
	    echo "power-lockstep-bad: $$test caught $$reason"; \
	  elif [ -z "$$summary" ]; then \
	    echo "power-lockstep-bad: $$test passed the bench without a lockstep summary"; \
	  else \
	    echo "power-lockstep-bad: $$test missed, $${summary#lockstep: }"; \
	  fi; \
	done; \
	[ $$caught -gt 0 ] || { echo "power-lockstep-bad: the broken copy passed every run, logs in $(LOCKSTEP_RUNS)"; exit 1; }; \
	echo "power-lockstep-bad: the broken copy was caught by $$caught of $(words $(LOCKSTEP_TESTS)) runs"
