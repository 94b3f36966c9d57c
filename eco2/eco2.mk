# ============================================================================
# eco2.mk    release 1.4: patched sources, synthesis and function checks
# ============================================================================

ECO2_BUILD   ?= build/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_STAMPS  := $(ECO2_BUILD)/stamps
ECO2_LOGS    := $(ECO2_BUILD)/logs
ECO2_DESIGN  := eco2/design.json
ECO2_PATCHES := eco2/rtl.patch eco2/tb.patch eco2/model.patch

.PHONY: eco2-src

# A sub-make in the change's folder takes release 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(ECO2_BUILD)))

# ----------------------------------------------------------------------------
# Patched sources: release 1.1's patched copy, patched again
# ----------------------------------------------------------------------------

ECO2_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

$(ECO2_STAMPS)/src.md5: $(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES))

$(ECO2_SRC)/patched: $(ECO2_STAMPS)/src.md5 $(ECO_SRC)/patched
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -s -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2-src: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO2_SRC)/tests/cases
	@python3 $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_SRC)/tests/cases > $(ECO2_SRC)/gen_cases.log 2>&1 \
	  || { tail -n 20 $(ECO2_SRC)/gen_cases.log; exit 1; }
	@touch $@
	@echo "eco2-src: release 1.1 sources patched again in $(ECO2_SRC)"

eco2-src: $(ECO2_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with release 1.2's script and settings
# ----------------------------------------------------------------------------

# The resynthesized netlist is what sign-off's equiv compares the changed
# layout's netlist with
ECO2_VARS = BUILD=$(ECO2_BUILD) DESIGN_JSON=$(ECO2_DESIGN) FUNC_SDC=$(BASE_SDC) \
            RELEASE_SETTINGS="$(BASE_SETTINGS)" RELEASE_FILES=$(BASE_KIT) FLOORPLAN_EXTRA=grade/slot_pins.tcl \
            SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)"

.PHONY: eco2-synth

eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth $(ECO2_VARS)

# ----------------------------------------------------------------------------
# Release 1.3's database, checked against its record
# ----------------------------------------------------------------------------

.PHONY: base-fingerprint-check

base-fingerprint-check: base-final
	@sha256sum -c eco2/release-1.3.sha256 \
	  || { echo "base-fingerprint-check: the rebuilt release 1.3 layout differs from full-13's"; exit 1; }

endif

# ----------------------------------------------------------------------------
# Continuous integration of the change
# ----------------------------------------------------------------------------

.PHONY: ci-eco2

# The patches apply, and the patched model and the new bench pass, with
# the bench seen to fail on release 1.3's function
ci-eco2: eco2-src
	@$(MAKE) --no-print-directory eco2-model-test
	@$(MAKE) --no-print-directory eco2-bench
	@$(MAKE) --no-print-directory eco2-bench-bad
include eco2/function.mk
