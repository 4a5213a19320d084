Runs
====

Every run of the flow that decided something, at the slow corner (setup) and
the fast corner (hold), with ideal clocks before the clock tree and
propagated clocks after it. Areas are
standard cells without macros (665,886 um2 of macros in every run).

.. list-table::
   :header-rows: 1

   * - run
     - commit and lags
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - 1
     - 468a4d5, 16
     - synthesis
     -
     -
     -
     -
     -
     - 1,356,933 with ABC buffers
   * - 2
     - 468a4d5, 16
     - placement
     - -6.340
     - -1292.0
     - -0.783
     - not routed
     - not routed
     - 1,033,284
   * - 3
     - 468a4d5, 16
     - placement
     - -0.062
     - -0.118
     - -0.783
     - not routed
     - not routed
     - 1,034,404
   * - 4
     - a11b11c, 12
     - placement
     - -0.208
     - -0.565
     - -0.779
     - not routed
     - not routed
     - 994,376
   * - 5
     - dc19d2a, 12, bus ports
     - placement
     - -0.032
     - -0.034
     - -0.783
     - not routed
     - not routed
     - 993,709
   * - 6
     - run 4's placement
     - global route
     - -0.561
     - -4.547
     - -0.038
     - 0
     - see run 7
     - 1,121,800 after the tree
   * - 7
     - run 4's placement
     - GDS
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0 router, 1 supply short
     - 70,290 cells, 58.14%

   * - 8
     - f5d1c49 (frozen RTL)
     - GDS, sign-off
     - -0.305 (extracted)
     - -2.742
     - +0.010
     - 0
     - 0 router, 54 NW.b1
     - 68,453 cells, 58.69%
   * - 9
     - f5d1c49, flow dd6e116
     - GDS, sign-off from a clean checkout
     - -1.629 (extracted)
     - -6.476
     - +0.089
     - 0
     - 0 router, clean
     - 1,106,890 um2, 58.95%
   * - 10
     - f5d1c49, flow 73ac361
     - global route (machine shut down in detailed route)
     - -0.283 (global route)
     - not kept
     - -0.028
     - 0
     - not routed
     -
   * - 11
     - f5d1c49, flow 77db514
     - GDS, sign-off from a clean checkout (FAIL on a stale pending row), again at 40e1616 (PASS)
     - +0.055 (extracted)
     - 0
     - +0.028
     - 0
     - 0 router, clean
     - 1,069,910 um2, 57.72%
   * - 12
     - fcba6a6 (RTL changes), flow caf97e2
     - GDS, sign-off from a clean checkout
     - +0.232 (extracted)
     - 0
     - -0.0695
     - 0
     - 120 open clock nets, 300 min-area (sign-off)
     - 1,005,299 um2 placed (55.57%), 53.81% at the floorplan
   * - 13
     - f5d1c49, flow 333c74d
     - GDS, sign-off from a clean checkout, one invocation
     - +0.379 (extracted)
     - 0
     - +0.015
     - 0
     - 0 router, clean
     - 1,068,596 um2, 57.68%
   * - 14
     - f5d1c49, flow f904e21
     - GDS, sign-off from a clean checkout, one invocation (release 1.0.1)
     - +0.379 (extracted)
     - 0
     - +0.015
     - 0
     - 0 router, clean
     - 1,068,596 um2, 57.68%
   * - 15
     - f5d1c49, flow 403791e (clock tree power), against 3e6b952
     - global route, 4 threads
     - -0.274 (global route, -0.366 before)
     - -1.068
     - +0.076
     - 0
     - not routed
     - 1,028,973 um2, 56.36%
   * - 16
     - 3a5b132, flow 41844a5 (core reset tree), against 4e6a65c
     - global route, 4 threads
     - -0.329 (global route, -0.316 without the change)
     - -1.389
     - +0.072
     - 0
     - not routed
     - 1,034,148 um2, 56.53%
   * - 17
     - ac38d08, 12
     - GDS, sign-off from a clean checkout, one invocation (release 1.1)
     - +0.313 (extracted; -0.329 at global route after repair)
     - 0
     - +0.075
     - 0
     - 0 router, clean
     - 1,038,300 um2, 56.67%
   * - 18
     - c8422bf, 12 (spare cells on release 1.1's flow)
     - global route, 8 and 6 threads, and sign-off before routing
     - -0.426 (global route after repair; +0.121 at placement)
     - not recorded
     - +0.068
     - not recorded
     - not routed
     - not recorded
   * - 19
     - 47c7fdd, 12 (reference build before the release changes)
     - GDS and sign-off, 8 threads
     - +0.349 (extracted; -0.325 at global route after repair)
     - 0
     - +0.080
     - 0
     - 0 router, clean
     - 1,045,232 um2 (sign-off)
   * - 20
     - 7ddfa1e, 12 (first release build of 1.2)
     - GDS and sign-off from a clean checkout, one invocation
     - -0.003 (extracted after the eco stage; -0.074 before it, +0.029 at global route after repair)
     - -0.003
     - +0.080
     - 0
     - 0 router; sign-off: 3 Metal4 spacing violations beside clock trunks
     - 1,044,200 um2 (sign-off, rounded)
   * - 21
     - 14f6c30, 12 (global-route setup margin 0.2 ns)
     - sign-off (25 checks passed, slack and routing among them; stopped before drc, lvs, rtl and mutants ended)
     - +0.082 (extracted; +0.169 at global route after repair)
     - 0
     - +0.037 (extracted)
     - 0
     - 0 router
     - not recorded
   * - 22
     - 86ae837, 12 (release 1.2)
     - GDS and sign-off from a clean checkout, one invocation: SIGNOFF PASS, every own check passed, ``--release`` passed
     - +0.082 (sign-off; +0.169 at global route after repair)
     - 0
     - +0.037
     - 0
     - 0
     - 1,040,551 (sign-off)
   * - 23
     - 9e761b0, 12 (release 1.2 with the four RTL repairs)
     - detailed route (stopped)
     - -0.003 (global route after repair; +0.207 after the setup repair, before the hold repair)
     - -0.003
     - +0.058 (global route)
     - 0
     - not reached
     - not recorded
   * - 24
     - c898ece, 12 (release 1.3: the RTL repairs, hold repair at global route within the setup margin, eco route around the trunks)
     - GDS and sign-off from a clean checkout, one invocation: SIGNOFF PASS, every own check passed
     - +0.208 (sign-off; +0.176 at global route after repair)
     - 0
     - +0.065
     - 0
     - 0
     - 1,054,589 (sign-off)
   * - 25
     - 739f5e5, 12 (the read hold after a core reset, thirteen bench runs)
     - GDS and sign-off: SIGNOFF FAIL on ``design`` alone (13 bench runs, at most 12)
     - +0.108 (sign-off; +0.166 at global route after repair)
     - 0
     - +0.008
     - 0
     - 0
     - 1,051,298 (sign-off)
   * - 26
     - 8b9989a, 12 (release 1.4: run 25's RTL and flow, twelve bench runs)
     - GDS and sign-off from a clean checkout, one invocation: SIGNOFF PASS, every own check passed
     - +0.108 (sign-off; +0.166 at global route after repair)
     - 0
     - +0.008
     - 0
     - 0
     - 1,051,298 (sign-off)

Global route against extraction, slow corner, the same build's global-route
stage and its routed database's extraction (the eco stage's first reading).
Cells are those the global-route stage added or resized, counted from its
databases before and after (diodes aside). Run 17's cell counts come from a
clean rebuild of ac38d08 to global route at 8 threads, which repeated run
17's figures exactly.

.. list-table::
   :header-rows: 1

   * - run
     - estimate
     - setup before / after repair (ns)
     - cells added by the repair
     - extracted setup (ns)
     - extracted minus estimate after repair (ns)
   * - 17
     - kit values
     - -0.669 / -0.329
     - 47 setup buffers, 5 design-rule buffers, 71 resized, 52 hold buffers
     - +0.312
     - +0.641
   * - 19
     - kit values
     - -0.642 / -0.325
     - 61 setup buffers, 9 design-rule buffers, 70 resized, 55 hold buffers
     - +0.349
     - +0.674
   * - 20
     - refit, margin 0.05
     - -0.113 / +0.029
     - 2 setup buffers, 2 design-rule buffers, 6 resized, 110 hold buffers
     - -0.074
     - -0.103
   * - 21
     - refit, margin 0.2
     - -0.113 / +0.169
     - 7 setup buffers, 2 design-rule buffers, 11 resized, 110 hold buffers
     - +0.082
     - -0.087
   * - 22
     - refit, margin 0.2
     - -0.113 / +0.169
     - 7 setup buffers, 2 design-rule buffers, 11 resized, 110 hold buffers (stage log)
     - +0.082
     - -0.087
   * - 24
     - refit, margin 0.2, also for the hold repair
     - -0.054 / +0.176
     - 8 setup buffers, 1 design-rule buffer, 6 resized, 121 hold buffers (stage log)
     - +0.208
     - +0.032
   * - 26
     - refit, margin 0.2, also for the hold repair
     - -0.118 / +0.166
     - 126 hold buffers (stage log; setup repairs not counted)
     - +0.108
     - -0.058

Records: :doc:`r01_first_synthesis`, :doc:`r02_place_without_timing_repair`,
:doc:`r03_place_with_timing_repair`, :doc:`r04_lags12_placement`, :doc:`r05_bus_ports`, :doc:`r06_clock_tree_global_route`, :doc:`r07_detailed_route`, :doc:`r08_full_pass`, :doc:`r09_clean_checkout`, :doc:`r10_closure_trials`, :doc:`r11_clean_checkout_77db514`, :doc:`r12_clean_checkout_fcba6a6`, :doc:`r13_clean_checkout_333c74d`, :doc:`r14_clean_checkout_f904e21`, :doc:`views_readback`, :doc:`r15_clock_tree_power`, :doc:`r16_reset_tree`,
:doc:`r17_clean_checkout_ac38d08`, :doc:`r18_spares_before_routing`, :doc:`r19_reference_47c7fdd`, :doc:`r20_clean_checkout_7ddfa1e`, :doc:`r22_clean_checkout_86ae837`, :doc:`r23_groute_hold_margin_9e761b0`, :doc:`r24_clean_checkout_c898ece`, :doc:`r25_reference_739f5e5`, :doc:`r26_clean_checkout_8b9989a`, :doc:`global_route_correlation`. The routed picture ``route.png`` is run
26's ``final.png``, written by ``flow/image_final.py``, and ``place.png`` the
placement picture of run 25 (byte for byte run 26's placement), written by ``flow/image.py``. ``spares.png`` is run 25's placement picture with
the 36 spare clusters marked (``spares.png`` of its build, written by
``flow/image.py`` from ``reports/spare_clusters.txt``). ``signoff.csv`` is written by
``make signoff RECORD=1`` (the sign-off command's ``--record``), from run
26, and ``r22_signoff.csv`` is run 22's. Run 11's sign-off was run twice on the
same databases (at 77db514 and at 40e1616), and its row gives both.
