Lane clock tree and routing
===========================

lane-route-1: pins on M3 alone
------------------------------

The first run took the placed lane (+21.5 ps at SS, commit e758674) through
the clock tree, global routing and detailed routing, with all 595 signal pins
on M3 along the south edge, one on every second M3 track.

The tree and its repair ended at -3.7 ps and -4.1 ps TNS with placement
parasitics, and +9.9 ps of hold after 1,350 hold buffers. Global routing had
no overflow, with most of the demand on the two lowest layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              114987         68744           59.78%             0 /  0 /  0
    M3              188315        128509           68.24%             0 /  0 /  0
    M4              143627         47627           33.16%             0 /  0 /  0
    M5              138827         51446           37.06%             0 /  0 /  0

The flow's end-of-stage report read -106.0 ps and -10.5 ns TNS, with the
clock reaching the launching adder register at 322 ps. A session of its own
that reads the written guides and estimates the same database from them reads
+75.7 ps, TNS 0 and -2.5 ps of hold, with the same register's clock at
205 ps. In the flow's session, after the incremental route, the clock nets
are estimated from the kit's placement wire model (51 ohm/um) rather than
their routes, so its last report is pessimistic. Extraction after detailed
routing decides.

Detailed routing did not converge at a useful rate. Each pass took six to
seven minutes on 8 threads, with only about two threads busy::

    pass                 0       1      2      3      4      5      6      7      8
    violations      12,971   5,353  4,697  2,505  2,208  1,954  1,903  1,843  1,724

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     77      0     73      0
    Short                0    228     23    176      6    104      1     20
    eolKeepOut           0    216      0    194      0    245      0     51

The run was stopped after the eighth pass, 70 minutes in. The pins take every
second M3 track of the edge, and the intake's 1,500 flip-flops behind them
fill M2 and M3 with their own wiring, so both low layers are full where the
pin wires start. Two trials on the same database did not help. Clock trees
built with and without sink clustering and without insertion delay all gave
flip-flop arrivals within 198 to 278 ps, so the tree stayed as it was. Global
routing with M2 and M3 derated by 0.5 and 0.45 had no room left on M3 and was
still overflowing after 100 extra iterations, so it was stopped.

lane-route-2: pins on M3 and M5
-------------------------------

Every other pin now goes on M5, on the first M5 track that keeps 0.1 um from
the supply straps, with the port order kept from west to east. M5 was at 37%
in global routing. The outline and the rest of the flow are unchanged.

Its first pass left 5,821 violations, against 5,353 in lane-route-1, so the
pins were not the main cause. The pass reports of this run give the places.
Counted in 10 um squares, 4,461 of the 5,821 markers lie at x 40 to 52 um
and y 30 to 70 um::

     y\x     0    10    20    30    40    50
      60     1    27   127    80  1098   241
      50    13    10   126    61    78     8
      40     1     9    76    56  1304   387
      30     6    15    39    23  1150   182

That is the adder's region (x 43.34 to 52.11 um, y 34.56 to 70.20 um), sized
for the adder's synthesized 187.3 um2 at a density of 0.6. Repair on the
lane's worst paths, which run through the adder, grew it to 215.6 um2 by the
clock tree, about 69% of the region, with other cells free to enter it. The
next lane run sizes the unit regions from the repaired area, or at a lower
density, and widens the adder's. The pins stay on two layers, since M3 is
less full with them (65.4% against 68.2% in global routing).

So that a routed lane exists for the top and for sign-off, this run bounds
detailed routing to six passes and goes on with the violations that remain.
They are listed misses.

lane-route-3 and lane-route-4: the adder fenced
-----------------------------------------------

Both runs made the adder's region exclusive, so that no other cell enters
it, on a netlist whose array registers carry the RTL's word names (logic
unchanged). A first try that padded the adder's cells in legalization
instead crashed the detailed placer (signal 11 in
``dpl::PlacementDRC::checkPadding`` with regions).

Fenced at 0.45, the rest of the lane was squeezed. Global routing left 89
overflow units at the south-west corner of the pin edge, hold repair on
scan paths ran 710 rounds, and the incremental route after repair stopped
with GRT-0232. Fenced at 0.55, global routing had no overflow, but the
repaired lane read -293.4 ps of setup and -64.7 ps of hold at FF on
global-route parasitics, against -148.1 ps and +6.5 ps in lane-route-2::

    [INFO FLW-0010] 5_1_global_route slow: setup WNS -293.4 ps, TNS -81272.8 ps, hold WNS -33.7 ps
    [INFO FLW-0010] 5_1_global_route fast: setup WNS 285.8 ps, TNS 0.0 ps, hold WNS -64.7 ps

That run was stopped before detailed routing, so its markers were not
counted. The fence is not in the flow, and the lane stays lane-route-2.
Sizing the adder's region from its repaired area without squeezing the
intake behind the pins is still open.


lane-route-5: unit regions at a density of 0.45
-----------------------------------------------

The unit regions stayed inclusive, and the region density went from 0.6 to
0.45, so the strip of the three units grew from y 34.56-70.20 um to
y 28.62-76.14 um and the adder's region from 312.6 to 416.9 um2. The netlist
was the first with the array registers' word names. Placement and the tree
were no worse than lane-route-2's (+5.4 ps at detailed placement, -36.5 ps
after the tree), but global routing ended its 50 extra rounds with 89
overflow units, and the stage stops on congestion::

    M2              114978         67772           58.94%             2 /  0 /  8
    M3              188315        145540           77.29%             0 /  1 / 11
    M4              143627         58625           40.82%             3 /  0 / 36
    M5              138827         68091           49.05%             0 /  2 / 34

M3 went from 68.2% to 77.3%. The taller strip pushes the intake and the
sequencer towards the pin edge, as the fenced run at 0.45 did. The places
of the overflow were not read, since the stage wrote no congestion map.
The region density stays at 0.6.

lane-route-6: the adder's own region density
--------------------------------------------

Only the adder's region went to a density of 0.45, the multiplier's and the
register file's staying at 0.6, so the strip grew by 2.2 um (y 33.48 to
71.28 um) and the adder's region by a third (x 41.04 to 52.11 um). Global
routing with the tree's double-spacing rule on the clock nets ran its 50
rounds and then started over after taking the rule off one clock net
(GRT-0273), as the top's router did. With the clock nets on the default
rule from the start, the 50 rounds ended at 1,260 units of overflow, the
most on M5 and M3 (562 and 477), and the stage stopped. The change is not
in the flow.

Both this run and lane-route-5 placed the netlist whose array registers
carry the RTL's word names, and a placement of that netlist with the flow
of lane-route-2 and nothing else changed (lane-place-4) shows where the
extra demand comes from. Global placement ends at about the same
wirelength, but the first legalization moves the cells twice as far::

    run            global place   legalized    total displacement   after detailed place
    lane-route-2     114,600 um   122,426 um          13,050 um          121,484 um
    lane-place-4     117,982 um   139,620 um          25,233 um          139,308 um

Global routing's demand rose with it, from 289,655 in lane-route-2 to
340,028 and 376,655 in lane-route-5 and -6. The logic of the two netlists is
the same apart from 80 flip-flop names, so the lane's placement is this
sensitive to the order of its cells, and lane-route-2 was a fortunate
draw. The cause inside legalization has not been found. A lower overflow
target for global placement, so that legalization has less to move, is the
next trial.

lane-route-7: lane-route-2 rebuilt, with the words' names at the end
--------------------------------------------------------------------

Synthesis now writes two netlists. The placement netlist is the one from
before the array words were renamed, byte for byte the netlist of
lane-route-2, and the renamed one is the synthesized netlist that
sign-off compares with the final one. The finish stage renames the 80
flip-flops of the array words in the routed database from a list that
synthesis writes (``1_synth_words.txt``), so the final netlist carries the
RTL's names.

From an empty build folder the lane's flow placed, built the tree and
routed exactly as lane-route-2 did::

    run            legalization displacement   legalized HPWL   global route WNS   cells
    lane-route-2         13,049.6 um             122,425.7 um      -148.1 ps        21,075
    lane-route-7         13,049.6 um             122,425.7 um      -148.1 ps        21,075

The detailed router's passes gave the same counts as well (5,821 after the
first pass).

lane-probe-1: where the global-route stage loses its repair
-----------------------------------------------------------

The global-route stage of lane-route-7 repairs setup from -110.7 ps to
+0.2 ps on live global-route parasitics and then ends at -148.1 ps. A
script outside the flow repeated the stage on lane-route-7's tree database
(four threads) and read the worst setup slack at SS after each step::

    step                                              parasitics       WNS (ps)
    global route                                      global route      -110.7
    repair_design and repair_timing                   global route        +0.2
    the same                                          placement          +21.9
    unit groups joined, detailed_placement            placement           -9.9
    global_route -end_incremental                     global route      -148.1
    from the repaired state: legalized, fresh route   global route       -86.2
    second repair                                     global route        +0.6
    legalized again, fresh route                      global route      -131.9
    from the repaired state: regions removed,         global route       -86.6
      legalized, fresh route
    second repair                                     global route        +1.3
    legalized again, fresh route                      global route       -64.6

Legalization moved 182 cells by more than 5 um, up to 19.2 um, nearly all
of them hold, rebuffer and wire buffers that the repair had put into the
full adder's region (``u_fadd/place1116`` on the worst path moved 13.8 um).
The worst path after the incremental route has ``u_fadd/_2337_`` (INVx1)
driving 20.4 fF at 229 ps of slew, a net that runs 24 um up and down the
adder's region, which is 9 um wide and 36 um tall. The incremental route
reads about 60 ps worse than a fresh route of the same placement. With the
unit regions removed before legalization, the same repaired lane legalized
with 2,646 um of displacement in all and read -86.6 ps after a fresh
route, about as with the regions, so the repair's own view of its routes
is optimistic by 60 to 90 ps whatever legalization does. A second round
then reached -64.6 ps (TNS -1.6 ns) without the regions, against -131.9 ps
(TNS -4.5 ns) with them. The next lane run repairs on a fresh route's
parasitics read back as SPEF, as the top's hold repair does, with the
regions dropped after placement and a second round. The probe scripts were
not committed, and nothing in the flow changed.

lane-route-8: the adder mapped to SLVT, stopped
-----------------------------------------------

Synthesis mapped ``psi_fadd`` to the SLVT cells and the rest of the lane
to LVT as before, so that the adder needs less repair. The adder kept its
size (1,699 cells, 181.9 um2), and the flow placed it with the settings of
lane-route-7 on four threads::

    run            detailed place   tree      displacement   route demand   global route start
    lane-route-7      +10.7 ps     -16.0 ps    13,050 um       289,655      -110.7 ps, 173 endpoints
    lane-route-8      +22.5 ps      -0.0 ps    19,286 um       321,352      -271.3 ps, 1,292 endpoints

The new netlist placed with half again as much legalization displacement,
as the renamed netlist did in lane-place-4, and global routing's demand rose
by 11%. The worst paths at global route were then the hit queue's gate
enables and register file writes, not the adder. The repair was stopped
in its 910th round at -99.6 ps. The change stays out of the flow, since the
draw of the placement hides what the cells gained.

lane-probe-2: the lane without unit regions
-------------------------------------------

The lane's flow ran on commit 51b9daf with ``UNIT_ORDER`` empty in a
working tree of its own, so that the floorplan made no unit regions and
every later stage ran as committed, on four threads, from the synthesized
netlist of the same commit through detailed routing::

    stage                      with regions (lane-route-7)   without (lane-probe-2)
    detailed place, setup      +10.7 ps                      +22.2 ps
    global-route stage, setup  -148.1 ps, TNS -4,935 ps      -1.4 ps, TNS -2.5 ps
    global-route stage, hold   +6.5 ps                       +10.0 ps
    cells after the stage      21,075 (6,345 buffers)        19,899 (5,175 buffers)
    SLVT cells                 723 (3.4%)                    337 (1.7%)
    legalization after repair  up to 19.2 um a cell          up to 7.3 um, 77.5 um in all
    router markers by pass     5,821 5,774 3,968 ...         4,790 1,075 779 54 25 0
      (after six passes)       3,088                         0

The worst path of the stage is still the register file's read into the
adder (``u_regfile/entries[151]_reg`` to ``u_fadd/sum_q[24]_reg``), now by
1.4 ps. The placer put the file between the two units by their
connections. Without the regions the repair's buffers stay where the
repair put them, and the adder's cells no longer fill a 9 um strip, so the
router clears every marker. The flow has no regions from commit b356d7c
(``UNIT_REGIONS=0``); its figures after routing are those of the clean
build in the sign-off record.

lane-route-9: one tie cell for each constant input
--------------------------------------------------

Sign-off of lane-clean-1 found 64 pins over the 320 ps slew limit, all
flip-flop inputs that are constant 0 (``read_select`` bits, seven
``compare_write`` bits and two in the sequencer), and all on one net::

    Net _09838_   Wire capacitance: 31.571 fF   Number of loads: 64
    Driver pins   _17822_/L output (TIELOx1_ASAP7_75t_L) (43, 4)
    read_select[81]_reg/D   limit 0.320   slew 0.643 ns

Synthesis maps every constant to one tie cell, and the floorplan's
``repair_tie_fanout`` was given the pin as ``L`` alone, which it does not
find, so it did nothing and said nothing. The flow now splits the tie cells
after global placement, naming the pin with its library, and the stage
fails when the tie cells are fewer than the constant inputs (seen to fail
with the split made to do nothing: "TIELOx1_ASAP7_75t_L: 1 tie cells for 64
constant inputs"). The lane's flow then ran from synthesis to GDS on four
threads, and its whole sign-off run::

    run            detailed place   global-route stage   router markers by pass           sign-off setup, hold
    lane-clean-1      +22.2 ps          -1.4 ps          4,790 1,075 779 54 25 0          -6.4 ps (8), +8.8 ps
    lane-route-9      +22.2 ps          +1.0 ps          5,126 1,096 803 84 5 0           -3.3 ps (3), +8.8 ps

Electrical, routing, drc and lvs pass. The setup miss is the same kind of
path, ``read_select[65]_reg`` into ``u_regfile/entries[266]_reg``, by 3.3 ps
at three endpoints (-4.8 ps TNS). With the pending rows and the figures
recorded from lane-clean-1, the whole run ends::

    SIGNOFF OPEN psi_lane (not signed off): 25 passed; open: slack

The top has not been rebuilt on this lane.

lane-eco-1: setup repair after detailed routing
-----------------------------------------------

The lane's flow has a stage between detailed routing and the finish stage.
It extracts the routed lane with OpenRCX and the kit's rules, as the finish
stage does, repairs setup with a margin of 5 ps, and repairs hold only if
that repair breaks it. Only new and resized cells are legalized, and the
nets that changed or lost their wires are routed again. The stage fails on
negative setup or hold slack at either corner on its own extraction, and on
any router marker. It ran on four threads on a copy of a lane build of
commit 37bcb64, with the stage in the working tree. That build's routed
database equals lane-route-9's byte for byte, and the stage read it as
sign-off did::

    [INFO FLW-0010] 5_3_eco_before slow: setup WNS -3.3 ps, TNS -4.8 ps, hold WNS 31.1 ps
    [INFO FLW-0010] 5_3_eco_before fast: setup WNS 391.8 ps, TNS 0.0 ps, hold WNS 8.8 ps

The worst path runs from ``read_select[65]_reg`` into
``u_regfile/entries[266]_reg``. Its first gate inside the register file,
``u_regfile/_3290_`` (INVx1), drives that select bit up the file's column
from y 50 to 92 um, 46.9 um of wire to three buffers and two gates, and
takes 70 ps at 12.6 fF and 160 ps of slew. The read multiplexer's gates
on the path (``u_regfile/_3320_`` and ``_3321_``) lie within 10 um of the
select's driver, so their placement costs little. The select line is long
because the entries it reaches fill the column. Past the file the path
crosses the lane four times between y 42 and 85 um on nets of 22 to 35 um
(from ``place1427``, ``_15739_``, ``place891`` and ``_15830_``). The
global-route stage's estimates had read this lane at +1.0 ps.

One threshold swap was enough, ``u_regfile/_3290_`` from
INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0060] 0 cells added, 0 resized, 1 swapped in threshold, 0 moved, 0 removed
    [INFO FLW-0065] 2 nets to route again, 2 of them unchanged but left without wires

The SLVT inverter has the same pins, yet the repair took the wires off its
two nets. A first version of the stage trusted a swap to keep its routes
and wrote a lane with both nets open, which its extraction read at
+7.3 ps. The stage now routes every net left without wires and fails if one
remains. The router reads the whole lane and passes over all of it, so the
two nets took 58 minutes, and its first pass made markers elsewhere::

    pass          0     1     2     3     4     5     6
    markers     168   167   167    25     7     7     0

The stage gives the router ten passes, against six for the first route.
The finish stage then ran on the repaired lane, and sign-off on its
result::

                          routed lane   after the stage   sign-off
    setup WNS at SS        -3.3 ps         +6.8 ps         +6.8 ps
    setup TNS at SS        -4.8 ps          0.0             0.0
    failing endpoints        3               0               0
    hold WNS at FF         +8.8 ps         +8.4 ps         +8.4 ps
    router markers           0               0
    cells                 19,999          19,999

The swap takes the inverter from 70 to 58 ps and its slew from 160 to
135 ps, and the path into ``entries[266]_reg`` to +12.6 ps. The worst path
is now ``read_select[46]_reg`` into ``u_regfile/entries[459]_reg``, of the
same kind.

The stage was seen to fail with a margin of -10 ps, which leaves the repair
nothing to do ("5_3_eco: slow setup WNS -3.3 ps"), and with the router held
to its first pass ("5_3_eco: 168 router markers"). Three more traps shaped
it. Extraction drops the router's patches from the database (35,485 patch
shapes in the DEF became 600), so each database is extracted in a session
of its own. Inside ``global_route -start_incremental``, buffering builds
its trees from the route guides, and a trial with a 25 ps margin stopped
with RSZ-0074. Without the guides loaded before the repair, its first swap
crashed the global router (signal 11 in ``grt::GlobalRouter::addDirtyNet``).
The stage therefore loads the guides, repairs, and only then starts the
incremental route.

Sign-off of the new final lane ends::

    SIGNOFF FAIL psi_lane (not signed off): 25 passed; failed: gatesim, slack, record

Routing, drc, lvs, electrical and equivalence pass, and every timing item
passes. The slack check fails only because the pending row for setup at SS
has nothing left under it. Gate simulation fails all 22 runs on an
assertion in the top's ``psi_hit_collect`` (chain register 1 of side 0
holds data without a valid beat), with the synthesized netlist, which the
stage does not change, as well as the final one. The bench and the top's
RTL were the working tree's after the spine's revision (commit 11778c6),
newer than the lane's synthesis, and the failure was not traced further.
The record check fails on power, 3.10 mW against 3.18 mW recorded.

The gate-level failure was the top's own simulation checks in
``psi_hit_collect``, which the lane's bench builds as the level around the
lane. Gate-level runs start from registers of all ones, and the checks ran
from the first edge, before the core reset had reached the chain. They now
start once the reset has been held for ``GROUPS`` + 3 cycles (commit
f6435e2, and since commit 8fbc3ea each block of checks counts for
itself), and gate-level simulation of lane-route-10 passes 22 of 22 runs
with either version.

lane-route-10: the lane to sign-off
-----------------------------------

The lane was rebuilt from synthesis on the commits of the spine's
revision, whose package change renews the lane's synthesis stamp (the lane's
logic is unchanged, 19,229 cells after synthesis), with the clock entry
buffer of commit c4210c7 and the ECO stage of commit cf101e0. Flat timing on
lane-clean-1 had found a lane path 9.2 ps worse than in the lane alone, 7.4
ps of it because the tree builder hung its root buffer and the gated
branches' delay buffer from the clk pin itself, so the top's wire to each
lane ended in two branches and no common-path credit reached the lane's
paths. One buffer at the pin now takes every load of clk::

    [INFO FLW-0120] clock entry buffer at (40.332, 2.08) for 2 loads of clk

The global-route stage read -2.7 ps, and the router left one metal spacing
marker to VSS on M3 after its six passes. The ECO stage swapped one
threshold and resized one cell, and its router, passing over the whole lane
again, cleared every marker::

    [INFO FLW-0062] 5_3_eco before: setup WNS 2.4 ps, TNS 0.0 ps, 0 endpoints at SS; hold WNS 7.1 ps, 0 endpoints at FF
    [INFO FLW-0062] 5_3_eco after: setup WNS 12.6 ps, TNS 0.0 ps, 0 endpoints at SS; hold WNS 7.0 ps, 0 endpoints at FF
    [INFO FLW-0063] 5_3_eco router markers: 1 before, 0 after

The whole sign-off run with ``--record`` ends::

    SIGNOFF PASS psi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. table:: lane-clean-1 and lane-route-10 at sign-off

   ============================= ================== ==================
   figure                        lane-clean-1       lane-route-10
   ============================= ================== ==================
   setup at SS                   -6.4 ps, 8 ep.     +12.6 ps
   hold, worst corner            +8.8 ps            +7.0 ps
   router and deck markers       0                  0
   slew misses                   64 (one tie net)   0
   clock slew at TT              within 60 ps       37.5 ps
   port skew at SS               21.4 ps            24.8 ps
   static drop VDD, VSS          0.23%, 0.16%       0.22%, 0.17%
   cell area                     3,175.1 um2        3,178.0 um2
   cells                         19,999             19,963
   power                         3.18 mW            3.10 mW
   ============================= ================== ==================

The worst setup path now ends at a hit-queue clock gate's enable
(``read_select[71]_reg`` to ``u_hit_queue.g_slot[1].u_gate.u_icg/ENA``),
and the worst hold path is a scan input inside the register file.

lane-repro-1: the lane from an empty build
------------------------------------------

``make lane`` ran on a clean clone of commit 2c2d297 with an empty build
folder, at the flow's eight threads, beside the top's detailed route (62
minutes). Every stage's figures equal lane-route-10's, and so do the files
that the top and sign-off read:

.. table:: lane-repro-1 against lane-route-10

   ================================= ==================================
   file                              against lane-route-10
   ================================= ==================================
   6_final.odb, 5_2_route.odb        identical (SHA-256)
   6_final.v, psi_lane.lef           identical
   psi_lane_slow, _typical, _fast    identical
   6_final.spef                      identical but for its date line
   6_final.gds                       same size, 1,088 bytes apart (the
                                     structures' time stamps)
   ================================= ==================================

The lane's part of make signoff therefore rebuilds lane-route-10 from
committed files. The GDS was compared byte by byte only.
