# top flow stages
include flow/common/asap7.mk

TOP_BUILD ?= $(BUILD)/psi_top
TOP_THREADS ?= 4
TOP_LANE_DIR ?= $(BUILD)/psi_lane
TOP_RTL ?= \
    rtl/psi_pkg.sv \
    rtl/psi_clock_gate.sv \
    rtl/psi_reset_pipe.sv \
    rtl/psi_clock_div.sv \
    rtl/psi_ray_intake.sv \
    rtl/psi_particle_intake.sv \
    rtl/psi_load_bus.sv \
    rtl/psi_hit_collect.sv \
    rtl/psi_status.sv \
    rtl/psi_axil.sv \
    rtl/psi_top.sv

# psi_lane enters as its abstract: LEF and one Liberty file per corner
TOP_LANE_VIEWS := $(TOP_LANE_DIR)/psi_lane.lef $(TOP_LANE_DIR)/psi_lane_slow.lib $(TOP_LANE_DIR)/psi_lane_fast.lib
TOP_SLOW_LIBERTY := $(call kit_liberty,SS,$(TOP_BUILD)) $(TOP_LANE_DIR)/psi_lane_slow.lib
TOP_FAST_LIBERTY := $(call kit_liberty,FF,$(TOP_BUILD)) $(TOP_LANE_DIR)/psi_lane_fast.lib
TOP_UNPACKED := $(filter $(TOP_BUILD)/%,$(TOP_SLOW_LIBERTY) $(TOP_FAST_LIBERTY))

$(eval $(call unpack_liberty,$(TOP_BUILD)))

# The flow holds scan_en at 0 as functional sign-off does. The kit's SI
# checks carry no condition, so the chains' hold is still repaired.
TOP_KIT_ENV = \
    LEVEL_BUILD=$(TOP_BUILD) \
    DESIGN_NAME=psi_top \
    NUM_CORES=$(TOP_THREADS) \
    TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS)" \
    LANE_LEF=$(TOP_LANE_DIR)/psi_lane.lef \
    SLOW_LIBERTY="$(TOP_SLOW_LIBERTY)" \
    FAST_LIBERTY="$(TOP_FAST_LIBERTY)" \
    RC_SETTINGS=$(RC_SETTINGS) \
    LIBERTY_SUPPRESSIONS=$(ASAP7_KIT)/liberty_suppressions.tcl \
    FUNC_SDC=constraints/psi_top/func.sdc \
    FREE_CASE_PORTS=

TOP_SDC := constraints/psi_top/func.sdc constraints/psi_top/shift.sdc constraints/psi_top/scan.sdc
TOP_COMMON := flow/common/checkpoint.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/reports.tcl $(TOP_SDC)
TOP_OPENROAD = openroad -exit -no_init -threads $(TOP_THREADS)

# synthesis
# psi_lane is a black box known by its Liberty. ABC maps the top's logic to
# LVT alone.
TOP_SYNTH_ENV = \
    RTL_FILES="$(TOP_RTL)" \
    SYNTH_LIBERTY="$(strip $(call kit_logic_liberty,SS,$(TOP_BUILD),LVT)) $(TOP_LANE_DIR)/psi_lane_slow.lib" \
    SYNTH_FLOP_LIBERTY=$(call kit_flop_liberty,SS,LVT) \
    SYNTH_KEEP_MODULES="" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
    ABC_DRIVER_CELL=BUFx4_ASAP7_75t_L \
    ABC_LOAD=5 \
    ABC_DELAY=1100 \
    TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_L H" \
    TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L"

$(TOP_BUILD)/1_synth.hash: FORCE
	@flow/common/stamp.sh $@ '$(TOP_SYNTH_ENV)' $(TOP_RTL) $(TOP_LANE_DIR)/psi_lane_slow.lib flow/common/synth.tcl

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash $(TOP_UNPACKED)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	env $(TOP_KIT_ENV) $(TOP_SYNTH_ENV) yosys -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/common/synth.tcl

# Each stage's stamp hashes the previous stamp, its script and its settings,
# and the previous database is only an order-only prerequisite.
define top_stage
$(TOP_BUILD)/$(1).hash: $(2) FORCE
	@flow/common/stamp.sh $$@ '$$(TOP_KIT_ENV) $(3)' $(2) flow/top/$(4).tcl $$(TOP_COMMON) $$(TOP_LANE_VIEWS) $(5)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).hash | $(6)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	env $$(TOP_KIT_ENV) $(3) $$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(1).log flow/top/$(4).tcl
endef

# floorplan
TOP_FLOORPLAN_ENV = \
    KIT_TRACKS=$(ASAP7_KIT)/openRoad/make_tracks.tcl \
    TAP_CELL=TAPCELL_ASAP7_75t_L \
    SOUTH_PIN_ORDER=flow/top/south_pin_order.txt

$(eval $(call top_stage,2_1_floorplan,$(TOP_BUILD)/1_synth.hash,$$(TOP_FLOORPLAN_ENV),floorplan,flow/top/south_pin_order.txt,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,2_2_pdn,$(TOP_BUILD)/2_1_floorplan.hash,,pdn,,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_scan,$(TOP_BUILD)/2_2_pdn.hash,,scan_swap,,$(TOP_BUILD)/2_2_pdn.odb))

# placement
TOP_PLACE_ENV = \
    PLACE_DENSITY=0.6 \
    SCAN_CHAINS=5 \
    LANE_CELLS_REPORT=$(TOP_LANE_DIR)/reports/3_2_place_cells.txt \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*"

$(eval $(call top_stage,3_1_global_place,$(TOP_BUILD)/2_3_scan.hash,$$(TOP_PLACE_ENV),global_place,,$(TOP_BUILD)/2_3_scan.odb))
$(eval $(call top_stage,3_2_place,$(TOP_BUILD)/3_1_global_place.hash,$$(TOP_PLACE_ENV),place,,$(TOP_BUILD)/3_1_global_place.odb))

.PHONY: top-synth top-floorplan top-place check-floorplan-top
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_scan.odb
top-place: $(TOP_BUILD)/3_2_place.odb
place: top-place

check-floorplan-top: $(TOP_BUILD)/3_2_place.odb
	TOP_ODB=$< SOUTH_PIN_ORDER=flow/top/south_pin_order.txt openroad -exit -no_init flow/top/check_floorplan_top.tcl

.PHONY: FORCE
FORCE:
