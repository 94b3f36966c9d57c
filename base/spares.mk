# ============================================================================
# spares.mk    spare cell reach check and hand-off list
# ============================================================================

SPARE_LEFS  = $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPARE_ARGS  = --lef $(SPARE_LEFS) --kit $(BASE_KIT)
SPARE_DEF  ?= $(BASE_FINAL).def
SPARE_CASE  = $(BASE_BUILD)/cases/spares_removed
SPARE_X1   ?= 150
SPARE_X2   ?= 250
SPARE_LIST := doc/spare_cells.csv

.PHONY: base-reach base-reach-placed base-reach-bad base-spare-list

# ----------------------------------------------------------------------------
# Reach of the spares
# ----------------------------------------------------------------------------

base-reach:
	$(call need,$(SPARE_DEF) $(BASE_KIT))
	@python3 base/spares.py reach --def $(SPARE_DEF) $(SPARE_ARGS) --out $(BASE_BUILD)/reports/spare_reach.rpt

base-reach-placed:
	$(call need,$(BASE_BUILD)/placed.def $(BASE_KIT))
	@python3 base/spares.py reach --def $(BASE_BUILD)/placed.def $(SPARE_ARGS) \
	  --out $(BASE_BUILD)/reports/spare_reach_placed.rpt

# The same layout with its spares between SPARE_X1 and SPARE_X2 (um) taken
# out must fail, and the report must name a worst cell inside that range
base-reach-bad:
	$(call need,$(SPARE_DEF) $(BASE_KIT))
	@mkdir -p $(dir $(SPARE_CASE))
	@python3 tests/cases/spares_removed/make_case.py $(SPARE_DEF) $(SPARE_CASE).def --x1 $(SPARE_X1) --x2 $(SPARE_X2)
	@python3 base/spares.py reach --def $(SPARE_CASE).def $(SPARE_ARGS) --out $(SPARE_CASE).rpt; \
	  if [ $$? -eq 0 ]; then echo "$@: the check passed the bad input"; exit 1; fi
	@awk -v x1=$(SPARE_X1) -v x2=$(SPARE_X2) \
	  '/^kind /{ table = 1; next } /^$$/{ table = 0 } \
	   table && $$7 == "FAIL" && $$5 + 0 >= x1 && $$5 + 0 <= x2 { found = 1 } END { exit !found }' $(SPARE_CASE).rpt \
	  || { echo "$@: the check failed, but names no worst cell between x = $(SPARE_X1) and $(SPARE_X2) um"; exit 1; }
	@echo "$@: the removed spares were caught"

# ----------------------------------------------------------------------------
# Hand-off list
# ----------------------------------------------------------------------------

base-spare-list:
	$(call need,$(BASE_FINAL).def $(BASE_KIT))
	@python3 base/spares.py list --def $(BASE_FINAL).def $(SPARE_ARGS) --out $(SPARE_LIST)
