Run 22: release 1.2's build, signed off
=======================================

``make signoff RECORD=1 THREADS=8`` in a clean clone of commit 86ae837 with
an empty build folder, one invocation, from 03:48 to 05:40 on 2026-12-23.
The commit carries release 1.1's RTL and every change of release 1.2 (spare
cells, grid without a ring, register-port reset tree, the eco stage's
reading, the refit global-route estimate with the 0.2 ns setup margin, the
antenna limits) and the power estimate's fix of 4a2a597.

Sign-off gave SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels,
faults and record not applicable, and every own check and bad case passed
inside the run:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 126 s
   PASS  routing      6 of 6 items passed, 331 s
   PASS  drc          3 of 3 items passed, 1895 s
   figures: ... power_mw=45.342 period_ns=8.5 setup_slack_ns=0.082327 hold_slack_ns=0.037338 timed_endpoints=47371
            exceptions=16 excepted_endpoints=15698 max_delays_ns=8.5
   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK POWER PASS 52.94 mW on the workload, memories 10.00 mW by counted accesses, goal 66.0 mW
   PASS utilization at the floorplan 53.45%, target 53.00% within 1 point, placed 56.74%

Its global route, routed and extracted figures repeat run 21's (14f6c30,
whose flow is the same): +0.169 ns of setup at global route after repair,
+0.082 ns extracted, and the eco stage found nothing to repair. The route
stage ended with no router or antenna violation (2,127 s). The eco stage's
final reading agreed with sign-off's within 1.8 ps on port paths and 0.0 ps
on the rest at every corner of both modes (``make eco-signoff-compare``).

``signoff run signoff/aligner.toml --release -j 4`` on the same build, with
the run's own ``runs/signoff.csv``, gave SIGNOFF PASS (30 passed, record 19
of 19), from 05:42 to 05:58. Release 1.2 is therefore commit 86ae837 with
this run's ``runs/signoff.csv``, which is kept as ``runs/r22_signoff.csv``
since the next release's run writes ``runs/signoff.csv``.

Stage times: synthesis 67 s, placement 498 s, clock tree 431 s, global
route 321 s, detailed route 2,127 s, eco 167 s, views about 6 minutes,
sign-off 32 minutes (drc 1,895 s), own checks about 20 minutes.
