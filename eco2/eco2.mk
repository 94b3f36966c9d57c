# ============================================================================
# eco2.mk    release 1.4: error responses as a metal-only change of release 1.3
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

# ----------------------------------------------------------------------------
# Metal-only change through the spares
# ----------------------------------------------------------------------------

ECO2_FINAL   := $(ECO2_BUILD)/final/$(TOP)
ECO2_LAYERS  := M2-M4
ECO2_LIST    := eco2/connections.csv
ECO2_INPUTS  := $(BASE_FINAL).odb $(ECO2_LIST) eco2/eco.tcl $(BASE_SDC) $(FLOW_COMMON) $(BASE_SETTINGS) \
                $(FLOW_DIR)/stage_common.tcl

.PHONY: eco2-layout

$(ECO2_STAMPS)/layout.md5: base-fingerprint-check FORCE
	$(call stamp,$(ECO2_INPUTS),$(ECO2_LAYERS) $(PNR))

$(ECO2_FINAL).odb $(ECO2_FINAL).def $(ECO2_FINAL).v $(ECO2_FINAL).spef &: $(ECO2_STAMPS)/layout.md5
	@mkdir -p $(ECO2_LOGS)
	@echo "eco2-layout: log in $(ECO2_LOGS)/eco.log"
	@RESULTS=$(ECO2_BUILD) SDC=$(BASE_SDC) FLOW_SETTINGS="$(BASE_SETTINGS)" ECO_START=$(BASE_FINAL).odb \
	  ECO_CONNECTIONS=$(ECO2_LIST) ECO_LAYERS=$(ECO2_LAYERS) \
	  $(PNR) -exit -no_splash eco2/eco.tcl > $(ECO2_LOGS)/eco.log 2>&1 \
	  || { tail -n 30 $(ECO2_LOGS)/eco.log; exit 1; }
	@cp $(BASE_BUILD)/scan_chains.txt $(ECO2_BUILD)/scan_chains.txt

eco2-layout: $(ECO2_FINAL).odb

# ----------------------------------------------------------------------------
# GDS and hand-off views of the changed layout
# ----------------------------------------------------------------------------

ECO2_VIEWS    := $(ECO2_BUILD)/views
ECO2_VIEW_SDC := $(ECO2_VIEWS)/constraints/$(notdir $(BASE_SDC))
ECO2_SDC_FILES = $(BASE_SDC) $(filter-out $(BASE_SDC),$(wildcard $(COMMON_SDC)))

.PHONY: eco2-gds eco2-views eco2

$(ECO2_FINAL).gds: $(ECO2_FINAL).def flow/gds.py
	@echo "eco2-gds: log in $(ECO2_LOGS)/gds.log"
	@$(PYTHON_EXE) flow/gds.py --def $(ECO2_FINAL).def --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(LAYOUT_LEFS) --gds $(LAYOUT_GDS) --allow-empty '$(GDS_EMPTY)' --out $@ \
	  > $(ECO2_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/gds.log; exit 1; }

eco2-gds: $(ECO2_FINAL).gds

define run_eco2_view
	@mkdir -p $(ECO2_LOGS) $(ECO2_VIEWS)
	@echo "eco2 $(2): log in $(ECO2_LOGS)/$(2).log"
	@RESULTS=$(ECO2_BUILD) SDC=$(BASE_SDC) FLOW_SETTINGS="$(BASE_SETTINGS)" $(1) \
	  $(PNR) -exit -no_splash flow/views.tcl > $(ECO2_LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(ECO2_LOGS)/$(2).log; exit 1; }
endef

$(ECO2_VIEW_SDC): $(ECO2_SDC_FILES)
	@mkdir -p $(@D)
	@for file in $(ECO2_SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(ECO2_VIEWS)/$(TOP).lef: $(ECO2_FINAL).odb
	$(call run_eco2_view,VIEW=lef,view_lef)

$(ECO2_VIEWS)/$(TOP)_ss.lib: $(ECO2_FINAL).odb $(ECO2_FINAL).spef $(ECO2_VIEW_SDC)
	$(call run_eco2_view,VIEW=lib VIEW_SCENE=ss VIEW_SDC=$(ECO2_VIEW_SDC),view_lib_ss)

$(ECO2_VIEWS)/$(TOP)_ff.lib: $(ECO2_FINAL).odb $(ECO2_FINAL).spef $(ECO2_VIEW_SDC)
	$(call run_eco2_view,VIEW=lib VIEW_SCENE=ff VIEW_SDC=$(ECO2_VIEW_SDC),view_lib_ff)

$(ECO2_VIEWS)/$(TOP)_func.sdc: $(ECO2_FINAL).odb
	$(call run_eco2_view,VIEW=sdc VIEW_MODE=func SDC=$(BASE_SDC),view_sdc_func)

$(ECO2_VIEWS)/$(TOP)_shift.sdc: $(ECO2_FINAL).odb
	$(call run_eco2_view,VIEW=sdc VIEW_MODE=shift SDC=$(SHIFT_SDC),view_sdc_shift)

$(ECO2_VIEWS)/$(TOP).v: $(ECO2_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/$(TOP)_ss.spef $(ECO2_VIEWS)/$(TOP)_ff.spef: $(ECO2_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

eco2-views: $(ECO2_FINAL).gds $(ECO2_VIEWS)/$(TOP).lef $(ECO2_VIEWS)/$(TOP)_ss.lib $(ECO2_VIEWS)/$(TOP)_ff.lib \
            $(ECO2_VIEWS)/$(TOP).v $(ECO2_VIEWS)/$(TOP)_ss.spef $(ECO2_VIEWS)/$(TOP)_ff.spef \
            $(ECO2_VIEWS)/$(TOP)_func.sdc $(ECO2_VIEWS)/$(TOP)_shift.sdc

eco2: eco2-views

# ----------------------------------------------------------------------------
# Changed layers and connections, read from the two databases
# ----------------------------------------------------------------------------

ECO2_LAYER_LIST := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7

.PHONY: eco2-changes eco2-equiv

eco2-changes: eco2-layout
	@python3 eco2/changes.py --start $(BASE_FINAL).def --final $(ECO2_FINAL).def \
	  --lef $(firstword $(LAYOUT_LEFS)) --expect-layers $(ECO2_LAYER_LIST) \
	  --layers-out $(ECO2_BUILD)/reports/eco_layers.csv --connections-out $(ECO2_BUILD)/reports/eco_connections.csv

# The changed layout's netlist proved equal to the patched RTL by the
# project's own equivalence check, beside sign-off's. It follows the views,
# so that two sub-makes never build in the change's folder at once.
eco2-equiv: eco2-views
	@$(MAKE) --no-print-directory equiv $(ECO2_VARS) EQUIV_NETLIST=$(ECO2_FINAL).v

# ----------------------------------------------------------------------------
# Sign-off and target scripts
# ----------------------------------------------------------------------------

ECO2_CFG := signoff/fayette_lin_eco2.toml

.PHONY: signoff-1.4 check-targets-eco2

# Releases 1.0, 1.2 and 1.3 are rebuilt and checked by fingerprint first;
# release 1.3's layout is the start of the frozen check. The project's own
# equivalence check (eco2-equiv) is not part of it: its checker finds no
# register relation on the changed netlist within its budget, and that
# undecided result stands as an open item beside sign-off's equiv and rtl.
signoff-1.4: eco2-synth eco2-views eco2-changes fingerprints-1.4
	@$(SIGNOFF) run $(ECO2_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fayette_lin_eco2; \
	  status=$$?; $(MAKE) check-targets-eco2 || exit 1; exit $$status

# The release 1.2 targets at 1.6 GHz on the changed layout, with its own
# netlist for the reset check, then the reach of the spares that are left
check-targets-eco2: eco2-src
	@$(MAKE) --no-print-directory check-targets BUILD=$(ECO2_BUILD) NETLIST=$(ECO2_FINAL).v SDC=$(BASE_SDC) \
	  FUNC_SDC=$(BASE_SDC) TARGETS=$(ECO2_BUILD)/targets BENCH_ROOT=$(abspath $(ECO2_SRC)) \
	  CLOCK_PORT_SPREAD=31.25 POWER_BENCH_ARGS=+period_ns=0.625
	@$(MAKE) --no-print-directory eco2-reach

# ----------------------------------------------------------------------------
# Integration datasheet tables of the change
# ----------------------------------------------------------------------------

.PHONY: eco2-model-vs-flat eco2-integration-tables

ECO2_TARGET_VARS = BUILD=$(ECO2_BUILD) NETLIST=$(ECO2_FINAL).v SDC=$(BASE_SDC) FUNC_SDC=$(BASE_SDC) \
                   TARGETS=$(ECO2_BUILD)/targets

eco2-model-vs-flat:
	@$(MAKE) --no-print-directory model-vs-flat $(ECO2_TARGET_VARS)

eco2-integration-tables:
	@$(MAKE) --no-print-directory integration-tables $(ECO2_TARGET_VARS) \
	  SIGNOFF_RESULTS=build/signoff/fayette_lin_eco2 INTEGRATION_OUT=doc/integration_tables_eco2.rst

endif

# ----------------------------------------------------------------------------
# Spares left after the change
# ----------------------------------------------------------------------------

ECO2_SPARE_LIST := doc/spare_cells_1.4.csv

.PHONY: eco2-reach eco2-spare-list

eco2-reach:
	$(call need,$(ECO2_FINAL).def $(ECO2_LIST))
	@python3 base/spares.py reach --def $(ECO2_FINAL).def $(SPARE_ARGS) --used $(ECO2_LIST) \
	  --out $(ECO2_BUILD)/reports/spare_reach.rpt

eco2-spare-list:
	$(call need,$(ECO2_FINAL).def $(ECO2_LIST))
	@python3 base/spares.py list --def $(ECO2_FINAL).def $(SPARE_ARGS) --used $(ECO2_LIST) --out $(ECO2_SPARE_LIST)

# ----------------------------------------------------------------------------
# Pictures and the lists of the hand-off
# ----------------------------------------------------------------------------

.PHONY: eco2-picture eco2-docs

ECO2_PICTURE = $(PYTHON_EXE) eco2/picture.py --def $(ECO2_FINAL).def --lef $(SPARE_LEFS) --used $(ECO2_LIST) \
               --nets $(ECO2_BUILD)/reports/eco_nets.txt

eco2-picture:
	$(call need,$(ECO2_FINAL).def $(ECO2_BUILD)/reports/eco_nets.txt)
	@$(ECO2_PICTURE) --out $(ECO2_FINAL).png > $(ECO2_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO2_LOGS)/picture.log; exit 1; }
	@$(ECO2_PICTURE) --out $(ECO2_FINAL)_csr.png --window 0,0,100,40 >> $(ECO2_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO2_LOGS)/picture.log; exit 1; }
	@tail -n 2 $(ECO2_LOGS)/picture.log

# Generated from the final databases: the changed layers and connections,
# the spare list with the used spares marked, and the pictures
eco2-docs: eco2-changes eco2-spare-list eco2-picture
	@cp $(ECO2_BUILD)/reports/eco_layers.csv doc/eco2_layers.csv
	@cp $(ECO2_BUILD)/reports/eco_connections.csv doc/eco2_connections.csv
	@cp $(ECO2_FINAL).png doc/images/fayette_lin_eco2.png
	@cp $(ECO2_FINAL)_csr.png doc/images/fayette_lin_eco2_csr.png
	@echo "eco2-docs: doc/eco2_layers.csv, doc/eco2_connections.csv, $(ECO2_SPARE_LIST), two pictures"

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
