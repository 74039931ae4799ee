# ==================================================================
# layout.mk
# Layout stages, included by the top Makefile
# ==================================================================

LAYOUT_TOOL     ?= laypnr
OPEN_TOOL       ?= openroad
LAYOUT_DIR      ?= $(BUILD)/layout
LAYOUT_THREADS  ?= 8
APPROVED_DIR    ?= $(BUILD)/approved
SYNTH_NETLIST   ?= $(BUILD)/synth/dfa_engine.v
LAYOUT_SDC      ?= $(FUNC_SDC)

# Sourced by a script to estimate wires from the extraction rules
ESTIMATE_HOOK   ?= $(abspath tools/estimate_rules.tcl)

# Every stage runs with the same thread count, so results repeat
LAYOUT_ENV      := NUM_CORES=$(LAYOUT_THREADS) \
                   APPROVED_DIR=$(abspath $(APPROVED_DIR)) \
                   SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
                   SDC_FILE=$(abspath $(LAYOUT_SDC)) \
                   RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
                   ESTIMATE_HOOK=$(ESTIMATE_HOOK)

# Every stage opens with these scripts
STAGE_OPENING   := flow/open_stage.tcl flow/settings.tcl flow/timing.tcl

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(APPROVED_DIR)/approved_cells.txt \
                    $(STAGE_OPENING) flow/floorplan.tcl flow/scan_replace.tcl \
                    flow/macro_roles.tcl flow/pin_places.txt
PLACE_INPUTS     := $(LAYOUT_DIR)/2_floorplan.odb $(sort $(LAYOUT_SDC) $(FUNC_SDC_INPUTS)) \
                    $(STAGE_OPENING) flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl \
                    flow/spares.tcl

.PHONY: floorplan place place_picture check_floorplan

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
place_picture: $(LAYOUT_DIR)/3_place.png

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))

$(LAYOUT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/floorplan.tcl \
	    > $(LAYOUT_DIR)/2_floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1; }

$(LAYOUT_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/place.tcl \
	    > $(LAYOUT_DIR)/3_place.log 2>&1 || { tail -20 $(LAYOUT_DIR)/3_place.log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\]' $(LAYOUT_DIR)/3_place.log \
	    || { echo "place: a constraint matches nothing or was not read"; exit 1; }

# The router draws no pictures, so the open tool reads the DEF
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen \
	    $(OPEN_TOOL) -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/3_place_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/3_place_picture.log; exit 1; }

check_floorplan: $(LAYOUT_DIR)/3_place.odb flow/check_floorplan.tcl
	$(LAYOUT_ENV) $(OPEN_TOOL) -exit flow/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(ok|MISS|check_floorplan)' $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# ------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------

CTS_INPUTS   := $(LAYOUT_DIR)/3_place.odb $(sort $(LAYOUT_SDC) $(FUNC_SDC_INPUTS)) \
                constraints/shift.sdc constraints/capture.sdc $(STAGE_OPENING) \
                flow/cts.tcl flow/scan_reorder.tcl flow/scan_trace.tcl flow/scan_lockup.tcl \
                $(ESTIMATE_HOOK)
ROUTE_INPUTS := $(LAYOUT_DIR)/4_cts.odb $(sort $(LAYOUT_SDC) $(FUNC_SDC_INPUTS)) \
                constraints/shift.sdc constraints/capture.sdc $(STAGE_OPENING) \
                flow/route.tcl
REPAIR_INPUTS := $(LAYOUT_DIR)/5_route.odb $(sort $(LAYOUT_SDC) $(FUNC_SDC_INPUTS)) \
                 constraints/shift.sdc constraints/capture.sdc $(STAGE_OPENING) \
                 flow/repair.tcl flow/final_database.tcl

$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,repair,$(REPAIR_INPUTS)))

.PHONY: cts route repair check_clock
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/6_final.odb
repair: $(LAYOUT_DIR)/6_final.odb

$(LAYOUT_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/cts.tcl \
	    > $(LAYOUT_DIR)/4_cts.log 2>&1 || { tail -20 $(LAYOUT_DIR)/4_cts.log; exit 1; }

$(LAYOUT_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/route.tcl \
	    > $(LAYOUT_DIR)/5_route.log 2>&1 || { tail -20 $(LAYOUT_DIR)/5_route.log; exit 1; }

# Timing repair on the routed database, fill and the final database
$(LAYOUT_DIR)/6_final.odb: $(STAMPS)/repair.sha
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/repair.tcl \
	    > $(LAYOUT_DIR)/6_repair.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_repair.log; exit 1; }

# Insertion delay and skew in each mode and corner, in a session of its
# own. A failing mode or corner does not stop the others, so that each is
# reported before the verdict.
CLOCK_STAGE  ?= 4_cts

check_clock: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb scripts/check_clock.tcl
	@failed=""; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    $(LAYOUT_ENV) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        CLOCK_DEF=$(abspath $(LAYOUT_DIR))/$(CLOCK_STAGE).def \
	        $(OPEN_TOOL) -exit scripts/check_clock.tcl || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check_clock: FAIL in$$failed"; exit 1; fi; \
	echo "check_clock: PASS in func, shift and capture at slow and fast"

# Hold padding by class at the clock tree stage, timed with its hold
# buffers taken out, and at the repair stage on the routed database
PADDING_NAMES := $(abspath $(LAYOUT_DIR))/reports/hold_cts_names.txt

.PHONY: hold_padding
hold_padding: $(LAYOUT_DIR)/6_final.odb scripts/hold_padding.tcl flow/scan_trace.tcl
	$(LAYOUT_ENV) PADDING_DB=$(abspath $(LAYOUT_DIR))/4_cts.odb PADDING_REMOVE=1 \
	    PADDING_NAMES=$(PADDING_NAMES) PADDING_DETAIL=5 \
	    $(LAYOUT_TOOL) -exit scripts/hold_padding.tcl > $(LAYOUT_DIR)/reports/hold_padding_cts.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/hold_padding_cts.log; exit 1; }
	$(LAYOUT_ENV) PADDING_DB=$(abspath $(LAYOUT_DIR))/6_final.odb \
	    PADDING_SPEF=$(abspath $(LAYOUT_DIR))/6_final.spef PADDING_EXCLUDE=$(PADDING_NAMES) PADDING_DETAIL=5 \
	    $(LAYOUT_TOOL) -exit scripts/hold_padding.tcl > $(LAYOUT_DIR)/reports/hold_padding_repair.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/hold_padding_repair.log; exit 1; }
	@for stage in cts repair; do \
	  echo "hold padding, $$stage stage:"; \
	  sed -n '/^hold_padding: .*wires/,/^worst of/p' $(LAYOUT_DIR)/reports/hold_padding_$$stage.log | grep -v '^worst of'; \
	done

# Earliest and latest changes at the ring ports of the routed database
.PHONY: ring_ports
ring_ports: $(LAYOUT_DIR)/6_final.odb scripts/ring_ports.tcl
	$(LAYOUT_ENV) PORTS_DB=$(abspath $(LAYOUT_DIR))/6_final.odb PORTS_SPEF=$(abspath $(LAYOUT_DIR))/6_final.spef \
	    $(LAYOUT_TOOL) -exit scripts/ring_ports.tcl > $(LAYOUT_DIR)/reports/ring_ports.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/ring_ports.log; exit 1; }
	@grep '^ring_ports:' $(LAYOUT_DIR)/reports/ring_ports.log

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Each corner's timing view is written in a session of its own
HANDOFF_DIR  ?= $(BUILD)/handoff

.PHONY: handoff_views
handoff_views: $(HANDOFF_DIR)/dfa_engine_slow.lib $(HANDOFF_DIR)/dfa_engine_fast.lib \
               $(HANDOFF_DIR)/dfa_engine.lef

HANDOFF_INPUTS := $(LAYOUT_DIR)/6_final.odb $(STAGE_OPENING) flow/handoff.tcl \
                  $(sort $(LAYOUT_SDC) $(FUNC_SDC_INPUTS)) constraints/shift.sdc constraints/capture.sdc

define handoff_run
	@mkdir -p $(HANDOFF_DIR)
	$(LAYOUT_ENV) HANDOFF_CORNER=$(1) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(LAYOUT_TOOL) -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/handoff_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff_$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/dfa_engine_%.lib: $(HANDOFF_INPUTS)
	$(call handoff_run,$*)

# Constraints of every mode, abstract and netlist
$(HANDOFF_DIR)/dfa_engine.lef: $(HANDOFF_INPUTS)
	$(call handoff_run,constraints)
