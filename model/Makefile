# ==================================================================
# Makefile
# Murphi models of the cache protocol
# ==================================================================

BUILD   := ../build/model
MODELS  := messages pipeline

RUMUR   := rumur
THREADS := 2
CC      := cc
CFLAGS  := -O2 -mcx16

# seconds a search may take before it counts as unfinished
LIMIT   := 300

.PHONY: model clean $(MODELS:%=check-%)
.SECONDARY:

model: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------
# Searches
# ------------------------------------------------------------------
# A search passes only when the verifier exits 0 within LIMIT, reports
# no error and prints its final state count.
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@echo "search $*"
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log; \
	grep -E 'cover|No error|error\(s\) found|states, .* rules fired' $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: search unfinished after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: verifier failed with status $$status, see $(BUILD)/$*.log"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no clean result in $(BUILD)/$*.log"; exit 1; }; \
	grep -q 'states, .* rules fired' $(BUILD)/$*.log || { echo "$*: no final state count"; exit 1; }

clean:
	rm -rf $(BUILD)
