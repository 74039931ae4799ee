# ==================================================================
# Makefile
# Build, check and sign off the DFA engine block
# ==================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
BUILD        := build
STAMPS       := $(BUILD)/stamps
CONFIG       := signoff/dfa_engine.toml

.PHONY: all help FORCE
all: place

help:
	@echo "make ci          checks run on every landing"
	@echo "make synth       synthesis to build/synth/dfa_engine.v"
	@echo "make floorplan   floorplan, macros, pins, grid and scan flops"
	@echo "make place       placement with scan chains and reports"
	@echo "make function    sign-off of the RTL and bench (lock, design, bench, mutants)"
	@echo "make early       early sign-off of the placed layout"
	@echo "make equiv       equivalence of the placed netlist with the RTL"
	@echo "make scan_sim    scan shift simulation through every chain"
	@echo "make reset_sim   four-state reset simulation of the control outputs"
	@echo "make checks      the project's own checks and their failing cases"
	@echo "make model       cache protocol models (outside CI)"

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates: each stamp is rewritten only when the hash of its files moves.
define content_stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $(STAMPS)
	@sha256sum $(2) /dev/null > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

RTL_FILES    := $(sort $(wildcard rtl/*.sv))
SDC_FILES    := $(sort $(wildcard constraints/*.sdc))

# ------------------------------------------------------------------
# Approved cells
# ------------------------------------------------------------------

APPROVED_DIR := $(BUILD)/approved
APPROVED     := $(APPROVED_DIR)/approved_cells.txt

$(eval $(call content_stamp,approved,scripts/approved_cells.tcl))

$(APPROVED): $(STAMPS)/approved.sha
	tclsh scripts/approved_cells.tcl $(APPROVED_DIR) > $(BUILD)/approved.log 2>&1 || { tail -20 $(BUILD)/approved.log; exit 1; }

.PHONY: approved
approved: $(APPROVED)

# ------------------------------------------------------------------
# Synthesis and layout stages
# ------------------------------------------------------------------

include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk
include tools/sim.mk

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

.PHONY: checks check_cells_tests floorplan_tests check_placed_cells
checks: check_cells_tests floorplan_tests check_placed_cells check_floorplan \
        equiv_tests scan_sim_tests reset_sim_tests

check_cells_tests: $(APPROVED)
	$(MAKE) -C tests/check_cells test

floorplan_tests: place
	$(MAKE) -C tests/floorplan test

check_placed_cells: place
	tclsh scripts/check_cells.tcl -approved $(APPROVED) $(LAYOUT_DIR)/3_place.def

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

.PHONY: function early lock
lock:
	signoff lock

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff_function

early: place
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD)/signoff_early

# ------------------------------------------------------------------
# Cache protocol models, outside CI
# ------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model model

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci
ci: function place early equiv scan_sim reset_sim checks
