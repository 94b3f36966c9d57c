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
GRADE_SETTINGS := grade/settings.tcl

# Synthesis aims past the period, as room for the tree and the wires, and
# builds adders of faster gates than the kit's one full-adder cell
GRADE_SYNTH_FIGURES  ?= leak_price 0.1 derate 0.10
GRADE_SYNTH_DONT_USE ?= FAx1*

GRADE_VARS = BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) FUNC_SDC=$(GRADE_SDC) RELEASE_SETTINGS=$(GRADE_SETTINGS) \
             FLOORPLAN_EXTRA=grade/slot_pins.tcl \
             SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
             PNR_THREADS=$(GRADE_THREADS)

GRADE_STEPS := synth place cts grt route eco final views picture

.PHONY: $(addprefix grade-,$(GRADE_STEPS)) grade-classes signoff-1.2 check-targets-1g6 ci-grade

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

# The final netlist proved equal to release 1.1's RTL by the project's own
# equivalence check, beside sign-off's
.PHONY: grade-equiv
grade-equiv: grade-views
	@$(MAKE) --no-print-directory equiv $(GRADE_VARS) EQUIV_NETLIST=$(GRADE_FINAL).v

# Release 1.2's rebuilt layout, checked against the release record (run
# full-09) by the sums of its DEF, database, netlists, SPEF and scan chains
.PHONY: grade-fingerprint-check fingerprints
grade-fingerprint-check: grade-final
	@sha256sum -c grade/release-1.2.sha256 \
	  || { echo "grade-fingerprint-check: the rebuilt release 1.2 layout differs from full-09's"; exit 1; }

# The releases laid out by the flow, rebuilt from this checkout, equal their
# records: releases 1.0, 1.2 and 1.3, then 1.5 and 1.6, then the repaired
# releases. Releases 1.1 and 1.4 were made by changes of those layouts
# (eco/eco_layout.mk, eco2/eco2_layout.mk), which are not in the build.
.PHONY: fingerprints-1.3 fingerprints-1.5 fingerprints-1.6
fingerprints-1.3: eco1-start-check grade-fingerprint-check base-fingerprint-check
fingerprints-1.5: fingerprints-1.3 power-fingerprint-check
fingerprints-1.6: fingerprints-1.5 m128-fingerprint-check
fingerprints: fingerprints-1.6 r141-fingerprint-check r151-fingerprint-check r161-fingerprint-check \
              r141e-fingerprint-check r151e-fingerprint-check r161e-fingerprint-check

# The frozen check compares the slot with release 1.0's rebuilt layout
signoff-1.2: grade-views grade-equiv eco1-start-check
	@$(SIGNOFF) run $(GRADE_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_1g6; \
	  status=$$?; $(MAKE) check-targets-1g6 || exit 1; exit $$status

check-targets-1g6: eco1-src
	@$(MAKE) --no-print-directory check-targets $(GRADE_TARGET_VARS) BENCH_ROOT=$(abspath $(ECO_SRC)) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625
	@$(MAKE) --no-print-directory grade-check-floorplan

# The floorplan and scan check on the grade's floorplan and placed layout,
# held to its own start
.PHONY: grade-check-floorplan

grade-check-floorplan: eco1-src
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-bad $(GRADE_VARS) CHECK_SETTINGS=grade/start.tcl

# ----------------------------------------------------------------------------
# Integration datasheet tables of the grade
# ----------------------------------------------------------------------------

GRADE_TARGET_VARS = BUILD=$(GRADE_BUILD) NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) FUNC_SDC=$(GRADE_SDC) \
                    TARGETS=$(GRADE_BUILD)/targets

.PHONY: grade-model-vs-flat grade-integration-tables

grade-model-vs-flat:
	@$(MAKE) --no-print-directory model-vs-flat $(GRADE_TARGET_VARS)

grade-integration-tables:
	@$(MAKE) --no-print-directory integration-tables $(GRADE_TARGET_VARS) \
	  SIGNOFF_RESULTS=build/signoff/fayette_lin_1g6 INTEGRATION_OUT=doc/integration_tables_1g6.rst

# ----------------------------------------------------------------------------
# Placement picture with the SLVT cells marked
# ----------------------------------------------------------------------------

.PHONY: grade-picture-vt

grade-picture-vt:
	$(call need,$(GRADE_FINAL).def)
	@mkdir -p $(GRADE_BUILD)/logs
	@awk '/^COMPONENTS/ {on = 1} /^END COMPONENTS/ {on = 0} on && $$1 == "-" && $$3 ~ /_ASAP7_75t_SL$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ {print $$2}' \
	  $(GRADE_FINAL).def > $(GRADE_BUILD)/slvt_cells.txt
	@$(PYTHON_EXE) eco/picture.py --def $(GRADE_FINAL).def --lef $(LAYOUT_LEFS) \
	  --added $(GRADE_BUILD)/slvt_cells.txt --out $(GRADE_FINAL)_vt.png > $(GRADE_BUILD)/logs/picture_vt.log 2>&1 \
	  || { tail -n 20 $(GRADE_BUILD)/logs/picture_vt.log; exit 1; }
	@echo "grade-picture-vt: $(GRADE_FINAL)_vt.png, $$(wc -l < $(GRADE_BUILD)/slvt_cells.txt) SLVT cells marked"

# ----------------------------------------------------------------------------
# Slot pins
# ----------------------------------------------------------------------------

SLOT_SOURCE := release 1.0's final layout (run full-06)
GRADE_CASES := $(GRADE_BUILD)/cases

.PHONY: grade-slot-pins-check grade-slot-pins-bad

# Pins read from DEF against the committed list; the differing lines are shown
define slot_pins_compare
	python3 grade/slot_pins.py --def $(1) --out $(2) --source "$(SLOT_SOURCE)" > /dev/null \
	  && diff grade/slot_pins.tcl $(2) > $(2).diff
endef

# The committed slot pins must be those of release 1.0's rebuilt layout
grade-slot-pins-check: final
	@mkdir -p $(GRADE_CASES)
	@$(call slot_pins_compare,$(FINAL).def,$(GRADE_CASES)/slot_pins.tcl) \
	  || { head -n 6 $(GRADE_CASES)/slot_pins.tcl.diff; echo "grade-slot-pins-check: FAIL, the slot pins differ from release 1.0's"; exit 1; }
	@echo "grade-slot-pins-check: the committed slot pins equal release 1.0's"

# Release 1.0's layout with one pin two tracks along its edge
grade-slot-pins-bad: final
	@mkdir -p $(GRADE_CASES)
	@python3 tests/cases/slot_pin_moved/make_case.py $(FINAL).def $(GRADE_CASES)/slot_pin_moved.def
	@if $(call slot_pins_compare,$(GRADE_CASES)/slot_pin_moved.def,$(GRADE_CASES)/slot_pin_moved.tcl); then \
	  echo "grade-slot-pins-bad: the check passed a moved pin"; exit 1; fi
	@grep -q 'cal_tuser\[0\]' $(GRADE_CASES)/slot_pin_moved.tcl.diff \
	  || { echo "grade-slot-pins-bad: the check failed, but not on the moved pin"; exit 1; }
	@echo "grade-slot-pins-bad: the moved pin was caught"

# ----------------------------------------------------------------------------
# Continuous integration of the grade
# ----------------------------------------------------------------------------

# Synthesis at 625 ps, the slot pins, and the placed layout's setup by
# path class
ci-grade: grade-place grade-slot-pins-check grade-slot-pins-bad
	@$(MAKE) --no-print-directory grade-classes
	@python3 scripts/check_slack.py grade_place $(GRADE_BUILD)/reports/place_timing.rpt tb/pending

endif
