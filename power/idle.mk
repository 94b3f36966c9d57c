# ============================================================================
# idle.mk    release 1.5 idle power with a calibration row armed
# ============================================================================

IDLE_FINAL     := $(POWER_BUILD)/final/$(TOP)
IDLE_TARGETS   := $(POWER_BUILD)/targets
IDLE_WORK      := $(IDLE_TARGETS)/idle_armed
IDLE_MODELS    := $(IDLE_TARGETS)/cells/asap7_cells.v
IDLE_REGISTERS := $(POWER_SRC)/tests/cases/idle/registers.hex
IDLE_TB        := power/idle_armed_tb.sv
IDLE_PERIOD    := +period_ns=0.625
IDLE_THREADS   ?= 2
IDLE_CSV       ?= power/analysis/release-1.5/idle_armed.csv
IDLE_RUN       ?=

IDLE_ALL := power-idle-armed power-idle-armed-rtl power-idle-armed-bad

.PHONY: $(IDLE_ALL)

$(IDLE_ALL): PNR_THREADS := $(IDLE_THREADS)
$(IDLE_ALL): SIM_THREADS := $(IDLE_THREADS)

# $(call idle_sim,FLAGS AND DESIGN FILES,PLUSARGS,LOG)
idle_sim = $(SIM) $(1) $(POWER_BENCH_MODELS) $(IDLE_TB) $(SIM_LIBRARY_FLAG) $(IDLE_MODELS) $(SIM_TOP_FLAG) idle_armed_tb \
           +registers=$(IDLE_REGISTERS) $(IDLE_PERIOD) $(2) > $(3) 2>&1

# The cell models are made by their rule in the release's target folder
idle_models = @$(MAKE) --no-print-directory $(IDLE_MODELS) TARGETS=$(IDLE_TARGETS)

# ----------------------------------------------------------------------------
# Power on the final layout
# ----------------------------------------------------------------------------

# The bench's workload and idle runs and the testbench's armed and empty
# runs on the final netlist, with the power of each at TT
power-idle-armed: power-src
	$(call need,$(IDLE_FINAL).odb $(IDLE_FINAL).v $(IDLE_FINAL).spef)
	$(idle_models)
	@SIM="$(SIM)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" SIM_LIBRARY_FLAG="$(SIM_LIBRARY_FLAG)" \
	  SIM_TOP_FLAG="$(SIM_TOP_FLAG)" CELL_MODELS=$(IDLE_MODELS) PNR="$(PNR)" PNR_THREADS=$(IDLE_THREADS) \
	  TARGET_THREADS=$(IDLE_THREADS) RESULTS=$(POWER_BUILD) \
	  POWER_SDC=$(BASE_SDC) POWER_SPEF=$(IDLE_FINAL).spef BENCH_ROOT=$(abspath $(POWER_SRC)) \
	  POWER_BENCH_ARGS=$(IDLE_PERIOD) IDLE_REGISTERS=$(IDLE_REGISTERS) IDLE_RUN="$(IDLE_RUN)" \
	  power/idle_armed.sh $(IDLE_FINAL).odb $(IDLE_FINAL).v $(IDLE_WORK) $(IDLE_CSV)

# ----------------------------------------------------------------------------
# Testbench on the RTL, and its bad case
# ----------------------------------------------------------------------------

power-idle-armed-rtl: power-src
	$(idle_models)
	@mkdir -p $(IDLE_WORK)
	@$(call idle_sim,$(SIM_RTL_FLAGS) $(addprefix $(POWER_SRC)/rtl/,$(POWER_RTL_NAMES)),+calibration_rows=1,$(IDLE_WORK)/rtl.log); \
	  status=$$?; grep "^FIGURE \|^idle_armed: " $(IDLE_WORK)/rtl.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(IDLE_WORK)/rtl.log)" = "idle_armed: PASS" ]

# No calibration row is loaded, so the armed check must fail
power-idle-armed-bad: power-src
	$(call need,$(IDLE_FINAL).v)
	$(idle_models)
	@mkdir -p $(IDLE_WORK)
	@$(call idle_sim,$(SIM_NETLIST_FLAGS) $(POWER_SRC)/rtl/fayette_lin_pkg.sv $(IDLE_FINAL).v,+calibration_rows=0,$(IDLE_WORK)/no_calibration.log); \
	  echo $$? > $(IDLE_WORK)/no_calibration.status
	@grep "^idle_armed: FAIL" $(IDLE_WORK)/no_calibration.log || true
	$(call expect_failure,power-idle-armed-bad,$$(cat $(IDLE_WORK)/no_calibration.status),"^idle_armed: FAIL. no calibration row armed",$(IDLE_WORK)/no_calibration.log)
