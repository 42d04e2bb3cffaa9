# Tests: model, unit benches, sign-off function checks, CI flow subset

SIGNOFF_OUT := $(BUILD)/signoff

# make test runs three streams side by side. The first runs the short tests,
# the lane's flow and the early checks in turn, and the other two run the
# function sign-off of one level each. The flow's OpenROAD takes NUM_CORES
# threads and each function run FUNCTION_JOBS, so the defaults keep to
# 8 + 2 x 3 = 14 threads on a 15-core machine.
FUNCTION_JOBS ?= 3

.PHONY: test test-flow test-model test-units test-queue test-lane test-top-units bench-seeds bench-probes bench-long
.PHONY: signoff-function signoff-function-lane signoff-function-top early

test:
	$(MAKE) -j 3 test-flow signoff-function-lane signoff-function-top

# one step at a time within the stream, whatever -j the caller gave
test-flow:
	$(MAKE) -j 1 test-model test-units test-queue test-lane test-top-units bench-seeds bench-probes bench-long lane-ci early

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

# Sign-off runs the reset tests with seed 1 (reset_random also with 2), and
# the traffic and reset points of these two runs change with the seed.
BENCH_SEEDS_BUILD := $(BUILD)/bench_seeds
BENCH_SEEDS ?= $(shell seq 1 20)
BENCH_SEED_RUNS ?= reset_core,reset_control reset_random
BENCH_JOBS ?= 3

bench-seeds: $(BENCH_SEEDS_BUILD)/obj/bench
	@for run in $(BENCH_SEED_RUNS); do for seed in $(BENCH_SEEDS); do echo $$run $$seed; done; done | \
	  xargs -P $(BENCH_JOBS) -n 2 sh -c 'log=$(BENCH_SEEDS_BUILD)/$$0.seed$$1.log; \
	    timeout 600 $(BENCH_SEEDS_BUILD)/obj/bench +verilator+seed+1 +test=$$0 +seed=$$1 +period_ns=1.25 > $$log 2>&1; \
	    if [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      echo "pass  $$0 seed $$1"; \
	    else \
	      echo "FAIL  $$0 seed $$1: $$(grep -m 1 "BENCH FAIL" $$log || tail -1 $$log)"; exit 1; \
	    fi' || { echo "bench-seeds: a run failed, logs in $(BENCH_SEEDS_BUILD)"; exit 1; }

# sign-off's build options, on the design's file list and the behavioural clock gate
$(BENCH_SEEDS_BUILD)/obj/bench: designs/psi_top.json $(wildcard rtl/*.sv) tb/cells/ICGx2_ASAP7_75t_L.sv tb/psi_top_tb.sv
	mkdir -p $(BENCH_SEEDS_BUILD)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 --cc --main --exe --prefix Vbench --top-module psi_top_tb -o bench \
	  --Mdir $(BENCH_SEEDS_BUILD)/obj -Itb -Irtl tb/cells/ICGx2_ASAP7_75t_L.sv \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/psi_top.json"))["files"]))') tb/psi_top_tb.sv \
	  > $(BENCH_SEEDS_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_SEEDS_BUILD)/build.log; exit 1; }
	$(MAKE) -s --no-print-directory -C $(BENCH_SEEDS_BUILD)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(BENCH_SEEDS_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_SEEDS_BUILD)/build.log; exit 1; }

# DROPPED_RAYS across bit 19, about a million cycles and so outside sign-off's runs
BENCH_LONG_BUILD := $(BUILD)/bench_long
BENCH_LONG_RUNS ?= drop_count

bench-long: $(BENCH_LONG_BUILD)/obj/bench
	@for run in $(BENCH_LONG_RUNS); do echo $$run; done | \
	  xargs -P $(BENCH_JOBS) -n 1 sh -c 'log=$(BENCH_LONG_BUILD)/$$0.log; \
	    timeout 600 $(BENCH_LONG_BUILD)/obj/bench +verilator+seed+1 +test=$$0 +period_ns=1.25 > $$log 2>&1; \
	    if [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      echo "pass  $$0"; \
	    else \
	      echo "FAIL  $$0: $$(grep -m 1 "BENCH FAIL" $$log || tail -1 $$log)"; exit 1; \
	    fi' || { echo "bench-long: a run failed, logs in $(BENCH_LONG_BUILD)"; exit 1; }

$(BENCH_LONG_BUILD)/obj/bench: designs/psi_top.json $(wildcard rtl/*.sv) tb/cells/ICGx2_ASAP7_75t_L.sv tb/psi_top_tb.sv
	mkdir -p $(BENCH_LONG_BUILD)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 --cc --main --exe --prefix Vbench --top-module psi_top_tb -o bench \
	  --Mdir $(BENCH_LONG_BUILD)/obj -Itb -Irtl tb/cells/ICGx2_ASAP7_75t_L.sv \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/psi_top.json"))["files"]))') tb/psi_top_tb.sv \
	  > $(BENCH_LONG_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_LONG_BUILD)/build.log; exit 1; }
	$(MAKE) -s --no-print-directory -C $(BENCH_LONG_BUILD)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(BENCH_LONG_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_LONG_BUILD)/build.log; exit 1; }

# Sign-off's runs on a build with the lane-port probes of LANE_PROBES, which
# reach into the lanes and so stay out of sign-off's bench. The release probe
# prints its count from a final block, after BENCH PASS.
BENCH_PROBES_BUILD := $(BUILD)/bench_probes

bench-probes: $(BENCH_PROBES_BUILD)/obj/bench
	@runs="$$(python3 -c 'import json; print("\n".join(json.load(open("designs/psi_top.json"))["bench"]["plusargs"]))')" && \
	  [ -n "$$runs" ] || { echo "bench-probes: no runs read from designs/psi_top.json"; exit 1; }; \
	  printf '%s\n' "$$runs" | xargs -P $(BENCH_JOBS) -d '\n' -n 1 sh -c 'name=$$(echo "$$0" | tr -d + | tr " " ,); log=$(BENCH_PROBES_BUILD)/$$name.log; \
	    timeout 600 $(BENCH_PROBES_BUILD)/obj/bench +verilator+seed+1 $$0 +period_ns=1.25 > $$log 2>&1; \
	    if [ "$$(grep -v -e "^- " -e "^context_release: " $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      echo "pass  $$name"; \
	    else \
	      echo "FAIL  $$name: $$(grep -m 1 "BENCH FAIL" $$log || tail -1 $$log)"; exit 1; \
	    fi' || { echo "bench-probes: a run failed, logs in $(BENCH_PROBES_BUILD)"; exit 1; }

$(BENCH_PROBES_BUILD)/obj/bench: designs/psi_top.json $(wildcard rtl/*.sv) tb/cells/ICGx2_ASAP7_75t_L.sv tb/psi_top_tb.sv \
    tb/psi_top_lane_probes.svh
	mkdir -p $(BENCH_PROBES_BUILD)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= +define+LANE_PROBES --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 --cc --main --exe --prefix Vbench --top-module psi_top_tb -o bench \
	  --Mdir $(BENCH_PROBES_BUILD)/obj -Itb -Irtl tb/cells/ICGx2_ASAP7_75t_L.sv \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/psi_top.json"))["files"]))') tb/psi_top_tb.sv \
	  > $(BENCH_PROBES_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_PROBES_BUILD)/build.log; exit 1; }
	$(MAKE) -s --no-print-directory -C $(BENCH_PROBES_BUILD)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(BENCH_PROBES_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_PROBES_BUILD)/build.log; exit 1; }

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
