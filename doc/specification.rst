Hanksite-PSI specification
==========================

Hanksite-PSI tests rays against oriented disks for the ray-tracing core of the
GPU. Traversal sends a ray, then the particles in that ray's leaves, and we
return the four nearest accepted hits of each ray, sorted by distance. The
block is ``LANES`` identical lanes (``psi_lane``) under a control top
(``psi_top``) on ASAP7 at 800 MHz (1,250 ps). A lane finishes one test in
24 cycles, which gives the block ``LANES``/24 tests per cycle. With the
sixteen lanes we build, that is 0.667 tests per cycle, or 666.7 tests per
1,000 cycles.

The lanes are instantiated without parameter overrides and have no identity
pins. One hardened lane therefore serves all positions.

Sizing
------

``LANES`` is a constant of ``psi_pkg``. It is the even count of 12, 14 or 16
(two equal rows) that brings the placed cell count of the whole block nearest
336,000, counted as ``LANES`` times the placed cells of one lane plus the
placed cells of the top-level logic. We set it from the first placements,
where the lane had 19,114 cells after synthesis and 18,746 after placement,
and the top-level logic had 16,748 placed cells.

.. table:: Lane count from the first placement

   ======= ===================================== ===============
   LANES   placed cells                          total
   ======= ===================================== ===============
   12      12 x 18,746 + 16,748                  241,700
   14      14 x 18,746 + 16,748                  279,192
   16      16 x 18,746 + 16,748                  316,684
   ======= ===================================== ===============

Sixteen lanes is nearest. The block therefore has 32 contexts, two rows of
eight lanes and 72 scan chains (4 x 16 for the lanes and 8 for the top, as
described under `Scan`_).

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

A hit record is 384 bits, sent as three 128-bit beats. Beat 0 carries bits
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

All operations are IEEE 754 binary32 with round to nearest, ties to even, and
no fused operations. Subnormal inputs are read as zero of the same sign. A
result whose exponent before rounding lies below the normal range is flushed
to zero of the result's sign. This is the rule of the FP32 multiplier notes
(the section on normalization, rounding and overflow). Note that a sum of
normal numbers that falls below the normal range is exact and cannot round up
into it. Testing the exponent before rounding rather than after therefore
matters only for products. Overflow gives an infinity of the result's sign. A
NaN result is always the quiet NaN 0x7FC00000. The sum of two zeros of opposite sign,
and an exact cancellation, give +0.

Comparisons are ordered comparisons. Both operands are flushed first, +0 and
-0 are equal, and any comparison with a NaN is false.

The test
--------

A test checks one particle against its ray. Sums of three terms are taken as
(x + y) + z, component x first. The table lists the steps in data-flow order.
The schedule may issue independent operations in a different order.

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
and the particle is not null. The t_max of the final comparison is the ray's
current limit, which an earlier accepted hit of the same ray may have lowered
(see `Hit queue`_).

Reciprocal seed
~~~~~~~~~~~~~~~

The seed is read from a 64-entry table indexed by the six leading fraction
bits of den (bits [22:17]). For den with sign s, biased exponent E and index
i, the seed has sign s, biased exponent 253 - E and fraction T[i] in bits
[22:15] with bits [14:0] zero, where

    T[i] = round(256 (2 / (1 + (2 i + 1) / 128) - 1))

rounded to the nearest integer (no entry is a tie). T[0] is 252 and T[63]
is 1. The seed approximates 1 / den with a relative error of at most 0.83%
(at the ends of the interval of entry 3). Two Newton steps take it below the
rounding error of binary32.

.. table:: Seed special cases

   ================================ ===================
   den                              seed
   ================================ ===================
   E = 0 (zero or subnormal)        NaN (0x7FC00000)
   E = 255 (infinity or NaN)        NaN (0x7FC00000)
   E = 253 or 254                   zero of sign s
   otherwise                        as above
   ================================ ===================

With E of 253 or 254 the true reciprocal is below the normal range and the
seed is flushed. The test then gets a zero for t (or a NaN when num is
infinite or NaN).

Texture coordinates
~~~~~~~~~~~~~~~~~~~

The texture coordinates are tex = unorm16(w / 2), where the adder computes
w = u + 1. The convert takes w and gives a 16-bit unsigned integer.

.. table:: unorm16 convert

   ================================ ====================================================
   w                                tex
   ================================ ====================================================
   NaN, zero or negative            0
   2 or more, or +infinity          65535
   otherwise                        w / 2 x 65535 rounded to the nearest integer, ties
                                    to even, computed exactly from w's significand
   ================================ ====================================================

For example w = 1.0 gives 32767.5, which rounds to 32768, and w = 0.5 gives
16383.75, which rounds to 16384.

Hit queue
---------

Each ray slot of a lane has a queue of four entries, kept sorted by t with the
nearest first. An accepted hit is inserted behind all entries whose t is less
than or equal to the hit's t. A tie therefore goes behind the entries already
there.
When the queue already holds four entries, the fifth entry after the
insertion is dropped. When an insertion leaves the queue full, the ray's
t_max is set to the t of the last entry.

An insertion and its t_max update take one cycle. The final comparison reads
t_max from the register file in the same cycle as its insertion is made. The
update is written at the end of that cycle, and a comparison on the same ray
in the next cycle sees the new t_max. The update is written on a separate
path (see `Register file`_). The accept comes too late in the cycle to drive
a clock gate enable. The final comparison therefore always opens the t_max
entry of its slot, and when there is no update the entry takes back the value
it gave the comparison.

Because tests on one lane finish 24 cycles apart, traffic at the ports cannot
produce two insertions on one ray in consecutive cycles. The queue handles
that case anyway, and the queue test drives it.

Null particles
--------------

A particle with ``null`` set carries no disk. It takes a normal test slot
with its accept forced low and counts as a test. A null particle must have
``last`` set. A ray with no disks is closed by a single null particle, and a
ray of real particles may end with a null one.

Special cases
-------------

The cases below all follow from the rules above, because a NaN fails any
comparison.

.. table:: Outcome of special cases

   ========================================== ===============================================
   case                                       outcome
   ========================================== ===============================================
   den zero or subnormal                      seed NaN, t NaN, rejected
   products of n . d below the normal range   flushed to zero, den is zero and rejected
   den infinite or NaN                        seed NaN, t NaN, rejected
   den with E of 253 or 254                   t = 0, accepted when t_min <= 0 <= t_max and
                                              q <= 1
   t exactly t_min or exactly t_max           accepted (both bounds are inclusive)
   t one unit in the last place outside       rejected
   q exactly 1                                accepted
   t = -0 against t_min = +0                  equal, so accepted
   t_min negative                             hits behind the origin are accepted
   t_min or t_max NaN                         nothing is accepted for that ray
   t equal to an entry in the queue           inserted behind all entries of equal t
   t equal to t_max of a full queue           accepted, inserted fifth and dropped, which
                                              leaves the queue and t_max unchanged
   null particle                              rejected, counted as a test
   null particle without ``last``             rejected, counted as a test, and its context
                                              stays open
   ========================================== ===============================================

Lane
----

.. table:: Lane units

   ================ ===========================================================
   unit             content
   ================ ===========================================================
   intake           load input register, ray holding register, particle ring
                    of three entries, credit return, ray load into the file
   sequencer        24-position wheel, schedule decode, two test contexts,
                    registered read, write and operand selects
   register file    24 x 32 flip-flops, four read and three write ports, one
                    clock gate an entry, t_max update path
   operand network  read ports, particle words and the constants 2.0 and 1.0
   ``psi_fmul``     binary32 multiplier, two stages
   ``psi_fadd``     binary32 adder, two stages
   ``psi_fcmp``     seed table, comparisons, unorm16 convert, one stage
   hit queue        four entries for each ray slot, one-cycle insert
   record readout   ready slots in order, grant input, three-beat output
   ================ ===========================================================

The lane ports and their registers are described in *Hanksite-PSI
interface*, section "Lane ports".

Register file
~~~~~~~~~~~~~

.. table:: Register file entries

   ========== ==============================================================
   entries    content
   ========== ==============================================================
   0 to 7     ray slot 0 (o.x, o.y, o.z, d.x, d.y, d.z, t_min, t_max)
   8 to 15    ray slot 1, in the same order
   16 to 23   temporaries of both tests in flight
   ========== ==============================================================

.. table:: Register file write ports

   ================ ============================================================
   port             writes
   ================ ============================================================
   0                multiplier results, temporaries only
   1                adder results, temporaries only
   2                seed and ray load
   t_max update     separate input into entries 7 and 15
   ================ ============================================================

An operation issued in cycle i reads its operands in cycle i. The multiplier
and the adder write their result at the end of cycle i + 1, and an operation
issued in cycle i + 2 reads it from the file. The compare unit writes the
seed at the end of cycle i. All results go through the file, and there is no
bypass. The read, the operand select and the first half of each unit share
one cycle, which is why the file sits between its units (see `Floorplan`_).

Read ports are bound to units by the schedule. In the issue cycle each unit
input is therefore at most a two-way choice. Particle words and constants are
selected a cycle ahead into one register for the multiplier and one for the
adder.

.. table:: Operand sources

   ================ ============================================================
   unit input       source
   ================ ============================================================
   multiplier a     read port 0 (d or a temporary)
   multiplier b     read port 1 (a temporary) or a particle word of n, a or b
   adder a          read port 2 (a temporary), a word of c, or 2.0 or 1.0
   adder b          read port 3 (o or a temporary)
   compare a        read port 1 or 2 (den, t_min, t, q or w)
   compare b        read port 1 or 3 (t or t_max), or 1.0
   ================ ============================================================

Schedule
~~~~~~~~

The sequencer runs a modulo schedule on a wheel of 24 positions. The schedule
is produced by the scheduler of the model, which checks the limits below and
replays the table for overlaid tests. The table itself is the generated
document *Schedule*, and the schedule package in the RTL comes from the same
run.

.. table:: Schedule summary

   ============================ ==================================================
   item                         value
   ============================ ==================================================
   interval                     24 cycles (wheel positions 0 to 23)
   test length                  47 cycles, offsets 0 to 46
   tests in flight              two, one in each test context
   seed                         offset 11 (position 11), write port 2
   final comparison             offset 46 (position 22)
   ray load writes              positions 0 to 7, write port 2
   live temporaries             at most 8 in any position
   temporary lifetime           at most 24 cycles
   start decision               position 23, for a start at position 0
   ============================ ==================================================

In any position each unit issues at most one operation, and the file serves
at most four reads and three writes with both tests overlaid. The limit on a
temporary's lifetime keeps the same operation of the next test from
overwriting its entry while the value is still needed. The test contexts
alternate with the parity of the period, and the context of a test follows
from its start period.

At position 23 the sequencer starts the oldest waiting particle of the lane
when that particle's ray slot is loaded. Particles start in arrival order.
When the oldest cannot start, no test starts in that period. All lanes leave
reset on the same edge and their wheels run in step. They therefore start
their tests at position 0 and end them at position 22 of the same cycles.

Ray load
~~~~~~~~

A ray load is captured into the ray holding register. Its eight words are
written into the slot's entries at wheel positions 0 to 7, which all occur
within 24 cycles of the capture. The slot's loaded bit is set with the last
word, and no test starts on a slot that is not loaded. The top sends a lane
at most one ray load in any 24 cycles, which keeps the holding register free
for the next load.

Particle ring
~~~~~~~~~~~~~

The lane keeps its particles in a ring of three entries in arrival order, two
for the tests in flight and one for the next test. Because tests start and
finish in arrival order, an entry is free again by the time the ring's write
pointer comes back to it.

Credits
~~~~~~~

The top holds three credits for each lane and spends one for each particle it
sends. The lane returns a credit as one ``credit`` pulse in the cycle after a
test's final comparison, which frees the test's ring entry.

Record readout
~~~~~~~~~~~~~~

When the test of a ``last`` particle finishes, its slot's record is ready and
the lane raises ``rec_request``. All earlier tests of that ray have finished
by then, because tests finish in the order they start. After a grant the lane
sends the three beats of the oldest ready record in consecutive cycles on
``rec_valid`` and ``rec_data``. With the third beat the slot's queue is
emptied and its loaded bit cleared, and the slot waits for its next ray.

Top
---

.. table:: Top units

   ================ ===========================================================
   unit             content
   ================ ===========================================================
   ray intake       input register, reservation and allocation of the
                    2 x ``LANES`` contexts, tag table, ray load spacing
   particle intake  input register, tag lookup, three-entry queue of looked-up
                    particles, credit counters (three for each lane), drop of
                    unmatched particles
   load             the 448-bit load word with kind, slot and a valid for
   distribution     each lane, registered at the spine's centre and carried
                    outward through one stage register for every two lane
                    columns
   hit collection   round-robin grant, 128-bit OR chain with a beat valid
                    along the spine, three three-beat record buffers ahead of
                    the output register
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
handshake, and the port takes at most one ray every two cycles. The
reservation is a register, so a ray whose handshake is at edge e gets the
lowest context that was free after edge e - 2. A context freed at edge h
therefore goes to a ray taken at h + 2 or later. In the
following cycle its tag is compared against every other context that is
open or closed. When none has that tag, the context is opened with it,
and a particle presented in the cycle after the ray's handshake, or later,
finds it. When one has that tag, the ray is dropped, its context returns to
free, the sticky error flag ``tag_reuse`` is set and the ray is counted in
``DROPPED_RAYS``. A closed context keeps its tag until the third beat of its
record is accepted. Two records of one tag therefore cannot wait at the hit
port together. The rule that traversal follows when it reuses a tag is given
in *Hanksite-PSI interface*, section "Streams". A third beat accepted at edge
h frees its context at h. A ray whose handshake is also at h therefore finds
that context free at its check.

With all contexts free, consecutive rays go to lanes 0, 1, 2 and so on,
slot 0 first, then slot 1. When all contexts are in use, a waiting ray gets
the context that the next record frees.

A ray taken at edge h is sent on the load word at edge h + 2, or at the 24th
edge after its lane's previous ray load when that is later. It waits in the
input register until then with ``ray_ready`` low, and ``ray_ready`` can be
high again in the cycle that ends on the send.

Particles
~~~~~~~~~

A particle is looked up in the input register in the cycle after its
handshake, and a ``last`` particle closes its context at the end of that
cycle. A particle that matches no open context is dropped, counted in
``DROPPED_PARTICLES`` and sets the sticky error flag ``unmatched``. A matched
particle enters a queue of three entries in arrival order.
``part_ready`` is a register output and is high only while the queue can take
the particle in the input register and one more. A lookup therefore never has
to wait.

The queue's oldest particle is sent on the load word when its lane has a
credit, no ray load is sent in that cycle, and its ray's load has been sent.
Particles are sent in the order they were accepted, and a particle that cannot
go holds up those behind it.

Lane columns
~~~~~~~~~~~~

Lane k stands in column k mod (``LANES``/2), in the south row for
k < ``LANES``/2 and in the north row otherwise, and columns are numbered
from west to east. The columns below ``LANES``/4 (rounded down) are on the
west side of the spine's centre and the rest on the east side. A column's
distance from the centre counts from 0 at the column next to the centre, and
its group is that distance divided by two, rounded down. A side has
G = 2 groups with sixteen lanes.

.. table:: Lane positions with sixteen lanes

   ====== ======== ====== ===== =========================
   column side     group  lanes  stage registers of a load
   ====== ======== ====== ===== =========================
   0      west     1      0, 8  2
   1      west     1      1, 9  2
   2      west     0      2, 10 1
   3      west     0      3, 11 1
   4      east     0      4, 12 1
   5      east     0      5, 13 1
   6      east     1      6, 14 2
   7      east     1      7, 15 2
   ====== ======== ====== ===== =========================

Load distribution
~~~~~~~~~~~~~~~~~

The load word carries one transfer a cycle to one lane, with its kind, slot
and a valid bit for each lane. A ray load takes priority over a particle.
The word is registered at the spine's centre, as in a single load bus, and
then carried outward on each side through one stage register for every
group. The stage of group g feeds the lanes of its two columns and the
stage of group g + 1 (with 12 or 14 lanes a group may have a single
column). A lane of group g therefore takes its load from the stage register
of its group, g + 1 core cycles after the centre register, and each lane sees
the loads addressed to it in the order they were issued. Ray loads to one
lane are at least 24 cycles apart at the centre, and so at the lane.

Hit collection
~~~~~~~~~~~~~~

Lanes with a ready record raise ``rec_request``, which the top registers at
the centre. Because a record holds the chain for three cycles, the top grants
at most one lane in any three cycles. It grants round robin from the lane
after the last one granted, and only while one of its record buffers is free
for all three beats. The grant reserves that buffer.

In this section cycles count from the cycle in which the grant is decided
(x), and a register "collects" a beat when it shows it. A lane is not granted
again before the cycle in which the third beat of its previous record is in
the collection register (x + 9), and it therefore holds at most one grant.
The grant reaches lane k of group g through G - g registers after the
centre's grant register. An inner lane's grant thus takes one cycle more than
an outer lane's.

The lane sends its three beats without waiting. Each column ORs the beats of
its two lanes, each masked by the ``rec_valid`` of that lane, into a 128-bit
chain with a beat valid beside the data. The chain is registered after each
group's two columns. The west and east chains meet at the collection register
at the centre, where they are ORed once more. A beat of a lane in group g
passes g + 1 chain registers and the collection register. The extra grant
register of the inner lanes makes the first beat of any lane reach the
collection register the same number of cycles after its grant. Grants at
least three cycles apart therefore never meet on the chain.

.. table:: Latency by lane position with sixteen lanes (core cycles)

   ======================================== =========== ===========
   path                                     group 0     group 1
   ======================================== =========== ===========
   centre load register to lane input       2           3
   grant register to lane input             3           2
   lane beat register to collection         2           3
   grant decided to first beat collected    7           7
   grant decided to third beat collected    9           9
   credit pulse to credit counter           2           2
   ======================================== =========== ===========

The top has three record buffers. A buffer is complete after the third beat
is collected. Buffers are read into the hit output register in the order they
were granted. A buffer is free again at the third beat's handshake at the hit
port, which also frees the record's context.

The record rate is the number of records completed at the hit port per cycle
while finished records wait and ``hit_ready`` is high. A buffer is then held
about 14 cycles from its grant to the third beat's handshake, and the three
buffers collect up to three records in that time. The frozen design, with one
grant at a time and two buffers, took at most one record every 6 cycles. The
testbench's record_rate run measures the rate with all lanes holding finished
records. Its floor is the frozen design's figure from the same run, 32 records
in 187 cycles or 0.1711 records per cycle (0.1667 after the first eight
records), measured on the RTL of RTL freeze.
With three buffers and ``hit_ready`` high, the same run must also see three
records complete in every 14 cycles once the first eight records have left
(0.2143 records per cycle), which is the rate of the revised design.

Beat 0 of the lane port carries the ray slot in bit 19, which the collection
register passes to the buffer's slot and clears in the record. The top does
not rely on a lane's ``rec_data`` being zero while its ``rec_valid`` is low,
because the mask keeps a stale beat off the chain.

Credit loop
~~~~~~~~~~~

A lane's ``credit`` pulse is registered once at the centre, and the credit
counter holds the returned credit two cycles after the pulse. A particle sent
in that cycle is in the centre load register one cycle later and in the lane's
input register g + 1 cycles after that. The loop from a freed entry to the
next particle in the lane's input register thus closes within 6 cycles at
any lane position. Because two of the lane's three entries are held by tests for
up to 48 cycles, the loop must close within one 24-cycle period. It does so
with 18 cycles to spare.

Status
~~~~~~

The counters and error flags are in the core domain. Each event is registered
once before it reaches its counter or flag, which keeps port inputs away from
the carry chains. In each core cycle the tests counter adds the number of lanes whose
``test_done`` is set. Tests that finish in the same cycle, as they do when
lanes run in step, are therefore all counted. ``RAY_COUNT`` and
``PARTICLE_COUNT`` count all handshakes, dropped rays and particles
included.

Clocking
--------

.. table:: Clocks

   ========== ========================================= =========================
   clock      source                                    period
   ========== ========================================= =========================
   core_clk   port ``clk``                              1.25 ns (func), 10 ns (shift)
   ctl_clk    output of the divider clock gate          2.5 ns (func), 10 ns (shift)
   ========== ========================================= =========================

The control clock is the core clock with every other pulse removed by a clock
gate. Each edge of ctl_clk is therefore an edge of core_clk, and all
transfers between the domains are synchronous. The divider is one flip-flop,
``ctl_phase``, which toggles on each core edge, enables the gate, and drives
the output port ``ctl_phase``. It is high in each core cycle that ends on a
ctl_clk edge, and the AXI4-Lite master uses it to tell which core edges are
control edges.

The divider is cleared only while both resets are asserted, when the first
stage of the core reset pipeline and the synchronized control reset are both
low. Both are core-domain flip-flops. While the divider is cleared,
``ctl_phase`` is held high and the gate is open. ctl_clk then runs at the core
rate, and the control domain's synchronous reset sees edges. A reset of one
domain alone does not change ctl_clk or ``ctl_phase``. In shift mode
``scan_en`` opens all clock gates, and the control domain shifts at the core
rate.

A write-one-to-clear of the error flags is held for a whole control cycle in
the control domain. The core domain applies it only in the first core cycle
of that control cycle, where ``ctl_phase`` is low. A clear therefore lasts
one core cycle.

Resets
------

Both resets are active low. ``rst_n`` resets the core domain and the lanes,
and ``s_axi_aresetn`` resets the control domain. Every flip-flop has a
synchronous reset or none. ``rst_n`` is timed as a core input.
``s_axi_aresetn`` keeps its input budget against ctl_clk, but the block takes
it through a two-stage synchronizer on the core clock. This is because ctl_clk
has an edge in each core cycle while the divider is cleared, and a release of
the port would have only 1,250 ps to meet its 1,375 ps budget at a flip-flop
on ctl_clk.

``rst_n`` is sampled by a core flip-flop and passes through a pipeline of
four stages. The fourth stage is the input register of each lane. The top
keeps a copy of that stage, and the top and the lanes therefore enter and
leave reset on the same edge. The stream ready and valid flip-flops take a
reset one cycle ahead of the rest. No port then takes a transfer at the edge
where the core reset takes hold.

Reset timing is counted from four core edges. A is the core edge that first
samples ``rst_n`` low and R the one that first samples it high. C and D are
the core edges at which the synchronizer's first stage first samples
``s_axi_aresetn`` low and high. A master that drives the port from control
edge X has it sampled at X + 1 or X + 2, depending on the delay within the
budget. A sample taken while the port changes can resolve either way, which
moves C or D by one edge.

The output of the control reset synchronizer clears the divider together
with the first stage of the core pipeline (see `Clocking`_). The control
domain's reset ``ctl_rst_n`` comes from a core flip-flop, which falls at the
core edge after the synchronizer's output falls and rises at the fifth core
edge after the synchronizer's output rises. The release therefore reaches the
control flip-flops over a core-to-control path, which is timed at one core
period and holds in either phase of the divider.

The hold of five core edges keeps the control domain out of the edges that
the clear lets through at the core rate. The clear ends at the latest when
the synchronizer's output rises, at D + 1. In that case the control edge at
D + 2 still comes one core period after the one before, and D + 4 and D + 6
are the first two divided edges. With ``ctl_rst_n`` rising at D + 6, the
control domain takes its reset at both divided edges and runs from D + 8.
When the clear ends earlier, more divided edges fall before the release. One
divided edge in reset would already leave all control flip-flops in their
reset state, and we take two for margin. A hold of four core
edges would release at D + 5 and give only one.

.. table:: Reset timing

   ============================================== ==============================================
   event                                          edge
   ============================================== ==============================================
   ``ray_ready``, ``part_ready``, ``hit_valid``   low from A + 3
   top and lanes reset                            at A + 4 and every edge until R + 3
   ``STATUS.core_reset`` reads 1                  for reads whose address handshake is at A + 4
                                                  to R + 3
   top and lanes run                              from R + 4
   ``ray_ready`` and ``part_ready``               high from R + 4, so the first handshake is at
                                                  R + 5
   ``ctl_rst_n``                                  low from C + 2, high from D + 6
   control slave reset                            at every control edge from C + 3 to D + 6
   divider cleared                                ``ctl_phase`` is set high at every edge from
                                                  max(A, C + 1) + 1 to min(R, D + 1), so every
                                                  edge from max(A, C + 1) + 2 to
                                                  min(R, D + 1) + 1 is a control edge
   control slave runs                             from the first control edge after D + 6 (K),
                                                  which is D + 8 when R is after D, and D + 7
                                                  or D + 8 otherwise
   AXI4-Lite readies                              high from K, so the first handshake is at
                                                  K + 2
   ============================================== ==============================================

.. table:: Reset behaviour

   ================== ======================================================
   reset              effect
   ================== ======================================================
   ``rst_n``          Contexts, tag table, credits, buffers, lanes, counters
                      and error flags are cleared. Rays, particles and
                      records in flight are lost, including a transfer
                      taken at A + 3. The stream ports are closed. The
                      control domain runs on. An AXI read of a counter or
                      of ``ERRORS`` returns zero, ``STATUS`` reads 0x3
                      (core_reset and idle) once the reset has taken hold,
                      and a write to ``ERRORS`` has no effect.
   ``s_axi_aresetn``  The AXI4-Lite slave returns to idle, and a transfer in
                      progress is abandoned without a response. The ready and
                      valid outputs of the port are low. A clear whose write
                      completed at a control edge up to C + 2 is still
                      applied. The core domain runs on, its counters keep
                      counting and its flags are kept.
   both               Both of the above, and the divider is cleared, with
                      ``ctl_phase`` high and ctl_clk at the core rate until
                      one of the resets is released. The control slave stays
                      in reset through the first two divided control edges
                      after the clear ends.
   ================== ======================================================

.. table:: Minimum reset lengths

   ================== ===================== ==================================================
   reset              minimum               reason
   ================== ===================== ==================================================
   ``rst_n``          14 core cycles        The pipeline's flip-flops have no reset, so four
                                            cycles fill it from any state. A beat of an outer
                                            lane then passes up to three more top registers
                                            (two chain registers and the collection register)
                                            before a record buffer, and a load up to two
                                            stage registers before a lane, so seven cycles
                                            leave no beat or load in flight when the top
                                            leaves reset. We ask for twice the need.
   ``s_axi_aresetn``  4 control cycles      A low held for one control cycle at the port is
                      (8 core cycles)       sampled low by the synchronizer at one core edge
                                            or more, and ``ctl_rst_n`` then stays low for at
                                            least five core cycles, which take in two control
                                            edges. Four control cycles are four times the
                                            need.
   both               14 core cycles,       The synchronizer's output is low after the second
                      together              core edge, the divider is cleared at the third,
                                            and from the fourth every core edge is a control
                                            edge that resets the slave. The core reset still
                                            needs seven cycles, and 14 are twice that.
   ================== ===================== ==================================================

The testbench applies each reset at its minimum length, alone and
together, in mid-traffic and from a random start.

Control registers
-----------------

The control port is AXI4-Lite with 32-bit data and an 8-bit byte address in
the control domain. The register map, the access rules and the register
timing are given in *Hanksite-PSI interface*, section "Control
registers".

Scan
----

All flip-flops are scan flip-flops, in chains of at most 1,000 flip-flops. A
lane has four chains of 1,004 flip-flops in the trial build. The lane's count
was fixed before this limit and is kept. The top-level flip-flops (about
7,400 after the spine's revision) take eight chains, and all 72 chains reach
the top ports ``scan_in`` and ``scan_out``. ``clk``, ``scan_en``, ``scan_in``
and ``scan_out`` cross the lane boundary without registers, which lets shift
and capture reach all lanes on the same edge. ASAP7 scan flip-flops have an
inverted output, and the chains invert with it. Clock gates are instances of
one wrapper whose test enable is ``scan_en``.

Floorplan
---------

Lane floorplan
~~~~~~~~~~~~~~

The lane's pins are on its south edge, which faces the spine in both rows.
They are placed west to east in the order of the lane's data flow, and
alternate between M3 and M5 at about one pin every 2.5 M3 tracks. An M5 pin
keeps 0.1 um clear of the M5 supply straps. We split the pins over two layers
because with all 595 pins on M3 they took every second M3 track, and the
detailed router could not clear M2 and M3 behind them (run record *Lane clock
tree and routing*).

.. table:: Lane pin order, west to east

   ====== ===========================================================================
   count  pins
   ====== ===========================================================================
   3      ``load_valid``, ``load_kind``, ``load_slot``
   448    ``load_data[0]`` to ``load_data[447]``
   11     ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
   5      ``rec_grant``, ``rec_request``, ``rec_valid``, ``credit``, ``test_done``
   128    ``rec_data[0]`` to ``rec_data[127]``
   ====== ===========================================================================

The lane is placed without unit regions, and the placer puts the register
file between the multiplier and the adder by their connections. The runs up
to lane-route-8 kept the multiplier, the file and the adder in inclusive
regions in a strip across the middle of the core, so that the file abutted
both units. In those runs legalization moved the repair's buffers within the
full adder's region, and the global-route stage lost its repair (+0.2 ps
before legalization, -148.1 ps after it). The router left most of its markers
in that region. Placed without the regions, the same netlist ended the
global-route stage at -1.4 ps (run record *Lane clock tree and routing*,
lane-probe-2). The regions remain a flow setting (``UNIT_REGIONS``), which is
off, and the floorplan check fails on a database that has them.

The outline comes from the cell area, with flip-flops counted as their scan
twins, at the starting utilization (see `Outline at RTL freeze`_). Its aspect
is chosen so that two rows of lanes with 12 um channels and the spine make a
2:1 die. A lane w wide and
h high with n lanes a row gives n w + (n - 1) 12 = 2 (2 h + spine), which the
lane flow solves with w h equal to the core area, n = ``LANES``/2 and the
43.2 um spine of the top's track budget.

Top floorplan
~~~~~~~~~~~~~

The die is a 2:1 rectangle with its long edge south. Two rows of
``LANES``/2 lanes face a horizontal spine across the middle of the die, and
the south row is mirrored about the x axis, which turns the pin edge of each
lane toward the spine. Lanes step by a multiple of eight sites and therefore
sit on the same M3 and M5 tracks. Channels between neighbouring lanes are at
most 12 um. The top-level cells are placed in the spine only, 2 um clear
of the lanes' pins.

The 854 stream pins lie in one span centred on the south edge, on M7 at
eight tracks' pitch. Their order, pitch and span width are given in
*Hanksite-PSI interface*, section "Pin order". Their wires run north on M7
over the lanes and channels of the south row, which the lanes leave free, to
the port registers in the spine above the span. At three tracks' pitch, the
smallest pitch allowed, the datapath's registers and their hold buffers stood
so densely above a 164 um span that global routing left 24,544 units of
overflow. At eight tracks, with the control block's columns eight register
widths apart, it left 917 (runs top-spine-2 and top-spine-6 of the run
table).

The wide datapath is laid out bit-sliced in pin order across the span. The
particle port register, the particle queue's entries and the load word's
centre register of bit i stand above particle pin i, and ray bit i is brought
to load bit i. The collection register, the record buffers and the hit output
register stand above the hit pins. The tag table, credits, allocation and
control sit at the middle of the span, and each load stage and chain register
stands at the columns of its group.

Clock, resets, AXI4-Lite, ``ctl_phase``, the scan enable and the top-level
chains enter on the north edge on M7, centred on ``clk`` at the middle of the
die. They come down over the north row to the control logic at the spine
centre. The chains of each lane enter and leave on north pins above its
column.

The spine height comes from a track budget. At 70% use of M4 (48 nm pitch)
and M6 (64 nm pitch) a micron of spine carries
0.7 x (1 / 0.048 + 1 / 0.064) = 25.5 wires. The frozen 43.2 um spine
therefore has about 1,100 tracks at that use. Only a few groups of wires
should cross a cut through the spine's centre, or at either end of the pin
span. They are the load word (about 460 wires with its valids), one hit chain
(129), the ray bits that cross to their load bits, and the lanes' control
wires (about 32 on a side, for requests, grants, credits and ``test_done``).
That is about 600 to 750 wires in all. The top flow counts the nets that
cross each cut on the placed top and fails above 1,100. The first routed top
had the stream pins spread over the whole south edge, a central AND-OR
collection bus and a broadcast load bus. It had about 2,000 nets across the
centre and left 1,043 units of global-route overflow there (top-clean-1).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared at commit 6380495, and the outline below is fixed
with it. After freeze an RTL change needs a reason from a report, a review
or a failing test. The spine's revision after the first routed top (load
distribution, hit collection on an OR chain, three record buffers, the core
reset's length and the top's chains) is such a change. Its reasons are the
overflow, router markers, shorts, slew and hold misses of top-clean-1, and it
leaves the lane, its ports and the outline unchanged.

The lane's cells, with flip-flops counted as their scan twins, take
2,958.0 um2 after synthesis. At the starting utilization of 56% the lane core
is 2,958.0 / 0.56 = 5,282 um2. With eight lanes a row, the die condition
8 w + 7 x 12 = 2 (2 h + 43.2) and w h = 5,282 give a core of
51.57 x 102.60 um on whole sites and rows. The lane's margins (0.54 um on
three sides, 1.08 um on the pin edge) make the lane 52.65 x 104.22 um. The
die height is made up of the two lane rows, the 43.2 um spine and a core
margin of 1.08 um at the top and bottom. That gives
2 x 104.22 + 43.2 + 2 x 1.08 = 253.8 um, and the width is twice that. Lanes step by a whole number of eight-site units
(0.432 um), which leaves channels of 11.718 um.

.. table:: Frozen outline

   ================================= =============================================
   item                              value
   ================================= =============================================
   die, 2:1 with the long edge south 507.6 x 253.8 um, 128,828.9 um2
   lane                              52.65 x 104.22 um, 5,487.2 um2
   lane core                         51.57 x 102.60 um at 56% starting utilization
   spine                             43.2 um
   channels                          11.718 um
   ================================= =============================================

Levels and layers
-----------------

.. table:: Levels

   ============ ==================== =========== ================================================
   level        routing              static drop supply
   ============ ==================== =========== ================================================
   ``psi_lane`` M1 to M5 (signals    1.0%        M1 and M2 rails, and M5 straps of 0.12 um at
                M2 to M5, clock                  5.4 um pitch over the full height as block pins
                M4 and M5)
   ``psi_top``  M1 to M7             2.0%        M8 and M9 mesh of 1.6 um straps at 10.8 um
                                                 pitch, stacked vias from M8 to the lanes' M5
                                                 straps, and M1 and M2 rails and M5 straps in
                                                 the spine
   ============ ==================== =========== ================================================

The two drops add. Together they stay within 3% per rail, provided each level
is analysed from the points where current really enters it. The top is fed
from bumps on M9, 50 um apart for each rail, with the two rails offset by
half a pitch. Each bump feeds the nearest M9 strap of its net. The lane's M5
straps take current only at the top's stacked vias, where an M8 strap of the
same net crosses them. The lane's analysis is therefore fed at those points
alone and not over the whole strap, and current that flows along M5 between
two stacks is counted in the lane's 1.0%. The stacks lie 10.8 um apart on each
strap, and the longest stretch of strap without one is 10.8 um in both rows
(north lanes are upright, south lanes mirrored). For example, at 25 uA per um
drawn along a strap of 3 ohm per um, a stretch of 10.8 um drops about 1.1 mV,
where 20 um would drop 3.75 mV. Both sets of points are generated from the
top's power grid and committed with the sign-off configurations.
``make feed-points`` fails when they no longer match the grid.

LVT is the main threshold flavour, SLVT is held to 28% of cells, and RVT may
be used to recover leakage.

Budgets
-------

.. table:: Timing budgets

   =================================== ====================================================
   item                                value
   =================================== ====================================================
   uncertainty                         30 ps setup, 8 ps hold, 5% derate early and late
   corners                             setup at SS 0.63 V 100 C, hold at SS and FF
   stream ports                        500 ps input, 560 ps output delay, against the mean
                                       clock arrival at the port registers
   ``rst_n``, ``ctl_phase``,           as the stream ports
   ``scan_in``, ``scan_out``
   ``scan_en``                         none: each mode holds it by case analysis; it
                                       settles within the limit of *Hanksite-PSI
                                       integration notes*, section "Scan"
   AXI4-Lite ports                     1,375 ps each way, against ctl_clk
   shift mode ports                    3,000 ps each way, ``scan_en`` excepted
   port driver and load                BUFx4_ASAP7_75t_L, 5 fF
   lane ports, functional              700 ps each way, at least 100 ps (hold),
                                       ``scan_en`` excepted
   lane ports, shift                   3,000 ps each way, at least 100 ps (hold),
                                       ``scan_en`` excepted
   =================================== ====================================================

Lane port budgets
~~~~~~~~~~~~~~~~~

A functional lane port meets a spine register of the top up to about 450 um
away. At SS a DFFHQNx1 gives 49 ps from clock to output. Four BUFx4 repeaters
on 112 um segments of M4 take 57 + 3 x 69 ps, with 4 x 24 ps of wire
(Elmore). That is 409 ps in all, or 430 ps with the 5% derate. We give the
top 700 ps each way, which leaves it about 270 ps for the skew between its
spine registers and the lane, detours and the uncertainty. The lane keeps
1,250 - 700 - 30 = 520 ps for its paths between port and register. At FF the
same path takes 24 ps and 29 + 3 x 34 ps, 147 ps with the early derate. A
lane input therefore changes no sooner than 100 ps after the clock, and an
output may change up to 100 ps before the top's register would lose it.

Results
-------

The register file's share of lane cell area and its worst read paths into
the execution units are reported for each lane instance of the routed top
by ``make regfile-report``, from flat timing at SS with both levels'
extracted parasitics. The figures below are from top-route-16 on
lane-route-14 (*Hanksite-PSI runs*), both signed off; top-route-15 on
lane-route-10 read 16.78%, +142.8 ps and +16.9 ps. No timing
exception touches a read path. The worst paths run from
``u_regfile/entries[145]_reg`` to ``u_fmul/row_sum_q[25]_reg`` and from
``u_regfile/entries[158]_reg`` to ``u_fadd/sum_q[22]_reg`` in each instance.

.. table:: Register file by lane instance

   ================== =============== ================ ============== ==========
   instance           share of area   into multiplier  into adder     exceptions
   ================== =============== ================ ============== ==========
   ``gen_lane[0]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[1]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[2]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[3]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[4]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[5]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[6]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[7]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[8]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[9]``    16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[10]``   16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[11]``   16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[12]``   16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[13]``   16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[14]``   16.92%          +150.1 ps        +13.0 ps       0
   ``gen_lane[15]``   16.92%          +150.1 ps        +13.0 ps       0
   ================== =============== ================ ============== ==========
