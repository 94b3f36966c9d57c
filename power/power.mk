# ============================================================================
# power.mk    release 1.5: power recovery of release 1.4
# ============================================================================

POWER_BUILD   ?= build/power
POWER_SRC     := $(POWER_BUILD)/src
POWER_STAMPS  := $(POWER_BUILD)/stamps
POWER_LOGS    := $(POWER_BUILD)/logs
POWER_DESIGN  := power/design.json
POWER_PATCHES := power/rtl.patch

.PHONY: power-src

# A sub-make in the release's folder takes release 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(POWER_BUILD)))

# ----------------------------------------------------------------------------
# Patched sources: release 1.4's patched copy with the power patch
# ----------------------------------------------------------------------------

$(POWER_STAMPS)/src.md5: $(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES) FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES))

$(POWER_SRC)/patched: $(POWER_STAMPS)/src.md5 $(ECO2_SRC)/patched
	@rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	@cp -r $(addprefix $(ECO2_SRC)/,$(ECO_COPIED)) $(POWER_SRC)/
	@for patch in $(POWER_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -s -p1 -d $(POWER_SRC) < $$patch || { echo "power-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "power-src: release 1.4 sources with the power patch in $(POWER_SRC)"

power-src: $(POWER_SRC)/patched

# ----------------------------------------------------------------------------
# Release 1.5's database, checked against its record
# ----------------------------------------------------------------------------

.PHONY: power-fingerprint-check

# The sums are those of release 1.5's record layout (pw-11)
power-fingerprint-check: power-synth power-final
	@sha256sum -c power/release-1.5.sha256 \
	  || { echo "power-fingerprint-check: the rebuilt release 1.5 layout differs from pw-11's"; exit 1; }

# ----------------------------------------------------------------------------
# Implementation: the one flow with release 1.5's settings
# ----------------------------------------------------------------------------

POWER_NETLIST  := $(POWER_BUILD)/synth/$(TOP).v
POWER_FINAL    := $(POWER_BUILD)/final/$(TOP)
POWER_THREADS  ?= 8
POWER_SETTINGS := grade/settings.tcl base/settings.tcl power/settings.tcl

POWER_VARS = BUILD=$(POWER_BUILD) DESIGN_JSON=$(POWER_DESIGN) FUNC_SDC=$(BASE_SDC) \
             RELEASE_SETTINGS="$(POWER_SETTINGS)" RELEASE_FILES=$(BASE_KIT) FLOORPLAN_EXTRA=grade/slot_pins.tcl \
             SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
             PNR_THREADS=$(POWER_THREADS) RECOVER=1

POWER_STEPS := synth floorplan place cts grt route eco recover final views picture

.PHONY: $(addprefix power-,$(POWER_STEPS))

$(addprefix power-,$(POWER_STEPS)): power-src
	@$(MAKE) --no-print-directory $(patsubst power-%,%,$@) $(POWER_VARS)

# ----------------------------------------------------------------------------
# Sign-off and target scripts
# ----------------------------------------------------------------------------

POWER_CFG := signoff/fayette_lin_power.toml

.PHONY: signoff-1.5 check-targets-power power-classes-1.5

# Releases 1.0, 1.2 and 1.3 are rebuilt and checked by fingerprint first;
# release 1.3's layout, whose pins release 1.4 kept, is the start of the
# frozen check
signoff-1.5: power-synth power-views fingerprints-1.5
	@$(SIGNOFF) run $(POWER_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_power; \
	  status=$$?; $(MAKE) check-targets-power || exit 1; exit $$status

POWER_TARGET_VARS = BUILD=$(POWER_BUILD) NETLIST=$(POWER_FINAL).v SDC=$(BASE_SDC) FUNC_SDC=$(BASE_SDC) \
                    TARGETS=$(POWER_BUILD)/targets

# The release 1.2 targets at 1.6 GHz, the spares' reach, the power classes
# of release 1.5's layout and its standard-cell leakage
check-targets-power: power-src
	@$(MAKE) --no-print-directory check-targets $(POWER_TARGET_VARS) BENCH_ROOT=$(abspath $(POWER_SRC)) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625 POWER_IDLE_LIMIT=0.10
	@$(MAKE) --no-print-directory power-reach
	@$(MAKE) --no-print-directory power-classes-1.5
	@$(MAKE) --no-print-directory power-leakage
	@$(MAKE) --no-print-directory power-check-floorplan

# The floorplan and scan check on release 1.5's floorplan and placed layout,
# held to its own start
.PHONY: power-check-floorplan

power-check-floorplan: power-src
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-bad $(POWER_VARS) CHECK_SETTINGS=power/start.tcl

# Sign-off's leakage figure holds the SRAMs' own 1.547 mW, so the goal on
# the standard cells is held here, from the classes at TT
POWER_LEAKAGE_MAX := 0.10

.PHONY: power-leakage power-leakage-bad

power-leakage:
	@python3 power/check_leakage.py $(POWER_BUILD)/targets/power_classes/leakage_vt.csv $(POWER_LEAKAGE_MAX)

# Release 1.4's table (0.131 mW in standard cells) must fail the goal
power-leakage-bad:
	@python3 power/check_leakage.py $(POWER_ANALYSIS_14)/leakage_vt.csv $(POWER_LEAKAGE_MAX) > /dev/null; \
	  if [ $$? -eq 0 ]; then echo "$@: release 1.4's leakage passed the goal"; exit 1; fi
	@echo "$@: release 1.4's leakage was caught"

POWER_ANALYSIS_15 := power/analysis/release-1.5

power-classes-1.5:
	@$(MAKE) --no-print-directory power-classes $(POWER_TARGET_VARS) POWER_CLASSES_OUT=$(POWER_BUILD)/targets/power_classes
	@mkdir -p $(POWER_ANALYSIS_15)
	@cp $(addprefix $(POWER_BUILD)/targets/power_classes/,$(POWER_TABLES)) $(POWER_ANALYSIS_15)/
	@python3 power/class_table.py 1.4=$(POWER_ANALYSIS_14) 1.5=$(POWER_ANALYSIS_15) > $(POWER_ANALYSIS_15)/tables.rst
	@echo "power-classes-1.5: tables in $(POWER_ANALYSIS_15)"

# ----------------------------------------------------------------------------
# Flow's setup slack against sign-off's
# ----------------------------------------------------------------------------

# The flow's timing of the final layout, by endpoint, beside a sign-off run's
# facts of the functional mode at SS
POWER_GAP_SIGNOFF ?= build/signoff/fayette_lin_power
POWER_GAP_OUT     := $(POWER_BUILD)/reports/endpoint_gap

.PHONY: power-endpoint-gap

power-endpoint-gap:
	$(call need,$(POWER_FINAL).odb $(POWER_FINAL).spef $(POWER_GAP_SIGNOFF)/timing/func/SS/sta.tsv)
	@mkdir -p $(POWER_GAP_OUT)
	@RESULTS=$(POWER_BUILD) SLACK_DB=$(POWER_FINAL).odb SLACK_SDC=$(BASE_SDC) SLACK_SPEF=$(POWER_FINAL).spef \
	  SLACK_OUT=$(POWER_GAP_OUT)/flow_slacks.tsv TARGET_THREADS=$(TARGET_THREADS) \
	  $(PNR) -exit -no_splash scripts/endpoint_slacks.tcl > $(POWER_GAP_OUT)/endpoint_slacks.log 2>&1 \
	  || { tail -n 20 $(POWER_GAP_OUT)/endpoint_slacks.log; exit 1; }
	@python3 power/endpoint_gap.py $(POWER_GAP_OUT)/flow_slacks.tsv $(POWER_GAP_SIGNOFF)/timing/func/SS/sta.tsv \
	  > $(POWER_GAP_OUT)/endpoint_gap.txt; status=$$?; cat $(POWER_GAP_OUT)/endpoint_gap.txt; exit $$status

# ----------------------------------------------------------------------------
# Integration datasheet tables of release 1.5
# ----------------------------------------------------------------------------

.PHONY: power-model-vs-flat power-integration-tables

power-model-vs-flat:
	@$(MAKE) --no-print-directory model-vs-flat $(POWER_TARGET_VARS)

power-integration-tables:
	@$(MAKE) --no-print-directory integration-tables $(POWER_TARGET_VARS) \
	  SIGNOFF_RESULTS=build/signoff/fayette_lin_power INTEGRATION_OUT=doc/integration_tables_power.rst

# ----------------------------------------------------------------------------
# Pictures and hand-off files
# ----------------------------------------------------------------------------

.PHONY: power-gates-picture power-docs

POWER_PICTURE = $(PYTHON_EXE) power/picture.py --def $(POWER_FINAL).def --lef $(SPARE_LEFS)

power-gates-picture:
	$(call need,$(POWER_FINAL).def)
	@mkdir -p $(POWER_LOGS)
	@$(POWER_PICTURE) --out $(POWER_FINAL)_gates.png > $(POWER_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(POWER_LOGS)/picture.log; exit 1; }
	@$(POWER_PICTURE) --out $(POWER_FINAL)_gates_west.png --window 0,0,100,40 >> $(POWER_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(POWER_LOGS)/picture.log; exit 1; }
	@tail -n 2 $(POWER_LOGS)/picture.log

# Generated from the final layout: the pictures and the spare list
power-docs: power-gates-picture power-spare-list
	@cp $(POWER_FINAL)_gates.png doc/images/fayette_lin_power.png
	@cp $(POWER_FINAL)_gates_west.png doc/images/fayette_lin_power_west.png

# ----------------------------------------------------------------------------
# Continuous integration of release 1.5
# ----------------------------------------------------------------------------

.PHONY: ci-power

# The bench on the patched RTL, the lockstep against release 1.4 with its
# bad case, and the bad cases of the leakage check and the enable drops
ci-power: power-src
	@$(MAKE) --no-print-directory power-bench
	@$(MAKE) --no-print-directory power-lockstep
	@$(MAKE) --no-print-directory power-lockstep-bad
	@$(MAKE) --no-print-directory power-leakage-bad
	@$(MAKE) --no-print-directory power-enable-drops-bad

# ----------------------------------------------------------------------------
# Spares: reach with the gates' enables on the reset trees
# ----------------------------------------------------------------------------

POWER_SPARE_DEF ?= $(POWER_FINAL).def
POWER_RESET_ENABLES := 'icg=^u_core_reset\.g_levels\.level_q\[1\]\[[0-9]+\]' \
                       'cicg=^u_cfg_reset\.g_levels\.level_q\[0\]'

.PHONY: power-reach power-reach-bad power-spare-list

power-reach:
	$(call need,$(POWER_SPARE_DEF) $(BASE_KIT))
	@mkdir -p $(POWER_BUILD)/reports
	@python3 base/spares.py reach --def $(POWER_SPARE_DEF) $(SPARE_ARGS) --reset-enables $(POWER_RESET_ENABLES) \
	  --out $(POWER_BUILD)/reports/spare_reach.rpt

# Release 1.3's layout, whose spare gates are tied high as in release 1.4,
# must fail the check of the reset enables
power-reach-bad:
	$(call need,$(BASE_FINAL).def $(BASE_KIT))
	@mkdir -p $(POWER_BUILD)/cases
	@python3 base/spares.py reach --def $(BASE_FINAL).def $(SPARE_ARGS) --reset-enables $(POWER_RESET_ENABLES) \
	  --out $(POWER_BUILD)/cases/spare_reach_tied_high.rpt > /dev/null; \
	  if [ $$? -eq 0 ]; then echo "$@: the check passed gates tied high"; exit 1; fi
	@grep -q "not a reset stage's QN" $(POWER_BUILD)/cases/spare_reach_tied_high.rpt \
	  || { echo "$@: the check failed, but not on the gates' enables"; exit 1; }
	@echo "$@: the gates tied high were caught"

power-spare-list:
	$(call need,$(POWER_FINAL).def $(BASE_KIT))
	@python3 base/spares.py list --def $(POWER_FINAL).def $(SPARE_ARGS) --reset-enables $(POWER_RESET_ENABLES) \
	  --out doc/spare_cells_1.5.csv

# Release 1.4's tables (power/analysis/release-1.4), made by power-analysis-1.4
POWER_ANALYSIS_14 := power/analysis/release-1.4
POWER_TABLES      := power_classes.csv flops_by_unit.csv leakage_vt.csv sram_accesses.csv class_counts.csv \
                     free_running_flops.txt

endif

-include power/function.mk
-include power/lockstep.mk
-include power/equiv.mk
-include power/idle.mk
-include power/drops.mk
