# ============================================================================
# function.mk    release 1.6 SRAM model test and bench runs
# ============================================================================

.PHONY: m128-sram-model m128-sram-model-bad m128-sram-model-fault m128-bench m128-bench-one m128-bench-bad
.PHONY: ci-m128-function m128-mutant-ready

M128_FUNC_BUILD ?= build/m128_func
M128_FUNC_LOGS  := $(M128_FUNC_BUILD)/logs

ifneq ($(filter $(abspath $(M128_BUILD)) $(abspath $(M128_BUILD))/%,$(abspath $(M128_FUNC_BUILD))),)
$(error M128_FUNC_BUILD is inside $(M128_BUILD), the layout's own folder)
endif

M128_FUNC_TARGETS := m128-sram-model m128-sram-model-bad m128-sram-model-fault m128-bench m128-bench-one m128-bench-bad \
                     m128-mutant-ready

# Runs go side by side on one thread each
$(M128_FUNC_TARGETS): SIM_THREADS := 1
$(M128_FUNC_TARGETS): SHELL := /bin/bash

# ----------------------------------------------------------------------------
# SRAM model test
# ----------------------------------------------------------------------------

M128_SRAM_TB  := m128/sram_model_tb.sv
M128_SRAM_TOP := sram_model_tb
M128_SRAM_BAD := $(M128_FUNC_BUILD)/bad_models

# $(call m128_sram_sim,MODEL,LOG)
m128_sram_sim = $(SIM) $(SIM_RTL_FLAGS) $(1) $(M128_SRAM_TB) $(SIM_TOP_FLAG) $(M128_SRAM_TOP) > $(2) 2>&1

# Exit 0, and the verdict on the last line
m128_sram_passed = [ $(1) -eq 0 ] && [ "$$(tail -n 1 $(2) | cut -d, -f1)" = "SRAM MODEL PASS" ] \
                   && ! grep -q "SRAM MODEL FAIL" $(2)
m128_sram_failed = [ $(1) -ne 0 ] && [ "$$(tail -n 1 $(2) | cut -d, -f1)" = "SRAM MODEL FAIL" ]

m128-sram-model:
	@mkdir -p $(M128_FUNC_LOGS)
	@log=$(M128_FUNC_LOGS)/sram_model.log; \
	$(call m128_sram_sim,$(M128_MODEL),$$log); status=$$?; \
	if $(call m128_sram_passed,$$status,$$log); then \
	  echo "m128-sram-model: $(M128_MODEL) passed, $$(tail -n 1 $$log | cut -d, -f2 | sed 's/^ //')"; \
	else \
	  grep -o 'sram_model_tb: .*' $$log | head -n 10; \
	  echo "m128-sram-model: $(M128_MODEL) failed, exit $$status, log in $$log"; exit 1; \
	fi

# Faults of a model, each edited into a copy of the project's model and each
# with the message that the test must fail on. or_write is the kit's own
# write, which ORs wd_in into the old word.
M128_SRAM_FAULTS := or_write write_first ce_hold

m128_sram_edit_or_write    := s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= memory[addr_in] | wd_in;/
m128_sram_edit_write_first := s/rd_out <= memory\[addr_in\];/rd_out <= we_in ? wd_in : memory[addr_in];/
m128_sram_edit_ce_hold     := /rd_out <= 'x;/d

m128_sram_message_or_write    := sram_model_tb: rewrite at address
m128_sram_message_write_first := read before write at address
m128_sram_message_ce_hold     := sram_model_tb: ce_in low, rd_out unknown at address

m128-sram-model-bad:
	@failed=""; for fault in $(M128_SRAM_FAULTS); do \
	  $(MAKE) --no-print-directory m128-sram-model-fault M128_SRAM_FAULT=$$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "m128-sram-model-bad: not caught:$$failed"; exit 1; fi; \
	echo "m128-sram-model-bad: every faulty model was caught"

# One faulty model: M128_SRAM_FAULT names it
M128_SRAM_FAULT     ?=
M128_SRAM_BAD_MODEL := $(M128_SRAM_BAD)/$(M128_SRAM_FAULT)/$(notdir $(M128_MODEL))
M128_SRAM_BAD_LOG   := $(M128_FUNC_LOGS)/sram_model_$(M128_SRAM_FAULT).log

m128-sram-model-fault:
	@test -n "$(m128_sram_edit_$(M128_SRAM_FAULT))" \
	  || { echo "$@: name a fault, M128_SRAM_FAULT=one of $(M128_SRAM_FAULTS)"; exit 1; }
	@rm -rf $(dir $(M128_SRAM_BAD_MODEL)) && mkdir -p $(dir $(M128_SRAM_BAD_MODEL)) $(M128_FUNC_LOGS)
	@sed -e "$(m128_sram_edit_$(M128_SRAM_FAULT))" $(M128_MODEL) > $(M128_SRAM_BAD_MODEL)
	@! cmp -s $(M128_MODEL) $(M128_SRAM_BAD_MODEL) \
	  || { echo "$@: the $(M128_SRAM_FAULT) edit changed nothing in $(M128_MODEL)"; exit 1; }
	@echo "$@: $(M128_SRAM_FAULT), $(M128_MODEL) edited:"
	@diff $(M128_MODEL) $(M128_SRAM_BAD_MODEL) | sed 's/^/  /'
	@log=$(M128_SRAM_BAD_LOG); \
	$(call m128_sram_sim,$(M128_SRAM_BAD_MODEL),$$log); status=$$?; \
	if ! { $(call m128_sram_failed,$$status,$$log); }; then \
	  echo "$@: the test passed the $(M128_SRAM_FAULT) model, exit $$status, log in $$log"; exit 1; \
	fi; \
	grep -q -F "$(m128_sram_message_$(M128_SRAM_FAULT))" $$log \
	  || { echo "$@: the test failed, but not on the $(M128_SRAM_FAULT) fault, log in $$log"; exit 1; }; \
	echo "$@: $(M128_SRAM_FAULT) caught, $$(grep -m 1 -F "$(m128_sram_message_$(M128_SRAM_FAULT))" $$log | grep -o 'sram_model_tb: .*')"

# ----------------------------------------------------------------------------
# Bench runs on the derivative's RTL
# ----------------------------------------------------------------------------

M128_BENCH_JOBS  ?= 6
M128_BENCH_COPY  := $(M128_FUNC_BUILD)/bench
M128_BENCH_LOGS  := $(M128_FUNC_LOGS)
M128_BENCH_MODEL := $(M128_MODEL)

m128_design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(M128_DESIGN) 2>/dev/null)

M128_RTL_NAMES   := $(notdir $(call m128_design,["files"]))
M128_BENCH_TOP   := $(call m128_design,["bench"]["top"].split())
M128_BENCH_NAMES := $(notdir $(call m128_design,["bench"]["files"]))
M128_BENCH_DATA  := $(call m128_design,["bench"]["data"])
M128_TESTS       := $(patsubst +test=%,%,$(filter +test=%,$(call m128_design,["bench"]["plusargs"])))

# A test's plusargs are its line in the run list of m128/design.json
m128_plusargs = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                print(next(run for run in runs if run.split()[0] == "+test=" + sys.argv[2]))' $(M128_DESIGN) $(1) 2>/dev/null

# The runs read a copy of the derivative's sources, so a rebuild of
# build/m128/src during the runs cannot reach them
define m128_bench_copy
	@test -n "$(M128_RTL_NAMES)" || { echo "$@: $(M128_DESIGN) lists no RTL files"; exit 1; }
	@test -n "$(M128_TESTS)" && test -n "$(M128_BENCH_TOP)" && test -n "$(M128_BENCH_NAMES)" \
	  && test $(words $(M128_BENCH_DATA)) -eq 1 || { echo "$@: $(M128_DESIGN) lists no bench, or not one case folder"; exit 1; }
	@rm -rf $(M128_BENCH_COPY) && mkdir -p $(M128_BENCH_COPY)/rtl $(M128_BENCH_COPY)/tb $(M128_BENCH_LOGS)
	@cp $(call m128_design,["files"]) $(M128_BENCH_COPY)/rtl/
	@cp $(call m128_design,["bench"]["files"]) $(M128_BENCH_COPY)/tb/
	@cp -r $(M128_BENCH_DATA) $(M128_BENCH_COPY)/cases
endef

# $(call m128_bench_sim,PLUSARGS,LOG)
m128_bench_sim = $(SIM) $(SIM_RTL_FLAGS) $(M128_BENCH_MODEL) $(addprefix $(M128_BENCH_COPY)/rtl/,$(M128_RTL_NAMES)) \
                 $(addprefix $(M128_BENCH_COPY)/tb/,$(M128_BENCH_NAMES)) $(SIM_LIBRARY_FLAG) $(CELL_MODELS) \
                 $(SIM_TOP_FLAG) $(M128_BENCH_TOP) $(1) +case_dir=$(M128_BENCH_COPY)/cases > $(2) 2>&1

# Exit 0, BENCH PASS on the last line and no BENCH FAIL, as in the sign-off
m128_bench_passed = [ $(1) -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)

# $(call m128_bench_run,TEST) runs one test and leaves its exit code beside the log
m128_bench_run = log=$(M128_BENCH_LOGS)/bench_$(1).log; rm -f $$log $$log.status; \
                 plusargs=$$($(call m128_plusargs,$(1))) \
                   || { echo "m128-bench: $(1) is not a bench run of $(M128_DESIGN)"; echo 2 > $$log.status; exit 0; }; \
                 $(call m128_bench_sim,$$plusargs,$$log); echo $$? > $$log.status

define m128_bench_verdict
	failed=0; \
	for test in $(1); do \
	  log=$(M128_BENCH_LOGS)/bench_$$test.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	  if $(call m128_bench_passed,$$status,$$log); then \
	    echo "m128-bench: $$test PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "m128-bench: $$test FAIL, exit $$status: $$(grep -m 1 -E '^(BENCH FAIL|ERROR|FATAL|%Error)' $$log 2>/dev/null)"; \
	  fi; \
	done; \
	echo "m128-bench: $$(($(words $(1)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

m128-bench: m128-src $(CELL_MODELS)
	$(m128_bench_copy)
	@echo "m128-bench: $(words $(M128_TESTS)) runs on $(M128_SRC) with $(M128_BENCH_MODEL), $(M128_BENCH_JOBS) at a time, logs in $(M128_BENCH_LOGS)"
	@for test in $(M128_TESTS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(M128_BENCH_JOBS) ]; do wait -n; done; \
	  ( $(call m128_bench_run,$$test) ) & \
	done; \
	wait
	@$(call m128_bench_verdict,$(M128_TESTS))

m128-bench-one: m128-src $(CELL_MODELS)
	@test -n "$(TEST)" || { echo "$@: name a test, TEST=workload"; exit 1; }
	$(m128_bench_copy)
	@$(call m128_bench_run,$(TEST))
	@$(call m128_bench_verdict,$(TEST))

# The workload run must fail with the kit's kind of model, whose writes OR
# into the old word
m128-bench-bad: M128_BENCH_MODEL := $(M128_SRAM_BAD)/or_write/$(notdir $(M128_MODEL))
m128-bench-bad: M128_BENCH_LOGS  := $(M128_FUNC_LOGS)/bench_bad

m128-bench-bad: m128-src $(CELL_MODELS)
	@$(MAKE) --no-print-directory m128-sram-model-fault M128_SRAM_FAULT=or_write > /dev/null \
	  || { echo "$@: the or_write model was not made"; exit 1; }
	$(m128_bench_copy)
	@$(call m128_bench_run,workload)
	@log=$(M128_BENCH_LOGS)/bench_workload.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	if $(call m128_bench_passed,$$status,$$log); then echo "$@: the bench passed with $(M128_BENCH_MODEL)"; exit 1; fi; \
	grep -q '^BENCH FAIL' $$log || { echo "$@: the bench failed without BENCH FAIL, exit $$status, log in $$log"; exit 1; }; \
	echo "$@: workload with the or_write model caught, $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-160)"

# ----------------------------------------------------------------------------
# Sign-off's surviving mutant
# ----------------------------------------------------------------------------

# Sign-off's mutant run on the first layout (so-m128-01) left one survivor:
# the ready copy of a map column reset to 1. The bench cannot see it, since
# the copy agrees with cal_tready again one edge after reset. The top's
# assertion that each copy equals cal_tready fails the simulation, so the
# resets run on the mutant must exit with that message.
m128-mutant-ready: M128_BENCH_COPY := $(M128_FUNC_BUILD)/mutant_ready
m128-mutant-ready: M128_BENCH_LOGS := $(M128_FUNC_LOGS)/mutant_ready

m128-mutant-ready: m128-src $(CELL_MODELS)
	$(m128_bench_copy)
	@sed -i '/if (!rst_n) begin/{n;s/ready_copy <= 1.b0;/ready_copy <= 1'"'"'b1;/}' $(M128_BENCH_COPY)/rtl/map_buffer.sv
	@grep -q "ready_copy <= 1'b1;" $(M128_BENCH_COPY)/rtl/map_buffer.sv || { echo "$@: the mutant was not made"; exit 1; }
	@$(call m128_bench_run,resets)
	@log=$(M128_BENCH_LOGS)/bench_resets.log; status=$$(cat $$log.status 2>/dev/null || echo 2); \
	if $(call m128_bench_passed,$$status,$$log); then echo "$@: the resets run passed the mutant"; exit 1; fi; \
	grep -q 'calibration ready copy of map column [01] differs' $$log \
	  || { echo "$@: the run failed, but not on the ready copy, exit $$status, log in $$log"; exit 1; }; \
	echo "$@: the mutant was caught by the ready-copy assertion"

# ----------------------------------------------------------------------------
# Continuous integration of release 1.6's function
# ----------------------------------------------------------------------------

# The model test and its faulty models, the bench and its faulty model, and
# the lockstep against release 1.5 with its faulty copies
ci-m128-function: m128-src power-src
	@$(MAKE) --no-print-directory m128-sram-model
	@$(MAKE) --no-print-directory m128-sram-model-bad
	@$(MAKE) --no-print-directory m128-bench
	@$(MAKE) --no-print-directory m128-bench-bad
	@$(MAKE) --no-print-directory m128-mutant-ready
	@$(MAKE) --no-print-directory m128-lockstep
	@$(MAKE) --no-print-directory m128-lockstep-bad
