Lane sizing
===========

``LANES`` is the even count of 12, 14 or 16 that brings the placed total
nearest 336,000 cells, taken from the lane's placed count rather than its
synthesized one (design review DR-9 and DR-15).

The first full synthesis of the lane (flow commit 8e57900) gave 19,114 cells,
against the plan's estimate of 27,000. Placement with scan flip-flops, taps
and repair (lane-place-2, commit acec2e6) gave 18,746 placed cells, a placed
to synthesized ratio of 0.98: repair added about 650 buffers, and the flow's
removal of synthesis buffers took out slightly more. The top's own logic
placed at 16,748 cells (top-place-2).

.. table:: Placed totals

   ======= ================ =============== =========== ===================
   LANES   lanes (cells)    top (cells)     total       from 336,000
   ======= ================ =============== =========== ===================
   12      224,952          16,748          241,700     -94,300
   14      262,444          16,748          279,192     -56,808
   16      299,936          16,748          316,684     -19,316
   ======= ================ =============== =========== ===================

We set ``LANES`` to 16 in ``psi_pkg`` (commit e8eaf85). Throughput becomes
16/24 tests per cycle, 666.7 tests per 1,000 cycles, which the bench's
workload run measures exactly (``FIGURE tests_per_kcycle 666.667``). The
contexts grow to 32, the scan chains to 69 and the die to two rows of eight
lanes. The top's own count grows with the lane count, which the table above
does not include (19,858 in top-place-3, giving 319,794).

The lane's count is still a trial figure: the clock tree and hold repair add
cells (23,498 after the lane's first clock tree), so the ratio will be
measured again on the routed lane. A routed lane near 21,000 cells would
still choose 16.
