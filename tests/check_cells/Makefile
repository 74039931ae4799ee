# ==================================================================
# Makefile
# Approved cell check on hand-written cases
# ==================================================================

ROOT     := $(abspath ../..)
APPROVED := $(ROOT)/build/approved/approved_cells.txt

# case        input                                  expected exit
CASES    := off_list:tests/cases/check_cells_off_list.v:1 \
            slvt_heavy:tests/cases/check_cells_slvt_heavy.v:1 \
            clean:tests/cases/check_cells_clean.def:0 \
            slvt_clock:tests/cases/check_cells_slvt_clock.def:1 \
            slvt_traced:tests/cases/check_cells_slvt_traced.def:1

.PHONY: test
test: $(APPROVED)
	@passed=0; failed=0; \
	for entry in $(CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; input=$${rest%%:*}; expected=$${rest#*:}; \
	  output=$$(cd $(ROOT) && tclsh scripts/check_cells.tcl -approved $(APPROVED) $$input); status=$$?; \
	  if [ $$status -eq $$expected ] && printf '%s\n' "$$output" | diff -u $(CURDIR)/$$name.expected - ; then \
	    echo "pass  $$name (exit $$status)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name (exit $$status, expected $$expected)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(APPROVED): $(ROOT)/scripts/approved_cells.tcl
	cd $(ROOT) && tclsh scripts/approved_cells.tcl build/approved
