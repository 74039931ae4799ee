# ==================================================================
# sim.mk
# Scan shift and reset simulations
# ==================================================================

SIM_TOOL        ?= poppy
LAYOUT_TOOL     ?= laypnr
BUILD           ?= build
LAYOUT_DIR      ?= $(BUILD)/layout
SYNTH_NETLIST   ?= $(BUILD)/synth/dfa_engine.v
SCAN_DIR        ?= $(BUILD)/scan_sim
SCAN_STAGE      ?= 3_place
RESET_DIR       ?= $(BUILD)/reset_sim
SIM_THREADS     ?= 4
SCAN_CASE       ?= swapped
RESET_CASE      ?= unpacker

CELL_MODEL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     := $(SCAN_DIR)/cells.v
MEMORY_MODELS   := $(sort $(wildcard sim/fakeram*.sv))
SIM_RTL         := rtl/dfa_pkg.sv $(filter-out rtl/dfa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_OPTIONS     := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

.PHONY: scan_sim scan_case scan_sim_tests reset_sim reset_case reset_sim_tests

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

$(CELL_MODELS): tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py $(CELL_MODEL_DIR) $@

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

SCAN_NETLIST    := $(SCAN_DIR)/dfa_engine.v
SCAN_CASE_DIR   := $(SCAN_DIR)/cases/$(SCAN_CASE)

$(SCAN_NETLIST): $(LAYOUT_DIR)/$(SCAN_STAGE).odb tests/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	PLACED_DB=$(abspath $<) NETLIST=$(abspath $@) \
	    $(LAYOUT_TOOL) -exit tests/equiv/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

# Chain order, lengths and inversions come from the DEF, which is
# written with the database
$(SCAN_DIR)/chains.svh $(SCAN_DIR)/chains.txt &: $(LAYOUT_DIR)/$(SCAN_STAGE).odb tests/scan/chains.py
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/chains.py $(LAYOUT_DIR)/$(SCAN_STAGE).def $(SCAN_DIR)/chains.svh $(SCAN_DIR)/chains.txt

# Status 0 needs the simulator's exit 0 and the bench's pass line, 1 is a
# failure that the bench reported, and 2 a run that reached no verdict
define scan_run
	@rm -f $(1)/status
	@$(SIM_TOOL) sim -nospecify $(SIM_OPTIONS) +incdir+$(SCAN_DIR) --top scan_tb \
	    tests/scan/scan_tb.sv $(CELL_MODELS) $(2) $(MEMORY_MODELS) > $(1)/scan.log 2>&1; status=$$?; \
	    grep -E '^(chain|SCAN|ERROR)' $(1)/scan.log; \
	    if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/scan.log; then status=0; \
	    elif grep -q 'SCAN FAIL' $(1)/scan.log; then status=1; else status=2; fi; \
	    echo $$status > $(1)/status; \
	    [ $$status -eq 0 ] || { echo "scan_sim: status $$status, log in $(1)/scan.log"; exit 1; }
endef

scan_sim: $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh $(CELL_MODELS) tests/scan/scan_tb.sv
	$(call scan_run,$(SCAN_DIR),$(SCAN_NETLIST))

# A netlist copy changed by tests/cases/scan_$(SCAN_CASE).awk, which
# reads the chain list first
scan_case: $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh $(CELL_MODELS) tests/scan/scan_tb.sv tests/cases/scan_$(SCAN_CASE).awk
	@mkdir -p $(SCAN_CASE_DIR)
	awk -f tests/cases/scan_$(SCAN_CASE).awk $(SCAN_DIR)/chains.txt $(SCAN_NETLIST) > $(SCAN_CASE_DIR)/dfa_engine.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_CASE_DIR)/dfa_engine.v || { echo "scan_case: $(SCAN_CASE) changed nothing"; exit 1; }
	$(call scan_run,$(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/dfa_engine.v)

scan_sim_tests:
	$(MAKE) -C tests/scan test

# ------------------------------------------------------------------
# Reset from unknown
# ------------------------------------------------------------------

RESET_CASE_DIR  := $(RESET_DIR)/cases/$(RESET_CASE)

# The simulator runs in four states, so every register starts unknown.
# Status as for the scan run.
define reset_run
	@rm -f $(1)/status
	@$(SIM_TOOL) sim $(SIM_OPTIONS) --top reset_tb tests/reset/reset_tb.sv $(2) \
	    > $(1)/$(3).log 2>&1; status=$$?; \
	    grep -E '^(core|ring|RESET|ERROR)' $(1)/$(3).log | sed 's/^/$(3): /'; \
	    if [ $$status -eq 0 ] && grep -q '^RESET PASS' $(1)/$(3).log; then status=0; \
	    elif grep -q 'RESET FAIL' $(1)/$(3).log; then status=1; else status=2; fi; \
	    echo $$status > $(1)/status; \
	    [ $$status -eq 0 ] || { echo "reset_sim: status $$status, log in $(1)/$(3).log"; exit 1; }
endef

reset_sim: $(SIM_RTL) $(SYNTH_NETLIST) $(CELL_MODELS) tests/reset/reset_tb.sv
	@mkdir -p $(RESET_DIR)
	$(call reset_run,$(RESET_DIR),$(wildcard sim/*.sv) $(SIM_RTL),rtl)
	$(call reset_run,$(RESET_DIR),-nospecify $(CELL_MODELS) $(SYNTH_NETLIST) $(MEMORY_MODELS),netlist)

# An RTL copy of the module named by the case, changed by
# tests/cases/reset_$(RESET_CASE).awk
reset_case: $(SIM_RTL) tests/reset/reset_tb.sv tests/cases/reset_$(RESET_CASE).awk
	@mkdir -p $(RESET_CASE_DIR)
	awk -f tests/cases/reset_$(RESET_CASE).awk rtl/$(RESET_CASE).sv > $(RESET_CASE_DIR)/$(RESET_CASE).sv
	@! cmp -s rtl/$(RESET_CASE).sv $(RESET_CASE_DIR)/$(RESET_CASE).sv || { echo "reset_case: $(RESET_CASE) changed nothing"; exit 1; }
	$(call reset_run,$(RESET_CASE_DIR),$(wildcard sim/*.sv) $(filter-out rtl/$(RESET_CASE).sv,$(SIM_RTL)) $(RESET_CASE_DIR)/$(RESET_CASE).sv,rtl)

reset_sim_tests:
	$(MAKE) -C tests/reset test

# ------------------------------------------------------------------
# Testbench in four states
# ------------------------------------------------------------------

BENCH_DIR       ?= $(BUILD)/bench_sim
DESIGN_FILE     ?= design.json
BENCH_FILES     ?= tb/dfa_reference.sv tb/dfa_engine_tb.sv

.PHONY: bench_sim

# Every run of the design file's bench at the grade's core period, from
# unknown registers. Status of each run as for the scan run.
bench_sim: $(SIM_RTL) $(BENCH_FILES) $(DESIGN_FILE) scripts/bench_runs.py
	@mkdir -p $(BENCH_DIR); rm -f $(BENCH_DIR)/run*.log
	@python3 scripts/bench_runs.py $(DESIGN_FILE) > $(BENCH_DIR)/runs.txt
	@failed=0; run=0; \
	while read -r period arguments; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  $(SIM_TOOL) sim $(SIM_OPTIONS) $(wildcard sim/*.sv) $(SIM_RTL) $(BENCH_FILES) --top dfa_engine_tb \
	      $$arguments +period_ns=$$period > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then status=0; \
	  elif grep -q 'BENCH FAIL' $$log; then status=1; else status=2; fi; \
	  echo "bench_sim: $$arguments: status $$status"; \
	  [ $$status -eq 0 ] || { grep -m1 'BENCH FAIL' $$log; failed=$$((failed + 1)); }; \
	done < $(BENCH_DIR)/runs.txt; \
	[ $$run -gt 0 ] || { echo "bench_sim: no run in $(DESIGN_FILE)"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "bench_sim: $$failed of $$run runs failed, logs in $(BENCH_DIR)"; exit 1; }; \
	echo "bench_sim: PASS, $$run runs"
