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

# lock, design, bench, coverage and mutants of both levels (coverage from RTL freeze on)
signoff-function:
	signoff run signoff/psi_lane.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-lane-function
	signoff run signoff/psi_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci-top-function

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
