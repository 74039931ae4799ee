# ==================================================================
# synth.mk
# Synthesis rule, included by the top Makefile
# ==================================================================

SYNTH_TOOL      ?= gatesyn
SYNTH_SCRIPT    ?= tools/synth.tcl
APPROVED_DIR    ?= $(BUILD)/approved
SYNTH_DIR       ?= $(BUILD)/synth
SYNTH_NETLIST   ?= $(SYNTH_DIR)/dfa_engine.v
SYNTH_SDC       ?= $(FUNC_SDC)
SYNTH_FLAVOURS  ?= LVT RVT
SYNTH_THREADS   ?= 8

SYNTH_INPUTS    := $(wildcard rtl/*.sv) $(sort $(SYNTH_SDC) $(FUNC_SDC_INPUTS)) \
                   $(SYNTH_SCRIPT) $(APPROVED_DIR)/approved_cells.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) \
	    approved $(APPROVED_DIR) \
	    sdc      $(SYNTH_SDC) \
	    netlist  $@ \
	    reports  $(SYNTH_DIR) \
	    flavours "$(SYNTH_FLAVOURS)" \
	    threads  $(SYNTH_THREADS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
