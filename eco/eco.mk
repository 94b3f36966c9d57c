# ============================================================================
# eco.mk    release 1.1: patched sources, synthesis and function checks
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

.PHONY: eco1-src eco1-cases eco1-synth eco1-equiv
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

endif

# ----------------------------------------------------------------------------
# Continuous integration of the ECO
# ----------------------------------------------------------------------------

ECO_CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci-eco1 ci-eco1-model ci-eco1-function

# Release 1.1's model and status counters; its coverage and mutants run in
# make ci-eco1-function, outside CI, since the main line's cover its RTL
ci-eco1: ci-eco1-model eco1-unit

ci-eco1-model: eco1-src
	@python3 $(ECO_SRC)/model/test_model.py

ci-eco1-function: eco1-src
	$(SIGNOFF) run $(ECO_CFG) --only $(ECO_CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/eco1_function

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
