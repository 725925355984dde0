# Protocol models, model tests and testbench cases
BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
PYTHON ?= python3
LIMIT ?= 300
export PYTHONDONTWRITEBYTECODE = 1

# Each run is a model with some constants changed and the outcome it must have:
# "pass", or the message of the error that the change must produce.
RUNS = align align-gaps align-guard align-discard-new align-keep-older history history-bypass-at-issue history-no-merge

align.edit :=
align.expect := pass
align-gaps.edit := -e 's/^  BOUND_GAPS : true;/  BOUND_GAPS : false;/'
align-gaps.expect := pair overwritten before it was read
align-guard.edit := -e 's/^  GUARD_PAIRS : 0;/  GUARD_PAIRS : 1;/' -e 's/^  MAX_GAP : 0;/  MAX_GAP : 2;/'
align-guard.expect := pass
align-discard-new.edit := -e 's/^  BOUND_GAPS : true;/  BOUND_GAPS : false;/' -e 's/^  DISCARD_NEW : false;/  DISCARD_NEW : true;/'
align-discard-new.expect := pass
align-keep-older.edit := -e 's/^  DROP_OLDER : true;/  DROP_OLDER : false;/'
align-keep-older.expect := blocks added out of order
history.edit :=
history.expect := pass
history-bypass-at-issue.edit := -e 's/^  BYPASS_AT_RETURN : true;/  BYPASS_AT_RETURN : false;/'
history-bypass-at-issue.expect := read returns a stale exponent
history-no-merge.edit := -e 's/^  MERGE_FROM_BUFFER : true;/  MERGE_FROM_BUFFER : false;/'
history-no-merge.expect := history holds every write

.PHONY: model test cases clean

model: $(RUNS:%=$(BUILD)/%.result)
	@cat $^
	@! grep -q UNEXPECTED $^

.SECONDEXPANSION:

# A run fails the target when its outcome differs from the expected one.
$(BUILD)/%.result: $$(firstword $$(subst -, ,$$*)).m Makefile
	@mkdir -p $(BUILD)
	sed -e '' $($*.edit) $< > $(BUILD)/$*.m
	@if [ -n "$($*.edit)" ] && cmp -s $< $(BUILD)/$*.m; then echo "$*: the edit matched no line"; exit 1; fi
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s.%N); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(grep -o '[0-9]* states' $(BUILD)/$*.log | tail -1); \
	message=$$(grep -o -E 'Assertion failed: [^:]*:[^:]*: .*|invariant "[^"]*" failed|deadlock' $(BUILD)/$*.log | head -1 | sed 's/.*: //'); \
	if [ $$code -eq 124 ]; then outcome="UNEXPECTED timeout after $(LIMIT) s"; \
	elif [ "$($*.expect)" = pass ] && [ $$code -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then outcome="pass as expected"; \
	elif [ "$($*.expect)" != pass ] && [ $$code -ne 0 ] && grep -q "$($*.expect)" $(BUILD)/$*.log; then outcome="fails as expected: $$message"; \
	else outcome="UNEXPECTED exit $$code: $$message"; fi; \
	printf '%-26s %-16s %6.1f s  %s\n' $* "$$states" $$seconds "$$outcome" > $@
test:
	$(PYTHON) -m pytest -q -p no:cacheprovider ../tests/model

cases:
	$(PYTHON) psl_model.py --write-case workload ../tests/cases/workload
	$(PYTHON) psl_model.py --write-case head ../tests/cases/head
	$(PYTHON) psl_model.py --write-case workload ../tests/cases/x8/workload --lanes 8
	$(PYTHON) psl_model.py --write-case head ../tests/cases/x8/head --lanes 8

clean:
	rm -rf $(BUILD)
