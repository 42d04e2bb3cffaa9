# Timing and floorplan targets of both levels, clock reports and flat timing

TIMING_CHECKS ?= $(BUILD)/checks/timing
TIMING_THREADS ?= 3

# Each check writes its log and prints it, and fails with the tool.
timing_check = mkdir -p $(TIMING_CHECKS); \
    $(2) > $(TIMING_CHECKS)/$(1).log 2>&1; status=$$?; \
    cat $(TIMING_CHECKS)/$(1).log; exit $$status

TIMING_OPENROAD = openroad -exit -no_init -threads $(TIMING_THREADS)

# lane targets
LANE_TARGETS_DB ?= $(LANE_BUILD)/6_final.odb

.PHONY: lane-targets
lane-targets:
	@$(call timing_check,lane_targets,env $(LANE_KIT_ENV) $(LANE_FLOORPLAN_ENV) NUM_CORES=$(TIMING_THREADS) \
	    CHECK_DB=$(LANE_TARGETS_DB) $(TIMING_OPENROAD) checks/timing/lane_targets.tcl)

# top targets, in the floorplan check of the top
TOP_TARGETS_DB ?= $(TOP_BUILD)/6_final.odb

.PHONY: top-targets
top-targets:
	@$(call timing_check,top_targets,env TOP_ODB=$(TOP_TARGETS_DB) SOUTH_PIN_ORDER=flow/top/south_pin_order.txt SOUTH_PIN_TRACKS=$(TOP_SOUTH_PIN_TRACKS) \
	    $(TIMING_OPENROAD) flow/top/check_floorplan_top.tcl)

# clock reports after the tree, at SS and FF, one corner a session
CLOCK_REPORT_LANE_DB ?= $(LANE_BUILD)/6_final.odb
CLOCK_REPORT_TOP_DB ?= $(TOP_BUILD)/6_final.odb

.PHONY: clock-report-lane clock-report-top
clock-report-lane: clock-report-lane-slow clock-report-lane-fast
clock-report-top: clock-report-top-slow clock-report-top-fast

clock-report-lane-%:
	@$(call timing_check,clock_report_lane_$*,env $(LANE_KIT_ENV) NUM_CORES=$(TIMING_THREADS) CLOCK_CORNER=$* \
	    CHECK_DB=$(CLOCK_REPORT_LANE_DB) $(TIMING_OPENROAD) checks/timing/clock_report.tcl)

clock-report-top-%:
	@$(call timing_check,clock_report_top_$*,env $(TOP_KIT_ENV) NUM_CORES=$(TIMING_THREADS) CLOCK_CORNER=$* \
	    CHECK_DB=$(CLOCK_REPORT_TOP_DB) $(TIMING_OPENROAD) checks/timing/clock_report.tcl)

# flat timing of the whole hierarchy in sta
# The routed levels' netlists and SPEF by default. FLAT_VIEWS=placed times
# netlists written from an earlier stage of both levels with placement
# estimates, which serves only until the levels are routed. Before the
# tree the clocks are ideal.
FLAT_VIEWS ?= routed
FLAT_PLACED := $(TIMING_CHECKS)/flat_placed
FLAT_PLACED_STAGE ?= 3_2_place

ifeq ($(FLAT_VIEWS),placed)
FLAT_TOP_NETLIST := $(FLAT_PLACED)/psi_top.v
FLAT_TOP_SPEF := $(FLAT_PLACED)/psi_top.spef
FLAT_LANE_NETLIST := $(FLAT_PLACED)/psi_lane.v
FLAT_LANE_SPEF := $(FLAT_PLACED)/psi_lane.spef
FLAT_CLOCKS := $(if $(filter 3_%,$(FLAT_PLACED_STAGE)),ideal,propagated)
FLAT_STAGE := $(FLAT_PLACED_STAGE)
else
FLAT_TOP_NETLIST := $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF := $(TOP_BUILD)/6_final.spef
FLAT_LANE_NETLIST := $(LANE_BUILD)/6_final.v
FLAT_LANE_SPEF := $(LANE_BUILD)/6_final.spef
FLAT_CLOCKS := propagated
FLAT_STAGE := 6_final
endif

.PHONY: flat-views-placed
flat-views-placed:
	@mkdir -p $(FLAT_PLACED)
	@env $(LANE_KIT_ENV) NUM_CORES=$(TIMING_THREADS) CHECK_DB=$(LANE_BUILD)/$(FLAT_PLACED_STAGE).odb \
	    VIEW_NETLIST=$(FLAT_PLACED)/psi_lane.v VIEW_SPEF=$(FLAT_PLACED)/psi_lane.spef \
	    $(TIMING_OPENROAD) -log $(FLAT_PLACED)/psi_lane.log checks/timing/placed_views.tcl > /dev/null
	@env $(TOP_KIT_ENV) SLOW_LIBERTY="$(call kit_liberty,SS,$(TOP_BUILD))" NUM_CORES=$(TIMING_THREADS) CHECK_DB=$(TOP_BUILD)/$(FLAT_PLACED_STAGE).odb \
	    VIEW_NETLIST=$(FLAT_PLACED)/psi_top.v VIEW_SPEF=$(FLAT_PLACED)/psi_top.spef \
	    $(TIMING_OPENROAD) -log $(FLAT_PLACED)/psi_top.log checks/timing/placed_views.tcl > /dev/null

# One session a mode and corner: setup and hold at SS, hold at FF.
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_LANE_LEVEL_REPORT ?= $(LANE_BUILD)/reports/$(FLAT_STAGE)_timing.txt
FLAT_TOP_LEVEL_REPORT ?= $(TOP_BUILD)/reports/$(FLAT_STAGE)_timing.txt

# flip-flop views for flat timing
# The kit's clock gates have their rising CLK to GCLK arc only in a timing
# group without a condition, beside a falling one under "(ENA) + (!ENA * SE)".
# With scan_en held at 1 in shift, sta disables the group without a condition,
# so no clock rises through a gate. The registers behind the gates go untimed
# and ctl_clk loses its source latency. The flat sessions read the flip-flops
# with that condition removed, which changes no delay.
FLAT_FLOP_LIBERTY := $(TIMING_CHECKS)/flat_liberty
flat_flops = $(patsubst $(KIT_LIBERTY)/%,$(FLAT_FLOP_LIBERTY)/%,$(call kit_flop_liberty,$(1),$(FLAVOURS)))
flat_liberty = $(call kit_logic_liberty,$(if $(filter slow,$(1)),SS,FF),$(TOP_BUILD),$(FLAVOURS)) \
    $(call flat_flops,$(if $(filter slow,$(1)),SS,FF))

$(FLAT_FLOP_LIBERTY)/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(call flat_flops,SS) $(call flat_flops,FF)
	@$(call timing_check,flat_timing_$(FLAT_VIEWS)_$*,env NUM_CORES=$(TIMING_THREADS) \
	    FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	    FLAT_LIBERTY="$(call flat_liberty,$(word 2,$(subst -, ,$*)))" \
	    FLAT_VIEWS=$(FLAT_VIEWS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
	    LANE_LEVEL_REPORT=$(FLAT_LANE_LEVEL_REPORT) TOP_LEVEL_REPORT=$(FLAT_TOP_LEVEL_REPORT) \
	    sta -no_init -exit checks/timing/flat_timing.tcl)

# scan_en settling: the arrival of a scan_en change at every SE pin, flat on
# both levels and on the lane alone, latest at SS against the integration
# notes' limits and earliest at FF, one scope and corner a session. The
# views are flat timing's (FLAT_VIEWS), and the kit's own Liberty serves,
# since no clock is timed through a gate.
SCAN_EN_SESSIONS := flat-slow flat-fast lane-slow lane-fast
SCAN_EN_NOTES ?= doc/integration.rst
scan_en_corner = $(if $(filter slow,$(1)),SS,FF)

.PHONY: scan-enable $(addprefix scan-enable-,$(SCAN_EN_SESSIONS))
scan-enable: $(addprefix scan-enable-,$(SCAN_EN_SESSIONS))

$(addprefix scan-enable-,$(SCAN_EN_SESSIONS)): scan-enable-%:
	@$(call timing_check,scan_enable_$(FLAT_VIEWS)_$*,env NUM_CORES=$(TIMING_THREADS) \
	    SCAN_EN_SCOPE=$(word 1,$(subst -, ,$*)) SCAN_EN_CORNER=$(word 2,$(subst -, ,$*)) SCAN_EN_NOTES=$(SCAN_EN_NOTES) \
	    FLAT_LIBERTY="$(call kit_liberty,$(call scan_en_corner,$(word 2,$(subst -, ,$*))),$(if $(filter lane-%,$*),$(LANE_BUILD),$(TOP_BUILD)))" \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
	    sta -no_init -exit checks/timing/scan_enable.tcl)

# register file share and read paths into the units, for every lane of the top
# The share comes from the lane's own routed database, the read paths from
# flat timing at SS in functional mode. Each level's functional SDC is read
# for timing and its shift SDC for the exceptions it names, and scan.sdc is
# sourced by both. The kit's own flip-flop views serve, since their clock
# gate condition only matters with scan_en at 1.
REGFILE_LANE_DB ?= $(LANE_BUILD)/6_final.odb
REGFILE_LANE_SDC ?= constraints/psi_lane/func.sdc constraints/psi_lane/shift.sdc
REGFILE_TOP_SDC ?= constraints/psi_top/func.sdc constraints/psi_top/shift.sdc

# The lane's session writes its figures even when it fails, and the flat
# session runs all the same, so that every row is seen.
.PHONY: regfile-report
regfile-report:
	@rm -f $(TIMING_CHECKS)/regfile_lane.txt $(TIMING_CHECKS)/regfile_report.tsv; \
	( $(call timing_check,regfile_report_lane,env $(LANE_KIT_ENV) NUM_CORES=$(TIMING_THREADS) REGFILE_LEVEL=lane \
	    CHECK_DB=$(REGFILE_LANE_DB) REGFILE_SDC="$(REGFILE_LANE_SDC)" REGFILE_LANE_RESULTS=$(TIMING_CHECKS)/regfile_lane.txt \
	    $(TIMING_OPENROAD) checks/timing/regfile_report.tcl) ); lane=$$?; \
	( $(call timing_check,regfile_report,env NUM_CORES=$(TIMING_THREADS) REGFILE_LEVEL=top \
	    FLAT_LIBERTY="$(call kit_liberty,SS,$(TOP_BUILD))" REGFILE_SDC="$(REGFILE_TOP_SDC)" \
	    TOP_NETLIST=$(TOP_BUILD)/6_final.v TOP_SPEF=$(TOP_BUILD)/6_final.spef TOP_STAMP=$(TOP_BUILD)/6_final.hash \
	    LANE_NETLIST=$(LANE_BUILD)/6_final.v LANE_SPEF=$(LANE_BUILD)/6_final.spef LANE_STAMP=$(LANE_BUILD)/6_final.hash \
	    REGFILE_LANE_RESULTS=$(TIMING_CHECKS)/regfile_lane.txt REGFILE_TABLE=$(TIMING_CHECKS)/regfile_report.tsv \
	    sta -no_init -exit checks/timing/regfile_report.tcl) ) && exit $$lane
