# ==================================================================
# Makefile
# Clock check on the routed layout and a broken copy
# ==================================================================

ROOT     := $(abspath ../..)
LAYOUT   := $(ROOT)/build/layout
WORK     := $(ROOT)/build/layout_scratch/tests
OPEN_TOOL ?= openroad

# The test clock mux passes core_clk to the ring domain in shift and
# capture only, so the broken copy fails in those modes

# case      layout DEF                      expected exit  modes                corners
CASES    := clean:$(LAYOUT)/6_final.def:0:func,shift,capture:slow,fast \
            mux_late:$(WORK)/clock_mux_late.def:1:shift,capture:slow

.PHONY: test
test: $(WORK)/clock_mux_late.def
	@passed=0; failed=0; \
	for entry in $(CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; input=$${rest%%:*}; rest=$${rest#*:}; \
	  expected=$${rest%%:*}; rest=$${rest#*:}; modes=$${rest%%:*}; corners=$${rest#*:}; \
	  for mode in $$(echo $$modes | tr , ' '); do \
	    for corner in $$(echo $$corners | tr , ' '); do \
	      output=$$(cd $(ROOT) && CLOCK_DEF=$$input CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	          $(OPEN_TOOL) -exit scripts/check_clock.tcl 2>&1); status=$$?; \
	      if [ $$status -eq $$expected ] && printf '%s\n' "$$output" | grep -qxF -f $(CURDIR)/$$name.expected; then \
	        echo "pass  $$name $$mode $$corner (exit $$status)"; passed=$$((passed + 1)); \
	      else \
	        printf '%s\n' "$$output" | grep -E '^check_clock'; \
	        echo "FAIL  $$name $$mode $$corner (exit $$status, expected $$expected)"; failed=$$((failed + 1)); \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(WORK)/clock_mux_late.def: $(LAYOUT)/6_final.def $(ROOT)/tests/cases/clock_mux_late.awk
	@mkdir -p $(WORK)
	awk -f $(ROOT)/tests/cases/clock_mux_late.awk $< > $@
	@grep -q 'clknet_leaf_.* ( u_ring_clock_mux.u_cell A2 )' $@ || { echo "the case moved no clock pin"; exit 1; }

$(LAYOUT)/6_final.def:
	@echo "$@ is missing: run the layout through routing first"; exit 1
