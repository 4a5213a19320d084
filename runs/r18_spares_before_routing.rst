Run 18: spare cells before routing
==================================

This run took the first placed netlist with the spare clusters through
sign-off's checks that can judge a design before routing. ``make place
THREADS=8`` and ``make groute THREADS=6`` ran on commit c8422bf (the spare
clusters on release 1.1's flow), from release 1.1's synthesized netlist.
Sign-off ran on the placed database with its own ``--out`` folders:
``signoff run signoff/aligner.toml --early`` and ``signoff run
signoff/aligner.toml --only structure,equiv,rtl,crossings``, with the placed
database standing in for the final one.

Results
-------

The floorplan stage placed 36 clusters of 19 cells, 8,883 um2, and put
utilization at the floorplan at 53.45% (53.16% without the spares).
``make check-floorplan`` passed 72 checks, the six spare checks among them,
and ``make check-floorplan-bad`` failed on all nine bad databases, the three
spare cases among them (``spare_floating_input``, ``spare_shared_tie``,
``spare_flop_on_chain``). ``make check-utilization`` passed.

.. list-table::
   :header-rows: 1

   * - sign-off check
     - result
     - note
   * - lock, sdc, constrained, exceptions (``--early``)
     - pass (19 of 19 constrained, 23 of 23 sdc)
     - 47,366 timed endpoints
   * - structure
     - pass, 6 of 6
     - no spare read as a constant output, unread input or undriven net
   * - equiv
     - pass, 6 of 6
     - the synthesized netlist against the placed one
   * - crossings
     - pass, 7 of 7
     - the ``clk_reg`` spare flops have tied inputs, so no crossing
   * - rtl
     - pass, 7 of 7 (168 s)
     - 1 of 24,778 compare points on 20,000 random cycles
       (``u_resampler.g_lane[1].b3[16]``), the rest proved

Timing cannot be judged by sign-off before routing: ``--only
slack,clocks,electrical`` on the global-route database stopped with
"extraction found no routed net". The flow's own figures at global route,
against release 1.1 (run 17, same stage):

.. list-table::
   :header-rows: 1

   * - global route, slow setup / fast hold
     - run 17
     - run 18
   * - before repair
     - -0.669 / +0.051 ns
     - -0.576 / -0.025 ns
   * - after repair
     - -0.329 / +0.072 ns
     - -0.426 / +0.068 ns

The spares cost no setup at placement (+0.121 ns against +0.029 ns in
run 17). The global-route figures move by about 0.1 ns either way, which is
within the spread we have seen between builds of one netlist, and the whole
run decides.
