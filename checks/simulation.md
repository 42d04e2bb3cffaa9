# Simulation checks

Two checks that sign-off does not make are run here: a scan shift through
every stitched chain of a level's netlist, and a four-state reset run of the
top. Each prints one line, PASS or FAIL with its figures, and exits non-zero
on a failure. Outputs go to `build/checks/`.

| target | what runs | time |
|---|---|---|
| `make scan-shift-lane` | psi_lane's netlist in Verilator | about 1 minute |
| `make scan-shift-top` | psi_top's netlist with 16 lanes from the lane's netlist, in Verilator | about 12 minutes |
| `make xcheck` | psi_top and its lanes in Icarus, from RTL and then from both levels' synthesized netlists | about 2 minutes |

Verilator runs with `CHECK_THREADS` jobs (default 3). Almost all of the
top's time is Verilator building the model, while the shift itself takes
under a second.

## Cell models

`kit_cells.py` builds the kit's cell models under `build/checks/cells` on
first use. Yosys reads the logic and flip-flop cells from the kit's SS
Liberty. It can't read the clock gates' statetable, so we write their model
ourselves: the enable and the test pin are latched while CLK is low, and the
output is CLK and the latch. Taps, fillers and decaps get empty modules. The
script also writes a table of every cell's pins and of the cells a chain may
pass through (scan flip-flops, lockup latches, buffers and inverters), all
taken from Liberty.

## Scan shift

The netlist is the level's `6_final.v` when that is newer than its placed
database, and otherwise one written from `3_2_place.odb` by OpenROAD into
`build/checks/netlists`. `--netlist` (and `--lane-netlist` for the top)
names another one.

Each chain is traced back from its `scan_out` bit through buffers,
inverters, lockup latches and the scan flip-flops' SI pins to a `scan_in`
bit. At the top a chain that meets a lane's `scan_out` pin carries on from
the lane's own traced chain. The trace fails when a chain is cut, loops,
reaches another cell, starts at another `scan_in` bit or holds no flip-flop,
when a scan flip-flop sits on no chain, and when the number of chains is not
the package's (`LANE_CHAINS` for the lane, `CHAINS` for the top).

The bench then holds `scan_en` high and the functional inputs low, starts
from random register values and shifts a separate xorshift pattern into
each `scan_in` on a 10 ns clock, for the longest chain's length plus 256
cycles. A chain of N flip-flops with an odd count of inverting stages must
return its input inverted, N cycles later, in every one of the remaining
cycles. When it does not, the report names the first wrong cycle and any
delay under which the output does repeat the input.

## Reset run

`tb/psi_top_xcheck_tb.sv` starts with every register unknown and every input
known (valids low, readies high, `scan_en` low). Both resets are held for 8
core cycles, their minimum together, and released. For 400 core cycles from
then on, the bench reads `ray_ready`, `part_ready`, `hit_valid`,
`ctl_phase` and the AXI4-Lite ready, valid and response outputs in the middle
of every core cycle, and `hit_data` whenever `hit_valid` is high. It also
reads `STATUS`, clears `ERRORS` and reads it back, and fails unless those two
reads and one write are answered. Any unknown bit fails the run.

The RTL file list is read from `designs/psi_top.json` at every run, and
`--rtl FOLDER` swaps in files of the same name from another folder. The
netlist run reads `build/psi_top/1_synth.v` and `build/psi_lane/1_synth.v`
with the kit's cell models.
