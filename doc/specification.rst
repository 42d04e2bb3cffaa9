Hanksite-PSI specification
==========================

Hanksite-PSI tests rays against oriented disks for the ray-tracing core of the
GPU. Traversal sends a ray, then the particles in that ray's leaves, and we
return the four nearest accepted hits of each ray, sorted by distance. The
block is ``LANES`` identical lanes (``psi_lane``) under a control top
(``psi_top``) on ASAP7 at 800 MHz. A lane finishes one test every 24 cycles,
so the block does ``LANES``/24 tests per cycle, 0.5 with twelve lanes.

``LANES`` is a constant of ``psi_pkg`` and is 12, 14 or 16. The lanes are
instantiated without parameter overrides and have no identity pins, so one
hardened lane serves every position.

Formats
-------

Bit 0 is the least significant bit. A vector is three binary32 words x, y, z
from the low bits up.

.. table:: Stream formats

   ======== ===== ==========================================================
   stream   width fields
   ======== ===== ==========================================================
   ray      272   origin o [95:0], direction d [191:96], t_min [223:192],
                  t_max [255:224], tag [271:256]
   particle 448   centre c [95:0], normal n [191:96], axis a [287:192],
                  axis b [383:288], particle id [407:384], tag [423:408],
                  last [424], null [425], reserved [447:426]
   ======== ===== ==========================================================

The axes a and b are the disk's in-plane axes divided by its radius, so a
point r in the plane lies on the disk when (r . a)\ :sup:`2` + (r . b)\ :sup:`2`
<= 1. Reserved bits are ignored.

A hit record is 384 bits sent as three 128-bit beats, beat 0 carrying bits
[127:0].

.. table:: Hit record

   =========== ==========================================================
   bits        field
   =========== ==========================================================
   [15:0]      tag of the ray
   [18:16]     count of valid entries, 0 to 4
   [31:19]     zero
   [119:32]    entry 0 (nearest)
   [207:120]   entry 1
   [295:208]   entry 2
   [383:296]   entry 3
   =========== ==========================================================

An entry is particle id [23:0], t [55:24] (binary32), u [71:56] and v [87:72]
(unorm16). Entries beyond the count are zero.

Arithmetic
----------

Every operation is IEEE 754 binary32 with round to nearest, ties to even, and
no fused operations. Subnormal inputs are read as zero of the same sign. A
result whose exponent before rounding lies below the normal range is flushed
to zero of the result's sign. This is the rule of the FP32 multiplier notes
(the section on normalization, rounding and overflow). Because an addition of
normal numbers whose exact result is below the normal range is exact, the
rule only changes multiplications. Overflow gives an infinity of the
result's sign. Every NaN result is the quiet NaN 0x7FC00000. The sum of two
zeros of opposite sign, and an exact cancellation, give +0.

Comparisons are ordered comparisons. Both operands are flushed first, +0 and
-0 are equal, and any comparison with a NaN is false.

The test
--------

A test takes one particle against its ray. Sums of three terms are taken as
(x + y) + z, component x first. The steps are in data-flow order, and the
sequencer may issue independent operations in any order.

.. table:: Operation sequence

   =============================== ===================================== ======
   result                          operations                            count
   =============================== ===================================== ======
   e = c - o                       e.x = c.x - o.x, likewise y, z        3 add
   den = n . d                     (n.x d.x + n.y d.y) + n.z d.z         3 mul, 2 add
   num = n . e                     (n.x e.x + n.y e.y) + n.z e.z         3 mul, 2 add
   x0 = seed(den)                  seed table                            1 cmp
   x1 = x0 (2 - den x0)            p = den x0, s = 2 - p, x1 = x0 s      2 mul, 1 add
   x2 = x1 (2 - den x1)            as for x1                             2 mul, 1 add
   t = num x2                                                            1 mul
   r = t d - e                     r.x = t d.x - e.x, likewise y, z      3 mul, 3 add
   u = r . a, v = r . b            (r.x a.x + r.y a.y) + r.z a.z         6 mul, 4 add
   q = u u + v v                                                         2 mul, 1 add
   tex_u = unorm16((u + 1) / 2)    w = u + 1, then convert               1 add, 1 cmp
   tex_v = unorm16((v + 1) / 2)    likewise                              1 add, 1 cmp
   accept                          t_min <= t, q <= 1, t <= t_max        3 cmp
   =============================== ===================================== ======

That is 22 multiplications, 19 additions and six compare or convert
operations. The test accepts when t_min <= t, t <= t_max and q <= 1 all hold
and the particle is not null. A NaN fails every comparison, so a zero,
infinite, NaN or flushed denominator rejects the particle.

The t_max of the final comparison is the ray's current limit, which an
earlier accepted hit of the same ray may have lowered (see `Hit queue`_).

Reciprocal seed
~~~~~~~~~~~~~~~

The seed is read from a 64-entry table indexed by the six leading fraction
bits of den (bits [22:17]). For den with sign s, biased exponent E and index
i, the seed has sign s, biased exponent 253 - E and fraction T[i] in bits
[22:15] with bits [14:0] zero, where

    T[i] = round(256 (2 / (1 + (2 i + 1) / 128) - 1))

rounded to the nearest integer (no entry is a tie). T[0] is 252 and T[63]
is 1. The seed is thus about 1 / den with a relative error of at most 0.83%
(at the ends of entry 3's interval), and
two Newton steps take it below the rounding error of binary32.

.. table:: Seed special cases

   ================================ ===================
   den                              seed
   ================================ ===================
   E = 0 (zero or subnormal)        NaN (0x7FC00000)
   E = 255 (infinity or NaN)        NaN (0x7FC00000)
   E = 253 or 254                   zero of sign s
   otherwise                        as above
   ================================ ===================

With E of 253 or 254 the true reciprocal is below the normal range, so the
seed is flushed, and t comes out as a zero (or a NaN when num is infinite or
NaN).

Texture coordinates
~~~~~~~~~~~~~~~~~~~

tex = unorm16(w / 2) with w = u + 1 computed by the adder. The convert takes
w and gives a 16-bit unsigned integer:

- w NaN, zero or negative: 0.
- w >= 2: 65535.
- otherwise w / 2 lies in (0, 1), and tex is w / 2 x 65535 rounded to the
  nearest integer, ties to even, computed exactly from w's 24-bit significand.

For example w = 1.0 gives 32767.5, which rounds to 32768, and w = 0.5 gives
16383.75, which rounds to 16384.

Hit queue
---------

Each ray slot of a lane has a queue of four entries kept sorted by t,
nearest first. An accepted hit is inserted behind every entry whose t is less
than or equal to its own, so a tie goes behind the entries already there.
When the queue already holds four entries the last entry after the insertion
(the fifth) is dropped. When an insertion leaves the queue full, the ray's
t_max is set to the t of the queue's last entry.

An insertion and its t_max update take one cycle. The final comparison of a
test reads t_max in the same cycle as its insertion is made, and the update
is written at the end of that cycle, so a comparison in the next cycle on the
same ray sees the new t_max. Tests on one lane finish 24 cycles apart, so the
ports never produce two insertions on one ray in consecutive cycles, but the
queue is built and tested for it.

Null particles
--------------

A particle with ``null`` set carries no disk. It takes a normal test slot
with its accept forced low and counts as a test. A null particle must have
``last`` set, so a ray with no disks is closed by a single null particle, and
a ray of real particles may end with a null one.

Lane
----

.. table:: Lane units

   ================ ===========================================================
   unit             content
   ================ ===========================================================
   intake           load capture, ray holding register, particle buffer of three
                    entries, credit return, ray load into the register file
   sequencer        schedule table, two test contexts, operand and destination
                    selects
   register file    24 x 32 flip-flops, four read and three write ports, one
                    clock gate an entry
   operand network  register file ports, particle fields, constants 2.0 and 1.0
   ``psi_fmul``     binary32 multiplier, two stages
   ``psi_fadd``     binary32 adder, two stages
   ``psi_fcmp``     seed table, comparisons, unorm16 convert, one stage
   hit queue        four entries for each ray slot, one-cycle insert, record
                    readout in three beats
   ================ ===========================================================

Register file
~~~~~~~~~~~~~

Entries 0 to 7 hold ray slot 0 (o.x, o.y, o.z, d.x, d.y, d.z, t_min, t_max),
entries 8 to 15 ray slot 1 in the same order, and entries 16 to 23 are the
temporaries of both tests in flight. Each of the multiplier, the adder and
the compare unit has its own write port.

An operation issued in cycle i reads its operands from the file, the particle
fields or the constants in cycle i. The multiplier and the adder write their
result into the file at the end of cycle i + 1, so an operation issued in
cycle i + 2 reads it from the file. The compare unit writes at the end of
cycle i. Because every result is written into the file at the end of the
unit's last stage, no bypass around the file is needed.

Schedule
~~~~~~~~

The sequencer runs a modulo schedule with an interval of 24 cycles. A test
starts in the first cycle of a period and finishes within 48 cycles, so at
most two tests are in flight, one in each test context. The schedule table is
produced by the scheduler of the model and is committed with its generator.
The scheduler checks, in every cycle of the period and with both tests
overlaid:

- each unit issues at most one operation;
- the file serves at most four reads and three writes;
- the temporaries of both tests fit in the eight entries 16 to 23;
- eight cycles of the period leave the compare unit's write port free, for
  the ray load;
- a test finishes within 48 cycles.

A test starts on the oldest waiting particle of the lane at the beginning of a
period when that particle's ray slot is loaded. When no particle can start,
the period passes without a test.

Ray load
~~~~~~~~

A ray load is captured into the ray holding register. Its eight words are
written into the slot's entries in the eight reserved cycles of the period,
which all occur within 24 cycles of the capture. The slot's loaded bit is set
when the last word is written, and no test starts on a slot that is not
loaded. The top sends a lane at most one ray load in any 24 cycles, so the
holding register is always free when a load arrives.

Record readout
~~~~~~~~~~~~~~

When the test of a ``last`` particle finishes, its slot's record is ready and
the lane raises ``rec_request``. All earlier tests of that ray have finished
by then, because tests finish in the order they start. After a grant the lane
sends the three beats of the oldest ready record in consecutive cycles on
``rec_valid`` and ``rec_data``. Beat 0 of the lane port carries the slot in
bit 19, which the top clears. The slot's queue is then emptied and its loaded
bit cleared, and the slot waits for its next ray.

Credits
~~~~~~~

The particle buffer has three entries, two for the tests in flight and one
for the next test. The top holds three credits for each lane and spends one
for each particle it sends. The lane returns a credit, one ``credit`` pulse,
when a test finishes and frees its buffer entry.

Top
---

.. table:: Top units

   ================ ===========================================================
   unit             content
   ================ ===========================================================
   ray intake       input register, reservation and allocation of the
                    2 x ``LANES`` contexts, tag table of open contexts
   particle intake  input register, tag lookup, three-entry queue of looked-up
                    particles, credit counters (three for each lane), drop of
                    unmatched particles
   load bus         one 448-bit bus with kind, slot and a valid for each lane,
                    broadcast to all lanes, registered at the spine
   hit collection   round-robin grant, AND-OR collection bus along the spine,
                    two three-beat record buffers ahead of the output register
   status           counters and sticky error flags, in the core domain
   control          AXI4-Lite slave and register decode, in the control domain
   clocking         divider clock gate, reset pipelines to the lanes
   ================ ===========================================================

Contexts
~~~~~~~~

There are 2 x ``LANES`` contexts. Context k is lane k mod ``LANES``, slot
k div ``LANES``. A context is free, open (from its ray's handshake until its
``last`` particle is accepted at the particle port) or closed (from then
until the third beat of its record is accepted at the hit port). Only open
contexts match particles.

The ray intake keeps the lowest-numbered free context reserved for the next
ray, and ``ray_ready`` is high only while a context is reserved and the
input register can take a ray. A ray is given the reserved context at its
handshake. In the following cycle its tag is compared against the open
contexts. When no open context has that tag, the context is opened with it,
and a particle presented in the cycle after the ray's handshake, or later,
finds it. When an open context already has that tag, the ray is dropped, its
context returns to free, the sticky error flag ``tag_reuse`` is set and the
ray is counted in ``DROPPED_RAYS``. Traversal must reuse a tag only after the
previous ray of that tag has had its ``last`` particle accepted in an earlier
cycle.

With the lowest-free rule and every context free, consecutive rays go to
lanes 0, 1, 2 and so on, slot 0 first, then slot 1.

Particles
~~~~~~~~~

Every particle is looked up in the input register in the cycle after its
handshake, and a ``last`` particle closes its context at the end of that
cycle. ``part_ready`` is a register output and is high only while the input
register and the queue behind it can take the particle in any case, so a
lookup is never delayed. A particle that matches no open context is dropped,
counted in ``DROPPED_PARTICLES`` and sets the sticky error flag
``unmatched``. A matched particle enters the queue, and the queue's oldest
particle is sent on the load bus when its lane has a credit, no ray load is
sent in that cycle and its ray's load has already been sent. Particles are
sent in the order they were accepted.

Load bus
~~~~~~~~

The load bus carries one transfer a cycle to one lane. A ray load takes
priority over a particle. The top spaces the ray loads of one lane at least
24 cycles apart, and a ray waiting for its lane's spacing holds only the
particles of its own context.

Hit collection
~~~~~~~~~~~~~~

Lanes with a ready record raise ``rec_request``. The top grants one lane at a
time, round robin from the lane after the last one granted, and only while
one of its two record buffers is free. After a grant the top waits for the
granted lane's three beats before the next grant. The record buffers are read
in the order they were filled into the output register, one beat per
accepted transfer. The context is freed when the third beat is accepted at
the hit port.

Status
~~~~~~

The counters and error flags are in the core domain. The tests counter adds
the number of lanes whose ``test_done`` is set in each core cycle, so tests
that finish in the same cycle are all counted.

Clocking
--------

.. table:: Clocks

   ========== ========================================= =========================
   clock      source                                    period
   ========== ========================================= =========================
   core_clk   port ``clk``                              1.25 ns (func), 10 ns (shift)
   ctl_clk    output of the divider clock gate          2.5 ns (func)
   ========== ========================================= =========================

The control clock is the core clock with every other edge removed by a clock
gate, so every edge of ctl_clk is an edge of core_clk and every transfer
between the domains is synchronous. The divider is one flip-flop,
``ctl_phase``, which is high in each core cycle that ends on a ctl_clk edge
and drives the output port ``ctl_phase``. The AXI4-Lite master uses it to
tell which core edges are control edges.

The divider is cleared only while both resets are asserted. While it is
cleared the gate is held open and ``ctl_phase`` is high, so ctl_clk runs at
the core rate and the control domain's synchronous reset sees edges. A reset
of one domain alone never changes ctl_clk or ``ctl_phase``. In shift mode
``scan_en`` opens every clock gate, so the control domain shifts at the core
rate.

A write-one-to-clear of the error flags is held for a whole control cycle in
the control domain, and the core domain applies it in the first core cycle of
that control cycle only, so a clear lasts exactly one core cycle.

Resets
------

Both resets are synchronous, active low and timed as inputs. ``rst_n``
resets the core domain and the lanes, and ``s_axi_aresetn`` resets the
control domain. Every flip-flop has a synchronous reset or none.

.. table:: Reset behaviour

   ================== ======================================================
   reset              effect
   ================== ======================================================
   ``rst_n``          Contexts, tag table, credits, buffers, lanes, counters
                      and error flags are cleared. Rays, particles and
                      records in flight are lost. ``ray_ready``,
                      ``part_ready`` and ``hit_valid`` are low. The control
                      domain runs on, and an AXI read of a core register
                      returns its reset value (``STATUS.core_reset`` set).
                      A write to ``ERRORS`` has no effect.
   ``s_axi_aresetn``  The AXI4-Lite slave returns to idle, and a transfer in
                      progress is abandoned without a response. The ready and
                      valid outputs of the port are low. The core domain runs
                      on, its counters keep counting and its flags are kept.
   both               Both of the above, and the divider is cleared.
   ================== ======================================================

``rst_n`` is sampled by a core flip-flop and passes through a pipeline of
four flip-flops (the last in each lane), and the top's core logic is reset by
the same fourth stage. ``rst_n`` must be held low for at least 8 core cycles,
which clears the pipeline, the lanes and the longest lane handshake (the
three beats of a record). The stream ports open (``ray_ready`` and
``part_ready`` may rise) at the earliest 4 and at the latest 8 core cycles
after the first core edge that samples ``rst_n`` high.

``s_axi_aresetn`` is sampled by a control flip-flop. It must be held low for
at least 4 control cycles (8 core cycles), which covers the longest AXI4-Lite
handshake of the slave. While both resets are asserted the control clock runs
at the core rate, so a release of ``s_axi_aresetn`` in that state must meet
the core clock's input budget.

Control registers
-----------------

The control port is AXI4-Lite with 32-bit data and an 8-bit byte address in
the control domain. The register map and the access rules are given in the
interface document.

Scan
----

Every flip-flop is a scan flip-flop in a chain. A lane has four chains and
the top's own flip-flops five, and all chains reach the top ports
``scan_in`` and ``scan_out``. ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` cross the lane boundary without registers, so shift and capture
reach every lane on the same edge. Clock gates are instances of one wrapper
whose test enable is ``scan_en``.
