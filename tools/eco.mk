# ==================================================================
# eco.mk
# ECO and metal fix stages, included by the top Makefile
# ==================================================================

SYNTH_TOOL        ?= gatesyn
LAYOUT_TOOL       ?= laypnr
SYNTH_SCRIPT      ?= tools/synth.tcl
SYNTH_FLAVOURS    ?= LVT RVT
SYNTH_THREADS     ?= 8
LAYOUT_THREADS    ?= 8
APPROVED_DIR      ?= $(BUILD)/approved
LAYOUT_DIR        ?= $(BUILD)/layout
SYNTH_NETLIST     ?= $(BUILD)/synth/dfa_engine.v

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/dfa_engine.v
ECO_PATCH_DIR     := $(ECO_DIR)/patch
ECO_PATCH_FILE    := $(ECO_PATCH_DIR)/patch.txt
ECO_LAYOUT_DIR    := $(ECO_DIR)/layout
FUNCTIONAL_DIR    := $(ECO_DIR)/functional
ECO_MACRO_LIBS    := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x256 fakeram7_64x256,\
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: eco_synth eco_patch eco_layout spare_fix

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The same script, libraries and constraints as the frozen design, run
# in the patched copy, whose rtl/ it reads
ECO_SYNTH_INPUTS := $(RTL_FILES) $(ECO_PATCHES) $(SDC_FILES) $(SYNTH_SCRIPT) \
                    $(APPROVED_DIR)/approved_cells.txt

$(eval $(call content_stamp,eco_synth,$(ECO_SYNTH_INPUTS)))

eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha $(ECO_SRC)/applied
	@mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT)) \
	    approved $(abspath $(APPROVED_DIR)) \
	    sdc      $(FUNC_SDC) \
	    netlist  $(abspath $@) \
	    reports  $(abspath $(ECO_SYNTH_DIR)) \
	    flavours "$(SYNTH_FLAVOURS)" \
	    threads  $(SYNTH_THREADS) \
	    > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || { tail -20 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1; }

# ------------------------------------------------------------------
# Changed registers and their cones
# ------------------------------------------------------------------

eco_patch: $(ECO_PATCH_FILE)

$(ECO_PATCH_FILE): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) flow/eco_cones.py
	@mkdir -p $(ECO_PATCH_DIR)
	python3 flow/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(APPROVED_DIR) \
	    $@ $(ECO_PATCH_DIR)/report.txt $(ECO_MACRO_LIBS) \
	    > $(ECO_PATCH_DIR)/eco_cones.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/eco_cones.log; exit 1; }
	@cat $(ECO_PATCH_DIR)/eco_cones.log

# ------------------------------------------------------------------
# Functional ECO on the routed database
# ------------------------------------------------------------------

ECO_LAYOUT_ENV := NUM_CORES=$(LAYOUT_THREADS) \
                  APPROVED_DIR=$(abspath $(APPROVED_DIR)) \
                  SDC_FILE=$(abspath $(FUNC_SDC)) \
                  RESULTS_DIR=$(abspath $(FUNCTIONAL_DIR)) \
                  ECO_BASE_DB=$(abspath $(LAYOUT_DIR))/6_final.odb \
                  ECO_PATCH=$(abspath $(ECO_PATCH_FILE))

ECO_LAYOUT_INPUTS := $(LAYOUT_DIR)/6_final.odb $(ECO_PATCH_FILE) $(SDC_FILES) \
                     $(STAGE_OPENING) flow/functional_eco.tcl flow/final_database.tcl

$(eval $(call content_stamp,functional_eco,$(ECO_LAYOUT_INPUTS)))

eco_layout: $(FUNCTIONAL_DIR)/6_final.odb

$(FUNCTIONAL_DIR)/6_final.odb: $(STAMPS)/functional_eco.sha
	@mkdir -p $(FUNCTIONAL_DIR)
	$(ECO_LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/functional_eco.tcl \
	    > $(FUNCTIONAL_DIR)/functional_eco.log 2>&1 || { tail -20 $(FUNCTIONAL_DIR)/functional_eco.log; exit 1; }
	@grep '^functional_eco:' $(FUNCTIONAL_DIR)/functional_eco.log
	tclsh scripts/check_cells.tcl -approved $(APPROVED_DIR)/approved_cells.txt $(FUNCTIONAL_DIR)/6_final.def \
	    || { rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Metal-only fix through the spare cells
# ------------------------------------------------------------------

FIX_ENV := NUM_CORES=$(LAYOUT_THREADS) \
           APPROVED_DIR=$(abspath $(APPROVED_DIR)) \
           SDC_FILE=$(abspath $(FUNC_SDC)) \
           RESULTS_DIR=$(abspath $(ECO_LAYOUT_DIR)) \
           FIX_BASE_DB=$(abspath $(LAYOUT_DIR))/6_final.odb \
           SPARE_FIX=$(abspath $(SPARE_FIX))

FIX_INPUTS := $(LAYOUT_DIR)/6_final.odb $(SPARE_FIX) $(SDC_FILES) \
              $(STAGE_OPENING) flow/spare_fix.tcl flow/final_database.tcl

$(eval $(call content_stamp,spare_fix,$(FIX_INPUTS)))

spare_fix: $(ECO_LAYOUT_DIR)/6_final.odb

$(ECO_LAYOUT_DIR)/6_final.odb: $(STAMPS)/spare_fix.sha
	@[ -n "$(SPARE_FIX)" ] || { echo "spare_fix: eco/ holds no spare mapping (*_fix.tcl)"; exit 1; }
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(FIX_ENV) $(LAYOUT_TOOL) -exit flow/spare_fix.tcl \
	    > $(ECO_LAYOUT_DIR)/spare_fix.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/spare_fix.log; exit 1; }
	@grep '^spare_fix:' $(ECO_LAYOUT_DIR)/spare_fix.log
	tclsh scripts/check_cells.tcl -approved $(APPROVED_DIR)/approved_cells.txt $(ECO_LAYOUT_DIR)/6_final.def \
	    || { rm -f $@; exit 1; }
