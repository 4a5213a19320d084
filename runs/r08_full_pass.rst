Run 8: first full pass and RTL freeze
=====================================

Every stage ran again from synthesis on the frozen RTL (commit f5d1c49) with
the flow of commit 0299d0b, at ``THREADS=8``. The power grid now keeps its
Metal5 straps midway between the rails, and the clock-tree and routing
repairs keep 30% slew and capacitance margin and 0.08 ns of hold margin.
Those margins answer run 7's sign-off misses, which came from long nets, and
the grid answers its supply overlaps.

Frozen outline
--------------

.. code-block:: text

   Die 2259.44 x 1410.80 um, core 2209.44 x 1360.80 um, aspect 1.6015
   Cells 929022 um2 (flops as scan flops), macros 665886 um2, utilization 53.05%

Correction, from run 9: the two lines above come from the floorplan log of
an earlier synthesis, not from this run. This run's own floorplan log reads
``Die 2259.92 x 1410.80 um, core 2209.92 x 1360.80 um`` and ``Cells 929726
um2 ... utilization 53.06%``, as does run 9's clean checkout. The database,
and sign-off's placement figures, hold that die (3,188,295 um2) and core
(3,007,259 um2).

Placement and clock tree
------------------------

.. code-block:: text

   63599 standard cells, 994273 um2 of cells, 665886 um2 of macros, utilization 55.21%
   Setup at the slow corner: WNS -0.220 ns, TNS -0.515 ns
   Hold at the fast corner: WNS -0.782 ns, TNS -120.821 ns
   Before repair, functional: setup at slow WNS -0.338 ns, TNS -4.353 ns, hold at fast WNS -0.797 ns, TNS -127.325 ns
   Hold buffers: 1915 functional, 0 more for shift
   After repair, functional: setup at slow WNS -0.212 ns, TNS -0.387 ns, hold at fast WNS -0.078 ns, TNS -1.217 ns
   clk_core, 7636 flops: insertion delay 2.462 to 2.860 ns late, 1.027 to 1.210 ns early, skew 0.397 ns late, 0.183 ns early
   clk_reg, 81 flops: insertion delay 1.429 to 1.454 ns late, 0.661 to 0.675 ns early, skew 0.026 ns late, 0.014 ns early

The worst path after the tree runs from ``u_nco.next_engine_reg`` to
``nco_cos[15]_reg`` (-0.21 ns): the engine select, rounding, clamp and
negation of the NCO output in one cycle. The design-rule repair after the
hold buffers costs hold again (-0.078 ns); the global-route stage repairs it.

Global and detailed route
-------------------------

.. code-block:: text

   Global route before repair, functional: setup at slow WNS -0.854 ns, TNS -37.887 ns, hold at fast WNS -0.166 ns, TNS -4.634 ns
   Hold buffers: 233 more at global route, 2148 in all
   Electrical repair round 3: 1 slew, capacitance and fanout violations on the new routes
   Global route on Metal2: usage 53.72%, overflow 0
   Global route on Metal3: usage 49.27%, overflow 0
   Global route on Metal4: usage 24.34%, overflow 0
   Global route on Metal5: usage 19.36%, overflow 0
   Global route after repair, functional: setup at slow WNS -0.531 ns, TNS -6.756 ns, hold at fast WNS 0.028 ns, TNS 0.000 ns
   Global route after repair, shift: setup at slow WNS 1.926 ns, TNS 0.000 ns, hold at fast WNS 0.028 ns, TNS 0.000 ns
   68427 standard cells, 1099049 um2 of cells, 665886 um2 of macros, utilization 58.69%
   detailed route: violations 15483, 5755, 4835, 162, 8, 1, 1, 0
   antennas: 17 nets, 25 diodes, routed again; 1 net, 1 diode, routed again; 0
   route stage 7843 s

The one violation left at global route is the register file's gated count
clock, driven by a single tree buffer with 16 sinks (fanout limit 8). The
tree builder does not cluster a net this small. The eco stage splits it.

First sign-off
--------------

``make signoff BUILD=build/r8pre ECO_REPAIR=0 THREADS=6`` ran on a copy of
the routed database, with the eco stage passing it on unchanged, and gave
SIGNOFF FAIL at every corner of both modes. The failures it printed beyond
the four below were pending rows with nothing under them, since removed.

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -0.30467 ns, nco_sin[1]_reg/Q to u_rotator.q_carry[27]_reg/D; 22 of 15843 endpoints miss, by 2.742 ns in all
   OPEN  electrical   capacitance: u_buffer.g_channel[1].u_ram.u_macro/A_DOUT[28] 72.94 fF (at most 64)
                      fanout: clkbuf_0_u_reg_file.count_clk/X 16 (at most 8)
   OPEN  drc          rule/NW.b1: 54 at (1070.76, 1366.90) and 53 more
   OPEN  record       runs/signoff.csv has no row for aligner
   PASS  lock, design, bench, size, coverage, mutants, sdc, constrained, exceptions, goals
   pass  gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
         antenna, power, ir, lvs, corners, parasitics, clocks (only stale pending rows failed)
   figures: die_area_um2=3188295 core_area_um2=3007259 cell_area_um2=1099191 placed_cells=68453
            wire_length_um=3797375 vias=502288 power_mw=76.917 ir_drop_pct=0.032
            hold slack: 0.191 (slow), 0.070 (typ), 0.010 ns (fast); clock skew 0.412 ns

The worst setup path runs from the NCO output register through the rotator's
multiplier, and two ``sg13g2_buf_1`` fanout buffers on it take 1.2 ns. The
NW.b1 errors lie between the memories' n-well and the first row cells 2 um
away. An earlier attempt of this run, whose eco stage wrote the database after
its own extraction, lost the router's patches (16,138 minimum-area errors on
Metal2); the eco stage now passes the routed database on as a copy.

Eco stage
---------

On the full build (``make signoff THREADS=8 RECORD=1``), the eco stage read
the routed database, repaired it and routed the whole block again in 6,432 s:

.. code-block:: text

   Extracted, functional: setup at slow WNS -0.555 ns, TNS -12.995 ns, hold at fast WNS -0.010 ns, TNS -0.010 ns
   Electrical violations: 4
   Row ends closer than 2.1 um to a memory: 204
   Cells on the removed sites: 9
   Clock buffers added for fanout: 1
   Cells added 141, resized 68, moved 9
   Nets touched: 464
   After repair, functional: setup at slow WNS -0.576 ns, TNS -31.456 ns, hold at fast WNS -0.110 ns, TNS -0.285 ns
   Electrical violations: 3
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0

By its own extraction the repair did not pay: the second detailed route moved
every wire, and the repairs had been sized on the first route's parasitics,
with wire-load estimates on the new nets. The stage's extraction also reads
setup about 0.25 ns worse than sign-off's (-0.555 against -0.305 ns on the
same database), so its figures only rank changes.

Sign-off's timing, electrical, clock, routing, placement and antenna checks
(``signoff run ... --only slack,electrical,clocks,routing,placement,antenna``)
then judged the eco stage's final database. Setup is met at every corner of
both modes, the gated clock buffer is within its fanout, and routing,
placement, antennas and clocks pass. Hold and two memory outputs' loads
miss:

.. code-block:: text

   OPEN  slack        hold/func/slow_1p08V_125C: -0.18041 ns, u_buffer.g_channel[0].ram_write_data[26]_reg/Q to u_buffer.g_channel[3].u_ram.u_macro/A_DIN[26]; 1 of 15839 endpoints
                      hold/func/fast_1p32V_m40C: -0.10422 ns, same path; 6 of 15839 endpoints, by 0.2231 ns in all
   OPEN  electrical   capacitance: u_buffer.g_channel[1].u_ram.u_macro/A_DOUT[28] 75.1 fF, u_correlator.u_code_ram.u_macro/A_DOUT[15] 65.39 fF (at most 64)

The hold misses are on the write data that synthesis shares between the
channels, so one register drives memories across the die. The full sign-off
run on this database (DRC and LVS included) had not finished when this record
was written.
