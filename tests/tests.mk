# Tests: model, unit benches, sign-off function checks, CI flow subset

SIGNOFF_OUT := $(BUILD)/signoff

# make test runs three streams side by side. The first runs the short tests,
# the lane's flow and the early checks in turn, and the other two run the
# function sign-off of one level each. The flow's OpenROAD takes NUM_CORES
# threads and each function run FUNCTION_JOBS, so the defaults keep to
# 8 + 2 x 3 = 14 threads on a 15-core machine.
FUNCTION_JOBS ?= 3

.PHONY: test test-flow test-model test-units test-queue test-lane test-top-units
.PHONY: signoff-function signoff-function-lane signoff-function-top early

test:
	$(MAKE) -j 3 test-flow signoff-function-lane signoff-function-top

# one step at a time within the stream, whatever -j the caller gave
test-flow:
	$(MAKE) -j 1 test-model test-units test-queue test-lane test-top-units lane-ci early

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

# lock, design, bench, coverage and mutants of both levels (coverage from RTL freeze on)
signoff-function: signoff-function-lane signoff-function-top

signoff-function-lane:
	signoff run signoff/psi_lane.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/ci-lane-function

signoff-function-top:
	signoff run signoff/psi_top.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/ci-top-function

# constraints and taps before routing
early: $(LANE_BUILD)/3_2_place.odb ci-top-synth
	signoff run signoff/psi_lane.toml --early $(LANE_BUILD)/3_2_place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-lane-early
	signoff run signoff/psi_top.toml --early $(CI_TOP_BUILD)/1_synth.v -D lane_views=$(CI_LANE_VIEWS) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-top-early

# The top's CI synthesis reads a lane view from the placed lane, since the
# routed lane's views take longer than CI allows.
CI_TOP_BUILD := $(BUILD)/psi_top_ci
CI_LANE_VIEWS := $(LANE_BUILD)/early

# one corner a session, as write_timing_model mixes corners otherwise
EARLY_VIEW_STAGE ?= 3_2_place
$(CI_LANE_VIEWS)/psi_lane_%.lib: $(LANE_BUILD)/$(EARLY_VIEW_STAGE).odb flow/lane/early_views.tcl
	env $(LANE_KIT_ENV) EARLY_VIEW_STAGE=$(EARLY_VIEW_STAGE) VIEW_CORNER=$* $(OPENROAD) -log $(LANE_BUILD)/logs/early_views_$*.log flow/lane/early_views.tcl

$(CI_LANE_VIEWS)/psi_lane.lef: $(CI_LANE_VIEWS)/psi_lane_typical.lib

.PHONY: ci-top-synth
ci-top-synth: $(CI_LANE_VIEWS)/psi_lane_slow.lib $(CI_LANE_VIEWS)/psi_lane_fast.lib $(CI_LANE_VIEWS)/psi_lane_typical.lib
	$(MAKE) $(CI_TOP_BUILD)/1_synth.v TOP_BUILD=$(CI_TOP_BUILD) TOP_LANE_DIR=$(CI_LANE_VIEWS)
