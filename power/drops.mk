# ============================================================================
# drops.mk    release 1.5 bench runs with enable terms dropped
# ============================================================================

.PHONY: power-enable-drops power-enable-drops-bad

DROPS_BUILD ?= build/power_drops
DROPS_CASES := power/enable_drops.toml
DROPS_TABLE := power/analysis/release-1.5/enable_drops.csv
DROPS_JOBS  ?= 5

# A subset of cases (DROPS_ONLY="lane_reset side_reset") or a random start
# (DROPS_SEED=1) writes its table in the build folder, so that the committed
# table always holds every case from the bench's own start
DROPS_ONLY ?=
DROPS_SEED ?=
DROPS_START = $(if $(DROPS_SEED),$(call SIM_RANDOM_INIT,$(DROPS_SEED),$(TOP)))
DROPS_RUNS  = $(DROPS_BUILD)$(if $(DROPS_SEED),/seed$(DROPS_SEED))
DROPS_OUT   = $(if $(DROPS_ONLY)$(DROPS_SEED),$(DROPS_RUNS)/enable_drops.csv,$(DROPS_TABLE))

DROPS_RUN = python3 power/enable_drops.py --design $(POWER_DESIGN) --src $(POWER_SRC) --base $(ECO2_SRC)/rtl \
            --jobs $(DROPS_JOBS) --patch $(POWER_PATCHES) \
            --sim "$(SIM) $(SIM_RTL_FLAGS) $(DROPS_START)" --models "$(POWER_BENCH_MODELS)" \
            --cells "$(SIM_LIBRARY_FLAG) $(CELL_MODELS)" --top "$(SIM_TOP_FLAG) $(POWER_BENCH_TOP)"

power-enable-drops power-enable-drops-bad: SIM_THREADS := 1

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The unmodified copy runs first and must pass every run, then each case
power-enable-drops: power-src $(CELL_MODELS)
	@$(DROPS_RUN) --cases $(DROPS_CASES) --build $(DROPS_RUNS) --out $(DROPS_OUT) \
	  --target "$@$(if $(DROPS_SEED), DROPS_SEED=$(DROPS_SEED))" $(if $(DROPS_ONLY),--only "$(DROPS_ONLY)")

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The u_fifo_gate case of the first form of the patch, whose gate the final
# form no longer has, must stop the script before any run
DROPS_STALE := $(DROPS_BUILD)/bad/stale.toml

power-enable-drops-bad: power-src
	@mkdir -p $(dir $(DROPS_STALE))
	@printf '%s\n' '[[case]]' 'gate = "u_output_fifo.u_fifo_gate"' 'file = "output_fifo.sv"' \
	  'line = "assign fifo_enable"' 'terms = ["out_return"]' > $(DROPS_STALE)
	@$(DROPS_RUN) --cases $(DROPS_CASES) --cases $(DROPS_STALE) --build $(DROPS_BUILD)/bad --prepare-only \
	  > $(DROPS_BUILD)/bad/stale.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "$@: the stale case passed"; exit 1; fi
	@grep -q "case fifo_out_return: the edit does not apply" $(DROPS_BUILD)/bad/stale.log \
	  || { echo "$@: the script failed, but not on the stale case"; cat $(DROPS_BUILD)/bad/stale.log; exit 1; }
	@echo "$@: the stale case was caught: $$(grep -o 'the edit does not apply.*' $(DROPS_BUILD)/bad/stale.log)"
