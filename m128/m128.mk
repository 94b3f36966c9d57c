# ============================================================================
# m128.mk    release 1.6: the map buffer in six fakeram_256x128, 2:1 outline
# ============================================================================

M128_BUILD    ?= build/m128
M128_SRC      := $(M128_BUILD)/src
M128_STAMPS   := $(M128_BUILD)/stamps
M128_LOGS     := $(M128_BUILD)/logs
M128_DESIGN   := m128/design.json
M128_PATCHES  := m128/rtl.patch
M128_MACRO    := fakeram_256x128
M128_MODEL    := m128/fakeram_256x128.sv
M128_KIT      := m128/spare_kit.tcl

.PHONY: m128-src

# A sub-make in the release's folder takes release 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(M128_BUILD)))

# ----------------------------------------------------------------------------
# Patched sources: release 1.5's patched copy with the derivative's patch
# ----------------------------------------------------------------------------

$(M128_STAMPS)/src.md5: $(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES) $(M128_PATCHES) FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES) $(M128_PATCHES))

$(M128_SRC)/patched: $(M128_STAMPS)/src.md5 $(POWER_SRC)/patched
	@rm -rf $(M128_SRC) && mkdir -p $(M128_SRC)
	@cp -r $(addprefix $(POWER_SRC)/,$(ECO_COPIED)) $(M128_SRC)/
	@for patch in $(M128_PATCHES); do \
	  patch -s -p1 -d $(M128_SRC) < $$patch || { echo "m128-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "m128-src: release 1.5 sources with the derivative's patch in $(M128_SRC)"

m128-src: $(M128_SRC)/patched

# ----------------------------------------------------------------------------
# Implementation: the one flow with release 1.6's settings
# ----------------------------------------------------------------------------

M128_NETLIST  := $(M128_BUILD)/synth/$(TOP).v
M128_FINAL    := $(M128_BUILD)/final/$(TOP)
M128_THREADS  ?= 8
M128_SETTINGS := grade/settings.tcl base/settings.tcl power/settings.tcl m128/settings.tcl

M128_VARS = BUILD=$(M128_BUILD) DESIGN_JSON=$(M128_DESIGN) FUNC_SDC=$(BASE_SDC) \
            RELEASE_SETTINGS="$(M128_SETTINGS)" RELEASE_FILES=$(M128_KIT) \
            SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
            PNR_THREADS=$(M128_THREADS) RECOVER=1 SRAM_MASTER=$(M128_MACRO) SRAM_MODEL=$(M128_MODEL)

M128_STEPS := synth floorplan place cts grt route eco recover final views picture check-floorplan check-floorplan-bad

.PHONY: $(addprefix m128-,$(M128_STEPS))

$(addprefix m128-,$(M128_STEPS)): m128-src
	@$(MAKE) --no-print-directory $(patsubst m128-%,%,$@) $(M128_VARS)


# ----------------------------------------------------------------------------
# Release 1.6's database, checked against its record
# ----------------------------------------------------------------------------

.PHONY: m128-fingerprint-check

m128-fingerprint-check: m128-synth m128-final
	@sha256sum -c m128/release-1.6.sha256 \
	  || { echo "m128-fingerprint-check: the rebuilt release 1.6 layout differs from its record"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off and target scripts
# ----------------------------------------------------------------------------

M128_CFG := signoff/fayette_lin_m128.toml

.PHONY: signoff-1.6 check-targets-m128

# Releases 1.0, 1.2, 1.3 and 1.5 are rebuilt and checked by fingerprint first
signoff-1.6: m128-synth m128-views fingerprints-1.6
	@$(SIGNOFF) run $(M128_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_m128; \
	  status=$$?; $(MAKE) check-targets-m128 || exit 1; exit $$status

M128_TARGET_VARS = BUILD=$(M128_BUILD) NETLIST=$(M128_FINAL).v SDC=$(BASE_SDC) FUNC_SDC=$(BASE_SDC) \
                   TARGETS=$(M128_BUILD)/targets SRAM_MASTER=$(M128_MACRO) SRAM_MODEL=$(abspath $(M128_MODEL)) \
                   RELEASE_SETTINGS="$(M128_SETTINGS)"

# The release 1.2 targets at 1.6 GHz, the floorplan check, the spares'
# reach, and the power classes of the layout with its standard-cell power
# and leakage
check-targets-m128: m128-src
	@$(MAKE) --no-print-directory check-targets $(M128_TARGET_VARS) BENCH_ROOT=$(abspath $(M128_SRC)) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625 POWER_IDLE_LIMIT=0.10
	@$(MAKE) --no-print-directory m128-check-floorplan
	@$(MAKE) --no-print-directory m128-reach
	@$(MAKE) --no-print-directory m128-classes
	@$(MAKE) --no-print-directory m128-cell-power
	@$(MAKE) --no-print-directory m128-leakage

# ----------------------------------------------------------------------------
# Power by class, full-load cell power and leakage
# ----------------------------------------------------------------------------

M128_ANALYSIS      := m128/analysis/release-1.6
M128_CLASSES       := $(M128_BUILD)/targets/power_classes
M128_CELL_POWER_MAX := 46.26
M128_LEAKAGE_MAX   := 0.10

.PHONY: m128-classes m128-cell-power m128-cell-power-bad m128-leakage

m128-classes:
	@$(MAKE) --no-print-directory power-classes $(M128_TARGET_VARS) POWER_CLASSES_OUT=$(M128_CLASSES)
	@mkdir -p $(M128_ANALYSIS)
	@cp $(addprefix $(M128_CLASSES)/,$(POWER_TABLES)) $(M128_ANALYSIS)/
	@python3 power/class_table.py 1.5=$(POWER_ANALYSIS_15) 1.6=$(M128_ANALYSIS) > $(M128_ANALYSIS)/tables.rst
	@echo "m128-classes: tables in $(M128_ANALYSIS)"

# Release 1.5's standard cells at full load (46.26 mW, tg-18) are the most
m128-cell-power:
	@python3 m128/check_cell_power.py $(M128_CLASSES)/power_classes.csv $(M128_CELL_POWER_MAX)

# Release 1.4's table (48.01 mW in standard cells) must fail it
m128-cell-power-bad:
	@python3 m128/check_cell_power.py $(POWER_ANALYSIS_14)/power_classes.csv $(M128_CELL_POWER_MAX) > /dev/null; \
	  if [ $$? -eq 0 ]; then echo "$@: release 1.4's cell power passed the goal"; exit 1; fi
	@echo "$@: release 1.4's cell power was caught"

m128-leakage:
	@python3 power/check_leakage.py $(M128_CLASSES)/leakage_vt.csv $(M128_LEAKAGE_MAX)

# ----------------------------------------------------------------------------
# Spares: reach, its bad case and the hand-off list
# ----------------------------------------------------------------------------

M128_SPARE_ARGS = --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                        $(PLATFORM_DIR)/lef/$(M128_MACRO).lef --kit $(M128_KIT)
M128_SPARE_DEF  ?= $(M128_FINAL).def
M128_SPARE_CASE  = $(M128_BUILD)/cases/spares_removed

.PHONY: m128-reach m128-reach-bad m128-spare-list

m128-reach:
	$(call need,$(M128_SPARE_DEF) $(M128_KIT))
	@mkdir -p $(M128_BUILD)/reports
	@python3 base/spares.py reach --def $(M128_SPARE_DEF) $(M128_SPARE_ARGS) --reset-enables $(POWER_RESET_ENABLES) \
	  --out $(M128_BUILD)/reports/spare_reach.rpt

# The layout with the spares of the centre gap and its channels taken out
# (x 100 to 145 um) must fail on a cell in that range
m128-reach-bad:
	$(call need,$(M128_SPARE_DEF) $(M128_KIT))
	@mkdir -p $(dir $(M128_SPARE_CASE))
	@python3 tests/cases/spares_removed/make_case.py $(M128_SPARE_DEF) $(M128_SPARE_CASE).def --x1 100 --x2 145
	@python3 base/spares.py reach --def $(M128_SPARE_CASE).def $(M128_SPARE_ARGS) --reset-enables $(POWER_RESET_ENABLES) \
	  --out $(M128_SPARE_CASE).rpt > /dev/null; \
	  if [ $$? -eq 0 ]; then echo "$@: the check passed the bad input"; exit 1; fi
	@awk '/^kind /{ table = 1; next } /^$$/{ table = 0 } \
	   table && $$7 == "FAIL" && $$5 + 0 >= 100 && $$5 + 0 <= 145 { found = 1 } END { exit !found }' $(M128_SPARE_CASE).rpt \
	  || { echo "$@: the check failed, but names no worst cell between x = 100 and 145 um"; exit 1; }
	@echo "$@: the removed spares were caught"

m128-spare-list:
	$(call need,$(M128_FINAL).def $(M128_KIT))
	@python3 base/spares.py list --def $(M128_FINAL).def $(M128_SPARE_ARGS) --reset-enables $(POWER_RESET_ENABLES) \
	  --out doc/spare_cells_1.6.csv

# ----------------------------------------------------------------------------
# Integration datasheet tables, picture and spare list
# ----------------------------------------------------------------------------

.PHONY: m128-model-vs-flat m128-integration-tables m128-lanes-picture m128-docs

m128-model-vs-flat:
	@$(MAKE) --no-print-directory model-vs-flat $(M128_TARGET_VARS)

M128_SIGNOFF_RESULTS ?= build/signoff/fayette_lin_m128

m128-integration-tables:
	@$(MAKE) --no-print-directory integration-tables $(M128_TARGET_VARS) \
	  SIGNOFF_RESULTS=$(M128_SIGNOFF_RESULTS) INTEGRATION_OUT=doc/integration_tables_m128.rst

m128-lanes-picture:
	$(call need,$(M128_FINAL).def)
	@mkdir -p $(M128_LOGS)
	@$(PYTHON_EXE) m128/picture.py --def $(M128_FINAL).def \
	  --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(M128_MACRO).lef \
	  --out $(M128_FINAL)_lanes.png > $(M128_LOGS)/picture_lanes.log 2>&1 || { tail -n 20 $(M128_LOGS)/picture_lanes.log; exit 1; }
	@tail -n 1 $(M128_LOGS)/picture_lanes.log

# Generated from the final layout: the picture and the spare list
m128-docs: m128-lanes-picture m128-spare-list
	@cp $(M128_FINAL)_lanes.png doc/images/fayette_lin_m128.png

# ----------------------------------------------------------------------------
# SRAM read nets of the final layout
# ----------------------------------------------------------------------------

.PHONY: m128-read-nets

m128-read-nets:
	$(call need,$(M128_FINAL).odb $(M128_FINAL).spef)
	@mkdir -p $(M128_LOGS)
	@RESULTS=$(M128_BUILD) READ_DB=$(M128_FINAL).odb READ_SDC=$(BASE_SDC) READ_SPEF=$(M128_FINAL).spef \
	  FLOW_SETTINGS="$(M128_SETTINGS)" TARGET_THREADS=$(TARGET_THREADS) \
	  $(PNR) -exit -no_splash m128/read_nets.tcl > $(M128_LOGS)/read_nets.log 2>&1; status=$$?; \
	  sed -n '/^macro /,$$p' $(M128_LOGS)/read_nets.log; exit $$status

# ----------------------------------------------------------------------------
# Cell area by floorplan region
# ----------------------------------------------------------------------------

M128_REGIONS_DEF ?= $(M128_BUILD)/placed.def

.PHONY: m128-regions

m128-regions:
	$(call need,$(M128_REGIONS_DEF))
	@python3 m128/regions.py $(M128_REGIONS_DEF) $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/$(M128_MACRO).lef

# ----------------------------------------------------------------------------
# Flow's slack against sign-off's, by endpoint
# ----------------------------------------------------------------------------

# Setup in the functional mode and in shift at SS, hold in both at FF, each
# beside a sign-off run's facts of the same mode and corner
M128_GAP_SIGNOFF ?= build/signoff/fayette_lin_m128
M128_GAP_OUT     := $(M128_BUILD)/reports/endpoint_gap
# Views: mode, corner, delay, constraints and the window (ps) below which
# the flow's endpoints are read; shift setup has nanoseconds to spare
M128_GAP_VIEWS   := func:SS:max:$(BASE_SDC):80 shift:SS:max:$(SHIFT_SDC):7000 \
                    func:FF:min:$(BASE_SDC):80 shift:FF:min:$(SHIFT_SDC):80

.PHONY: m128-endpoint-gap

m128-endpoint-gap: SHELL := /bin/bash
m128-endpoint-gap:
	$(call need,$(M128_FINAL).odb $(M128_FINAL).spef)
	@mkdir -p $(M128_GAP_OUT)
	@status=0; for view in $(M128_GAP_VIEWS); do \
	  IFS=: read -r mode corner delay sdc window <<< "$$view"; name=$${mode}_$${corner}_$${delay}; \
	  facts=$(M128_GAP_SIGNOFF)/timing/$$mode/$$corner/sta.tsv; \
	  [ -r $$facts ] || { echo "m128-endpoint-gap: no $$facts"; status=1; continue; }; \
	  RESULTS=$(M128_BUILD) SLACK_DB=$(M128_FINAL).odb SLACK_SDC=$$sdc SLACK_SPEF=$(M128_FINAL).spef \
	    SLACK_DELAY=$$delay SLACK_WINDOW=$$window SLACK_OUT=$(M128_GAP_OUT)/flow_$$name.tsv TARGET_THREADS=$(TARGET_THREADS) \
	    FLOW_SETTINGS="$(M128_SETTINGS)" \
	    $(PNR) -exit -no_splash scripts/endpoint_slacks.tcl > $(M128_GAP_OUT)/endpoint_slacks_$$name.log 2>&1 \
	    || { tail -n 5 $(M128_GAP_OUT)/endpoint_slacks_$$name.log; status=1; continue; }; \
	  echo "== $$mode at $$corner, $$( [ $$delay = max ] && echo setup || echo hold )"; \
	  python3 power/endpoint_gap.py $$( [ $$delay = min ] && echo --hold ) $(M128_GAP_OUT)/flow_$$name.tsv $$facts \
	    > $(M128_GAP_OUT)/endpoint_gap_$$name.txt || status=1; \
	  cat $(M128_GAP_OUT)/endpoint_gap_$$name.txt; \
	done; exit $$status

endif
-include m128/function.mk
-include m128/lockstep.mk
