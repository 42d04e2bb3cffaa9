Hanksite-PSI design review
==========================

The plan was reviewed before design work in three independent reads that
had only the requirements and the plan: ordinary operation, limits and mode
changes, and budgets. Each fault below comes with the case that shows it.
The plan was changed for every row, and the last column names the test or
run that shows the change works. Bench runs are named by their plusargs in
``designs/psi_top.json``.

.. table:: Review findings

   ===== ======== ====================================================== ======================================================== ==============================================
   id    severity failing case                                           fix                                                      covered by
   ===== ======== ====================================================== ======================================================== ==============================================
   DR-1  serious  With all 24 contexts live, a ray is taken into the     ``ray_ready`` is high only while a free context is       bench ``test=dr``: a particle in the cycle
                  intake register and waits for a context. Its           reserved. The tag table entry is visible to a particle   after its ray's handshake with every context
                  particles arrive from the next cycle, find no tag      in the next cycle. Only open contexts match, and a tag   busy; ``test=errors``: legal reuse while the
                  and are dropped, its ``last`` too, so the context      is reused only after the old ray's ``last`` is           old record is held back by ``hit_ready`` low
                  never closes and the block deadlocks. A reused tag     accepted.
                  sends a new ray's particles to the old context.
   DR-2  serious  Counters and flags on the 400 MHz clock sample         Counters and flags live in the core domain and are read  bench ``test=axi``: one event in each clock
                  one-cycle core events on every other edge, so a        over the synchronous path. The tests counter adds the    phase; ``test=workload``: exactly 500 tests
                  correct block reads 250 tests per kcycle.              popcount of ``test_done``. A clear lasts one core cycle. per kcycle and 24 cycles per lane test
   DR-3  serious  Three beats are in flight when ``hit_ready`` falls,    Two three-beat record buffers ahead of the output        bench ``test=backpressure``: ``hit_ready``
                  and a single output register loses two of them.        register. A lane is granted only with a free buffer,     dropped in each beat and held low for long
                                                                         and the context is freed on the third beat's handshake.  stretches, records compared whole
   DR-4  serious  A ray's eight words have no write slots and no         Ray holding register in each lane, eight reserved       bench ``test=dr``: a ray followed at once by
                  holding register, so the first test can read d         compare-port writes a period, a loaded bit a slot, one  its particle on a lane busy with its other
                  before it is written.                                  ray load a lane in 24 cycles.                            slot; scheduler test: the checker rejects an
                                                                                                                                  overbooked schedule
   DR-5  serious  The throughput window rested on a condition inside     The rotation order under which ``LANES``/24 holds is     bench ``test=workload`` and ``test=random``
                  the design, and the rate depends on particle order.    specified. The window is set by register reads a whole
                                                                         number of periods apart. Random order is reported for
                                                                         information.
   DR-6  serious  A 10 um spine has 364 horizontal tracks on M4 and M6   Spine height from a track budget at 70% use, about       top floorplan and global route with no
                  against about 1,100 wires crossing its centre.         45 um, with the die grown to match.                      overflow (floorplan record in runs/)
   DR-7  serious  Any single reset on the divider stops ctl_clk, runs it The divider is cleared only while both resets are       bench ``test=resets``; four-state Icarus run
                  at the core rate or leaves it unknown.                 asserted, with its gate held open.                       with no unknown control output after reset
   DR-8  serious  Registering ``scan_en`` and scan data at the lane      ``clk``, ``scan_en``, ``scan_in`` and ``scan_out``       scan shift simulation of the routed design;
                  boundary shifts chain data into ``scan_en`` or delays  cross the lane boundary unregistered.                    shift-mode timing (not yet run)
                  shift and capture in the lanes.
   DR-9  serious  The sizing rule can give 13 or 15 lanes.               ``LANES`` is 12, 14 or 16.                               sizing record in runs/
   DR-10 minor    A ``null`` particle was both untested and rejected,    A null particle takes a normal slot with accept forced  bench ``test=special``: a ray of one real
                  and a null ``last`` that skips the pipeline releases   low and counts as a test.                                particle then a null ``last``, and a ray of a
                  the record before earlier tests finish.                                                                         null ``last`` alone
   DR-11 minor    The constant 0.5 cost two more multiplications, 24     The halving belongs to the unorm16 convert.              scheduler test
                  of 24 multiplier slots.
   DR-12 minor    Accepts on one lane are 24 cycles apart, so no         A queue-level test with inserts on one ray in            queue test in tests/queue
                  port-level test reaches the consecutive-insert path.   consecutive cycles.
   DR-13 minor    M6 is horizontal, so stream wires cannot run north     North-south stream wires on M7.                          top global route (not yet run)
                  on it.
   DR-14 minor    Two top chains of about 2,200 flip-flops double the    Chains of at most about 1,000 flip-flops.                scan chain report and shift simulation
                  shift time.                                                                                                     (not yet run)
   DR-15 minor    The sizing rule divided a placed-cell target by        ``LANES`` from the lane's placed to synthesized cell    sizing record in runs/
                  synthesized counts, though placement adds 8 to 24%.    ratio.
   ===== ======== ====================================================== ======================================================== ==============================================
