Release runs
============

Release 1.0 needs one ``make signoff`` from a clean checkout of the
release commit with an empty ``build/``, and then ``signoff run
--release`` on both levels. This file records the steps run towards it, in
order, with their exit codes and verdicts. Release 1.0 has not been made.

Runs on 2026-12-27
------------------

``make signoff NUM_CORES=8`` started at 01:07 UTC on a clean clone of
commit f518ccf with an empty build folder of its own (lane-clean-2 and
top-clean-2, runs/top_route.rst). The clone was moved to commit 2bd3e36
while its top was in detailed routing, before its fix stage. The run was
stopped at the end of its top's ECO stage, to leave the machine to CI, so
its top sign-off and own checks did not run. The release runs below
used lane-clean-2's lane and top-route-15's top, each with the
sign-off configuration of the commit named.

.. table:: Steps

   ============================================ ====================== ========= ============================================
   step                                         build                  exit code verdict
   ============================================ ====================== ========= ============================================
   ``make signoff``: lane_build                 lane-clean-2           0         lane through its views
   ``make signoff``: psi_lane                   lane-clean-2           0         SIGNOFF PASS, 27 passed
   ``make signoff``: top_build                  top-clean-2            --        stopped at 06:30 after its ECO stage
   ``signoff run --release``, psi_lane          lane-clean-2, commit   0         SIGNOFF PASS, 27 passed, release bars
                                                2bd3e36                          (report: release true, nothing not run)
   ``signoff run --release``, psi_top           top-route-15, commit   0         SIGNOFF PASS, 29 passed, release bars
                                                d592913                          (report: release true, nothing not run)
   ============================================ ====================== ========= ============================================

The ``make signoff`` steps' exit codes are from the run's status files.
The release runs' exit codes were not captured; the tool exits 0 on SIGNOFF
PASS, as both reports read. Neither release run could compare the specification's lock, which is not
beside the clones they ran in ("not applicable: lock"). The lane's release
run lists lane mutants 14, 23 and 90 as survivors, within the bars.
top-route-15 is not a build from an empty folder: its stages ran on
commits 8ce7264, 1a360cd and 2bd3e36 in the build folder and a clone of it
(runs/top_route.rst), and top-clean-2 repeats its databases byte for byte
as far as it ran. The release run of the top is therefore a check of the
bars on the signed-off databases, not the release.
