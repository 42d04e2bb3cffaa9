# top flow stages
include flow/common/asap7.mk

TOP_BUILD ?= $(BUILD)/psi_top
TOP_THREADS ?= 8
TOP_LANE_DIR ?= $(BUILD)/psi_lane
TOP_RTL ?= \
    rtl/psi_pkg.sv \
    rtl/psi_clock_gate.sv \
    rtl/psi_sync.sv \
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
# The stream pins' pitch in M7 tracks sets the span's width and so the
# width of the bit-sliced datapath above it.
TOP_SOUTH_PIN_TRACKS ?= 8

TOP_FLOORPLAN_ENV = \
    KIT_TRACKS=$(ASAP7_KIT)/openRoad/make_tracks.tcl \
    TAP_CELL=TAPCELL_ASAP7_75t_L \
    SOUTH_PIN_ORDER=flow/top/south_pin_order.txt \
    SOUTH_PIN_TRACKS=$(TOP_SOUTH_PIN_TRACKS)

$(eval $(call top_stage,2_1_floorplan,$(TOP_BUILD)/1_synth.hash,$$(TOP_FLOORPLAN_ENV),floorplan,flow/top/south_pin_order.txt,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,2_2_pdn,$(TOP_BUILD)/2_1_floorplan.hash,,pdn,,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_scan,$(TOP_BUILD)/2_2_pdn.hash,,scan_swap,,$(TOP_BUILD)/2_2_pdn.odb))

# placement
# TRACK_BUDGET is the spine's 1,100 tracks at 70% use of M4 and M6, which
# the nets across each of its cuts must not exceed. At a density of 0.7 the
# logic keeps closer to the sliced registers than at 0.6, and fewer nets
# cross the cuts. The cut count also reports the nets across a line every
# CUT_SCAN_STEP um.
# The control block's columns stand this many register widths apart, a
# register in every MIDDLE_ROW_STEP-th row, and global placement keeps its
# logic to MIDDLE_DENSITY percent of the area over it. At eight widths, a
# register in every row and the plain target density, its logic packed to
# 85 to 96% and the tree database routed globally with 917 overflow units,
# 765 of them over the block (top-spine-6, runs/top_spine.rst).
TOP_MIDDLE_PITCH ?= 4

TOP_PLACE_ENV = \
    PLACE_DENSITY=0.7 \
    SCAN_CHAINS=8 \
    TRACK_BUDGET=1100 \
    CUT_SCAN_STEP=4 \
    MIDDLE_PITCH=$(TOP_MIDDLE_PITCH) \
    MIDDLE_ROW_STEP=3 \
    MIDDLE_DENSITY=50 \
    LANE_CELLS_REPORT=$(TOP_LANE_DIR)/reports/3_2_place_cells.txt \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*"

$(eval $(call top_stage,3_1_global_place,$(TOP_BUILD)/2_3_scan.hash,$$(TOP_PLACE_ENV),global_place,flow/top/slices.tcl,$(TOP_BUILD)/2_3_scan.odb))
$(eval $(call top_stage,3_2_place,$(TOP_BUILD)/3_1_global_place.hash,$$(TOP_PLACE_ENV),place,flow/top/cut_count.tcl,$(TOP_BUILD)/3_1_global_place.odb))

# clock tree and routing
# Delay buffers of about 20 ps each line the lanes up with the spine, the
# control registers, whose gate sits at the clock port, with the core's,
# and each stream's port registers with the other core registers, less
# PORT_CLOCK_LEAD so that the ports' hold takes short delays. Leaves wider
# than LEAF_SPLIT_SPAN um are split at gaps of LEAF_SPLIT_GAP um. The clock
# nets to CLOCK_TRUNK_REGISTERS registers or more get CLOCK_TRUNK_SPACING
# times the spacing, a lane counting as 1,000: the port's net, the spine
# tree's root and the lanes' tree down to each group of four lanes. At 200
# registers, 71 nets took the rule and the global route left overflow after
# its rounds, then took the rule off one net every ten rounds
# (runs/top_route.rst). A chain whose last flop lies more than
# CHAIN_END_SKEW ps from the core mean at placement ends on another of its
# flops, which leaves a 62.5 ps port skew bound room for the route.
# LATE_CLOCK_REGISTERS take delay buffers ahead of their clock pins, about
# 20 ps each at SS.
TOP_ROUTE_ENV = \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
    CLOCK_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
    CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
    CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_L \
    CLOCK_DELAY_STEP=20 \
    CLOCK_DELAY_LIMIT=40 \
    PORT_CLOCK_LEAD=20 \
    CHAIN_END_SKEW=25 \
    LATE_CLOCK_REGISTERS="part_ready_reg 4" \
    LEAF_SPLIT_SPAN=60 \
    LEAF_SPLIT_GAP=25 \
    LEAF_SPLIT_BUFFER=BUFx8_ASAP7_75t_L \
    CLOCK_TRUNK_SPACING=2 \
    CLOCK_TRUNK_REGISTERS=4000 \
    HOLD_MARGIN=10 \
    GATE_CLONE_SPAN=50 \
    SIGNAL_LAYERS=M2-M7 \
    CLOCK_LAYERS=M4-M7

# M6 and M7 carry no cell pins at the top, and the supply's via stacks are
# already blockages, so they are derated less than the kit's flat 0.25.
# The global-route stage repairs hold with ROUTE_HOLD_MARGIN, which the
# incremental route of the hold buffers' nets takes part of. At 30 ps the
# repair ran out of buffers (top-probe-2). At 15 ps on the revised spine it
# put in 6,302 buffers for 5,735 endpoints, and their incremental route ran
# for over 40 minutes without ending, and at 5 ps 2,687 buffers left 6
# overflow units after it (runs/top_route.rst). The ECO stage after
# detailed routing repairs hold again on extracted parasitics. The route
# of the whole top after the repair left 46 units in ten rounds, so each
# route takes up to twenty.
TOP_GLOBAL_ROUTE_ENV = \
    LAYER_ADJUSTMENTS="M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1" \
    CONGESTION_ITERATIONS=20 \
    ROUTE_HOLD_MARGIN=0

$(eval $(call top_stage,4_cts,$(TOP_BUILD)/3_2_place.hash,$$(TOP_ROUTE_ENV),cts,flow/top/clone_gates.tcl flow/top/leaf_split.tcl,$(TOP_BUILD)/3_2_place.odb))
$(eval $(call top_stage,5_1_global_route,$(TOP_BUILD)/4_cts.hash,$$(TOP_ROUTE_ENV) $$(TOP_GLOBAL_ROUTE_ENV),global_route,,$(TOP_BUILD)/4_cts.odb))
# The router stops early once no marker is left.
$(eval $(call top_stage,5_2_route,$(TOP_BUILD)/5_1_global_route.hash,$$(TOP_ROUTE_ENV) ROUTE_PASSES=10,detail_route,,$(TOP_BUILD)/5_1_global_route.odb))

# repair on the routed top's extracted parasitics
# Routing took more than the global-route stage's hold margin before, so
# hold, setup, slew and capacitance are repaired once more on the routed
# database and the whole top is routed again on its guides. The router
# stops early once no marker is left. The second route took up to 7.1 ps
# of the 5 ps hold margin (top-eco-5) and put 54 pins at SS up to 74 ps
# over the 320 ps slew limit (top-probe-4), so slew and capacitance are
# repaired to ECO_DESIGN_MARGIN percent inside their limits. On top-route-8
# the second route took 11 ps of a 10 ps hold margin, and setup read up to
# 25 ps worse extracted than the repair's estimate (the ray gate's enable,
# the context flags), so hold is repaired to 15 ps and setup to 25 ps.
TOP_ECO_ENV = \
    ECO_SETUP_MARGIN=25 \
    ECO_HOLD_MARGIN=15 \
    ECO_DESIGN_MARGIN=20 \
    ROUTE_PASSES=20 \
    RCX_RULES=$(RCX_RULES)

$(eval $(call top_stage,5_3_eco,$(TOP_BUILD)/5_2_route.hash,$$(TOP_ROUTE_ENV) $$(TOP_GLOBAL_ROUTE_ENV) $$(TOP_ECO_ENV),eco,,$(TOP_BUILD)/5_2_route.odb))

# fixes on the extraction
# What the ECO stage's repairs leave shows only in its extraction, which is
# also what sign-off reads. Setup paths go to SLVT cells, which keep every
# wire. A net with slew misses is split by a buffer halfway to its far
# loads, and hold misses get delay buffers at the endpoint while setup keeps
# its margin. Only the nets of new, larger and moved cells, of the ECO
# route's markers and of the SE pins are routed again.
TOP_FIX_ENV = \
    FIX_SETUP_MARGIN=5 \
    FIX_HOLD_MARGIN=5 \
    FIX_HOLD_BUFFER=BUFx2_ASAP7_75t_L \
    FIX_HOLD_BUFFER_DELAY=25 \
    FIX_SLEW_BUFFER=BUFx4_ASAP7_75t_L \
    FIX_SLEW_BUFFER_LARGE=BUFx12f_ASAP7_75t_L \
    FIX_SLEW_LIMIT=290 \
    ROUTE_PASSES=20 \
    RCX_RULES=$(RCX_RULES)

# The route of the fixes can stop with DRT-1231 on a net it was not given.
# The stage then ends with status 3 and is run again in a new session, which
# routes the listed nets from no wire (see eco_fix.tcl).
FIX_TRIES = 3

$(TOP_BUILD)/5_4_fix.hash: $(TOP_BUILD)/5_3_eco.hash FORCE
	@flow/common/stamp.sh $@ '$(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_GLOBAL_ROUTE_ENV) $(TOP_FIX_ENV) FIX_TRIES=$(FIX_TRIES)' \
	    $(TOP_BUILD)/5_3_eco.hash flow/top/eco_fix.tcl $(TOP_COMMON) $(TOP_LANE_VIEWS) flow/top/extract.tcl

$(TOP_BUILD)/5_4_fix.odb: $(TOP_BUILD)/5_4_fix.hash | $(TOP_BUILD)/5_3_eco.odb
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/5_4_fix_unwired.txt
	@try=1; while :; do \
	    env $(TOP_KIT_ENV) $(TOP_ROUTE_ENV) $(TOP_GLOBAL_ROUTE_ENV) $(TOP_FIX_ENV) FIX_TRY=$$try FIX_TRIES=$(FIX_TRIES) \
	        $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_4_fix_$$try.log flow/top/eco_fix.tcl; \
	    status=$$?; \
	    if [ $$status -ne 3 ] || [ $$try -ge $(FIX_TRIES) ]; then exit $$status; fi; \
	    try=$$((try + 1)); \
	done

# fill, final views and GDS
# The filler needs cells of each threshold flavour in the rows, since it
# fills beside SLVT cells with SLVT fillers.
TOP_FINISH_ENV = \
    FILL_CELLS="$(foreach flavour,L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))" \
    RCX_RULES=$(RCX_RULES)

$(eval $(call top_stage,6_final,$(TOP_BUILD)/5_4_fix.hash,$$(TOP_FINISH_ENV),finish,,$(TOP_BUILD)/5_4_fix.odb))

# The lane's GDS is read as it stands and is no prerequisite, since make
# would otherwise rebuild the lane whenever its stamps change.
TOP_LANE_GDS ?= $(TOP_LANE_DIR)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb flow/common/gds.py
	@test -f $(TOP_LANE_GDS) || { echo "no lane GDS at $(TOP_LANE_GDS)"; exit 1; }
	klayout -zz -rd design=psi_top -rd tech_file=$(KLAYOUT_TECH) \
	    -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(TOP_LANE_DIR)/psi_lane.lef)" \
	    -rd gds_files="$(CELL_GDS) $(TOP_LANE_GDS)" \
	    -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ \
	    -r flow/common/gds.py > $(TOP_BUILD)/logs/6_gds.log 2>&1

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top check-floorplan-top
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_scan.odb
top-place: $(TOP_BUILD)/3_2_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
top: top-final
place: top-place

check-floorplan-top: $(TOP_BUILD)/3_2_place.odb
	TOP_ODB=$< SOUTH_PIN_ORDER=flow/top/south_pin_order.txt SOUTH_PIN_TRACKS=$(TOP_SOUTH_PIN_TRACKS) openroad -exit -no_init flow/top/check_floorplan_top.tcl

.PHONY: FORCE
FORCE:

# nets across the spine's cuts, on any placed top
TOP_CUT_DB ?= $(TOP_BUILD)/3_2_place.odb

.PHONY: top-cuts
top-cuts:
	env $(TOP_PLACE_ENV) CUT_DB=$(TOP_CUT_DB) openroad -exit -no_init flow/top/cut_count.tcl
