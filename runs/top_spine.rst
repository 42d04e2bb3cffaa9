Top spine revision
==================

The first routed top, top-clean-1, left 1,043 units of global-route
overflow at the spine's centre, where about 2,000 nets crossed. The spine
was revised in the RTL (load word carried outward through a stage register
for every two lane columns, hits on a registered OR chain, three record
buffers) and in the floorplan (the 854 stream pins in one span centred on
the south edge, the wide datapath placed bit-sliced above it, each lane's
chains on north pins above its column). These runs place the revised top on
lane-clean-1's views (top-spine-1 to -6) and lane-route-10's (top-spine-7
to -11), and judge it at placement and global routing. None of them has
been detailed-routed.

top-spine-1: first placement of the revised top
-----------------------------------------------

Commit 11778c6 with the placement scripts in the working tree, the south
pins three M7 tracks apart (163.8 um). Placement met timing, but the
stage's cut check failed at the centre::

    [INFO FLW-0060] cut at the west end of the pin span, x 171.824 um: 630 nets, track budget 1100
    [INFO FLW-0060] cut at the centre of the die, x 253.800 um: 1124 nets, track budget 1100
    [INFO FLW-0060] cut at the east end of the pin span, x 335.792 um: 1012 nets, track budget 1100

The three cuts missed the real crowding. A count every 4 um rose from 1,117
nets at x 200 to 2,222 at x 224 and fell to 1,261 at x 248. At x 224, where
the ray pins end and the particle pins begin, the tag table and control
block contributed 629 nets (484 of them local), the load word on its way to
the west stage 546, the column 2 and 3 lanes' beats into their OR gates
384, the ray bits crossing to their load bits 304, and the particle queue's
outputs, drawn west by the load multiplexer, 196.

top-spine-2: control block and load multiplexer moved
-----------------------------------------------------

The control block (tag table, credits, allocation, hit control) was moved
to start 6 um east of the centre, and the gate that drives each bit of the
load word's centre register was placed beside it. The hot spot at x 224
fell from 2,222 to 1,349 nets and the cuts passed (623, 1,021 and 998
nets), with +16.8 ps of setup at placement. The busiest line moved to
x 268 (1,486 nets), over the control block.

The clock tree stage then added 4,324 hold buffers, most of them on scan
inputs, and the counts rose to 638, 1,390 and 1,593 nets, with 2,772 at
x 300, of which 738 were hold-buffer nets. Global routing left 24,544
units of overflow (M2 5,259, M3 4,439, M4 3,039, M5 3,095, M6 6,543, M7
2,169), 8,431 of the 11,280 horizontal units in the spine at x 280 to 312.
Cell use in the spine there was 0.88 after the tree, against 0.07 to 0.36
at x 160 to 224. The bit-sliced layout packs the top's wide registers and
their logic above a 164 um span, and the hold repair fills what was left.

top-spine-3 and top-spine-4: wider pin spans
--------------------------------------------

The span's pitch became a setting (``TOP_SOUTH_PIN_TRACKS``, at least three
tracks), and the top was placed with four tracks (218.4 um) and six tracks
(327.6 um), on commit fdf4ac9 with the working tree's clock tree and global
route scripts.

.. table:: Placement and tree of the wider spans

   ======================== ============== ==============
   figure                   four tracks    six tracks
   ======================== ============== ==============
   west, centre, east cuts  629, 999, 953  792, 993, 693
   setup at placement, SS   +4.5 ps        +5.4 ps
   hold at placement, FF    +3.4 ps        +2.3 ps
   hold endpoints repaired  4,497          4,000
   hold buffers inserted    5,055          5,116
   setup after the tree     -27.8 ps       -40.0 ps
   hold after the tree      +9.2 ps        +7.5 ps
   cells after the tree     30,501         30,656
   ======================== ============== ==============

The stage's own global route takes the spacing rules off one clock net a
round while overflow remains, ten iterations a round, and after about an
hour both runs were still at it, so they were stopped. Their clock-tree
databases were routed again in a session of their own with every spacing
rule taken off, three rounds and congestion allowed, to compare the spans::

    four tracks   M2 5,847  M3 3,523  M4 4,839  M5 2,153  M6 13,997  M7 1,689   total 32,048
    six tracks    M2 1,461  M3   159  M4   717  M5   111  M6  1,609  M7    73   total  4,130

With six tracks, 4,250 of the overflow units in the congestion report lie
at x 256 to 304 um and y 100 to 160 um, over the control block, which the
placement packs into columns three and a half register widths apart above
the particle stack. The wider span empties the stacks' region, but the
control block stays as dense as before. The control block's pitch is now a
setting (``TOP_MIDDLE_PITCH``) for the next trials.

Both spans are still short of the frozen spine's 1,043 units after ten
rounds (top-clean-1), and the tree's hold repair, about 5,100 buffers on
4,000 to 4,500 endpoints, adds to the crowding. In top-spine-2 most of the
hold buffers stood on scan inputs between the stacked registers; the wider
spans' buffers were not sorted. Neither run reached detailed routing.

top-spine-5 and top-spine-6: the control block spread, and eight tracks
-------------------------------------------------------------------------

With the control block's columns eight register widths apart instead of
three and a half, the top was placed with the pins six tracks apart
(top-spine-5) and eight tracks apart (436.7 um, top-spine-6), on commit
2bf74ed with these two settings given on make's command line.

.. table:: Placement and tree with the control block spread

   ======================== =============== ==============
   figure                   six tracks      eight tracks
   ======================== =============== ==============
   west, centre, east cuts  792, 855, 688   390, 857, 514
   setup at placement, SS   +5.3 ps         +11.1 ps
   hold endpoints repaired  4,394           2,689
   hold buffers inserted    5,458           3,377
   setup after the tree     not finished    +0.9 ps
   hold after the tree      not finished    +15.6 ps SS, +9.6 ps FF
   cells after the tree     not finished    29,768
   ======================== =============== ==============

The tree database of top-spine-6, routed in a session of its own as for
top-spine-3 and -4 (spacing rules off, three rounds), leaves 917 overflow
units, fewer than the frozen spine's 1,043 after ten rounds::

    M2 423  M3 0  M4 179  M5 2  M6 313  M7 0   total 917

Of these, 765 units lie at x 256 to 336 um, still over the control block,
and 468 at y 120 to 140 um, the spine's middle. Eight tracks and a pitch of
eight widths are now the flow's settings. top-spine-5's tree stage was
still repairing when the session's runs were stopped, so it has no
global-route figure. None of these runs has reached detailed routing, and
the flow's own global-route stage, which keeps the trunk's spacing rule and
fails on any overflow, has not been run on them.


top-spine-7 to -11: the control block's walls and the inner columns
--------------------------------------------------------------------

These runs place the revised top on lane-route-10's views with the pins
eight M7 tracks apart, each from the floorplan to the tree stage, and judge
the tree database with a global route of three rounds (ten where the table
says so) without spacing rules, as for top-spine-6. They ran on commit
e5f81ab with the placement scripts of each step in a working copy; the last
step's scripts are commit f7cd511.

A count of the placed cells in 8 um by 4.3 um tiles of top-spine-6's tree
database showed the control block at 85 to 96% at x 264 to 320 um and the
rest of the spine above the stacks at 10 to 40%. Spreading its columns from
eight to twelve register widths (top-spine-7) left the logic where it was
and raised the overflow to 1,429 units. A lower target density of 0.55
spread it no better, and its tree stage stopped when hold repair reached
the buffer limit at 5,633 buffers (RSZ-0060). A partial blockage of 50% over the
block during global placement (top-spine-8) brought the block's tiles down
to 40 to 66%, but the overflow stayed near 1,100 units in three rounds, 360
in ten and 191 in thirty (28 minutes). With the block centred on the die
instead, the centre cut rose to 1,212 and 1,193 nets and the placement
stage stopped at its cut check, as it should.

A picture of the cells with the overflow marked showed what was left. The
block's registers stood one per row in columns, each a wall of cells 1.35
um wide across the spine's whole height, and the overflow ran along the
walls. Another line of overflow ran along the inner columns' beat pins,
where each group's 128 chain registers and the OR gates of the outer
column's lanes met in a strip 11 um wide. The count of nets across a line
every 4 um also showed each load bit crossing the spine twice near the
inner columns, once inward from its bit in the particle stack to the stage
register under the inner column's pin, and once outward to the outer
lanes.

Three placement changes followed, all now in flow/top/slices.tcl:

- The block's registers take every third row, each column one row higher
  than the one before, in columns four register widths apart, so its walls
  have gaps in every row (top-spine-10).
- The first group's load stages stand in the particle stack, two more
  layers above the load word register, so each load bit runs from its
  stack bit straight out to its lanes (top-spine-9 and -10).
- Each group's chain registers spread by bit from the inner column's beat
  pins to the outer column's (top-spine-11).

Breaking the walls without moving the load stages pulled the block's logic
over the centre, where the cut rose to 1,735 nets and the placement stage
stopped.

.. table:: Tree databases by placement (SS unless stated)

   ============== ========== ========== ========== ========== ========== ==========
   figure         spine-6    spine-7    spine-8    spine-9    spine-10   spine-11
   ============== ========== ========== ========== ========== ========== ==========
   centre cut     857        847        976        880        889        854
   most at a line not run    1,791      1,781      1,807      1,758      1,664
   hold buffers   3,377      4,535      4,610      2,643      4,031      4,218
   tree setup     +0.9 ps    -3.5 ps    +4.1 ps    +1.6 ps    -0.4 ps    +1.0 ps
   tree hold SS   +15.6 ps   +11.7 ps   +13.1 ps   +10.1 ps   +18.3 ps   +16.8 ps
   tree hold FF   +9.6 ps    +9.6 ps    +9.5 ps    +8.8 ps    +10.0 ps   +9.3 ps
   overflow, 3    917        1,429      1,121      1,369      677        341
   overflow, 10   not run    not run    360        not run    74         0
   ============== ========== ========== ========== ========== ========== ==========

top-spine-11's tree database routes globally with no overflow in ten
rounds (3.6 minutes)::

    M2 0  M3 0  M4 0  M5 0  M6 0  M7 0   total 0

These figures are from routes without the trunk's spacing rule. The flow's
own global-route stage keeps it and fails on any overflow; its run on the
main build follows in runs/top_route.rst.
