# ============================================================================
# function.mk    release 1.4 model tests and bench runs
# ============================================================================

.PHONY: eco2-model-test eco2-bench eco2-bench-bad

ECO2_TESTS     := csr
ECO2_BENCH_TOP := fayette_lin_tb
ECO2_MODELS    := tb/fakeram_256x64.sv
ECO2_BAD       := $(ECO2_BUILD)/bad
ECO2_RTL_NAMES := $(notdir $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(ECO2_DESIGN) 2>/dev/null))

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

eco2-model-test: eco2-src
	@mkdir -p $(ECO2_LOGS)
	@python3 $(ECO2_SRC)/model/test_model.py > $(ECO2_LOGS)/test_model.log 2>&1; status=$$?; \
	  grep -v "^pass " $(ECO2_LOGS)/test_model.log; \
	  [ $$status -eq 0 ] || { echo "eco2-model-test: failed, see $(ECO2_LOGS)/test_model.log"; exit 1; }

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# The plusargs of a test are its line in the bench's run list, so a test
# that the sign-off would not run fails here
eco2_plusargs = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                print(next(run for run in runs if run.split()[0] == "+test=" + sys.argv[2]))' $(ECO2_DESIGN) $(1)

# $(call eco2_sim,RTL_FOLDER,PLUSARGS,LOG), where the folder may be a shell variable
eco2_sim = $(SIM) $(SIM_RTL_FLAGS) $(ECO2_MODELS) $(addprefix $(1)/,$(ECO2_RTL_NAMES)) $(ECO2_SRC)/tb/fayette_lin_tb.sv \
           $(SIM_LIBRARY_FLAG) $(CELL_MODELS) $(SIM_TOP_FLAG) $(ECO2_BENCH_TOP) $(2) +case_dir=$(ECO2_SRC)/tests/cases \
           > $(3) 2>&1

# Exit 0, BENCH PASS on the last line and no BENCH FAIL, as in the sign-off
eco2_passed = [ $(1) -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)

eco2-bench: eco2-src $(CELL_MODELS)
	@test -n "$(ECO2_RTL_NAMES)" || { echo "eco2-bench: $(ECO2_DESIGN) lists no RTL files"; exit 1; }
	@mkdir -p $(ECO2_LOGS)
	@echo "eco2-bench: logs in $(ECO2_LOGS)"
	@failed=0; \
	for test in $(ECO2_TESTS); do \
	  log=$(ECO2_LOGS)/bench_$$test.log; \
	  plusargs=$$($(call eco2_plusargs,$$test)) || { echo "eco2-bench: $$test is not a bench run of $(ECO2_DESIGN)"; exit 1; }; \
	  $(call eco2_sim,$(ECO2_SRC)/rtl,$$plusargs,$$log); status=$$?; \
	  if $(call eco2_passed,$$status,$$log); then \
	    echo "eco2-bench: $$test PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "eco2-bench: $$test FAIL, exit $$status: $$(grep -m 1 'BENCH FAIL\|rror' $$log)"; \
	  fi; \
	done; \
	echo "eco2-bench: $$(($(words $(ECO2_TESTS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The csr run's response steps alone (+test=csr_responses) must fail on
# each, with a BENCH FAIL line that matches its pattern: release 1.3's RTL (always OKAY, ID 0x464C0101), a LINE_STATUS
# write answered OKAY, and a read code that follows the address pins
# instead of holding
ECO2_BAD_INPUTS := release_1_3:$(ECO_SRC)/rtl:response \
                   line_status_okay:$(ECO2_BAD)/line_status_okay:write.response.OKAY \
                   read_code_follows:$(ECO2_BAD)/read_code_follows:csr_rresp.between.responses

# $(call eco2_mutant,NAME,FILE,SED) copies the patched RTL with one edit
define eco2_mutant
	@rm -rf $(ECO2_BAD)/$(1) && mkdir -p $(ECO2_BAD)/$(1)
	@cp $(ECO2_SRC)/rtl/*.sv $(ECO2_BAD)/$(1)/
	@sed -i -e '$(3)' $(ECO2_BAD)/$(1)/$(2)
	@! cmp -s $(ECO2_SRC)/rtl/$(2) $(ECO2_BAD)/$(1)/$(2) \
	  || { echo "eco2-bench-bad: the edit of $(1) changed nothing in $(2)"; exit 1; }
endef

eco2-bench-bad: eco2-src $(CELL_MODELS)
	@test -n "$(ECO2_RTL_NAMES)" || { echo "eco2-bench-bad: $(ECO2_DESIGN) lists no RTL files"; exit 1; }
	$(call eco2_mutant,line_status_okay,csr_regs.sv,s/write_address\[4:2\] != REG_LINE_STATUS/write_address[4:2] <= REG_LINE_STATUS/)
	$(call eco2_mutant,read_code_follows,csr_axi.sv,s/end else if (read_accept) begin/end else begin/)
	@mkdir -p $(ECO2_LOGS)
	@line=$$($(call eco2_plusargs,csr)) \
	  || { echo "eco2-bench-bad: csr is not a bench run of $(ECO2_DESIGN)"; exit 1; }; \
	plusargs=$$(echo "$$line" | sed 's/^+test=csr /+test=csr_responses /'); \
	missed=0; \
	for bad in $(ECO2_BAD_INPUTS); do \
	  name=$${bad%%:*}; rest=$${bad#*:}; folder=$${rest%%:*}; pattern=$${rest#*:}; \
	  log=$(ECO2_LOGS)/bad_$$name.log; \
	  $(call eco2_sim,$$folder,$$plusargs,$$log); status=$$?; \
	  if $(call eco2_passed,$$status,$$log); then \
	    missed=$$((missed + 1)); echo "eco2-bench-bad: $$name passed the bench"; \
	  elif grep -q "^BENCH FAIL.*$$pattern" $$log; then \
	    echo "eco2-bench-bad: $$name caught: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else \
	    missed=$$((missed + 1)); \
	    echo "eco2-bench-bad: $$name failed, but not on its fault: $$(grep -m 1 'BENCH FAIL\|rror' $$log)"; \
	  fi; \
	done; \
	[ $$missed -eq 0 ] || { echo "eco2-bench-bad: $$missed bad inputs not caught, logs in $(ECO2_LOGS)"; exit 1; }; \
	echo "eco2-bench-bad: every bad input was caught"
