MODEL_BUILD := build/model
MODEL_NAMES := record_path slice_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_RUNS := $(MODEL_NAMES:%=model-run-%)

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# Deadlock is checked by the liveness properties, which allow the idle end states.
$(foreach name,$(MODEL_NAMES),$(eval $(MODEL_BUILD)/$(name).c: $(call content,model/$(name).m)))
$(MODEL_BUILD)/%.c:
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ model/$*.m

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(call content,$(MODEL_BUILD)/%.c)
	cc -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

# A run passes only on a clean exit that reports no error inside the time limit, and then leaves its log.
$(MODEL_RUNS): model-run-%: $(MODEL_BUILD)/%.log
$(MODEL_BUILD)/%.log: $(call content,$(MODEL_BUILD)/%)
	rm -f $@
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.run 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.run; echo "model $*: FAIL"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.run || { echo "model $*: FAIL, no verdict"; exit 1; }
	grep -v "states explored" $(MODEL_BUILD)/$*.run > $(MODEL_BUILD)/$*.log
	echo "model $*: PASS, `grep -m1 'rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'`"

# FAULT RUNS

# Each fault edits a copy of one model and must make its verifier report the named
# error, which shows that the check behind it can fail.
MODEL_FAULTS := credit-overrun staging-overwrite restart-before-drain reload-before-drain \
  drained-line-uncounted stale-end-line no-restart \
  forward-two-ignored match-two-wrong-stage merge-drops-write no-queue-reservation \
  marker-during-sweep mark-with-old-way sweep-never-marks
MODEL_FAULT_RUNS := $(MODEL_FAULTS:%=model-fault-%)

MODEL_FAULT_FILE_credit-overrun := record_path
MODEL_FAULT_EDIT_credit-overrun := s/queue_count\[s\] > 0 & credits\[s\] > 0/queue_count[s] > 0/
MODEL_FAULT_EXPECT_credit-overrun := record sent to a full receive FIFO

MODEL_FAULT_FILE_staging-overwrite := record_path
MODEL_FAULT_EDIT_staging-overwrite := s/open_closed & staging_used < STAGING_LINES/open_closed/
MODEL_FAULT_EXPECT_staging-overwrite := staging line written twice

MODEL_FAULT_FILE_restart-before-drain := record_path
MODEL_FAULT_EDIT_restart-before-drain := s/^  clearing & outstanding = 0/  clearing/
MODEL_FAULT_EXPECT_restart-before-drain := OKAY for a line other than the head

MODEL_FAULT_FILE_reload-before-drain := record_path
MODEL_FAULT_EDIT_reload-before-drain := s/^  ring_drain & outstanding = 0 & copy_valid/  ring_drain \& copy_valid/
MODEL_FAULT_EXPECT_reload-before-drain := response from before the ring reset after REC_HEAD was reloaded

MODEL_FAULT_FILE_drained-line-uncounted := record_path
MODEL_FAULT_EDIT_drained-line-uncounted := s/^      lose_line(done.data);/      if !ring_drain then lose_line(done.data); end;/
MODEL_FAULT_EXPECT_drained-line-uncounted := every data record in flight is held exactly once

MODEL_FAULT_FILE_stale-end-line := record_path
MODEL_FAULT_EDIT_stale-end-line := /^procedure fail_harvest/,/^end;/{/end_pending := false;/d;/undefine end_ahead;/d;}
MODEL_FAULT_EXPECT_stale-end-line := harvest done before a marker is visible

MODEL_FAULT_FILE_no-restart := record_path
MODEL_FAULT_EDIT_no-restart := s/^  clearing & outstanding = 0/  false/
MODEL_FAULT_EXPECT_no-restart := liveness

MODEL_FAULT_FILE_forward-two-ignored := slice_pipeline
MODEL_FAULT_EDIT_forward-two-ignored := s/s4.match_two & forward_two.valid/false/
MODEL_FAULT_EXPECT_forward-two-ignored := a write counted twice or lost

MODEL_FAULT_FILE_match-two-wrong-stage := slice_pipeline
MODEL_FAULT_EDIT_match-two-wrong-stage := s/match_two := s4.kind != IDLE & s4.set = s2.set/match_two := s3.kind != IDLE \& s3.set = s2.set/
MODEL_FAULT_EXPECT_match-two-wrong-stage := a write counted twice or lost

MODEL_FAULT_FILE_merge-drops-write := slice_pipeline
MODEL_FAULT_EDIT_merge-drops-write := s/next_s3.increment := 2;/next_s3.increment := 1;/
MODEL_FAULT_EXPECT_merge-drops-write := a write counted twice or lost

MODEL_FAULT_FILE_no-queue-reservation := slice_pipeline
MODEL_FAULT_EDIT_no-queue-reservation := s/>= operations_ahead() + 1/>= 1/
MODEL_FAULT_EXPECT_no-queue-reservation := sweep record found the victim queue full

MODEL_FAULT_FILE_marker-during-sweep := slice_pipeline
MODEL_FAULT_EDIT_marker-during-sweep := s/& s2.kind != SWEEP & s3.kind != SWEEP & s4.kind != SWEEP//
MODEL_FAULT_EXPECT_marker-during-sweep := sweep record found the victim queue full

MODEL_FAULT_FILE_mark-with-old-way := slice_pipeline
MODEL_FAULT_EDIT_mark-with-old-way := s/if forall w : way_t do !is_old(view\[w\]) endforall then/if true then/
MODEL_FAULT_EXPECT_mark-with-old-way := marker sent before an old-epoch entry is flushed

MODEL_FAULT_FILE_sweep-never-marks := slice_pipeline
MODEL_FAULT_EDIT_sweep-never-marks := s/if forall w : way_t do !is_old(view\[w\]) endforall then/if write.valid \& (forall w : way_t do !is_old(view[w]) endforall) then/
MODEL_FAULT_EXPECT_sweep-never-marks := liveness

.PHONY: model-faults $(MODEL_FAULT_RUNS)

model-faults: $(MODEL_FAULT_RUNS)

# A fault is run again when its model or this file changes, since the file holds its edit.
$(MODEL_FAULT_RUNS): model-fault-%: $(MODEL_BUILD)/faults/%.pass
$(foreach fault,$(MODEL_FAULTS),$(eval \
  $(MODEL_BUILD)/faults/$(fault).pass: $(call content,model/$(MODEL_FAULT_FILE_$(fault)).m model/models.mk)))
$(MODEL_BUILD)/faults/%.pass:
	mkdir -p $(MODEL_BUILD)/faults
	sed -e '$(MODEL_FAULT_EDIT_$*)' model/$(MODEL_FAULT_FILE_$*).m > $(MODEL_BUILD)/faults/$*.m
	! cmp -s model/$(MODEL_FAULT_FILE_$*).m $(MODEL_BUILD)/faults/$*.m || { echo "fault $*: edit did not apply"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.run 2>&1; test $$? -eq 1 || { echo "fault $*: FAIL, not caught"; exit 1; }
	grep -v "states explored" $(MODEL_BUILD)/faults/$*.run > $(MODEL_BUILD)/faults/$*.log
	grep -q "$(MODEL_FAULT_EXPECT_$*)" $(MODEL_BUILD)/faults/$*.log || { echo "fault $*: FAIL, other error"; grep -m3 -i -A1 "error trace\|failed" $(MODEL_BUILD)/faults/$*.log; exit 1; }
	echo "fault $*: caught, $(MODEL_FAULT_EXPECT_$*)"
	touch $@
