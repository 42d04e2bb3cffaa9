Hanksite-PSI design review
==========================

The design was reviewed before implementation in three independent reads,
each working only from the requirements and the design description. One read
covered ordinary operation, one covered limits and mode changes, and one
covered budgets. The table gives each fault with the case that shows it and
the fix. The design was changed for every row but DR-25, which corrected the
design description only. The last column names the runs that cover each row,
and their results are listed under `Covering runs`_.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 8 30 28 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - With every context live, a ray is taken into the intake register and waits for a context. Its particles arrive from the next cycle, find no tag and are dropped, including its ``last``. The context then never closes and the block deadlocks. A reused tag sends a new ray's particles to the old context.
     - ``ray_ready`` is high only while a free context is reserved. The tag table entry is visible to a particle in the next cycle. Only open contexts match, and a tag is reused only after the old record's third beat is accepted (DR-17).
     - Bench ``review`` (a particle in the cycle after a waiting ray's handshake with every context busy, and tag reuse while the old record is held by ``hit_ready`` low), ``errors`` (reuse right after the ``last`` particle, and a ray on an open tag), ``registers``.
   * - DR-2
     - serious
     - Counters and flags on the 400 MHz clock sample one-cycle core events on every other edge, so a correct block reads 250 tests per kcycle.
     - Counters and flags live in the core domain and are read over the synchronous path. The tests counter adds the popcount of ``test_done``. A clear lasts one core cycle.
     - Bench ``review`` (all sixteen lanes finishing in one cycle, drops in both phases), ``registers`` (every counter read in both phases at one latency, clear timing), ``workload`` (exactly 666.667 and 24.000). Clocking unit bench.
   * - DR-3
     - serious
     - Three beats are in flight when ``hit_ready`` falls, and a single output register loses two of them.
     - Two three-beat record buffers ahead of the output register. A lane is granted only with a free buffer, and the context is freed on the third beat's handshake.
     - Bench ``backpressure`` (``hit_ready`` low in each beat and for 150-cycle stretches, records compared whole), ``review``.
   * - DR-4
     - serious
     - A ray's eight words have no write slots and no holding register, so the first test can read d before it is written.
     - Each lane has a ray holding register, eight reserved port-2 writes a period and a loaded bit for each slot. A lane takes one ray load in 24 cycles.
     - Bench ``review`` (a ray followed at once by its particle on lanes busy with their other slot). Scheduler test (the checker rejects an overbooked port and a ray load on a compare write).
   * - DR-5
     - serious
     - The throughput window rested on a condition inside the design, and the rate depends on particle order.
     - The rotation order under which ``LANES``/24 holds is specified. The window is set by register reads a whole number of periods apart. Random order is reported for information.
     - Bench ``workload`` and ``random``.
   * - DR-6
     - serious
     - A 10 um spine has 364 horizontal tracks on M4 and M6 against about 1,100 wires crossing its centre.
     - Spine height from a track budget at 70% use of M4 and M6, 43.2 um for 1,100 wires, with the die grown to match.
     - Trial top global route on an estimated lane outline (no overflow, but 80% of the tracks in use). The top global route on the routed lane's outline, with the spine's straps 21.6 um apart and M6 and M7 derated by 0.1, left an overflow of 1,043 after ten rounds, most of it at the spine's centre. Detailed routing of that database left 3,572 router markers after four passes (2,953 on top-route-7). This fault is therefore not yet shown fixed (run record *Top clock tree and routing*, and the sign-off record, top-clean-1).
   * - DR-7
     - serious
     - Any single reset on the divider stops ctl_clk, runs it at the core rate or leaves it unknown.
     - The divider is cleared only while both resets are asserted, with its gate held open.
     - Bench ``reset_core``, ``reset_control``, ``reset_random``. Clocking unit bench, also in four-state Icarus. Four-state run of the whole top (``make xcheck``).
   * - DR-8
     - serious
     - Registering ``scan_en`` and scan data at the lane boundary shifts chain data into ``scan_en`` or delays shift and capture in the lanes.
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` cross the lane boundary unregistered.
     - Scan shift simulation of the routed lane and of the routed top through its lanes (``make scan-shift-lane``, ``make scan-shift-top``), shift-mode timing of the routed lane and of the routed top (top-route-7).
   * - DR-9
     - serious
     - The sizing rule can give 13 or 15 lanes.
     - ``LANES`` is 12, 14 or 16, chosen from placed cell counts. It is 16.
     - Run record *Lane sizing*.
   * - DR-10
     - minor
     - A ``null`` particle was both untested and rejected, and a null ``last`` that skips the pipeline releases the record before earlier tests finish.
     - A null particle takes a normal slot with accept forced low and counts as a test.
     - Bench ``special`` and ``review`` (a ray of one real particle then a null ``last``, and a ray of a null ``last`` alone).
   * - DR-11
     - minor
     - The constant 0.5 cost two more multiplications, 24 of 24 multiplier slots.
     - The halving belongs to the unorm16 convert.
     - Scheduler test (22 multiplications).
   * - DR-12
     - minor
     - Accepts on one lane are 24 cycles apart, so no port-level test reaches the consecutive-insert path.
     - A queue-level test with inserts on one ray in consecutive cycles.
     - Queue test.
   * - DR-13
     - minor
     - M6 is horizontal, so stream wires cannot run north on it.
     - North-south stream wires on M7, with the south pins on M7.
     - Top global route on the routed lane's outline, with the stream pins on M7 (run record *Top clock tree and routing*). The overflow there is horizontal.
   * - DR-14
     - minor
     - Two top chains of about 2,200 flip-flops double the shift time.
     - Chains of at most about 1,000 flip-flops.
     - Scan chain report of the trial build (lane 4 x 1,004, top 5 x 930). Scan shift simulation of the routed lane and of the routed top (``make scan-shift-lane``, ``make scan-shift-top``).
   * - DR-15
     - minor
     - The sizing rule divided a placed-cell target by synthesized counts, though placement adds 8 to 24%.
     - ``LANES`` from the lane's placed cell count.
     - Run record *Lane sizing*.
   * - DR-16
     - serious
     - While both resets are asserted ctl_clk has an edge every 1,250 ps, but ``s_axi_aresetn`` is timed at 1,375 ps against ctl_clk and was registered on ctl_clk. Its release can make that flop metastable, and the divider clear and the control domain's release can fall around a clock edge.
     - ``s_axi_aresetn`` goes through a two-stage synchronizer on the core clock. The divider clear reads its output and the core reset's first stage. ``ctl_rst_n`` is a core flip-flop that rises five core edges after the synchronizer's output. The control domain therefore takes its reset at two divided edges after the clear. The port keeps its budget, and its path to the first stage has a maximum delay of one control period and no hold check.
     - Bench ``reset_release``. Clocking unit bench, also in four-state Icarus. Early sign-off of the top's constraints on the synthesized netlist.
   * - DR-17
     - serious
     - A tag was compared only with open contexts, so traversal could reuse it once the old ray's ``last`` was accepted while the old record still waited at the hit port. Two records of one tag could then leave in either order.
     - A tag may be reused only once the old record's third beat has been accepted, at the new ray's handshake edge or earlier. The tag check compares the ray's tag with every context that is not free and drops a ray that matches, with ``DROPPED_RAYS`` and ``tag_reuse``.
     - Bench ``tag_reuse``, ``errors``. Ray intake unit bench.
   * - DR-18
     - serious
     - The lane's M5 straps are its supply pins, and the top feeds them only through the stacked vias where M8 crosses. With whole pins as ideal sources the lane's analysis leaves out the drop along M5 between stacks, and the top's ends at those pins. Both levels can then pass while the real drop exceeds 3%.
     - The lane's IR analysis is fed only at the positions of the top's M8-to-M5 via stacks (10.8 um apart on each strap), and the top's at bumps 50 um apart on M9. Both sets are generated from the top's power grid and checked against it by ``make feed-points``.
     - Sign-off IR check of both levels with those feed points.
   * - DR-19
     - serious
     - On an OR chain an outer lane passes more chain registers than an inner one. With an outer lane granted in cycle x and an inner lane in x + 3, the outer lane's third beat and the inner lane's first beat reach the collection register together, the OR merges them and every later record is misframed. Waiting for each record before the next grant would cost record rate.
     - The grant reaches an inner lane through one more register than an outer lane. The first beat of any lane is then collected seven cycles after its grant. Three record buffers keep the record rate above the frozen design's.
     - Bench ``spine_grants`` (an outer lane's grant followed three cycles later by an inner lane's, records compared whole) and ``record_rate`` on the frozen and the revised design.
   * - DR-20
     - serious
     - With the port registers above their pins but the load word and collection registers at the centre, every stream bit still runs along the spine, about 1,110 wires just outside the centre against 1,100 tracks at 70% use, before the centre logic and the straps.
     - The wide datapath is placed bit-sliced in pin order across a centred pin span, and each lane's chains have north pins above its column. The top flow counts the nets across the cuts.
     - Cut count on the placed top, and a top global route with no overflow.
   * - DR-21
     - serious
     - The frozen top masked each lane's ``rec_data`` in its AND-OR. In an OR chain a stale beat left on an idle lane's port would be ORed into every beat of another lane's record with no error.
     - Each lane's beat enters its OR stage masked by that lane's ``rec_valid``. The lane port keeps ``rec_data`` zero while ``rec_valid`` is low, and the top does not rely on it.
     - Bench ``stale_beat`` (records from two lanes in turn with the earlier lane's last beat held on its port).
   * - DR-22
     - minor
     - The core reset's minimum length covered only the lane reset pipeline. An outer lane's last beat passes up to three more top registers and could reach a record buffer after the top leaves reset.
     - The minimum ``rst_n`` length is 14 core cycles, twice the reset pipeline plus the deepest lane-to-top register path.
     - Bench ``reset_in_flight`` (a reset of exactly 14 cycles with an outer lane's record in flight, then traffic).
   * - DR-23
     - minor
     - The credit loop had been checked against three 24-cycle periods, but two entries are held by tests for up to 48 cycles, so the loop has one period.
     - The loop from a freed entry to the next particle in the lane closes within 6 cycles at any lane position. The latencies by position are given in *Hanksite-PSI specification*, section "Hit collection".
     - Bench ``outer_workload`` (exactly ``LANES``/24 tests per cycle with the outermost lanes busy).
   * - DR-24
     - minor
     - The revision adds about 2,700 top flip-flops, about three chains more than the five of 1,000.
     - The top has eight chains of at most 1,000 flip-flops, and the ports follow.
     - Scan shift through every chain of the routed top.
   * - DR-25
     - minor
     - The design description still allowed tag reuse once the old ray's ``last`` was accepted.
     - The text follows DR-17. No design change.
     - Bench ``tag_reuse``.

Covering runs
-------------

Bench runs are the runs of the top-level testbench, selected with
``+test=``, built with Verilator from the current RTL at the 1,250 ps clock.
Each bench run checks the port rules in each cycle, in addition to its test
cases. The bench figures below are from ``make bench-probes`` on commit
bea924d, which builds sign-off's eleven bench runs with the lane-port checks,
and all eleven passed. The queue test drives the lane's hit queue and
register file directly, and the scheduler test checks the committed schedule
and its checker.

.. list-table:: Covering runs
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - items
     - result
   * - bench ``smoke``
     - none, the model's first case end to end
     - pass
   * - bench ``special``
     - DR-10, the special cases of the specification
     - pass
   * - bench ``errors``
     - DR-1
     - pass
   * - bench ``backpressure``
     - DR-3
     - pass, beats held back 66, 29 and 38 cycles
   * - bench ``workload``
     - DR-2, DR-5
     - pass, 784 tests in 1,176 cycles, 666.667 tests per kcycle, 24.000 cycles per lane test, 16 lanes
   * - bench ``random``
     - DR-5
     - pass, 1,426 tests in 7,848 cycles, 181.702 tests per kcycle. The frozen RTL read 185.099 (the top's recorded figure, top-clean-1).
   * - bench ``registers``
     - DR-1, DR-2
     - pass, each counter follows its events at one fixed latency in both phases of ctl_clk, ``ERRORS.unmatched`` is set 2 cycles after the particle's handshake, a write whose address comes 1 to 3 control cycles ahead of its data acts on the address taken at its handshake while ``s_axi_awaddr`` shows another register's address, and a write to ERRORS whose data comes 2 or 3 control cycles ahead of its address acts on the clear bits taken at its handshake while ``s_axi_wdata`` and ``s_axi_wstrb`` show their complement
   * - bench ``reset_core``
     - DR-7
     - pass
   * - bench ``reset_control``
     - DR-7
     - pass
   * - bench ``reset_random``, seeds 1 and 2
     - DR-7
     - pass
   * - bench ``review``
     - DR-1, DR-2, DR-3, DR-4, DR-10
     - pass
   * - queue test
     - DR-12
     - pass, 4,059 cycles, 871 inserts, 611 t_max updates, 44 comparisons decided by the previous cycle's update, no mismatch
   * - scheduler test
     - DR-4, DR-11
     - pass, 13 tests, 8 of them broken schedules that the checker must reject
   * - clocking unit bench, Verilator and four-state Icarus
     - DR-2, DR-7, DR-16
     - pass, with ``ctl_rst_n`` low from C + 2 and high from D + 6, and the control domain first running at D + 8 when the control reset is released first
   * - run record *Lane sizing*
     - DR-9, DR-15
     - 16 lanes, the count nearest 336,000 placed cells
   * - scan chain report of the trial build
     - DR-14
     - lane chains of 1,004 flip-flops, top chains of 930
   * - trial top global route on an estimated lane outline
     - DR-6
     - no overflow, 797 of 900 M4 and 461 of 675 M6 tracks at the spine's centre
   * - scan shift simulation of the routed lane (``make scan-shift-lane``)
     - DR-8, DR-14
     - pass, 4 chains of 1,004 flip-flops in 1,260 shift cycles (lane-clean-1)
   * - scan shift simulation of the routed top with its lanes' routed netlists (``make scan-shift-top``)
     - DR-8, DR-14, DR-24
     - pass through all 72 chains, the lanes' 64 and the top's 8, of 927 to 1,004 flip-flops in 1,260 shift cycles (top-probe-4 on lane-route-10). It fails on top-route-8, whose netlist gives ``scan_out[66]`` and ``scan_out[68]`` two drivers each. The flow's fix for those nets (commit 5925ac4) has not yet been run on a routed top. The frozen spine's top passed through 69 chains of 931 to 1,004 (top-clean-1 on lane-clean-1).
   * - shift-mode timing
     - DR-8
     - The routed lane passes setup and hold in both modes, with hold +7.0 ps at SS and FF (lane-route-10, sign-off). Its shift setup was last recorded on its own on lane-clean-1, +6.7 ns. Sign-off of the routed top times both modes and reads setup -14.6 ps at SS and hold +10.2 ps at SS and -1.0 ps at FF (top-route-8). These are the worst of the two modes, and no figure for shift mode alone is recorded.
   * - top global and detailed route on the routed lane's outline
     - DR-6, DR-13, DR-20
     - On the revised spine both routes of the global-route stage ended with no overflow (top-gr-11), and the routed top has no router marker, short or open. The deck found no marker beyond a stock block's classes in the 266 windows it ran (top-route-8, sign-off). The frozen spine's top left an overflow of 1,043 after ten rounds, mostly on M6, M4 and M2 at the spine's centre, and 3,572 router markers after detailed routing (top-clean-1).
   * - cut count on the placed top (the placement stage's cut check)
     - DR-20
     - 390, 857 and 601 nets at the west end, the centre and the east end of the pin span, against a budget of 1,100 (top-gr-8, commit 6d3682c). The counts of top-route-8's placement are not recorded.
   * - four-state simulation of the whole top (``make xcheck``)
     - DR-7
     - pass on the RTL and on both levels' synthesized netlists, 400 cycles after both resets at their minimum length, no control output unknown
   * - bench ``reset_release``
     - DR-16
     - pass, with the assertion on control edges active in every run. It failed on the RTL before the fix.
   * - bench ``tag_reuse``
     - DR-17, DR-25
     - pass, with new rays on the old tag one cycle before, at and one cycle after the old record's third beat. It failed on the RTL before the fix (``DROPPED_RAYS`` read 0 where 1 was due).
   * - sign-off IR check of both levels with the committed feed points
     - DR-18
     - pass on the routed lane fed at the top's via stacks, 0.22% on VDD and 0.17% on VSS against 1% (lane-route-10). The routed top fed at its bumps passes with 1.45% on VDD and 1.47% on VSS against 2% (top-route-8). The frozen spine's top read 2.12% on VDD and 2.04% on VSS (top-clean-1).
   * - ray intake unit bench
     - DR-17
     - pass, a ray on a closed context's tag dropped, a ray taken at its tag's release edge accepted, 20,000 random cycles against the bench's model
   * - early sign-off of the top's constraints
     - DR-16
     - pass on a synthesized netlist with the early lane views (lock, sdc, constrained and exceptions), two endpoints under exceptions, longest maximum delay 2.5 ns
   * - bench ``spine_grants``
     - DR-19
     - pass, 8 of 8 rounds with an outer lane's grant followed three cycles later by an inner lane's, and 13 such pairs in all with the two runs of every lane's records (``hit_ready`` always high, and then high at random in 60% of cycles). The lane-port checks count the pairs.
   * - bench ``record_rate``
     - DR-19
     - pass, 32 records in 146 cycles or 0.2192 records per cycle, and 0.2143 over the 24 records after the first eight, against floors of 0.1711 and 0.2142. The same run on the frozen RTL read 0.1711 and 0.1667 (*Hanksite-PSI specification*, section "Hit collection").
   * - bench ``stale_beat``
     - DR-21
     - pass, eight pairs of records from two lanes, with two records matched in each. In six pairs the later lane's record passed while the earlier lane's port held its last beat, or ones in one of them, and in two the records were sent together. The lane-port checks hold the stale beat, and sign-off's bench build does not have them.
   * - bench ``reset_in_flight``
     - DR-22
     - pass, 16 core resets of exactly 14 cycles, 10 of them taking hold with lane 0's record in flight, and a record from new traffic after each
   * - bench ``outer_workload``
     - DR-23
     - pass, 400 tests in 600 cycles from ray 0 and again from ray 7, 666.667 tests per kcycle, 24.000 cycles per lane test
