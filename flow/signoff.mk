# Sign-off of both levels from a clean build

SIGNOFF_STATUS := $(BUILD)/signoff/status

# supply feed points
# The committed points must match the top's power grid as built.
FEED_POINTS_BUILD := $(BUILD)/feed_points
FEED_POINTS_ENV = \
    TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS)" \
    LANE_LEF=$(TOP_LANE_DIR)/psi_lane.lef \
    PDN_DB=$(TOP_BUILD)/2_2_pdn.odb \
    LANE_SOURCES=$(FEED_POINTS_BUILD)/psi_lane.sources.toml \
    TOP_SOURCES=$(FEED_POINTS_BUILD)/psi_top.sources.toml

.PHONY: feed-points feed-points-update
feed-points: $(TOP_BUILD)/2_2_pdn.odb
	mkdir -p $(FEED_POINTS_BUILD)
	env $(FEED_POINTS_ENV) openroad -exit -no_init -log $(FEED_POINTS_BUILD)/feed_points.log flow/top/feed_points.tcl
	diff -u signoff/psi_lane.sources.toml $(FEED_POINTS_BUILD)/psi_lane.sources.toml
	diff -u signoff/psi_top.sources.toml $(FEED_POINTS_BUILD)/psi_top.sources.toml

feed-points-update: $(TOP_BUILD)/2_2_pdn.odb
	mkdir -p $(FEED_POINTS_BUILD)
	env $(FEED_POINTS_ENV) openroad -exit -no_init -log $(FEED_POINTS_BUILD)/feed_points.log flow/top/feed_points.tcl
	cp $(FEED_POINTS_BUILD)/psi_lane.sources.toml $(FEED_POINTS_BUILD)/psi_top.sources.toml signoff/

# one step of the sign-off run
# A failing step does not stop the others. Each writes its exit status, and
# the verdict fails when any of them failed.
signoff_step = mkdir -p $(SIGNOFF_STATUS); ( $(2) ) > $(SIGNOFF_STATUS)/$(1).log 2>&1; \
    status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1).rc; \
    tail -n 3 $(SIGNOFF_STATUS)/$(1).log; echo "$(1): exit $$status"

.PHONY: signoff signoff-lane-build signoff-top-build signoff-lane signoff-top signoff-checks signoff-verdict

# The lane's sign-off run and the top's build both read only the lane's
# results, so they run side by side. The top's sign-off run and the checks
# read only the builds, so they run side by side as well, three at a time,
# with the sign-off run on NUM_CORES threads and each check on up to 3.
signoff:
	@$(MAKE) signoff-lane-build
	@$(MAKE) -j 2 signoff-lane signoff-top-build
	@$(MAKE) -j 3 signoff-top signoff-checks
	@$(MAKE) signoff-verdict

signoff-lane-build:
	@$(call signoff_step,lane_build,$(MAKE) -j 1 lane)

signoff-top-build:
	@$(call signoff_step,top_build,$(MAKE) -j 1 top TOP_LANE_DIR=$(LANE_BUILD) TOP_THREADS=$(NUM_CORES))

signoff-lane:
	@$(call signoff_step,psi_lane,signoff run signoff/psi_lane.toml -j $(NUM_CORES))

signoff-top:
	@$(call signoff_step,feed_points,$(MAKE) feed-points TOP_LANE_DIR=$(LANE_BUILD))
	@$(call signoff_step,psi_top,signoff run signoff/psi_top.toml -j $(NUM_CORES))

SIGNOFF_CHECKS ?= scan-shift-lane scan-shift-top xcheck lane-targets top-targets clock-report-lane clock-report-top flat-timing scan-enable regfile-report mutant-proofs

# Each check goes on past a failing part (flat timing has four sessions),
# so that every part runs and is recorded.
signoff-checks: $(addprefix signoff-check-,$(SIGNOFF_CHECKS))

.PHONY: $(addprefix signoff-check-,$(SIGNOFF_CHECKS))
$(addprefix signoff-check-,$(SIGNOFF_CHECKS)): signoff-check-%:
	@$(call signoff_step,$*,$(MAKE) -k $*)

# Every step's status must be there and zero.
signoff-verdict:
	@failed=0; \
	for step in lane_build psi_lane top_build feed_points psi_top $(SIGNOFF_CHECKS); do \
	  if [ ! -f $(SIGNOFF_STATUS)/$$step.rc ]; then echo "$$step: no status"; failed=1; \
	  elif [ "$$(cat $(SIGNOFF_STATUS)/$$step.rc)" != 0 ]; then echo "$$step: failed"; failed=1; \
	  else echo "$$step: passed"; fi; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_STATUS)/psi_lane.log $(SIGNOFF_STATUS)/psi_top.log; \
	exit $$failed
