scan_en settling
================

Both modes hold ``scan_en`` by case analysis, at 0 in functional mode and at
1 in shift, at both levels. No sign-off session and no mode times a path
from the pin, so the settling time that the integration notes give the
tester (section "Scan") was an estimate: 2.2 ns to the top's farthest
flip-flop on top-route-8's global-route estimates, without the lanes' own
trees. The records below measure it and change the trees. Times are UTC on
2026-12-27.

The scan-enable check
---------------------

``make scan-enable`` (checks/timing/scan_enable.tcl) reads no mode's
constraints. It drives ``scan_en`` from a BUFx4_ASAP7_75t_L with an input
delay of 0 against a clock of its own, and reads in sta the arrival of a
rising and a falling change at every SE pin: of the scan flip-flops and of
the clock gates' test enables, each counted apart. It runs in four
sessions: flat (psi_top with its sixteen lanes as netlists, each level with
its own parasitics) and the lane alone, each at SS for the latest arrival
and at FF for the earliest. At SS it fails when the latest arrival exceeds
the limits that it reads from the integration notes (flat: "at most X ns
after the pin"; lane: "at most Y ns inside a lane"), and in every session
when a pin has no arrival, when the top or any lane has no SE pin of a
flip-flop or of a clock gate, or when the notes give a limit other than
once. ``make signoff`` runs it with the other own checks.

It was seen to fail on four bad inputs, on lane-clean-3, top-clean-3 and
lane-route-14, and the loading it shares with flat timing and the register
file report on a fifth:

.. table:: Failing cases

   ========================================= ======================================================
   input                                     result
   ========================================= ======================================================
   notes with a lane limit of 0.8 ns         lane-slow: FAIL settling, 941.6 ps against 800 ps
   notes without either sentence             lane-slow: FAIL limits, the flat limit found 0 times
   the lane's netlist with every scan        lane-slow: FAIL se_pins lane flop, 0 SE pins of scan
   flip-flop made a plain DFFHQN and its     flip-flops; flat-slow on top-clean-3's global route:
   SE and SI connections removed             FAIL se_pins for each of the 16 lanes
   a missing netlist                         FAIL inputs (regfile-report, after the loading of the
                                             flat design was moved to checks/timing/flat_design.tcl)
   lane-route-14's netlist with the SE pin   lane-slow: FAIL reached, 1 SE pin without an arrival
   of ``_17821_`` (a scan flip-flop) tied    from scan_en (``_17821_/SE``); the other four verdicts
   to 1'b0                                   passed
   ========================================= ======================================================

The chain of lane-route-10 and top-route-15
-------------------------------------------

lane-clean-3 and top-clean-3 are ``make lane`` and ``make top`` at eight
threads from an empty build folder on a clean clone of commit 06d1aa2,
started at 12:03: the flow of lane-route-10 and top-route-15, which
lane-clean-2 and top-clean-2 repeated byte for byte. The lane finished at
13:12 with lane-route-10's figures (+12.6 ps setup and +7.0 ps hold after
its ECO stage).

In both levels repair buffers ``scan_en`` for slew along its route, as a
chain: in the lane, 16 BUFx24 and BUFx16f of about 30 loads each, and at
the top about 40. The lane's chain alone, from its routed database and
extraction:

::

    lane-clean-3, psi_lane alone, routed, its extraction (make scan-enable-lane-slow, -fast)
    latest at SS      scan flip-flops  885.7 ps rise, 941.6 ps fall  u_regfile/entries[689]_reg/SE
                      clock gates      882.5 ps rise, 937.8 ps fall  u_regfile/g_entry[10].u_gate.u_icg/SE
    earliest at FF    scan flip-flops   19.7 ps rise,  18.0 ps fall  rst_n_q_reg/SE
                      clock gates       67.1 ps rise,  68.3 ps fall  u_record.u_data_gate.u_icg/SE

All 4,016 scan flip-flops and 34 clock gates have an arrival.

Flat, on lane-clean-3's routed lane and top-clean-3 at the stage named:

.. table:: Flat arrivals with the chain (falling change, the later of the two)

   ================= ============================== ============ ============ ============ ============ ==========
   top-clean-3 stage top parasitics                 latest SE    at the       top's own    top's own    earliest
                                                    pin, at SS   lane's pin   flip-flops   clock gates  at FF
   ================= ============================== ============ ============ ============ ============ ==========
   placement         placement estimates            2,515.3 ps   1,623.2 ps   1,836.2 ps   1,172.6 ps   78.4 ps
   global route      the stage's global-route SPEF  2,713.6 ps   1,815.7 ps   2,054.5 ps   1,349.5 ps   39.7 ps
                     (written before its hold
                     repair: 2,855 drivers of hold
                     buffers without parasitics)
   detailed route    the ECO stage's extraction of  2,666.2 ps   1,774.8 ps   1,996.2 ps   1,305.7 ps   47.3 ps
                     the routed database
   ECO stage         its own extraction             2,682.9 ps   1,791.5 ps   1,985.8 ps   1,289.4 ps   47.8 ps
   ================= ============================== ============ ============ ============ ============ ==========

The latest pin at placement and global route is
``gen_lane[14].u_lane/u_regfile/entries[689]_reg/SE``, and at detailed route
the same register of lane 0 (891.4 ps after the lane's pin); the earliest
is the top's ``u_axil.held_errors_reg/SE``. The rising change arrives 149
to 183 ps sooner. top-clean-3's ECO stage read as top-clean-2's and
top-route-10's (setup -4.6 ps at SS, hold +3.3 ps at FF, 2 rule markers,
37,048 cells), so its databases are top-route-15's fix-stage input.
top-clean-3 was stopped at 17:06 in its fix stage, to leave the machine to
the tree's runs and CI, so top-route-15's final database was not rebuilt
or measured; its fix stage routes every net to an SE pin again and may
split slow ones, which this table does not include.

The latest pin is in lane 14's register file, behind the top's chain and
then the lane's. Both limits of the integration notes (2.2 ns flat, 0.5 ns
inside a lane) are exceeded at every stage, and the flat figure at global
route already exceeds the 2.5 ns before the next ``clk`` edge that the
notes ask of the tester.

The tree
--------

Both placement stages now build a tree for ``scan_en`` after the port
buffers and before repair (``build_fanout_tree`` in flow/common/scan.tcl).
Its loads are cut into groups of at most 24 by halving the longer side of
their bounding box with equal counts, each group gets a buffer at its
centre, and the buffers are grouped the same way until the net drives at
most 24 loads.

On the lane's global placement (lane-clean-3's 3_1_global_place database,
in a scratch session with the placement stage's steps), the tree took the
latest arrival inside the lane from 861 ps (the chain) to 263 ps on
placement estimates, with 272 BUFx16f in two levels (256 groups of about 16
loads under 16 buffers) and the same setup slack after repair (-143.1
against -142.5 ps before the timing repair). BUFx4f at the first level and
BUFx12f above gave 261 ps.

.. table:: Lane runs with the tree (commit of this record's change)

   ============= =================================== ================================================
   run           tree and route                      result
   ============= =================================== ================================================
   lane-route-11 272 BUFx16f; detailed route of 6    placement +22.2 ps, global route +0.1 ps; the
                 passes                              route left 6 markers at the register file's
                                                     clock gates (x 18.8, y 71.3 um), and the ECO
                                                     stage, with one cell resized, ended at 174
                                                     markers after a DRT-1231 stop and a second
                                                     route (Metal Spacing to VSS, VDD and the entry
                                                     clocks at x 15 to 20 um); the stage failed
   lane-route-12 BUFx4f below, BUFx12f above; 6      the tree's cells take 36% of the BUFx16f width
                 passes                              at the first level; global route -1.9 ps; the
                                                     route left 10 markers (9 at the register
                                                     file's clock gates around x 20.8, y 67.5 um and
                                                     a short of a tree net to VSS at x 29.0,
                                                     y 23.7 um); the ECO stage found nothing to
                                                     repair and failed on the markers. A trial that
                                                     routed the marked nets again from no wire in
                                                     the ECO stage hit the same DRT-1231 stop and
                                                     stood at 194 markers after its fourth pass of
                                                     the second route; it was stopped and is not in
                                                     the flow
   lane-route-13 as lane-route-12; detailed route of the route's seventh pass, its first on
                 up to 20 passes                     stubborn tiles, cleared the 10 markers (37.6
                                                     minutes in all). The ECO stage found
                                                     nothing to repair (+8.6 ps setup, +5.9 ps
                                                     hold, 0 markers). The scan-enable check then
                                                     failed its annotation on 272 drivers: the
                                                     tree's nets had their buffers' names, and sta
                                                     read each net's SPEF nodes as pins of the
                                                     buffer (STA-1652), so its arrivals are not
                                                     taken
   ============= =================================== ================================================

lane-route-13's detailed route ran at eight threads outside make, on
lane-route-12's global-route database and guides with the flow's route
script and settings but ``ROUTE_PASSES=20``; its database was put in the
build folder with the stamp that make writes for those inputs, and make
went on from the ECO stage. The stages before it are lane-route-12's, whose
inputs the change of passes does not touch.

lane-route-14 is lane-route-13 with the tree's nets named apart from their
buffers (commit 0abdcfd), built by make from synthesis in the same folder.

Its stages read as lane-route-13's: global route -1.9 ps, the detailed
route clean at its seventh pass, and the ECO stage with nothing to repair
at +8.6 ps setup and +5.9 ps hold on its extraction, 0 markers, 20,073
cells and 3,150.7 um2 (lane-route-10: 19,963 cells, 3,178.0 um2). The
scan-enable check on the lane alone, with every driver annotated:

::

    lane-route-14, psi_lane alone, routed, its extraction (make scan-enable-lane-slow, -fast)
    latest at SS      scan flip-flops  261.4 ps rise, 265.2 ps fall  u_regfile/entries[323]_reg/SE
                      clock gates      260.1 ps rise, 264.1 ps fall  u_regfile/g_entry[18], [22].u_gate.u_icg/SE
    earliest at FF    scan flip-flops   55.2 ps rise,  55.4 ps fall  rec_data[51]_reg/SE
                      clock gates       70.6 ps rise,  71.3 ps fall  u_intake.u_load_gate.u_icg/SE
    5 passed at SS (limit 500 ps), 4 passed at FF

The lane's whole sign-off run on lane-route-14, from the repository's root
with the build folder linked (seven jobs, 17:24 to 17:37, not with
``--record``): SIGNOFF PASS, 28 passed, with setup +8.6 ps and hold +5.9 ps,
cell area 3,150.7 um2 and 16,276 timed endpoints; not applicable: frozen,
macros, antenna, rebuilt, levels and faults.

On 2026-12-27 at 18:02 the run was repeated on commit 2ff0419 with
``--record`` (six jobs, 15 minutes), which wrote its figures to
runs/signoff.csv in place of lane-route-10's::

    SIGNOFF PASS psi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    ir      drop/VDD 0.20371 % (at most 1); drop/VSS 0.16571 % (at most 1)
    clocks  port_skew/func/SS/core_clk 0.025583 ns (at most 0.0625); slew/func/TT 24.168 ps (at most 60)

The lane's own checks of ``make signoff`` on lane-route-14, at 20:45::

    lane-targets       10 passed: utilization 59.55%, SLVT 283 of 20073 cells, 595 signal pins in order,
                       u_regfile 533.2 of 3150.7 um2 (16.92%), read paths +150.1 ps into u_fmul and
                       +13.0 ps into u_fadd at SS with no exceptions added
    clock-report-lane  2 passed: 4016 sinks, skew 46.2 ps at SS and 39.4 ps at FF
    scan-shift-lane    PASS: 4 chains, 1004 to 1004 flip-flops, 4016 scan flip-flops, 1260 shift cycles
    scan-enable-lane   5 passed at SS (limit 500 ps), 4 passed at FF, as above

The top with the tree
---------------------

The top's placement stage of commit 0abdcfd ran in a scratch folder at
four threads on top-clean-3's global placement (lane-route-10's views). It
built a tree of 546 buffers in three levels over 7,485 loads (the top's
scan flip-flops and clock gates and the sixteen lanes' pins); the stage
ended at +11.0 ps setup and -4.7 ps hold on placement estimates (the
chain: +10.3 and -4.7 ps), with 24,968 cells against 24,714 and the cut
check at 390, 858 and 603 nets. Flat with lane-clean-3's routed lane:

::

    top placed with the tree, placement estimates; lane-clean-3 (chain) routed
    latest at SS     lanes' SE pins  1,293.7 ps rise, 1,355.7 ps fall  (446.6 ps at the lane's pin)
                     top flip-flops    436.7 ps rise,   432.6 ps fall
                     top clock gates   375.7 ps rise,   384.1 ps fall
    earliest at FF   top flip-flops    134.6 ps rise,   142.6 ps fall
                     lanes' SE pins    158.0 ps rise,   163.3 ps fall

The lanes' pins are reached 447 ps after the pin instead of 1,623 ps with
the chain at the same stage. The top of the flow with the tree has not
been built past placement in this record.

top-route-16 is that top in make: commit 0abdcfd on lane-route-14's views
in the same build folder, started at 17:26 at eight threads. Its placement
stage built the same tree (546 buffers in three levels over 7,485 loads)
and ended at +10.5 ps setup and -4.5 ps hold on placement estimates. Flat
with lane-route-14's routed lane:

::

    top-route-16 placed, placement estimates; lane-route-14 routed, its extraction
    latest at SS     lanes' SE pins  669.1 ps rise, 678.1 ps fall  gen_lane[7].u_lane/u_regfile/entries[323]_reg/SE
                                                                   (431.4 ps at the lane's pin, 246.7 ps inside)
                     top flip-flops  419.5 ps rise, 419.7 ps fall
                     top clock gates 364.6 ps rise, 371.8 ps fall
    earliest at FF   top flip-flops  134.4 ps rise, 142.4 ps fall
                     lanes' SE pins  213.2 ps rise, 223.0 ps fall
    38 passed at SS (limit 2.2 ns), 37 passed at FF

The run was stopped at 17:45, after its clock tree stage, at the end of
that day's first session.

top-route-16 routed
-------------------

On 2026-12-27 at 18:01 ``make top`` went on in the same build folder, with
the clone moved to commit 2ff0419 (the flow's files are those of commit
0abdcfd; the commits between change records and documents), at eight
threads. Every stage's stamp up to the clock tree matched, and make started
at the global route:

::

    5_1_global_route  18:01-18:22  no overflow; setup -1.8 ps at SS, hold -18.1 ps at SS and -30.3 ps at FF
    5_2_route         18:22-19:39  9 markers after the route's passes
    5_3_eco           19:39-21:29  3,360 cells added, 107 resized, 38,817 nets routed again
        [INFO FLW-0062] 5_3_eco before: setup WNS -66.1 ps at SS, 212.1 ps at FF; hold WNS -13.8 ps (156 endpoints) at SS, -29.1 ps (334 endpoints) at FF
        [INFO FLW-0062] 5_3_eco after: setup WNS -13.7 ps at SS, 199.0 ps at FF; hold WNS 9.2 ps (0 endpoints) at SS, -3.5 ps (63 endpoints) at FF
        [INFO FLW-0063] 5_3_eco rule markers: 8 before, 3 after
    5_4_fix           21:29-22:33  3 cells resized on setup paths, 50 slew buffers, 178 hold buffers, 521 SE nets and 1,129 nets in all routed again
        [INFO FLW-0077] 5_4_fix: setup WNS +8.7 ps at SS, hold WNS +5.5 ps at SS and +4.4 ps at FF, 0 router markers
    6_final           22:33-22:36  36,620 cells, 93,620.2 um2, 0.8% SLVT; setup +6.1 ps at SS, hold +3.1 ps at SS and +3.3 ps at FF

The ECO stage's one setup miss was the particle counter's carry chain,
``u_particle_intake.part_full_reg`` to ``particle_count[31]_reg``, behind
three hold buffers on the counter's enable; the fix stage's resizing closed
it. The fix stage left 31 output ports at 290.3 to 356.7 ps of slew at SS,
as it leaves every port (top-route-15: 26 ports).

The scan-enable check on the final databases (top-route-16 on
lane-route-14, both levels' own extraction), with the limits the
integration notes then gave (2.2 ns flat, 0.5 ns inside a lane):

::

    top-route-16 final, lane-route-14 final (make scan-enable-flat-slow, -fast)
    latest at SS     lanes' SE pins  696.1 ps rise, 711.3 ps fall  gen_lane[7].u_lane/u_regfile/entries[323]_reg/SE
                                                                   (462.2 ps at the lane's pin, 249.1 ps inside)
                     lanes' gates    694.7 ps rise, 710.1 ps fall  gen_lane[7].u_lane/u_regfile/g_entry[18], [22].u_gate.u_icg/SE
                     top flip-flops  451.2 ps rise, 457.4 ps fall  u_particle_intake.part_full_reg/SE
                     top clock gates 555.9 ps rise, 562.3 ps fall  u_particle_intake.gen_entry[0].u_entry_gate.u_icg/SE
                     latest part inside a lane: 252.3 ps in gen_lane[10].u_lane
    earliest at FF   top flip-flops  140.9 ps rise, 150.5 ps fall  u_load_bus.gen_side[1].gen_group[0].stage_data[87]_reg/SE
                     top clock gates 222.3 ps rise, 241.4 ps fall  u_ray_intake.gen_tag[3].u_tag_gate.u_icg/SE
                     lanes' SE pins  229.4 ps rise, 241.6 ps fall  gen_lane[3].u_lane/rec_data[51]_reg/SE
                                                                   (185.4 ps at the lane's pin)
    38 passed at SS, 37 passed at FF

The same check on the detailed route's extraction (5_3_eco_before.spef with
the netlist of 5_2_route) read 698.5 ps, and on the ECO stage's extraction
711.4 ps. Against the chain on the same flow's ECO stage (top-clean-3,
2,682.9 ps), the tree settles about 2 ns sooner.

The clock report of top-route-16 (``make clock-report-top``) gives the
clock's arrival at the top's 7,388 registers as 237.9 to 581.9 ps after the
pin at SS and 166.4 to 388.6 ps at FF, and at the lanes' clock pins 237.9 to
255.6 ps at SS; inside the lane the registers see 230.3 to 276.5 ps at SS
and 138.0 to 177.4 ps at FF (``make clock-report-lane`` on lane-route-14).

From these figures the integration notes (section "Scan") now give the
limits 0.8 ns flat and 0.3 ns inside a lane, a change at least 1.1 ns
before the next ``clk`` edge, and at least 0.7 ns after the edge before it,
since the earliest SE arrival (140.9 ps at FF) comes before the clock
reaches the last register (581.9 ps at SS). The check, rerun with those
limits on the same databases::

    flat-slow  PASS settling: latest arrival 711.3 ps at gen_lane[7].u_lane/u_regfile/entries[323]_reg/SE, limit 800 ps; 38 passed
    lane-slow  PASS settling: latest arrival 265.2 ps at u_regfile/entries[323]_reg/SE, limit 300 ps; 5 passed
    lane-fast  4 passed

top-route-16 at sign-off
------------------------

The top's whole sign-off run on top-route-16, from the repository's root
with the build folder linked, nine jobs, with ``--record`` on commit
5572b6c, 22:37 to 23:14 (the DRC deck 37 minutes of it)::

    SIGNOFF PASS psi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack       setup/func/SS 0.007214 ns, ray_valid to u_ray_intake.u_ray_gate.u_icg/ENA
                hold/func/SS 0.003518 ns, part_data[385] to u_particle_intake.part_register[385]_reg/D
                hold/func/FF 0.003691 ns, ray_data[137] to ray_load_data[137]_reg/D
    electrical  slew/func/SS 0 pins over; worst _18370_/B2 0.2839 ns (at most 0.32)
    clocks      port_skew/func/SS/core_clk 0.058138 ns (at most 0.0625); slew/func/TT 54.993 ps (at most 60)
    ir          drop/VDD 1.5624 % (at most 2); drop/VSS 1.498 % (at most 2)
    routing     0 of 39045 signal nets open, 0 violations, 0 shorts
    drc         ran 258 rules; no marker beyond a stock block's classes

The top's own checks of ``make signoff`` on the same databases, 22:37 to
23:15 beside it::

    scan-enable    flat: 38 passed at SS, 37 at FF (above)
    clock-report-top  core_clk registers 237.9 to 581.9 ps at SS, 166.4 to 388.6 ps at FF
    top-targets    0 failures; widest channel 11.718 um, SLVT 0.76%
    scan-shift-top PASS: 72 chains, 927 to 1004 flip-flops, 71672 scan flip-flops, 1260 shift cycles
    flat-timing    all four sessions pass: func SS setup +7.2 ps, hold +3.5 ps; func FF hold +3.7 ps,
                   +5.5 ps into the lanes; shift SS hold +3.5 ps; shift FF hold +3.7 ps
    regfile-report 21 passed: every instance 16.92%, +150.1 ps into u_fmul, +13.0 ps into u_fadd, 0 exceptions

``make signoff`` as one command from an empty build folder was not run:
these are the parts it runs, on a build made in stages over two sessions in
one folder.

The lane's release run on lane-route-14 (``signoff run --release``, five
jobs, its own output folder, commit b0e9471, 23:16 to 23:32)::

    SIGNOFF PASS psi_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    mutants  survivor 90 (control): rtl/psi_lane_record.sv:82: 'busy | grant_q' stuck at 0, in the logic of u_record.next_busy

The top's release run on top-route-16 was not made.
