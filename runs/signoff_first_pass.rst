First sign-off pass
===================

The sign-off command ran on the routed lane of lane-route-2 in groups, each
with an output folder of its own, so that groups could run side by side
while the top was still in global routing: function (lock, design, bench,
coverage, mutants), timing, layout, decks, logic, gate-level simulation and
the project checks. The top had no routed database, so its function groups,
the size check on its synthesized netlist and an early run on its clock-tree
database ran. Flow and RTL are those of commit f797089.

.. table:: Lane sign-off groups

   ============ ========= ====================================================
   group        verdict   items that failed
   ============ ========= ====================================================
   function     pass      none; coverage 99.4% of lines, 99.1% of branches;
                          mutants 27 of 30 and 19 of 20
   timing       fail      setup/func/SS -185.8 ps, 304 of 8,002 endpoints;
                          slew at 67 pins (worst 853 ps against 320 ps)
   layout       fail      routing: 3,088 router markers, 881 shorts
   decks        fail      drc: 227 markers in six classes; lvs: 51 shorts
   logic        fail      rtl: 1,373 registers differ; structure: 38 unread
                          load-bus inputs, since listed under allow
   gatesim      pass      24 of 24 items, synthesized and final netlists
   project      fail      record: no figures, since the checks ran in groups
   ============ ========= ====================================================

Everything else passed at the lane. Hold holds in both modes at every
corner (+28.5 ps at SS, +4.1 ps at FF). The clocks check passes with a port
skew of 34.4 ps at SS against its 62.5 ps bound, a clock slew of 28.3 ps and
a tree of 4,016 clock pins. The static drop, fed only at the top's via
stacks, is 0.30% on VDD and 0.22% on VSS at 3.56 mW (TT, the workload run),
against the lane's 1.0%. Equivalence of the synthesized and final netlists,
crossings, placement, the grid, power, corners, parasitics, sdc,
constrained and exceptions pass::

    FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -0.18577 ns (at least 0), read_select[41]_reg/QN to u_fadd/sum_q[24]_reg/D;
          304 of 8002 endpoints miss, by 10.55 ns in all
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD pass 0.30286 % (at most 1), 2.12 mV at wire3887 (10.098, 70.47)

The setup miss, the slew misses, the router markers, the DRC markers and the
LVS shorts all lie in or beside the adder's region (runs/lane_route.rst).
The rtl check's mismatch sits on registers whose names synthesis changed
(``u_hit_queue.count``, ``u_intake.wheel``, and an unnamed ``_17821_``), and
the registers that depend on them. The synthesized and final netlists are
proved equal, so the question is between the RTL and synthesis, and it has
not been analysed yet.

At the top, bench, coverage (99.6% and 99.4%) and mutants (28 of 30 and 18
of 20) pass, and the synthesized netlist has 13,943 cells of its own against
the limit of 24,000. The early run on the clock-tree database of top-route-2
passes sdc (20 of 20), constrained (19 of 19), exceptions (3 of 3) and taps
in both modes, with 32,596 endpoints timed and two under exceptions (the
control reset's synchronizer).

Own checks
----------

.. table:: Own checks

   ===================== =============================== ============================================
   check                 database                        result
   ===================== =============================== ============================================
   scan-shift-lane       lane 6_final                    pass, 4 chains of 1,004, 1,260 shift cycles
   lane-targets          lane 6_final, extracted         utilization 61.7%, SLVT 3.4%, pins 595 in
                                                         order on M3 and M5, register file 16.3% of
                                                         cell area; read path -172.1 ps (fail)
   clock-report-lane     lane 6_final, extracted         SS 221.7 to 318.5 ps, skew 96.8 ps;
                                                         FF 126.7 to 198.8 ps, skew 72.1 ps
   top-targets           top 4_cts                       widest channel 11.718 um, SLVT 0.48%, pass
   clock-report-top      top 4_cts, lane 6_final views   spine registers 279.1 to 602.1 ps at SS
                                                         (mean 558.1), lane clock pins 279.1 to
                                                         280.7 ps, ctl_clk registers 565.3 to 566.6 ps
   flat-timing           both levels' 4_cts, estimated   func SS setup -16.1 ps inside a lane, hold
                                                         -16.4 ps at part_data[126] (fail)
   ===================== =============================== ============================================

The top's register group spreads over 323 ps at SS, and its lowest arrival
equals the lanes' clock pins (279.1 ps), so the spread has not yet been
split between clock-gated spine registers and the report's grouping. The
mean (558.1 ps) sits close to a lane's registers, its pin at 280 ps plus
the lane's own 240 to 260 ps.

Not run: the top's layout, timing, logic, decks and gate-level checks (no
routed database), scan shift through the top's chains on a routed netlist,
flat timing on extracted parasitics, and ``make signoff`` end to end. The
flat run also showed a hold miss of -65.0 ps in shift mode from
``s_axi_aresetn`` into the control synchronizer's first stage, which had
its exceptions in functional mode only. Shift mode now has the same pair
(a maximum delay of one shift period and no hold check), with its reason,
and the early run of the top on its clock-tree database passes constrained
(19 of 19), exceptions (3 of 3) and sdc (20 of 20) with it.

Whole runs on both routed levels
--------------------------------

Each level then had a whole run of the sign-off command, in both modes and
every group, with the configuration of commit 07037c3: the lane on
lane-route-2 (about two hours at four cores) and the top on top-route-5 with
lane-route-2's views and GDS (about 1 h 40 min at six cores)::

    SIGNOFF OPEN psi_lane (not signed off): 20 passed; open: rtl, routing, drc, lvs, slack, electrical, record
    SIGNOFF FAIL psi_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement, macros,
      grid, power, ir, corners, parasitics, sdc, constrained, exceptions; open: structure, routing, drc, lvs,
      slack, clocks, electrical, levels, record

Every check the top failed, it failed only on its pending row, whose item
now passes. Those fourteen rows are removed. Structure listed the AXI4-Lite
port's constant OKAY responses and 37 unread address and data bits, which
now stand under ``[[allow]]`` with their reason, and a run of structure,
placement, grid and equiv alone then passed all four. The top's main
figures::

    setup_slack_ns=0.005204 hold_slack_ns=-0.04935 timed_endpoints=32688 power_mw=8.1737
    drop/VDD 1.4087 % (at most 2)    drop/VSS 1.5564 % (at most 2)
    port_skew/func/SS/core_clk 0.051789 ns (at most 0.0625), 0 of 905 port registers over
    slew/func/SS: 386 pins over; worst u_particle_intake.gen_entry[1].u_entry_gate.u_icg/SE 0.5463 ns
    hold/func/FF: -0.04935 ns, part_data[146] to u_particle_intake.part_register[146]_reg/D; 722 of 16105 endpoints miss

The deck ran on 266 of the top's 1,326 windows and found 1,679 markers in
15 rules that stock blocks do not break, nearly all at the spine's centre
(x 239 to 348 um), where the router left its markers. LVS traced 206 shorts.

The own checks on the routed levels:

.. table:: Own checks on the routed top

   ===================== =============================== ============================================
   check                 read                            result
   ===================== =============================== ============================================
   top-targets           top 6_final                     widest channel 11.718 um, SLVT 0.64%, pins in
                                                         order on M7, pass
   clock-report-top      top 6_final, extracted          core_clk registers 287.5 to 677.0 ps at SS
                                                         (mean 576.9), lane clock pins 287.5 to
                                                         333.5 ps, ctl_clk registers 532.2 to 540.9 ps
   scan-shift-top        routed top and lane netlists    pass, 69 chains of 931 to 1,004, 1,260 shift
                                                         cycles
   flat-timing           routed netlists and SPEF        func SS setup -192.7 ps inside gen_lane[4],
                                                         hold -57.7 ps at part_data[146]; shift FF
                                                         hold -76.9 ps at error_clear into errors
                                                         (fail)
   ===================== =============================== ============================================

During the lane's whole run, make started the lane's flow from the top's
GDS rule (runs/top_route.rst) and replaced the lane's synthesized netlist
for about ten minutes with the renamed one, whose logic is the same. Checks
that read that netlist in those minutes may have read the renamed copy;
which ones did was not traced. The runs were made without ``--record``.

Whole runs with ``--record`` on lane-route-7 and top-route-7
------------------------------------------------------------

The lane's whole run on lane-route-7, with the lane-port bench as an extra
bench (configuration of commit b554774), took about 20 minutes at six
cores, most of it in the deck and rtl, now that the testbench compiles in
under a minute::

    SIGNOFF FAIL psi_lane (not signed off): 20 passed; failed: rtl, record; open: routing, drc, lvs, slack, electrical

The rtl check passes on the final netlist, whose array words carry the
RTL's names, and record wrote the lane's 16 figures to
``runs/signoff.csv``. Both failed only on their pending rows, which are
removed. Every other figure is that of lane-route-2.

The top's run on top-route-7 left out drc, which took 95 minutes of the
last whole run, and took 14 minutes at eight cores::

    SIGNOFF FAIL psi_top (not signed off): 22 passed; failed: slack, record; open: routing, lvs, clocks,
      electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc

.. table:: The top's sign-off figures, top-route-5 and top-route-7

   ========================== ====================== ======================
   item                       top-route-5            top-route-7
   ========================== ====================== ======================
   setup at SS                +5.2 ps                -9.1 ps, 1 endpoint
   hold at SS                 -39.1 ps, 329          -14.3 ps, 4
   hold at FF                 -49.4 ps, 722          -13.5 ps, 122
   slew pins at SS            386                    422
   clock slew at TT           89.7 ps, 5 pins        112.8 ps, 3 pins
   port skew at SS            51.8 ps                53.1 ps
   IR drop VDD, VSS           1.41%, 1.56%           1.79%, 1.90%
   router markers             2,346                  2,953 (2,880 in sign-off)
   LVS shorts                 206                    194
   ========================== ====================== ======================

The new setup miss is the port ``ray_valid`` into the ray gate's enable,
which met by 5.2 ps before. Behind the port's 500 ps input delay the
enable logic spends 485 ps, 251 ps of it in four repeaters on long wires. The
record check wrote the top's 17 figures, and its row is removed. The
mutants check passed with the same four survivors as before (4, 19, 92
and 104).

The own checks on top-route-7 and lane-route-7:

.. table:: Own checks on the routed levels, second pass

   ===================== =============================== ============================================
   check                 read                            result
   ===================== =============================== ============================================
   scan-shift-lane       lane 6_final                    pass, 4 chains of 1,004
   lane-targets          lane 6_final                    as lane-route-2: register file read path
                                                         -172.1 ps into the adder (fail), SLVT 3.4%
   scan-shift-top        routed top and lane netlists    pass, 69 chains of 931 to 1,004
   top-targets           top 6_final                     widest channel 11.718 um, SLVT 0.6%, pass
   clock-report-top      top 6_final, extracted          core_clk registers 303.5 to 742.6 ps at SS
                                                         (mean 591.6), lane clock pins 303.5 to
                                                         347.3 ps, ctl_clk registers 532.3 to
                                                         538.1 ps
   flat-timing           routed netlists and SPEF        func SS setup -191.1 ps inside gen_lane[5],
                                                         hold -32.6 ps at ray_data[158]; shift FF
                                                         hold -45.2 ps at error_clear into errors
                                                         (fail)
   xcheck                top RTL and netlist             pass
   mutant-proofs         lane RTL                        pass, 14 of 14 runs as expected
   ===================== =============================== ============================================

A run of drc alone on top-route-7 took 34 minutes at eight cores. The
deck sampled the same 266 windows and found 1,673 markers in 17 rules that
stock blocks do not break (M6.W.2 584, M4.S.2 470, M4.AUX.3 162, V4.S 142,
M5.S.2 114, M4.S.1 106, the rest 1 to 24 each), against 1,679 in 15 rules
on top-route-5. 970 of them lie at the spine's centre (x 225 to 300 um)
and the rest along the spine.

Bench: two seed-dependent expectations corrected
------------------------------------------------

The top testbench failed with seeds other than sign-off's because two of
its expectations were wrong, not the RTL. The core reset run required a
record within 300 cycles of the start of its random traffic. With seeds 4
and 7 the in-order particle queue, three credits a lane and the 24-cycle
wheel put the first record at edges 363 and 340. The run now waits on for
that record, with a time-out of one period for each ray and particle up to
the first last particle, plus four. That allowance follows the
specification's queue, credits and schedule but is not a proven worst
case. The held-beat check was exempt only from A + 4, while the reset
timing table lets ``hit_valid`` fall at A + 3 (``reset_random`` seed 11,
A = 2015). The ports now count as closed from A + 3, both for that
exemption and for the check that they are low.

.. table:: Seed runs of the two reset tests, same RTL

   ================================ ========================================= =====================================
   run                              old bench                                 new bench
   ================================ ========================================= =====================================
   reset_core,reset_control seed 4  fail at cycle 322, no record before the   pass, first record after 342 cycles,
                                    core reset                                1,464 allowed
   reset_core,reset_control seed 7  fail at cycle 322, the same               pass, 319 cycles, 696 allowed
   reset_random seed 11             fail at cycle 2018, hit_valid fell before pass
                                    its beat was accepted
   the other 37 of seeds 1 to 20    pass                                      pass
   ================================ ========================================= =====================================

Each corrected check fails on a bad input, on copies of the RTL outside
the repository: with the stream flops reset at A + 2, 3 of the 40 seed runs
fail on the held beat (cycle 336, A = 334, ``reset_core`` seed 16); with
``hit_valid`` held low all 40 fail on the time-out (cycle 453, "no record
within 432 cycles", seed 1); and with the ports closing at A + 4 all 40
fail on "stream port open while the core is in reset", which the old bench
did not see in any run. ``make bench-seeds`` runs the 40 seed runs in about
a minute and is part of ``make test``. With the new bench, ``signoff run
--only lock,design,bench,coverage,mutants`` on the top passed bench (15 of
15 items), coverage and mutants with the same four survivors (4, 19, 92 and
104), and the sign-off bench runs' logs are unchanged.

Flat timing: the clock gates in shift mode
------------------------------------------

Flat timing read -45.2 ps of shift-mode hold at FF from ``error_clear[1]``
into ``errors[1]``, where sign-off's top run reads +5.2 ps. The 50.4 ps
between them is the source latency of ``ctl_clk`` at the divider's gate.
The kit's clock gates have their rising CLK to GCLK arc only in a timing
group without a condition, beside a falling group under
``(ENA) + (!ENA * SE)``. With ``scan_en`` at 1 in shift, sta disables the
group without a condition, so no rising clock passes a gate::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 13.82:14.13
      v -> v 21.03:21.89

``ctl_clk`` then started at the gate with no source latency (231.3 ps at
``error_clear[1]_reg/CLK`` against 281.7 ps), and the registers behind
every gate went untimed: 94,711 endpoints of the flat shift view at FF,
88,720 of them inside the lanes. The shift results of flat timing were
therefore judged on part of the design only. The check now reads the
flip-flop views with that condition removed (no delay changes), and fails
when any endpoint is unconstrained. With the kit's views it fails
("94711 unconstrained endpoints"), and with the derived ones every session
has none. The functional sessions give the same figures as before.

.. table:: Flat timing on top-route-7 and lane-route-7, with the check corrected

   ============ =============================================== ===================================
   session      worst                                           into and out of the lanes
   ============ =============================================== ===================================
   func SS      setup -191.1 ps inside ``gen_lane[5]``, hold    setup +83.3 / +82.5 ps, hold +5.2 /
                -32.6 ps at ``ray_data[158]``                   +35.3 ps
   func FF      hold -13.7 ps, ``scan_in[55]`` into             hold -13.7 / +12.7 ps
                ``gen_lane[13]``
   shift SS     setup +6,259.9 ps, hold -32.6 ps at             hold +5.2 / +35.3 ps
                ``ray_data[158]``
   shift FF     hold -13.7 ps, ``scan_in[55]`` into             hold -13.7 / +12.7 ps
                ``gen_lane[13]``
   ============ =============================================== ===================================

``make signoff`` now runs each own check with ``make -k``, since flat
timing stopped after its first failing session and left the other three
unrun.

make signoff from an empty build
--------------------------------

``make signoff NUM_CORES=8`` ran on a clean clone of commit c143cc2 with
``build/`` linked to an empty folder, from 08:41 to 11:43 (3 hours). It
built the lane (lane-clean-1, placed without unit regions) and the top on
the lane's views (top-clean-1), ran the sign-off command on each level and
every own check. A first run on commit eb81ba9 rebuilt lane-route-7 and
top-route-7 to the same netlists and DEF files and the same sign-off
figures; the machine it ran on was replaced before its last two checks
ended and before its outputs were recorded, so only this run is recorded.

.. table:: Steps of make signoff on c143cc2

   ================= ====== ========= ==================================================
   step              exit   ended     result
   ================= ====== ========= ==================================================
   lane_build        0      09:27     lane to GDS and views, no router marker after
                                      six passes (4,790 after the first)
   psi_lane          1      09:38     SIGNOFF FAIL: routing, drc, lvs and record failed
                                      only on their pending rows and recorded figures,
                                      which described lane-route-7; open on slack
                                      (-6.4 ps) and electrical
   top_build         0      10:59     top to GDS on the lane's views, 3,572 router
                                      markers after four passes
   feed_points       0      10:59     the committed feed points match the grid
   psi_top           1      11:42     SIGNOFF FAIL: slack failed on the setup row, now
                                      met, and on the hold row's figures, ir on a new
                                      miss (2.12% against 2%), record on moved figures
   scan-shift-lane   0      11:01     4 chains of 1,004
   scan-shift-top    0      11:16     69 chains of 931 to 1,004 through the routed lanes
   xcheck            0      11:02     RTL and netlist, no control output unknown
   lane-targets      0      11:03     register file read +12.6 ps into the adder,
                                      +6.6 ps from the read selects, SLVT 1.7%
   top-targets       0      11:03     channels 11.718 um, SLVT 0.6%
   clock-report-lane 0      11:04     core_clk registers 223.9 to 263.1 ps at SS
   clock-report-top  0      11:05     core_clk registers 283.2 to 611.3 ps at SS, lane
                                      clock pins 283.2 to 340.7 ps
   flat-timing       2      11:25     fails: func setup -15.6 ps, hold -50.8 ps at SS
                                      and -11.3 ps at FF in both modes
   mutant-proofs     0      11:18     14 of 14 runs as expected
   ================= ====== ========= ==================================================

The last step, ``signoff-verdict``, failed the run on psi_lane, psi_top and
flat-timing, as it must while anything is open.

The lane's first whole run in the build found no router marker, no DRC or
LVS marker, and the register file's read path met. What stays open is
-6.4 ps of setup at 8 endpoints, from the read selects through the file's
read multiplexer into file entries, and the slew of one tie cell's net
(64 flip-flop inputs, 642.8 ps). The top moved with the new lane views
(it reads their timing, and its own placement differs):

.. table:: The top's sign-off figures, top-route-7 and top-clean-1

   ========================== ====================== ======================
   item                       top-route-7            top-clean-1
   ========================== ====================== ======================
   setup at SS                -9.1 ps, 1 endpoint    +7.4 ps
   hold at SS                 -14.3 ps, 4            -41.5 ps, 18
   hold at FF                 -13.5 ps, 122          -19.2 ps, 292
   slew pins at SS            422                    416
   clock slew at TT           112.8 ps, 3 pins       63.6 ps, 2 pins
   port skew at SS            53.1 ps                62.0 ps
   IR drop VDD, VSS           1.79%, 1.90%           2.12%, 2.04%
   global-route overflow      993                    1,043
   router markers             2,953                  3,572 (3,565 in sign-off)
   LVS shorts                 194                    234
   DRC markers, sampled       1,673 in 17 rules      1,239 in 14 rules
   ========================== ====================== ======================

The pending rows were then rewritten with these figures, and both levels
ran whole again on the same builds with ``--record``, each with an output
folder of its own, and wrote both levels' figures to ``runs/signoff.csv``::

    SIGNOFF OPEN psi_lane (not signed off): 23 passed; open: slack, electrical
    SIGNOFF OPEN psi_top (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks,
      electrical, levels

The lane's run took 23 minutes and the top's 46 minutes at eight cores,
with the lane's at four beside it.
