# ============================================================================
# eco2_layout.mk    release 1.4's metal change of release 1.3's layout
# ============================================================================

# Not part of the build or CI: the main line's release 1.4.1 is a new layout
# and needs no change of an earlier one. These rules, with signoff-1.4, ran
# from eco2/eco2.mk and power/power.mk up to the commit that the README
# names, and run there.

ifneq ($(abspath $(BUILD)),$(abspath $(ECO2_BUILD)))

# ----------------------------------------------------------------------------
# Release 1.4's database, checked against its record
# ----------------------------------------------------------------------------

.PHONY: eco2-fingerprint-check

# The sums are those of release 1.4's record and release runs (full-15,
# full-16); its final layout is also the start of release 1.5's frozen check
eco2-fingerprint-check: eco2-synth eco2-layout
	@sha256sum -c power/release-1.4.sha256 \
	  || { echo "eco2-fingerprint-check: the rebuilt release 1.4 layout differs from full-15's"; exit 1; }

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

ifneq ($(abspath $(BUILD)),$(abspath $(POWER_BUILD)))

# ----------------------------------------------------------------------------
# Power by class of release 1.4's final layout
# ----------------------------------------------------------------------------

# The dumps are those of release 1.4's own power run (check-targets-eco2);
# the tables are committed in power/analysis/release-1.4

.PHONY: power-analysis-1.4

power-analysis-1.4:
	@$(MAKE) --no-print-directory power-classes $(ECO2_TARGET_VARS) POWER_CLASSES_OUT=$(ECO2_BUILD)/targets/power_classes
	@mkdir -p $(POWER_ANALYSIS_14)
	@cp $(addprefix $(ECO2_BUILD)/targets/power_classes/,$(POWER_TABLES)) $(POWER_ANALYSIS_14)/
	@python3 power/class_table.py 1.4=$(POWER_ANALYSIS_14) > $(POWER_ANALYSIS_14)/tables.rst
	@echo "power-analysis-1.4: tables in $(POWER_ANALYSIS_14)"

endif
