# lane flow stages
include flow/common/asap7.mk

LANE_BUILD ?= $(BUILD)/psi_lane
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

LANE_KIT_ENV = \
    LEVEL_BUILD=$(LANE_BUILD) \
    DESIGN_NAME=psi_lane \
    NUM_CORES=$(NUM_CORES) \
    TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS)" \
    SLOW_LIBERTY="$(LANE_SLOW_LIBERTY)" \
    FAST_LIBERTY="$(LANE_FAST_LIBERTY)" \
    TYPICAL_LIBERTY="$(LANE_TYPICAL_LIBERTY)" \
    RC_SETTINGS=$(RC_SETTINGS) \
    FUNC_SDC=constraints/psi_lane/func.sdc \
    FREE_CASE_PORTS=scan_en

LANE_SDC := constraints/psi_lane/func.sdc constraints/psi_lane/shift.sdc constraints/psi_lane/scan.sdc
LANE_COMMON := flow/common/checkpoint.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/reports.tcl $(LANE_SDC)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# synthesis
# Flip-flops are DFFHQNx1 and the like, which have scan twins, so DFFHQx4 is
# left out. ABC maps to LVT alone and aims at the period less the register
# overhead; SLVT comes in only where repair needs it.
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
	@flow/common/stamp.sh $@ '$(LANE_SYNTH_ENV)' $(LANE_RTL) flow/common/synth.tcl

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/1_synth.hash $(LANE_UNPACKED)
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	env $(LANE_KIT_ENV) $(LANE_SYNTH_ENV) yosys -q -l $(LANE_BUILD)/logs/1_synth.log -c flow/common/synth.tcl

# floorplan
LANE_FLOORPLAN_ENV = \
    CORE_UTILIZATION=0.56 \
    LANES_PER_ROW=6 \
    LANE_CHANNEL=12 \
    SPINE_HEIGHT=45 \
    CORE_MARGIN=0.54 \
    PIN_MARGIN=1.08 \
    KIT_TRACKS=$(ASAP7_KIT)/openRoad/make_tracks.tcl \
    TAP_CELL=TAPCELL_ASAP7_75t_L \
    PIN_ORDER="load_valid load_kind load_slot load_data clk rst_n scan_en scan_in scan_out rec_grant rec_request rec_valid credit test_done rec_data" \
    UNIT_ORDER="psi_fmul psi_regfile psi_fadd" \
    UNIT_DENSITY=0.7

# Each stage's stamp hashes the previous stamp, its script and its settings,
# and the previous database is only an order-only prerequisite.
define lane_stage
$(LANE_BUILD)/$(1).hash: $(2) FORCE
	@flow/common/stamp.sh $$@ '$$(LANE_KIT_ENV) $(3)' $(2) flow/lane/$(4).tcl $$(LANE_COMMON)

$(LANE_BUILD)/$(1).odb: $(LANE_BUILD)/$(1).hash | $(5)
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	env $$(LANE_KIT_ENV) $(3) $$(OPENROAD) -log $(LANE_BUILD)/logs/$(1).log flow/lane/$(4).tcl
endef

$(eval $(call lane_stage,2_1_floorplan,$(LANE_BUILD)/1_synth.v,$$(LANE_FLOORPLAN_ENV),floorplan,$(LANE_BUILD)/1_synth.v))

$(eval $(call lane_stage,2_2_pdn,$(LANE_BUILD)/2_1_floorplan.hash,STRAP_PITCH=5.4,pdn,$(LANE_BUILD)/2_1_floorplan.odb))
$(eval $(call lane_stage,2_3_scan,$(LANE_BUILD)/2_2_pdn.hash,,scan_swap,$(LANE_BUILD)/2_2_pdn.odb))

# placement
LANE_PLACE_ENV = \
    PLACE_DENSITY=0.62 \
    SCAN_CHAINS=4 \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*"

$(eval $(call lane_stage,3_1_global_place,$(LANE_BUILD)/2_3_scan.hash,$$(LANE_PLACE_ENV),global_place,$(LANE_BUILD)/2_3_scan.odb))
$(eval $(call lane_stage,3_2_place,$(LANE_BUILD)/3_1_global_place.hash,$$(LANE_PLACE_ENV),place,$(LANE_BUILD)/3_1_global_place.odb))

.PHONY: lane-synth lane-floorplan lane-place
lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_3_scan.odb
lane-place: $(LANE_BUILD)/3_2_place.odb

.PHONY: FORCE
FORCE:
