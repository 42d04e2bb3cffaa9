Hanksite-PSI interface
======================

The block has three valid/ready streams on its south edge, and an AXI4-Lite
control port, clock, resets and scan on its north edge. The stream ports are
timed against core_clk and the control port against ctl_clk, the divided
clock that the block makes inside and announces on ``ctl_phase``. Field
layouts of the streams are given in *Hanksite-PSI specification*, section
"Formats".

A handshake at core edge h means that valid and ready were both high in the
cycle that ends on edge h. Edges are counted from there, so h + 1 is the next
core edge. Control edges are the core edges that end a cycle with
``ctl_phase`` high.

Top ports
---------

.. table:: ``psi_top`` ports

   =================== ===== ========== ========= ====== ================== =========================================
   port                dir   width      clock     edge   budget (ps)        note
   =================== ===== ========== ========= ====== ================== =========================================
   ``clk``             in    1          source    north                     core clock, 1,250 ps
   ``rst_n``           in    1          core_clk  north  500 in             core reset, active low
   ``ctl_phase``       out   1          core_clk  north  560 out            high in a core cycle that ends on a
                                                                            ctl_clk edge
   ``ray_valid``       in    1          core_clk  south  500 in
   ``ray_ready``       out   1          core_clk  south  560 out
   ``ray_data``        in    272        core_clk  south  500 in
   ``part_valid``      in    1          core_clk  south  500 in
   ``part_ready``      out   1          core_clk  south  560 out
   ``part_data``       in    448        core_clk  south  500 in
   ``hit_valid``       out   1          core_clk  south  560 out
   ``hit_ready``       in    1          core_clk  south  500 in
   ``hit_data``        out   128        core_clk  south  560 out
   ``s_axi_aresetn``   in    1          ctl_clk   north  1,375 in           control reset, active low
   ``s_axi_awvalid``   in    1          ctl_clk   north  1,375 in
   ``s_axi_awready``   out   1          ctl_clk   north  1,375 out
   ``s_axi_awaddr``    in    8          ctl_clk   north  1,375 in           bits [1:0] ignored
   ``s_axi_wvalid``    in    1          ctl_clk   north  1,375 in
   ``s_axi_wready``    out   1          ctl_clk   north  1,375 out
   ``s_axi_wdata``     in    32         ctl_clk   north  1,375 in
   ``s_axi_wstrb``     in    4          ctl_clk   north  1,375 in           only bit 0 is used
   ``s_axi_bvalid``    out   1          ctl_clk   north  1,375 out
   ``s_axi_bready``    in    1          ctl_clk   north  1,375 in
   ``s_axi_bresp``     out   2          ctl_clk   north  1,375 out          always OKAY
   ``s_axi_arvalid``   in    1          ctl_clk   north  1,375 in
   ``s_axi_arready``   out   1          ctl_clk   north  1,375 out
   ``s_axi_araddr``    in    8          ctl_clk   north  1,375 in           bits [1:0] ignored
   ``s_axi_rvalid``    out   1          ctl_clk   north  1,375 out
   ``s_axi_rready``    in    1          ctl_clk   north  1,375 in
   ``s_axi_rdata``     out   32         ctl_clk   north  1,375 out
   ``s_axi_rresp``     out   2          ctl_clk   north  1,375 out          always OKAY
   ``scan_en``         in    1          core_clk  north  none               shift enable and clock-gate test enable,
                                                                            held in each mode
   ``scan_in``         in    72         core_clk  north  500 in             4 x ``LANES`` + 8 chains
   ``scan_out``        out   72         core_clk  north  560 out
   =================== ===== ========== ========= ====== ================== =========================================

Budgets are input and output delays against the mean clock arrival at the
port registers. The port driver and load and the shift-mode budgets are given
in *Hanksite-PSI specification*, section "Budgets". All outputs come from
flip-flops except ``s_axi_bresp`` and ``s_axi_rresp``, which are constant.
``scan_en`` has no budget, since each mode holds it by case analysis. Its
settling time is given in *Hanksite-PSI integration notes*, section "Scan".
The control port has no AXI4-Lite protection signals, and AWPROT and ARPROT
are left unconnected. Scan chain 4 k + j is chain j of lane k, and chains
4 x ``LANES`` to 4 x ``LANES`` + 7 are the top-level chains.

Pin order
---------

The south pins follow traversal's pin order, west to east. The order is kept
in one place, the south pin list of the top flow
(``flow/top/south_pin_order.txt``). The floorplan reads that list and places
the pins on M7 at eight tracks' pitch (0.512 um) in one span of 436.7 um
centred on the south edge. A bus runs from its bit 0 in the west to
its top bit in the east.

.. table:: South pins, west to east

   =============== ====================== =====
   positions       pins                   count
   =============== ====================== =====
   0               ``ray_valid``          1
   1               ``ray_ready``          1
   2 to 273        ``ray_data[0:271]``    272
   274             ``part_valid``         1
   275             ``part_ready``         1
   276 to 723      ``part_data[0:447]``   448
   724             ``hit_valid``          1
   725             ``hit_ready``          1
   726 to 853      ``hit_data[0:127]``    128
   =============== ====================== =====

The north pins sit on M7 four tracks apart. Each lane column has the
sixteen chain pins of its two lanes centred above it, and the other pins are
centred on ``clk`` at the middle of the die.

.. table:: North pins

   ================= ============================================================== =====
   place             pins, west to east                                             count
   ================= ============================================================== =====
   above column c    ``scan_in[4c:4c+3]``, ``scan_in[4c+32:4c+35]``,                16
                     ``scan_out[4c:4c+3]``, ``scan_out[4c+32:4c+35]``
   middle            ``scan_in[64:71]``, ``scan_en``, ``s_axi_aw*``, ``s_axi_w*``,  119
                     ``s_axi_b*``, ``rst_n``, ``clk``, ``ctl_phase``,
                     ``s_axi_aresetn``, ``s_axi_ar*``, ``s_axi_r*``,
                     ``scan_out[64:71]``
   ================= ============================================================== =====

Streams
-------

A stream transfer happens at each core edge where valid and ready are both
high. ``ray_ready`` and ``part_ready`` come from flip-flops and do not depend
on valid in the same cycle. The block keeps nothing from a valid without
ready, and traversal may drop ``ray_valid`` or ``part_valid`` before the
handshake. ``hit_valid`` stays high, with ``hit_data`` unchanged, until
``hit_ready`` takes the beat, and ``hit_ready`` may change in any cycle.

.. table:: Stream rates

   ========== ========================================================================
   stream     highest rate
   ========== ========================================================================
   rays       one every two cycles, since ``ray_ready`` is low in the cycle after a
              handshake
   particles  one a cycle
   hits       one beat a cycle. A record's three beats leave in consecutive cycles
              while ``hit_ready`` is high, and records are collected from the lanes
              at up to three in every 14 cycles (see *Hanksite-PSI
              specification*, section "Hit collection").
   ========== ========================================================================

Traversal must keep three rules:

- A particle is presented only after its ray's handshake. It may be presented
  in the next cycle.
- A tag is reused only once the third beat of the previous record of that tag
  has been accepted at the hit port, at the same edge as the new ray's
  handshake or earlier.
- A ``null`` particle has ``last`` set.

The outcome when a rule is broken is given under `Requests that meet`_.

``ray_ready`` is high only while a free context is reserved for the next ray
and the ray input register is free. It is low while all contexts are open or
closed, and while a checked ray waits for its lane's 24-cycle spacing between
ray loads. ``part_ready`` is high only while the top's particle queue can take
both the particle in its input register and one more. The queue fills, and
``part_ready`` falls, when its oldest particle waits for a credit of its
lane, for a ray load in the same cycle, or for the load of its ray.

Each ray's record leaves as three beats, beat 0 first, with the tag in bits
[15:0] of beat 0. The context is freed at the edge of the third beat's
handshake. Until then its tag is in use, and the block drops a ray that
carries it. Two records of one tag therefore leave in the order of their
rays.

Traffic order for full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block reaches its full rate of ``LANES``/24 tests per cycle under the
following traffic order:

- All 2 x ``LANES`` contexts hold a live ray. The rays were accepted with all
  contexts free, and ray i therefore holds context i.
- Traversal presents one particle a cycle, rotating over its live rays in the
  order they were accepted. Consecutive particles then go to consecutive
  lanes, and each lane gets two particles in every 2 x ``LANES``.
- A ray that ends is replaced by a new ray at the same place in the rotation.
  With all contexts in use, the new ray gets the context that the old ray's
  record frees, and the rotation keeps its lanes.
- ``hit_ready`` stays high.

The workload run of the testbench drives this order. It measures the rate
from ``TEST_COUNT`` reads a whole number of 24-cycle periods apart, taken
after all contexts are filled and before the first ``last`` particle. In that
window it reads exactly 666.7 tests per 1,000 cycles and 24 cycles per lane
test. The window leaves ray turnover out, and the replacement step above is
therefore not measured. Other orders give lower rates, which are quantified
in *Hanksite-PSI integration notes*, section "Throughput".

Lane ports
----------

All functional lane ports are registered on both sides of the boundary.
``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not.

.. table:: ``psi_lane`` ports

   ================== ===== ===== ================ ===========================================
   port               dir   width budget (ps)      meaning
   ================== ===== ===== ================ ===========================================
   ``clk``            in    1                      core clock
   ``rst_n``          in    1     700 in           fourth stage of the reset pipeline
   ``load_valid``     in    1     700 in           a load for this lane in this cycle
   ``load_kind``      in    1     700 in           1 for a ray, 0 for a particle
   ``load_slot``      in    1     700 in           ray slot of the load
   ``load_data``      in    448   700 in           ray (bits [271:0]) or particle
   ``credit``         out   1     700 out          one pulse for each freed particle entry
   ``test_done``      out   1     700 out          one pulse for each finished test
   ``rec_request``    out   1     700 out          high while a record is ready and not granted
   ``rec_grant``      in    1     700 in           one pulse grants one record
   ``rec_valid``      out   1     700 out          high for each of the three beats
   ``rec_data``       out   128   700 out          beat data, zero when ``rec_valid`` is low
   ``scan_en``        in    1     none             shift enable, held in each mode
   ``scan_in``        in    4     700 in           chain inputs
   ``scan_out``       out   4     700 out          chain outputs
   ================== ===== ===== ================ ===========================================

The hold minimum and the shift-mode budget of the lane ports are given in
*Hanksite-PSI specification*, section "Budgets".

``load_kind``, ``load_slot`` and ``load_data`` come from the stage register
of the lane's group and are shared by the lanes of that group. Only
``load_valid`` is separate for each lane. The lane clocks the load into its
input register only when its ``load_valid`` is high, and it acts on the
registered copy.

A grant seen in the lane's input register in cycle g gives beats 0, 1 and 2
on the lane's output registers in cycles g + 1, g + 2 and g + 3.
``rec_request`` falls in cycle g + 1 unless the other slot's record is also
ready. Beat 0 carries the ray slot in bit 19, which the top clears. The top
carries the grant and the beats through registers along the spine, with the
same latency from grant to collected beats at any lane position (see
*Hanksite-PSI specification*, section "Hit collection").

``test_done`` and ``credit`` pulse in the cycle after a test's final
comparison. Because all lanes run in step, up to ``LANES`` pulses of each
kind can occur in one cycle.

Control registers
-----------------

Registers are 32 bits wide at word addresses, decoded from address bits
[7:2]. A read of an address that is not listed returns zero, and a write to
it, or to a read-only register, is ignored. The response is OKAY in all
cases.

.. table:: Register map

   ======= ===================== ====== =================================================
   address name                  access content
   ======= ===================== ====== =================================================
   0x00    ``ID``                RO     0x50534901
   0x04    ``CONFIG``            RO     [7:0] ``LANES``, [15:8] contexts (2 x ``LANES``),
                                        0x00002010 with sixteen lanes
   0x08    ``STATUS``            RO     [0] core_reset, the core domain is in reset.
                                        [1] idle, no context is open or closed.
   0x0C    ``ERRORS``            RW1C   [0] unmatched, [1] tag_reuse, both sticky
   0x10    ``RAY_COUNT``         RO     ray handshakes, dropped rays included
   0x14    ``PARTICLE_COUNT``    RO     particle handshakes, dropped ones included
   0x18    ``TEST_COUNT``        RO     tests finished by the lanes
   0x1C    ``RECORD_COUNT``      RO     records whose third beat was accepted
   0x20    ``DROPPED_PARTICLES`` RO     particles that matched no open context
   0x24    ``DROPPED_RAYS``      RO     rays dropped for a reused tag
   ======= ===================== ====== =================================================

Counters are 32 bits and wrap. ``TEST_COUNT`` may step by up to ``LANES`` in
one core cycle. A write to ``ERRORS`` clears the flags whose bits are one in
``s_axi_wdata[1:0]`` when ``s_axi_wstrb[0]`` is set. A clear does not change
any counter.

Register timing
~~~~~~~~~~~~~~~

A read samples the core-domain registers at the control edge of its address
handshake. It returns the value that a register held in the core cycle ending
on that edge, which is its value after the previous core edge. The latency
from a port event to the first read that shows it is listed below.

.. list-table:: Event to register latency
   :header-rows: 1
   :widths: 40 35 25

   * - event, at core edge h
     - register
     - first read that shows it
   * - ray handshake
     - ``RAY_COUNT``
     - address handshake at h + 2
   * - particle handshake
     - ``PARTICLE_COUNT``
     - h + 2
   * - third beat handshake
     - ``RECORD_COUNT``
     - h + 2
   * - third beat handshake of the last busy context
     - ``STATUS.idle``
     - h + 1
   * - handshake of an unmatched particle
     - ``DROPPED_PARTICLES``, ``ERRORS.unmatched``
     - h + 3
   * - handshake of a ray whose tag is in use
     - ``DROPPED_RAYS``, ``ERRORS.tag_reuse``
     - h + 3
   * - lane ``test_done`` set at edge h
     - ``TEST_COUNT``
     - h + 3

A write to ``ERRORS`` takes effect when its address and data have both been
taken, at control edge W. The flags are cleared at core edge W + 1. A read
whose address handshake is at W still returns the flags as they were, and a
read at the next control edge, W + 2, returns them cleared. A flag set at
edge W + 1 itself stays set. An unmatched particle or a reused tag whose
handshake is at W - 1 or later therefore leaves its flag set, and one at
W - 2 or earlier is cleared.

AXI4-Lite channels
~~~~~~~~~~~~~~~~~~

Handshakes happen only at control edges, and the outputs change only there.
Write and read channels are independent.

.. table:: Channel timing

   ============================== ========================================================
   step                           timing
   ============================== ========================================================
   write address and data         Taken together or in either order. The first one is
                                  held, and its ready stays low until the write's
                                  response has been accepted.
   write                          done at the control edge that completes the pair (W)
   ``s_axi_bvalid``               high from W until the control edge with
                                  ``s_axi_bready``
   ``s_axi_awready``,             low from W until ``s_axi_bvalid`` falls, so the next
   ``s_axi_wready``               write completes two control cycles later at the
                                  earliest (core edge W + 4)
   read address                   taken at control edge X, the registers sampled at X
   ``s_axi_rvalid``               high from X until the control edge with
                                  ``s_axi_rready``
   ``s_axi_arready``              low from X until ``s_axi_rvalid`` falls, so the next
                                  read address is taken at core edge X + 4 at the
                                  earliest
   ============================== ========================================================

While both resets are asserted, all core edges are control edges and
``ctl_phase`` stays high. The timing of each reset at the ports is given in
*Hanksite-PSI specification*, section "Resets".

Requests that meet
------------------

The table gives the outcome when two requests meet on one address or
resource, or states that their order is free.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a ray and a particle handshake at one edge
     - Both are taken. The particle is looked up against the contexts open before the ray, so a particle of that ray is dropped as unmatched.
   * - a particle at the edge after its ray's handshake
     - The particle finds the ray's context.
   * - a ray load and a particle for the load word in one cycle
     - The ray load goes first and the particle waits at least one cycle, whatever their lanes.
   * - a ray load to a lane less than 24 cycles after the previous one
     - The ray waits in the input register with ``ray_ready`` low. It is sent 24 cycles after the previous load. Particles of its context wait in the particle queue, and those queued behind them wait too.
   * - a new ray whose tag's old record has its third beat handshake at the same edge
     - The new ray is accepted. The old context is free by the tag check in the next cycle.
   * - a new ray whose tag's old record has not had its third beat accepted (the old context open, or closed with its record in the lane or in the record buffers)
     - The ray is dropped, counted in ``DROPPED_RAYS``, sets ``tag_reuse``, and its context returns to free. The particles of that tag go to the open ray, or are dropped as unmatched when the old context is closed. The old record leaves whole.
   * - a particle whose tag matches no open context (never opened, closed, or a dropped ray's)
     - The particle is dropped, counted in ``DROPPED_PARTICLES`` and sets ``unmatched``.
   * - a context freed at edge h and a ray handshake at h + 1
     - The ray gets the context reserved before h. The freed context goes to a ray taken at h + 2 or later.
   * - a third beat handshake at edge h while a ray waits with all contexts in use
     - The context is free from edge h and ``ray_ready`` rises at h + 1, so the ray's handshake is at h + 2 at the earliest.
   * - grants to different lanes three cycles apart, an outer lane's first
     - Allowed. The first beat of any lane reaches the collection register seven cycles after its grant, and the two records follow each other on the chain without meeting. A lane is not granted again until its previous record's third beat is collected.
   * - requests from two or more lanes in one cycle
     - Round robin from the lane after the last one granted. A lane with two ready records sends the older first.
   * - records of different contexts
     - Order free. Two records of one tag cannot both be in flight, since a reuse before the old record's third beat is dropped.
   * - tests of several lanes finishing in one cycle
     - ``TEST_COUNT`` adds all of them, and all credits are returned.
   * - a credit return and a particle sent to one lane in one cycle
     - Both count, and the lane's credits stay the same.
   * - accepted hits on one ray in consecutive cycles
     - The second comparison sees the t_max left by the first. The ports cannot cause this, since a lane's tests finish 24 cycles apart.
   * - a clear and a flag set at one core edge
     - The flag stays set.
   * - an ``ERRORS`` write and a read of it at one control edge
     - The read returns the flags before the clear.
   * - a read of a counter that changes at the read's edge
     - The read returns the value before that edge.
   * - AXI accesses during a core reset
     - They complete. Counters and ``ERRORS`` read zero, ``STATUS`` reads 0x3, and a write to ``ERRORS`` has no effect.
   * - a stream handshake at A + 3 of a core reset, with A as in *Hanksite-PSI specification*, section "Resets"
     - Taken at the port and lost.
   * - a clear cut by a control reset
     - Applied when its write completed at a control edge up to C + 2, with C as in *Hanksite-PSI specification*, section "Resets". Abandoned otherwise.
