# Hanksite-PSI

Hanksite-PSI is the oriented-disk particle intersector of the GPU's
ray-tracing core. Traversal sends a ray and then the particles in its
leaves, and the block returns each ray's four nearest accepted hits, sorted
by distance, as a three-beat record. Sixteen identical hardened lanes
(`psi_lane`) each hold two rays and keep two tests in flight on one binary32
multiplier, one adder and one compare unit around a 24-entry register file,
and finish one test every 24 cycles. A control top (`psi_top`) allocates the
32 ray contexts, steers particles to lanes by tag with credits, collects the
records and holds the AXI4-Lite registers. The target is ASAP7 at 800 MHz.

![psi_top routed, top-route-16](doc/images/psi_top_routed.png)

The top above is top-route-16 (the flow of commit 0abdcfd),
routed by the flow from its supply grid to GDS: sixteen lane outlines in
two rows, and the spine between them with the stream pins' stacks at the
bottom of the spine, the
particle stack and first load stages (pink, grey), the control block's
logic (orange, east of the centre), the outer load stages at their columns
and the hit collection (brown) over the hit pins. Made with
flow/common/picture_boxes.tcl and picture.py, as `make pictures` does,
from its final database. lane-route-14 and top-route-16 are signed off
(SIGNOFF PASS). Both levels build a tree for `scan_en` at placement: a
change at the pin reaches every SE pin 711.3 ps after it at SS, where the
chain that repair had built before commit 0abdcfd took about 2.7 ns
(runs/scan_enable.rst). A `make signoff` from an empty build has not yet
run to its end (see "What is closed and what is open").

## Results

The lane's figures are from sign-off of lane-route-14 (runs/scan_enable.rst),
the lane with the `scan_en` tree, built by `make lane` on commit 0abdcfd
and run with `--record` on commit 2ff0419: SIGNOFF PASS, 27 passed, at SS
(0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty on extracted
parasitics. Its own checks (`make lane-targets`, `clock-report-lane`,
`scan-shift-lane` and the lane's sessions of `scan-enable`) pass on it.
lane-route-10, the lane before the tree, is given for comparison; make
lane from an empty build gave its database and views byte for byte
(lane-repro-1, lane-clean-2). The top's layout figures are from sign-off of
top-route-16 (SIGNOFF PASS, 29 passed, recorded with `--record`, nine
jobs), built by `make top` on lane-route-14's database in one build
folder: synthesis to the clock tree on commit 0abdcfd and the global route
to GDS on commit 2ff0419, whose flow files are 0abdcfd's
(runs/scan_enable.rst). The top's own checks (`make flat-timing`,
`regfile-report`, `scan-shift-top`, `top-targets`, `clock-report-top` and
`scan-enable`) pass on it. top-route-15 (commits 8ce7264 to 2bd3e36, on
lane-route-10, with the chain), top-route-10 (commit 2218250) and
top-route-8 (commit bd08155) are given for comparison.
Function figures are from sign-off's
function groups on the revised RTL, commit fdf4ac9, and again on
top-route-8.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 1,250 ps at SS | +8.6 ps WNS (lane-route-10: +12.6 ps) | lane-route-14, sign-off |
| hold at SS and FF, lane | no negative slack | +5.9 ps, both modes (lane-route-10: +7.0 ps) | lane-route-14, sign-off |
| lane layout | no marker, no short, no class beyond a stock block's | no router or deck marker, no short | lane-route-14, sign-off |
| static IR drop, lane | 1% per rail | 0.20% VDD, 0.17% VSS | lane-route-14, sign-off ir |
| clocks, lane | port skew within 62.5 ps, clock slew within 60 ps | 25.6 ps at SS, 24.2 ps at TT (lane-route-10: 24.8 and 37.5 ps) | lane-route-14, sign-off clocks |
| clocks, top | port skew within 62.5 ps, clock slew within 60 ps | port skew 58.1 ps at SS, clock slew 55.0 ps at TT (top-route-15: 57.8 and 48.8 ps) | top-route-16, sign-off clocks |
| core clock, top | 1,250 ps at SS | +7.2 ps WNS (+5.5 ps on top-route-15, -4.6 ps on top-route-9) | top-route-16, sign-off |
| hold at SS and FF, top | no negative slack | +3.5 ps at SS and +3.7 ps at FF, both modes (+7.7 ps on top-route-15, -1.0 ps on top-route-8) | top-route-16, sign-off |
| routing, top | no overflow, no marker | no overflow in either global route; no router marker, short or open (top-route-10: 1 M2 short) | top-route-16 |
| DRC, top | no class of error beyond a stock block's | no marker beyond a stock block's (258 rules) | top-route-16, sign-off drc |
| slew, top | Liberty's and the SDC's limits | 0 pins over at SS, TT and FF; worst 283.9 ps at SS (top-route-15: 294.3 ps; top-route-10: 1 pin, 353.9 ps) | top-route-16, sign-off electrical |
| netlist structure, top | no driver conflict | passed (top-route-8: two scan outputs with two drivers) | top-route-16, sign-off structure |
| spine cuts | at most 1,100 nets across the centre and each end of the pin span | 390, 855 and 606 nets | top-route-16, the placement stage's cut check |
| static IR drop, top | 2% per rail | 1.56% VDD, 1.50% VSS (top-route-15: 1.48% VSS; frozen spine: 2.12%) | top-route-16, sign-off ir |
| flat timing of the hierarchy | as the levels | all four sessions pass: func at SS setup +7.2 ps and hold +3.5 ps, func at FF hold +3.7 ps flat and +5.5 ps into the lanes (top-route-15: +5.5, +16.4, +4.4 and +8.6 ps) | top-route-16 on lane-route-14, `make flat-timing` |
| `scan_en` settling | within the integration notes' limits at SS: 0.8 ns from the pin to every SE pin, 0.3 ns of it inside a lane | 711.3 ps flat (462.2 ps at the lane's pin), 265.2 ps inside the lane alone; earliest at FF 140.9 ps (the chain before the tree: 2,682.9 ps flat, 941.6 ps in the lane) | top-route-16 on lane-route-14, `make scan-enable` |
| register file read path into the units | met with no timing exceptions | lane-route-14 alone: +13.0 ps into the adder, +150.1 ps into the multiplier, no exception (lane-route-10: +16.9 and +142.8 ps); each of the 16 instances of top-route-16 in flat timing at SS: the same, no exception on the read paths (table below) | `make lane-targets`, `make regfile-report` |
| register file share of lane cell area | reported | 16.9% (533.2 of 3,150.7 um2; lane-route-10: 16.8% of 3,178.0 um2) | lane-route-14, `make lane-targets` |
| throughput | `LANES`/24 tests per cycle | 666.7 tests per 1,000 cycles, 24 cycles per lane test, also with the outermost lanes busy | bench `workload`, `outer_workload` |
| record rate | at least the frozen design's 0.1711 records per cycle, and three records in 14 cycles once the first eight have left | 0.2192, 0.2143 after the first eight (frozen RTL: 0.1711 and 0.1667) | bench `record_rate` |
| random particle order | for information | 181.7 tests per 1,000 cycles (185.1 on the frozen RTL) | bench `random` |
| lane count | 12, 14 or 16, nearest 336,000 placed cells | 16 lanes | runs/sizing.rst |
| lane starting utilization | 56% | core sized at 56%, 59.5% routed (lane-route-10: 60.1%) | lane-route-14, `make lane-targets` |
| SLVT share | at most 28% of cells | lane 1.4% (283 of 20,073), top 0.8% (`make top-targets`: 0.76%) | lane-route-14, top-route-16, `make lane-targets`, `make top-targets` |
| outline | 2:1, long edge south, fixed at RTL freeze | 507.6 x 253.8 um, lane 52.65 x 104.22 um | both levels' die_area_um2 goals |
| channels between lanes | at most 12 um | 11.718 um | top-route-16, `make top-targets` |
| bench | every run passes | 11 runs at both levels; `make bench-probes` (the same runs with lane-port checks) and `make bench-long` pass | sign-off bench, commit fdf4ac9, and CI's function run on commit f58ffc5 (bench 14 of 14 items, top mutants 28 of 30 and 17 of 20) |
| coverage | 90% of lines and branches | top 99.6% and 99.4%, lane 99.4% and 99.1% | sign-off coverage |
| gate-level simulation | the bench on the synthesized and final netlists | lane 22 of 22 | lane-route-14, sign-off gatesim |
| scan shift | every chain flushes | lane 4 chains of 1,004 (lane-route-14, and lane-clean-1); top 72 chains of 927 to 1,004 flip-flops, 1,260 shift cycles on top-route-16 (and top-route-15, -10, -9, top-probe-4) | `make scan-shift-lane`; `make scan-shift-top` |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 17 of 20 on the revised RTL; lane 28 of 30 and 20 of 20 | sign-off mutants |

The register file of every lane instance of top-route-16 on lane-route-14, from `make
regfile-report` (flat timing at SS with both levels' extracted parasitics;
21 checks passed; top-route-15 on lane-route-10 read 16.78%, +142.8 ps and +16.9 ps). Every instance reads the same, since the lanes are one
hardened layout and the top drives none of these paths:

| instance | share of lane cell area | into the multiplier | into the adder | exceptions on the paths |
|---|---|---|---|---|
| `gen_lane[0]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[1]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[2]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[3]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[4]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[5]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[6]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[7]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[8]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[9]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[10]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[11]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[12]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[13]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[14]` | 16.92% | +150.1 ps | +13.0 ps | 0 |
| `gen_lane[15]` | 16.92% | +150.1 ps | +13.0 ps | 0 |

The multiplier's worst read path runs from `u_regfile/entries[145]_reg` to
`u_fmul/row_sum_q[25]_reg` and the adder's from `u_regfile/entries[158]_reg`
to `u_fadd/sum_q[22]_reg`, in each instance.

Of the top's surviving mutants on the revised RTL, 19 is proved by PDR
under the specification's rule that a context is released only once
closed. That rule is not proved on the RTL; a probe of `make bench-probes`
checks it at every release of the bench's eleven probe runs (1,272
releases, none on an open, free or checking context). 4 and 91 by induction and 103 by a SAT miter (`make mutant-proofs`,
signoff/pending), and 109 is caught by the long run `drop_count` of
`make bench-long`, which sign-off's bench cannot hold within its time. Lane
mutants 14 and 23 are proved as before.

Report excerpts: the worst paths and congestion of each run are in
runs/lane_route.rst, runs/top_route.rst, runs/top_spine.rst,
runs/scan_enable.rst and runs/signoff_first_pass.rst, and the static drop maps by tile of
lane-clean-1 and top-clean-1 in runs/drop_maps.rst.

## What is closed and what is open

RTL freeze is declared at commit 6380495, with the outline of 507.6 x
253.8 um derived in the specification (section "Outline at RTL freeze").
The spine's revision (commits f916ab5 to 8fbc3ea) is the one RTL change
since, with its reasons from top-clean-1's reports, and leaves the lane,
its ports and the outline unchanged.

Closed:

- The scan-enable check measures the settling of `scan_en` at every SE
  pin of both levels and fails on an arrival over the integration notes'
  limits, a pin without an arrival, a level without SE pins, or notes
  without the limits. It was seen to fail on an arrival over a limit, on
  notes without the limits, on lanes without scan flip-flops' SE pins and
  on an SE pin tied to 0 (runs/scan_enable.rst).
  The specification, interface and integration notes no longer give
  `scan_en` a port budget, which no mode applied.
- The control port's held write address and clear bits. The AXI4-Lite
  masters of the top testbench and of the `tb_axil` unit bench move each
  value off the bus once its handshake is done: `s_axi_awaddr` to another
  register's address (ERRORS after a write elsewhere, RAY_COUNT after a
  write to ERRORS), `s_axi_wdata[1:0]` and `s_axi_wstrb` to the
  complement of the clear bits taken, with strobe 0 set, and
  `s_axi_araddr` to another register. The top testbench's ray and
  particle masters complement their data after each handshake. With
  `ERRORS.unmatched` set, the bench's `registers` run writes RAY_COUNT with
  its address 1, 2 and 3 control cycles ahead of its data and checks the
  flag stays set, clears the flag with the address 2 cycles ahead, and
  writes ERRORS with its data 2 and 3 cycles ahead of
  its address, first with clear bits 0 (data 0, or no strobe 0), which must
  leave the flag set, and then with clear bit 0, which must clear it.
  `tb_axil` checks address-first writes to ERRORS and RAY_COUNT and the
  same data-first writes (runs/bench_masters.rst).
- `psi_lane` is signed off: SIGNOFF PASS, 27 passed, on lane-route-14
  (recorded with `--record`), with the `scan_en` tree, a clock entry buffer
  at the lane's clk pin and a post-route ECO stage that repairs setup on
  extracted parasitics and reroutes what it changes. The lane's own checks
  pass on it.
- The spine's revision in the specification, interface, integration notes
  and design review (DR-19 to DR-25), the RTL, and the bench runs written
  for it from the specification: the OR-chain grant pair, the stale beat,
  a reset with a record in flight, the outermost lanes' workload and the
  record rate, with the lane-port checks in a build of their own
  (`make bench-probes`). Top mutants 106 and 109 are caught, 4 is proved,
  and 19 is proved under the release rule that a bench probe checks.
- The unit benches share their vector reader and verdict in one package,
  the fadd and fmul benches their issue loop and check, and the lane bench
  and the lane-port bench their case reader and the lane's instance, with
  every bench log and sign-off's lane verdicts and coverage as before
  (lane sign-off afterwards: SIGNOFF PASS, 28 passed).
- Flat timing counts the top's port budgets from the top's own registers,
  as the top's sign-off does.
- `make regfile-report` (every lane instance from flat timing) and
  `make handoff` (GDS, LEF, Liberty by corner, netlists, SPEF, resolved
  SDC and a manifest) exist. `make handoff` built its 26 views from
  top-route-15 and lane-route-10 on the clean tree of commit d592913 (one
  SPEF a level, since one set of RC rules serves both extraction corners);
  it has not been run on top-route-16 and lane-route-14.
- On the routed revised top: routing, LVS, parasitics, DRC, port skew,
  the top targets, static drop and clock slew pass (top-route-8), and scan
  shift through all 72 chains and the register file report of all 16 lane
  instances passed on top-probe-4.
- Top mutant 19's proof assumption (a context is released only once
  closed) is checked by a bench probe at every release of the probe runs.
- CI builds in an empty folder of its own each run.
- The gap between flat and per-level hold at the lanes' inputs is traced:
  write_timing_model leaves the derates out of the lane views' setup and
  hold checks (the fast view read 133.1 ps at `scan_in[2]` where the lane's
  derated timing needs 140.8). The abstract stage now moves each check by
  the difference (commit 8ce7264, 1,676 checks, at most 8.5 ps at FF and
  14.2 ps at SS on lane-route-10).
- `psi_top` is signed off: SIGNOFF PASS, 29 passed, on top-route-16
  (setup +7.2 ps at SS, hold +3.5 ps at SS and +3.7 ps at FF, no router
  marker, short or open, no slew or capacitance miss, static drop 1.56%,
  port skew 58.1 ps), recorded with `--record`, and every own check of
  the top passes on it: flat timing in all four sessions, the register
  file report of all 16 instances, scan shift through all 72 chains, the
  top targets, the clock report and the scan-enable check
  (runs/scan_enable.rst).
- `scan_en` settling. Both levels build a tree for `scan_en` at placement
  (commit 0abdcfd), and a change at the pin reaches every SE pin 711.3 ps
  after it at SS on top-route-16 with lane-route-14, 265.2 ps of it inside
  the lane alone, where the chain that repair had built took 2,682.9 ps
  (top-clean-3) and 941.6 ps. The integration notes give the tester's rule
  from these figures: settled 0.8 ns after the pin, 0.3 ns inside a lane,
  and a change at least 1.1 ns before the next `clk` edge and 0.7 ns after
  the one before it; the scan-enable check applies the first two.
- The top's flow has a fix stage after its ECO stage (5_4_fix) that judges
  the ECO stage's own extraction: setup by the resizer on that extraction
  alone with no buffering, slew by a buffer halfway to a failing net's far
  loads, and hold by delay buffers at the endpoint. It routes every net to
  an SE pin again from no wire, which took its route past the DRT-1231
  stops of top-route-10 to -13 in one try (top-route-14). On top-route-10's
  ECO database it took setup from -4.6 to +2.3 ps, hold at FF from +3.5 to
  +7.7 ps, the slew misses to 0 and the router markers from 2 to 0 on its
  own extraction (top-route-15).
- The specification, interface notes and design review were read once
  against the requirements' style paragraph, and the design review's
  covering runs now include DR-19 to DR-25 (`make bench-probes`, eleven
  runs passing on commit bea924d).
- The scripts in flow/ and checks/ were read once against the same
  paragraph (commits 5e8ac45 to f489e1f): comments and two message texts
  changed, no command, value or parsed text. The fix stage and top.mk were
  left out of that read, since they were changing.

Open:

- `make signoff` has not run from an empty `build/` to its end since the
  revision, and release 1.0 has not been made. lane-clean-2 and
  top-clean-2 ran it on a clean clone of commit f518ccf, moved to commit
  2bd3e36 (the fix stage's change alone) before its fix stage: the lane
  signed off again (SIGNOFF PASS, 27 passed) with its database byte for
  byte lane-route-10's, and the top's databases equal top-route-10's byte
  for byte up to detailed routing and through the ECO stage, the fix
  stage's input in top-route-15. The whole run takes about seven and a
  half hours at eight threads (the lane 64 minutes, the top's two full
  routes about three and a half hours, the fix stage one hour and sign-off
  about one hour, its DRC deck the longest part), which is longer than a working
  session, so it was stopped at the end of its ECO stage, after the
  comparison, to leave the machine to CI (runs/top_route.rst,
  runs/release.rst). lane-clean-3 and top-clean-3 repeated the build on
  commit 06d1aa2 as far as the top's fix stage, where they were stopped
  (runs/scan_enable.rst). `signoff run --release` passed
  for the lane on lane-clean-2 and on lane-route-14 (SIGNOFF PASS, 28
  passed, commit b0e9471, lane mutant 90 surviving among the control
  mutants as below) and for the top on top-route-15; it has not been run
  on top-route-16.
- The router's DRT-1231 stops at SE pins of scan enable nets that keep
  their wires are avoided, not explained: the router's source is not on
  the machine, and clearing every stored access point did not change the
  stop (top-route-13).
- The top's output ports are not limited by the kit's Liberty, and 31 of
  them read 290.3 to 356.7 ps of slew at SS in top-route-16's fix stage
  (top-route-15: 26 ports, 290.6 to 366.6 ps);
  sign-off does not list them, and they are left to the integrator's
  budget.
- At a release, sign-off does not count the lane-port bench listed as the
  lane's extra bench, and lane mutant 90 (`busy | grant_q` stuck at 0 in
  the record unit's `next_busy`, rtl/psi_lane_record.sv:82) then survives:
  19 of 20 control mutants, within the bar of 70% (`signoff run --release`
  on lane-clean-2). The top grants no record while one is being collected,
  so the mutant shows only at the lane's own ports (signoff/psi_lane.toml);
  no run that counts at a release and no proof catches it yet.
- The surviving mutants in `signoff/pending` (lane 14 and 23, top 4, 19,
  91, 103 and 109) are within sign-off's bars and proved, argued or caught
  as each row says; top mutant 19's proof and lane mutant 14's reset case
  rest on the stated assumptions.

## Documents

- `doc/specification.rst`: formats, the test, the lane and the top, clocking,
  resets, floorplan and budgets.
- `doc/interface.rst`: ports, lane ports, south pin order and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review of the plan and what covers each fault.
- `doc/schedule.rst`: the lane's schedule table, generated by
  `model/scheduler.py`.
- `runs/runs.rst`: the table of flow runs, with a record of each run that
  decided something.

The lane, lane-route-10, routed with its clock entry buffer and post-route
ECO stage (multiplier red, register file olive, adder green, hit queue
purple, intake brown, the rest orange), made by `make pictures
PICTURE_LEVELS=psi_lane PICTURE_STAGE=6_final`:

![psi_lane routed](doc/images/psi_lane.png)

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys
with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout
with its Python module (for the pictures), SymbiYosys with Yices (for the
mutant proofs), GNU make and Python 3.11 with the standard library only. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

`build/` holds every output. Make it a link to a folder outside the
checkout, for example `ln -s /var/cache/psi-build build`.

## Test command

    make test

This runs the model's and the scheduler's tests, the arithmetic unit
benches, the queue test of consecutive inserts, the lane bench, the top's
unit benches, seeds 1 to 20 of the top testbench's two reset runs
`reset_core,reset_control` and `reset_random` (`make bench-seeds`), the
testbench's runs with its lane-port checks (`make bench-probes`), the long
run `drop_count` (`make bench-long`, about a minute), `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the lane's flow through
detailed placement with its floorplan check, and `signoff run --early` on
both levels. The two function runs go side by side with a stream that runs
the other parts in turn. That stream takes up to `NUM_CORES` threads and
each function run `FUNCTION_JOBS` (default 3), so at most 14 threads run at
the defaults. CI runs it through `.ci/run`, which builds in an empty folder
of its own under /var/cache/psi-ci each time. `.ci/run` on a clean clone with an
empty `HOME` passed in about 15 minutes on commit 5572b6c, held to seven
cores beside top-route-16's run, again on commit b0e9471 beside the
lane's release run, and in 19 minutes on commit f58ffc5 with the machine
otherwise idle.

## Building

| target | result |
|---|---|
| `make lane-place` | the lane through detailed placement |
| `make lane` | the lane through GDS and its views (LEF, Liberty per corner) |
| `make top` | the top through GDS, on the lane's views |
| `make signoff` | both levels from an empty `build/`, the sign-off command on each, and the own checks; fails when any step fails |
| `make feed-points` | the IR feed points from the top's power grid, compared with the committed ones |
| `make scan-shift-lane`, `make scan-shift-top`, `make xcheck` | scan shift through every chain, four-state reset run |
| `make lane-targets`, `make top-targets`, `make clock-report-lane`, `make clock-report-top`, `make flat-timing` | the targets that sign-off does not measure |
| `make mutant-proofs` | the equivalence proofs of surviving mutants and their runs on bad inputs |
| `make scan-enable` | the arrival of a `scan_en` change at every SE pin, flat and on the lane alone, against the integration notes' limits |
| `make regfile-report` | the register file's share and read-path slack for every lane instance, from flat timing |
| `make top-cuts` | the nets across the spine's cuts on the placed top, against the track budget |
| `make handoff` | the hand-off views of both levels and their manifest in `build/handoff` |
| `make bench-probes`, `make bench-long` | the testbench with its lane-port checks, and its long run |
| `make pictures` | the layout pictures in doc/images |

Stages are redone when the content of their inputs changes. Threads are
pinned by `NUM_CORES` (default 8) for the lane and `TOP_THREADS` (default 8)
for the top.
