# ==================================================================
# Makefile
# Scan shift test on netlists with broken chains
# ==================================================================

ROOT     := $(abspath ../..)
TOP_MAKE ?= $(MAKE) --no-print-directory -C $(ROOT)
CASES_DIR := $(ROOT)/build/scan_sim/cases

# case        expected status (1 for a failure that the bench reports)
CASES    := swapped:1 \
            broken:1

.PHONY: test
test:
	@mkdir -p $(CASES_DIR); passed=0; failed=0; \
	for entry in $(CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  rm -f $(CASES_DIR)/$$name/status; \
	  $(TOP_MAKE) scan_case SCAN_CASE=$$name > $(CASES_DIR)/$$name.log 2>&1 || true; \
	  status=$$(cat $(CASES_DIR)/$$name/status 2>/dev/null || echo none); \
	  if [ "$$status" = "$$expected" ]; then \
	    echo "pass  $$name (status $$status)"; passed=$$((passed + 1)); \
	  else \
	    tail -5 $(CASES_DIR)/$$name.log; \
	    echo "FAIL  $$name (status $$status, expected $$expected)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
