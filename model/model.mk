MURPHI_DIR := build/murphi
MURPHI_MODELS := rrm_messages rrm_bank_pipe
MURPHI_THREADS := 4

.PHONY: model
.SECONDARY: $(MURPHI_MODELS:%=$(MURPHI_DIR)/%.c) $(MURPHI_MODELS:%=$(MURPHI_DIR)/%.verifier)
model: $(MURPHI_MODELS:%=$(MURPHI_DIR)/%.log)

$(MURPHI_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MURPHI_DIR)
	rumur --threads $(MURPHI_THREADS) --pack-state off --output $@ $<

$(MURPHI_DIR)/%.verifier: $(MURPHI_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past five minutes counts as a failure
$(MURPHI_DIR)/%.log: $(MURPHI_DIR)/%.verifier
	timeout 300 $< > $@.partial 2>&1 || { tail -n 60 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
