# ============================================================================
# tools.mk    tool commands, synthesis and equivalence rules
# ============================================================================

# Commands   SYNTH, PNR, SIM, EQUIV with their fixed options; BUILD (build/fayette_lin)
# Inputs     RTL_FILES and RTL_INCLUDES (from design.json), FUNC_SDC, SHIFT_SDC,
#            PLATFORM_DIR, SYNTH_LIBS (slow corner), SYNTH_LEFS
# Targets    synth: $(BUILD)/synth/fayette_lin.v, with stages/ and reports/ beside it
#            equiv: $(BUILD)/equiv/passed, EQUIV_NETLIST proved against the RTL

tools_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

PNR_THREADS   ?= 8
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4

SYNTH ?= gatesyn
PNR   ?= laypnr -no_init -threads $(PNR_THREADS)
SIM   ?= poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
EQUIV ?= eqcheck

# Options of the place-and-route tool's own, sourced by the clock tree stage
PNR_HOOKS ?= tools/pnr_hooks.tcl

# A netlist runs from X with the kit's cell models, given as a library file
SIM_NETLIST_FLAGS ?= -nospecify --timescale 1ns/1ps
SIM_LIBRARY_FLAG  ?= -v
SIM_TOP_FLAG      ?= --top

# RTL modules without a time unit take the bench's
SIM_RTL_FLAGS ?= --timescale 1ns/1ps

# Every register of a module and its instances starts at a value drawn from
# the seed: $(call SIM_RANDOM_INIT,SEED,MODULE)
SIM_RANDOM_INIT ?= --two-state=random:$(1) --two-state-module $(2)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

TOP         ?= fayette_lin
BUILD       ?= build/fayette_lin
DESIGN_JSON ?= design.json
SIGNOFF_DIR ?= /opt/signoff
FUNC_SDC    ?= constraints/fayette_lin_func.sdc
SHIFT_SDC   ?= constraints/fayette_lin_shift.sdc
COMMON_SDC  ?= constraints/fayette_lin_common.tcl

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
                  $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES    ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM

# The first Vt gives the flops. The script fails if SLVT passes its share.
SYNTH_VT           ?= LVT RVT SLVT
SYNTH_SLVT_MAX_PCT ?= 32
SYNTH_EFFORT       ?= high
SYNTH_FIGURES      ?= leak_price 0.1 derate 0.05
SYNTH_EXTRA_DONT_USE ?=

vt_tag = $(if $(filter SLVT,$(1)),SL,$(if $(filter LVT,$(1)),L,R))

# The SRAM macro of the release (release 1.6 takes fakeram_256x128)
SRAM_MASTER ?= fakeram_256x64

SYNTH_LIBS ?= $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
              $(LIB_DIR)/$(SRAM_MASTER).lib
SYNTH_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A result is redone when the content of its inputs changes, not their dates.
# $(call tools_stamp,FILE,INPUTS,SETTINGS) rewrites FILE only if the sums differ.
define tools_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) && echo '$(strip $(3))'; } > $(1).new.$$$$; \
	  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

.PHONY: tools-always
tools-always:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR    := $(BUILD)/synth
SYNTH_INPUTS  = $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(COMMON_SDC)

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.md5: tools-always
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	$(call tools_stamp,$@,$(SYNTH_INPUTS),$(TOP) $(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_FIGURES) $(SYNTH_EXTRA_DONT_USE) $(SYNTH_SLVT_MAX_PCT) $(SYNTH_LIBS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.md5
	@echo "synth: $(TOP) -> $@"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $@
	@SYNTH_TOP='$(TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_SDC='$(FUNC_SDC)' SIGNOFF_DIR='$(SIGNOFF_DIR)' \
	 SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_FIGURES='$(SYNTH_FIGURES)' \
	 SYNTH_EXTRA_DONT_USE='$(SYNTH_EXTRA_DONT_USE)' SYNTH_SLVT_MAX_PCT='$(SYNTH_SLVT_MAX_PCT)' \
	 SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	 RTL_FILES='$(RTL_FILES)' RTL_INCLUDES='$(RTL_INCLUDES)' \
	 $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	     || { tail -n 20 $(SYNTH_DIR)/synth.log; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@sed -n '/^Kind/,/^$$/p;/^Vt/,/^$$/p' $(SYNTH_DIR)/reports/summary.rpt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The check runs in functional mode: scan_en is held low, and the scan outputs
# are removed from the reference and from a copy of the netlist, because the
# chains are stitched in layout only. The checker refuses inputs in its
# working folder, so they go one folder below it.
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_WALL_S  ?= 3600
EQUIV_CLOCKS  ?= core_clk cfg_clk
EQUIV_HOLD    ?= scan_en
EQUIV_REMOVED ?= scan_out

comma := ,
close := )
yaml_list  = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]
yaml_zeros = {$(subst @, ,$(subst $(eval) ,$(comma) ,$(foreach item,$(1),$(item):@0)))}

# The port leaves the module header, wherever it stands in the list, and its
# declaration becomes a wire
remove_port = -e 's/,\s*$(1)\s*\)\s*;/);/;' \
              -e 's/\(\s*$(1)\s*,\s*/(/;' \
              -e 's/,\s*$(1)\s*,/,/;' \
              -e 's/^(\s*)output(\s.*?\s)$(1);/$$1wire$$2$(1);/m;'

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.md5: tools-always
	$(call tools_stamp,$@,$(RTL_FILES) $(EQUIV_NETLIST) tools/eqcheck_job.yaml,$(EQUIV_CLOCKS) $(EQUIV_HOLD) $(EQUIV_REMOVED) $(EQUIV_WALL_S))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.md5 $(SYNTH_DIR)/$(TOP).v
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)/in $@ && mkdir -p $(EQUIV_DIR)/in

	@$(SYNTH) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	     $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) $(foreach folder,$(RTL_INCLUDES),-I $(folder)) \
	     --ignore-assertions --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/ref.findings \
	     -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	     || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@perl -0777 -p $(foreach port,$(EQUIV_REMOVED),$(call remove_port,$(port))) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@cp -rl $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages 2>/dev/null || cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

# An x of the reference may take any value where the findings report one
	@golden_x=free; \
	 if grep -qwE '^(x|undriven|full_case|parallel_case)' $(EQUIV_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	 sed -e "s|@TOP@|$(TOP)|g" -e "s|@GOLDEN_X@|$$golden_x|" \
	     -e "s|@LIBS@|$(call yaml_list,$(SYNTH_LIBS))|" -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" \
	     -e "s|@HOLD@|$(call yaml_zeros,$(EQUIV_HOLD))|" \
	     -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	     tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml

	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 \
	     || { status=$$?; grep -h 'Verdict' eqcheck.log; echo "equiv: failed with exit $$status, see $(EQUIV_DIR)/eqcheck.log"; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/eqcheck.log | sed 's/^.*Verdict/Verdict/' | tee $@

.DEFAULT_GOAL := $(tools_default_goal)
