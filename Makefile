# ==================================================================
# Makefile
# Build, check and sign off the DFA engine block
# ==================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

# Speed grade: each has its own sign-off configuration, functional
# constraints and build folder, on the same RTL, bench and flow
GRADE        ?= 850mhz
ifeq ($(GRADE),850mhz)
BUILD        := build
CONFIG       := signoff/dfa_engine.toml
DESIGN_FILE  := design.json
FUNC_SDC     := constraints/func.sdc
else ifeq ($(GRADE),1ghz)
BUILD        := build/1ghz
CONFIG       := signoff/dfa_engine_1ghz.toml
DESIGN_FILE  := design_1ghz.json
FUNC_SDC     := constraints/func_1ghz.sdc
else
$(error GRADE is 850mhz or 1ghz, not $(GRADE))
endif
FUNC_SDC_INPUTS := $(sort $(FUNC_SDC) constraints/func.sdc constraints/common.sdc)
STAMPS       := $(BUILD)/stamps

.PHONY: all help FORCE
all: place

help:
	@echo "make ci          checks run on every landing"
	@echo "GRADE=1ghz       any target for the 1 GHz grade, in build/1ghz (default GRADE=850mhz, in build)"
	@echo "make bench_checks  lock, design and bench checks of the grade's configuration"
	@echo "make synth       synthesis to build/synth/dfa_engine.v"
	@echo "make floorplan   floorplan, macros, pins, grid and scan flops"
	@echo "make place       placement with scan chains and reports"
	@echo "make function    sign-off of the RTL and bench (lock, design, bench, coverage, mutants)"
	@echo "make eco_patch   changed register inputs of the patched RTL against the frozen netlist"
	@echo "make spare_fix   metal-only fix of the mapping in eco/ on the routed database (build/eco/layout)"
	@echo "make eco_layout  functional ECO of the patches in eco/ on the routed database (build/eco/functional)"
	@echo "make early       early sign-off of the placed layout"
	@echo "make equiv       equivalence of the placed netlist with the RTL"
	@echo "make scan_sim    scan shift simulation through every chain"
	@echo "make reset_sim   four-state reset simulation of the control outputs"
	@echo "make bench_sim   every bench run of the grade in the four-state simulator"
	@echo "make checks      the project's own checks and their failing cases"
	@echo "make route       clock tree, routing and fill to build/layout/6_final.odb"
	@echo "make gds         GDS of the routed design"
	@echo "make signoff     both grades: full rebuild to GDS, the sign-off command and the own checks"
	@echo "make grade_signoff  the same for one grade (GRADE=...); SIGNOFF_ARGS=--record renews its figures"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF, constraints and spare list in build/handoff"
	@echo "make lef_pins    both grades' hand-off LEF views compared, outline and pins"
	@echo "make final_picture  picture of the routed layout"
	@echo "make spare_picture  picture of the routed layout with the spare clusters marked"
	@echo "make fix_picture  picture of the fixed layout with the used spares marked"
	@echo "make fix_masks   layers of the fixed GDS that differ from the base GDS"
	@echo "make hold_padding  hold buffers by class at the clock tree and repair stages"
	@echo "make ring_ports  earliest and latest changes at the ring ports"
	@echo "make tap_arrivals  clock arrival at each trunk buffer (TAP_STAGE=4_cts or 6_final; TAP_RULES=1)"
	@echo "make endpoint_classes  failing setup endpoints by class (CLASS_STAGE=3_place, 4_1_tree or 4_cts; CLASS_ROUTE=1)"
	@echo "make unit_share  instances, area and SLVT by unit, endpoints under UNIT_BUDGET (after make signoff)"
	@echo "make reset_window  ring reset fall window of the command state at SS and FF (after make signoff)"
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
# A metal-only fix takes its mapping of spares from eco/
SPARE_FIX    := $(firstword $(wildcard eco/*_fix.tcl))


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

floorplan_tests: place pin_list_test
	$(MAKE) -C tests/floorplan test

# The floorplan stage stops on a pin list that moves a pin off its side
PIN_CASE_DIR := $(BUILD)/layout_scratch/pin_list_case
.PHONY: pin_list_test
pin_list_test: $(SYNTH_NETLIST) $(APPROVED_DIR)/approved_cells.txt
	@rm -rf $(PIN_CASE_DIR); mkdir -p $(PIN_CASE_DIR)
	awk -f tests/cases/pin_list_off_side.awk flow/pin_places.txt > $(PIN_CASE_DIR)/pin_places.txt
	@! cmp -s flow/pin_places.txt $(PIN_CASE_DIR)/pin_places.txt || { echo "the case moved no pin"; exit 1; }
	@! $(LAYOUT_ENV) RESULTS_DIR=$(abspath $(PIN_CASE_DIR)) PIN_LIST=$(abspath $(PIN_CASE_DIR))/pin_places.txt \
	    $(LAYOUT_TOOL) -exit flow/floorplan.tcl > $(PIN_CASE_DIR)/floorplan.log 2>&1 \
	    || { echo "FAIL  pin_list: the floorplan took a pin off its side"; exit 1; }
	@grep -q 'pin payload_valid lies off its right span' $(PIN_CASE_DIR)/floorplan.log \
	    || { tail -5 $(PIN_CASE_DIR)/floorplan.log; echo "FAIL  pin_list: no message on the moved pin"; exit 1; }
	@echo "pass  pin_list (the floorplan stops on a pin off its side)"

check_placed_cells: place
	tclsh scripts/check_cells.tcl -approved $(APPROVED) $(LAYOUT_DIR)/3_place.def

check_spares: place flow/check_spares.tcl
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/check_spares.tcl > $(LAYOUT_DIR)/check_spares.log 2>&1; status=$$?; \
	    grep -E '^(ok|MISS|check_spares)' $(LAYOUT_DIR)/check_spares.log; exit $$status

spare_tests: place
	$(MAKE) -C tests/spares test LAYOUT_TOOL=$(LAYOUT_TOOL)

# Failing setup endpoints of a stage by class, at the slow corner.
# CLASS_ROUTE=1 times the stage's database after a global route, and
# CLASS_SLACK (ps) takes the endpoints under that slack instead, and
# CLASS_SPEF times the stage with those extracted parasitics.
CLASS_STAGE  ?= 4_cts
CLASS_ROUTE  ?= 0
CLASS_SLACK  ?= 0
CLASS_SPEF   ?=
CLASS_NAME   := $(CLASS_STAGE)$(if $(filter 1,$(CLASS_ROUTE)),_global)$(if $(CLASS_SPEF),_extracted)

.PHONY: endpoint_classes
endpoint_classes: $(LAYOUT_DIR)/$(CLASS_STAGE).odb scripts/endpoint_classes.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) CLASS_DB=$(abspath $(LAYOUT_DIR))/$(CLASS_STAGE).odb \
	    CLASS_TREE=$(if $(filter 2_% 3_%,$(CLASS_STAGE)),0,1) \
	    CLASS_ROUTE=$(CLASS_ROUTE) CLASS_SLACK=$(CLASS_SLACK) CLASS_SPEF=$(if $(CLASS_SPEF),$(abspath $(CLASS_SPEF))) CLASS_REPORT=$(abspath $(LAYOUT_DIR))/reports/$(CLASS_NAME)_classes.rpt \
	    $(LAYOUT_TOOL) -exit scripts/endpoint_classes.tcl > $(LAYOUT_DIR)/$(CLASS_NAME)_classes.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(CLASS_NAME)_classes.log; exit 1; }
	@grep -A19 '^endpoint_classes:' $(LAYOUT_DIR)/$(CLASS_NAME)_classes.log

# Clock arrival at each trunk buffer: as the tree stage estimates it
# (TAP_STAGE=4_cts), also from the extraction rules (TAP_RULES=1), or
# extracted by sign-off (TAP_STAGE=6_final, after make signoff)
TAP_STAGE    ?= 4_cts
TAP_RULES    ?= 0
TAP_SPEF     := $(if $(filter 6_final,$(TAP_STAGE)),$(abspath $(BUILD))/signoff/parasitics/SS.spef)
TAP_NAME     := $(TAP_STAGE)$(if $(filter 1,$(TAP_RULES)),_rules)

.PHONY: tap_arrivals
tap_arrivals: $(LAYOUT_DIR)/$(TAP_STAGE).odb scripts/tap_arrivals.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) TAP_DB=$(abspath $(LAYOUT_DIR))/$(TAP_STAGE).odb TAP_SPEF=$(TAP_SPEF) \
	    TAP_HOOK=$(if $(filter 1,$(TAP_RULES)),$(ESTIMATE_HOOK)) \
	    TAP_REPORT=$(abspath $(LAYOUT_DIR))/reports/$(TAP_NAME)_taps.rpt \
	    $(LAYOUT_TOOL) -exit scripts/tap_arrivals.tcl > $(LAYOUT_DIR)/$(TAP_NAME)_taps.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(TAP_NAME)_taps.log; exit 1; }
	@sed -n '/^tap_arrivals: /,$$p' $(LAYOUT_DIR)/$(TAP_NAME)_taps.log

# Instances, area and SLVT share by unit of the routed database, and its
# core_clk endpoints under the detour budget (ps) at SS, after make signoff
SIGNOFF_SPEF := $(abspath $(BUILD))/signoff/parasitics
UNIT_BUDGET  ?= 194

.PHONY: unit_share
unit_share: $(LAYOUT_DIR)/6_final.odb scripts/unit_share.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) UNIT_DB=$(abspath $(LAYOUT_DIR))/6_final.odb UNIT_SPEF=$(SIGNOFF_SPEF)/SS.spef \
	    UNIT_BUDGET=$(UNIT_BUDGET) UNIT_REPAIR=$(abspath $(LAYOUT_DIR))/reports/6_spare_budget.rpt \
	    UNIT_REPORT=$(abspath $(LAYOUT_DIR))/reports/unit_share.rpt \
	    $(LAYOUT_TOOL) -exit scripts/unit_share.tcl > $(LAYOUT_DIR)/unit_share.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/unit_share.log; exit 1; }
	@sed -n '/^unit_share: /,$$p' $(LAYOUT_DIR)/unit_share.log

# Window of a ring reset fall around a ring_clk edge within which the
# command state may clear at that edge or the next, at SS and FF
.PHONY: reset_window
reset_window: $(LAYOUT_DIR)/6_final.odb scripts/reset_window.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	$(LAYOUT_ENV) WINDOW_DB=$(abspath $(LAYOUT_DIR))/6_final.odb \
	    WINDOW_SLOW_SPEF=$(SIGNOFF_SPEF)/SS.spef WINDOW_FAST_SPEF=$(SIGNOFF_SPEF)/FF.spef \
	    WINDOW_REPORT=$(abspath $(LAYOUT_DIR))/reports/reset_window.rpt \
	    $(LAYOUT_TOOL) -exit scripts/reset_window.tcl > $(LAYOUT_DIR)/reset_window.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reset_window.log; exit 1; }
	@sed -n '/^reset_window: /,$$p' $(LAYOUT_DIR)/reset_window.log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

.PHONY: function early lock
lock:
	signoff lock

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# The grade's checks that need no layout, run in CI for each grade
.PHONY: bench_checks
bench_checks:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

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

.PHONY: eco_sources eco_gds
eco_sources: $(ECO_SRC)/applied

ECO_GDS_FILE := $(ECO_LAYOUT_DIR)/6_final.gds

$(ECO_GDS_FILE): $(ECO_LAYOUT_DIR)/6_final.odb flow/gds.py
	APPROVED_DIR=$(abspath $(APPROVED_DIR)) $(PYTHON_EXE) flow/gds.py $(ECO_LAYOUT_DIR)/6_final.def $@ \
	    > $(ECO_LAYOUT_DIR)/6_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/6_gds.log; exit 1; }

eco_gds: $(ECO_GDS_FILE)

# Layers of the fixed GDS that differ from the base GDS, the masks that
# the fix changes
.PHONY: fix_masks
fix_masks: $(ECO_LAYOUT_DIR)/reports/fix_masks.rpt

$(ECO_LAYOUT_DIR)/reports/fix_masks.rpt: $(GDS_FILE) $(ECO_GDS_FILE) flow/mask_diff.py
	NUM_CORES=$(LAYOUT_THREADS) $(PYTHON_EXE) flow/mask_diff.py $(GDS_FILE) $(ECO_GDS_FILE) $@
	@grep changed $@

# ------------------------------------------------------------------
# Picture of the routed layout
# ------------------------------------------------------------------

# doc/images/dfa_engine_routed.png (850 MHz) and
# doc/images/dfa_engine_1ghz_routed.png are copies of this picture
.PHONY: final_picture
final_picture: $(LAYOUT_DIR)/6_final.png

# doc/images/dfa_engine_spares.png is a copy of this picture, with the
# spare clusters marked over the routed layout's M2 to M5
.PHONY: spare_picture
spare_picture: $(LAYOUT_DIR)/6_final_spares.png

$(LAYOUT_DIR)/6_final_spares.png: $(GDS_FILE) flow/spare_picture.py
	$(PYTHON_EXE) flow/spare_picture.py $(LAYOUT_DIR)/6_final.def $(GDS_FILE) $@ \
	    > $(LAYOUT_DIR)/6_final_spares.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_spares.log; exit 1; }

# Used spares marked over the fixed layout
.PHONY: fix_picture
fix_picture: $(ECO_LAYOUT_DIR)/6_final_spares.png

$(ECO_LAYOUT_DIR)/6_final_spares.png: $(ECO_GDS_FILE) flow/spare_picture.py $(SPARE_FIX)
	SPARE_FIX=$(SPARE_FIX) $(PYTHON_EXE) flow/spare_picture.py $(ECO_LAYOUT_DIR)/6_final.def $(ECO_GDS_FILE) $@ \
	    > $(ECO_LAYOUT_DIR)/6_final_spares.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/6_final_spares.log; exit 1; }

$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.odb flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_STAGE=6_final PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    $(OPEN_TOOL) -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/6_final_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_final_picture.log; exit 1; }

# Congested gcells of the routing stage's global route over the macros.
# doc/images/dfa_engine_1ghz_congestion.png is a copy of the 1 GHz
# grade's picture.
.PHONY: congestion_picture
congestion_picture: $(LAYOUT_DIR)/5_global_congestion.png

$(LAYOUT_DIR)/5_global_congestion.png: $(LAYOUT_DIR)/5_route.odb scripts/congestion_picture.py
	$(PYTHON_EXE) scripts/congestion_picture.py $(LAYOUT_DIR)/4_cts.def \
	    $(LAYOUT_DIR)/reports/5_global_congestion.rpt $@

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Everything that chip integration receives, from the routed database of
# the last make signoff: the database and GDS, abstract LEF, Liberty and
# SPEF at SS and FF, netlist, constraints of every mode, the list of spare
# cells with their state, the approved-list script with the cells it
# removed, the sign-off report, the own checks' results, and a manifest of
# the commit, the run and a checksum of each file. A missing or empty item
# fails the target.
HANDOFF_RUN   ?= 36_release
HANDOFF_FILES := dfa_engine.odb dfa_engine.def dfa_engine.gds dfa_engine.lef \
                 dfa_engine_slow.lib dfa_engine_fast.lib dfa_engine.v \
                 dfa_engine_slow.spef dfa_engine_fast.spef \
                 dfa_engine_func.sdc dfa_engine_shift.sdc dfa_engine_capture.sdc \
                 spare_cells.txt approved_cells.tcl removed_cells.txt \
                 signoff_report.txt signoff_report.json own_checks.txt

.PHONY: handoff
handoff: gds $(APPROVED)
	@for file in $(BUILD)/signoff_report.txt $(BUILD)/signoff/report.json $(BUILD)/own_checks.txt; do \
	  [ -s $$file ] || { echo "handoff: $$file is missing, run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	$(MAKE) handoff_views
	cp $(LAYOUT_DIR)/6_final.odb $(HANDOFF_DIR)/dfa_engine.odb
	cp $(LAYOUT_DIR)/6_final.def $(HANDOFF_DIR)/dfa_engine.def
	cp $(GDS_FILE) $(HANDOFF_DIR)/dfa_engine.gds
	cp scripts/approved_cells.tcl $(APPROVED_DIR)/removed_cells.txt $(HANDOFF_DIR)/
	cp $(BUILD)/signoff_report.txt $(HANDOFF_DIR)/signoff_report.txt
	cp $(BUILD)/signoff/report.json $(HANDOFF_DIR)/signoff_report.json
	cp $(BUILD)/own_checks.txt $(HANDOFF_DIR)/own_checks.txt
	@cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD); \
	git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.rst' || commit="$$commit, with local changes"; \
	cd $(HANDOFF_DIR) && { \
	  echo "# dfa_engine hand-off, written by make handoff"; \
	  echo "commit    $$commit"; \
	  echo "grade     $(GRADE)"; \
	  echo "run       $(HANDOFF_RUN)"; \
	  echo "verdict   $$(tail -1 signoff_report.txt)"; \
	  echo "spares    $$(grep -c ' used$$' spare_cells.txt) used, $$(grep -c ' free$$' spare_cells.txt) free, $$(grep -c ' tie$$' spare_cells.txt) tie cells"; \
	  echo "# sha256 and file"; \
	  sha256sum $(HANDOFF_FILES); \
	} > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# Both grades' abstract views keep one outline and one set of pins
.PHONY: lef_pins
lef_pins:
	python3 scripts/lef_pins.py build/handoff/dfa_engine.lef build/1ghz/handoff/dfa_engine.lef

# ------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------

# Every check of the sign-off command in every mode, then the project's
# own checks of the routed design. A failed own check whose key stands in
# signoff/pending is reported and does not stop the target.
OWN_CHECKS   := scan_shift reset_unknown approved_cells clock_tree floorplan spares
# --record renews the grade's rows of runs/signoff.csv
SIGNOFF_ARGS ?=

# Both grades, one after the other, each with its own time. A grade's
# own sign-off is make GRADE=... grade_signoff.
.PHONY: signoff grade_signoff $(addprefix final_,$(OWN_CHECKS))
signoff:
	@status=0; rm -f build/signoff_times.txt; \
	for grade in 850mhz 1ghz; do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory GRADE=$$grade grade_signoff || status=1; \
	  echo "grade $$grade: $$(( ($$(date +%s) - start + 30) / 60 )) minutes" | tee -a build/signoff_times.txt; \
	done; \
	exit $$status

grade_signoff: gds
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff | tee $(BUILD)/signoff_report.txt || status=1; \
	rm -f $(BUILD)/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory final_$$check > $(BUILD)/final_$$check.log 2>&1; then \
	    result="own   $$check: PASS"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    result="own   $$check: FAIL, listed as pending (log in $(BUILD)/final_$$check.log)"; \
	  else \
	    result="own   $$check: FAIL (log in $(BUILD)/final_$$check.log)"; status=1; \
	  fi; \
	  echo "$$result" | tee -a $(BUILD)/own_checks.txt; \
	done; \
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

# ------------------------------------------------------------------
# Cache protocol models, outside CI
# ------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model model

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci ci_grades
ci: function bench_sim place early equiv scan_sim reset_sim checks ci_grades

# The 1 GHz grade's lock, design and bench checks, and its placement
# with the early sign-off
ci_grades:
	$(MAKE) GRADE=1ghz bench_checks
	$(MAKE) GRADE=1ghz bench_sim
	$(MAKE) GRADE=1ghz early
