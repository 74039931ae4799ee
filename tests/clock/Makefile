# ==================================================================
# Makefile
# Clock check on the routed layout and a broken copy
# ==================================================================

ROOT     := $(abspath ../..)
LAYOUT   := $(ROOT)/build/layout
WORK     := $(ROOT)/build/layout_scratch/tests
OPEN_TOOL ?= openroad

# case        layout DEF                          expected exit
CASES    := clean:$(LAYOUT)/6_final.def:0 \
            mux_late:$(WORK)/clock_mux_late.def:1

.PHONY: test
test: $(WORK)/clock_mux_late.def
	@passed=0; failed=0; \
	for entry in $(CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; input=$${rest%%:*}; expected=$${rest#*:}; \
	  output=$$(cd $(ROOT) && CLOCK_DEF=$$input CLOCK_MODE=shift CLOCK_CORNER=slow \
	      $(OPEN_TOOL) -exit scripts/check_clock.tcl 2>&1); status=$$?; \
	  if [ $$status -eq $$expected ] && printf '%s\n' "$$output" | grep -qxF -f $(CURDIR)/$$name.expected; then \
	    echo "pass  $$name (exit $$status)"; passed=$$((passed + 1)); \
	  else \
	    printf '%s\n' "$$output" | grep -E '^check_clock'; \
	    echo "FAIL  $$name (exit $$status, expected $$expected)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(WORK)/clock_mux_late.def: $(LAYOUT)/6_final.def $(ROOT)/tests/cases/clock_mux_late.awk
	@mkdir -p $(WORK)
	awk -f $(ROOT)/tests/cases/clock_mux_late.awk $< > $@
	@grep -q 'clknet_leaf_.* ( u_ring_clock_mux.u_cell A2 )' $@ || { echo "the case moved no clock pin"; exit 1; }

$(LAYOUT)/6_final.def:
	@echo "$@ is missing: run the layout through routing first"; exit 1
