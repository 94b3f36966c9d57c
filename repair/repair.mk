# ============================================================================
# repair.mk    releases 1.4.1, 1.5.1 and 1.6.1, the row release repaired
# ============================================================================

REPAIR_RTL       := repair/rtl.patch
REPAIR_RTL_POWER := repair/rtl_power.patch
REPAIR_ONE_BEAT  := repair/rtl_one_beat.patch
REPAIR_CHECKS    := repair/model.patch repair/tb.patch
REPAIR_RELEASES  := r141 r151 r161
REPAIR_CHANGES   := r141e r151e r161e

# Each repaired release is its frozen release's patched copy, patched again,
# with the bench's default case folder set to its own cases, which sign-off
# reads.
# Releases 1.5 and 1.6 share release 1.5's clock-gated row controller, so
# they take the second RTL patch. Their layouts start from the registers of
# their frozen release's placement (the SEED step builds it), since those
# layouts close port paths that a placement from scratch can miss. Release
# 1.4.1 is placed from scratch: placed from release 1.3's registers its
# tree took idle over its target (run record rp-09, section 3).
r141_BUILD    := build/r141
r141_NAME     := 1.4.1
r141_FROM     := $(ECO2_SRC)
r141_PATCHES  := $(REPAIR_RTL) $(REPAIR_CHECKS)
r141_UPSTREAM := $(ECO_PATCHES) $(ECO2_PATCHES)

r151_BUILD    := build/r151
r151_NAME     := 1.5.1
r151_FROM     := $(POWER_SRC)
r151_PATCHES  := $(REPAIR_RTL_POWER) $(REPAIR_CHECKS)
r151_UPSTREAM := $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES)
r151_SEED     := power-place

r161_BUILD    := build/r161
r161_NAME     := 1.6.1
r161_FROM     := $(M128_SRC)
r161_PATCHES  := $(REPAIR_RTL_POWER) $(REPAIR_CHECKS)
r161_UPSTREAM := $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES) $(M128_PATCHES)
r161_SEED     := m128-place

# ----------------------------------------------------------------------------
# Settings of each layout: the frozen release's, and the start figure that
# the floorplan check holds
# ----------------------------------------------------------------------------

r141_THREADS ?= 5
r151_THREADS ?= 5
r161_THREADS ?= 5

r141_VARS = BUILD=$(r141_BUILD) DESIGN_JSON=repair/layout_1.4.1.json $(r141_FLOW)
r141_FLOW = FUNC_SDC=$(BASE_SDC) \
            RELEASE_SETTINGS="$(BASE_SETTINGS) repair/start_1.4.1.tcl" RELEASE_FILES=$(BASE_KIT) \
            FLOORPLAN_EXTRA=grade/slot_pins.tcl \
            SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
            PNR_THREADS=$(r141_THREADS)

r151_VARS = BUILD=$(r151_BUILD) DESIGN_JSON=repair/layout_1.5.1.json $(r151_FLOW)
r151_FLOW = FUNC_SDC=$(BASE_SDC) \
            RELEASE_SETTINGS="$(POWER_SETTINGS) repair/settings_1.5.1.tcl" RELEASE_FILES=$(BASE_KIT) \
            FLOORPLAN_EXTRA=grade/slot_pins.tcl \
            SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
            PNR_THREADS=$(r151_THREADS) RECOVER=1 PLACE_SEED=$(POWER_BUILD)/placed.def

r161_VARS = BUILD=$(r161_BUILD) DESIGN_JSON=repair/layout_1.6.1.json $(r161_FLOW)
r161_FLOW = FUNC_SDC=$(BASE_SDC) \
            RELEASE_SETTINGS="$(M128_SETTINGS) repair/settings_1.6.1.tcl" RELEASE_FILES=$(M128_KIT) \
            FLOORPLAN_EXTRA=repair/slot_pins_1.6.tcl \
            SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
            PNR_THREADS=$(r161_THREADS) RECOVER=1 SRAM_MASTER=$(M128_MACRO) SRAM_MODEL=$(M128_MODEL) \
            PLACE_SEED=$(M128_BUILD)/placed.def

REPAIR_STEPS := synth floorplan place cts grt route eco recover final views picture check-floorplan check-floorplan-bad

r141_STEPS := $(REPAIR_STEPS)
r151_STEPS := $(REPAIR_STEPS)
r161_STEPS := $(REPAIR_STEPS)

# ----------------------------------------------------------------------------
# Each release's layout: the layout above with the drop of one-beat rows
# ----------------------------------------------------------------------------

# The RTL with the drop is synthesized again and its changed cones are put
# into the routed layout above (repair/eco.mk), so the layouts of rp-09,
# rp-10 and rp-11 are kept but for the change. A stage of each release's
# own then tunes its thresholds, and release 1.5.1's port paths.
r141e_BUILD    := build/r141e
r141e_NAME     := 1.4.1
r141e_FROM     := $(r141_FROM)
r141e_PATCHES  := $(REPAIR_RTL) $(REPAIR_ONE_BEAT) $(REPAIR_CHECKS)
r141e_UPSTREAM := $(r141_UPSTREAM)
r141e_START    := r141

r151e_BUILD    := build/r151e
r151e_NAME     := 1.5.1
r151e_FROM     := $(r151_FROM)
r151e_PATCHES  := $(REPAIR_RTL_POWER) $(REPAIR_ONE_BEAT) $(REPAIR_CHECKS)
r151e_UPSTREAM := $(r151_UPSTREAM)
r151e_START    := r151

r161e_BUILD    := build/r161e
r161e_NAME     := 1.6.1
r161e_FROM     := $(r161_FROM)
r161e_PATCHES  := $(REPAIR_RTL_POWER) $(REPAIR_ONE_BEAT) $(REPAIR_CHECKS)
r161e_UPSTREAM := $(r161_UPSTREAM)
r161e_START    := r161

r141e_LAST := tune
r151e_LAST := tune
r161e_LAST := tune

$(foreach change,$(REPAIR_CHANGES),$(eval $(change)_VARS = BUILD=$$($(change)_BUILD) \
  DESIGN_JSON=repair/design_$$($(change)_NAME).json $$($$($(change)_START)_FLOW) \
  CHANGE_START=$$($$($(change)_START)_BUILD) CHANGE_NAME=$$($(change)_NAME) FINAL_FROM=$$($(change)_LAST)))

# The tune stages read settings of their own
r141e_VARS += RELEASE_SETTINGS="$(BASE_SETTINGS) repair/start_1.4.1.tcl repair/tune_1.4.1.tcl"
r151e_VARS += RELEASE_SETTINGS="$(POWER_SETTINGS) repair/settings_1.5.1.tcl repair/tune_1.5.1.tcl"
r161e_VARS += RELEASE_SETTINGS="$(M128_SETTINGS) repair/settings_1.6.1.tcl repair/tune_1.6.1.tcl"

REPAIR_CHANGE_STEPS := synth plan change tune final views picture
$(foreach change,$(REPAIR_CHANGES),$(eval $(change)_STEPS := $(REPAIR_CHANGE_STEPS)))

# ----------------------------------------------------------------------------
# Patched sources and the steps of the one flow
# ----------------------------------------------------------------------------

define repair_release

.PHONY: $(1)-src $(addprefix $(1)-,$($(1)_STEPS))

# A sub-make in the release's folder takes release 1.0's rules alone
ifneq ($$(abspath $$(BUILD)),$$(abspath $$($(1)_BUILD)))

$$($(1)_BUILD)/stamps/src.md5: $$(ECO_SOURCES) $$($(1)_UPSTREAM) $$($(1)_PATCHES) FORCE
	$$(call stamp,$$(ECO_SOURCES) $$($(1)_UPSTREAM) $$($(1)_PATCHES))

$$($(1)_BUILD)/src/patched: $$($(1)_BUILD)/stamps/src.md5 $$($(1)_FROM)/patched
	@rm -rf $$($(1)_BUILD)/src && mkdir -p $$($(1)_BUILD)/src
	@cp -r $$(addprefix $$($(1)_FROM)/,$$(ECO_COPIED)) $$($(1)_BUILD)/src/
	@for patch in $$($(1)_PATCHES); do \
	  patch -s -p1 -d $$($(1)_BUILD)/src < $$$$patch || { echo "$(1)-src: $$$$patch does not apply"; exit 1; }; \
	done
	@grep -q '"$$(ECO2_SRC)/tests/cases"' $$($(1)_BUILD)/src/tb/fayette_lin_tb.sv \
	  || { echo "$(1)-src: the bench's default case folder is not $$(ECO2_SRC)/tests/cases"; exit 1; }
	@sed -i 's#"$$(ECO2_SRC)/tests/cases"#"$$($(1)_BUILD)/src/tests/cases"#' $$($(1)_BUILD)/src/tb/fayette_lin_tb.sv
	@rm -rf $$($(1)_BUILD)/src/tests/cases
	@python3 $$($(1)_BUILD)/src/model/gen_cases.py --out $$($(1)_BUILD)/src/tests/cases \
	  > $$($(1)_BUILD)/src/gen_cases.log 2>&1 || { tail -n 20 $$($(1)_BUILD)/src/gen_cases.log; exit 1; }
	@touch $$@
	@echo "$(1)-src: release $$($(1)_NAME) sources in $$($(1)_BUILD)/src"

$(1)-src: $$($(1)_BUILD)/src/patched

$(addprefix $(1)-,$($(1)_STEPS)): $(1)-src $$($(1)_SEED) $$(if $$($(1)_START),$$($(1)_START)-final)
	@$$(MAKE) --no-print-directory $$(patsubst $(1)-%,%,$$@) $$($(1)_VARS)

endif

endef

$(foreach release,$(REPAIR_RELEASES) $(REPAIR_CHANGES),$(eval $(call repair_release,$(release))))

# ----------------------------------------------------------------------------
# Each repaired layout, checked against its record
# ----------------------------------------------------------------------------

.PHONY: $(addsuffix -fingerprint-check,$(REPAIR_RELEASES) $(REPAIR_CHANGES)) $(addsuffix -equiv,$(REPAIR_RELEASES) $(REPAIR_CHANGES))

# The sums are those of each layout before the change (rp-09, rp-10 and
# rp-11) and of each release's changed layout (run record rp-13)
# One sub-make builds each folder: the final layout's rules make the
# synthesized netlist first, and the views' rules the final layout, so the
# sums follow the one target that builds them all
$(addsuffix -fingerprint-check,$(REPAIR_RELEASES)): %-fingerprint-check: %-final
	@sha256sum -c repair/release-$($*_NAME).sha256 \
	  || { echo "$@: the rebuilt layout of release $($*_NAME) before the change differs from its record"; exit 1; }

$(addsuffix -fingerprint-check,$(REPAIR_CHANGES)): %-fingerprint-check: %-views
	@sha256sum -c repair/change-$($*_NAME).sha256 \
	  || { echo "$@: the rebuilt release $($*_NAME) layout differs from its record"; exit 1; }

# The final netlist proved equal to the RTL by the project's own check. It
# follows the views, so that two sub-makes never build in one folder at once.
$(addsuffix -equiv,$(REPAIR_RELEASES) $(REPAIR_CHANGES)): %-equiv: %-views
	@$(MAKE) --no-print-directory equiv $($*_VARS) EQUIV_NETLIST=$($*_BUILD)/final/$(TOP).v

# ----------------------------------------------------------------------------
# Sign-off and target scripts
# ----------------------------------------------------------------------------

.PHONY: signoff-1.4.1 signoff-1.5.1 signoff-1.6.1 check-targets-r141 check-targets-r151 check-targets-r161

# Each release's layout before the change and after it are rebuilt and
# checked by fingerprint first, and so is its frozen release's layout, with
# which the frozen check compares the slot (release 1.3's layout holds
# release 1.4's pins)
signoff-1.4.1: r141-fingerprint-check r141e-fingerprint-check base-fingerprint-check
	@$(SIGNOFF) run signoff/fayette_lin_141.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_141; \
	  status=$$?; $(MAKE) check-targets-r141 || exit 1; exit $$status

signoff-1.5.1: r151-fingerprint-check r151e-fingerprint-check power-fingerprint-check
	@$(SIGNOFF) run signoff/fayette_lin_151.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_151; \
	  status=$$?; $(MAKE) check-targets-r151 || exit 1; exit $$status

signoff-1.6.1: r161-fingerprint-check r161e-fingerprint-check m128-fingerprint-check
	@$(SIGNOFF) run signoff/fayette_lin_161.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_161; \
	  status=$$?; $(MAKE) check-targets-r161 || exit 1; exit $$status

r141_TARGET_VARS = BUILD=$(r141e_BUILD) NETLIST=$(r141e_BUILD)/final/$(TOP).v SDC=$(BASE_SDC) FUNC_SDC=$(BASE_SDC) \
                   TARGETS=$(r141e_BUILD)/targets RELEASE_SETTINGS="$(BASE_SETTINGS) repair/start_1.4.1.tcl"
r151_TARGET_VARS = BUILD=$(r151e_BUILD) NETLIST=$(r151e_BUILD)/final/$(TOP).v SDC=$(BASE_SDC) FUNC_SDC=$(BASE_SDC) \
                   TARGETS=$(r151e_BUILD)/targets RELEASE_SETTINGS="$(POWER_SETTINGS) repair/settings_1.5.1.tcl"
r161_TARGET_VARS = BUILD=$(r161e_BUILD) NETLIST=$(r161e_BUILD)/final/$(TOP).v SDC=$(BASE_SDC) FUNC_SDC=$(BASE_SDC) \
                   TARGETS=$(r161e_BUILD)/targets SRAM_MASTER=$(M128_MACRO) SRAM_MODEL=$(abspath $(M128_MODEL)) \
                   RELEASE_SETTINGS="$(M128_SETTINGS) repair/settings_1.6.1.tcl"

# Every script of a release runs, a failed one too, and the rule fails at
# the end with the list of those that failed.

# Release 1.4's targets at 1.6 GHz, the spares' reach and the floorplan check
check-targets-r141: r141e-src
	@failed=""; \
	$(MAKE) --no-print-directory check-targets $(r141_TARGET_VARS) BENCH_ROOT=$(abspath $(r141e_BUILD)/src) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625 || failed="$$failed check-targets"; \
	$(MAKE) --no-print-directory base-reach SPARE_DEF=$(r141e_BUILD)/final/$(TOP).def BASE_BUILD=$(r141e_BUILD) \
	  || failed="$$failed base-reach"; \
	$(MAKE) --no-print-directory r141-check-floorplan || failed="$$failed r141-check-floorplan"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; echo "$@: every script passed"

# Release 1.5's targets: as above, the spares' reach with the gates' enables,
# the standard-cell leakage at TT and the full-load cell power
check-targets-r151: r151e-src
	@failed=""; \
	$(MAKE) --no-print-directory check-targets $(r151_TARGET_VARS) BENCH_ROOT=$(abspath $(r151e_BUILD)/src) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625 POWER_IDLE_LIMIT=0.10 || failed="$$failed check-targets"; \
	$(MAKE) --no-print-directory power-reach POWER_SPARE_DEF=$(r151e_BUILD)/final/$(TOP).def POWER_BUILD=$(r151e_BUILD) \
	  || failed="$$failed power-reach"; \
	$(MAKE) --no-print-directory power-classes $(r151_TARGET_VARS) POWER_CLASSES_OUT=$(r151e_BUILD)/targets/power_classes \
	  || failed="$$failed power-classes"; \
	python3 power/check_leakage.py $(r151e_BUILD)/targets/power_classes/leakage_vt.csv $(POWER_LEAKAGE_MAX) \
	  || failed="$$failed check_leakage"; \
	python3 m128/check_cell_power.py $(r151e_BUILD)/targets/power_classes/power_classes.csv $(M128_CELL_POWER_MAX) \
	  || failed="$$failed check_cell_power"; \
	$(MAKE) --no-print-directory r151-check-floorplan || failed="$$failed r151-check-floorplan"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; echo "$@: every script passed"

# Release 1.6's targets
check-targets-r161: r161e-src
	@failed=""; \
	$(MAKE) --no-print-directory check-targets $(r161_TARGET_VARS) BENCH_ROOT=$(abspath $(r161e_BUILD)/src) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625 POWER_IDLE_LIMIT=0.10 || failed="$$failed check-targets"; \
	$(MAKE) --no-print-directory m128-reach M128_SPARE_DEF=$(r161e_BUILD)/final/$(TOP).def M128_BUILD=$(r161e_BUILD) \
	  || failed="$$failed m128-reach"; \
	$(MAKE) --no-print-directory power-classes $(r161_TARGET_VARS) POWER_CLASSES_OUT=$(r161e_BUILD)/targets/power_classes \
	  || failed="$$failed power-classes"; \
	python3 power/check_leakage.py $(r161e_BUILD)/targets/power_classes/leakage_vt.csv $(M128_LEAKAGE_MAX) \
	  || failed="$$failed check_leakage"; \
	python3 m128/check_cell_power.py $(r161e_BUILD)/targets/power_classes/power_classes.csv $(M128_CELL_POWER_MAX) \
	  || failed="$$failed check_cell_power"; \
	$(MAKE) --no-print-directory r161-check-floorplan || failed="$$failed r161-check-floorplan"; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; echo "$@: every script passed"

include repair/function.mk
include repair/eco.mk

# ----------------------------------------------------------------------------
# Pictures of the repaired layouts
# ----------------------------------------------------------------------------

.PHONY: $(addsuffix -rows-picture,$(REPAIR_RELEASES)) repair-docs

r141_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
r151_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
r161_MACRO_LEF := $(PLATFORM_DIR)/lef/$(M128_MACRO).lef

# The macros, the lanes in colour, the row controller's cells in black and
# the clock gates in purple, drawn from the final DEF
$(addsuffix -rows-picture,$(REPAIR_RELEASES)): %-rows-picture:
	$(call need,$($*e_BUILD)/final/$(TOP).def)
	@$(PYTHON_EXE) repair/picture.py --def $($*e_BUILD)/final/$(TOP).def \
	  --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $($*_MACRO_LEF) \
	  --out $($*e_BUILD)/final/$(TOP)_rows.png

repair-docs: $(addsuffix -rows-picture,$(REPAIR_RELEASES))
	@for release in $(REPAIR_RELEASES); do \
	  cp build/$${release}e/final/$(TOP)_rows.png doc/images/fayette_lin_$${release#r}.png; \
	done
	@echo "repair-docs: doc/images/fayette_lin_141.png, _151.png, _161.png"

# ----------------------------------------------------------------------------
# Offset window between the clock pins (integration datasheet, section 3)
# ----------------------------------------------------------------------------

.PHONY: $(addsuffix -clock-offset,$(REPAIR_RELEASES))

$(addsuffix -clock-offset,$(REPAIR_RELEASES)): %-clock-offset:
	@$(MAKE) --no-print-directory clock-offset clock-offset-bad $($*_TARGET_VARS) TARGET_THREADS=4
