# ============================================================================
# Makefile    fayette_lin from netlist to final layout and views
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

.PHONY: all floorplan pdn place cts grt route eco recover final gds views lef lib_ss lib_ff netlist spef sdc
.PHONY: picture check-floorplan check-floorplan-bad FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and the settings it runs with.
# It is rewritten only when that content changes, so a fresh checkout with
# new file dates redoes nothing that a build already holds.
# Each sub-make writes its own temporary file, so two that check one stamp at
# once under make -j cannot meet in it.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; md5sum $(1); } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# Runs one stage script in the place-and-route tool, its log kept apart
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(2): log in $(LOGS)/$(2).log"
	@RESULTS=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_SETTINGS="$(RELEASE_SETTINGS)" FINAL_FROM=$(FINAL_FROM) PLACE_SEED=$(PLACE_SEED) \
	  $(PNR) -exit -no_splash $(1) > $(LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

# One flow serves every release: flow/settings.tcl holds release 1.0's
# settings, and a later release names its own files, read after it
FLOW_DIR         := flow
RELEASE_SETTINGS ?=

# Scripts outside the stages read the release's settings too (its macro's
# views above all)
export FLOW_SETTINGS = $(RELEASE_SETTINGS)
RELEASE_FILES    ?=
FLOW_COMMON      := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/libraries.tcl $(RELEASE_SETTINGS) $(RELEASE_FILES)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

FLOORPLAN_EXTRA  ?=
FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FILES) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOORPLAN_EXTRA)
PDN_INPUTS       := $(BUILD)/floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl
# PLACE_SEED: a placed DEF of an earlier layout whose registers the
# placement starts from (flow/place_seed.tcl)
PLACE_SEED       ?=
PLACE_INPUTS     := $(BUILD)/pdn.odb $(SDC_FILES) $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl \
                    $(FLOW_DIR)/stage_common.tcl $(FLOW_DIR)/spares.tcl $(if $(PLACE_SEED),$(FLOW_DIR)/place_seed.tcl $(PLACE_SEED))

$(SDC):
	@echo "no constraints at $(SDC)"; exit 1

$(STAMPS)/floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(NETLIST) $(SDC))

$(STAMPS)/pdn.md5: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(STAMPS)/place.md5: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(SDC))

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(STAMPS)/floorplan.md5
	$(call run_stage,$(FLOW_DIR)/floorplan.tcl,floorplan)

$(BUILD)/pdn.odb $(BUILD)/pdn.def &: $(STAMPS)/pdn.md5
	$(call run_stage,$(FLOW_DIR)/pdn.tcl,pdn)

$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v $(BUILD)/scan_chains.txt &: $(STAMPS)/place.md5
	$(call run_stage,$(FLOW_DIR)/place.tcl,place)

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/placed.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and final layout
# ----------------------------------------------------------------------------

# Options that only the place-and-route tool has (PNR_HOOKS, from the tool layer)
export PNR_HOOKS

LATE_COMMON  := $(FLOW_COMMON) $(FLOW_DIR)/stage_common.tcl $(PNR_HOOKS)
CTS_INPUTS   := $(BUILD)/placed.odb $(SDC_FILES) $(LATE_COMMON) $(FLOW_DIR)/cts.tcl
ROUTE_INPUTS := $(BUILD)/cts.odb $(SDC_FILES) $(LATE_COMMON) $(FLOW_DIR)/route.tcl
ECO_INPUTS   := $(BUILD)/routed.odb $(SDC_FILES) $(LATE_COMMON) $(FLOW_DIR)/eco.tcl

# Release 1.5 recovers power on the routed layout between eco and final
RECOVER        ?= 0
FINAL_FROM     := $(if $(filter 1,$(RECOVER)),recover,eco)
RECOVER_INPUTS := $(BUILD)/eco.odb $(SDC_FILES) $(LATE_COMMON) $(FLOW_DIR)/recover.tcl
FINAL_INPUTS   := $(BUILD)/$(FINAL_FROM).odb $(SDC_FILES) $(LATE_COMMON) $(FLOW_DIR)/final.tcl

FINAL := $(BUILD)/final/$(TOP)

$(STAMPS)/cts.md5: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(SDC) $(PNR))

$(STAMPS)/route.md5: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(SDC) $(PNR))

$(STAMPS)/eco.md5: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(SDC) $(PNR))

$(STAMPS)/recover.md5: $(RECOVER_INPUTS) FORCE
	$(call stamp,$(RECOVER_INPUTS),$(SDC) $(PNR))

$(STAMPS)/final.md5: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(SDC) $(PNR))

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(STAMPS)/cts.md5
	$(call run_stage,$(FLOW_DIR)/cts.tcl,cts)

# grt stops after repair on global routes, where changes are judged
$(BUILD)/grt.odb: private export GLOBAL_ONLY := 1
$(BUILD)/grt.odb: $(STAMPS)/route.md5
	$(call run_stage,$(FLOW_DIR)/route.tcl,grt)

$(BUILD)/routed.odb $(BUILD)/routed.def &: $(STAMPS)/route.md5
	$(call run_stage,$(FLOW_DIR)/route.tcl,route)

$(BUILD)/eco.odb $(BUILD)/eco.def &: $(STAMPS)/eco.md5
	$(call run_stage,$(FLOW_DIR)/eco.tcl,eco)

$(BUILD)/recover.odb $(BUILD)/recover.def &: $(STAMPS)/recover.md5
	$(call run_stage,$(FLOW_DIR)/recover.tcl,recover)

$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef &: $(STAMPS)/final.md5
	$(call run_stage,$(FLOW_DIR)/final.tcl,final)

cts:   $(BUILD)/cts.odb
grt:   $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
eco:   $(BUILD)/eco.odb
recover: $(BUILD)/recover.odb
final: $(FINAL).odb gds

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAMs have no layout in the kit and stay empty cells
PYTHON_EXE   ?= python3
LAYOUT_VT    := R L SL
LAYOUT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
LAYOUT_GDS   := $(foreach tag,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY    := fakeram_.*
GDS_INPUTS   := $(FINAL).def flow/gds.py $(KLAYOUT_TECH) $(LAYOUT_LEFS) $(LAYOUT_GDS)

$(STAMPS)/gds.md5: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(GDS_EMPTY))

$(FINAL).gds: $(STAMPS)/gds.md5
	@mkdir -p $(LOGS)
	@echo "gds: log in $(LOGS)/gds.log"
	@$(PYTHON_EXE) flow/gds.py --def $(FINAL).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --allow-empty '$(GDS_EMPTY)' --out $@ \
	  > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }

gds: $(FINAL).gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS     := $(BUILD)/views
VIEW_SDC  := $(VIEWS)/constraints/$(notdir $(SDC))

# Timing views read the constraints without set_driving_cell, whose driver
# would otherwise be counted into every arc
$(VIEW_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	@for file in $(SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

VIEW_INPUTS := $(FINAL).odb $(FINAL).spef $(SDC_FILES) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/views.tcl

$(STAMPS)/views.md5: $(VIEW_INPUTS) FORCE
	$(call stamp,$(VIEW_INPUTS),$(SDC) $(PNR))

define run_view
	@mkdir -p $(LOGS)
	@echo "$(2): log in $(LOGS)/$(2).log"
	@RESULTS=$(BUILD) SDC=$(SDC) FLOW_SETTINGS="$(RELEASE_SETTINGS)" $(1) \
	  $(PNR) -exit -no_splash $(FLOW_DIR)/views.tcl > $(LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

$(VIEWS)/$(TOP).lef: $(STAMPS)/views.md5
	$(call run_view,VIEW=lef,view_lef)

$(VIEWS)/$(TOP)_ss.lib: $(STAMPS)/views.md5 $(VIEW_SDC)
	$(call run_view,VIEW=lib VIEW_SCENE=ss VIEW_SDC=$(VIEW_SDC),view_lib_ss)

$(VIEWS)/$(TOP)_ff.lib: $(STAMPS)/views.md5 $(VIEW_SDC)
	$(call run_view,VIEW=lib VIEW_SCENE=ff VIEW_SDC=$(VIEW_SDC),view_lib_ff)

# Constraints of each mode as the timer holds them: numbers, no procedures
$(VIEWS)/$(TOP)_func.sdc: $(STAMPS)/views.md5
	$(call run_view,VIEW=sdc VIEW_MODE=func SDC=$(FUNC_SDC),view_sdc_func)

$(VIEWS)/$(TOP)_shift.sdc: $(STAMPS)/views.md5
	$(call run_view,VIEW=sdc VIEW_MODE=shift SDC=$(SHIFT_SDC),view_sdc_shift)

$(VIEWS)/$(TOP).v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so the corners share one extraction
$(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef: $(FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

lef:     $(VIEWS)/$(TOP).lef
lib_ss:  $(VIEWS)/$(TOP)_ss.lib
lib_ff:  $(VIEWS)/$(TOP)_ff.lib
netlist: $(VIEWS)/$(TOP).v
spef:    $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef
sdc:     $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc
views:   gds lef lib_ss lib_ff netlist spef sdc

# ----------------------------------------------------------------------------
# Picture of the latest stage
# ----------------------------------------------------------------------------

STAGE_DEFS  := floorplan.def pdn.def placed.def cts.def routed.def eco.def final/$(TOP).def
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

# CHECK_SETTINGS: a release's starting utilization, read by the check alone
CHECK_SETTINGS ?=

define run_check
	@mkdir -p $(LOGS)
	@RESULTS=$(BUILD) CHECK_STAGE=$(1) CHECK_DEF=$(2) CHECK_CHAINS=$(BUILD)/scan_chains.txt FLOW_SETTINGS="$(RELEASE_SETTINGS) $(CHECK_SETTINGS)" \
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
	@if RESULTS=$(BUILD) CHECK_STAGE=placed CHECK_DEF=$(TESTS)/pin_side.def FLOW_SETTINGS="$(RELEASE_SETTINGS) $(CHECK_SETTINGS)" \
	    CHECK_CHAINS=$(BUILD)/scan_chains.txt \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(LOGS)/check_pin_side.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/check_pin_side.log
	@grep -q "^FAIL  port scan_en is on the north edge, expected east" $(LOGS)/check_pin_side.log \
	  || { echo "check-floorplan-bad: failed, but not on the moved pin"; exit 1; }
	@echo "check-floorplan-bad: the moved pin was caught"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CFG   := signoff/fayette_lin.toml
SIGNOFF_JOBS  ?= 8
CI_OUT        := build/ci
CI_FUNCTION   ?= lock,design,bench,coverage,mutants
MAIN_CFG      := signoff/fayette_lin_141.toml

.PHONY: ci ci-sources ci-parts ci-model ci-function ci-flow ci-layout ci-floorplan ci-placed-151 ci-placed-161
.PHONY: ci-slack check-slack-bad

# CI holds the main line, release 1.4.1: its function with coverage and
# mutants, its layout before the change and its changed layout, each with
# the equivalence proof, the early, layout,
# floorplan and slack checks, and the placed layouts of releases 1.5.1 and
# 1.6.1 under the early and floorplan checks; then the function of every
# release's patched sources. The patched copies are made first, one at a
# time, so that the parts can run side by side.
CI_JOBS ?= 4

ci:
	@$(MAKE) --no-print-directory ci-sources
	@$(MAKE) --no-print-directory -j$(CI_JOBS) ci-parts
	@echo "ci: passed"

ci-sources:
	@$(MAKE) --no-print-directory r141-src
	@$(MAKE) --no-print-directory r151-src
	@$(MAKE) --no-print-directory r161-src
	@$(MAKE) --no-print-directory r141e-src
	@$(MAKE) --no-print-directory r151e-src
	@$(MAKE) --no-print-directory r161e-src
	@$(MAKE) --no-print-directory $(CELL_MODELS)

ci-parts: ci-model ci-function bench-random-init ci-flow ci-layout ci-slack ci-floorplan ci-placed-151 ci-placed-161 \
          check-slack-bad ci-eco1 ci-eco2 ci-power ci-m128-function ci-repair-function

# The committed cases must be exactly what the generator writes
ci-model:
	@python3 model/test_model.py
	@rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)/cases
	@python3 model/gen_cases.py --out $(CI_OUT)/cases > $(CI_OUT)/gen_cases.log 2>&1 \
	  || { tail -n 20 $(CI_OUT)/gen_cases.log; exit 1; }
	@for made in $(CI_OUT)/cases/*/; do \
	  diff -r -q tests/cases/$$(basename $$made) $$made || exit 1; \
	done
	@echo "ci-model: committed cases equal the generator's"

# The main line's function, its coverage and its mutants
ci-function:
	$(SIGNOFF) run $(MAIN_CFG) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

# Every bench run of the main line from random register states, one start
# for each seed, four runs at a time on one thread each
BENCH_SEEDS      ?= 1 2
BENCH_JOBS       ?= 4
BENCH_RANDOM_OUT ?= $(CI_OUT)/bench_random_init

.PHONY: bench-random-init

# The cell models are made by their rule further down
bench-random-init: SIM_THREADS := 1
bench-random-init:
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	@SIM="$(SIM)" SIM_RTL_FLAGS="$(SIM_RTL_FLAGS)" SIM_RANDOM_INIT="$(call SIM_RANDOM_INIT,@SEED@,$(TOP))" \
	  SIM_LIBRARY_FLAG="$(SIM_LIBRARY_FLAG)" SIM_TOP_FLAG="$(SIM_TOP_FLAG)" CELL_MODELS=$(CELL_MODELS) \
	  BENCH_MODELS=tb/fakeram_256x64.sv BENCH_SEEDS="$(BENCH_SEEDS)" BENCH_JOBS=$(BENCH_JOBS) DESIGN_JSON=repair/design_1.4.1.json \
	  scripts/bench_random_init.sh $(BENCH_RANDOM_OUT)

# make signoff is the main line's whole sign-off, release 1.4.1 (repair/);
# signoff-1.5.1 and signoff-1.6.1 are the repaired releases 1.5 and 1.6.
# signoff-1.0, -1.2, -1.3, -1.5 and -1.6 sign off the frozen releases again.
.PHONY: signoff signoff-1.0
SIGNOFF_FLAGS ?=

signoff: signoff-1.4.1

# Release 1.0's own sign-off, on its rebuilt layout
signoff-1.0: final views
	@$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin; \
	  status=$$?; $(MAKE) check-targets || exit 1; exit $$status

# The main line runs to the routed, filled layout before the change and
# through the change, and both netlists are proved equal to their RTL
ci-flow:
	@$(MAKE) --no-print-directory r141-final
	@$(MAKE) --no-print-directory r141-equiv
	@$(MAKE) --no-print-directory r141e-final
	@$(MAKE) --no-print-directory r141e-equiv

# Placement, macros, supplies and routing of the final layout, router
# markers included
ci-layout: ci-flow
	$(SIGNOFF) run $(MAIN_CFG) --only placement,macros,grid,routing -j $(SIGNOFF_JOBS) --out $(CI_OUT)/layout

# The floorplan check and the early checks on each repaired release's
# placed layout; releases 1.5.1 and 1.6.1 are placed only
ci-floorplan: ci-flow
	@$(MAKE) --no-print-directory r141-check-floorplan r141-check-floorplan-bad
	$(SIGNOFF) run $(MAIN_CFG) --early build/r141/placed.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

ci-placed-151:
	@$(MAKE) --no-print-directory r151-check-floorplan r151-check-floorplan-bad
	$(SIGNOFF) run signoff/fayette_lin_151.toml --early build/r151/placed.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_151

ci-placed-161:
	@$(MAKE) --no-print-directory r161-check-floorplan r161-check-floorplan-bad
	$(SIGNOFF) run signoff/fayette_lin_161.toml --early build/r161/placed.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_161

# Hold may still miss after detailed routing: the eco stage repairs it
ci-slack: ci-flow
	@python3 scripts/check_slack.py place build/r141/reports/place_timing.rpt tb/pending
	@python3 scripts/check_slack.py final build/r141e/reports/final_timing.rpt tb/pending

# The slack check must fail on a report with a negative setup slack, with
# no pending list, since tb/pending may list the main line's own miss
check-slack-bad:
	@if python3 scripts/check_slack.py place tests/cases/slack_negative/place_timing.rpt /dev/null; then \
	  echo "check-slack-bad: a negative slack passed"; exit 1; fi
	@echo "check-slack-bad: the negative slack was caught"

# ----------------------------------------------------------------------------
# Clock, Vt, gating, utilization, power, reset and scan targets
# ----------------------------------------------------------------------------

TARGETS        ?= build/targets
TARGET_THREADS ?= 4
TARGET_LOGS    := $(TARGETS)/logs
TARGET_CASES   := $(TARGETS)/cases
TARGET_STAMPS  := $(TARGETS)/stamps

KIT_VERILOG       ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS       := $(TARGETS)/cells/asap7_cells.v

# The latest layout, its extracted parasitics if any, and its netlist
LAYOUT_DBS   := $(BUILD)/placed.odb $(BUILD)/cts.odb $(BUILD)/routed.odb $(BUILD)/eco.odb $(BUILD)/final/$(TOP).odb
LAYOUT_DB    ?= $(lastword $(wildcard $(LAYOUT_DBS)))
LAYOUT_SPEF  ?= $(wildcard $(basename $(LAYOUT_DB)).spef)
LAYOUT_V     := $(TARGETS)/netlists/layout.v
CHAINS       ?= $(BUILD)/scan_chains.txt

TARGET_CHECKS := clock-report vt-share gated-flops utilization reset-xcheck scan-shift power-ratios
TARGET_BAD    := $(addsuffix -bad,$(TARGET_CHECKS))
TARGET_STEPS  := clock-report-corner vt-share-one gated-flops-one
TARGET_ALL    := check-targets check-targets-bad $(TARGET_CHECKS) $(TARGET_BAD) $(TARGET_STEPS)

.PHONY: $(TARGET_ALL)

$(TARGET_ALL): PNR_THREADS := $(TARGET_THREADS)
$(TARGET_ALL): SIM_THREADS := $(TARGET_THREADS)

# Every check runs, and the target fails after them if one did
check-targets:
	@failed=""; for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets: failed:$$failed"; exit 1; fi; \
	echo "check-targets: passed"

check-targets-bad:
	@failed=""; for check in $(TARGET_BAD); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets-bad: failed:$$failed"; exit 1; fi; \
	echo "check-targets-bad: every bad input was caught"

# Runs one of these scripts in the place-and-route tool with the variables
# given, keeps the log and shows the script's own lines
define run_target
	@mkdir -p $(TARGET_LOGS)
	@RESULTS=$(BUILD) TARGET_THREADS=$(TARGET_THREADS) $(2) \
	  $(PNR) -exit -no_splash $(1) > $(3) 2>&1; status=$$?; \
	  grep -v "^\[\|^read \|^generated-by\|^wrote \|^Annotated " $(3); exit $$status
endef

# These read the build as it stands and remake none of it, so they can run
# beside a flow run; a missing input stops them
need = @for file in $(1); do [ -r "$$file" ] || { echo "$@: no $$file, make it first"; exit 1; }; done

# A bad input must make the check fail on the fault named in its pattern
define expect_failure
	@if [ $(2) -eq 0 ]; then echo "$(1): the check passed the bad input"; exit 1; fi
	@grep -q $(3) $(4) || { echo "$(1): the check failed, but not on the fault"; exit 1; }
	@echo "$(1): the fault was caught"
endef

# ----------------------------------------------------------------------------
# Shared inputs
# ----------------------------------------------------------------------------

$(TARGET_STAMPS)/cells.md5: scripts/cell_models.py FORCE
	$(call stamp,scripts/cell_models.py $(wildcard $(KIT_VERILOG)/*.v))

$(CELL_MODELS): $(TARGET_STAMPS)/cells.md5
	@python3 scripts/cell_models.py $(KIT_VERILOG) $@

$(TARGET_STAMPS)/layout_v.md5: FORCE
	@test -n "$(LAYOUT_DB)" || { echo "no layout database in $(BUILD)"; exit 1; }
	$(call stamp,$(LAYOUT_DB))

$(LAYOUT_V): $(TARGET_STAMPS)/layout_v.md5
	@mkdir -p $(TARGET_LOGS)
	@NETLIST_DB=$(LAYOUT_DB) NETLIST_OUT=$@ $(PNR) -exit -no_splash scripts/write_netlist.tcl \
	  > $(TARGET_LOGS)/write_netlist.log 2>&1 || { tail -n 5 $(TARGET_LOGS)/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CLOCK_PORT_SPREAD ?= 34.0
clock_vars = CLOCK_DB=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(SDC) CLOCK_SDC_FILES="$(SDC_FILES)" CLOCK_SPEF=$(3) \
             CLOCK_PORT_SPREAD=$(CLOCK_PORT_SPREAD)

clock-report:
	@test -n "$(LAYOUT_DB)" || { echo "clock-report: no layout database in $(BUILD)"; exit 1; }
	@status=0; for corner in ss ff; do \
	  $(MAKE) --no-print-directory clock-report-corner CORNER=$$corner || status=1; \
	done; exit $$status

clock-report-corner:
	$(call run_target,scripts/clock_report.tcl,$(call clock_vars,$(LAYOUT_DB),$(CORNER),$(LAYOUT_SPEF)),$(TARGET_LOGS)/clock_report_$(CORNER).log)

# The window of offset between the two clock pins that the worst setup and
# hold slacks of the paths between the clocks leave, one corner a run
.PHONY: clock-offset clock-offset-corner clock-offset-bad

clock-offset:
	$(call need,$(LAYOUT_DB) $(LAYOUT_SPEF))
	@status=0; for corner in ss ff; do \
	  $(MAKE) --no-print-directory clock-offset-corner CORNER=$$corner || status=1; \
	done; exit $$status

OFFSET_SDC ?= $(SDC)

clock-offset-corner:
	$(call run_target,scripts/clock_offset.tcl,OFFSET_DB=$(LAYOUT_DB) OFFSET_CORNER=$(CORNER) OFFSET_SDC=$(OFFSET_SDC) \
	  OFFSET_SPEF=$(LAYOUT_SPEF),$(TARGET_LOGS)/clock_offset_$(CORNER).log)

# The same layout with cfg_clk 300 ps late at its source must leave no window
clock-offset-bad:
	$(call need,$(LAYOUT_DB) $(LAYOUT_SPEF))
	@mkdir -p $(TARGET_CASES)/cfg_late
	@for file in $(SDC_FILES); do cp $$file $(TARGET_CASES)/cfg_late/; done
	@echo 'set_clock_latency -source 300 [get_clocks cfg_clk]' >> $(TARGET_CASES)/cfg_late/$(notdir $(SDC))
	@if $(MAKE) --no-print-directory clock-offset-corner CORNER=ss OFFSET_SDC=$(TARGET_CASES)/cfg_late/$(notdir $(SDC)) \
	    > $(TARGET_LOGS)/clock_offset_bad.log 2>&1; then \
	  echo "$@: a window was found with cfg_clk 300 ps late"; exit 1; fi
	@grep -q "^FAIL  offset ss: no window" $(TARGET_LOGS)/clock_offset_bad.log \
	  || { echo "$@: the run failed, but not on the window"; tail -n 3 $(TARGET_LOGS)/clock_offset_bad.log; exit 1; }
	@echo "$@: cfg_clk 300 ps late was caught"

# The same layout with its clock trees taken out
clock-report-bad:
	@test -n "$(LAYOUT_DB)" || { echo "clock-report-bad: no layout database in $(BUILD)"; exit 1; }
	@mkdir -p $(TARGET_CASES) $(TARGET_LOGS)
	@CASE_DB=$(LAYOUT_DB) CASE_OUT=$(TARGET_CASES)/clock_no_tree.odb \
	  $(PNR) -exit -no_splash tests/cases/clock_no_tree/make_case.tcl > $(TARGET_LOGS)/clock_no_tree_case.log 2>&1 \
	  || { tail -n 5 $(TARGET_LOGS)/clock_no_tree_case.log; exit 1; }
	@RESULTS=$(BUILD) $(call clock_vars,$(TARGET_CASES)/clock_no_tree.odb,ss,) \
	  $(PNR) -exit -no_splash scripts/clock_report.tcl > $(TARGET_LOGS)/clock_no_tree.log 2>&1; \
	  echo $$? > $(TARGET_CASES)/clock_no_tree.status
	@grep "^FAIL" $(TARGET_LOGS)/clock_no_tree.log | head -n 4
	$(call expect_failure,clock-report-bad,$$(cat $(TARGET_CASES)/clock_no_tree.status),"^FAIL  core_clk: no clock tree",$(TARGET_LOGS)/clock_no_tree.log)

# ----------------------------------------------------------------------------
# Threshold voltage mix and clock gating
# ----------------------------------------------------------------------------

vt-share:
	$(call need,$(NETLIST))
	@status=0; for design in $(NETLIST) $(LAYOUT_DB); do \
	  $(MAKE) --no-print-directory vt-share-one DESIGN=$$design || status=1; \
	done; exit $$status

gated-flops:
	$(call need,$(NETLIST))
	@status=0; for design in $(NETLIST) $(LAYOUT_DB); do \
	  $(MAKE) --no-print-directory gated-flops-one DESIGN=$$design || status=1; \
	done; exit $$status

vt-share-one:
	$(call run_target,scripts/vt_share.tcl,VT_DESIGN=$(DESIGN),$(TARGET_LOGS)/vt_share_$(notdir $(DESIGN)).log)

gated-flops-one:
	$(call run_target,scripts/gated_flops.tcl,GATED_DESIGN=$(DESIGN),$(TARGET_LOGS)/gated_flops_$(notdir $(DESIGN)).log)

# The synthesized netlist with every RVT cell made SLVT
vt-share-bad:
	$(call need,$(NETLIST))
	@mkdir -p $(TARGET_CASES) $(TARGET_LOGS)
	@python3 tests/cases/slvt_heavy/make_case.py $(NETLIST) $(TARGET_CASES)/slvt_heavy.v
	@RESULTS=$(BUILD) VT_DESIGN=$(TARGET_CASES)/slvt_heavy.v $(PNR) -exit -no_splash scripts/vt_share.tcl \
	  > $(TARGET_LOGS)/slvt_heavy.log 2>&1; echo $$? > $(TARGET_CASES)/slvt_heavy.status
	@grep "^vt_share: " $(TARGET_LOGS)/slvt_heavy.log
	$(call expect_failure,vt-share-bad,$$(cat $(TARGET_CASES)/slvt_heavy.status),"^vt_share: FAIL. SLVT",$(TARGET_LOGS)/slvt_heavy.log)

# The synthesized netlist with the clock gates of lanes 0 to 2 bypassed
gated-flops-bad:
	$(call need,$(NETLIST))
	@mkdir -p $(TARGET_CASES) $(TARGET_LOGS)
	@python3 tests/cases/gates_bypassed/make_case.py $(NETLIST) $(TARGET_CASES)/gates_bypassed.v
	@RESULTS=$(BUILD) GATED_DESIGN=$(TARGET_CASES)/gates_bypassed.v $(PNR) -exit -no_splash scripts/gated_flops.tcl \
	  > $(TARGET_LOGS)/gates_bypassed.log 2>&1; echo $$? > $(TARGET_CASES)/gates_bypassed.status
	@grep "^gated_flops: " $(TARGET_LOGS)/gates_bypassed.log
	$(call expect_failure,gated-flops-bad,$$(cat $(TARGET_CASES)/gates_bypassed.status),"^gated_flops: FAIL. [0-9.]*% of",$(TARGET_LOGS)/gates_bypassed.log)

# ----------------------------------------------------------------------------
# Utilization by stage
# ----------------------------------------------------------------------------

STAGE_DBS := floorplan:$(BUILD)/floorplan.odb pdn:$(BUILD)/pdn.odb placed:$(BUILD)/placed.odb \
             cts:$(BUILD)/cts.odb routed:$(BUILD)/routed.odb eco:$(BUILD)/eco.odb final:$(BUILD)/final/$(TOP).odb

utilization:
	@mkdir -p $(TARGET_LOGS)
	@status=0; stages=""; for pair in $(STAGE_DBS); do \
	  stage=$${pair%%:*}; design=$${pair#*:}; \
	  [ -f $$design ] || continue; stages="$$stages $$stage"; \
	  RESULTS=$(BUILD) UTIL_STAGE=$$stage UTIL_DESIGN=$$design $(PNR) -exit -no_splash scripts/utilization.tcl \
	    > $(TARGET_LOGS)/utilization_$$stage.log 2>&1 || status=1; \
	  grep "^utilization [a-z]\|^   \|FAIL" $(TARGET_LOGS)/utilization_$$stage.log; \
	done; \
	[ -n "$$stages" ] || { echo "utilization: FAIL, no stage database in $(BUILD)"; exit 1; }; \
	[ $$status -eq 0 ] || exit 1; echo "utilization: reported for$$stages, with no bound (check-floorplan holds the start)"

# A placed DEF cut off halfway
utilization-bad:
	$(call need,$(BUILD)/placed.def)
	@mkdir -p $(TARGET_CASES) $(TARGET_LOGS)
	@python3 tests/cases/def_truncated/make_case.py $(BUILD)/placed.def $(TARGET_CASES)/def_truncated.def
	@RESULTS=$(BUILD) UTIL_STAGE=placed UTIL_DESIGN=$(TARGET_CASES)/def_truncated.def $(PNR) -exit -no_splash \
	  scripts/utilization.tcl > $(TARGET_LOGS)/def_truncated.log 2>&1; echo $$? > $(TARGET_CASES)/def_truncated.status
	@grep "^utilization: " $(TARGET_LOGS)/def_truncated.log
	$(call expect_failure,utilization-bad,$$(cat $(TARGET_CASES)/def_truncated.status),"^utilization: FAIL. cannot read",$(TARGET_LOGS)/def_truncated.log)

# ----------------------------------------------------------------------------
# Reset and scan simulations
# ----------------------------------------------------------------------------

# SRAM_MODEL: the SRAM macro's model, if not tb/fakeram_256x64.sv
SRAM_MODEL ?=
sim_vars = SIM="$(SIM)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" SIM_LIBRARY_FLAG="$(SIM_LIBRARY_FLAG)" \
           SIM_TOP_FLAG="$(SIM_TOP_FLAG)" CELL_MODELS=$(CELL_MODELS) SRAM_MODEL=$(SRAM_MODEL)

reset-xcheck: $(CELL_MODELS)
	$(call need,$(NETLIST))
	@$(sim_vars) scripts/reset_xcheck.sh $(NETLIST) $(TARGETS)/reset_xcheck

# The synthesized netlist with the reset taken off the pix_tready register
reset-xcheck-bad: $(CELL_MODELS)
	$(call need,$(NETLIST))
	@mkdir -p $(TARGET_CASES)
	@python3 tests/cases/reset_missing/make_case.py $(NETLIST) $(TARGET_CASES)/reset_missing.v
	@$(sim_vars) scripts/reset_xcheck.sh $(TARGET_CASES)/reset_missing.v $(TARGET_CASES)/reset_missing; \
	  echo $$? > $(TARGET_CASES)/reset_missing.status
	$(call expect_failure,reset-xcheck-bad,$$(cat $(TARGET_CASES)/reset_missing.status),"pix_tready is unknown",$(TARGET_CASES)/reset_missing/reset_xcheck.log)

scan-shift: $(LAYOUT_V) $(CELL_MODELS)
	$(call need,$(CHAINS))
	@$(sim_vars) scripts/scan_shift.sh $(LAYOUT_V) $(CHAINS) $(TARGETS)/scan_shift

# The layout's netlist with one flop cut out of chain 5
scan-shift-bad: $(LAYOUT_V) $(CELL_MODELS)
	$(call need,$(CHAINS))
	@mkdir -p $(TARGET_CASES)
	@python3 tests/cases/scan_broken/make_case.py $(LAYOUT_V) $(CHAINS) $(TARGET_CASES)/scan_broken.v
	@$(sim_vars) scripts/scan_shift.sh $(TARGET_CASES)/scan_broken.v $(CHAINS) $(TARGET_CASES)/scan_broken; \
	  echo $$? > $(TARGET_CASES)/scan_broken.status
	$(call expect_failure,scan-shift-bad,$$(cat $(TARGET_CASES)/scan_broken.status),"chain  5. .* [1-9][0-9]* wrong",$(TARGET_CASES)/scan_broken/scan_shift.log)

# ----------------------------------------------------------------------------
# Power at idle and one beat in four
# ----------------------------------------------------------------------------

BENCH_ROOT       ?=
POWER_BENCH_ARGS ?=
POWER_IDLE_LIMIT ?=
power_vars = $(sim_vars) PNR="$(PNR)" RESULTS=$(BUILD) TARGET_THREADS=$(TARGET_THREADS) \
             POWER_SDC=$(SDC) POWER_SPEF=$(LAYOUT_SPEF) BENCH_ROOT=$(BENCH_ROOT) POWER_BENCH_ARGS="$(POWER_BENCH_ARGS)" \
             POWER_IDLE_LIMIT=$(POWER_IDLE_LIMIT)

power-ratios: $(LAYOUT_V) $(CELL_MODELS)
	@$(power_vars) scripts/power_ratios.sh $(LAYOUT_DB) $(LAYOUT_V) $(TARGETS)/power

# Power by class from the dumps that power-ratios leaves, with the SRAM
# accesses counted in the same dumps
POWER_CLASSES_OUT ?= $(TARGETS)/power_classes
power-classes:
	$(call need,$(LAYOUT_DB))
	@mkdir -p $(POWER_CLASSES_OUT)
	@POWER_DB=$(LAYOUT_DB) POWER_SDC=$(SDC) POWER_SPEF=$(LAYOUT_SPEF) POWER_VCD_DIR=$(TARGETS)/power \
	  POWER_SCOPE=power_window_tb/bench/dut POWER_OUT=$(POWER_CLASSES_OUT) RESULTS=$(BUILD) TARGET_THREADS=$(TARGET_THREADS) \
	  $(PNR) -exit -no_splash scripts/power_classes.tcl > $(POWER_CLASSES_OUT)/power_classes.log 2>&1; status=$$?; \
	  grep "^power_classes: \|^pass \|^FAIL " $(POWER_CLASSES_OUT)/power_classes.log; [ $$status -eq 0 ]
	@python3 scripts/sram_accesses.py $(POWER_CLASSES_OUT)/sram_nets.csv \
	  $(addprefix $(TARGETS)/power/,workload.vcd quarter_load.vcd idle.vcd) > $(POWER_CLASSES_OUT)/sram_accesses.csv
	@echo "power-classes: tables in $(POWER_CLASSES_OUT)"

# The layout's netlist with the lane stage clock gates held open
power-ratios-bad: $(LAYOUT_V) $(CELL_MODELS)
	@mkdir -p $(TARGET_CASES)
	@python3 tests/cases/lane_gates_open/make_case.py $(LAYOUT_V) $(TARGET_CASES)/lane_gates_open.v
	@$(power_vars) scripts/power_ratios.sh $(LAYOUT_DB) $(TARGET_CASES)/lane_gates_open.v $(TARGET_CASES)/lane_gates_open; \
	  echo $$? > $(TARGET_CASES)/lane_gates_open.status
	$(call expect_failure,power-ratios-bad,$$(cat $(TARGET_CASES)/lane_gates_open.status),"^FAIL  idle standard-cell power",$(TARGET_CASES)/lane_gates_open/power_ratios.log)

# ----------------------------------------------------------------------------
# Integration datasheet
# ----------------------------------------------------------------------------

SIGNOFF_RESULTS   ?= build/signoff/fayette_lin
COMPARE_TABLE     := $(TARGETS)/model_vs_flat_ss.txt
INTEGRATION_OUT   ?= doc/integration_tables.rst

.PHONY: model-vs-flat integration-tables

# Flat port timing of the final layout at SS, beside which the datasheet
# sets the SS model's arcs
model-vs-flat: PNR_THREADS := $(TARGET_THREADS)
model-vs-flat: $(VIEW_SDC)
	$(call need,$(FINAL).odb $(FINAL).spef)
	$(call run_target,scripts/model_vs_flat.tcl,COMPARE_DB=$(FINAL).odb COMPARE_SPEF=$(FINAL).spef \
	  COMPARE_SDC=$(VIEW_SDC) COMPARE_OUT=$(COMPARE_TABLE),$(TARGET_LOGS)/model_vs_flat.log)

# The runs are named by whoever records them: LAYOUT_RUN, SIGNOFF_RUN, TARGETS_RUN
INTEGRATION_INPUTS := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(FUNC_SDC) \
                      $(TARGET_LOGS)/clock_report_ss.log $(TARGET_LOGS)/clock_report_ff.log \
                      $(TARGETS)/power/power_ratios.log $(SIGNOFF_RESULTS)/ir/VDD.log \
                      $(SIGNOFF_RESULTS)/ir/VSS.log $(CHAINS) $(COMPARE_TABLE)

integration-tables:
	$(call need,$(INTEGRATION_INPUTS))
	@python3 scripts/integration_tables.py --lef $(VIEWS)/$(TOP).lef \
	  --lib-ss $(VIEWS)/$(TOP)_ss.lib --lib-ff $(VIEWS)/$(TOP)_ff.lib --sdc $(FUNC_SDC) \
	  --clock-ss $(TARGET_LOGS)/clock_report_ss.log --clock-ff $(TARGET_LOGS)/clock_report_ff.log \
	  --power $(TARGETS)/power/power_ratios.log \
	  --drop $(SIGNOFF_RESULTS)/ir/VDD.log $(SIGNOFF_RESULTS)/ir/VSS.log \
	  --chains $(CHAINS) --compare $(COMPARE_TABLE) \
	  --layout-run "$(LAYOUT_RUN)" --signoff-run "$(SIGNOFF_RUN)" --targets-run "$(TARGETS_RUN)" \
	  --out $(INTEGRATION_OUT)

# ----------------------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------------------

include eco/eco.mk
include grade/grade.mk
include base/base.mk
include eco2/eco2.mk
include power/power.mk
include m128/m128.mk
include repair/repair.mk

FORCE:
