Run 17: make signoff from a clean checkout at ac38d08 (release 1.1)
===================================================================

``make signoff RECORD=1 THREADS=8`` ran in a fresh clone at commit ac38d08,
with an empty build folder, in one invocation, from 03:20 to 05:24 on
2026-12-22 (2 hours 4 minutes). Against release 1.0.1 (run 14, f904e21) the
commit brings the power changes of release 1.1: the delay buffer's
one-read schedule while D holds (7892ccc), eleven new clock gates (3c01a92,
2bf09af, 01df874, 93a4096), the clock tree's eight-flop leaves and sized
buffers (403791e), the planned core reset tree (c5a73e7, cbbef41, 41844a5),
and the eco stage's fixed incremental route (ac38d08). Two other layout runs
and a KLayout job shared the machine for most of the run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 74
     - 54,809 logic cells, 114,230 with synthesis buffers
   * - floorplan, grid
     - 23
     - utilization 53.16%, 7,727 flops
   * - placement
     - 310
     - setup +0.029 ns; core reset tree of 1,195 buffers, 5 levels, slew
       0.304 ns at the reset pins, recovery +4.848 ns
   * - clock tree
     - 320
     - ``clk_core``: 1,299 buffers, insertion 1.233 to 1.732 ns and skew
       0.499 ns late at the slow corner; setup +0.025 ns after repair, hold
       +0.069 ns, 1,253 hold buffers
   * - global route
     - 214
     - setup -0.669 ns before repair, -0.329 ns after; hold +0.072 ns; no
       overflow
   * - detailed route
     - 2,029
     - 0 violations, 0 antenna violations
   * - eco
     - 1,482
     - extracted setup +0.312 ns, hold -0.027 ns (one endpoint); repaired
       (below)
   * - final, GDS, picture
     - 18
     -
   * - views
     - 332
     - 15 views; abstract, constraints and timing models read back and checked
   * - sign-off and own checks
     - about 2,650 (sign-off with DRC 2,105 in parallel, then the own checks)
     -

The eco stage
-------------

This is the first released layout on which the eco stage had something to
repair. Its extraction of the routed database read hold at the fast corner
at -0.027 ns on one endpoint. The stage added 40 delay cells at memory
inputs, one buffer at a memory output and hold buffers elsewhere within its
0.08 ns margin (241 cells, 482 nets touched), gave the 251 clock trunk nets
fixed wires for its incremental route, and ended with every trunk net as
routed, no open net, and no router or antenna violation:

.. code-block:: text

   Extracted, functional: setup at slow WNS 0.312 ns, TNS 0.000 ns, hold at fast WNS -0.027 ns, TNS -0.027 ns
   Cells added 241, resized 0, moved 0
   Nets touched: 482
   Clock trunk nets with fixed wires for the route: 251
   Trunk wires put back after antenna pass 1: 0
   Clock trunk nets changed by the route: 0
   Open nets: 0
   After repair, functional: setup at slow WNS 0.313 ns, TNS 0.000 ns, hold at fast WNS 0.075 ns, TNS 0.000 ns
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0

Sign-off's routing, drc and lvs checks passed on the result (below), so the
fix that the eco qualification (``runs/eco_qualification/``) found needed
held here.

Sign-off
--------

The sign-off command gave SIGNOFF PASS with all 29 checks that apply,
among them the project's power goal (``goals``, 7 of 7), and all 16 own
checks passed on the final database inside the run:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 525 s
   PASS  lvs          11 of 11 items passed, 634 s
   PASS  drc          3 of 3 items passed, 2105 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=45.228 period_ns=8.5 setup_slack_ns=0.31282 hold_slack_ns=0.074902 ...
   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS views-bad
   PASS check-floorplan
   PASS check-scan
   PASS check-scan-bad
   PASS check-utilization
   PASS check-utilization-bad
   PASS check-port-clocks
   PASS check-port-clocks-bad
   PASS check-reset-x
   PASS check-reset-x-bad
   PASS check-capture-gate
   PASS check-capture-gate-bad
   PASS check-buffer-reads
   PASS check-buffer-reads-bad
   PASS check-power
   PASS check-power-bad

``make check-power`` read 52.81 mW on the workload with the memories'
accesses counted (10.00 mW for the memories), against the goal of 66.0 mW.

.. list-table:: Sign-off figures, run 17 against run 14 (release 1.0.1, equal to run 13)
   :header-rows: 1

   * - figure
     - run 14
     - run 17
   * - setup, slow corner, func
     - +0.379 ns
     - +0.313 ns
   * - setup, typical and fast corners, func
     - +2.342 and +3.423 ns
     - +2.405 and +3.457 ns
   * - setup, slow corner, shift
     - +3.207 ns
     - +3.836 ns
   * - hold, slow, typical and fast corners (both modes)
     - +0.223, +0.113, +0.015 ns
     - +0.253, +0.147, +0.075 ns
   * - power, bench workload, typical corner
     - 77.79 mW
     - 45.23 mW
   * - logic cells, with synthesis buffers
     - 54,534, 113,672
     - 54,809, 114,230
   * - cell area routed
     - 1,068,596 um2 (57.68%)
     - 1,038,300 um2 (56.67%)
   * - wire
     - 3,334,901 um
     - 3,332,440 um
   * - static IR drop, VDD and VSS
     - 0.082%, 0.037%
     - 0.051%, 0.031%
   * - coverage, lines and branches
     - 100% (1,260), 99.8% (443 of 444)
     - 100% (1,288), 98.5% (457 of 464)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

``runs/signoff.csv`` holds this run's 17 figures. The mutant that survives
is channel 7's newest-tap read held at 1 (``rtl/delay_buffer.sv``), which
``make check-buffer-reads`` fails on; the seven branches left uncovered are
listed in the run's ``coverage/uncovered.txt``.

Release check
-------------

``signoff run signoff/aligner.toml --release -j 8`` on the same build, with
its own output folder (``--out build/aligner/signoff/release``), from 05:30
to 05:42, gave ``SIGNOFF PASS aligner: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, its record check comparing 19 figures with
``runs/signoff.csv`` (``PASS record 19 of 19 items passed``).

After the run, ``make views-readback``, ``make handoff-figures`` and ``make
reset-tree-report`` ran on the same build, and ``make density-report`` and
``make antenna-report`` (added after this commit) on its GDS. Their results
are in :doc:`views_readback`, the integration notes and the README's open
items. ``runs/route.png`` is this run's ``final.png`` and ``runs/place.png``
its ``place.png``.

Eco stage reading
-----------------

The eco qualification (``runs/eco_qualification/``) found that the stage
reads the functional constraints before its extraction, so that the port
budgets take their reference register from the placement estimate and not
from the extracted clock arrival that sign-off uses. On this run's routed
database that reading put the hold of the port path from ``scan_in[0]`` to
``u_buffer.channel_taps[448]_reg`` at -0.027 ns, and the stage repaired it.
Read over the extraction, as sign-off reads it, the same path has +0.011 ns:
the stage with the constraints read again after its extraction (tried on a
copy of this build, 123 s) found nothing to repair. The repair that the
early reading asked for is sound (sign-off passed on it, with hold +0.075 ns
where the unrepaired database would read about +0.011 ns), so the release
keeps it, and the changed reading is not on main; see the README's open
items.
