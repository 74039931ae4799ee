# ==================================================================
# Makefile
# Spare check on the placed and fixed designs and broken copies
# ==================================================================

ROOT     := $(abspath ../..)
LAYOUT   := $(ROOT)/build/layout
WORK     := $(ROOT)/build/layout_scratch/spare_tests
CASES_DIR := $(ROOT)/tests/cases

# The layout tool comes from the top Makefile
ifeq ($(LAYOUT_TOOL),)
$(error LAYOUT_TOOL is not set: run these tests from the top Makefile)
endif

# case      placed database               expected exit
CASES    := clean:$(LAYOUT)/3_place.odb:0 \
            untied:$(WORK)/untied.odb:1 \
            chained:$(WORK)/chained.odb:1 \
            far:$(WORK)/far.odb:1

.PHONY: test
test: $(WORK)/untied.odb $(WORK)/chained.odb $(WORK)/far.odb
	@passed=0; failed=0; \
	for entry in $(CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; input=$${rest%%:*}; expected=$${rest#*:}; \
	  output=$$(cd $(ROOT) && RESULTS_DIR=$(LAYOUT) SPARE_DB=$$input $(LAYOUT_TOOL) -exit flow/check_spares.tcl 2>&1); status=$$?; \
	  if [ $$status -eq $$expected ] && printf '%s\n' "$$output" | grep -qF -f $(CURDIR)/$$name.expected; then \
	    echo "pass  $$name (exit $$status)"; passed=$$((passed + 1)); \
	  else \
	    printf '%s\n' "$$output" | grep -E '^(MISS|check_spares|Error)'; \
	    echo "FAIL  $$name (exit $$status, expected $$expected)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(LAYOUT)/3_place.odb:
	@echo "$@ is missing: run the layout through placement first"; exit 1

$(WORK)/%.odb: $(LAYOUT)/3_place.odb $(CASES_DIR)/spares_%.tcl
	@mkdir -p $(WORK)
	CASE_IN=$< CASE_OUT=$@ $(LAYOUT_TOOL) -exit $(CASES_DIR)/spares_$*.tcl > $(WORK)/$*.log 2>&1 \
	    || { tail -20 $(WORK)/$*.log; exit 1; }

# The fixed database with the fix's list of used spares, and a copy with
# one used spare back on its tie net
FIX_WORK := $(ROOT)/build/eco/layout_scratch

.PHONY: fix_test
fix_test:
	@[ -f "$(FIXED_DB)" ] && [ -f "$(SPARE_FIX)" ] || { echo "fix_test: set FIXED_DB and SPARE_FIX"; exit 1; }
	@mkdir -p $(FIX_WORK)
	CASE_IN=$(FIXED_DB) CASE_OUT=$(FIX_WORK)/used_tied.odb $(LAYOUT_TOOL) -exit $(CASES_DIR)/spares_used_tied.tcl \
	    > $(FIX_WORK)/used_tied.log 2>&1 || { tail -20 $(FIX_WORK)/used_tied.log; exit 1; }
	@output=$$(cd $(ROOT) && SPARE_FIX=$(SPARE_FIX) SPARE_DB=$(FIX_WORK)/used_tied.odb \
	    $(LAYOUT_TOOL) -exit flow/check_spares.tcl 2>&1); status=$$?; \
	if [ $$status -eq 1 ] && printf '%s\n' "$$output" | grep -qF -f $(CURDIR)/used_tied.expected; then \
	  echo "pass  used_tied (exit $$status)"; \
	else \
	  printf '%s\n' "$$output" | grep -E '^(MISS|check_spares|Error)'; \
	  echo "FAIL  used_tied (exit $$status, expected 1)"; exit 1; \
	fi
