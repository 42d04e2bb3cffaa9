Top clock tree and routing
==========================

top-cts-1: the top's tree
-------------------------

The top was placed and its tree built on lane views written from the lane's
clock-tree database, with the reset synchronizer in the RTL. Views from the
placed lane cannot serve here: their clock is one unbuffered net, with 18 to
1,806 ps of insertion delay and a 351 fF clock pin, and the first attempt on
them stopped in the tree script::

    [INFO FLW-0030] lane registers at 2161.0 ps (902.2 ps of it inside), spine registers at 1377.0 ps
    Error: cts.tcl, 212 lane_clock: -784.1 ps apart after 40 delay buffers

The stock tree builder put the lanes' clock pins on one tree with the clock
gates and padded everything with delay chains (764 ps of latency and 584 ps
of skew in a trial). The lanes' clock pins are therefore taken off the net
while the builder makes the spine's tree, and get a symmetric tree of seven
buffers of their own. Delay buffers of about 20 ps are then added until a
lane's registers (its pin arrival plus the middle of the view's insertion
delay) and the spine's registers are within half a buffer. The control
clock gate hangs on the clock port's net with delay buffers after it,
because with both corners in one session ctl_clk took the slow corner's
latency at the fast corner too, which gave false hold misses of -459 ps and
ran repair out of buffers (RSZ-0060).

.. table:: Clock balance after the tree, SS

   ============================== ==========================================
   group                          arrival
   ============================== ==========================================
   lane registers                 512.8 ps, 246.6 ps of it inside the lane
   spine registers, mean          516.6 ps
   control registers              523.3 ps
   ============================== ==========================================

After repair the tree stage read +0.5 ps of setup at SS (``ray_valid`` into
the ray clock gate's enable, whose clock arrives at 323 ps against the 554 ps
mean that the port budget counts from) and +10.8 ps of hold at SS and
+10.0 ps at FF, with 1,992 hold buffers.

Two placement changes came from the first global routes. ``scan_en``
reached routing as one unbuffered net of 4,718 pins, so it is now freed for
electrical repair and held at 0 again for timing. Nets into lanes of several
columns routed along the rows of lane pins, inside the lanes' obstruction,
and overflowed there by up to 120 wires a cell. Each column's pins now get a
buffer of their own at a spine height that follows the pin's place in the
lane (3,239 buffers on 1,016 nets). Overflow at the first round fell from
140,509 to 40,777.

top-route-1: overflow at the spine's centre
-------------------------------------------

After four rounds 9,918 units of overflow were left (at most 6 on an edge),
and about 7,000 of them lie between x 250 and 300 um, over the whole height
of the spine and onto M6 over the lanes beside it. Rounds took longer as
they went, and the run reached round 13 of 50 in 27 minutes. The router also
stopped in some trial runs with GRT-0229 (an edge usage of 65535).

The cause is the spine's centre. The stream bits gathered to the intake, the
load bus leaving it and the hit collection meet there, beside the control
logic and the clock root, and the specification's count of 1,100 wires
across the centre was already noted as low. From the grid's geometry, the
M6 tracks over the lanes are also interrupted every 5.4 um by the landing
pads of the top's M8-to-M5 via stacks, which has not been measured as a
cause. Whether the overflow needs a taller spine, which would change the
frozen outline, or only a wider spread of the centre logic, is not settled
by these runs.

top-route-2: ten rounds, overflow kept
--------------------------------------

So that the later stages could run on a whole database, the flow now bounds
global routing to ten rounds and goes on with the overflow
(``-allow_congestion``), and bounds detailed routing to its first pass. This
run was made on the lane views of lane-route-2's clock tree, with the
routed lane's outline and pins. After ten rounds (15.5 minutes) the overflow
was 3,488, most of it on the horizontal layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1105203        409167           37.02%             3 /  0 / 398
    M4             1093196        421232           38.53%             4 /  0 / 914
    M6             1511963        289056           19.12%             6 /  0 / 2142
    Total          8553739       2046170           23.92%            16 /  8 / 3488

So the overflow was still falling with more rounds (40,777 at the first,
9,918 after four, 3,488 after ten), and the spine may yet route with the
full fifty rounds at about an hour of global routing. Electrical repair then
added 871 buffers on 582 nets, and hold repair found 1,813 endpoints. The
stage was stopped 85 minutes in, still in hold repair at its 440th round,
with the worst hold at -59.3 ps on a scan path (``load_data[185]_reg/SI``)
and -9.5 ns of hold TNS left, so the top has no detailed route, no GDS and
no sign-off run that needs them::

        430 |       0 |      95 |            0 |    +0.1% | -59.296 | -9510.113 | load_data[185]_reg/SI

Most of that repair is on scan paths. Whether it comes from the spread of
the spine registers' clock arrivals (323 ps at SS in the clock report) has
not been analysed. The placement picture in the README shows the top's own
cells packed around the spine's centre at the placement density of 0.6,
which the next run lowers so that the centre logic spreads along the spine.

top-route-3: the density trial and the derating of M6 and M7
------------------------------------------------------------

Two runs tested what the centre's overflow comes from. The trial at a
placement density of 0.35, which spreads the top's own cells along the spine,
reached 3,693 units after ten rounds against 3,488 at 0.6, so the density of
the cells is not the cause. Counted at a cut through the centre on the
clock-tree database, about 2,000 nets cross it (1,058 of them driven by
placement's repair buffers, 468 by lane outputs, 361 by the column buffers),
which is about what the spine's M2, M4 and M6 carry there after derating.

M6 and M7 carry no cell pins at the top, and the supply's via stacks are
blockages of their own, so their derating went from 0.25 to 0.1. On the
routed lane's views (lane-route-2) the overflow after ten rounds fell to
2,357, and the share over the lanes beside the centre nearly vanished::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1105320        390305           35.31%             3 /  0 / 272
    M4             1091366        407688           37.36%             4 /  0 / 589
    M6             1742233        320972           18.42%             5 /  0 / 1477
    Total          9520387       1975140           20.75%            14 /  5 / 2357

What was left lay inside the spine at x 250 to 300 um. Hold repair after the
route then found 2,766 endpoints, worst -107.0 ps at
``u_particle_intake.entry_data[1077]_reg/D``, and was stopped after 290
rounds at -75.2 ps.

top-route-4: fewer supply straps in the spine
---------------------------------------------

Every M5 strap of the spine's grid brings via stacks down from M8 and up
from the rails, and with straps every 5.4 um those stacks block M6 and M4
across the spine at every strap. The spine's cells use about 15% of it, so
its straps now stand 21.6 um apart (the lanes' grid is unchanged). The
overflow after ten rounds fell to 1,142::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1105320        379190           34.31%             3 /  0 / 136
    M4             1101980        422513           38.34%             4 /  0 / 270
    M6             1764251        317852           18.02%             6 /  0 / 725
    Total          9626179       1940636           20.16%            15 /  4 / 1142

Hold repair after the route was again slow (2,323 endpoints, worst
-102.1 ps, still -68.5 ps after 290 rounds) and the stage was stopped. The path above shows why. The spine's
gated trees end in leaves of four or five registers spread over up to
153 um, and the leaf that clocks the particle entry register takes 112 ps
at placement and 149 ps with routed wires::

    Startpoint: u_particle_intake.part_register[181]_reg
    Endpoint: u_particle_intake.entry_data[1077]_reg
      66.0  487.0 ^ clkbuf_leaf_33_u_particle_intake.part_gated_clk/Y (BUFx8_ASAP7_75t_L)
     112.2  637.9 ^ clkbuf_leaf_33_u_particle_intake.gen_entry[2].entry_gated_clk/Y (BUFx8_ASAP7_75t_L)
            27.7   slack (MET), placement parasitics
            -2.9   slack (VIOLATED), global-route parasitics, before hold margin

A tree built with ``-sink_clustering_max_diameter 25 -balance_levels`` made
fewer and wider leaves (134, up to 182 um), so it was not taken. Repairing
hold at the tree with a wider margin, where repair is quick, did not serve
either. At 60 ps the repair stopped on its cap of buffers (RSZ-0060), and at
40 ps, with the cap raised to 60% of the cells, it found 7,725 endpoints and
stopped again after 14,439 hold buffers. The tree keeps its margin of 10 ps,
the global-route stage now repairs setup only, and the hold misses that are
left stand as sign-off's figures. The tree's leaves are the next fix.

top-route-5: clock gates cloned by location
-------------------------------------------

Synthesis gives each enable one clock gate, and the wide spine registers
(the three particle entries, the part register, the load bus word, the ray
word and the hit buffers) stand along the whole spine beside the lanes they
serve. One gate drove 453 registers over 354 um. Before the tree is built,
each gate whose registers spread wider than 50 um is now copied, once for
each 50 um slice of that spread, and each copy sits at the middle of its
slice's registers with the gate's clock, enable and test-enable nets
(flow/top/clone_gates.tcl). The 13 wide gates gained 46 copies, and the
enables that now run to them are buffered before the tree.

Leaves wider than 60 um (width plus height of their registers' spread)
fell from 34 to 9 on the tree stage's database. Of those nine, four are the
lanes' own tree (four lane clock pins each), four are on the ungated
registers' tree (the widest 153 um, three registers), and one is behind a
gate copy, at 71 um against 163 um for the widest gated leaf before. The tree stage reads the same as before
(+0.1 ps of setup, +8.6 ps of hold at SS, 2,016 hold buffers), and global
routing after ten rounds left 1,041 units of overflow. After the route and
setup repair the stage reads::

    [INFO FLW-0010] 5_1_global_route slow: setup WNS -9.5 ps, TNS -9.5 ps, hold WNS -34.0 ps
    [INFO FLW-0010] 5_1_global_route fast: setup WNS 156.5 ps, TNS 0.0 ps, hold WNS -35.5 ps

against about -105 ps of hold on top-route-4's global route. The worst
hold path at FF runs from the control domain's ``error_clear[0]_reg`` into
the core's ``errors[0]_reg``, where the flow's session takes the slow
corner's latency up to the divider's gate at the fast corner too, and the
worst at SS is the port ``ray_data[236]`` into its load register. The
worst setup path is ``ray_valid`` into the ray gate's enable, which now runs
to five copies.

The first detailed route of the top stopped at once, on an option that the
router no longer takes (DRT-0509, ``-bottom_routing_layer``). The layers now
come from ``set_routing_layers`` alone, as in the lane's script. Detailed
routing then ran four passes (``-droute_end_iter 3``) in 72 minutes on six
threads::

    pass                 0       1       2       3
    violations      22,376   7,031   6,895   2,346

The 2,346 markers left are mostly end-of-line keep-outs, shorts and spacing
on M2 and M4. The final stage read +6.8 ps of setup at SS and -43.8 ps of
hold at FF on extracted parasitics (24,711 cells, 13,897 of them buffers,
91,693 um2 with the lanes' outlines). The top's first GDS was streamed from
this database.

While the top's GDS was being made, make started the lane's flow in the
lane's build folder, because the GDS rule named the lane's GDS as a
prerequisite and the lane's stamps had changed with the synthesis script.
It was stopped in the lane's tree stage. The lane's final database, views
and GDS (lane-route-2) were untouched, and its synthesized netlist was put
back from a copy of the same run. The top's GDS rule now reads the lane's
GDS without making it.

Sign-off of top-route-5 found 386 pins over the slew limit at SS, the worst
the test-enable pins of the cloned clock gates (546 ps against 320 ps). The
test enable comes from ``scan_en``, which is held at 0 for timing, and
repair passes over a net under case analysis, so the enables that the
copies added were not buffered. The tree stage now frees ``scan_en`` around
that repair, as placement does.

top-route-6: the scan enable repaired after cloning
---------------------------------------------------

The same flow with that change repaired two more nets after the cloning
(317 slew misses against 315). This time the tree builder left two roots on
the clock port's net, and the tree script put one buffer ahead of them
(FLW-0042). Global routing ended at 993 units of overflow, and the stage
read +5.7 ps of setup at SS and -66.4 ps of hold at FF, against -35.5 ps in
top-route-5. The run was stopped in detailed routing to leave the cores to
sign-off, so the slew fix has no routed figure yet.

top-eco-1: hold repair on the routed top, not kept
--------------------------------------------------

A repair stage after detailed routing was tried on top-route-5's routed
database. It extracted the routes, repaired slew with ``scan_en`` freed and
hold with a 10 ps margin, legalized only the new and resized cells, took
the wires off every net on a changed cell, and ran the global and detailed
router incrementally. The repair itself worked quickly::

    [INFO FLW-0010] 5_3_eco_routed slow: setup WNS 6.8 ps, TNS 0.0 ps, hold WNS -41.2 ps
    [INFO FLW-0010] 5_3_eco_routed fast: setup WNS 172.1 ps, TNS 0.0 ps, hold WNS -43.8 ps
    [INFO RSZ-0038] Inserted 83 buffers in 97 nets.
    [INFO RSZ-0046] Found 1175 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2815 hold buffers.

It reached +10.0 ps of hold in the flow's view after 1,620 rounds in about
ten minutes. Legalizing the 2,899 new cells around the locked ones moved
them 2.3 um on average and up to 97.4 um, and the incremental global route
took 20 minutes on one thread. The detailed router then took a guide for
every net (498,528 guides, as many as a first route) and routed every net
again over the wires that were still there. Its first pass had counted
3,140,768 markers at 80% when the run was stopped. The stage was dropped,
and hold is repaired at global routing instead (top-route-7).

top-route-7: hold repaired at global routing
--------------------------------------------

This run has the tree stage of top-route-6 (``scan_en`` freed for the
repair after cloning, 402 buffers on 317 nets) and repairs hold in the
global-route stage. Repair on live global-route parasitics reroutes every
net it touches, which is why that stage had repaired setup only. The
stage now writes its estimates as SPEF and reads them back, so the clock
keeps the latency of its routes while the new buffers' nets take placement
estimates, and routes the buffers once, incrementally. With the
global-route mode left on, the first try of this change had not finished
one round in ten minutes and was stopped. With placement estimates for new
nets the repair took about ten minutes::

    [INFO RSZ-0046] Found 1199 endpoints with hold violations.
        final |       0 |    1810 |            0 |    +0.1% |  10.001 |   0.000 | u_particle_intake.entry_data[277]_reg/D
    [INFO FLW-0010] 5_1_global_route slow: setup WNS 5.7 ps, TNS 0.0 ps, hold WNS -13.4 ps
    [INFO FLW-0010] 5_1_global_route fast: setup WNS 168.7 ps, TNS 0.0 ps, hold WNS -12.2 ps

Global routing ended its ten rounds at 993 units of overflow, 646 of them
on M6, as in top-route-6. After legalization and the incremental route the
stage reads -13.4 ps of hold at SS against -66.4 ps in top-route-6, at the
ray and particle ports, where the registers' clock arrives up to 148 ps
after the ports' reference (657 against 509 ps at SS). A wider margin or a
second round after routing is the next step.

Detailed routing ran its four passes as before::

    pass                 0       1       2       3
    violations      24,127   8,016   8,309   2,953

The final stage read +3.5 ps of setup and -24.7 ps of hold at SS on
extracted parasitics (26,533 cells, 1,822 more than top-route-5). In
sign-off the top misses hold by 14.3 ps at SS and 13.5 ps at FF, at 122
endpoints against 722, and setup by 9.1 ps at one port path
(runs/signoff_first_pass.rst). Slew misses stay at 422 pins, so the repair
after the cloning did not reach the copies' test enables, and why is not
yet known.

top-probe-1: hold and setup margins and the tree's cluster diameter
--------------------------------------------------------------------

Three trials on top-route-7's databases, each a script outside the flow on
four threads, looked for the next top run's settings. None is in the flow.

The global-route stage was repeated on the tree database with the worst
slacks read after each step. The hold repair reaches +10.1 ps at SS and
+10.0 ps at FF on the parasitics that it reads back (route estimates for
the old nets, placement estimates for its own), and legalization leaves
that view as it is. After the incremental route, on global-route
parasitics, the stage reads -13.4 ps and -12.2 ps, so routing the new
buffers' nets and the moved cells takes about 23 ps, about what sign-off
then finds (-14.3 ps and -13.5 ps).

With a hold margin of 35 ps instead of 10 and a setup margin of 20 ps, the
setup repair still ended at +5.7 ps, the same as without a margin, since
the worst path (``ray_valid`` into the ray gate's enable) gained nothing
from repair. The hold repair then stopped the stage::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5295 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

against 1,810 hold buffers at 10 ps. The port registers' clock arrives up
to 148 ps after the ports' reference on the global-route estimates, so a
larger margin costs buffers on every port bit. Bringing those registers'
clock to the reference, rather than a margin, is the next step for hold.

The tree stage was rerun from the placed database with the sink
clusters' diameter bounded at 40 um (``-sink_clustering_max_diameter``).
Leaves whose registers spread over more than 60 um (width plus height) rose
from 10 to 15, now with clusters of 30 registers over up to 158 um, and the
worst clock pin slew at SS with placement estimates went from 151.4 ps to
153.5 ps (``load_valid[1]_reg/CLK``). The bound changes how the builder
clusters rather than splitting the wide leaves. The three ``load_valid``
registers of the 140 um leaf (x 70 to 210 um) each lie beside their own
lane.

A last trial split such leaves after the tree. Where a leaf's registers
spread over more than 60 um, they were grouped along x at gaps of more than
25 um, the group nearest the leaf buffer stayed on it, and each other group
got a BUFx8 of its own at its centre, driven from the leaf buffer's input,
so that it sits at the same level of the tree. Leaves with lane clock pins
or clock gates were left alone. On top-route-7's tree database, with
placement estimates at SS::

    tree                  wide register leaves   worst register clock slew   setup     hold SS / FF
    top-route-7                    4                 86.2 ps, load_valid[9]    +8.4 ps   +0.1 / +9.6 ps
    five leaves split              0                 36.7 ps                   +8.4 ps   +0.1 / +5.8 ps

Five buffers on four leaves took the worst register clock slew from 86.2 ps to 36.7 ps at
SS. The split is not yet in the tree stage, so it has no routed or
sign-off figure, and the top's clock slew item stays open.

top-cts-2: one clock branch for each stream
-------------------------------------------

The tree stage now gives the port registers of each stream a branch of
their own. Port registers are found by tracing the netlist from the stream
ports through logic to the first flip-flop or clock gate, inputs forward
and outputs backward, and a register that two streams reach stays with the
first. Each stream's registers, or the clock gates that clock them, move
onto a BUFx12f at their centre before the tree is built. The runs were made
on top-clean-1's placed database (old pin layout) on the working tree after
commit 7518c54, four threads.

Two arrangements were tried first and dropped. With the branch buffers on
the clock net while the tree was built, the builder took them for clock
gates with deeper trees than the spine's and delayed the whole spine to
match (127 delay buffers against 58, the spine's registers at 567 ps
against 449 ps). Hung on the clock port's net after the tree, the three
long branches delayed everything on that net, the lanes' pins by 112 ps,
and the spine was then delayed to meet the lanes at 585 ps. Hold repair
stopped on its buffer limit::

    [INFO RSZ-0046] Found 2941 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4864 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

In the flow each branch buffer drives a clock of its own while the trees
are built, so that the builder balances it apart, and then hangs behind the
spine's root. Delay buffers ahead of it bring the stream's registers to
20 ps (``PORT_CLOCK_LEAD``) before the other core registers at the slow
corner, one buffer each here. The leaf split of top-probe-1 runs after the
tree, and moves only registers, leaving the builder's dummy loads, clock
gates and lane pins on the leaf: seven leaves got ten buffers. The trunk,
the clock nets that carry the clock to 200 registers or more (a lane
counting as 1,000), gets double spacing: 43 nets, among them every net of
the lanes' tree.

.. table:: Tree stage on top-clean-1's placement, placement estimates

   ============================================ ================= =================
   figure                                       top-clean-1       top-cts-2
   ============================================ ================= =================
   ray port registers from the core mean, SS    -18.3 to +80.4 ps -33.4 to -0.6 ps
   particle port registers, SS                  -24.2 to +66.1 ps -18.9 to -1.4 ps
   hit port registers, SS                       +4.4 to +42.6 ps  -23.9 to -3.8 ps
   port registers from the core mean, FF                          -16.0 to +8.5 ps
   core mean arrival, SS                        467.9 ps          473.9 ps
   register leaves wider than 60 um             5                 0
   worst register clock pin slew at TT          49.2 ps           26.4 ps
   setup, SS                                    +3.1 ps           +6.0 ps
   hold, SS / FF                                +10.3 / +10.0 ps  +16.3 / +10.0 ps
   hold buffers                                 2,751             2,044
   cells                                        25,290            24,608
   ============================================ ================= =================

The worst setup path is still ``ray_valid`` into the ray gate's enable. The
port register figures of top-clean-1 are from its tree database with the
same tracing, and the TT slews from a session with the kit's TT Liberty.
The sign-off figures after routing (port skew 62.0 ps and two clock pins
over 60 ps at TT on top-clean-1) need a routed run on the new spine.

top-probe-2: global route of top-cts-2's tree
---------------------------------------------

The global-route stage now keeps the trunk's spacing rule and stops when
overflow is left. On top-clean-1's tree (no trunk rule) it failed after its
ten rounds, as it should on that placement::

    Total          9630363       1937692           20.12%            14 /  3 / 1043
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

On an earlier tree of top-cts-2 with the rule on all 329 clock nets above
the leaves, the router took the rule off one net after each further round
of ten iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: lane_clkbuf_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_particle_intake.u_part_gate.u_icg_clone2_gclk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: spine_root_clk

So the rule is held to the 43 trunk nets, and where overflow is left the
stage still spends up to 43 such rounds before it stops. Whether the new
spine can afford the rule is not shown on this placement, which overflows
without it.

Hold margins were then tried with a copy of the stage that routes on with
its overflow and takes the rule off every net. At 30 ps the hold repair ran
out of buffers again (6,637 endpoints, 5,302 buffers, RSZ-0060), led by the
scan input of ``context_tag[0]_reg``. At 15 ps it read, after the
incremental route of the new buffers' nets::

    [INFO RSZ-0046] Found 2358 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1649 hold buffers.
    [INFO FLW-0010] 5_1_global_route slow: setup WNS 17.3 ps, TNS 0.0 ps, hold WNS 24.8 ps
    [INFO FLW-0010] 5_1_global_route fast: setup WNS 213.8 ps, TNS 0.0 ps, hold WNS 0.6 ps

against -0.3 ps of setup and -12.9 and -17.7 ps of hold in top-clean-1's
stage. The overflow was 1,015 units after ten rounds. The worst hold path
at FF is ``scan_in[48]`` into a lane, and no stream port is among the worst.
The stage repairs hold with 15 ps (``ROUTE_HOLD_MARGIN``).

top-grid-1: supply straps at the clock root and the intakes
-----------------------------------------------------------

The spine's M5 straps keep their 21.6 um pitch, and over the middle 176 um
of the die (x 166 to 342 um, the intakes above the south pin span) a strap
pair now stands every 10.8 um, and every 5.4 um over the middle 44 um at
the clock root. Two of the new pairs fall in channels between lanes and run
the channel's height. The committed feed points are unchanged, since the
lane's points come from the M8 stacks over the lanes and the top's from
M9: ``make feed-points`` on the new grid (frozen floorplan) found no
difference.

The drop was estimated with OpenROAD's own analysis on top-clean-1's tree
database, its grid taken off and built again, with bumps 50 um apart and
the tool's default activity at TT. It read 4.74% at the centre where
sign-off read 2.12%, so only the change counts. Worst drop by 50 um tile along
the spine, in % of 0.7 V:

.. table:: Static drop along the spine, OpenROAD analysis on top-clean-1's tree

   ============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   x (um)            0   50  100  150  200  250  300  350  400  450  500
   ============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
   VDD, old grid  0.89 2.23 2.18 2.47 4.74 4.74 4.06 4.07 3.62 3.59 1.09
   VDD, new grid  0.89 2.23 2.14 1.39 1.38 1.08 2.06 4.02 3.61 3.59 1.09
   VSS, old grid  0.82 1.64 1.83 1.69 3.92 3.91 2.85 2.58 2.85 3.12 0.83
   VSS, new grid  0.82 1.64 1.82 1.13 0.95 1.09 1.60 2.56 2.85 3.12 0.83
   ============== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The straps took the middle tiles to about a third. East of x 350 um this
analysis reads high where sign-off read 0.8 to 1.3% on top-clean-1, and
there the grid is as before. The routing cost of the straps is not measured
on this placement.

top-eco-2: the repair stage after detailed routing
--------------------------------------------------

The new stage (5_3_eco) repairs slew, capacitance, setup and hold on the
routed top's extracted parasitics, legalizes only the new cells, routes
their nets again and fails on negative slack or on any rule marker that
the router's own check finds over the die. A failing database is kept as
5_3_eco_failed.odb, so that make does not take it for the stage's result.
It was tried on a copy of top-clean-1's routed database, four threads, on
a machine shared with other runs.

top-eco-1 routed every net again because a routed database keeps the
global router's guides for every net (475,056 guides on 29,638 nets in
top-clean-1's), and the detailed router routes every net that has guides.
The incremental global route itself is quick on such a database, since it
reads those guides back (a test buffer took 4 s to start and 0 s to route).
With the guides cleared on all but the changed nets, the detailed router
still checked every net in every region, and its first pass for two
changed nets took 23 minutes and found the 3,565 markers already there.
Nets made special are neither checked nor seen by the router. The same
pass then took 6 s, but the changed net shorted against its neighbours
(13 markers in a 40 um box). Special wires copied from the nets' wires were seen, but
checked as well, and that pass took 28 minutes again. So the stage keeps
regular only the nets whose guides come within 2 um of a changed net's
(``ECO_ROUTE_MARGIN``), holds all others as special nets whose wires are
copied and put back after the route, and checks the whole die afterwards
(158 s). Three tool traps were met on the way::

    free(): invalid pointer  in odb::dbITerm::setAccessPoint, from the router's write-back with held nets
    Assertion '__n < this->size()' failed  in drt::io::GuideProcessor::coverPins, with -no_pin_access
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The first is avoided by clearing the pins' stored access points before the
route. Extraction runs in a session of its own, since it takes the
router's patches out of the database it runs on.

On top-clean-1 the repair added 1,847 cells, whose 3,571 nets come within
2 um of 27,621 of the 29,600 routed nets, so the route was as long as a
first pass. The runs used one pass after the first (``ROUTE_PASSES=1``
on the command line, 3 in the flow) to bound the time.

.. table:: Repair after detailed routing on top-clean-1's routed database

   ============================ ============ ============ ============
   figure                       before       repair as in repair on
                                             the flow     placement
                                                          estimates
   ============================ ============ ============ ============
   setup, SS                    +11.6 ps     -127.7 ps    +11.6 ps
   hold, SS (endpoints)         -45.3 (25)   +10.2 (0)    -39.3 (17)
   hold, FF (endpoints)         -26.9 (436)  -9.2 (3)     -41.6 (35)
   cells added                               1,847        1,187
   rule markers over the die    4,223        6,066        5,352
   stage time                                57 min       57 min
   detailed route                            47 min       47 min
   ============================ ============ ============ ============

The repair sees no wire on the nets it makes (EST-0027). Hold then comes
out well repaired, but a path through a slew buffer that the repair put on
a 133 um net at the spine's centre lost 139 ps of setup once routed
(``u_hit_collect.select[1]_reg`` into ``beat_data[22]_reg``). A second
repair of slew and setup on placement estimates, tried after the first,
found nothing to do, so the delay came with the routed wire, which no
estimate showed.
With placement estimates from the start, the hold repair counted wire on
each new net and fell short at the stream ports by about 40 ps. The flow
keeps the repair without estimates, and its own check stops it on such a
setup miss. Rule markers rose at the congested centre, where top-clean-1
overflows, and the stage failed in every run, as it must on that database.
On the revised spine, with the port registers' clock early rather than
late, the stage is expected to find far fewer hold endpoints, which has not
been run.

top-gr-1 to -7: the flow's global route on the revised spine
------------------------------------------------------------

The main build ran the flow's own stages on lane-route-10's views from the
placement of top-spine-11 (commit f7cd511 and on). Placement and the tree
gave the same figures as top-spine-11 with eight threads as with four
(30,670 cells, setup +1.0 ps at SS, hold +16.8 ps at SS and +9.3 ps at FF).

In top-gr-1 the tree stage gave the trunk's double spacing to the 71
clock nets to 200 registers or more. The global route left overflow after
its ten rounds and then took the rule off one net and routed ten rounds
more, one net at a time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_46_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_part_port_clkbuf_clk

At about two minutes a net, that could have taken over two hours, so the
run was stopped after 9 minutes. The rule now goes to the nets to 4,000
registers or more, a lane counting as 1,000: the clock port's net, the
spine tree's root and the lanes' tree down to each group of four lanes, 11
nets in all. In top-gr-2 the global route then ended its first ten
rounds with no overflow (3 min 40 s)::

    Total          9593345       1713321           17.86%             0 /  0 /  0

Its repair on the routed estimates then found 385 slew misses (679
buffers), 14 setup endpoints and 5,735 hold endpoints under the 15 ps
margin, for which it put in 6,302 hold buffers. The incremental route of
their nets was still in the router's maze stage after 40 minutes and was
stopped.

In top-gr-3 the margin was 5 ps. The repair then found 2,922 hold
endpoints and put in 2,687 buffers, and after legalizing them (up to 82 um
of displacement) the incremental route took the rule off the lanes' clock
net ``net16531`` and stopped with 6 overflow units left, at x 320 to 340 um
over the inner east columns::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net16531
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage failed there, as it must. In top-gr-4 the margin was 0 ps,
so the stage repaired only hold that missed on its estimates: 2,068
endpoints and 1,813 buffers. The incremental route again took the rule off
``net16531`` and stopped with 6 overflow units at x 304 to 340 um, so the
count did not follow the number of new buffers. The stage now routes the
whole top again after the hold repair, and that route too must end without
overflow (top-gr-5). The ECO stage after detailed routing repairs hold
again on extracted parasitics.

In top-gr-5 the first route again ended with no overflow, the repair
put in the same 1,813 hold buffers and 679 slew buffers, and the route of
the whole top after it left 46 overflow units after ten rounds, so the
stage failed on its check::

    Total          9593344       1742486           18.16%             4 /  0 / 46
    Error: global_route.tcl, 62 GRT-0116

Each route of the stage now takes up to twenty rounds (top-gr-6).

top-gr-6 is the first revised top through the flow's global-route
stage. Both routes end with no overflow, the second after the repair put
in 1,807 hold buffers for 2,061 endpoints::

    Total          9593344       1730273           18.04%             0 /  0 /  0
    [INFO FLW-0011] 5_1_global_route: 33166 cells, 7432 flip-flops, 18984 buffers, 0.8% SLVT, 93399.3 um2, utilization 73.5%
    [INFO FLW-0010] 5_1_global_route slow: setup WNS -41.1 ps, TNS -70.1 ps, hold WNS -51.2 ps
    [INFO FLW-0010] 5_1_global_route fast: setup WNS 235.1 ps, TNS 0.0 ps, hold WNS -41.6 ps

Timing on the route's estimates is not yet near its target. The worst
hold paths run from the particle ports into
``u_particle_intake.part_register``, whose clock arrives at 516.2 ps
against the 412.6 ps of the port budgets' reference register. The stage
read its constraints before any routed estimate, so the reference was
chosen on placement estimates. With the constraints read again over the
route's estimates, in a session of its own on the stage's database, the
reference is ``u_hit_collect.gen_side[1].gen_group[1].chain_data[54]_reg``
at 463.9 ps and the same path meets hold by 0.2 ps::

    463.9   input external delay (reference clock arrival)
    528.0   data arrival time
    527.8   data required time
      0.2   slack (MET)

The stage now reads its constraints again before the hold repair and
before its reports (top-gr-7, below). On top-gr-6 the worst setup path ran from
``ray_load_data[269]_reg``, whose SDFHx1 takes 213.5 ps into the ray
word's wide fan-out and a chain of small buffers behind it, into
``ray_ready_reg`` (-41.1 ps).

In top-gr-7 the repair counted from the later reference and found 1,512
hold endpoints, for which it put in 1,203 buffers, and both routes again
ended with no overflow::

    Total          9593344       1723644           17.97%             0 /  0 /  0
    [INFO FLW-0010] 5_1_global_route slow: setup WNS -86.9 ps, TNS -90.6 ps, hold WNS 1.4 ps
    [INFO FLW-0010] 5_1_global_route fast: setup WNS 194.6 ps, TNS 0.0 ps, hold WNS -19.8 ps

Hold now meets at SS. At FF it misses by 19.8 ps at the lanes' load pins
(``stage_data[293]_reg`` into ``gen_lane[7]``) and at ``scan_in[15]``
into ``gen_lane[3]``. The worst setup path is now the particle port's
``part_valid`` into ``part_ready_reg`` (-86.9 ps), an input budget that
the later reference shortens by the same 51 ps, with four endpoints of
``ray_valid`` into ``context_free`` near -1 ps. Detailed routing has not
been started: the port paths into the ready registers and the FF hold at
the lanes' load pins are the next causes to fix, before a detailed route
of about an hour.

.. table:: Global-route stage runs on top-spine-11's tree

   ======== =========== ============ ============ =====================================
   run      hold margin hold buffers overflow     result
   ======== =========== ============ ============ =====================================
   top-gr-1 15 ps       not reached  not reached  stopped in the rule-removal loop
   top-gr-2 15 ps       6,302        0, then open stopped after 40 minutes
   top-gr-3 5 ps        2,687        0, then 6    GRT-0232
   top-gr-4 0 ps        1,813        0, then 6    GRT-0232
   top-gr-5 0 ps        1,813        0, then 46   GRT-0116 after ten rounds
   top-gr-6 0 ps        1,807        0, then 0    passed, setup -41.1 ps, hold -51.2 ps
   top-gr-7 0 ps        1,203        0, then 0    passed, setup -86.9 ps, hold -19.8 ps
   top-gr-8 0 ps        1,300        0, then 0    passed, setup -19.9 ps, hold -21.0 ps
   ======== =========== ============ ============ =====================================

top-gr-8: the ready registers in the middle
-------------------------------------------

Both of top-gr-7's port problems came from where the ready registers
stood. Placed above their pins, ``part_ready_reg`` sat 100 um west of
the particle count that computes it, so ``part_valid`` crossed the spine
to the count and came back, and the path missed setup by 86.9 ps.
``ray_ready_reg`` stood at x = 35 um above its pin, on no gated branch,
so the tree hung it on a leaf of the ray branch's ungated registers at
x = 276 um through 240 um of wire and two repair buffers. In a session of
its own on top-gr-7's database with the first route's SPEF it came 75.9 ps
after the core mean at SS, beyond sign-off's 62.5 ps for port registers::

    ray histogram: -50 6 -40 295 -30 7 -10 3 20 1 70 1
      late 75.90087512800329 ray_ready_reg

Both ready registers now stand in the middle block with the counts and
free flags (flow/top/slices.tcl), since they are computed there and read
back there, and each drives its pin through the output budget, which has
no logic in it. The hold buffers also loaded the nets they split, and one
left an AND2x2 at 388 ps of slew on ``part_valid``'s path, so the stage
repairs slew, capacitance and setup once more after its hold repair,
before the second route (flow/top/global_route.tcl).

top-gr-8 rebuilt the top from global placement with both changes (commit
6d3682c). The cuts stayed within the budget (390, 857 and 601 nets at the
west end, the centre and the east end of the span), the tree put the ray
port registers within -17.3 to -2.5 ps of the core mean at SS (top-gr-7:
-32.2 to +94.3), and both routes ended with no overflow::

    Total          9593368       1719514           17.92%             0 /  0 /  0
    [INFO FLW-0010] 5_1_global_route slow: setup WNS -19.9 ps, TNS -19.9 ps, hold WNS 2.2 ps
    [INFO FLW-0010] 5_1_global_route fast: setup WNS 244.4 ps, TNS 0.0 ps, hold WNS -21.0 ps

One endpoint misses setup: the particle count's carry chain from
``u_particle_intake.part_full_reg``, whose output took four hold buffers,
into ``particle_count[31]_reg`` (-19.9 ps). Hold misses by 21.0 ps at FF
from ``u_load_bus.centre_data[302]_reg`` into the first stage register of
the east side's load word, whose gated clock arrives 76 ps later. Both are
left to the ECO stage after detailed routing.

top-dr-1 and -2: the first detailed routes of the revised spine
---------------------------------------------------------------

The flow's detailed-route stage (ten passes, flow/top/detail_route.tcl)
ran on top-gr-7's database in a build folder of its own, at seven threads
(top-dr-1), and then on top-gr-8's in the flow's build at eight
(top-dr-2, commit 6d3682c). Both converged, where top-clean-1's route of
the frozen spine had left 3,572 markers after four passes. Markers after
each pass:

.. table:: Router markers by pass

   ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   run      0      1     2     3     4     5     6     7     8     9     10
   ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   top-dr-1 20,054 6,088 5,632 761   413   314   278   222   200   186   149
   top-dr-2 20,675 6,603 5,717 960   462   301   231   158   152   105   31
   ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

top-dr-2 took 64 minutes, 17.3 GB at its peak. Its 31 markers lie in two
spots of about 5 um at x = 180 to 190 um and 310 to 325 um, y = 110 to
115 um, in the particle stacks. In top-dr-1's database the same spots hold
90.3 and 82.2 um2 of cells in 96 um2 (69 entry registers, 23 load-word
registers, 200 to 240 logic cells, and 74 repair buffers in the first),
and the markers there are shorts and spacing on M2 and M3 between the
stacks' logic and the lanes' record nets (``lane_rec_data``)::

    violation type: Short
        srcs: net:lane_rec_data\[1367\] net:lane_rec_data\[471\]
        bbox = (184.5850, 114.0120) - (184.5950, 114.0300) on Layer M2

The router's own checker, run over the whole die on top-dr-1's database,
reported 847 markers, 731 of them within 0.05 um of the edge of one of its
tiles of seven gcells (3.99 um), which sign-off's notes name as false
markers. Moving the checked box or the database's gcell grid did not move
the tiles. The ECO stage now counts markers without those at tile edges,
lists them in a report of their own, and routes the nets of the counted
markers again with the nets that its repair changed.

top-eco-3: the repair stage on top-dr-2
---------------------------------------

The flow's ECO stage (flow/top/eco.tcl, 8 threads) ran on top-dr-2's
routed database. On its extraction the top missed setup by 106.8 ps at SS,
far beyond the global-route stage's -19.9 ps, on the particle port's
ready path: ``part_register[411]_reg`` drives the particle word's decode
through a tree of BUFx2 and INVx1 cells whose routed nets carry 12.8 to
45.7 fF, with slews of 218 to 301 ps, into ``part_ready_reg``. Hold missed
by 26.2 ps at FF at 383 endpoints. The checker found 27 markers away from
its tiles' edges (606 more at them), and the stage routed their 18 nets
again with the nets that its repair changed.

On the repair's own estimates, setup met with +9.9 ps and hold with
+5.0 ps. Routed again and extracted, the figures were these:

.. table:: top-eco-3, before and after the repair (5_3_eco.rpt)

   ============================ ========== ==========
   figure                       before     after
   ============================ ========== ==========
   setup WNS at SS              -106.8 ps  -55.0 ps
   setup endpoints failing, SS  33         3
   hold WNS at SS               -5.6 ps    -7.9 ps
   hold WNS at FF               -26.2 ps   -17.3 ps
   hold endpoints failing, FF   383        11
   rule markers                 27         422
   ============================ ========== ==========

The repair added 772 cells and resized 31. Their 1,520 nets came within
2 um of 33,048 other nets, so the route checked nearly the whole die, and
its three passes left 8,926, 1,067 and 775 markers. 422 remain after the
stage's check, 235 of them shorts on M2, at x = 175 to 350 um and
y = 110 to 130 um, the particle stacks again. The stage took 46.6 minutes
and failed on its own figures, keeping its database as 5_3_eco_failed.odb,
so make signoff would have had no top to judge. Slack and routing are
sign-off's checks, so the stage now reports what it leaves and keeps its
database as the result. The
worst setup path after the repair is the same ready path (-55.0 ps), and
its capture clock at ``part_ready_reg`` comes 74 ps before the launch
clock at ``part_register[418]_reg``, both on the particle port's branch,
since the ready register stands on an ungated leaf and the particle
register behind a clock gate.

The stage's retry on DRT-1231 (a pin without an access point, routed
again on its earlier guides) was not exercised: the route met no such pin.

Cause of the remaining markers. In top-dr-2's database the particle
stacks' rows (x = 176 to 350 um, y = 108 to 120 um) hold their registers,
logic and 2,329 hold buffers at 80 to 93% of the area, while the rows
above them hold 20 to 30%::

    y 108-112 um: registers 43%, hold buffers 14% (1,303), other cells 36%
    y 112-116 um: registers 38%, hold buffers  5% (494),   other cells 41%
    y 116-120 um: registers 38%, hold buffers  6% (532),   other cells 36%
    y 120-124 um: registers  7%,                           other cells 11%

Most of those hold buffers sit on the load word's paths from
``u_load_bus.centre_data`` into the first stage registers, whose gated
clock comes about 76 ps later (top-gr-8's worst hold path). Spreading the
stack's layers eight rows apart instead of four moved the control block
up until it ran into the hit stack (the floorplan's own check stopped
global placement), so the change was not kept. The next steps are the
skew between the load word's gated branches, which sets the hold buffers'
count, and room for the stack's logic that the control block can still
stand above.
