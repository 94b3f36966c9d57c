# ============================================================================
# eco_layout.mk    release 1.1's cell change of release 1.0's layout
# ============================================================================

# Not part of the build or CI: the main line's release 1.4.1 is a new layout
# and needs no change of an earlier one. These rules, with signoff-1.1, ran
# from eco/eco.mk and the Makefile up to the commit that the README names,
# and run there.

ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

.PHONY: eco1-plan eco1-layout eco1-gds eco1-views eco1 signoff-1.1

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

# Release 1.1's sign-off: release 1.0's layout is rebuilt and changed by the
# ECO, then the command's every check runs on the ECO's configuration, then
# the project's own target scripts on that layout.
signoff-1.1: eco1
	@$(SIGNOFF) run $(ECO_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_eco1; \
	  status=$$?; $(MAKE) check-targets-eco1 || exit 1; exit $$status

.PHONY: ci-eco1-flow eco1-picture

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

