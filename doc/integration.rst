Hanksite-PSI integration notes
==============================

Hanksite-PSI sits in each ray-tracing core beside traversal, which abuts its
long south edge. It takes rays and particles on two valid/ready streams and
returns one three-beat hit record per ray. It has one clock input, two
synchronous resets and a 32-bit AXI4-Lite port on the north edge. These notes
cover what the core integrator needs beyond the port and register
definitions in *Hanksite-PSI interface*.

The block is not signed off yet. The section `Sign-off status`_ lists what
is open.

Clocks and ctl_phase
--------------------

``clk`` is the only clock input, at 1,250 ps in functional mode and 10 ns in
scan shift. The AXI4-Lite port runs on ctl_clk, a 400 MHz clock that the
block makes inside by gating off every other core pulse. ctl_clk does not
leave the block. Instead, ``ctl_phase`` is high in each core cycle that ends
on a ctl_clk edge.

The AXI4-Lite master runs on the same core clock and uses ``ctl_phase`` as
its clock enable. It samples the slave's outputs, and changes its own outputs,
only at core edges that end a cycle with ``ctl_phase`` high. Its outputs then
have two core cycles to reach the slave, which is what the 1,375 ps input
budget against ctl_clk assumes, and the slave's outputs have 1,375 ps outside
the block before the next control edge. A master on a separate 400 MHz clock
would need a clock in phase with ctl_clk, which the block does not provide.

While both resets are asserted, ``ctl_phase`` stays high and every core edge
is a control edge. A master that follows ``ctl_phase`` sees this as a control
clock at the core rate and needs no special case. In shift mode ``scan_en``
opens every clock gate, so ctl_clk follows the core clock.

Reset sequencing
----------------

At power-up, assert ``rst_n`` and ``s_axi_aresetn`` together for at least 8
core cycles. Only both resets together clear the clock divider, so this puts
``ctl_phase`` into a known state, which a four-state simulation needs. The
resets can then be released in either order. ``s_axi_aresetn`` is taken
through a synchronizer on the core clock, so a release while ``rst_n`` is
still low needs nothing beyond the port's usual budget against ctl_clk.

After ``rst_n`` is first sampled high at core edge R, ``ray_ready`` and
``part_ready`` rise at R + 4, and the first stream handshake can be at R + 5.
After the synchronizer first samples ``s_axi_aresetn`` high at core edge D,
the control domain stays in reset up to D + 6. The AXI4-Lite readies rise at
the first control edge after D + 6, which is D + 7 or D + 8, and the first
handshake is one control edge later. Either reset may later be applied
alone, for at least 8 core cycles for ``rst_n`` or 4 control cycles for
``s_axi_aresetn``. A core reset alone drops every ray, particle and record in
flight and clears the counters and flags, while the AXI4-Lite port keeps
working and reads ``STATUS.core_reset`` as 1. A control reset alone abandons
the AXI4-Lite transfer in progress and leaves the core running.

Port timing
-----------

.. table:: Port budgets

   =================================== ==================================================
   ports                               budget
   =================================== ==================================================
   ray, particle and hit streams       500 ps input, 560 ps output delay, against core_clk
   ``rst_n``, ``ctl_phase``, scan      500 ps input, 560 ps output delay, against core_clk
   AXI4-Lite                           1,375 ps each way, against ctl_clk
   every port in shift mode            3,000 ps each way, at 10 ns
   driver and load                     BUFx4_ASAP7_75t_L, 5 fF
   =================================== ==================================================

Every output comes from a flip-flop or is constant. Traversal's flip-flops
must drive the stream inputs to the pins within 500 ps of the clock, and
traversal has 560 ps from the pins for the block's outputs. The 854 south pins lie on M7 in the order of the south pin list of the
top flow, which is to match traversal's own pins. The north pins sit on M7
around ``clk`` at the middle of the north edge.

Traffic and throughput
----------------------

A lane finishes one test every 24 cycles, so sixteen lanes do 666.7 tests per
1,000 cycles at best. The block reaches that rate when traversal keeps every
context live and rotates over its live rays in the order they were accepted,
as given in *Hanksite-PSI interface*, section "Traffic order for full rate".
The workload run of the testbench measures exactly that figure.

Other orders give less, because all particles enter through one port and the
top sends them to the lanes in arrival order. Each lane holds three credits,
and a particle whose lane has no credit holds up every particle behind it
until that lane finishes a test.

.. table:: Rate by traffic order

   ====================================== ====================== =======================
   order                                  tests per 1,000 cycles source
   ====================================== ====================== =======================
   rotation over live rays                666.7                  testbench workload run
   random over live rays                  185.1                  testbench random run
   every particle of a ray in one burst   about 42               derived, not measured
   ====================================== ====================== =======================

In a burst every particle goes to one lane, which takes one particle every 24
cycles once its three credits are spent, so the whole block runs at about one
test per 24 cycles.

Short rays cost rate too. The hit collection takes at most one record every 6
cycles, so rays must average at least four tests to keep 666.7 tests per
1,000 cycles. A lane slot is held from its ray load until its record has left
the lane, so rays of one or two tests also leave lanes idle. We have not
measured rates for short rays.

A ray may wait at the ray port for three reasons. Every context is busy, its
lane had a ray load less than 24 cycles ago, or the port took a ray in the
previous cycle. A ray waiting for its lane's spacing also holds the
particles of its own context, and those queued behind them.

Traversal may reuse a tag once the third beat of the old ray's record has
been accepted at the hit port, at the same edge as the new ray's handshake
or earlier. A ray that reuses its tag before that, even after the old ray's
``last`` particle, is dropped and flagged as ``tag_reuse``. Its particles go
to the old ray while that ray is open, and are dropped as unmatched once it
is closed. Records of different contexts can leave in either
order, but two records of one tag are never in flight together, so a
record's tag always names one ray.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout and the installed
tools. Build outputs go under ``build/``.

.. table:: Views

   ======================== ============================ ==========================================
   view                     make target                  file
   ======================== ============================ ==========================================
   lane GDS                 ``lane-final``               ``build/psi_lane/6_final.gds``
   lane netlist             ``lane-final``               ``build/psi_lane/6_final.v``
   lane DEF                 ``lane-final``               ``build/psi_lane/6_final.def``
   lane SPEF                ``lane-final``               ``build/psi_lane/6_final.spef``
   lane LEF                 ``lane-abstract``            ``build/psi_lane/psi_lane.lef``
   lane Liberty             ``lane-abstract``            ``build/psi_lane/psi_lane_slow.lib``,
                                                         ``_typical.lib``, ``_fast.lib``
   top placed database      ``top-place``                ``build/psi_top/3_2_place.odb``
   top GDS                  ``top-final``                ``build/psi_top/6_final.gds``
   top netlist and SPEF     ``top-final``                ``build/psi_top/6_final.v``, ``6_final.spef``
   constraints by mode      none (committed)             ``constraints/psi_lane/``, ``constraints/psi_top/``
   ======================== ============================ ==========================================

Both levels run through GDS. The top's GDS takes the lane's GDS as it
stands in the lane's build folder, so the lane must be built first, and
``make signoff`` builds them in that order. The top's hand-off views
(``build/psi_top/6_final.*``) come from ``top-final``. The transaction model
(``model/psi_model.py``) and the top-level testbench (``tb/psi_top_tb.sv``)
are handed over with the views, and ``make test`` runs the project's tests
and the CI flow.

Sign-off status
---------------

The block is not signed off. What has been run and passes is listed in
*Hanksite-PSI design review*, section "Covering runs". The items below are
open, each with its figure in the sign-off configuration's pending list.

.. table:: Open items

   ================================================ ==========================================
   item                                             status
   ================================================ ==========================================
   lane setup at SS                                 -6.4 ps at 8 endpoints on the build of
                                                    ``make signoff`` (lane-clean-1), -3.3 ps at
                                                    3 with the tie cells split (lane-route-9);
                                                    no repair after routing yet
   lane slew                                        64 constant flip-flop inputs on one tie
                                                    cell (lane-clean-1); cleared on
                                                    lane-route-9
   top routing, DRC and LVS                         global-route overflow and router markers
                                                    at the spine's centre, DRC markers and
                                                    shorts there
   top hold at SS and FF                            -41.5 ps and -19.2 ps at the ray port
                                                    registers after hold repair at global
                                                    routing
   top slew                                         416 pins, load-bus buffers among them;
                                                    2 clock pins
   top IR drop                                      2.12% on VDD and 2.04% on VSS against 2%,
                                                    at the lanes' clock buffers
   ``signoff`` on both levels                       whole runs on the build of ``make
                                                    signoff``: the lane open on slack and
                                                    electrical, the top on routing, drc, lvs,
                                                    slack, clocks, electrical, ir and levels
   ================================================ ==========================================
