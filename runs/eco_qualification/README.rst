Eco stage qualification on planted late changes
================================================

The eco stage (``make eco``, ``flow/eco.tcl``) times the routed database on
its own extraction and, where setup, hold or the design rules miss, repairs
them, routes the changed nets again and writes ``6_eco.odb``. In runs 11 and
13 it found nothing to repair, so its repair path had never run on the
present flow: the global route with the clock trunk layers ahead of the
incremental route, the incremental detailed route, and the guards on setup
and hold. We planted late changes in copies of run 13's routed database
(release 1.0, commit 333c74d, ``6_route.odb`` with SHA-256 prefix
c201e52b4719bb70) and let the flow's own rule run the stage on them, with
the flow at 3e6b952 (the eco stage of the release plus the time stamp fix
4534c91). Run 14's routed database (release 1.0.1, commit f904e21) is the
same file byte for byte (``cmp``), so the results hold for it too. The
runs took place from 21:46 on 2026-12-21 to 02:00 on 2026-12-22, at 4
threads, on a machine shared with a full layout run.

The stage repaired the planted setup and hold misses, and sign-off's slack
check passed on its result. Its route did not keep the clock tree, though:
sign-off's routing and drc checks failed on 109 open nets and 276
minimum-area violations, on clock nets wherever sign-off named them, and
the stage itself saw none of them. On a change it
could not repair, it stopped with a non-zero exit and left the routed
database alone, though on an antenna violation rather than on its guard.

Method
------

The driver is ``Makefile`` in this folder, run from the repository's root:

.. code-block:: text

   make -f runs/eco_qualification/Makefile SOURCE=<build folder of a routed run> \
     repair repair-signoff beyond clock-check-bad

It copies the routed database, the synthesized netlist, the Liberty copies
and the memory list of ``SOURCE`` into ``build/eco_qualification/source``.
For each case, ``plant.tcl`` writes a planted ``6_route.odb`` into a case
folder, and the flow's ``make eco`` runs with that folder as ``BUILD`` and
``THREADS=4`` (``-o`` keeps make from rebuilding the planted database from
the earlier stages). ``report.tcl`` extracts a database as the stage does,
with ``flow/extract.tcl`` in a session of its own, and writes the worst and
total slack at every corner of both modes, each clock net's rule, length on
each layer and via count, and the route state. ``tables.tcl`` compares the
routed, planted and repaired databases and checks the result. The tables it
wrote are kept here as ``results_repair.rst`` and ``results_beyond.rst``
(generated files). ``repair-signoff`` runs the flow's ``make finish`` on the
repaired case and then sign-off's slack, routing and drc checks. The clock
comparison failed on the repaired case itself, and ``clock-check-bad`` has
it fail on the routed run's clock nets with one of them a micron shorter.

The edits are made between ``global_route -start_incremental`` and
``-end_incremental``, with the stage's layer settings, so that the touched
nets get new global routes as they would from a change made with the
flow's tools. The detailed wires of every touched net are removed, and the
stage has to route them. The functional constraints are read before the
parasitics, as every stage reads them, and the shift constraints after them.

Planted change
--------------

Twelve cells on the five worst setup paths at the slow corner were set to
their weakest drive, three a path, each chosen by trying every candidate in
place and taking the ones that cost the endpoint most. Four hold buffers on
the worst hold paths at the fast corner (the register port's scan paths)
were taken out, their loads put back on the buffer's input net, and the
input net's wire removed.

.. list-table::
   :header-rows: 1

   * - cell
     - change
     - endpoint of the path
   * - ``place17345``, ``_128017_``, ``place17339``
     - buf_8, a21oi_2, buf_4 to drive 1
     - ``u_nco.engine_y[19]_reg/D``
   * - ``_105135_``, ``_107961_``, ``rebuffer21575``
     - inv_4, a21oi_2, buf_4 to drive 1
     - ``u_resampler.g_lane[0].h1[22]_reg/D``
   * - ``place13040``, ``_187665_``, ``_187654_``
     - buf_8, nor2_2, nor2_2 to drive 1
     - ``nco_cos[15]_reg/D``
   * - ``place17532``
     - buf_2 to buf_1
     - ``u_correlator.g_lag[5].carry_i_reg/D``
   * - ``_187795_``, ``_187784_``
     - nor2_2, nor2b_2 to drive 1
     - ``nco_cos[16]_reg/D``
   * - ``hold20473``, ``hold20439``, ``hold20443``, ``hold20453``
     - taken out (``sg13g2_dlygate4sd3_1``)
     - ``n_reg_rdata[26]_reg/SCD``, ``held_write_data[10]_reg/SCD``,
       ``held_write_data[11]_reg/SCD``, ``held_write_data[8]_reg/SCD``

The planted database has 36 nets without wires. The clock nets are as they
were (2,136 nets, same layers, lengths and vias).

Repair
------

The stage ran its full repair and routed without a violation of its own.
It took 4,757 s at 4 threads, most of it in two detailed routes, since the
hold repair with its 0.08 ns margin went over 1,098 endpoints of the
extracted block and added 1,141 delay cells.

.. code-block:: text

   Extracted, functional: setup at slow WNS -0.162 ns, TNS -0.306 ns, hold at fast WNS -0.319 ns, TNS -2.389 ns
   Clock buffers added for fanout: 1
   Delay cells at memory inputs: 24
   Legalized, new nets estimated on their legal places: setup at slow WNS 0.201 ns, TNS 0.000 ns, hold at fast WNS 0.077 ns, TNS 0.000 ns
   Cells added 1184, resized 8, moved 0
   Nets touched: 2385
   After repair, functional: setup at slow WNS 0.032 ns, TNS 0.000 ns, hold at fast WNS 0.015 ns, TNS 0.000 ns
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0

.. list-table:: WNS in ns on the stage's extraction (TNS was 0 wherever WNS is positive)
   :header-rows: 1

   * - mode
     - corner
     - setup routed
     - setup planted
     - setup after eco
     - hold routed
     - hold planted
     - hold after eco
   * - func
     - slow
     - 0.337
     - -0.162 (TNS -0.306)
     - 0.032
     - 0.223
     - 0.223
     - 0.237
   * - func
     - typ
     - 2.300
     - 2.300
     - 2.297
     - 0.113
     - 0.004
     - 0.093
   * - func
     - fast
     - 3.388
     - 3.388
     - 3.236
     - 0.015
     - -0.319 (TNS -2.389)
     - 0.015
   * - shift
     - slow
     - 3.207
     - 3.251
     - 3.197
     - 0.223
     - 0.223
     - 0.237
   * - shift
     - typ
     - 5.282
     - 5.307
     - 5.276
     - 0.113
     - 0.002
     - 0.093
   * - shift
     - fast
     - 6.490
     - 6.504
     - 6.487
     - 0.015
     - -0.321 (TNS -2.397)
     - 0.015

A fresh check of the repaired database found no antenna violation and no
net without a wire, as the stage reported.

Clock nets
----------

The clock nets did not keep their routes. Of 2,116 routed clock nets, 449
changed their lengths or layers and one is new. The trunk nets (rules
``clock_wide`` and ``clock_trunk``) were routed again almost to the last,
although none of their pins changed and their global routes were the same in the planted and the repaired database
for all but one clock net. The double-width nets lost 13.5% of
their wire, 49 of them more than a fifth. ``clock_changes_repair.txt`` lists
every changed net (generated by ``tables.tcl``).

.. list-table:: Clock nets by rule (lengths in um)
   :header-rows: 1

   * - rule
     - nets
     - changed
     - length routed
     - length after eco
     - on Metal4 and Metal5 routed
     - on Metal4 and Metal5 after eco
   * - ``clock_wide``
     - 139
     - 125
     - 73,139
     - 63,266
     - 71,732
     - 60,618
   * - ``clock_trunk``
     - 258
     - 252
     - 41,103
     - 41,387
     - 36,763
     - 32,437
   * - default
     - 1,719
     - 72
     - 133,265
     - 133,710
     - 22,388
     - 22,893

The loss shows already in the first pass of the stage's first detailed
route, before any diode went in: 672,697 um on Metal5 against 688,806 um at
the end of the route stage, and 600,294 against 610,559 um on Metal4.
``clknet_tree_2041`` went from 254.9 to 127.1 um, and sign-off found it
open between ``clkbuf_tree_2043/A`` and ``clkbuf_tree_2045/A``.

Sign-off on the repaired database
---------------------------------

``make finish`` ran on the result (33 s), and then ``signoff run
signoff/aligner.toml -j 4 -D build=build/eco_qualification/repair --only
slack,routing,drc`` (2,715 s).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 308 s
   FAIL  routing      4 of 9 items passed, 1850 s
           fail opens: 109 of 68051 signal nets open: clknet_tree_2041 (clkbuf_tree_2043/A on Metal1 at 310.680 1172.438 um does not reach clkbuf_tree_2045/A), ...
           fail rules/Metal_Spacing/Metal4: 1 ...: clknet_tree_1739 at 525.640 646.388 um
           fail rules/Min_Area/Metal3: 2 ...: clknet_tree_440 at 1106.920 995.620 um, clknet_tree_440 at 1108.840 995.620 um
           fail rules/Min_Area/Metal4: 90 ...: clknet_tree_1217 at 1277.800 887.260 um, ...
           fail rules/Min_Area/Metal5: 183 ...: clknet_tree_1084 at 1841.320 831.400 um, ...
   FAIL  drc          3 of 7 items passed, 2713 s
           fail rule/M3.d: 2 of 'Min. Metal3 area (µm²) = 0.144'
           fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.'
           fail rule/M4.d: 90 of 'Min. Metal4 area (µm²) = 0.144'
           fail rule/M5.d: 183 of 'Min. Metal5 area (µm²) = 0.144'
   figures: wire_length_um=3.3401e+06 period_ns=8.5 setup_slack_ns=0.032154 hold_slack_ns=0.015072

The slack check read the same worst setup and hold as the stage. Its pass
says little here, since timing joins the pins of an open net as if it were
whole.

Case beyond repair
------------------

For the second case, 32 ``sg13g2_buf_1`` were put in series in front of
``sample_frame[8]_reg/D``, the end of the worst setup path (+0.337 ns),
and legalized with every other cell locked. The stage's repair sizes cells
and swaps pins only, so it cannot take out a chain that costs about 2.9 ns.

.. code-block:: text

   Extracted, functional: setup at slow WNS -2.595 ns, TNS -2.595 ns, hold at fast WNS 0.015 ns, TNS 0.000 ns
   Clock buffers added for fanout: 1
   Delay cells at memory inputs: 24
   Repaired, new nets estimated where the resizer put them: setup at slow WNS -2.488 ns, TNS -2.488 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Legalized, new nets estimated on their legal places: setup at slow WNS -1.480 ns, TNS -1.480 ns, hold at fast WNS 0.077 ns, TNS 0.000 ns
   Cells added 1179, resized 8, moved 0
   Nets touched: 2371
   After repair, functional: setup at slow WNS -2.831 ns, TNS -2.831 ns, hold at fast WNS 0.023 ns, TNS 0.000 ns
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 1
   FLOW ERROR: the change left 0 routing violations, 0 unrouted nets and 1 antenna violations

The stage stopped with exit status 2 from make after 5,446 s. It wrote
``6_eco_unclean.odb`` and no ``6_eco.odb``, and the routed database kept
its time from the planting (00:19:58, the stage started at 00:21:58). It
stopped on its route check, ahead of the guards: one antenna violation
was left on ``net21086`` (at ``place17758/A``) after both diode passes.
The repair lost setup (-2.595 to -2.831 ns on the stage's figures), so the
setup guard would have rejected the result as well, but its message was
not reached. A fresh reading of the unclean database gives -2.912 ns
(``results_beyond.rst``). The clock nets changed here as in the repair
case (449 changed, one new), and the estimate after legalization read the
chain 1.35 ns better than the routed extraction.

Findings on the eco stage
-------------------------

The incremental detailed route breaks clock nets. The stage keeps the
wires of the untouched nets and routes the block with
``route_with_diodes``. In the stage's own database from just before that
route (``eco/6_eco_placed.odb``), every clock net but the two of the split
below was still as routed. After it, 377 of the 397 trunk nets had been
routed again, sign-off found 109 nets open (each one it named is a clock
net) and 276 minimum-area violations and one spacing violation on clock
nets, and the router had counted no violation. The stage's own checks do
not look for opens, since ``unrouted_nets`` only finds nets with no wire
at all, so it wrote ``6_eco.odb`` and exited 0. The comment above the
routing step ("the router keeps the rest") does not hold for the nets with
a non-default rule. We have not changed ``flow/eco.tcl``. Keeping the
router off the clock nets while the changed nets are routed, and checking
the result for opens, would be the first thing to try.

``split_clock_nets`` counts antenna diodes as clock sinks. The planted
database carries ``clknet_tree_943`` with 7 clock gate pins and 5 antenna
diodes from the route stage, 11 loads against the limit of 8, so the stage
added ``clkbuf_tree_943_split1`` on the root net ``clknet_tree_1`` and
moved 6 of the 7 gates to it, a change to the tree that no change asked
for. The flow's Liberty copies give the diode no fanout load for the same
reason. The split also happens before ``global_route -start_incremental``,
so the global router is not told of the new and changed nets.

The guards compare two different readings of the functional constraints.
The port budgets take their reference register when the constraints are
read (``at_mean_arrival``). The stage reads them before the parasitics, and
reads them again over the extraction after each shift-mode step, so
``setup_before`` and the "After repair" figure use different reference
registers. On run 13's routed database a second functional read moved the
reference from ``u_correlator.g_lag[0].carry_q_reg/CLK`` (1.56 ns) to
``u_resampler.g_lane[1].x1[1]_reg/CLK`` (1.52 ns) and the worst setup
path, through ``w_ch_valid``, from +0.337 to +0.378 ns. Sign-off read
+0.379 ns on the same layout in run 13. In the case beyond repair the
stage read -2.831 ns on its result, where a fresh reading gives -2.912 ns.
The setup guard therefore lets a loss of this size on port paths pass.

As written, the guards reject only a loss. A repair that improves a miss
without closing it passes with exit 0 and leaves the miss to sign-off.
This follows from the code and was not seen here, since the repair beyond
its reach lost setup.

Not checked
-----------

The full sign-off, LVS, the own checks and the views were not run on the
repaired database, and the repaired database was not looked at in a layout
viewer. ``ECO_ROUTE=full``, the fallback after a stopped incremental route,
the row trimming beside the memories (no row end was within 2.1 um) and the
memory output buffers (none over 120 um) did not run. The hold guard did
not fire in either case, and the setup guard's message was not reached.
The cause of the router's loss of the trunk wires was not found beyond the
first pass of the first detailed route.
