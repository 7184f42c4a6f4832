# =============================================================================
# model.mk: Murphi ordering models, checked with rumur
# =============================================================================

RUMUR          ?= rumur
MODEL_THREADS  ?= 4
MODEL_CFLAGS   := -O2 -mcx16 -pthread
MODEL_BUILD    := build/model
MODEL_RUNS     := message pipeline pipeline_one_credit pipeline_two_banks

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

# Smaller pipeline sizes
$(MODEL_BUILD)/pipeline_one_credit.m: murphi/pipeline.m | $(MODEL_BUILD)
	sed -e 's/^\(  QUEUE_DEPTH *:\).*/\1 1;/' \
	    -e 's/^\(  DRAIN_EDGES *:\).*/\1 19;/' $< > $@

$(MODEL_BUILD)/pipeline_two_banks.m: murphi/pipeline.m | $(MODEL_BUILD)
	sed -e 's/^\(  BANK0_CELLS *:\).*/\1 2;/' \
	    -e 's/^\(  QUEUE_DEPTH *:\).*/\1 1;/' \
	    -e 's/^\(  DEQUEUE_PORTS *:\).*/\1 2;/' \
	    -e 's/^\(  DRAIN_EDGES *:\).*/\1 20;/' $< > $@

# Verifier source and binary
$(MODEL_BUILD)/%.c: murphi/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# Check
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@$< > $@.run 2>&1 || { grep -A3 'error trace for' $@.run; tail -n 12 $@.run; exit 1; }
	@mv $@.run $@
	@grep 'rules fired in' $@

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier) \
            $(MODEL_BUILD)/pipeline_one_credit.m $(MODEL_BUILD)/pipeline_two_banks.m
