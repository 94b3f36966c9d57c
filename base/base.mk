# ============================================================================
# base.mk    release 1.3, the ECO-ready base of release 1.2 with spare cells
# ============================================================================

BASE_BUILD    ?= build/fayette_lin_base
BASE_DESIGN   := grade/design.json
BASE_SDC      := constraints/fayette_lin_1g6_func.sdc
BASE_CFG      := signoff/fayette_lin_base.toml
BASE_NETLIST  := $(BASE_BUILD)/synth/$(TOP).v
BASE_FINAL    := $(BASE_BUILD)/final/$(TOP)
BASE_THREADS  ?= 8
BASE_SETTINGS := grade/settings.tcl base/settings.tcl
BASE_KIT      := base/spare_kit.tcl

# Release 1.2's synthesis: the same RTL, period, derate and barred cells
BASE_VARS = BUILD=$(BASE_BUILD) DESIGN_JSON=$(BASE_DESIGN) FUNC_SDC=$(BASE_SDC) \
            RELEASE_SETTINGS="$(BASE_SETTINGS)" RELEASE_FILES=$(BASE_KIT) FLOORPLAN_EXTRA=grade/slot_pins.tcl \
            SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
            PNR_THREADS=$(BASE_THREADS)

BASE_STEPS := synth place cts grt route eco final views picture

.PHONY: $(addprefix base-,$(BASE_STEPS)) base-classes

# A sub-make in the base's folder takes release 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(BASE_BUILD)))

# Release 1.1's sources, patched in the build folder, are the base's
$(addprefix base-,$(BASE_STEPS)): eco1-src
	@$(MAKE) --no-print-directory $(patsubst base-%,%,$@) $(BASE_VARS)

# Setup endpoints by path class, as for the grade
BASE_CLASS_DB ?= $(BASE_BUILD)/placed.odb
base-classes:
	@$(MAKE) --no-print-directory grade-classes GRADE_BUILD=$(BASE_BUILD) GRADE_CLASS_DB=$(BASE_CLASS_DB)

# ----------------------------------------------------------------------------
# Sign-off and target scripts
# ----------------------------------------------------------------------------

.PHONY: base-equiv signoff-1.3 check-targets-base

# The final netlist proved equal to release 1.1's RTL by the project's own
# equivalence check, beside sign-off's. It follows the views, so that two
# sub-makes never build in the base's folder at once under make -j.
base-equiv: base-views
	@$(MAKE) --no-print-directory equiv $(BASE_VARS) EQUIV_NETLIST=$(BASE_FINAL).v

# Releases 1.0 and 1.2 are rebuilt and checked by fingerprint first; release
# 1.0's layout is also the start of the frozen check
signoff-1.3: base-views base-equiv fingerprints-1.3
	@$(SIGNOFF) run $(BASE_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_base; \
	  status=$$?; $(MAKE) check-targets-base || exit 1; exit $$status

BASE_TARGET_VARS = BUILD=$(BASE_BUILD) NETLIST=$(BASE_NETLIST) SDC=$(BASE_SDC) FUNC_SDC=$(BASE_SDC) \
                   TARGETS=$(BASE_BUILD)/targets

# ----------------------------------------------------------------------------
# Integration datasheet tables of the base
# ----------------------------------------------------------------------------

.PHONY: base-model-vs-flat base-integration-tables

base-model-vs-flat:
	@$(MAKE) --no-print-directory model-vs-flat $(BASE_TARGET_VARS)

base-integration-tables:
	@$(MAKE) --no-print-directory integration-tables $(BASE_TARGET_VARS) \
	  SIGNOFF_RESULTS=build/signoff/fayette_lin_base INTEGRATION_OUT=doc/integration_tables_base.rst

# The release 1.2 targets at 1.6 GHz, then the spares' reach
check-targets-base: eco1-src
	@$(MAKE) --no-print-directory check-targets $(BASE_TARGET_VARS) BENCH_ROOT=$(abspath $(ECO_SRC)) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625
	@$(MAKE) --no-print-directory base-reach
	@$(MAKE) --no-print-directory base-check-floorplan

# The floorplan and scan check on the base's floorplan and placed layout,
# held to its own start
.PHONY: base-check-floorplan

base-check-floorplan: eco1-src
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-bad $(BASE_VARS) CHECK_SETTINGS=base/start.tcl

endif

include base/spares.mk

# ----------------------------------------------------------------------------
# Continuous integration of the base
# ----------------------------------------------------------------------------

.PHONY: ci-base

# The base placed with its spares, their reach with its bad case, and
# releases 1.0 and 1.2 rebuilt equal to their records
ci-base: base-place fingerprints-1.3
	@$(MAKE) --no-print-directory base-reach-placed
	@$(MAKE) --no-print-directory base-reach-bad SPARE_DEF=$(BASE_BUILD)/placed.def
	@python3 scripts/check_slack.py base_place $(BASE_BUILD)/reports/place_timing.rpt tb/pending

# ----------------------------------------------------------------------------
# Placement picture with the spares marked
# ----------------------------------------------------------------------------

.PHONY: base-picture-spares

base-picture-spares:
	$(call need,$(BASE_FINAL).def)
	@mkdir -p $(BASE_BUILD)/logs
	@awk '/^COMPONENTS/ {on = 1} /^END COMPONENTS/ {on = 0} on && $$1 == "-" && $$2 ~ /^spare_/ {print $$2}' \
	  $(BASE_FINAL).def > $(BASE_BUILD)/spare_cells.txt
	@$(PYTHON_EXE) eco/picture.py --def $(BASE_FINAL).def --lef $(LAYOUT_LEFS) \
	  --added $(BASE_BUILD)/spare_cells.txt --out $(BASE_FINAL)_spares.png > $(BASE_BUILD)/logs/picture_spares.log 2>&1 \
	  || { tail -n 20 $(BASE_BUILD)/logs/picture_spares.log; exit 1; }
	@echo "base-picture-spares: $(BASE_FINAL)_spares.png, $$(wc -l < $(BASE_BUILD)/spare_cells.txt) spares marked"

# ----------------------------------------------------------------------------
# Trial of a metal-only change on a scratch copy
# ----------------------------------------------------------------------------

BASE_TRIAL     := $(BASE_BUILD)/trial
BASE_TRIAL_CFG := signoff/fayette_lin_base_trial.toml

.PHONY: base-trial base-trial-signoff

$(BASE_TRIAL)/$(TOP).def: $(BASE_FINAL).odb base/trial.tcl $(FLOW_COMMON) $(BASE_SETTINGS) $(FLOW_DIR)/stage_common.tcl
	@mkdir -p $(BASE_TRIAL)
	@echo "base-trial: log in $(BASE_TRIAL)/trial.log"
	@RESULTS=$(BASE_BUILD) SDC=$(BASE_SDC) FLOW_SETTINGS="$(BASE_SETTINGS)" TRIAL_START=$(BASE_FINAL).odb \
	  TRIAL_DIR=$(BASE_TRIAL) $(PNR) -exit -no_splash base/trial.tcl > $(BASE_TRIAL)/trial.log 2>&1 \
	  || { tail -n 30 $(BASE_TRIAL)/trial.log; exit 1; }

$(BASE_TRIAL)/$(TOP).gds: $(BASE_TRIAL)/$(TOP).def flow/gds.py
	@$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --allow-empty '$(GDS_EMPTY)' --out $@ \
	  > $(BASE_TRIAL)/gds.log 2>&1 || { tail -n 20 $(BASE_TRIAL)/gds.log; exit 1; }

base-trial: base-final
	@$(MAKE) --no-print-directory $(BASE_TRIAL)/$(TOP).gds

# Frozen with base_layers, routing and timing, in a folder of its own
base-trial-signoff: base-trial
	@$(SIGNOFF) run $(BASE_TRIAL_CFG) -j $(SIGNOFF_JOBS) --only frozen,routing,timing \
	  --out build/signoff/fayette_lin_base_trial
