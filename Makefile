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
	@echo "make function    sign-off of the RTL and bench (lock, design, bench, coverage, mutants)"
	@echo "make eco_function  the same on the fix's patched RTL and bench"
	@echo "make eco_patch   changed register inputs of the patched RTL against the frozen netlist"
	@echo "make spare_fix   metal-only fix of eco/bypass_fix.tcl on the routed database (build/eco/layout)"
	@echo "make eco_layout  functional ECO of the patches in eco/ on the routed database (build/eco/functional)"
	@echo "make early       early sign-off of the placed layout"
	@echo "make equiv       equivalence of the placed netlist with the RTL"
	@echo "make scan_sim    scan shift simulation through every chain"
	@echo "make reset_sim   four-state reset simulation of the control outputs"
	@echo "make checks      the project's own checks and their failing cases"
	@echo "make route       clock tree, routing and fill to build/layout/6_final.odb"
	@echo "make gds         GDS of the routed design"
	@echo "make signoff     full rebuild to GDS and the fix, the sign-off command and the own checks on both"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF, constraints and spare list of the fixed database"
	@echo "make final_picture  picture of the routed layout"
	@echo "make spare_picture  picture of the routed layout with the spare clusters marked"
	@echo "make fix_picture  picture of the fixed layout with the used spares marked"
	@echo "make fix_masks   layers of the fixed GDS that differ from the base GDS"
	@echo "make hold_padding  hold buffers by class at the clock tree and repair stages"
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

# An ECO on the routed database takes its RTL and bench changes as
# patches in eco/, applied to a copy of the sources
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CONFIG   := signoff/dfa_engine_fix.toml
SPARE_FIX    := eco/bypass_fix.tcl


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
include tools/eco.mk
include tools/equiv.mk
include tools/sim.mk

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

.PHONY: checks check_cells_tests floorplan_tests check_placed_cells check_spares spare_tests
checks: check_cells_tests floorplan_tests check_placed_cells check_floorplan \
        check_spares spare_tests equiv_tests scan_sim_tests reset_sim_tests

check_cells_tests: $(APPROVED)
	$(MAKE) -C tests/check_cells test

floorplan_tests: place
	$(MAKE) -C tests/floorplan test

check_placed_cells: place
	tclsh scripts/check_cells.tcl -approved $(APPROVED) $(LAYOUT_DIR)/3_place.def

check_spares: place flow/check_spares.tcl
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/check_spares.tcl > $(LAYOUT_DIR)/check_spares.log 2>&1; status=$$?; \
	    grep -E '^(ok|MISS|check_spares)' $(LAYOUT_DIR)/check_spares.log; exit $$status

spare_tests: place
	$(MAKE) -C tests/spares test LAYOUT_TOOL=$(LAYOUT_TOOL)

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

.PHONY: function early lock
lock:
	signoff lock

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

early: place
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD)/signoff_early

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The open layout viewer streams the routed DEF with the cells' layouts
PYTHON_EXE   ?= python3
GDS_FILE     := $(LAYOUT_DIR)/6_final.gds

$(GDS_FILE): $(LAYOUT_DIR)/6_final.odb flow/gds.py
	APPROVED_DIR=$(abspath $(APPROVED_DIR)) $(PYTHON_EXE) flow/gds.py $(LAYOUT_DIR)/6_final.def $@ \
	    > $(LAYOUT_DIR)/6_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_gds.log; exit 1; }

.PHONY: gds
gds: $(GDS_FILE)

# ------------------------------------------------------------------
# ECO sources
# ------------------------------------------------------------------

$(eval $(call content_stamp,eco_sources,$(RTL_FILES) tb/dfa_engine_tb.sv tb/dfa_reference.sv $(SDC_FILES) $(ECO_PATCHES)))

$(ECO_SRC)/applied: $(STAMPS)/eco_sources.sha
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco_sources: eco/ holds no patch"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	touch $@

.PHONY: eco_sources eco_function eco_gds
eco_sources: $(ECO_SRC)/applied

eco_function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_eco_function

ECO_GDS_FILE := $(ECO_LAYOUT_DIR)/6_final.gds

$(ECO_GDS_FILE): $(ECO_LAYOUT_DIR)/6_final.odb flow/gds.py
	APPROVED_DIR=$(abspath $(APPROVED_DIR)) $(PYTHON_EXE) flow/gds.py $(ECO_LAYOUT_DIR)/6_final.def $@ \
	    > $(ECO_LAYOUT_DIR)/6_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/6_gds.log; exit 1; }

eco_gds: $(ECO_GDS_FILE)

# Layers of the fixed GDS that differ from release 2.0's, the masks that
# the fix changes
.PHONY: fix_masks
fix_masks: $(ECO_LAYOUT_DIR)/reports/fix_masks.rpt

$(ECO_LAYOUT_DIR)/reports/fix_masks.rpt: $(GDS_FILE) $(ECO_GDS_FILE) flow/mask_diff.py
	NUM_CORES=$(LAYOUT_THREADS) $(PYTHON_EXE) flow/mask_diff.py $(GDS_FILE) $(ECO_GDS_FILE) $@
	@grep changed $@

# ------------------------------------------------------------------
# Picture of the routed layout
# ------------------------------------------------------------------

# doc/images/dfa_engine_routed.png is a copy of this picture
.PHONY: final_picture
final_picture: $(LAYOUT_DIR)/6_final.png

# doc/images/dfa_engine_spares.png is a copy of this picture, with the
# spare clusters marked over the routed layout's M2 to M5
.PHONY: spare_picture
spare_picture: $(LAYOUT_DIR)/6_final_spares.png

$(LAYOUT_DIR)/6_final_spares.png: $(GDS_FILE) flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py $(LAYOUT_DIR)/6_final.def $(GDS_FILE) $@ \
	    > $(LAYOUT_DIR)/6_final_spares.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_spares.log; exit 1; }

# doc/images/dfa_engine_fix.png is a copy of this picture, with the used
# spares marked over the fixed layout
.PHONY: fix_picture
fix_picture: $(ECO_LAYOUT_DIR)/6_final_spares.png

$(ECO_LAYOUT_DIR)/6_final_spares.png: $(ECO_GDS_FILE) flow/spare_picture.py $(SPARE_FIX)
	SPARE_FIX=$(SPARE_FIX) $(PYTHON_EXE) flow/spare_picture.py $(ECO_LAYOUT_DIR)/6_final.def $(ECO_GDS_FILE) $@ \
	    > $(ECO_LAYOUT_DIR)/6_final_spares.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/6_final_spares.log; exit 1; }

$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.odb flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_STAGE=6_final PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    $(OPEN_TOOL) -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/6_final_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_picture.log; exit 1; }

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Everything that chip integration receives, from the fixed database of
# the last make signoff: the database and GDS, abstract LEF, Liberty and
# SPEF at SS and FF, netlist, constraints of every mode, the list of spare
# cells with the used ones marked, the approved-list script with the cells
# it removed, the sign-off reports and own checks' results of the fix and
# of the release 2.0 database it started from, and a manifest of the
# commit, the run and a checksum of each file. A missing or empty item
# fails the target.
HANDOFF_RUN   ?= 20_release
HANDOFF_FILES := dfa_engine.odb dfa_engine.def dfa_engine.gds dfa_engine.lef \
                 dfa_engine_slow.lib dfa_engine_fast.lib dfa_engine.v \
                 dfa_engine_slow.spef dfa_engine_fast.spef \
                 dfa_engine_func.sdc dfa_engine_shift.sdc dfa_engine_capture.sdc \
                 spare_cells.txt approved_cells.tcl removed_cells.txt \
                 signoff_report.txt signoff_report.json own_checks.txt \
                 base_signoff_report.txt base_own_checks.txt

.PHONY: handoff
handoff: eco_gds $(APPROVED)
	@for file in $(BUILD)/signoff_eco_report.txt $(BUILD)/signoff_eco/report.json $(BUILD)/eco_own_checks.txt \
	             $(BUILD)/signoff_report.txt $(BUILD)/own_checks.txt; do \
	  [ -s $$file ] || { echo "handoff: $$file is missing, run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	$(MAKE) handoff_views $(ECO_KEEP) LAYOUT_DIR=$(ECO_LAYOUT_DIR)
	cp $(ECO_LAYOUT_DIR)/6_final.odb $(HANDOFF_DIR)/dfa_engine.odb
	cp $(ECO_LAYOUT_DIR)/6_final.def $(HANDOFF_DIR)/dfa_engine.def
	cp $(ECO_GDS_FILE) $(HANDOFF_DIR)/dfa_engine.gds
	cp scripts/approved_cells.tcl $(APPROVED_DIR)/removed_cells.txt $(HANDOFF_DIR)/
	cp $(BUILD)/signoff_eco_report.txt $(HANDOFF_DIR)/signoff_report.txt
	cp $(BUILD)/signoff_eco/report.json $(HANDOFF_DIR)/signoff_report.json
	cp $(BUILD)/eco_own_checks.txt $(HANDOFF_DIR)/own_checks.txt
	cp $(BUILD)/signoff_report.txt $(HANDOFF_DIR)/base_signoff_report.txt
	cp $(BUILD)/own_checks.txt $(HANDOFF_DIR)/base_own_checks.txt
	@cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD); \
	git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.rst' || commit="$$commit, with local changes"; \
	cd $(HANDOFF_DIR) && { \
	  echo "# dfa_engine hand-off, written by make handoff"; \
	  echo "commit    $$commit"; \
	  echo "run       $(HANDOFF_RUN)"; \
	  echo "database  release 2.0 with the cache bypass fix in metal"; \
	  echo "verdict   base: $$(tail -1 base_signoff_report.txt)"; \
	  echo "verdict   fix:  $$(tail -1 signoff_report.txt)"; \
	  echo "spares    $$(grep -c ' used$$' spare_cells.txt) used, $$(grep -c ' free$$' spare_cells.txt) free, $$(grep -c ' tie$$' spare_cells.txt) tie cells"; \
	  echo "# sha256 and file"; \
	  sha256sum $(HANDOFF_FILES); \
	} > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------

# Every check of the sign-off command in every mode, then the project's
# own checks of the routed design, first on the release 2.0 database and
# then on the fixed database. A failed own check whose key stands in
# signoff/pending is reported and does not stop the target.
OWN_CHECKS   := scan_shift reset_unknown approved_cells clock_tree floorplan spares

# $(1) configuration, $(2) sign-off folder, $(3) report, $(4) prefix of
# the own check targets and pending keys
define signoff_level
	signoff run $(1) --out $(BUILD)/$(2) | tee $(BUILD)/$(3) || status=1; \
	rm -f $(BUILD)/$(4)own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $(4)final_$$check > $(BUILD)/$(4)final_$$check.log 2>&1; then \
	    result="own   $(4)$$check: PASS"; \
	  elif grep -q "^$(4)$$check " signoff/pending; then \
	    result="own   $(4)$$check: FAIL, listed as pending (log in $(BUILD)/$(4)final_$$check.log)"; \
	  else \
	    result="own   $(4)$$check: FAIL (log in $(BUILD)/$(4)final_$$check.log)"; status=1; \
	  fi; \
	  echo "$$result" | tee -a $(BUILD)/$(4)own_checks.txt; \
	done
endef

.PHONY: signoff $(addprefix final_,$(OWN_CHECKS)) $(addprefix eco_final_,$(OWN_CHECKS))
signoff: gds eco_gds eco_patch fix_masks
	@status=0; \
	$(call signoff_level,$(CONFIG),signoff,signoff_report.txt,); \
	$(call signoff_level,$(ECO_CONFIG),signoff_eco,signoff_eco_report.txt,eco_); \
	exit $$status

final_scan_shift: route
	$(MAKE) scan_sim SCAN_STAGE=6_final SCAN_DIR=$(BUILD)/scan_sim_final

final_reset_unknown:
	$(MAKE) reset_sim

final_approved_cells: route $(APPROVED)
	tclsh scripts/check_cells.tcl -approved $(APPROVED) $(LAYOUT_DIR)/6_final.def

final_clock_tree: route
	$(MAKE) check_clock CLOCK_STAGE=6_final
	$(MAKE) -C tests/clock test

final_floorplan: route
	$(LAYOUT_ENV) PLACED_DEF=$(abspath $(LAYOUT_DIR))/6_final.def $(OPEN_TOOL) -exit flow/check_floorplan.tcl

final_spares: route
	$(LAYOUT_ENV) SPARE_DB=$(abspath $(LAYOUT_DIR))/6_final.odb $(LAYOUT_TOOL) -exit flow/check_spares.tcl

# The same checks on the fixed database and the patched sources. The
# sub-makes take the fix's folders, and never remake the fixed database
# or netlist with the rules of the frozen design.
ECO_RTL      := $(ECO_SRC)/rtl/dfa_pkg.sv $(filter-out $(ECO_SRC)/rtl/dfa_pkg.sv,$(addprefix $(ECO_SRC)/,$(RTL_FILES)))
ECO_KEEP     := -o $(ECO_LAYOUT_DIR)/6_final.odb -o $(ECO_SYNTH_NETLIST)

eco_final_scan_shift: spare_fix
	$(MAKE) scan_sim $(ECO_KEEP) LAYOUT_DIR=$(ECO_LAYOUT_DIR) SCAN_STAGE=6_final SCAN_DIR=$(ECO_DIR)/scan_sim

eco_final_reset_unknown: eco_synth
	$(MAKE) reset_sim $(ECO_KEEP) SIM_RTL="$(ECO_RTL)" SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) RESET_DIR=$(ECO_DIR)/reset_sim

eco_final_approved_cells: spare_fix $(APPROVED)
	tclsh scripts/check_cells.tcl -approved $(APPROVED) $(ECO_LAYOUT_DIR)/6_final.def

eco_final_clock_tree: spare_fix
	$(MAKE) check_clock $(ECO_KEEP) LAYOUT_DIR=$(ECO_LAYOUT_DIR) CLOCK_STAGE=6_final

eco_final_floorplan: spare_fix
	$(LAYOUT_ENV) PLACED_DEF=$(abspath $(ECO_LAYOUT_DIR))/6_final.def $(OPEN_TOOL) -exit flow/check_floorplan.tcl

# The spare check with the fix's list of used spares, and a copy of the
# fixed database with one used spare put back on its tie net, which must
# fail
eco_final_spares: spare_fix
	$(LAYOUT_ENV) SPARE_FIX=$(abspath $(SPARE_FIX)) SPARE_DB=$(abspath $(ECO_LAYOUT_DIR))/6_final.odb \
	    $(LAYOUT_TOOL) -exit flow/check_spares.tcl
	$(MAKE) -C tests/spares fix_test LAYOUT_TOOL=$(LAYOUT_TOOL) FIXED_DB=$(abspath $(ECO_LAYOUT_DIR))/6_final.odb \
	    SPARE_FIX=$(abspath $(SPARE_FIX))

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
ci: function eco_function place early equiv scan_sim reset_sim checks
