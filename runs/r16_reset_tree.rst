Run 16: core reset tree
=======================

This run built the core reset's distribution as a planned tree and compared
it with the resizer's buffering. ``make groute THREADS=4`` ran in a fresh
build folder on commit 41844a5, with the RTL of 3a5b132 (the new clock gates
and the buffer read schedule, 12 lags, 7,727 flops). Its stage reports are
compared with the build of the same stages on the branch without the change
(4e6a65c, read from that build's summary reports). ``make reset-tree-report``
measured the tree on this run's global-route database and on run 13's
(release 1.0), both on the placement estimate with propagated clocks.
``make check-floorplan`` (66 passed) and ``make early-check`` (lock,
constrained, exceptions and sdc passed, SIGNOFF PARTIAL) passed on the
placed database.

Cause
-----

The timing-driven global placement keeps the resizer's buffers, and the
core reset came out of it as a buffer tree grown net by net, which the
later repairs extended. In run 13 the reset mux (``sg13g2_o21ai_1``, which
passes the raw reset in test mode) reached the reset pins through 1 to 9
buffers in series, 1,225 of the 1,260 of them ``sg13g2_buf_1``, and the
worst slew on the net was 1.42 ns at the slow corner.

Fix
---

After global placement and scan stitching, the placement stage finds the
net that drives most flops' reset pins, traced back through buffers, and
takes out the buffers below it. An ``sg13g2_buf_16`` goes in beside the
mux, and the clock trees' procedures, now in ``flow/trees.tcl``, build a
tree below it with eight loads a net and the same number of buffer levels
to every sink. Each buffer starts as ``sg13g2_buf_1`` and grows while the
slew at its loads is over 0.3 ns at the slow corner, once where the builder
placed it and again after legalization. The tree's nets are don't-touch
through the repairs of placement, the tree stage and global route, so the
resizer cannot rebuffer them, and are let go before the antenna repair,
since the database refuses a diode on a don't-touch net. The eco stage
holds them again for its own repair. The clock trees were built again from
run 13's placed database with the moved procedures and came out the same,
buffer for buffer.

The global route report of this run:

.. code-block:: text

   Core reset: _161309_ (sg13g2_o21ai_1) drives 7612 reset pins and 18 other pins through 1195 buffers, 10654 um2
   Core reset buffers: 195 sg13g2_buf_1, 980 sg13g2_buf_2, 16 sg13g2_buf_4, 3 sg13g2_buf_8, 1 sg13g2_buf_16
   Core reset levels: 5 buffers between the mux and a sink
   Core reset at the slow corner: slew 0.351 ns at the reset pins, 0.351 ns on the whole net, recovery WNS 4.908 ns
   Core reset at the fast corner: removal WNS 0.690 ns

The worst recovery path runs ``u_core_reset.stage2_reg`` > ``_161309_``
(mux) > ``sg13g2_buf_16`` > ``sg13g2_buf_4`` > three ``sg13g2_buf_1`` >
``u_buffer.channel_taps[182]_reg/RESET_B``, 2.89 ns from the synchronizer's
clock pin at the slow corner.

.. list-table:: Core reset, before (run 13) and after (this run), at global route
   :header-rows: 1

   * - figure
     - run 13, report
     - run 16, report
     - run 16, stage
   * - reset pins and other pins
     - 7,602 and 7
     - 7,612 and 18
     - 7,612 and 18
   * - buffer levels from the mux to a sink
     - 1 to 9
     - 5
     - 5
   * - buffers
     - 1,260 (1,225 ``buf_1``, 19 ``buf_2``, 3 ``buf_4``, 11 ``buf_8``,
       2 ``buf_16``)
     - 1,195 (195 ``buf_1``, 980 ``buf_2``, 16 ``buf_4``, 3 ``buf_8``,
       1 ``buf_16``)
     - as the report
   * - buffer area
     - 9,457 um2
     - 10,654 um2
     - as the report
   * - worst slew at the reset pins, slow corner
     - 0.644 ns
     - 0.300 ns
     - 0.351 ns
   * - worst slew on the whole net, slow corner
     - 1.424 ns
     - 0.613 ns
     - 0.351 ns
   * - recovery WNS, slow corner
     - +2.630 ns
     - +4.633 ns
     - +4.908 ns
   * - removal WNS, fast corner
     - +0.730 ns
     - +0.811 ns
     - +0.690 ns

"Report" is ``make reset-tree-report`` on the placement estimate, "stage"
is the global route stage's own report on the global routes.

.. list-table:: Stage figures without the change (4e6a65c) and with it (41844a5)
   :header-rows: 1

   * - figure
     - without
     - with
   * - placement: cells, area, utilization
     - 62,977, 985,477 um2, 54.91%
     - 62,923, 986,999 um2, 54.96%
   * - placement: setup (slow), hold (fast), ideal clocks
     - +0.029 ns, -0.782 ns
     - +0.029 ns, -0.782 ns
   * - tree stage: setup and hold after repair
     - +0.025 ns, +0.070 ns
     - +0.025 ns, +0.069 ns
   * - tree stage: ``clk_core`` skew, slow corner, late
     - 0.498 ns
     - 0.499 ns
   * - tree stage: hold buffers, functional and shift
     - 1,258 and 0
     - 1,253 and 0
   * - global route: setup before repair
     - -0.668 ns
     - -0.669 ns
   * - global route: setup after repair, WNS and TNS
     - -0.316 ns, -1.453 ns
     - -0.329 ns, -1.389 ns
   * - global route: hold after repair
     - +0.068 ns
     - +0.072 ns
   * - global route: setup in shift mode
     - +1.667 ns
     - +4.237 ns
   * - hold buffers added at global route, in all
     - 49, 1,307
     - 52, 1,305
   * - global route: cells, area, utilization
     - 65,906, 1,032,479 um2, 56.48%
     - 65,876, 1,034,148 um2, 56.53%
   * - overflow and electrical violations at global route
     - 0 and 0
     - 0 and 0

Setup after repair at global route lost 13 ps of WNS and gained 64 ps of
TNS. This build's worst path runs in the NCO (``stage_freq[1]_reg`` to
``u_nco.candidate_phase[63]_reg``), away from the reset, so we read the
difference as placement noise. The other build's paths were not compared. The worst shift-mode
path is the raw reset from ``rst_core_n`` through the bypass mux and the
tree, under its 8.5 ns bound. On the placement estimate it ends at a reset
pin with +3.25 ns in run 13's global-route database and at a clock gate
behind the tree with +3.82 ns in this one. We have not traced the shift
path on the global routes of either build. The tree has 1,197 um2 more
buffer area than run 13's buffering, and utilization at global route is
0.05 points above the build without the change. The antenna repair at
global route put one diode on a tree net.

Stage times on the shared machine: floorplan 16 s, power grid 11 s,
placement 406 s, tree stage 483 s, global route 335 s, 21 minutes in all.
Synthesis (120 s) came from an earlier run of the same folder.

Failed or unchecked
-------------------

The first build of the fix also made the tree's buffers don't-touch.
``global_connect`` skips such cells (ODB-0383), and all 1,195 buffers
reached the tree stage with open supply pins (2,390 pins). No check of the
flow noticed: ``check_power_grid`` and ``make check-floorplan`` look at the
grid, not at cell supply pins. The build was stopped in the tree stage, and
only the nets are don't-touch now. This run's placed database has no open
supply pin. A check for open supply pins is still missing.

Detailed route, the eco stage and sign-off were not run, so recovery and
removal on extracted parasitics are not known. The eco stage's hold and
release of the tree have not run. The register reset's 81 flops are still
buffered by the resizer.
