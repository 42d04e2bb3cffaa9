Hanksite-PSI runs
=================

Each row is one flow run that decided something. Timing is at SS (0.63 V,
100 C) in functional mode with 5% derates and 30 ps setup uncertainty, with
ideal clocks and placement parasitics unless the stage says otherwise. Hold
is the worst of SS and FF. Routing figures are empty where the run stopped
before global routing. Commits are the repository's at the time of the run.

.. table:: Runs

   ============= ======== ============== ======== ========= ========= ======== ===== ========== ====== =======
   run           level    stage reached  WNS (ps) TNS (ps)  hold (ps) overflow DRC   area (um2) cells  commit
   ============= ======== ============== ======== ========= ========= ======== ===== ========== ====== =======
   lane-place-1  psi_lane detailed place -63.6    -296.8    0.0                      2,985.2    18,740 8e57900
   lane-place-2  psi_lane detailed place -21.3    -63.2     -0.4                     2,937.1    18,746 acec2e6
   top-place-1   psi_top  detailed place -122.3   -827.9    +14.8                    87,534.5   17,792 2f1fead
   top-place-2   psi_top  detailed place +80.4    0.0       +15.0                    87,385.6   16,748 4ce6df2
   top-place-3   psi_top  detailed place +104.0   0.0       +15.3                               19,858 0190690
   lane-place-3  psi_lane detailed place +9.8     0.0                                2,995.2    18,797 26d4171
   top-place-4   psi_top  detailed place +115.1   0.0       +15.0                    90,779.5   17,090 62771da
   lane-route-1  psi_lane detailed route -106.0   -10,513.5 +8.7      0        1,724 3,308.3    21,648 e758674
   lane-route-2  psi_lane GDS            -185.8   -10,550   +4.1      0        3,088 3,265.6    21,075 f797089
   top-cts-1     psi_top  clock tree     +0.5     0.0       +10.0                               24,399 f797089
   top-route-1   psi_top  global route                                9,918                     24,399 f797089
   top-route-2   psi_top  global route                                3,488                            f797089
   lane-route-3  psi_lane global route                                89                               675f759
   lane-route-4  psi_lane global route   -293.4   -81,272.8 -64.7     0              3,339.9    22,066 675f759
   top-route-3   psi_top  global route                                2,357                     24,334 675f759
   top-route-4   psi_top  global route                                1,142                     24,334 675f759
   lane-route-5  psi_lane global route                                89                               5adec1b
   lane-route-6  psi_lane global route                                1,260                            07037c3
   lane-place-4  psi_lane detailed place +18.3    0.0       +14.9                    3,009.2    18,927 07037c3
   top-route-5   psi_top  GDS            +6.8     0.0       -49.4     1,041    2,346 91,693.2   24,711 07037c3
   top-route-6   psi_top  global route   +5.7     0.0       -66.4     993                              07037c3
   top-eco-1     psi_top  repair stopped +6.8     0.0       -43.8                                      e78531f
   lane-route-7  psi_lane GDS            -185.8   -10,550   +4.1      0        3,088 3,265.6    21,075 d607966
   top-route-7   psi_top  GDS            -9.1     -9.1      -14.3     993      2,953 91,829.5   26,533 e712c25
   lane-probe-1  psi_lane global route   -64.6    -1,600                                               eb81ba9
   lane-route-8  psi_lane global route   -99.6                                                         eb81ba9
   top-probe-1   psi_top  clock tree     +8.4               +0.1                                       eb81ba9
   lane-probe-2  psi_lane detailed route -1.4     -2.5      +10.0     0        0                19,899 51b9daf
   lane-clean-1  psi_lane GDS            -6.4     -18.4     +8.8      0        0     3,175.1    19,899 c143cc2
   top-clean-1   psi_top  GDS            +7.4     0.0       -41.5     1,043    3,572 91,885.1   27,036 c143cc2
   lane-route-9  psi_lane GDS            -3.3     -4.8      +8.8      0        0     3,180.8    19,999 c143cc2
   lane-eco-1    psi_lane GDS            +6.8     0.0       +8.4      0        0     3,180.8    19,999 37bcb64
   lane-route-10 psi_lane GDS            +12.6    0.0       +7.0      0        0     3,178.0    19,963 f6435e2
   top-spine-1   psi_top  detailed place +10.2    0.0       +2.4                                23,620 11778c6
   top-spine-2   psi_top  global route   +13.7    0.0       +8.9      24,544                           d02fb44
   top-spine-3   psi_top  global route   -27.8    -27.8     +9.2      32,048                    30,501 fdf4ac9
   top-spine-4   psi_top  global route   -40.0    -40.0     +7.5      4,130                     30,656 fdf4ac9
   top-spine-5   psi_top  clock tree     +5.3     0.0                                           24,594 2bf74ed
   top-spine-6   psi_top  global route   +0.9     0.0       +9.6      917                       29,768 2bf74ed
   top-spine-7   psi_top  global route   -3.5     -4.0      +9.6      1,429                     30,935 e5f81ab
   top-spine-8   psi_top  global route   +4.1     0.0       +9.5      191                       31,022 e5f81ab
   top-spine-9   psi_top  global route   +1.6     0.0       +8.8      1,369                     29,023 e5f81ab
   top-spine-10  psi_top  global route   -0.4     -0.4      +10.0     74                        30,427 e5f81ab
   top-spine-11  psi_top  global route   +1.0     0.0       +9.3      0                         30,670 f7cd511
   top-gr-2      psi_top  global route                                                                 9b1f2b3
   top-gr-6      psi_top  global route   -41.1    -70.1     -51.2     0              93,399.3   33,166 9b57c0e
   top-gr-7      psi_top  global route   -86.9    -90.6     -19.8     0              93,355.2   32,562 acae389
   top-gr-8      psi_top  global route   -19.9    -19.9     -21.0     0              93,329.3   32,209 6d3682c
   top-dr-2      psi_top  detailed route                              0        31                      6d3682c
   top-eco-3     psi_top  ECO stage      -55.0    -63.8     -17.3     0        422   93,399.6   32,981 fb5eab4
   top-probe-3   psi_top  GDS            -55.0    -63.8     -17.5     0        446   93,399.6   32,965 fb5eab4
   top-eco-5     psi_top  ECO stage      -53.9    -73.7     -2.1      0        2     93,399.6   32,981 0d687e7
   top-probe-4   psi_top  GDS            -53.9    -73.7     -1.6      0        0     93,399.6   32,965 0d687e7
   top-gr-10     psi_top  global route   -130.4   -218.4    -33.6     0              93,420.8   33,363 e93aa73
   lane-repro-1  psi_lane GDS            +12.6    0.0       +7.0      0        0     3,178.0    19,963 2c2d297
   top-gr-11     psi_top  global route   +7.7     0.0       -20.7     0              93,355.6   32,560 bd08155
   top-route-8   psi_top  GDS            -14.6    -32.2     -1.0      0        0     93,477.4   33,762 bd08155
   top-gr-12     psi_top  global route   -24.8    -65.1     -33.6     0              93,387.8   33,038 8ce7264
   top-eco-6     psi_top  ECO stage      -4.6     -4.6      +3.3      0        2     93,714.4   37,048 1a360cd
   top-route-9   psi_top  GDS            -4.6     -4.6      +3.4      0        2     93,714.4   37,032 b0bd068
   top-repro-1   psi_top  detailed route                              0        6                       7060693
   top-route-10  psi_top  GDS            +6.1     0.0       +7.9      0        1     93,715.5   37,059 2218250
   top-route-11  psi_top  detailed route                              0        299                     3142790
   top-route-12  psi_top  detailed route                              0        26                      957bbf2
   top-route-13  psi_top  detailed route                              0                                f518ccf
   top-route-14  psi_top  GDS            +2.9     0.0       +7.7      0        0                       f518ccf
   top-route-15  psi_top  GDS            +5.5     0.0       +7.7      0        0     93,721.1   37,115 2bd3e36
   lane-clean-2  psi_lane GDS            +12.6    0.0       +7.0      0        0     3,178.0    19,963 f518ccf
   top-clean-2   psi_top  ECO stage      -4.6     -4.6      +3.3      0        2     93,714.4   37,048 f518ccf
   lane-clean-3  psi_lane GDS            +12.6    0.0       +7.0      0        0     3,178.0    19,963 06d1aa2
   top-clean-3   psi_top  ECO stage      -4.6     -4.6      +3.3      0        2     93,714.4   37,048 06d1aa2
   lane-route-11 psi_lane ECO stage      +7.4     0.0       +6.8      0        174   3,205.9    20,087 2d40829
   lane-route-12 psi_lane ECO stage      +9.7     0.0       +5.8      0        10    3,150.7    20,073 2d40829
   lane-route-13 psi_lane GDS            +8.6     0.0       +5.9      0        0     3,150.7    20,073 2d40829
   top-place-5   psi_top  detailed place +11.0    0.0       -4.7                     92,466.9   24,968 0abdcfd
   lane-route-14 psi_lane GDS            +8.6     0.0       +5.9      0        0     3,150.7    20,073 0abdcfd
   top-route-16  psi_top  GDS            +7.2     0.0       +3.5      0        0     93,620.2   36,620 2ff0419
   ============= ======== ============== ======== ========= ========= ======== ===== ========== ====== =======

The top's cells are its own, and its area includes the lanes' outlines.
top-place-1 and top-place-2 read a lane abstract of the estimated outline
(51.84 x 101.79 um), written only into the build folder; top-place-3 read
views written from the placed lane of lane-place-2 (63.02 x 87.21 um), and
top-place-4 views from lane-place-3 (52.65 x 104.22 um, the outline for two
rows of eight lanes about the 43.2 um spine). The
records are sizing.rst (the lane count), lane_placement.rst,
top_placement.rst, lane_route.rst, top_route.rst and signoff_first_pass.rst.

lane-route-1 was stopped after eight detailed passes. Its WNS is the flow's
own global-route report, which reads the clock nets pessimistically
(lane_route.rst), and its DRC figure is the router's count. lane-route-2's
timing is sign-off's, on extracted parasitics, and its DRC figure is the
router's count, with 227 markers from the kit's deck. top-cts-1 and
top-route-1 ran on lane views from the clock tree of an earlier lane run
with the same outline, top-route-2 on views from lane-route-2's clock tree.
Neither top route reached detailed routing.

lane-route-3 and lane-route-4 fenced the adder's region (an exclusive
region sized at a density of 0.45 and 0.55) and were not taken
(runs/lane_route.rst); their commit is the base they ran on, with the
fence applied in the working tree. top-route-3 and top-route-4 ran on
lane-route-2's views with the M6 and M7 derating and, for top-route-4, the
spine's straps that are now committed (runs/top_route.rst). Both were
stopped in hold repair after global routing.

lane-route-5 and lane-route-6 changed the unit regions' density and were
not taken, and lane-place-4 placed the renamed netlist with lane-route-2's
flow (runs/lane_route.rst). top-route-5 is the top's first routed run, on
lane-route-2's views, with the clock gates cloned by location. Its WNS is
the flow's final report at SS on extracted parasitics, its hold is
sign-off's worst (FF), and its DRC figure is the router's count.
top-route-6 added the scan enable's repair after the cloning, which the
commit after 07037c3 holds, and was stopped in detailed routing
(runs/top_route.rst). lane-route-6 ran with its region densities applied
in the working tree on 07037c3, and they are not committed.


lane-probe-1 repeated the lane's global-route stage step by step on
lane-route-7's tree database, and lane-route-8 mapped the adder to SLVT and
was stopped in repair; the SLVT change stays out of the flow. top-probe-1
tried hold and setup margins, a bound on the tree's clusters and a split
of wide register leaves on top-route-7's databases, with figures on
placement estimates (runs/top_route.rst). lane-probe-2 ran the lane's flow
without unit regions through detailed routing; its WNS, TNS and hold are
the global-route stage's, and its DRC figure is the router's count after
six passes (runs/lane_route.rst). The flow has no regions since commit
b356d7c.

lane-clean-1 and top-clean-1 are ``make signoff`` on commit c143cc2 from an
empty build folder (runs/signoff_first_pass.rst). Their timing, hold and
DRC figures are sign-off's (the top's DRC figure is the router's count,
with 1,239 markers from the deck in the windows it sampled). lane-route-9
is the lane alone with the tie cells split, run on c143cc2 with the change
in the working tree, which the next flow commit holds, and its figures are
sign-off's (runs/lane_route.rst); the top has not been rebuilt on it.

lane-eco-1 ran the new stage between detailed routing and the finish
stage, in the working tree, on a lane built on 37bcb64 whose routed
database equals lane-route-9's (Lane clock tree and routing, lane-eco-1).
Its timing and DRC figures are sign-off's, and its overflow is the global
route's of that build.

lane-route-10 is the lane of the spine's revision with the clock entry
buffer and the ECO stage, to SIGNOFF PASS (runs/lane_route.rst). The
top-spine runs place the revised top on lane-clean-1's views
(runs/top_spine.rst). Their timing is the clock-tree stage's, on placement
parasitics, and their overflow comes from a global route after the tree:
the flow's own for top-spine-2, and for top-spine-3 and -4 a route in a
session of its own with the spacing rules off and three rounds, after the
flow's stage was stopped. top-spine-1 stopped at its cut check.
top-spine-7 to -11 read lane-route-10's views, and their overflow comes
from the same kind of route, in three rounds for top-spine-7 and -9, thirty
for top-spine-8 and ten for top-spine-10 and -11. top-gr-2 and -6 to -8 are
the flow's own global-route stage on top-spine-11's tree (runs/top_route.rst):
top-gr-2 was stopped in its incremental route, and top-gr-6's to -8's timing
is the stage's own, on global-route estimates after its repair. top-dr-2 is
the flow's detailed route of top-gr-8 (its DRC column is the router's
markers after ten passes), top-eco-3 the ECO stage on it (timing on its own
extraction, markers from the router's checker without those at its tile
edges), and top-probe-3 top-eco-3's database finished and signed off in a
folder of its own (timing, router markers and cells from sign-off, hold the
worst of SS and FF). top-eco-5 is the ECO stage that routes the whole top
again, on top-dr-2's database in a folder of its own, with figures as for
top-eco-3, and top-probe-4 top-eco-5's database finished and signed off as
top-probe-3 was (its DRC column is the router's markers; the deck found
661 M6.W.2 markers of the supply grid). top-gr-10 ran the flow's stages
from global placement to global route on commit e93aa73 with the tag bits
moved into the control block and the chain-end rule in the working tree,
and was stopped there. lane-repro-1 is make lane from an empty build
folder, whose database and views equal lane-route-10's
(runs/lane_route.rst). top-gr-11 is the global-route stage of
top-route-8, the flow's own top from the supply grid to GDS in the build
folder, signed off there (timing, router markers and cells from sign-off;
the deck found no marker beyond a stock block's). top-gr-12 and top-eco-6
are the global-route and ECO stages of top-route-9, the flow's top from
synthesis on the lane views with derates (figures from each stage's own
report, the ECO stage's on its own extraction), and top-route-9 the top
finished from the ECO stage's database after the fix stage's route failed,
signed off in the build folder (timing, shorts and cells from sign-off).

top-route-13 to -15 ran the fix stage again in top-route-12's clone, on
top-route-10's ECO database. top-route-13 is commit f518ccf's fix stage
with every stored access point cleared, stopped by DRT-1231 in its first
pass; top-route-14 is the same stage routing every net to an SE pin again
from no wire (the first half of commit 2bd3e36), with timing and markers
from the stage's own report on its extraction; top-route-15 is commit
2bd3e36's stage, finished and signed off in the clone (timing from
sign-off, cells from the final stage's report). lane-clean-2 is the lane
of ``make signoff`` from an empty build folder on a clean clone of commit
f518ccf, with figures from that run's sign-off; its database equals
lane-route-10's byte for byte (runs/top_route.rst, top-clean-2).
top-clean-2 is the same run's top, stopped at the end of its ECO stage;
that stage's database equalled top-eco-6's byte for byte, and the row
repeats top-eco-6's figures.

lane-clean-3 and top-clean-3 are ``make lane`` and ``make top`` from an
empty build folder on a clean clone of commit 06d1aa2, the top stopped in
its fix stage; figures from each stage's own report (the top's ECO stage's
on its own extraction). lane-route-11 to -13 ran the scan-enable tree on
commit 2d40829 with the flow change of commit 0abdcfd not yet committed, in
the forms that runs/scan_enable.rst gives: lane-route-11 with BUFx16f
throughout, lane-route-12 with BUFx4f and BUFx12f, and lane-route-13 with
a detailed route of up to 20 passes; the ECO stage's figures are on its
own extraction. top-place-5 is commit 0abdcfd's placement stage of the top
on top-clean-3's global placement, in a scratch folder at four threads.
top-route-16 is ``make top`` on lane-route-14: synthesis to the clock tree
on commit 0abdcfd, then from the global route on, in the same build folder,
on commit 2ff0419, whose flow files are 0abdcfd's (runs/scan_enable.rst);
its timing and routing figures are from sign-off, cells and area from the
final stage's report.

