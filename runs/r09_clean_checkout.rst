Run 9: make signoff from a clean checkout
=========================================

``make signoff RECORD=1 THREADS=10`` ran in a fresh clone of the repository,
with an empty build folder, from synthesis to GDS and then the sign-off
command and our own checks. The RTL is the frozen RTL (f5d1c49). The flow
changes since run 8 answer run 8's misses:

- the clock-tree stage repairs design rules before hold, and once more after
  it (run 8 lost hold to a design-rule repair that came last);
- memory outputs whose nets span over 120 um get a buffer, and memory inputs
  with under 0.2 ns of hold get delay cells, at the end of the tree stage
  and again in the eco stage;
- the floorplan keeps 2.2 um between memories and rows (NW.b1);
- the eco stage extracts in a session of its own and routes again only the
  nets whose pins changed.

How the run went
----------------

A first clone, at commit 7d1c102, stopped at global route: the resizer
would not work on cells added straight to the database there (EST-0104), so
the memory pin cells moved to the end of the tree stage (baf0ac0). A second
clone, at baf0ac0, ran through the route stage. Its eco stage stopped once:
commit 96b1977, pulled in while the route stage ran, had added a removal of
rebuffer chains, and ``remove_buffers`` fails inside the incremental global
route (GRT-0703). Commit dd6e116 put the eco stage back as in baf0ac0, was
pulled into the clone, and ``make signoff`` went on from the routed
database. Commits baf0ac0 and dd6e116 have the same ``flow/``, so the run is
the one a clean checkout of dd6e116 gives.

One slip: ``make check-floorplan THREADS=1``, started in the clone while the
route stage ran, rebuilt the floorplan, power grid and placement there at one
thread. The placed database came out byte for byte the same (sha256
71993777...), and the three stage stamps were set back to ``THREADS=10``,
which a stamp computation at ten threads confirmed. Nothing downstream
changed.

Floorplan, placement and clock tree
-----------------------------------

.. code-block:: text

   Die 2259.92 x 1410.80 um, core 2209.92 x 1360.80 um, aspect 1.6019
   Cells 929726 um2 (flops as scan flops), macros 665886 um2, utilization 53.06%
   Setup at the slow corner: WNS -0.363 ns, TNS -0.800 ns
   Before repair, functional: setup at slow WNS -0.532 ns, TNS -4.727 ns, hold at fast WNS -0.780 ns, TNS -125.498 ns
   Buffers at memory outputs: 98
   Delay cells at memory inputs: 135
   Hold buffers: 1919 functional, 1 more for shift
   After repair, functional: setup at slow WNS -0.541 ns, TNS -1.664 ns, hold at fast WNS 0.071 ns, TNS 0.000 ns
   clk_core, 7636 flops: insertion delay 2.454 to 2.877 ns late, 1.027 to 1.221 ns early, skew 0.423 ns late, 0.194 ns early
   clk_reg, 81 flops: insertion delay 1.442 to 1.473 ns late, 0.669 to 0.686 ns early, skew 0.030 ns late, 0.017 ns early

Hold after the tree is +0.071 ns (run 8: -0.078 ns). The 2.2 um row halo
moved the placement, and setup after the tree is -0.541 ns (run 8: -0.212
ns). The worst path runs from ``u_nco.next_engine_reg`` to ``nco_cos[15]_reg``
through 20 single-fanout ``rebuffer`` cells in series, 2.3 ns of buffers
that the setup repair strung on the path.

Global and detailed route
-------------------------

.. code-block:: text

   Global route before repair, functional: setup at slow WNS -1.172 ns, TNS -47.318 ns, hold at fast WNS -0.059 ns, TNS -0.261 ns
   Hold buffers: 160 more at global route, 2080 in all
   Global route on Metal2: usage 53.77%, overflow 0
   Global route on Metal3: usage 49.14%, overflow 0
   Global route on Metal4: usage 24.24%, overflow 0
   Global route on Metal5: usage 19.28%, overflow 0
   Global route after repair, functional: setup at slow WNS -0.837 ns, TNS -8.668 ns, hold at fast WNS 0.016 ns, TNS 0.000 ns
   68703 standard cells, 1102215 um2 of cells, 665886 um2 of macros, utilization 58.79%
   detailed route: violations 15150, 5912, 5062, 200, 5, 5, 0
   antennas: 19 nets, 23 diodes, routed again; 2 nets, 9 diodes, routed again; 0
   route stage 6353 s

Six fanout misses at the end of the route stage are nets that the antenna
repair gave diodes, read on global-route parasitics.

Judged at global route, not taken
---------------------------------

On a copy of this run's placement, the tree and global-route stages removed
the rebuffer chains and repaired setup without new buffers
(``repair_timing -skip_buffering``). After the tree that read -0.159 ns
against -0.541 ns, but at global route, after repair, -1.135 ns (TNS -17.5
ns) against this run's -0.837 ns (TNS -8.7 ns). The worst path there is the
NCO's 64-bit phase adder, a ripple of ``nand3_1`` cells that the repair did
not reach without buffering. The change was not kept.

Eco stage
---------

.. code-block:: text

   Extracted, functional: setup at slow WNS -0.625 ns, TNS -9.527 ns, hold at fast WNS -0.022 ns, TNS -0.022 ns
   Electrical violations: 10
   Row ends closer than 2.1 um to a memory: 0
   Clock buffers added for fanout: 1
   Buffers at memory outputs: 5
   Delay cells at memory inputs: 43
   Cells added 277, resized 58, moved 0
   Nets touched: 719
   detailed route, touched nets only: violations 6399, 4754, 4695, 19, 3, 1, 1, 0
   antennas: 13 nets, 22 diodes, routed again; 0
   After repair, functional: setup at slow WNS -1.842 ns, TNS -8.402 ns, hold at fast WNS 0.074 ns, TNS 0.000 ns
   Electrical violations: 3
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0
   eco stage 3187 s (run 8: 6432 s with a full re-route)

The extraction in its own session cured the router's stop on kept wires
(DRT-1010), and routing only the touched nets halved the stage's time. The
row halo left no row end to trim.

The repair made setup worse. Before legalization the stage read -0.125 ns;
after routing, -1.842 ns. The worst path now runs through
``fanout11548``, ``fanout11547`` and ``fanout11546``, three ``sg13g2_buf_1``
cells that the design-rule repair put on the net of ``_184539_/Y`` (16 loads
with the antenna diodes, over the fanout limit). Once routed, the first of
them drives 0.24 pF with a 1.52 ns slew. Nets that the repair creates have
no extracted parasitics in the session, and the repair most likely sized
them as if they had almost no wire (this was not traced in the resizer).
The next step is to estimate the new nets from their placement and repair
them again before routing.

On the same routed database, removing the 53 rebuffer chain cells before the
incremental session, then repairing as above, ended at the same -0.125 ns
before legalization as the repair without the removal, so the removal does
not pay here either.

Sign-off
--------

``make signoff RECORD=1 THREADS=10`` gave SIGNOFF FAIL with one real miss.
The other failures are pending rows with nothing left under them
(electrical, drc, record), which were removed afterwards.

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.6285 ns (at least 0), _210829_/Q to u_buffer.g_channel[7].ram_address[0]_reg/D; 7 of 15843 endpoints miss, by 6.476 ns in all
   FAIL  electrical   19 of 20 items passed (only the stale pending row)
   FAIL  drc          3 of 4 items passed (only the stale pending row); density was not checked
   FAIL  record       0 of 1 items passed (only the stale pending row); 17 figures written to runs/signoff.csv
   PASS  design, bench, placement, size, structure, grid, antenna, macros, crossings, coverage,
         parasitics, equiv, corners, exceptions, clocks, constrained, sdc, gatesim, power,
         mutants, routing, ir, rtl, lvs, goals
   N/A   lock (the clone had no lock folder beside it), frozen, rebuilt, levels, faults
   figures: setup_slack_ns=-1.6285 hold_slack_ns=0.08939 power_mw=77.184 cell_area_um2=1.1069e+06
            wire_length_um=3.8e+06 die_area_um2=3.1883e+06 synth_cells=1.1367e+05

The lock check was then run on its own from the repository, with the same
limits file: ``PASS lock 2 of 2 items passed``.

.. list-table:: Slack by mode and corner (ns, worst path of each report)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -1.629
     - +0.321
   * - func
     - typ
     - +2.374
     - +0.191
   * - func
     - fast
     - +3.385
     - +0.089
   * - shift
     - slow
     - +1.364
     - +0.321
   * - shift
     - typ
     - +4.296
     - +0.191
   * - shift
     - fast
     - +5.975
     - +0.089

Against run 8 before its eco stage: the NW.b1 errors are gone (row halo),
the memory output loads and the clock buffer fanout are met, and hold has
gained 0.08 ns at the fast corner. Setup is worse, from the eco stage's
fanout buffers described above.

Own checks
----------

All passed except ``make check-floorplan``, which stopped on the routed
database (as it had on run 8's): it read routed wires with a method that
``dbWire`` does not have. The script now reads them through the wire decoder,
and follows scan chains through the hold repair's delay cells. Run on run
9's final database afterwards, it reads ``check_floorplan: 65 passed, 0
failed``; the scan flush (``make check-scan``) had passed on it in the run.
