# ============================================================================
# lockstep.mk    release 1.6 RTL run in lockstep with release 1.5
# ============================================================================

.PHONY: m128-lockstep m128-lockstep-bad m128-lockstep-fault

M128_FUNC_BUILD      ?= build/m128_func
M128_LOCKSTEP_BUILD  := $(M128_FUNC_BUILD)/lockstep
M128_LOCKSTEP_LOGS   := $(M128_LOCKSTEP_BUILD)/logs
M128_LOCKSTEP_BAD    := $(M128_LOCKSTEP_BUILD)/bad
M128_LOCKSTEP_JOBS   ?= 6
M128_LOCKSTEP_MODELS := tb/fakeram_256x64.sv $(M128_MODEL)
M128_LOCKSTEP_CELLS  := ICGx1_ASAP7_75t_R fakeram_256x64 $(M128_MACRO)

m128_lockstep_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1) 2>/dev/null)

M128_LOCKSTEP_R15_FILES := $(call m128_lockstep_json,$(POWER_DESIGN),["files"])
M128_LOCKSTEP_R16_FILES := $(call m128_lockstep_json,$(M128_DESIGN),["files"])
M128_LOCKSTEP_TESTS     := $(patsubst +test=%,%,$(filter +test=%,$(call m128_lockstep_json,$(M128_DESIGN),["bench"]["plusargs"])))

m128-lockstep m128-lockstep-bad m128-lockstep-fault: SHELL := /bin/bash
m128-lockstep m128-lockstep-bad m128-lockstep-fault: SIM_THREADS := 1

# ----------------------------------------------------------------------------
# Renamed copies
# ----------------------------------------------------------------------------

# The comparison top is release 1.5's, with each release name moved on by
# one, so release 1.5 is the reference and release 1.6 drives the bench
M128_LOCKSTEP_FROM ?= tests/lockstep_top.sv

m128_lockstep_top = sed -e 's/r15/r16/g; s/r14/r15/g' -e 's/release 1\.5/release 1.6/g; s/release 1\.4/release 1.5/g' \
                      $(M128_LOCKSTEP_FROM) > $(1)

# $(call m128_lockstep_prepare,FOLDER,R16_FILES) fills FOLDER with both
# renamed copies, the comparison top and the bench. Only release 1.5's
# package is compiled, so the copies must agree on it. Both macros keep their
# names, each bound to its own model.
define m128_lockstep_prepare
	@rm -rf $(1)/r15 $(1)/r16 $(1)/bench && mkdir -p $(1)/bench
	@python3 power/lockstep.py --suffix _r15 --out $(1)/r15 $(addprefix --keep ,$(M128_LOCKSTEP_CELLS)) $(M128_LOCKSTEP_R15_FILES)
	@python3 power/lockstep.py --suffix _r16 --out $(1)/r16 $(addprefix --keep ,$(M128_LOCKSTEP_CELLS)) $(2)
	@for package in $$(cat $(1)/r15/packages.txt $(1)/r16/packages.txt); do \
	  name=$$(basename $$package); \
	  cmp -s $(1)/r15/$$name $(1)/r16/$$name || { echo "$@: $$name differs between the releases"; exit 1; }; \
	done

	@$(call m128_lockstep_top,$(1)/lockstep_top.sv)
	@grep -q '^  fayette_lin_r15 u_r15 (' $(1)/lockstep_top.sv && grep -q '^  fayette_lin_r16 u_r16 (\.\*);' $(1)/lockstep_top.sv \
	  && ! grep -q 'r14\|release 1\.4' $(1)/lockstep_top.sv \
	  || { echo "$@: $(M128_LOCKSTEP_FROM) no longer takes the renaming to releases 1.5 and 1.6"; exit 1; }

	@cmp -s $(POWER_SRC)/tb/fayette_lin_tb.sv $(M128_SRC)/tb/fayette_lin_tb.sv \
	  && diff -r -q $(POWER_SRC)/tests/cases $(M128_SRC)/tests/cases > /dev/null \
	  || { echo "$@: the bench or its cases differ between $(POWER_SRC) and $(M128_SRC)"; exit 1; }
	@cp $(M128_SRC)/tb/fayette_lin_tb.sv $(1)/bench/
	@cp -r $(M128_SRC)/tests/cases $(1)/bench/cases
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

m128_lockstep_plusargs = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                         print(next(run for run in runs if run.split()[0] == "+test=" + sys.argv[2]))' $(M128_DESIGN) $(1)

# $(call m128_lockstep_sim,FOLDER,PLUSARGS,LOG)
m128_lockstep_sim = $(SIM) $(SIM_RTL_FLAGS) $(M128_LOCKSTEP_MODELS) \
                    $$(cat $(1)/r15/packages.txt $(1)/r15/sources.txt $(1)/r16/sources.txt) \
                    $(1)/lockstep_top.sv $(1)/bench/fayette_lin_tb.sv $(SIM_LIBRARY_FLAG) $(CELL_MODELS) \
                    $(SIM_TOP_FLAG) fayette_lin_tb $(2) +case_dir=$(1)/bench/cases > $(3) 2>&1

# $(call m128_lockstep_runs,FOLDER,LOGS) runs every test, the exit code of
# each beside its log
define m128_lockstep_runs
	rm -rf $(2) && mkdir -p $(2); \
	for test in $(M128_LOCKSTEP_TESTS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(M128_LOCKSTEP_JOBS) ]; do wait -n; done; \
	  ( log=$(2)/$$test.log; \
	    plusargs=$$($(call m128_lockstep_plusargs,$$test)) || { echo 2 > $$log.status; exit 0; }; \
	    $(call m128_lockstep_sim,$(1),$$plusargs,$$log); echo $$? > $$log.status ) & \
	done; \
	wait
endef

# The summary follows BENCH PASS, printed at the end of the run
m128_lockstep_bench_said   = [ "$$(grep -v '^lockstep: ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)
m128_lockstep_bench_passed = [ $(1) -eq 0 ] && $(call m128_lockstep_bench_said,$(2))
m128_lockstep_summary      = grep '^lockstep: [0-9]* core cycles and [0-9]* cfg cycles compared, [0-9]* differences$$' $(1) | tail -n 1
m128_lockstep_first_diff   = grep -m 1 -o 'lockstep: [a-z_]* differs at .*' $(1)

# ----------------------------------------------------------------------------
# Lockstep check
# ----------------------------------------------------------------------------

m128-lockstep: m128-src power-src $(CELL_MODELS)
	@test -n "$(M128_LOCKSTEP_TESTS)" || { echo "$@: $(M128_DESIGN) lists no bench runs"; exit 1; }
	@test -n "$(M128_LOCKSTEP_R15_FILES)" && test -n "$(M128_LOCKSTEP_R16_FILES)" \
	  || { echo "$@: $(POWER_DESIGN) or $(M128_DESIGN) lists no RTL files"; exit 1; }
	$(call m128_lockstep_prepare,$(M128_LOCKSTEP_BUILD),$(M128_LOCKSTEP_R16_FILES))
	@echo "$@: release 1.6 ($(M128_SRC)) against release 1.5 ($(POWER_SRC)), $(words $(M128_LOCKSTEP_TESTS)) runs, $(M128_LOCKSTEP_JOBS) at a time, logs in $(M128_LOCKSTEP_LOGS)"
	@$(call m128_lockstep_runs,$(M128_LOCKSTEP_BUILD),$(M128_LOCKSTEP_LOGS))
	@failed=0; \
	for test in $(M128_LOCKSTEP_TESTS); do \
	  log=$(M128_LOCKSTEP_LOGS)/$$test.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	  summary=$$($(call m128_lockstep_summary,$$log)); \
	  differences=$$(echo "$$summary" | sed -n 's/.*, \([0-9]*\) differences$$/\1/p'); \
	  if $(call m128_lockstep_bench_passed,$$status,$$log) && [ "$$differences" = 0 ]; then \
	    echo "$@: $$test PASS, $${summary#lockstep: }"; \
	  else \
	    failed=$$((failed + 1)); \
	    if [ -z "$$summary" ]; then reason="no lockstep summary"; \
	    elif [ "$$differences" != 0 ]; then reason="$$differences differences, first $$($(call m128_lockstep_first_diff,$$log))"; \
	    else reason="$$(grep -m 1 -i 'BENCH FAIL\|error' $$log)"; fi; \
	    echo "$@: $$test FAIL, exit $$status, $$reason"; \
	  fi; \
	done; \
	echo "$@: $$(($(words $(M128_LOCKSTEP_TESTS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

# Each fault is edited into a copy of release 1.6's map_buffer.sv, and the
# lockstep must report a difference in at least one run. swap_records
# exchanges lanes 4 and 5, the first two records of column 1; drop_write
# holds column 1's macros out of every write.
M128_LOCKSTEP_FAULTS := swap_records drop_write

m128_lockstep_edit_swap_records := s/selected\[RECORD_W\*k +: RECORD_W\]/selected[RECORD_W*(j == 1 \&\& k < 2 ? 1 - k : k) +: RECORD_W]/
m128_lockstep_edit_drop_write   := s/\.write_enable (sram_write_enable\[s\])/.write_enable (sram_write_enable[s] \&\& j == 0)/

m128-lockstep-bad:
	@failed=""; for fault in $(M128_LOCKSTEP_FAULTS); do \
	  $(MAKE) --no-print-directory m128-lockstep-fault M128_LOCKSTEP_FAULT=$$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "m128-lockstep-bad: not caught:$$failed"; exit 1; fi; \
	echo "m128-lockstep-bad: every faulty copy was caught"

# One faulty copy: M128_LOCKSTEP_FAULT names it
M128_LOCKSTEP_FAULT  ?=
M128_LOCKSTEP_FOLDER := $(M128_LOCKSTEP_BAD)/$(M128_LOCKSTEP_FAULT)
M128_LOCKSTEP_SOURCE := $(M128_LOCKSTEP_FOLDER)/src
M128_LOCKSTEP_RUNS   := $(M128_LOCKSTEP_FOLDER)/logs

m128-lockstep-fault: m128-src power-src $(CELL_MODELS)
	@test -n "$(m128_lockstep_edit_$(M128_LOCKSTEP_FAULT))" \
	  || { echo "$@: name a fault, M128_LOCKSTEP_FAULT=one of $(M128_LOCKSTEP_FAULTS)"; exit 1; }
	@test -n "$(M128_LOCKSTEP_TESTS)" || { echo "$@: $(M128_DESIGN) lists no bench runs"; exit 1; }
	@rm -rf $(M128_LOCKSTEP_FOLDER) && mkdir -p $(M128_LOCKSTEP_SOURCE)
	@cp $(M128_LOCKSTEP_R16_FILES) $(M128_LOCKSTEP_SOURCE)/
	@sed -i -e '$(m128_lockstep_edit_$(M128_LOCKSTEP_FAULT))' $(M128_LOCKSTEP_SOURCE)/map_buffer.sv
	@! cmp -s $(M128_SRC)/rtl/map_buffer.sv $(M128_LOCKSTEP_SOURCE)/map_buffer.sv \
	  || { echo "$@: the $(M128_LOCKSTEP_FAULT) edit changed nothing in map_buffer.sv"; exit 1; }
	@echo "$@: $(M128_LOCKSTEP_FAULT), $(M128_SRC)/rtl/map_buffer.sv edited:"
	@diff $(M128_SRC)/rtl/map_buffer.sv $(M128_LOCKSTEP_SOURCE)/map_buffer.sv | sed 's/^/  /'
	$(call m128_lockstep_prepare,$(M128_LOCKSTEP_FOLDER),$(addprefix $(M128_LOCKSTEP_SOURCE)/,$(notdir $(M128_LOCKSTEP_R16_FILES))))
	@echo "$@: $(words $(M128_LOCKSTEP_TESTS)) runs, $(M128_LOCKSTEP_JOBS) at a time, logs in $(M128_LOCKSTEP_RUNS)"
	@$(call m128_lockstep_runs,$(M128_LOCKSTEP_FOLDER),$(M128_LOCKSTEP_RUNS))
	@caught=0; \
	for test in $(M128_LOCKSTEP_TESTS); do \
	  log=$(M128_LOCKSTEP_RUNS)/$$test.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	  summary=$$($(call m128_lockstep_summary,$$log)); \
	  differences=$$(echo "$$summary" | sed -n 's/.*, \([0-9]*\) differences$$/\1/p'); \
	  if $(call m128_lockstep_bench_said,$$log); then bench="BENCH PASS"; else bench="BENCH FAIL"; fi; \
	  if [ -n "$$differences" ] && [ "$$differences" != 0 ]; then \
	    caught=$$((caught + 1)); \
	    echo "$@: $$test caught ($$bench, exit $$status), $$differences differences, first $$($(call m128_lockstep_first_diff,$$log))"; \
	  elif [ -z "$$summary" ]; then \
	    echo "$@: $$test ended without a lockstep summary ($$bench, exit $$status)"; \
	  else \
	    echo "$@: $$test showed no difference ($$bench, exit $$status), $${summary#lockstep: }"; \
	  fi; \
	done; \
	[ $$caught -gt 0 ] || { echo "$@: no run reported a difference, logs in $(M128_LOCKSTEP_RUNS)"; exit 1; }; \
	echo "$@: $(M128_LOCKSTEP_FAULT) caught by the lockstep in $$caught of $(words $(M128_LOCKSTEP_TESTS)) runs"
