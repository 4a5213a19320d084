Run 19: reference build with the spare cells
============================================

Before the release build we took main at 47c7fdd (the spare clusters, the
grid without a ring and the register-port reset tree, on release 1.1's
global-route estimate, antenna limits and eco stage) through the whole flow
and sign-off once, so that the changes still to come could be measured on a
routed database of the new netlist. ``make signoff THREADS=8`` ran in a
worktree of 47c7fdd with an empty build folder, from 13:00 to 15:10 on
2026-12-22, without ``RECORD=1``.

Results
-------

Sign-off passed 29 checks and failed one: ``record``, which compares the
run's figures with ``runs/signoff.csv`` of release 1.1 (run 17). The 36
spare flops add 8 excepted endpoints (15,698 against 15,690), so the record
no longer matches. A release build writes a new record. Every own check and
its bad case passed inside the run (16 of 16).

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (release 1.1)
     - run 19
   * - global route, setup before / after repair (ns)
     - -0.669 / -0.329
     - -0.642 / -0.325
   * - global route, hold after repair (ns)
     - +0.072
     - +0.076
   * - extracted setup / hold, eco stage's first reading (ns)
     - +0.312 / -0.027
     - +0.349 / +0.016
   * - eco stage repair
     - 241 cells added (one port hold path)
     - 170 cells added, 1 resized (one slew miss at a memory input, 41 delay cells at memory inputs among them)
   * - sign-off setup / hold (ns)
     - +0.313 / +0.075
     - +0.349 / +0.080
   * - power on the workload, sign-off / counted memories (mW)
     - 45.23 / 52.81
     - 45.52 / 53.11
   * - detailed route
     - not recorded
     - 1,932 s, 0 violations, 0 antenna violations

The spare cells cost no timing. The eco stage still read the port budgets
on the placement estimate in this run, and its repair was set off by a slew
of 0.61 ns against 0.60 ns at a memory's ``A_DIN[15]``.

What this build was used for
----------------------------

Its routed database served three measurements, each recorded on its own
page: the global-route estimate against extraction (*Global route against
the routed block*), the eco stage with the constraints read after each
extraction against sign-off (*Eco stage's final timing against sign-off's*, in the eco
qualification records), and the antenna deck on its GDS, which found one
gate at 200.6 (``place17908/A``) in the final GDS and a gate inside delay
buffer memory 2 at 215.8 behind its address pins in a GDS of the route
stage's database. The figures on those pages name this build.
