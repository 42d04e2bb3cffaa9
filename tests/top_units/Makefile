# Unit benches and lint of the control top

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/top
RTL := $(ROOT)/rtl
CELLS := $(ROOT)/tb/cells/ICGx2_ASAP7_75t_L.sv
BENCHES := tb_ray_intake tb_particle_intake tb_load_bus tb_hit_collect tb_axil tb_clocking

VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style
COMMON := $(RTL)/psi_pkg.sv $(RTL)/psi_clock_gate.sv $(CELLS)

tb_ray_intake_SOURCES := $(RTL)/psi_ray_intake.sv
tb_particle_intake_SOURCES := $(RTL)/psi_particle_intake.sv
tb_load_bus_SOURCES := $(RTL)/psi_load_bus.sv
tb_hit_collect_SOURCES := $(RTL)/psi_hit_collect.sv
tb_axil_SOURCES := $(RTL)/psi_axil.sv
tb_clocking_SOURCES := $(RTL)/psi_sync.sv $(RTL)/psi_reset_pipe.sv $(RTL)/psi_clock_div.sv $(RTL)/psi_status.sv $(RTL)/psi_axil.sv

.PHONY: all lint cells clocking_four_state $(BENCHES)
all: lint $(BENCHES) clocking_four_state

$(BENCHES):
	$(VERILATOR) --Mdir $(BUILD)/$@ --top-module $@ -o sim $(COMMON) $($@_SOURCES) $@.sv > $(BUILD)/$@.build.log 2>&1 || (tail -20 $(BUILD)/$@.build.log; false)
	$(BUILD)/$@/sim > $(BUILD)/$@.log 2>&1 || (grep -v '^-' $(BUILD)/$@.log | tail -20; false)
	grep -q '^PASS $@' $(BUILD)/$@.log
	grep -v '^-' $(BUILD)/$@.log

# Four-state run of the clocking bench, where an unknown fails every check
clocking_four_state:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_clocking $(COMMON) $(tb_clocking_SOURCES) tb_clocking.sv
	vvp -n $(BUILD)/icarus/tb_clocking > $(BUILD)/tb_clocking.icarus.log 2>&1
	grep -q '^PASS tb_clocking' $(BUILD)/tb_clocking.icarus.log
	grep -v '^-' $(BUILD)/tb_clocking.icarus.log

# The whole top needs the lane, so a missing lane fails the lint. Every
# warning in the top's own files fails it, and the lane's are listed only.
OWN := psi_top psi_sync psi_reset_pipe psi_clock_div psi_ray_intake psi_particle_intake psi_load_bus psi_hit_collect psi_status psi_axil
PACKAGES = $(sort $(wildcard $(RTL)/*_pkg.sv))
MODULES = $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL)/*.sv)))

lint:
	mkdir -p $(BUILD)
	test -f $(RTL)/psi_lane.sv
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module psi_top lint.vlt $(PACKAGES) $(MODULES) $(CELLS) > $(BUILD)/lint.log 2>&1
	! grep -E '^%Error' $(BUILD)/lint.log
	! grep -E '^%Warning[^:]*: [^:]*/rtl/($(shell echo $(OWN) | tr ' ' '|'))\.sv:' $(BUILD)/lint.log
	grep -E '^%Warning' $(BUILD)/lint.log || true

# Cell count of the top with the lanes as black boxes
cells:
	yosys -q -c top_cells.tcl > $(BUILD)/synth.log 2>&1
	grep -E ' cells$$|DFF|ICG|psi_lane' $(BUILD)/synth/psi_top.stat
