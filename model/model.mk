# Protocol models in Murphi, checked with rumur outside CI

MODEL_OUT := build/model
MODEL_CC := cc -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# The tag model runs twice: two tags with two responses in a flit, and three
# tags against a two-entry queue, where tags outnumber entries as 64 do 32.
MODEL_CHECKS := tag_pipeline tag_pipeline_tags3 link_replay

# Each mutant breaks one rule of the design and must make its model fail
MODEL_MUTANTS := tag_no_forward tag_scan_while_writing tag_no_owed_check \
                 link_no_empty_replay_start link_two_step_training \
                 link_stale_request link_ack_frees_replay

TAGS3_SIZES := -e 's/^  TAGS: 2;/  TAGS: 3;/' \
               -e 's/^  QUEUE_ENTRIES: 3;/  QUEUE_ENTRIES: 2;/' \
               -e 's/^  HOST_RSP_LIMIT: 2;/  HOST_RSP_LIMIT: 1;/'

.PHONY: model
model: $(MODEL_CHECKS:%=$(MODEL_OUT)/%.pass) $(MODEL_MUTANTS:%=$(MODEL_OUT)/%.caught)

$(MODEL_OUT)/tag_pipeline.m: model/tag_pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_OUT)/tag_pipeline_tags3.m: model/tag_pipeline.m
	mkdir -p $(@D)
	sed $(TAGS3_SIZES) $< > $@

$(MODEL_OUT)/link_replay.m: model/link_replay.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_OUT)/tag_no_forward.m: model/tag_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  FORWARD: true;/  FORWARD: false;/' $< > $@

$(MODEL_OUT)/tag_scan_while_writing.m: model/tag_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  SCAN_WHILE_WRITING: false;/  SCAN_WHILE_WRITING: true;/' $< > $@

$(MODEL_OUT)/tag_no_owed_check.m: model/tag_pipeline.m
	mkdir -p $(@D)
	sed $(TAGS3_SIZES) -e 's/^  OWED_CHECK: true;/  OWED_CHECK: false;/' $< > $@

$(MODEL_OUT)/link_no_empty_replay_start.m: model/link_replay.m
	mkdir -p $(@D)
	sed -e 's/^  EMPTY_REPLAY_START: true;/  EMPTY_REPLAY_START: false;/' $< > $@

$(MODEL_OUT)/link_two_step_training.m: model/link_replay.m
	mkdir -p $(@D)
	sed -e 's/^  THREE_STEP_TRAINING: true;/  THREE_STEP_TRAINING: false;/' $< > $@

$(MODEL_OUT)/link_stale_request.m: model/link_replay.m
	mkdir -p $(@D)
	sed -e 's/^  REPLAY_FROM_OLDEST: true;/  REPLAY_FROM_OLDEST: false;/' $< > $@

$(MODEL_OUT)/link_ack_frees_replay.m: model/link_replay.m
	mkdir -p $(@D)
	sed -e 's/^  ACK_KEEPS_REPLAY: true;/  ACK_KEEPS_REPLAY: false;/' $< > $@

.PRECIOUS: $(MODEL_OUT)/%.bin $(MODEL_OUT)/%.m

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_OUT)/$*.c -lpthread

# A model passes only when it ends by itself inside the limit with no error
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || (tail -n 40 $(MODEL_OUT)/$*.log; exit 1)
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log | tee $@

# A mutant is caught when its model reports an error, not when it times out
$(MODEL_OUT)/%.caught: $(MODEL_OUT)/%.bin
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	  test $$status -ne 0 -a $$status -ne 124
	grep -q "error(s) found" $(MODEL_OUT)/$*.log
	grep -m 1 -E "failed|violated|out-of-range|overflow|deadlock" $(MODEL_OUT)/$*.log | tee $@
