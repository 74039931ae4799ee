# ==================================================================
# equiv.mk
# Equivalence of the placed netlist with the RTL
# ==================================================================

EQUIV_TOOL      ?= eqcheck
REF_TOOL        ?= gatesyn
LAYOUT_TOOL     ?= laypnr
BUILD           ?= build
LAYOUT_DIR      ?= $(BUILD)/layout
APPROVED_DIR    ?= $(BUILD)/approved
SYNTH_DIR       ?= $(BUILD)/synth
EQUIV_DIR       ?= $(BUILD)/equiv
EQUIV_THREADS   ?= 4
EQUIV_BUDGET_S  ?= 1200
EQUIV_CASE      ?= one_gate

EQUIV_RTL       := rtl/dfa_pkg.sv $(filter-out rtl/dfa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQUIV_MACROS    := fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64
EQUIV_REF       := $(EQUIV_DIR)/inputs/ref.v
EQUIV_NETLIST   := $(EQUIV_DIR)/inputs/dfa_engine.v
EQUIV_CASE_DIR  := $(EQUIV_DIR)/cases/$(EQUIV_CASE)

# Libraries of the placement, found when the recipe runs because the
# approved copies may not exist yet when make reads this file
EQUIV_LIBS       = $$(readlink -f $(APPROVED_DIR)/asap7sc7p5t_*_SS_*.lib*) \
                   $(foreach macro,$(EQUIV_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equiv equiv_case equiv_tests

# ------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------

$(EQUIV_REF): $(EQUIV_RTL) $(APPROVED_DIR)/approved_cells.txt tools/equiv.mk
	@mkdir -p $(@D)
	libraries=""; for library in $(EQUIV_LIBS); do libraries="$$libraries --lib $$library"; done; \
	$(REF_TOOL) ref --top dfa_engine $$libraries --remove-port scan_out --threads $(EQUIV_THREADS) \
	    --findings $(@D)/ref.findings -o $@ $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# The scan outputs are compared by the shift simulation, not here
$(EQUIV_NETLIST): $(LAYOUT_DIR)/3_place.odb tests/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	PLACED_DB=$(abspath $<) NETLIST=$(abspath $@) DROP_PORTS='scan_out*' \
	    $(LAYOUT_TOOL) -exit tests/equiv/write_netlist.tcl \
	    > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }

# ------------------------------------------------------------------
# Job and run
# ------------------------------------------------------------------

# The checker refuses paths through a link (build/ is one) and inputs in
# its own folder, so it runs in the real folder with inputs/ below it.
# Both clocks are listed, which needs control_rule off, so glitches and
# crossings are left to other checks.
define equiv_job
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/dfa_engine.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dfa_engine'"; \
	  echo "verilog_design2_top: 'dfa_engine'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['$$(readlink -f $(SYNTH_DIR)/stages)']"; \
	  echo "budget_wall_s: $(2)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
endef

# Only exit 0 with an equivalent verdict passes; no answer (2) fails
define equiv_run
	@test -d $(SYNTH_DIR)/stages || { echo "equiv: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	$(call equiv_job,$(1),$(2))
	@rm -f $(1)/status
	@cd $$(readlink -f $(1)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    echo $$status > status; \
	    grep -h 'Verdict' eqcheck.out | sed 's/^.*Verdict/Verdict/' | cut -c1-200; \
	    grep -hi 'diagnosis: suspect' eqcheck.out | sed 's/^.*diagnosis/diagnosis/' | head -5; \
	    [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' eqcheck.out || { echo "equiv: exit $$status in $(1)"; exit 1; }
endef

equiv: $(EQUIV_REF) $(EQUIV_NETLIST) $(SYNTH_DIR)/dfa_engine.v
	$(call equiv_run,$(EQUIV_DIR),$(EQUIV_BUDGET_S))

# ------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------

# A netlist copy changed by tests/cases/equiv_$(EQUIV_CASE).awk, with
# the reference copied beside it
equiv_case: $(EQUIV_REF) $(EQUIV_NETLIST) $(SYNTH_DIR)/dfa_engine.v tests/cases/equiv_$(EQUIV_CASE).awk
	@mkdir -p $(EQUIV_CASE_DIR)/inputs
	cp $(EQUIV_REF) $(EQUIV_REF).boxes $(EQUIV_CASE_DIR)/inputs/
	awk -f tests/cases/equiv_$(EQUIV_CASE).awk $(EQUIV_NETLIST) > $(EQUIV_CASE_DIR)/inputs/dfa_engine.v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_CASE_DIR)/inputs/dfa_engine.v || { echo "equiv_case: $(EQUIV_CASE) changed nothing"; exit 1; }
	$(call equiv_run,$(EQUIV_CASE_DIR),600)

equiv_tests:
	$(MAKE) -C tests/equiv test
