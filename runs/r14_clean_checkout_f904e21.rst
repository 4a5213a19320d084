Run 14: make signoff from a clean checkout at f904e21 (release 1.0.1)
=====================================================================

``make signoff RECORD=1 THREADS=8`` ran in a fresh clone at commit f904e21,
with an empty build folder, in one invocation, from 22:02 on 2026-12-21 to 00:33 on 2026-12-22 (2 hours 30 minutes).
The RTL is the frozen RTL of f5d1c49. Against release 1.0 (run 13, 333c74d)
the commit changes how the timing models of the views are written, adds
``make handoff-figures``, and carries the eco stage's time-stamp fix
(4534c91). Other jobs ran on the machine throughout, so the stage times are
longer than run 13's, detailed routing most of all.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 77
     - 54,534 logic cells
   * - floorplan, grid
     - 21
     - utilization 53.06%, 7,717 flops
   * - placement
     - 378
     - setup +0.025 ns
   * - clock tree
     - 224
     - setup +0.050 ns after repair, hold +0.065 ns, 1,295 hold buffers
   * - global route
     - 315
     - setup -1.070 ns before repair, -0.366 ns after; hold +0.072 ns
   * - detailed route
     - 4,386
     - 0 violations, 0 antenna violations
   * - eco
     - 138
     - extracted setup +0.337 ns, hold +0.015 ns, nothing to repair
   * - final, GDS, picture
     - 28
     -
   * - views
     - 446
     - 15 views; abstract, constraints and timing models read back and checked
   * - sign-off and own checks
     - 2,995 (sign-off 2,631 with DRC 2,630 in parallel, own checks 364)
     -

Against run 13
--------------

Runs repeat exactly at a fixed thread count, and this one did. The routed
database ``6_route.odb`` is byte for byte run 13's (``cmp``), and so are the
synthesized netlist, the final DEF, the final netlist and the scan chain
list. Every stage report above gives run 13's figures, and sign-off's
figures equal run 13's (the run wrote ``runs/signoff.csv`` with ``RECORD=1``
and left it unchanged: all 17 figures, among them setup +0.378896 ns, hold
+0.015219 ns, 77.7925 mW and 3,334,901 um of wire). The eco stage again had nothing to repair.

The views differ from run 13's only in the timing models, and run 14 has
three more of them (the min libraries). The read-back of the views is in
:doc:`views_readback`.

Sign-off
--------

The sign-off command gave SIGNOFF PASS with all 29 checks that apply, and
every own check passed on the final database inside the run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2630 s
   PASS  goals        6 of 6 items passed, 0 s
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

``signoff run signoff/aligner.toml --release`` on the same build, with its
own output folder, from 00:45 to 01:05, gave ``SIGNOFF PASS aligner: 30
passed; not applicable: frozen, rebuilt, levels, faults``, its record check
comparing 19 figures with ``runs/signoff.csv``.

After the run, ``make views-readback`` and ``make handoff-figures`` ran on
the same build. Their results are in :doc:`views_readback` and the
integration notes. What sign-off leaves open is listed in the integration
notes.
