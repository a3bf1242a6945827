MODEL_BUILD := build/model
MODEL_NAMES := record_path slice_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

MODEL_SOURCES := $(MODEL_NAMES:%=model/%.m)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_RUNS := $(MODEL_NAMES:%=model-run-%)

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# Deadlock is checked by the liveness properties, which allow the idle end states.
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on a clean exit that reports no error inside the time limit.
$(MODEL_RUNS): model-run-%: $(MODEL_BUILD)/%
	rm -f $(MODEL_BUILD)/$*.log
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.run 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.run; echo "model $*: FAIL"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.run || { echo "model $*: FAIL, no verdict"; exit 1; }
	grep -v "states explored" $(MODEL_BUILD)/$*.run > $(MODEL_BUILD)/$*.log
	echo "model $*: PASS, `grep -m1 'rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'`"
