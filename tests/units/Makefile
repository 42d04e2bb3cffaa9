# Unit benches of the multiplier, adder and compare unit

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/arith/units
RTL_DIR ?= $(ROOT)/rtl
CASES := $(ROOT)/tests/cases/units
CELLS := $(ROOT)/tb/cells/ICGx2_ASAP7_75t_L.sv
UNITS := fmul fadd fcmp

.PHONY: all current vectors $(UNITS)

all: current $(UNITS)

# committed seed table and vectors against their generators
current:
	mkdir -p $(BUILD)/generated
	python3 $(ROOT)/model/gen_seed_table.py $(BUILD)/generated/psi_seed_pkg.sv
	cmp $(BUILD)/generated/psi_seed_pkg.sv $(ROOT)/rtl/psi_seed_pkg.sv
	python3 $(ROOT)/model/unit_vectors.py $(BUILD)/generated
	for unit in $(UNITS); do cmp $(BUILD)/generated/$$unit.hex $(CASES)/$$unit.hex || exit 1; done

$(UNITS): %:
	verilator --binary --timing -Wall --quiet -j 3 --top-module tb_psi_$* -Mdir $(BUILD)/$* \
	  $(RTL_DIR)/psi_seed_pkg.sv $(RTL_DIR)/psi_clock_gate.sv $(CELLS) $(RTL_DIR)/psi_$*.sv psi_unit_bench_pkg.sv tb_psi_$*.sv > $(BUILD)/$*.build.log
	$(BUILD)/$*/Vtb_psi_$* +vectors=$(CASES)/$*.hex

vectors:
	python3 $(ROOT)/model/unit_vectors.py
