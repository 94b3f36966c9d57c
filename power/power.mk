# ============================================================================
# power.mk    release 1.5: power recovery of release 1.4
# ============================================================================

POWER_BUILD   ?= build/power
POWER_SRC     := $(POWER_BUILD)/src
POWER_STAMPS  := $(POWER_BUILD)/stamps
POWER_LOGS    := $(POWER_BUILD)/logs
POWER_DESIGN  := power/design.json
POWER_PATCHES := power/rtl.patch

.PHONY: power-src

# A sub-make in the release's folder takes release 1.0's rules alone
ifneq ($(abspath $(BUILD)),$(abspath $(POWER_BUILD)))

# ----------------------------------------------------------------------------
# Patched sources: release 1.4's patched copy with the power patch
# ----------------------------------------------------------------------------

$(POWER_STAMPS)/src.md5: $(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES) FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(POWER_PATCHES))

$(POWER_SRC)/patched: $(POWER_STAMPS)/src.md5 $(ECO2_SRC)/patched
	@rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	@cp -r $(addprefix $(ECO2_SRC)/,$(ECO_COPIED)) $(POWER_SRC)/
	@for patch in $(POWER_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -s -p1 -d $(POWER_SRC) < $$patch || { echo "power-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "power-src: release 1.4 sources with the power patch in $(POWER_SRC)"

power-src: $(POWER_SRC)/patched

# ----------------------------------------------------------------------------
# Power by class of release 1.4's final layout
# ----------------------------------------------------------------------------

# The dumps are those of release 1.4's own power run (check-targets-eco2);
# the tables are committed in power/analysis/release-1.4
POWER_ANALYSIS_14 := power/analysis/release-1.4
POWER_TABLES      := power_classes.csv flops_by_unit.csv leakage_vt.csv sram_accesses.csv class_counts.csv \
                     free_running_flops.txt

.PHONY: power-analysis-1.4

power-analysis-1.4:
	@$(MAKE) --no-print-directory power-classes $(ECO2_TARGET_VARS) POWER_CLASSES_OUT=$(ECO2_BUILD)/targets/power_classes
	@mkdir -p $(POWER_ANALYSIS_14)
	@cp $(addprefix $(ECO2_BUILD)/targets/power_classes/,$(POWER_TABLES)) $(POWER_ANALYSIS_14)/
	@python3 power/class_table.py 1.4=$(POWER_ANALYSIS_14) > $(POWER_ANALYSIS_14)/tables.rst
	@echo "power-analysis-1.4: tables in $(POWER_ANALYSIS_14)"

endif

-include power/function.mk
