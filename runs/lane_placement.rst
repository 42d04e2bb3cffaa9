Lane placement at the real clock
================================

The lane was placed at 1,250 ps with scan flip-flops swapped in, clock gates,
5% derates and 30 ps uncertainty, against the target of a func WNS no worse
than -62 ps (5% of the period).

The first run (lane-place-1) ended at -63.6 ps and -296.8 ps TNS. The worst
path runs from a register-file select register through the file's read
multiplexer into the adder's first stage, where the alignment and the 28-bit
add sit::

    u_regfile/_5207_/Y (OR3x2_ASAP7_75t_SL)      260.8
    u_fadd/_2332_/Y (OR4x2_ASAP7_75t_SL)         345.9
    ...
    u_fadd/_3098_/Y (XNOR2x2_ASAP7_75t_SL)      1255.6
    u_fadd/_3265_/D (SDFHx1_ASAP7_75t_L)        1255.7   required 1220.0

Global placement showed a worse symptom first: -361 ps from ``scan_en``
through a buffer chain of 15 stages to every scan flip-flop, because the flow
left ``scan_en`` free and repair buffered it for the functional period. No
mode times those paths, since functional sign-off holds ``scan_en`` at 0 and
shift holds it at 1, so the flow now holds it at 0 (commit acec2e6). Its
settling time is measured by the scan-enable check (integration notes,
section "Scan"). Repair then runs twice
with a 20 ps setup margin.

.. table:: Before and after

   =============== ========= ========= ========= =============== ===========
   run             WNS (ps)  TNS (ps)  hold (ps) cell area (um2) SLVT share
   =============== ========= ========= ========= =============== ===========
   lane-place-1    -63.6     -296.8    0.0       2,985.2         2.4%
   lane-place-2    -21.3     -63.2     -0.4      2,937.1         2.7%
   =============== ========= ========= ========= =============== ===========

lane-place-2 meets the placement target with 40 ps to spare. The adder's
first stage remains the lane's worst path (about 780 to 820 ps of the unit's
own logic on its own), so it is the first candidate for RTL work if the clock
tree and routing take more than the margin. The hold figure is with ideal
clocks and means nothing yet.

Not run here: the clock tree, routing and every sign-off timing check.
