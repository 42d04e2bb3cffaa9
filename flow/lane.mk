# lane flow stages
include flow/common/asap7.mk

LANE_BUILD ?= $(BUILD)/psi_lane

# The lane's outline follows the top, with two rows of LANES / 2 lanes in a
# 2:1 die about the spine that the top's track budget sizes (43.2 um).
LANES_PER_ROW := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' rtl/psi_pkg.sv | awk '{print $$1 / 2}')
LANE_RTL ?= \
    rtl/psi_pkg.sv \
    rtl/psi_seed_pkg.sv \
    rtl/psi_schedule_pkg.sv \
    rtl/psi_clock_gate.sv \
    rtl/psi_lane_intake.sv \
    rtl/psi_sequencer.sv \
    rtl/psi_regfile.sv \
    rtl/psi_operands.sv \
    rtl/psi_fmul.sv \
    rtl/psi_fadd.sv \
    rtl/psi_fcmp.sv \
    rtl/psi_hit_queue.sv \
    rtl/psi_lane_record.sv \
    rtl/psi_lane.sv

LANE_SLOW_LIBERTY := $(call kit_liberty,SS,$(LANE_BUILD))
LANE_FAST_LIBERTY := $(call kit_liberty,FF,$(LANE_BUILD))
LANE_TYPICAL_LIBERTY := $(call kit_liberty,TT,$(LANE_BUILD))
LANE_UNPACKED := $(filter $(LANE_BUILD)/%,$(LANE_SLOW_LIBERTY) $(LANE_FAST_LIBERTY) $(LANE_TYPICAL_LIBERTY))

$(eval $(call unpack_liberty,$(LANE_BUILD)))

# The lane's flow keeps scan_en at 0 as functional sign-off does. The kit's
# SI checks carry no condition, so the chains' hold is repaired all the same,
# while a free scan_en was timed to every SE and clock-gate pin at the
# functional period and took the repair's effort.
LANE_KIT_ENV = \
    LEVEL_BUILD=$(LANE_BUILD) \
    DESIGN_NAME=psi_lane \
    TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS)" \
    SLOW_LIBERTY="$(LANE_SLOW_LIBERTY)" \
    FAST_LIBERTY="$(LANE_FAST_LIBERTY)" \
    TYPICAL_LIBERTY="$(LANE_TYPICAL_LIBERTY)" \
    RC_SETTINGS=$(RC_SETTINGS) \
    LIBERTY_SUPPRESSIONS=$(ASAP7_KIT)/liberty_suppressions.tcl \
    FUNC_SDC=constraints/psi_lane/func.sdc \
    FREE_CASE_PORTS=

LANE_SDC := constraints/psi_lane/func.sdc constraints/psi_lane/shift.sdc constraints/psi_lane/scan.sdc
LANE_COMMON := flow/common/checkpoint.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/regions.tcl flow/common/reports.tcl $(LANE_SDC)
OPENROAD = NUM_CORES=$(NUM_CORES) openroad -exit -no_init -threads $(NUM_CORES)

# synthesis
# Flip-flops are DFFHQNx1 and the like, which have scan twins, so DFFHQx4 is
# left out. ABC maps to LVT alone and aims at the period less the register
# overhead. SLVT comes in only where repair needs it.
LANE_SYNTH_ENV = \
    RTL_FILES="$(LANE_RTL)" \
    SYNTH_LIBERTY="$(strip $(call kit_logic_liberty,SS,$(LANE_BUILD),LVT))" \
    SYNTH_FLOP_LIBERTY=$(call kit_flop_liberty,SS,LVT) \
    SYNTH_KEEP_MODULES="psi_fmul psi_fadd psi_regfile" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
    ABC_DRIVER_CELL=BUFx4_ASAP7_75t_L \
    ABC_LOAD=5 \
    ABC_DELAY=1100 \
    TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_L H" \
    TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L"

$(LANE_BUILD)/1_synth.hash: FORCE
	@flow/common/stamp.sh $@ '$(LANE_SYNTH_ENV)' $(LANE_RTL) flow/common/synth.tcl flow/lane/synth.tcl

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/1_synth.hash $(LANE_UNPACKED)
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	env $(LANE_KIT_ENV) $(LANE_SYNTH_ENV) yosys -q -l $(LANE_BUILD)/logs/1_synth.log -c flow/lane/synth.tcl

$(LANE_BUILD)/1_synth_place.v $(LANE_BUILD)/1_synth_words.txt: $(LANE_BUILD)/1_synth.v

# floorplan
LANE_FLOORPLAN_ENV = \
    CORE_UTILIZATION=0.56 \
    LANES_PER_ROW=$(LANES_PER_ROW) \
    LANE_CHANNEL=12 \
    SPINE_HEIGHT=43.2 \
    STRAP_OFFSET=1.5 \
    STRAP_PITCH=5.4 \
    CORE_MARGIN=0.54 \
    PIN_MARGIN=1.08 \
    KIT_TRACKS=$(ASAP7_KIT)/openRoad/make_tracks.tcl \
    TAP_CELL=TAPCELL_ASAP7_75t_L \
    PIN_ORDER="load_valid load_kind load_slot load_data clk rst_n scan_en scan_in scan_out rec_grant rec_request rec_valid credit test_done rec_data" \
    UNIT_ORDER="psi_fmul psi_regfile psi_fadd" \
    UNIT_REGIONS=0 \
    UNIT_DENSITY=0.6

# Each stage's stamp hashes the previous stamp, its script and its settings,
# and the previous database is only an order-only prerequisite.
define lane_stage
$(LANE_BUILD)/$(1).hash: $(2) FORCE
	@flow/common/stamp.sh $$@ '$$(LANE_KIT_ENV) $(3)' $(2) flow/lane/$(4).tcl $$(LANE_COMMON)

$(LANE_BUILD)/$(1).odb: $(LANE_BUILD)/$(1).hash | $(5)
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	env $$(LANE_KIT_ENV) $(3) $$(OPENROAD) -log $(LANE_BUILD)/logs/$(1).log flow/lane/$(4).tcl
endef

$(eval $(call lane_stage,2_1_floorplan,$(LANE_BUILD)/1_synth_place.v,$$(LANE_FLOORPLAN_ENV),floorplan,$(LANE_BUILD)/1_synth_place.v))

$(eval $(call lane_stage,2_2_pdn,$(LANE_BUILD)/2_1_floorplan.hash,$$(LANE_FLOORPLAN_ENV),pdn,$(LANE_BUILD)/2_1_floorplan.odb))
$(eval $(call lane_stage,2_3_scan,$(LANE_BUILD)/2_2_pdn.hash,,scan_swap,$(LANE_BUILD)/2_2_pdn.odb))

# placement
LANE_PLACE_ENV = \
    PLACE_DENSITY=0.62 \
    SETUP_MARGIN=20 \
    SCAN_CHAINS=4 \
    SCAN_ENABLE=scan_en \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*"

$(eval $(call lane_stage,3_1_global_place,$(LANE_BUILD)/2_3_scan.hash,$$(LANE_PLACE_ENV),global_place,$(LANE_BUILD)/2_3_scan.odb))
$(eval $(call lane_stage,3_2_place,$(LANE_BUILD)/3_1_global_place.hash,$$(LANE_PLACE_ENV),place,$(LANE_BUILD)/3_1_global_place.odb))

# clock tree and routing
LANE_ROUTE_ENV = \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
    CLOCK_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
    CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
    HOLD_MARGIN=10 \
    SIGNAL_LAYERS=M2-M5 \
    CLOCK_LAYERS=M4-M5 \
    LAYER_ADJUSTMENTS="M2 0.3 M3 0.25 M4 0.25 M5 0.25"

$(eval $(call lane_stage,4_cts,$(LANE_BUILD)/3_2_place.hash,$$(LANE_ROUTE_ENV),cts,$(LANE_BUILD)/3_2_place.odb))
$(eval $(call lane_stage,5_1_global_route,$(LANE_BUILD)/4_cts.hash,$$(LANE_ROUTE_ENV),global_route,$(LANE_BUILD)/4_cts.odb))
# The router stops when no marker is left. With the scan-enable tree it
# left 10 markers at the register file's clock gates after its sixth pass,
# and its seventh, the first on stubborn tiles, cleared them (runs/scan_enable.rst).
$(eval $(call lane_stage,5_2_route,$(LANE_BUILD)/5_1_global_route.hash,$$(LANE_ROUTE_ENV) ROUTE_PASSES=20,detail_route,$(LANE_BUILD)/5_1_global_route.odb))

# setup repair on the routed lane's extracted parasitics
# The routed lane reads a few ps worse at SS once extracted than the
# global-route stage's estimates, so it is repaired again with a small
# margin. The router then passes over the whole lane, not only the changed
# nets, and needed seven passes to clear the markers it made on
# lane-route-10.
LANE_ECO_ENV = \
    SETUP_MARGIN=5 \
    ROUTE_PASSES=10 \
    RCX_RULES=$(RCX_RULES)

$(eval $(call lane_stage,5_3_eco,$(LANE_BUILD)/5_2_route.hash,$$(LANE_ROUTE_ENV) $$(LANE_ECO_ENV),eco,$(LANE_BUILD)/5_2_route.odb))

# fill, final views and GDS
# The filler needs cells of each threshold flavour in the rows, since it
# fills beside SLVT cells with SLVT fillers.
LANE_FINISH_ENV = \
    FILL_CELLS="$(foreach flavour,L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))" \
    RCX_RULES=$(RCX_RULES)

$(eval $(call lane_stage,6_final,$(LANE_BUILD)/5_3_eco.hash $(LANE_BUILD)/1_synth_words.txt,$$(LANE_FINISH_ENV),finish,$(LANE_BUILD)/5_3_eco.odb))

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb flow/common/gds.py
	klayout -zz -rd design=psi_lane -rd tech_file=$(KLAYOUT_TECH) \
	    -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd gds_files="$(CELL_GDS)" \
	    -rd def_file=$(LANE_BUILD)/6_final.def -rd gds_file=$@ \
	    -r flow/common/gds.py > $(LANE_BUILD)/logs/6_gds.log 2>&1

# abstract for the top
# Each view is written in a session of its own, the LEF with the typical
# view. LANE_ABSTRACT_SOURCE=4_cts gives the top early views.
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_VIEWS := $(LANE_BUILD)/psi_lane_slow.lib $(LANE_BUILD)/psi_lane_typical.lib $(LANE_BUILD)/psi_lane_fast.lib

$(LANE_BUILD)/psi_lane_%.lib: $(LANE_BUILD)/$(LANE_ABSTRACT_SOURCE).odb flow/lane/abstract.tcl
	env $(LANE_KIT_ENV) VIEW_CORNER=$* ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) \
	    $(OPENROAD) -log $(LANE_BUILD)/logs/7_abstract_$*.log flow/lane/abstract.tcl

$(LANE_BUILD)/psi_lane.lef: $(LANE_BUILD)/psi_lane_typical.lib

# floorplan and scan targets
LANE_CHECK_DB ?= $(LANE_BUILD)/3_2_place.odb
lane_check_floorplan = env $(LANE_KIT_ENV) $(LANE_FLOORPLAN_ENV) $(LANE_ROUTE_ENV) CHECK_DB=$(1) \
    $(OPENROAD) -log $(LANE_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

.PHONY: lane-check-floorplan
lane-check-floorplan:
	$(call lane_check_floorplan,$(LANE_CHECK_DB))

# CI subset, up to detailed placement
# These stages stop on an SDC name that matches nothing, an unconstrained
# endpoint or an open supply pin, and the floorplan check then judges legal
# cells rather than global placement's.
.PHONY: lane-ci
lane-ci: $(LANE_BUILD)/3_2_place.odb
	$(call lane_check_floorplan,$<)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-abstract lane
lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_3_scan.odb
lane-place: $(LANE_BUILD)/3_2_place.odb
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_2_route.odb
lane-final: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds
lane-abstract: $(LANE_VIEWS) $(LANE_BUILD)/psi_lane.lef
lane: lane-final lane-abstract

# A stage that fails after writing its database must not leave it standing.
.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:
