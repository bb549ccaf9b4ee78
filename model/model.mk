# =============================================================================
# model.mk
# Murphi models of the cache and pipelines
# =============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR         := rumur
MODEL_CC      := cc

MODEL_CHECKS  := hcu_messages hcu_pipeline
MODEL_FAULTS  := messages_command_out_of_band \
                 messages_bist_early \
                 pipeline_reserve_1 \
                 pipeline_reserve_3 \
                 pipeline_window_c4 \
                 pipeline_window_c3 \
                 pipeline_test_at_combine \
                 pipeline_leaver_matches

.PHONY: model model-force
.PRECIOUS: $(MODEL_DIR)/hcu_%.m $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODEL_CHECKS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAULTS:%=$(MODEL_DIR)/%.fail)

# =============================================================================
# Models as written
# =============================================================================

$(MODEL_DIR)/hcu_%.m: model/hcu_%.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# =============================================================================
# Faulty variants and the error each must stop on
# =============================================================================

FAULT_messages_command_out_of_band := group arrives outside normal operation|drained count wrong
FAULT_messages_bist_early          := during BIST|invariant "counts match" failed
FAULT_pipeline_reserve_1           := deadlock
FAULT_pipeline_reserve_3           := eviction stream broken while a group waits
FAULT_pipeline_window_c4           := poison read used
FAULT_pipeline_window_c3           := stale word used
FAULT_pipeline_test_at_combine     := count lost, no free entry
FAULT_pipeline_leaver_matches      := invariant "counts match" failed

$(MODEL_DIR)/messages_command_out_of_band.m: model/hcu_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  MARKER_IN_BAND *:\).*/\1 false;/' $< > $@

$(MODEL_DIR)/messages_bist_early.m: model/hcu_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  BIST_WAITS_PIPE *:\).*/\1 false;/' $< > $@

$(MODEL_DIR)/pipeline_reserve_1.m: model/hcu_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  RESERVE *:\).*/\1 1;/' $< > $@

$(MODEL_DIR)/pipeline_reserve_3.m: model/hcu_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  RESERVE *:\).*/\1 3;/' $< > $@

$(MODEL_DIR)/pipeline_window_c4.m: model/hcu_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  FORWARD_LAST *:\).*/\1 4;/' $< > $@

$(MODEL_DIR)/pipeline_window_c3.m: model/hcu_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  FORWARD_LAST *:\).*/\1 3;/' $< > $@

$(MODEL_DIR)/pipeline_test_at_combine.m: model/hcu_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  TEST_AT_COMBINE *:\).*/\1 true;/' -e 's/^\(  UPDATE_BUDGET *:\).*/\1 6;/' $< > $@

$(MODEL_DIR)/pipeline_leaver_matches.m: model/hcu_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  LEAVER_MATCHES *:\).*/\1 true;/' $< > $@

# =============================================================================
# Verifiers
# =============================================================================

# Unpacked states make the pipeline model's verifier about a fifth faster
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A model passes with no error, deadlock, failed liveness or missed cover
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier model-force
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log || { tail -n 60 $(MODEL_DIR)/$*.log; false; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "states, .* rules fired" $(MODEL_DIR)/$*.log
	touch $@

# A faulty variant must stop on its own error within the same time
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier model-force
	! timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log
	grep -q -E '$(FAULT_$*)' $(MODEL_DIR)/$*.log
	grep "states, .* rules fired" $(MODEL_DIR)/$*.log
	touch $@
