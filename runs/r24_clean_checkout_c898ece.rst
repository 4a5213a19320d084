Run 24: release 1.3's build, signed off
=======================================

``make signoff RECORD=1 THREADS=8`` in a clean clone of commit c898ece with
an empty build folder, one invocation, from 04:51 to 07:02 on 2026-12-23.
The commit is run 23's (9e761b0: release 1.2 with the four RTL repairs)
with two flow fixes: the global-route stage's hold repair keeps the stage's
setup margin (af4a477, found in run 23), and the eco stage routes around
obstructions over the kept trunk wires' wide segments (9cc127a, qualified in
``eco_qualification/results_trunk_width.rst``).

Sign-off gave SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels,
faults and record not applicable, and all 20 own checks and bad cases
passed inside the run, ``check-code-memory-reset`` and its bad case among
them:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 159 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  drc          3 of 3 items passed, 1979 s
   figures: ... power_mw=45.294 period_ns=8.5 setup_slack_ns=0.208291 hold_slack_ns=0.064568 ...
   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK POWER PASS 52.98 mW on the workload, memories 10.00 mW by counted accesses, goal 66.0 mW
   PASS utilization at the floorplan 53.65%, target 53.00% within 1 point, placed 57.21%
   PASS clk_core slow: 267 port registers at 1.657 to 1.896 ns, their mean 1.765 ns, -0.037 to +0.202 ns
        from the clock mean 1.694 ns, limit 0.300 ns

With the hold repair held to the margin, global route ended at +0.176 ns of
setup and +0.058 ns of hold, with 121 hold buffers as in run 23. The
extraction of the routed block read +0.208 ns and +0.023 ns. The eco stage
then repaired hold to its 0.08 ns margin: 257 cells added (43 of them delay
cells at memory inputs), 2 resized and 518 nets touched. Its incremental
route kept 250 trunk nets FIXED with 2,429 obstructions over their wide
segments, and ended with no router, open-net or antenna violation and no
trunk net changed (1,316 s):

.. code-block:: text

   Clock trunk nets with fixed wires for the route: 250
   Obstructions over wide trunk segments for the route: 2429
   Clock trunk nets changed by the route: 0
   Open nets: 0
   After repair, functional: setup at slow WNS 0.208 ns, TNS 0.000 ns, hold at fast WNS 0.065 ns, TNS 0.000 ns
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0

Sign-off's routing and drc checks passed on that result, so the spacing
fault of run 20 did not come back. The eco stage's final reading agreed
with sign-off's within 0.6 ps on port paths and 0.0 ps on the rest at every
corner of both modes (``make eco-signoff-compare``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (release 1.2)
     - run 24 (release 1.3)
   * - setup, slow corner, func (ns)
     - +0.082
     - +0.208
   * - hold, fast corner (ns)
     - +0.037
     - +0.065
   * - logic cells, flops
     - 54,809, 7,727
     - 55,249, 7,732
   * - utilization at the floorplan
     - 53.45%
     - 53.65%
   * - cell area routed (um2)
     - 1,040,551
     - 1,054,589
   * - power, sign-off (mW)
     - 45.34
     - 45.29
   * - power, accesses counted (mW)
     - 52.94
     - 52.98
   * - static IR drop, VDD
     - 0.048%
     - 0.091%
   * - sign-off port registers of clk_core
     - 214
     - 276
   * - bench runs, coverage of branches
     - 9, 457 of 464
     - 12, 475 of 483
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

The worst VDD drop doubled to 1.1 mV, at the clock root buffer
``clkbuf_tree_433``, still far below the limit of 3%. One control mutant
survives that run 22's draw did not hold: the correlator's clear of
``ram_port_q`` on its own reads, with its condition stuck at 0 (see the
README's open items for why no test reaches it).

Stage times: synthesis 55 s, placement 381 s, clock tree 396 s, global
route 226 s, detailed route 2,163 s, eco 1,316 s, views about 6 minutes,
sign-off 32 minutes (drc 1,979 s), own checks about 16 minutes.
