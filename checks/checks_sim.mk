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
