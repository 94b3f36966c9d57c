# ============================================================================
# m128.mk    release 1.6: the map buffer in six fakeram_256x128, 2:1 outline
# ============================================================================

M128_BUILD    ?= build/m128
M128_SRC      := $(M128_BUILD)/src
M128_STAMPS   := $(M128_BUILD)/stamps
M128_LOGS     := $(M128_BUILD)/logs
M128_DESIGN   := m128/design.json
M128_PATCHES  := m128/rtl.patch
M128_MACRO    := fakeram_256x128
M128_MODEL    := m128/fakeram_256x128.sv
M128_KIT      := m128/spare_kit.tcl

.PHONY: m128-src

# A sub-make in the release's folder takes release 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(M128_BUILD)))

# ----------------------------------------------------------------------------
# Patched sources: release 1.5's patched copy with the derivative's patch
# ----------------------------------------------------------------------------

$(M128_STAMPS)/src.md5: $(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES) $(M128_PATCHES) FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES) $(M128_PATCHES))

$(M128_SRC)/patched: $(M128_STAMPS)/src.md5 $(POWER_SRC)/patched
	@rm -rf $(M128_SRC) && mkdir -p $(M128_SRC)
	@cp -r $(addprefix $(POWER_SRC)/,$(ECO_COPIED)) $(M128_SRC)/
	@for patch in $(M128_PATCHES); do \
	  patch -s -p1 -d $(M128_SRC) < $$patch || { echo "m128-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "m128-src: release 1.5 sources with the derivative's patch in $(M128_SRC)"

m128-src: $(M128_SRC)/patched

# ----------------------------------------------------------------------------
# Implementation: the one flow with release 1.6's settings
# ----------------------------------------------------------------------------

M128_NETLIST  := $(M128_BUILD)/synth/$(TOP).v
M128_FINAL    := $(M128_BUILD)/final/$(TOP)
M128_THREADS  ?= 8
M128_SETTINGS := grade/settings.tcl base/settings.tcl power/settings.tcl m128/settings.tcl

M128_VARS = BUILD=$(M128_BUILD) DESIGN_JSON=$(M128_DESIGN) FUNC_SDC=$(BASE_SDC) \
            RELEASE_SETTINGS="$(M128_SETTINGS)" RELEASE_FILES=$(M128_KIT) \
            SYNTH_FIGURES="$(GRADE_SYNTH_FIGURES)" SYNTH_EXTRA_DONT_USE="$(GRADE_SYNTH_DONT_USE)" \
            PNR_THREADS=$(M128_THREADS) RECOVER=1 SRAM_MASTER=$(M128_MACRO) SRAM_MODEL=$(M128_MODEL)

M128_STEPS := synth floorplan place cts grt route eco recover final views picture

.PHONY: $(addprefix m128-,$(M128_STEPS))

$(addprefix m128-,$(M128_STEPS)): m128-src
	@$(MAKE) --no-print-directory $(patsubst m128-%,%,$@) $(M128_VARS)

endif
