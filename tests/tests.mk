# Tests: model, unit benches, sign-off function checks, CI flow subset

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test test-model test-units test-queue test-lane test-top-units
.PHONY: signoff-function early

test: test-model test-units test-queue test-lane test-top-units signoff-function lane-ci early

# reference model, scheduler, committed vectors
test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# arithmetic units against the model's vectors
test-units:
	$(MAKE) -C tests/units

# consecutive inserts on one ray
test-queue:
	python3 tests/queue/run_queue_test.py

test-lane:
	sh tests/lane/run.sh

test-top-units:
	$(MAKE) -C tests/top_units

# lock, design, bench and mutants of both levels
signoff-function:
	signoff run signoff/psi_lane.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-lane-function
	signoff run signoff/psi_top.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-top-function

# constraints and taps before routing
early: $(LANE_BUILD)/3_1_global_place.odb $(TOP_BUILD)/1_synth.v
	signoff run signoff/psi_lane.toml --early $(LANE_BUILD)/3_1_global_place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-lane-early
	signoff run signoff/psi_top.toml --early $(TOP_BUILD)/1_synth.v -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-top-early
