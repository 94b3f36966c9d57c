# ============================================================================
# Makefile    fayette_lin from netlist to placed layout
# ============================================================================

BUILD ?= build/fayette_lin

include tools/tools.mk

NETLIST  ?= $(BUILD)/synth/fayette_lin.v
SDC      ?= $(FUNC_SDC)
OPENROAD ?= openroad

# The functional SDC sources the common constraints
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard $(COMMON_SDC)))

STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs
TESTS  := $(BUILD)/tests

.PHONY: all floorplan pdn place picture check-floorplan check-floorplan-bad FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and the settings it runs with.
# It is rewritten only when that content changes, so a fresh checkout with
# new file dates redoes nothing that a build already holds.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one stage script in the place-and-route tool, its log kept apart
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(2): log in $(LOGS)/$(2).log"
	@RESULTS=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) \
	  $(PNR) -exit -no_splash $(1) > $(LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl
PDN_INPUTS       := $(BUILD)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
PLACE_INPUTS     := $(BUILD)/pdn.odb $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

$(SDC):
	@echo "no constraints at $(SDC)"; exit 1

$(STAMPS)/floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(NETLIST) $(SDC))

$(STAMPS)/pdn.md5: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(STAMPS)/place.md5: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(SDC))

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(STAMPS)/floorplan.md5
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(BUILD)/pdn.odb $(BUILD)/pdn.def &: $(STAMPS)/pdn.md5
	$(call run_stage,flow/pdn.tcl,pdn)

$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/scan_chains.txt &: $(STAMPS)/place.md5
	$(call run_stage,flow/place.tcl,place)

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/placed.odb

# ----------------------------------------------------------------------------
# Picture of the latest stage
# ----------------------------------------------------------------------------

STAGE_DEFS  := floorplan.def pdn.def placed.def cts.def routed.def final.def
PICTURE_DEF  = $(lastword $(wildcard $(addprefix $(BUILD)/,$(STAGE_DEFS))))

picture:
	@test -n "$(PICTURE_DEF)" || { echo "no stage DEF in $(BUILD)"; exit 1; }
	@mkdir -p $(LOGS)
	@QT_QPA_PLATFORM=offscreen RESULTS=$(BUILD) PICTURE_DEF=$(PICTURE_DEF) \
	  PICTURE_PNG=$(basename $(PICTURE_DEF)).png \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $(basename $(PICTURE_DEF)).png"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

define run_check
	@mkdir -p $(LOGS)
	@RESULTS=$(BUILD) CHECK_STAGE=$(1) CHECK_DEF=$(2) CHECK_CHAINS=$(BUILD)/scan_chains.txt \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(3) | grep -v "^\[\|^read "; \
	  exit $${PIPESTATUS[0]}
endef

check-floorplan: SHELL := /bin/bash
check-floorplan: $(BUILD)/floorplan.def $(BUILD)/placed.def $(BUILD)/scan_chains.txt
	$(call run_check,floorplan,$(BUILD)/floorplan.def,$(LOGS)/check_floorplan.log)
	$(call run_check,placed,$(BUILD)/placed.def,$(LOGS)/check_placed.log)

# The check must fail on a layout with one pin moved to the wrong edge
check-floorplan-bad: SHELL := /bin/bash
check-floorplan-bad: $(BUILD)/placed.def $(BUILD)/scan_chains.txt
	@mkdir -p $(TESTS) $(LOGS)
	@python3 tests/cases/pin_side/make_case.py $(BUILD)/placed.def $(TESTS)/pin_side.def
	@if RESULTS=$(BUILD) CHECK_STAGE=placed CHECK_DEF=$(TESTS)/pin_side.def \
	    CHECK_CHAINS=$(BUILD)/scan_chains.txt \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(LOGS)/check_pin_side.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_pin_side.log
	@grep -q "^FAIL  port scan_en is on the north edge, expected east" $(LOGS)/check_pin_side.log \
	  || { echo "check-floorplan-bad: failed, but not on the moved pin"; exit 1; }
	@echo "check-floorplan-bad: the moved pin was caught"

FORCE:
