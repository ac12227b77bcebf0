MODEL_BUILD := build/models
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_FAULTS := \
  release:FAULT_COUNT_AT_ISSUE \
  release:FAULT_EARLY_FRAME_START \
  release:SENDER_INTERLEAVES \
  release:CHECK_MONOTONIC \
  lookup:FAULT_LATE_ALLOCATION \
  lookup:FAULT_SHARE_STALLS_STAGE \
  lookup:STALE_SLOT_OUTSIDE_LIMIT

.PHONY: model model-faults

# PLANNED DESIGN
model: $(MODEL_BUILD)/release.pass $(MODEL_BUILD)/lookup.pass

$(MODEL_BUILD)/%.pass: models/%.m models/model.mk
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$*.log; echo "FAIL model $*"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "FAIL model $*"; exit 1; }
	grep "states, .* rules fired" $(MODEL_BUILD)/$*.log | tee $@
	@echo "PASS model $*"

# SEEDED FAULTS
# Each variant turns one switch on and must end with an error trace.
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@failed=0; \
	for entry in $(MODEL_FAULTS); do \
	  name=$${entry%%:*}; switch=$${entry##*:}; \
	  variant=$(MODEL_BUILD)/faults/$$name-$$switch; \
	  sed "s/^\(  $$switch : \)false;/\1true;/" models/$$name.m > $$variant.m; \
	  grep -q "^  $$switch : true;" $$variant.m || { echo "FAIL $$switch not found"; failed=1; continue; }; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m \
	    && cc $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || { echo "FAIL build $$name $$switch"; failed=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.log 2>&1; status=$$?; \
	  if [ $$status -ne 124 ] && grep -q "error(s) found" $$variant.log; then \
	    echo "PASS $$name $$switch fails as expected: $$(grep -m1 -A2 'error trace for the error' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name $$switch was not caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed
