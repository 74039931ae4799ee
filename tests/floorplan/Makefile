# ==================================================================
# Makefile
# Floorplan and scan check on the placed design and a broken copy
# ==================================================================

ROOT     := $(abspath ../..)
LAYOUT   := $(ROOT)/build/layout
WORK     := $(ROOT)/build/layout_scratch/tests
OPEN_TOOL ?= openroad

# case        placed DEF                          expected exit
CASES    := clean:$(LAYOUT)/3_place.def:0 \
            pin_west:$(WORK)/pin_west.def:1 \
            scan_enable:$(WORK)/scan_enable.def:1 \
            scan_edge:$(WORK)/scan_edge.def:1

.PHONY: test
test: $(WORK)/pin_west.def $(WORK)/scan_enable.def $(WORK)/scan_edge.def
	@passed=0; failed=0; \
	for entry in $(CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; input=$${rest%%:*}; expected=$${rest#*:}; \
	  output=$$(cd $(ROOT) && RESULTS_DIR=$(LAYOUT) PLACED_DEF=$$input $(OPEN_TOOL) -exit flow/check_floorplan.tcl 2>&1); status=$$?; \
	  if [ $$status -eq $$expected ] && printf '%s\n' "$$output" | grep -qxF -f $(CURDIR)/$$name.expected; then \
	    echo "pass  $$name (exit $$status)"; passed=$$((passed + 1)); \
	  else \
	    printf '%s\n' "$$output" | grep -E '^(MISS|check_floorplan)'; \
	    echo "FAIL  $$name (exit $$status, expected $$expected)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(WORK)/pin_west.def: $(LAYOUT)/3_place.def $(ROOT)/tests/cases/floorplan_pin_west.awk
	@mkdir -p $(WORK)
	awk -f $(ROOT)/tests/cases/floorplan_pin_west.awk $< > $@
	@! cmp -s $< $@ || { echo "the case moved no pin"; exit 1; }

$(LAYOUT)/3_place.def:
	@echo "$@ is missing: run the layout through placement first"; exit 1

$(WORK)/scan_enable.def: $(LAYOUT)/3_place.def $(ROOT)/tests/cases/floorplan_scan_enable.awk
	@mkdir -p $(WORK)
	awk -f $(ROOT)/tests/cases/floorplan_scan_enable.awk $< > $@
	@! cmp -s $< $@ || { echo "the case took no SE pin off scan_en"; exit 1; }

$(WORK)/scan_edge.def: $(LAYOUT)/3_place.def $(ROOT)/tests/cases/floorplan_scan_edge.awk
	@mkdir -p $(WORK)
	awk -f $(ROOT)/tests/cases/floorplan_scan_edge.awk $< > $@
	@! cmp -s $< $@ || { echo "the case changed no flop"; exit 1; }
