# ============================================================================
# equiv.mk    release 1.5 final netlist against the patched RTL
# ============================================================================

.PHONY: power-equiv

ifneq ($(abspath $(BUILD)),$(abspath $(POWER_BUILD)))

# The design file names build/power, so its sources are taken from the
# release's own folder to let POWER_BUILD point elsewhere
POWER_DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                          $(POWER_DESIGN) 2>/dev/null)
POWER_EQUIV_RTL    := $(patsubst build/power/src/%,$(POWER_SRC)/%,$(POWER_DESIGN_FILES))

# The layout is never rebuilt here: the final netlist must already exist
power-equiv:
	$(call need,$(POWER_FINAL).v)
	@$(MAKE) --no-print-directory power-src
	@test -n "$(POWER_EQUIV_RTL)" || { echo "$@: $(POWER_DESIGN) lists no RTL files"; exit 1; }
	$(call need,$(POWER_EQUIV_RTL))
	@$(MAKE) --no-print-directory equiv $(POWER_VARS) RTL_FILES="$(POWER_EQUIV_RTL)" EQUIV_NETLIST=$(POWER_FINAL).v
	@echo "$@: $(POWER_FINAL).v passed"

# ----------------------------------------------------------------------------
# Bad case: one output inverted
# ----------------------------------------------------------------------------

POWER_EQUIV_BAD  := $(POWER_BUILD)/cases/equiv_bad
POWER_EQUIV_PORT := out_tvalid
POWER_EQUIV_BUF  := \bBUF\w*?_ASAP7_75t_(R|L|SL)(\s+\S+\s*\(\s*\.A\([^()]*\),\s*\.Y\($(POWER_EQUIV_PORT)\)\))
POWER_EQUIV_INVERT = $$count = s/$(POWER_EQUIV_BUF)/INVx2_ASAP7_75t_$$1$$2/g; END { exit($$count == 1 ? 0 : 1) }

.PHONY: power-equiv-bad

# The output buffer of out_tvalid becomes an inverter in a copy of the final
# netlist, and the check must end not equivalent (exit 1), not undecided. The
# synthesis is copied from the release's folder, so only the netlist differs.
power-equiv-bad: power-equiv
	@rm -rf $(POWER_EQUIV_BAD) && mkdir -p $(POWER_EQUIV_BAD)
	@cp -rp $(POWER_BUILD)/synth $(POWER_EQUIV_BAD)/synth
	@perl -0777 -pe '$(POWER_EQUIV_INVERT)' $(POWER_FINAL).v > $(POWER_EQUIV_BAD)/$(TOP).v \
	  || { echo "$@: no single output buffer drives $(POWER_EQUIV_PORT)"; exit 1; }
	@if $(MAKE) --no-print-directory equiv $(filter-out BUILD=%,$(POWER_VARS)) BUILD=$(POWER_EQUIV_BAD) \
	      RTL_FILES="$(POWER_EQUIV_RTL)" EQUIV_NETLIST=$(POWER_EQUIV_BAD)/$(TOP).v > $(POWER_EQUIV_BAD)/equiv.log 2>&1; then \
	  echo "$@: the check passed an inverted $(POWER_EQUIV_PORT)"; exit 1; \
	fi
	@grep -v '^make' $(POWER_EQUIV_BAD)/equiv.log
	@grep -q '^equiv: failed with exit 1,' $(POWER_EQUIV_BAD)/equiv.log \
	  || { echo "$@: the check failed, but not on a difference"; exit 1; }
	@echo "$@: the inverted $(POWER_EQUIV_PORT) was caught"

endif
