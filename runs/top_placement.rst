Top placement
=============

The top was placed with its 16 lanes as hard blocks in two rows about the
spine, at 1,250 ps with the stream and AXI4-Lite port budgets of the
specification.

The first run (top-place-1) missed by 122 ps. Its worst paths all started at
``ray_valid`` and ``hit_ready`` and ended in the status counters' carry
chains, 500 ps into the cycle::

    500.00  500.00 ^ input external delay
     84.69  584.69 ^ ray_valid (in)
    ...     (a chain of 16 OR gates of the counter's increment)
                   _20986_/D   slack -299.66 (before repair)

The status events are now registered before they reach the counters (RTL
commit 8985a92), so no port input feeds a carry chain. The flow also holds
``scan_en`` at 0, as functional sign-off does (commit 4ce6df2).

.. table:: Before and after

   ============= ========= ========= ========= =============
   run           WNS (ps)  TNS (ps)  hold (ps) own cells
   ============= ========= ========= ========= =============
   top-place-1   -122.3    -827.9    +14.8     17,792
   top-place-2   +80.4     0.0       +15.0     16,748
   top-place-3   +104.0    0.0       +15.3     19,858
   ============= ========= ========= ========= =============

top-place-2 and top-place-3 differ in the lane view. With the lane of
lane-place-2 (63.02 x 87.21 um) in rows of eight, a 2:1 die with 12 um
channels is 590.8 x 295.4 um and leaves a 118.8 um spine, against the 43.2 um
that the track budget needs, so the floorplan check fails it. The lane's
outline is now derived from two rows of eight about the 43.2 um spine
(commit after 0190690), which gives a lane of about 51.6 x 101.9 um. A global
route on the estimated outline had no overflow and used 797 of 900 M4 tracks
and 461 of 675 M6 tracks across the spine's centre.

Not run here: the top's clock tree, routing, the lanes' real routed views,
and every sign-off timing check.

Sixteen lanes on the derived outline
------------------------------------

With the lane's outline derived from two rows of eight about the 43.2 um
spine (lane-place-3, 52.65 x 104.22 um, placed WNS +9.8 ps), the top's
floorplan gives a die of 507.6 x 253.8 um, exactly 2:1, with 11.718 um
channels and the 43.2 um spine. The floorplan check passes every item, among
them the channels, the spine against its budget of 43.10 um for 1,100 wires,
the south pin order on M7 and the mirrored south row::

    [INFO FLW-0021] die: 507.600 x 253.800 um, lanes 52.650 x 104.220 um, channel 11.718 um, spine 43.200 um
    pass: spine 43.200 um against a budget of 43.10 um for 1100 wires
    pass: south pins run west to east in list order; out of order:

top-place-4 then placed at +115.1 ps WNS at SS with no failing endpoint, and
17,090 cells of the top's own, so the block totals 16 x 18,797 + 17,090 =
317,842 placed cells. The lane views of this run were written from the
placed lane with estimated parasitics (the CI's early views), not from a
routed lane.
