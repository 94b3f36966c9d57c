# ============================================================================
# grade.mk    release 1.2, the 1.6 GHz speed grade
# ============================================================================

GRADE_BUILD   ?= build/fayette_lin_1g6
GRADE_DESIGN  := grade/design.json
GRADE_SDC     := constraints/fayette_lin_1g6_func.sdc
GRADE_CFG     := signoff/fayette_lin_1g6.toml
GRADE_NETLIST := $(GRADE_BUILD)/synth/$(TOP).v
GRADE_FINAL   := $(GRADE_BUILD)/final/$(TOP)
GRADE_THREADS ?= 8

# Synthesis aims past the period, as room for the tree and the wires
GRADE_SYNTH_FIGURES ?= leak_price 0.1 derate 0.10

GRADE_VARS = BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) FUNC_SDC=$(GRADE_SDC) FLOW_DIR=grade/flow \
             FLOORPLAN_EXTRA=grade/slot_pins.tcl \
             SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" PNR_THREADS=$(GRADE_THREADS)

GRADE_STEPS := synth place cts grt route eco final views picture

.PHONY: $(addprefix grade-,$(GRADE_STEPS)) grade-classes signoff-1g6 check-targets-1g6 ci-grade

# A sub-make in the grade's folder takes release 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(GRADE_BUILD)))

# Release 1.1's sources, patched in the build folder, are the grade's
$(addprefix grade-,$(GRADE_STEPS)): eco1-src
	@$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_VARS)

# ----------------------------------------------------------------------------
# Setup endpoints by path class
# ----------------------------------------------------------------------------

GRADE_CLASS_DB   ?= $(GRADE_BUILD)/placed.odb
GRADE_CLASS_SPEF ?=
GRADE_CLASS_TREE ?= 0
GRADE_CLASS_OUT  ?= $(GRADE_BUILD)/reports/slack_classes_$(basename $(notdir $(GRADE_CLASS_DB))).rpt

grade-classes:
	$(call need,$(GRADE_CLASS_DB))
	$(call run_target,scripts/slack_classes.tcl,CLASS_DB=$(GRADE_CLASS_DB) CLASS_SPEF=$(GRADE_CLASS_SPEF) \
	  CLASS_SDC=$(GRADE_SDC) CLASS_TREE=$(GRADE_CLASS_TREE) CLASS_OUT=$(GRADE_CLASS_OUT),$(GRADE_BUILD)/logs/slack_classes.log)

# ----------------------------------------------------------------------------
# Sign-off and target scripts
# ----------------------------------------------------------------------------

signoff-1g6: grade-views
	@$(SIGNOFF) run $(GRADE_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_1g6; \
	  status=$$?; $(MAKE) check-targets-1g6 || exit 1; exit $$status

check-targets-1g6: eco1-src
	@$(MAKE) --no-print-directory check-targets BUILD=$(GRADE_BUILD) NETLIST=$(GRADE_NETLIST) \
	  SDC=$(GRADE_SDC) TARGETS=$(GRADE_BUILD)/targets BENCH_ROOT=$(abspath $(ECO_SRC)) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625

# ----------------------------------------------------------------------------
# Continuous integration of the grade
# ----------------------------------------------------------------------------

# Synthesis at 625 ps and the placed layout's setup by path class
ci-grade: grade-place
	@$(MAKE) --no-print-directory grade-classes
	@python3 scripts/check_slack.py grade_place $(GRADE_BUILD)/reports/place_timing.rpt tb/pending

endif
