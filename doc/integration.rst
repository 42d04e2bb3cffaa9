Hanksite-PSI integration notes
==============================

Hanksite-PSI sits in each ray-tracing core beside traversal, which abuts its
long south edge. Traversal sends rays and particles on two valid/ready
streams, and the block returns one three-beat hit record for each ray on a
third. The clock, both resets, scan and a 32-bit AXI4-Lite port enter on the
north edge. These notes give what the core's integrator needs to place the
block and hook it up. Ports, fields and registers are defined in
*Hanksite-PSI interface*.

Both levels pass sign-off: the lane on lane-route-14 and the top, as
revised after RTL freeze, on top-route-16. The figures below from a routed
top are from top-route-8 unless they name another run. The section
`Sign-off status`_ lists what is open. Runs are named as in *Hanksite-PSI
runs*.

Outline and pins
----------------

The block is one hard macro with its long edge south. Sixteen lanes stand in
two rows about a horizontal spine across the middle, which holds the top's
own logic. The outline is fixed at RTL freeze (*Hanksite-PSI specification*,
section "Outline at RTL freeze"), and the figures in the table come from the
specification.

.. table:: Outline and layers

   ======================== ================================================
   item                     value
   ======================== ================================================
   outline                  507.6 x 253.8 um (128,828.9 um2), 2:1
   signal routing           M1 to M7
   power mesh               M8 and M9 over the whole outline
   south edge               854 stream pins on M7
   north edge               clock, resets, AXI4-Lite, ``ctl_phase`` and scan
                            pins on M7
   east and west edges      no pins
   ======================== ================================================

The block uses every layer up to M9 over its whole outline, so the core
should route nothing across it.

South pins
~~~~~~~~~~

The 854 stream pins lie in one span centred on the south edge, in
traversal's pin order from west to east. The order is the table in
*Hanksite-PSI interface*, section "Pin order", which runs from ``ray_valid``
in the west to ``hit_data[127]`` in the east. Traversal's pins should face
them in the same order, since the block lays out its wide datapath bit by
bit above the span in that order.

.. table:: South pin span

   ======================== ================================================
   item                     value
   ======================== ================================================
   pins                     854 (ray, particle and hit streams)
   layer                    M7
   pitch                    0.512 um (eight M7 tracks)
   span                     436.7 um, centred on x = 253.8 um
   ======================== ================================================

North pins
~~~~~~~~~~

The north pins are on M7, four tracks (0.256 um) apart. Each lane column
has the sixteen chain pins of its two lanes centred above it. The other
north pins are centred on ``clk`` at the middle of the edge. The order
within each group is in *Hanksite-PSI interface*, section "Pin order".

.. table:: North pins

   ======================== ================================================
   place                    pins
   ======================== ================================================
   above each lane column   ``scan_in`` and ``scan_out`` of the column's two
                            lanes, 16 pins
   middle, around ``clk``   ``clk``, ``rst_n``, ``ctl_phase``,
                            ``s_axi_aresetn``, the AXI4-Lite port,
                            ``scan_en``, and the top's own chains
                            ``scan_in[64:71]`` and ``scan_out[64:71]``
   ======================== ================================================

Power
-----

The block has one supply pair, VDD and VSS, which it takes on the M9 straps
of its mesh. The M8 straps come down through stacked vias to the lanes' M5 straps
wherever they cross, and to the spine's own rails. Our static drop analysis
feeds each rail from a grid of bumps on M9, each bump on the nearest M9
strap of its net. The drop figures hold for a feed at least as dense as that
grid on the same straps, and a sparser feed adds drop that the budget does
not cover.

.. table:: Power hookup

   ======================== ================================================ ==============================
   item                     value                                            source
   ======================== ================================================ ==============================
   M9 straps                vertical, 1.6 um wide, VDD and VSS 0.8 um apart, specification, top power grid
                            10.8 um pitch for each net
   M8 straps                horizontal, as M9                                specification, top power grid
   lane supply              M5 straps of 0.12 um at 5.4 um pitch, fed only   specification
                            at the top's via stacks, 10.8 um apart on each
                            strap
   bump grid                50 um pitch for each rail, VDD at (12.5 + 50 i,  top power grid, committed
                            12.5 + 50 j) um and VSS 25 um further in x and   feed points
                            y, 50 bumps for each rail
   static drop              3% per rail (21 mV of 0.7 V), 2% for the top     specification
                            and 1% for a lane
   ======================== ================================================ ==============================

The two levels' drops add. The top's share runs from the bumps to the lanes'
via stacks, and a lane's share from those stacks to its cells, including
the current that flows along M5 between two stacks (*Hanksite-PSI
specification*, section "Levels and layers"). The routed revised top,
top-route-8, dropped 1.47% at its worst rail and top-route-16 1.56%, within
its 2%, and its lane, lane-route-14, 0.20% on VDD and 0.17% on VSS.

Clock
-----

``clk`` is the only clock input. It carries core_clk at 1,250 ps in
functional mode and 10 ns in scan shift, with 30 ps of setup and 8 ps of
hold uncertainty in the block's constraints. The port budgets are taken
against the mean clock arrival at the block's port registers (see `Port
timing`_), so the core should balance traversal's stream registers to that
arrival. Sign-off holds every port register within 62.5 ps (5% of the
period) of the mean. On top-route-8 every port register lay within
54.0 ps of the mean at SS.

On top-route-8 sign-off read a mean core_clk arrival of 463.6 ps at SS,
356.7 ps at TT and 296.6 ps at FF over the top's registers. On top-probe-3
the clock report read 237.0 to 249.0 ps at the lanes' clock pins and up to
587.1 ps at the top's registers at SS (``make clock-report-top``). These
figures will move with the fixes still open.

ctl_phase
~~~~~~~~~

The AXI4-Lite port runs on ctl_clk, a 400 MHz clock that the block makes
inside by gating off every other core pulse. ctl_clk does not leave the
block. Instead, ``ctl_phase`` is high in each core cycle that ends on a
ctl_clk edge.

The AXI4-Lite master runs on the core clock and uses ``ctl_phase`` as its
clock enable. It samples the slave's outputs, and changes its own outputs,
only at core edges that end a cycle with ``ctl_phase`` high. Its outputs
then have two core cycles to reach the slave, which is what the 1,375 ps
input budget against ctl_clk assumes, and the slave's outputs have 1,375 ps
outside the block before the next control edge. A master on a separate
400 MHz clock would need a clock in phase with ctl_clk, which the block does
not provide.

While both resets are asserted, ``ctl_phase`` stays high and every core edge
is a control edge. A master that follows ``ctl_phase`` sees this as a
control clock at the core rate and needs no special case. In shift mode
``scan_en`` opens every clock gate, so ctl_clk follows the core clock.

Resets
------

Both resets are active low and synchronous. ``rst_n`` resets the core
domain and the lanes and is timed as a core input. ``s_axi_aresetn`` resets
the control domain and goes through a two-stage synchronizer on the core
clock, so it may change at any point of the cycle.

At power-up, ``rst_n`` and ``s_axi_aresetn`` are asserted together for at
least 14 core cycles. Only both resets together clear the clock divider, so
this puts ``ctl_phase`` into a known state, which a four-state simulation
needs. The resets can then be released in either order. Either reset may
later be applied alone.

.. table:: Minimum reset lengths

   ======================== ================================================
   reset                    minimum
   ======================== ================================================
   ``rst_n`` alone          14 core cycles
   ``s_axi_aresetn`` alone  4 control cycles (8 core cycles)
   both, at power-up        14 core cycles, together
   ======================== ================================================

The minimums are twice or more what the design needs (*Hanksite-PSI
specification*, section "Resets"). In the table below, R is the core edge
that first samples ``rst_n`` high, and D the core edge at which the
synchronizer's first stage first samples ``s_axi_aresetn`` high.

.. table:: Release

   ========================================== ==================================================
   event                                      edge
   ========================================== ==================================================
   ``ray_ready`` and ``part_ready`` rise      R + 4, so the first stream handshake is at R + 5
   control domain leaves reset                first control edge after D + 6 (K), which is
                                              D + 8 when R is after D, and D + 7 or D + 8
                                              otherwise
   AXI4-Lite readies rise                     K, so the first handshake is at K + 2
   ========================================== ==================================================

A core reset alone drops every ray, particle and record in flight and clears
the counters and flags, while the AXI4-Lite port keeps working and reads
``STATUS.core_reset`` as 1. A control reset alone abandons the AXI4-Lite
transfer in progress and leaves the core running.

Scan
----

Every flip-flop is a scan flip-flop on one of 72 chains, which all reach the top ports
``scan_in`` and ``scan_out``. ``scan_en`` is the shift enable and the test
enable of every clock gate. The chains invert, since ASAP7's scan
flip-flops have an inverted output.

.. table:: Scan chains

   ================ ================= ================================================
   chains           content           length
   ================ ================= ================================================
   0 to 63          chain j of lane k 1,004 flip-flops (lane-clean-1, scan-shift-lane)
                    is chain 4 k + j
   64 to 71         the top's own     about 7,400 flip-flops in all, at most 1,000 a
                                      chain (specification)
   ================ ================= ================================================

.. table:: Modes

   ======== ============ ============== ================================================
   mode     ``scan_en``  ``clk``        port budgets
   ======== ============ ============== ================================================
   func     0            1,250 ps       as in `Port timing`_
   shift    1            10 ns          3,000 ps each way on every port but ``scan_en``
   ======== ============ ============== ================================================

A capture cycle is a cycle with ``scan_en`` low, which the functional
constraints time. The lanes' ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` cross the lane boundary without registers, so shift and capture
reach every lane on the same edge. The shift check has passed through the
72 chains of the revised top on top-probe-4 (927 to 1,004 flip-flops each,
1,260 shift cycles).

``scan_en`` has no port budget, since each mode holds it by case analysis
and neither times it. Its rule is its settling time: a change at the pin
reaches every SE pin, of the scan flip-flops and of the clock gates' test
enables, at most 0.8 ns after the pin at SS, of which at most 0.3 ns inside
a lane from the lane's pin. ``scan_en`` must therefore change at least
1.1 ns before the next ``clk`` edge. It must also change at least 0.7 ns
after the ``clk`` edge before it, since a change can reach an SE pin
140.9 ps after the pin at FF while ``clk`` reaches the last register up to
581.9 ps after the pin at SS and 388.6 ps at FF (clock report of
top-route-16). A 10 ns shift cycle gives both.

The scan-enable check (``make scan-enable``, run by ``make signoff``)
measures the settling time with both levels' routed netlists and extracted
parasitics, flat and on the lane alone. It drives the pin from a
BUFx4_ASAP7_75t_L and reads the arrival of a rising and a falling change at
every SE pin. It fails when the latest arrival at SS exceeds either limit
above, when an SE pin has no arrival, or when the top or a lane has no SE
pin of a scan flip-flop or of a clock gate. At FF it reports the earliest
arrival and applies no limit. Both levels build the scan-enable tree at
placement by location, at most 24 loads a buffer, and repair then buffers
its nets for slew.

.. table:: Arrival of a falling change at the latest SE pin at SS (runs/scan_enable.rst)

   ============================== ============== ===================== ====================
   layout                         scan_en tree   inside a lane, alone  flat
   ============================== ============== ===================== ====================
   lane-route-14, top-route-16    tree           265.2 ps              711.3 ps (462.2 ps
                                                                       at the lane's pin)
   lane-route-10, top-route-15    chain          941.6 ps              2,682.9 ps
                                                 (lane-clean-3)        (top-clean-3, ECO
                                                                       stage)
   ============================== ============== ===================== ====================

The limits hold on lane-route-14 and top-route-16, the signed-off layouts.
The chain of lane-route-10 and top-route-15 exceeds both, and the rule above
does not hold for those layouts.

Port timing
-----------

Budgets are input and output delays against the mean clock arrival at the
block's port registers, with a BUFx4_ASAP7_75t_L driver and a 5 fF load.
Traversal's flip-flops must drive the stream inputs to the pins within
500 ps of that reference, and traversal has 560 ps from the pins for the
block's outputs. The minimum delay is 0 ps each way, so traversal's
outputs must not change before the reference edge, and the block's do not.
Every output comes from a flip-flop, except ``s_axi_bresp`` and
``s_axi_rresp``, which are constant. The figures are the specification's
(section "Budgets").

.. table:: Port budgets

   ======================================== ========= ============ =============
   ports                                    clock     input (ps)   output (ps)
   ======================================== ========= ============ =============
   ray, particle and hit streams            core_clk  500          560
   ``rst_n``, ``ctl_phase``                 core_clk  500          560
   ``scan_in``, ``scan_out``                core_clk  500          560
   AXI4-Lite                                ctl_clk   1,375        1,375
   every port but ``scan_en`` in shift      core_clk  3,000        3,000
   ======================================== ========= ============ =============

``s_axi_aresetn`` keeps its 1,375 ps against ctl_clk, but its first flip-flop
is the synchronizer, so the path from the port to that flip-flop is bounded
at one control period (2,500 ps) and has no hold check.

Throughput
----------

A lane finishes one test every 24 cycles, so the sixteen lanes do
``LANES``/24 tests per cycle, 666.7 tests per 1,000 cycles, at best. The
block reaches that rate when traversal keeps every context live and rotates
over its live rays in the order they were accepted, one particle a cycle, as
given in *Hanksite-PSI interface*, section "Traffic order for full rate".
Consecutive particles then go to consecutive lanes.

Other orders give less, because all particles enter through one port and the
top sends them to the lanes in arrival order. Each lane holds three credits,
and a particle whose lane has no credit holds up every particle behind it
until that lane finishes a test.

.. table:: Rate by traffic order

   ====================================== ====================== ==========================================
   order                                  tests per 1,000 cycles source
   ====================================== ====================== ==========================================
   rotation over live rays                666.7                  testbench workload run, revised RTL
   random over live rays                  181.7                  testbench random run, revised RTL
   every particle of a ray in one burst   about 42               derived, not measured
   rays of n tests on average, n < 3.1    at most 214 n          derived from the record rate, not measured
   ====================================== ====================== ==========================================

In a burst every particle goes to one lane, which takes one particle every
24 cycles once its three credits are spent, so the whole block runs at about
one test per 24 cycles.

Short rays cost rate too. The hit collection takes up to three records in
every 14 cycles, so rays must average at least 3.1 tests (28/9) to keep
666.7 tests per 1,000 cycles. A lane slot is held from its ray load until
its record has left the lane, so rays of one or two tests also leave lanes
idle, and the last row is an upper bound. We have not measured rates for
short rays.

A ray may wait at the ray port for three reasons. Every context is busy, its
lane had a ray load less than 24 cycles ago, or the port took a ray in the
previous cycle. A ray waiting for its lane's spacing also holds the
particles of its own context, and those queued behind them.

Traversal may reuse a tag once the third beat of the old ray's record has
been accepted at the hit port, at the same edge as the new ray's handshake
or earlier. A ray that reuses its tag before that, even after the old ray's
``last`` particle, is dropped and flagged as ``tag_reuse``. Its particles go
to the old ray while that ray is open, and are dropped as unmatched once it
is closed. Records of different contexts can leave in either order, but two
records of one tag are never in flight together, so a record's tag always
names one ray.

Record rate
~~~~~~~~~~~

A record leaves as three beats in consecutive cycles while ``hit_ready`` is
high. The record rate is the number of records completed at the hit port
per cycle while finished records wait and ``hit_ready`` is high. The
testbench's record_rate run measures it with every lane holding finished
records, and fails below the floor that sign-off gives it.

.. table:: Record rate

   ======================================== ========================= ======================================
   item                                     records per cycle         source
   ======================================== ========================= ======================================
   limit, three records in every 14 cycles  0.2143                    specification, "Hit collection"
   measured, 32 records in 146 cycles       0.2192                    testbench record_rate run, revised RTL
   measured, last 24 records in 112 cycles  0.2143                    testbench record_rate run, revised RTL
   floor, 32 records in 187 cycles          0.1711                    specification, from the same run on
                                                                      the frozen RTL
   ======================================== ========================= ======================================

The run's window opens with the record buffers already full, so its first
records leave faster than the limit allows and the whole run's figure lies
above it.

Model and bench
---------------

The transaction model, ``model/psi_model.py``, gives the block as seen at
its ports. ``Block`` takes rays and particles in port order and keeps each
ray's record and the register values, and ``intersect`` gives one test's
result bit for bit. It needs Python 3.11 and its standard library only. The
top-level testbench, ``tb/psi_top_tb.sv``, drives the block from cases that
the model writes into ``tests/cases`` and compares every record and
register with the model's. Other runs, the record_rate run among them, make
traffic of their own. A run is chosen with ``+test=``, ends with ``BENCH
PASS`` when it passes, and prints its figures on lines that begin with
``FIGURE``.

.. table:: Commands, from the repository's root

   ================================================ ==================================================
   command                                          result
   ================================================ ==================================================
   ``make test-model``                              the model's and the scheduler's tests
   ``python3 model/vectors.py``                     the testbench cases, rewritten from the model
   ``make bench-seeds``                             the testbench built with Verilator into
                                                    ``build/bench_seeds/obj/bench``, and the two
                                                    reset runs with seeds 1 to 20
   ``make test``                                    every test of the project and the CI flow, with
                                                    the sign-off command installed (14 minutes in
                                                    CI on commit 430376c)
   ================================================ ==================================================

Once built, the bench runs one run at a time, here the workload run of the
rate table::

    build/bench_seeds/obj/bench +verilator+seed+1 +test=workload +period_ns=1.25

Runs can be joined with commas, each from a fresh reset, and
``+test=record_rate +record_rate_min=0.1711`` applies the floor. The runs
that sign-off makes are listed with the design's bench settings in
``designs/psi_top.json``.

Views
-----

The block comes with the GDS, LEF, Liberty at SS, TT and FF, Verilog
netlists and SPEF of both levels, and their constraints for ``func`` and
``shift``, with a manifest that names the commit and run of each file.
``make handoff`` builds them from one build's final databases. The top's GDS
has the lane's layout merged in. The constraints are written back by OpenROAD
from the final database at SS, so each port budget names the register nearest
the mean clock arrival as its reference pin and no other file is needed to
read them.

Sign-off status
---------------

The lane passes its whole sign-off run on lane-route-14 (27 checks passed,
setup +8.6 ps, hold +5.9 ps), and the top on top-route-16 (29 checks
passed, setup +7.2 ps at SS, hold +3.5 ps at SS and +3.7 ps at FF, no
router marker, short or open, no slew miss, static drop 1.56%), both with
the scan-enable tree. The release bars passed for the lane on lane-clean-2
and lane-route-14 and for the top on top-route-15, and have not been
applied to top-route-16.

.. table:: Open items

   ================================ ========== ===================================================
   class                            level      state
   ================================ ========== ===================================================
   build from an empty folder       both       ``make signoff`` from an empty build has not yet
                                               run to its end: it takes about seven and a half
                                               hours at eight threads. top-clean-2 repeated the
                                               top byte for byte through the ECO stage.
   release 1.0                      both       not made, for the reason above
   surviving mutants                lane       one of the lane's proved survivors has one
                                               reset case argued; mutant 90 survives when a
                                               release leaves out the lane-port bench
   output port slew                 top        31 output ports read 290.3 to 356.7 ps at SS
                                               (top-route-16), which the kit's Liberty does not
                                               limit
   ================================ ========== ===================================================

Their figures are in the README, section "What is closed and what is
open".
