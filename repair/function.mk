# ============================================================================
# function.mk    bench runs of the repaired releases
# ============================================================================

REPAIR_FUNC_BUILD ?= build/repair_func
REPAIR_BENCH_JOBS ?= 6
REPAIR_LOST_TESTS := lost_rows_min lost_rows_one lost_rows_two lost_bursts lost_bursts_heads
REPAIR_DROP_TESTS := one_beat_rows

r141_DESIGN := repair/design_1.4.1.json
r151_DESIGN := repair/design_1.5.1.json
r161_DESIGN := repair/design_1.6.1.json

# The RTL of each layout before the change, which keeps a one-beat row that
# should be dropped: the drop test must fail on it by a result
r141_LAYOUT := repair/layout_1.4.1.json
r151_LAYOUT := repair/layout_1.5.1.json
r161_LAYOUT := repair/layout_1.6.1.json

# The frozen release of each, whose RTL carries the old release rule
r141_FROZEN := eco2/design.json
r151_FROZEN := power/design.json
r161_FROZEN := m128/design.json

# Each repaired row controller taken back to the rule that never stepped
# over a read slot whose row had passed: the burst tests must fail on it by
# their bound of zeroed rows
r141_UNMENDED := repair/unmended.patch
r151_UNMENDED := repair/unmended_power.patch
r161_UNMENDED := repair/unmended_power.patch
REPAIR_BURST_TESTS := lost_bursts lost_bursts_heads

r141_MACRO_MODEL := tb/fakeram_256x64.sv
r151_MACRO_MODEL := tb/fakeram_256x64.sv
r161_MACRO_MODEL := $(M128_MODEL)

REPAIR_FUNC_TARGETS := $(addprefix repair-bench-,$(REPAIR_RELEASES)) $(addprefix repair-model-,$(REPAIR_RELEASES)) \
                       $(addprefix repair-lost-rows-before-,$(REPAIR_RELEASES)) repair-bench repair-lost-rows-before \
                       $(addprefix repair-bursts-unmended-,$(REPAIR_RELEASES)) repair-bursts-unmended \
                       $(addprefix repair-drop-before-,$(REPAIR_RELEASES)) repair-drop-before \
                       repair-model ci-repair-function

.PHONY: $(REPAIR_FUNC_TARGETS)

# Runs go side by side on one thread each
$(REPAIR_FUNC_TARGETS): SIM_THREADS := 1
$(REPAIR_FUNC_TARGETS): SHELL := /bin/bash

# $(call repair_json,DESIGN,EXPRESSION) reads a list from a design file
repair_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1) 2>/dev/null)

# $(call repair_copy,FOLDER,RTL DESIGN,BENCH DESIGN): the runs read a copy of
# the RTL of one design and the bench and cases of another, so a rebuild of
# the sources during the runs cannot reach them
define repair_copy
	@test -n "$(call repair_json,$(2),["files"])" || { echo "$@: $(2) lists no RTL files"; exit 1; }
	@test $(words $(call repair_json,$(3),["bench"]["data"])) -eq 1 || { echo "$@: $(3) lists not one case folder"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/rtl $(1)/tb $(1)/logs
	@cp $(call repair_json,$(2),["files"]) $(1)/rtl/
	@cp $(call repair_json,$(3),["bench"]["files"]) $(1)/tb/
	@cp -r $(call repair_json,$(3),["bench"]["data"]) $(1)/cases
endef

# $(call repair_sim,FOLDER,RTL DESIGN,BENCH DESIGN,MACRO MODEL,TEST): one
# run with the plusargs of its line in the bench design's run list, its exit
# code left beside its log
repair_sim = log=$(1)/logs/bench_$(5).log; rm -f $$log $$log.status; \
             plusargs=$$(python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
               print(next((run for run in runs if run.split()[0] == "+test=" + sys.argv[2]), \
                          "+test=" + sys.argv[2] + " " + runs[0].split(None, 1)[1]))' $(3) $(5) 2>/dev/null) \
               || { echo "$@: $(3) has no bench runs"; echo 2 > $$log.status; exit 0; }; \
             $(SIM) $(SIM_RTL_FLAGS) $(4) $(addprefix $(1)/rtl/,$(notdir $(call repair_json,$(2),["files"]))) \
               $(addprefix $(1)/tb/,$(notdir $(call repair_json,$(3),["bench"]["files"]))) $(SIM_LIBRARY_FLAG) $(CELL_MODELS) \
               $(SIM_TOP_FLAG) $(call repair_json,$(3),["bench"]["top"].split()) $$plusargs +case_dir=$(1)/cases > $$log 2>&1; \
             echo $$? > $$log.status

# $(call repair_runs,TESTS,...) runs them side by side
define repair_runs
	@for test in $(1); do \
	  while [ $$(jobs -rp | wc -l) -ge $(REPAIR_BENCH_JOBS) ]; do wait -n; done; \
	  ( $(call repair_sim,$(2),$(3),$(4),$(5),$$test) ) & \
	done; \
	wait
endef

# Exit 0, BENCH PASS on the last line and no BENCH FAIL, as in the sign-off
repair_passed = [ $(1) -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)

# ----------------------------------------------------------------------------
# Every bench run of each repaired release
# ----------------------------------------------------------------------------

define repair_function

# The design's twelve runs, whose errors run holds the lost-row cases, and
# those cases alone
$(1)_TESTS = $$(patsubst +test=%,%,$$(filter +test=%,$$(call repair_json,$$($(1)_DESIGN),["bench"]["plusargs"]))) \
             $$(REPAIR_LOST_TESTS) $$(REPAIR_DROP_TESTS)

repair-bench-$(1): $(1)e-src $$(CELL_MODELS)
	$$(call repair_copy,$$(REPAIR_FUNC_BUILD)/$(1),$$($(1)_DESIGN),$$($(1)_DESIGN))
	@echo "$$@: $$(words $$($(1)_TESTS)) runs, $$(REPAIR_BENCH_JOBS) at a time, logs in $$(REPAIR_FUNC_BUILD)/$(1)/logs"
	$$(call repair_runs,$$($(1)_TESTS),$$(REPAIR_FUNC_BUILD)/$(1),$$($(1)_DESIGN),$$($(1)_DESIGN),$$($(1)_MACRO_MODEL))
	@failed=0; \
	for test in $$($(1)_TESTS); do \
	  log=$$(REPAIR_FUNC_BUILD)/$(1)/logs/bench_$$$$test.log; status=$$$$(cat $$$$log.status 2>/dev/null || echo 2); \
	  if $$(call repair_passed,$$$$status,$$$$log); then echo "$$@: $$$$test PASS"; else \
	    failed=$$$$((failed + 1)); \
	    echo "$$@: $$$$test FAIL, exit $$$$status: $$$$(grep -m 1 -E '^(BENCH FAIL|ERROR|FATAL|%Error)' $$$$log 2>/dev/null)"; \
	  fi; \
	done; \
	echo "$$@: $$$$(($$(words $$($(1)_TESTS)) - failed)) passed, $$$$failed failed"; \
	[ $$$$failed -eq 0 ]

# The new tests must lock the frozen release's RTL: each run fails on its
# watchdog with calibration beats left
repair-lost-rows-before-$(1): $(1)e-src $$(CELL_MODELS)
	$$(call repair_copy,$$(REPAIR_FUNC_BUILD)/$(1)_before,$$($(1)_FROZEN),$$($(1)_DESIGN))
	$$(call repair_runs,$$(REPAIR_LOST_TESTS),$$(REPAIR_FUNC_BUILD)/$(1)_before,$$($(1)_FROZEN),$$($(1)_DESIGN),$$($(1)_MACRO_MODEL))
	@failed=0; \
	for test in $$(REPAIR_LOST_TESTS); do \
	  log=$$(REPAIR_FUNC_BUILD)/$(1)_before/logs/bench_$$$$test.log; status=$$$$(cat $$$$log.status 2>/dev/null || echo 2); \
	  line=$$$$(grep -m 1 '^BENCH FAIL' $$$$log 2>/dev/null); \
	  if $$(call repair_passed,$$$$status,$$$$log); then \
	    failed=$$$$((failed + 1)); echo "$$@: $$$$test passed on the frozen RTL"; \
	  elif echo "$$$$line" | grep -q 'no progress .*calibration [0-9]*/[0-9]*'; then \
	    echo "$$@: $$$$test caught, $$$$(echo "$$$$line" | cut -c 1-140)"; \
	  else \
	    failed=$$$$((failed + 1)); echo "$$@: $$$$test failed, but not on the lock, exit $$$$status: $$$$line"; \
	  fi; \
	done; \
	[ $$$$failed -eq 0 ]

# The burst tests on the repaired RTL taken back by that patch: each run
# fails on its bound of zeroed rows
repair-bursts-unmended-$(1): $(1)e-src $$(CELL_MODELS)
	$$(call repair_copy,$$(REPAIR_FUNC_BUILD)/$(1)_unmended,$$($(1)_DESIGN),$$($(1)_DESIGN))
	@patch -s -p1 -d $$(REPAIR_FUNC_BUILD)/$(1)_unmended < $$($(1)_UNMENDED) \
	  || { echo "$$@: $$($(1)_UNMENDED) does not apply"; exit 1; }
	$$(call repair_runs,$$(REPAIR_BURST_TESTS),$$(REPAIR_FUNC_BUILD)/$(1)_unmended,$$($(1)_DESIGN),$$($(1)_DESIGN),$$($(1)_MACRO_MODEL))
	@failed=0; \
	for test in $$(REPAIR_BURST_TESTS); do \
	  log=$$(REPAIR_FUNC_BUILD)/$(1)_unmended/logs/bench_$$$$test.log; status=$$$$(cat $$$$log.status 2>/dev/null || echo 2); \
	  line=$$$$(grep -m 1 '^BENCH FAIL' $$$$log 2>/dev/null); \
	  if $$(call repair_passed,$$$$status,$$$$log); then \
	    failed=$$$$((failed + 1)); echo "$$@: $$$$test passed on the unmended RTL"; \
	  elif echo "$$$$line" | grep -q 'rows zeroed after [0-9]* lost pixel rows, more than'; then \
	    echo "$$@: $$$$test caught, $$$$(echo "$$$$line" | cut -c 1-140)"; \
	  else \
	    failed=$$$$((failed + 1)); echo "$$@: $$$$test failed, but not on its bound, exit $$$$status: $$$$line"; \
	  fi; \
	done; \
	[ $$$$failed -eq 0 ]

# The drop test on the RTL before the change: it must fail on a result
repair-drop-before-$(1): $(1)e-src $(1)-src $$(CELL_MODELS)
	$$(call repair_copy,$$(REPAIR_FUNC_BUILD)/$(1)_drop_before,$$($(1)_LAYOUT),$$($(1)_DESIGN))
	$$(call repair_runs,$$(REPAIR_DROP_TESTS),$$(REPAIR_FUNC_BUILD)/$(1)_drop_before,$$($(1)_LAYOUT),$$($(1)_DESIGN),$$($(1)_MACRO_MODEL))
	@failed=0; \
	for test in $$(REPAIR_DROP_TESTS); do \
	  log=$$(REPAIR_FUNC_BUILD)/$(1)_drop_before/logs/bench_$$$$test.log; status=$$$$(cat $$$$log.status 2>/dev/null || echo 2); \
	  line=$$$$(grep -m 1 '^BENCH FAIL' $$$$log 2>/dev/null); \
	  if $$(call repair_passed,$$$$status,$$$$log); then \
	    failed=$$$$((failed + 1)); echo "$$@: $$$$test passed on the RTL before the change"; \
	  elif echo "$$$$line" | grep -q '^BENCH FAIL result [0-9]*: got '; then \
	    echo "$$@: $$$$test caught, $$$$(echo "$$$$line" | cut -c 1-140)"; \
	  else \
	    failed=$$$$((failed + 1)); echo "$$@: $$$$test failed, but not on a result, exit $$$$status: $$$$line"; \
	  fi; \
	done; \
	[ $$$$failed -eq 0 ]

repair-model-$(1): $(1)e-src
	@mkdir -p $$(REPAIR_FUNC_BUILD)
	@python3 $$($(1)e_BUILD)/src/model/test_model.py > $$(REPAIR_FUNC_BUILD)/model_$(1).log 2>&1 \
	  || { grep FAIL $$(REPAIR_FUNC_BUILD)/model_$(1).log; exit 1; }
	@echo "$$@: $$$$(tail -n 1 $$(REPAIR_FUNC_BUILD)/model_$(1).log)"

endef

$(foreach release,$(REPAIR_RELEASES),$(eval $(call repair_function,$(release))))

repair-bench: $(addprefix repair-bench-,$(REPAIR_RELEASES))
repair-lost-rows-before: $(addprefix repair-lost-rows-before-,$(REPAIR_RELEASES))
repair-model: $(addprefix repair-model-,$(REPAIR_RELEASES))
repair-bursts-unmended: $(addprefix repair-bursts-unmended-,$(REPAIR_RELEASES))
repair-drop-before: $(addprefix repair-drop-before-,$(REPAIR_RELEASES))

ci-repair-function: repair-model repair-bench repair-lost-rows-before repair-bursts-unmended repair-drop-before
