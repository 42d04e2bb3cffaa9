Testbench masters after a handshake
===================================

The control port holds the first half of a write until the other half
arrives. ``psi_axil`` keeps the ERRORS decode of a taken address and the
two clear bits of taken data in registers loaded only at a handshake
(``address_take`` and ``data_take``). The AXI4-Lite masters of the top
testbench and of ``tb_axil`` used to leave the address, data and strobes
on the bus until their next write, so a slave that reloaded those
registers at every control edge behaved exactly like one that held them,
and no run could tell the two apart.

We checked this with two single-line changes to a copy of the RTL, each
built on its own:

- line 89, ``if (address_take)`` to ``if (!(address_take))``, which reloads
  the held ERRORS decode at every edge without an address handshake
- line 91, ``if (data_take)`` to ``if (!(data_take))``, which does the same
  to the held clear bits

The fix is in the testbenches alone, since AXI gives a channel's payload
no meaning while its valid is low. Commit 975d801 moved ``s_axi_awaddr``
to another register's address after the address handshake and added the
address-first writes to the ``registers`` run. The commit that adds this
record moves ``s_axi_wdata[1:0]`` and ``s_axi_wstrb`` to the complement of
the clear bits taken (strobe 0 set) after the data handshake, and
``s_axi_araddr`` to another register after the read address handshake, in
both benches. The top testbench's ray and particle masters now complement
their data after each handshake. The ``registers`` run and ``tb_axil``
gained data-first writes to ERRORS, 2 and 3 control cycles ahead of the
address, with ``ERRORS.unmatched`` set.

Results
-------

Sign-off's bench is the eleven runs of ``designs/psi_top.json``, built here
with the flags of ``make bench-seeds`` (Verilator 5.046) and run from the
checkout with ``+verilator+seed+1`` and ``+period_ns=1.25``. "Before" for
line 89 is the bench before commit 975d801, from that commit's message.
"Before" for line 91 is the bench of commit 235dcee, run on 2026-12-28.
"After" is the bench of the commit that adds this record, run the same
day.

.. table:: Bench verdicts

   ============== ==================== ========== ==============================================
   RTL            bench                before     after
   ============== ==================== ========== ==============================================
   unchanged      ``tb_axil``          pass       pass
   unchanged      sign-off, 11 runs    11 pass    11 pass
   line 89        ``tb_axil``          pass       fail, 2 errors
   line 89        sign-off, 11 runs    11 pass    ``registers`` run fails (4 failures), 10 pass
   line 91        ``tb_axil``          pass       fail, 5 errors
   line 91        sign-off, 11 runs    11 pass    ``registers`` run fails (9 failures), 10 pass
   ============== ==================== ========== ==============================================

The first failures of the ``registers`` run (``errors,backpressure,registers``)
with line 91 changed::

   BENCH FAIL cycle 2911: ERRORS read 0, expected 1
   BENCH FAIL cycle 2913: clear bits 0, data 3 cycles ahead: register 0c read 00000000, expected 00000001
   BENCH FAIL cycle 2939: clear bits 0, data 2 cycles ahead: register 0c read 00000000, expected 00000001
   BENCH FAIL cycle 2997: clear of unmatched, data 2 cycles ahead: register 0c read 00000001, expected 00000000
   BENCH FAIL 9 failures in errors,backpressure,registers

and ``tb_axil`` with the same line::

   ERROR cycle 133: clear lasted 0 control cycles with bits 00
   ERROR cycle 170: data 2 cycles ahead: clear lasted 1 control cycles with bits 10
   ERROR cycle 184: data 2 cycles ahead: clear from clear bits 0
   FAIL tb_axil: 5 errors

The clear with the data 3 cycles ahead reads ERRORS = 0 with line 91
changed, because the earlier data-first writes had already cleared the
flag. The clear with the data 2 cycles ahead, after the flag is set again,
is the one that fails.

CI on commit f58ffc5 (``.ci/run`` on a clean clone with an empty
``HOME``, 19 minutes) passed with the new testbench: sign-off's bench 14 of
14 items on both levels, coverage 3 of 3, and the top's mutants at 28 of
30 and 17 of 20 in control, with the survivors 4, 19, 91, 103 and 109 as
before.

Not run or not changed
----------------------

These bench runs were started by hand from the built binaries, not through
``signoff run``; sign-off's bench, coverage and mutant counts on the new
testbench come from CI's function run. The other unit benches of the top
(``tb_ray_intake``, ``tb_particle_intake``, ``tb_load_bus``,
``tb_hit_collect`` and ``tb_clocking``), the lane bench, the lane's
lane-port bench and the top's X-check bench were not read for masters that keep a value
after a handshake, and are unchanged.
