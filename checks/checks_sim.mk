# Scan shift through the stitched chains and the four-state reset run
CHECK_PYTHON ?= python3
CHECK_THREADS ?= 3

.PHONY: scan-shift-lane scan-shift-top xcheck

scan-shift-lane:
	$(CHECK_PYTHON) checks/scan_shift/run.py psi_lane --build $(BUILD) --jobs $(CHECK_THREADS)

# The top's lanes are simulated from the lane's own netlist.
scan-shift-top:
	$(CHECK_PYTHON) checks/scan_shift/run.py psi_top --build $(BUILD) --jobs $(CHECK_THREADS)

xcheck:
	$(CHECK_PYTHON) checks/xcheck/run.py rtl --build $(BUILD)
	$(CHECK_PYTHON) checks/xcheck/run.py netlist --build $(BUILD)

# equivalence proofs of surviving mutants, with their runs on bad inputs
PROOF_JOBS ?= 2

.PHONY: mutant-proofs
mutant-proofs:
	$(CHECK_PYTHON) checks/proofs/run.py --build $(BUILD) --jobs $(PROOF_JOBS)
