# ============================================================================
# eco.mk    release 1.1 ECO: patched sources, synthesis, layout change, views
# ============================================================================

ECO_BUILD   ?= build/eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_WORK    := $(ECO_BUILD)/eco
ECO_FINAL   := $(ECO_BUILD)/final/$(TOP)
ECO_VIEWS   := $(ECO_BUILD)/views
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_DESIGN  := eco/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_CFG     := signoff/fayette_lin_eco1.toml

ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_COPIED  := rtl tb model tests

# Release 1.0's final layout, the start of the change
ECO_START   := $(FINAL)

.PHONY: eco1-src eco1-cases eco1-synth eco1-equiv eco1-plan eco1-layout eco1-gds eco1-views eco1
.PHONY: eco1-start-check eco1-bench signoff-1.0

# A sub-make in the ECO's folder (synthesis, target scripts) takes release
# 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 1.0's sources are copied and patched in the build folder only
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

$(ECO_STAMPS)/src.md5: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.md5
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	done
	@python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/gen_cases.log 2>&1 \
	  || { tail -n 20 $(ECO_SRC)/gen_cases.log; exit 1; }
	@touch $@
	@echo "eco1-src: release 1.0 sources patched in $(ECO_SRC)"

eco1-src: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with release 1.0's script and settings
# ----------------------------------------------------------------------------

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

eco1-equiv: eco1-synth
	@$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIV_NETLIST=$(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Release 1.0's database, checked against the release record
# ----------------------------------------------------------------------------

eco1-start-check: final
	@sha256sum -c eco/release-1.0.sha256 \
	  || { echo "eco1-start-check: the rebuilt release 1.0 layout differs from full-06's"; exit 1; }

# ----------------------------------------------------------------------------
# Change plan and layout change
# ----------------------------------------------------------------------------

ECO_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

ECO_PLAN_INPUTS := $(ECO_START).v $(ECO_NETLIST) $(ECO_START).def $(BUILD)/scan_chains.txt eco/cone_copy.py

$(ECO_STAMPS)/plan.md5: eco1-synth eco1-start-check FORCE
	$(call stamp,$(ECO_PLAN_INPUTS))

$(ECO_WORK)/edits.tcl $(ECO_WORK)/summary.json $(ECO_WORK)/scan_chains.txt &: $(ECO_STAMPS)/plan.md5
	@mkdir -p $(ECO_WORK)
	@python3 eco/cone_copy.py --old $(ECO_START).v --new $(ECO_NETLIST) --def $(ECO_START).def \
	  --lef $(ECO_LEFS) --lib $(SYNTH_LIBS) --chains $(BUILD)/scan_chains.txt --out $(ECO_WORK)

eco1-plan: $(ECO_WORK)/edits.tcl

ECO_LAYOUT_INPUTS := $(ECO_START).odb $(ECO_WORK)/edits.tcl $(SDC_FILES) $(LATE_COMMON) eco/eco.tcl

$(ECO_STAMPS)/layout.md5: $(ECO_WORK)/edits.tcl FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(SDC) $(PNR))

$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef &: $(ECO_STAMPS)/layout.md5
	@mkdir -p $(ECO_LOGS)
	@echo "eco1-layout: log in $(ECO_LOGS)/eco1.log"
	@RESULTS=$(ECO_BUILD) SDC=$(SDC) ECO_START=$(ECO_START).odb ECO_EDITS=$(ECO_WORK)/edits.tcl \
	  $(PNR) -exit -no_splash eco/eco.tcl > $(ECO_LOGS)/eco1.log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/eco1.log; exit 1; }
	@cp $(ECO_WORK)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt

eco1-layout: $(ECO_FINAL).odb

# The frozen table's except list must be the one this ECO makes
.PHONY: eco1-except-check
eco1-except-check: eco1-layout
	@python3 eco/frozen_except.py --check --removed $(ECO_BUILD)/reports/eco_removed.txt \
	  --summary $(ECO_WORK)/summary.json --toml $(ECO_CFG)

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds.py
	@echo "eco1-gds: log in $(ECO_LOGS)/gds.log"
	@$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --allow-empty '$(GDS_EMPTY)' --out $@ \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }

eco1-gds: $(ECO_FINAL).gds

# ----------------------------------------------------------------------------
# Views of the changed layout, as for release 1.0
# ----------------------------------------------------------------------------

ECO_VIEW_SDC := $(ECO_VIEWS)/constraints/$(notdir $(SDC))

define run_eco_view
	@mkdir -p $(ECO_LOGS) $(ECO_VIEWS)
	@echo "eco1 $(2): log in $(ECO_LOGS)/$(2).log"
	@RESULTS=$(ECO_BUILD) SDC=$(SDC) $(1) \
	  $(PNR) -exit -no_splash flow/views.tcl > $(ECO_LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }
endef

$(ECO_VIEW_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	@for file in $(SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(ECO_VIEWS)/$(TOP).lef: $(ECO_FINAL).odb
	$(call run_eco_view,VIEW=lef,view_lef)

$(ECO_VIEWS)/$(TOP)_ss.lib: $(ECO_FINAL).odb $(ECO_FINAL).spef $(ECO_VIEW_SDC)
	$(call run_eco_view,VIEW=lib VIEW_SCENE=ss VIEW_SDC=$(ECO_VIEW_SDC),view_lib_ss)

$(ECO_VIEWS)/$(TOP)_ff.lib: $(ECO_FINAL).odb $(ECO_FINAL).spef $(ECO_VIEW_SDC)
	$(call run_eco_view,VIEW=lib VIEW_SCENE=ff VIEW_SDC=$(ECO_VIEW_SDC),view_lib_ff)

$(ECO_VIEWS)/$(TOP)_func.sdc: $(ECO_FINAL).odb
	$(call run_eco_view,VIEW=sdc VIEW_MODE=func SDC=$(FUNC_SDC),view_sdc_func)

$(ECO_VIEWS)/$(TOP)_shift.sdc: $(ECO_FINAL).odb
	$(call run_eco_view,VIEW=sdc VIEW_MODE=shift SDC=$(SHIFT_SDC),view_sdc_shift)

$(ECO_VIEWS)/$(TOP).v: $(ECO_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(TOP)_ss.spef $(ECO_VIEWS)/$(TOP)_ff.spef: $(ECO_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

eco1-views: $(ECO_FINAL).gds $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP)_ss.lib $(ECO_VIEWS)/$(TOP)_ff.lib \
            $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP)_ss.spef $(ECO_VIEWS)/$(TOP)_ff.spef \
            $(ECO_VIEWS)/$(TOP)_func.sdc $(ECO_VIEWS)/$(TOP)_shift.sdc

eco1: eco1-views

# ----------------------------------------------------------------------------
# Target scripts on the changed layout
# ----------------------------------------------------------------------------

.PHONY: check-targets-eco1

check-targets-eco1: eco1-layout
	@$(MAKE) --no-print-directory check-targets BUILD=$(ECO_BUILD) NETLIST=$(ECO_NETLIST) \
	  TARGETS=$(ECO_BUILD)/targets BENCH_ROOT=$(abspath $(ECO_SRC))

endif

# ----------------------------------------------------------------------------
# Continuous integration of the ECO
# ----------------------------------------------------------------------------

ECO_CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci-eco1 ci-eco1-model ci-eco1-function ci-eco1-flow

ci-eco1: ci-eco1-model eco1-unit ci-eco1-function ci-eco1-flow

ci-eco1-model: eco1-src
	@python3 $(ECO_SRC)/model/test_model.py

ci-eco1-function: eco1-src
	$(SIGNOFF) run $(ECO_CFG) --only $(ECO_CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/eco1_function

# The changed layout, its except list and slack, and its netlist proved
# equal to the patched RTL
ci-eco1-flow: eco1-except-check
	@python3 scripts/check_slack.py final $(ECO_BUILD)/reports/final_timing.rpt tb/pending
	@$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) EQUIV_NETLIST=$(ECO_FINAL).v

# ----------------------------------------------------------------------------
# Picture of the changed layout
# ----------------------------------------------------------------------------

.PHONY: eco1-picture

eco1-picture: eco1-layout
	@$(PYTHON_EXE) eco/picture.py --def $(ECO_FINAL).def --lef $(LAYOUT_LEFS) \
	  --added $(ECO_BUILD)/reports/eco_added.txt --out $(ECO_FINAL).png > $(ECO_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/picture.log; exit 1; }
	@echo "eco1-picture: $(ECO_FINAL).png"

# ----------------------------------------------------------------------------
# Status counters alone, to their saturation
# ----------------------------------------------------------------------------

.PHONY: eco1-unit

eco1-unit: eco1-src
	@mkdir -p $(ECO_LOGS)
	@$(SIM) $(SIM_RTL_FLAGS) $(ECO_SRC)/rtl/status_counters.sv $(ECO_SRC)/tests/status_counters_tb.sv \
	  $(SIM_TOP_FLAG) status_counters_tb > $(ECO_LOGS)/status_counters_tb.log 2>&1; status=$$?; \
	  grep "^status_counters_tb:" $(ECO_LOGS)/status_counters_tb.log; \
	  [ $$status -eq 0 ] && grep -q "^status_counters_tb: PASS" $(ECO_LOGS)/status_counters_tb.log \
	  || { tail -n 5 $(ECO_LOGS)/status_counters_tb.log; echo "eco1-unit: failed"; exit 1; }
