# ============================================================================
# eco.mk    the one-beat drop put into each routed layout
# ============================================================================

# Rules of a sub-make in a change's folder (BUILD), whose start is the
# routed layout of CHANGE_START. The mended RTL is synthesized there with
# the start's settings, the changed cones are planned from the two netlists
# and copied into the start's database, and a stage of each release's own
# then tunes its threshold voltages, and release 1.5.1's port paths.
ifneq ($(CHANGE_START),)

.PHONY: plan change tune

CHANGE_OLD   := $(CHANGE_START)/final/$(TOP)
CHANGE_PLAN  := $(BUILD)/plan
CHANGE_LEFS  := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
CHANGE_TAG   := eco$(subst .,,$(CHANGE_NAME))_

PLAN_INPUTS   := $(CHANGE_OLD).v $(CHANGE_OLD).def $(CHANGE_START)/scan_chains.txt $(SYNTH_DIR)/$(TOP).v eco/cone_copy.py
CHANGE_INPUTS := $(CHANGE_OLD).odb $(CHANGE_PLAN)/edits.tcl $(SDC_FILES) $(LATE_COMMON) repair/eco.tcl
TUNE_INPUTS   := $(BUILD)/change.odb $(SDC_FILES) $(LATE_COMMON) repair/tune.tcl

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Spares stand in the layout alone, so no netlist change removes them
$(STAMPS)/plan.md5: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(PLAN_INPUTS),$(CHANGE_TAG))

$(CHANGE_PLAN)/edits.tcl $(CHANGE_PLAN)/scan_chains.txt &: $(STAMPS)/plan.md5
	@mkdir -p $(CHANGE_PLAN) $(LOGS)
	@echo "plan: log in $(LOGS)/plan.log"
	@python3 eco/cone_copy.py --old $(CHANGE_OLD).v --new $(SYNTH_DIR)/$(TOP).v --def $(CHANGE_OLD).def \
	  --lef $(CHANGE_LEFS) --lib $(SYNTH_LIBS) --chains $(CHANGE_START)/scan_chains.txt --out $(CHANGE_PLAN) \
	  --prefix $(CHANGE_TAG) --release $(CHANGE_NAME) --layout-only '^spare_' --prove '^u_row_control\.' > $(LOGS)/plan.log 2>&1 \
	  || { tail -n 20 $(LOGS)/plan.log; exit 1; }
	@tail -n 1 $(LOGS)/plan.log

plan: $(CHANGE_PLAN)/edits.tcl

# ----------------------------------------------------------------------------
# Change of the routed database
# ----------------------------------------------------------------------------

$(STAMPS)/change.md5: $(CHANGE_INPUTS) FORCE
	$(call stamp,$(CHANGE_INPUTS),$(SDC) $(PNR))

$(BUILD)/change.odb $(BUILD)/change.def &: $(STAMPS)/change.md5
	@mkdir -p $(LOGS)
	@echo "change: log in $(LOGS)/change.log"
	@RESULTS=$(BUILD) SDC=$(SDC) FLOW_SETTINGS="$(RELEASE_SETTINGS)" ECO_START=$(CHANGE_OLD).odb \
	  ECO_EDITS=$(CHANGE_PLAN)/edits.tcl $(PNR) -exit -no_splash repair/eco.tcl > $(LOGS)/change.log 2>&1 \
	  || { tail -n 30 $(LOGS)/change.log; exit 1; }
	@cp $(CHANGE_PLAN)/scan_chains.txt $(BUILD)/scan_chains.txt

change: $(BUILD)/change.odb

# ----------------------------------------------------------------------------
# Port paths and threshold voltages
# ----------------------------------------------------------------------------

$(STAMPS)/tune.md5: $(TUNE_INPUTS) FORCE
	$(call stamp,$(TUNE_INPUTS),$(SDC) $(PNR))

$(BUILD)/tune.odb $(BUILD)/tune.def &: $(STAMPS)/tune.md5
	$(call run_stage,repair/tune.tcl,tune)

tune: $(BUILD)/tune.odb

endif
