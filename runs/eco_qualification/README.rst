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
c201e52b4719bb70) and let the flow's own rule run the stage on them. Run
14's routed database (release 1.0.1, commit f904e21) is the same file byte
for byte (``cmp``), so the results hold for it too. Sign-off's slack,
routing and drc checks have not yet been run on the changed stage's result,
nor has the case that the repair cannot win.

The first qualification ran the stage of the release plus the time stamp
fix 4534c91 (flow at 3e6b952), at 4 threads, from 21:38 on 2026-12-21. The
stage repaired the planted setup and hold misses, and sign-off's slack check
passed on its result, but its route did not keep the clock tree: sign-off's
routing and drc checks failed on 109 open clock nets and 276 minimum-area
violations that the stage itself did not see. The stage was then changed
(below) and qualified again on the same database, at 6 threads on a machine
shared with other layout runs, from 01:10 on 2026-12-22.

The changed stage keeps the trunk clock nets' wires out of the router's
hands, no longer splits an untouched clock net, and fails on any open net.
On the planted database its first run repaired setup and hold at every
corner of both modes, kept all but one trunk net as routed, and stopped
with its own message on the one trunk net that the antenna repair's reroute
had left without a wire. The second run, with that case handled, wrote
``6_eco.odb`` with every trunk net as routed, no open net and no router or
antenna violation, in 1,936 s at 6 threads.

A third run, of the same stage with the functional constraints read again
after each extraction, repeated the repair case on the same database from
03:55 on 2026-12-22 and ran the rest of the qualification: sign-off's slack,
routing and drc checks passed on its result, and on the case beyond repair
the stage stopped with its setup guard's message and left the routed
database as it was. Release 1.1's build (run 17) then used the fixed stage,
without the extra reading, to repair a hold miss of its own, and sign-off
passed on that result (see "Release 1.1" below).

Method
------

The driver is ``Makefile`` in this folder, run from the repository's root:

.. code-block:: text

   make -f runs/eco_qualification/Makefile SOURCE=<build folder of a routed run> \
     repair repair-signoff beyond clock-check-bad open-check

It copies the routed database, the synthesized netlist, the Liberty copies
and the memory list of ``SOURCE`` into ``build/eco_qualification/source``
(``WORK`` names another folder). For each case, ``plant.tcl`` writes a
planted ``6_route.odb`` into a case folder, and the flow's ``make eco`` runs
with that folder as ``BUILD`` and ``THREADS=4`` (``-o`` keeps make from
rebuilding the planted database from the earlier stages). ``report.tcl``
extracts a database as the stage does, with ``flow/extract.tcl`` in a
session of its own, and writes the worst and total slack at every corner of
both modes, each clock net's rule, length on each layer and via count, and
the route state. ``tables.tcl`` compares the routed, planted and repaired
databases and checks the result. A changed trunk clock net fails the
comparison, and a changed leaf clock net is listed. ``repair-signoff`` runs
the flow's ``make finish`` on the repaired case and then sign-off's slack,
routing and drc checks. ``clock-check-bad`` has the clock comparison fail on
a copy of the repaired figures with one trunk net a micron shorter, and
``open-check`` runs the stage's open check on the routed database.

The edits are made between ``global_route -start_incremental`` and
``-end_incremental``, with the stage's layer settings, so that the touched
nets get new global routes as they would from a change made with the
flow's tools. The detailed wires of every touched net are removed, and the
stage has to route them. The functional constraints are read before the
parasitics, as every stage reads them, and the shift constraints after them.

The tables of each case are written by ``tables.tcl`` into the case folder
as ``results.rst`` and kept here under the run's name:
``results_beyond.rst`` (first qualification, case beyond repair),
``results_repair.rst`` (second run), ``results_reread_repair.rst`` and
``results_reread_beyond.rst`` (third run), and ``results_r17_repair.rst``
and ``results_r17_beyond.rst`` (release 1.1's stage on run 17's database).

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

Before the fix
--------------

Repair
~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Findings
~~~~~~~~

The incremental detailed route breaks clock nets. The stage keeps the
wires of untouched nets and routes the block with ``route_with_diodes``.
On this database the router routed 377 of the 397 trunk nets again, left
109 nets open and 276 minimum-area and one spacing violation on clock
nets, and counted no violation. The stage's own checks cannot see an
open, since ``unrouted_nets`` only finds nets with no wire at all, and the
router's count covers spacing rules, not connectivity. The stage then
wrote ``6_eco.odb`` and exited 0. The comment above the routing step
("the router keeps the rest") did not hold for the non-default-rule
nets.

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
+0.379 ns on the same layout in run 13. The setup guard therefore lets up
to about 0.04 ns of loss on port paths pass, and the stage's first figure
reads those paths 0.04 ns worse than sign-off does.


The fix
-------

We did not trace how the router came to route the trunks again, but its
source (OpenROAD's detailed router, the reader and writer of its database
interface) shows why their wires cannot be trusted to it. The reader skips
the rule step of a wire, so a segment of a ``clock_wide`` net is taken at
the layer's default width. The writer then destroys and writes again every
net's wire from the router's own copy, except a wire whose type is
``FIXED``. A net read with a ``FIXED`` wire is marked fixed, and the router
never rips it up. The stage now gives the trunk nets whose pins did not
change a ``FIXED`` wire for the route. The wire is decoded and written
again step by step with the new type, and after the route it is compared
with the saved steps and written back as ``ROUTED``. A trunk wire that
differs fails the stage.

Our first try fixed the wires of all 2,136 untouched clock nets. The router
then stalled at 23 violations on Metal2 (22 shorts and one spacing) from
its fourth iteration through its seventeenth, and we stopped the run 36
minutes after the first iteration began, before the router wrote its
report, so the nets at the markers are not known. The leaf clock nets come
down to every register's clock pin on Metal2, beside the new delay cells,
and are the likely obstacles. They keep the default rule, which the reader
takes correctly, so only the 397 trunk nets (``clock_wide`` and
``clock_trunk``) are fixed now, and the leaf nets may be ripped up near a
change like any signal net.

``split_clock_nets`` now leaves antenna diodes out of a clock net's loads,
and it runs after ``global_route -start_incremental``, so that the global
router routes the nets of a split.

The stage's new open check joins each signal net's wire points, segments
and vias, layer by layer, and joins each pin to the points and segments
that touch its shapes. A net whose pins do not end up in one piece is open,
and any open net fails the stage, which then writes ``6_eco_unclean.odb``
and leaves ``6_route.odb`` as it was. The check takes about 30 s on the
block. The driver's ``open-check`` target runs it on a copy of the routed
database (the procedures are taken from ``flow/eco.tcl``):

.. code-block:: text

   routed: open nets 0 , 35 s
   round trip: 2136 clock wires, 0 changed
   segment removed from clknet_tree_2041 (...): open nets 1 clknet_tree_2041

On the first qualification's ``6_eco.odb`` the same check found 109 open
nets, the number sign-off's routing check reported there.

The first run of the changed stage showed one more way to lose a trunk.
The global router's antenna repair reroutes more nets than those it gives
diodes. It removed the wire of the trunk net ``clknet_tree_1837``, whose
pins it had not changed, and the detailed router, which had read the net
as fixed, left it without a wire and counted no violation. The stage now
runs its own antenna passes and writes such a trunk wire back, ``FIXED``,
before the router runs again.

After the fix
-------------

First run
~~~~~~~~~

The stage with the trunk wires fixed, but without the antenna pass fix
(commit 9f716a9), ran for 2,253 s at 6 threads. Without the fanout split
of ``clknet_tree_943`` the repair added 263 cells instead of 1,184 and
touched 550 nets instead of 2,385, and the router went from 911 violations
in its first iteration to none in its fourth. The antenna check then found
8 nets, the antenna repair added 10 diodes, and the second route also
ended without a violation. The trunk check and the open check caught the
lost trunk wire, and the stage stopped:

.. code-block:: text

   Clock trunk nets with fixed wires for the route: 397
   Clock trunk nets changed by the route: 1 clknet_tree_1837
   Open nets: 1 clknet_tree_1837
   FLOW ERROR: the change left 0 routing violations, 1 unrouted nets, 1 open nets, 0 antenna violations and 1 changed clock nets

It wrote ``6_eco_unclean.odb`` and left the planted ``6_route.odb`` as it
was. On the unclean database all 139 ``clock_wide`` nets and 257 of the 258
``clock_trunk`` nets had their routed lengths and layers, and 12 of the
1,719 leaf clock nets had been routed again. Setup and hold were met at
every corner of both modes on its extraction (worst setup +0.018 ns at the
slow corner, worst hold +0.080 ns at the fast corner). Its line on
untouched signal nets compared the length of each wire's encoding, which
the router changes for every net it writes back, and it was replaced by
the wire length.

Second run
~~~~~~~~~~

The second run, with the trunk wire written back after the antenna pass
(commit 5483593), ran for 1,936 s at 6 threads from 02:27 and wrote
``6_eco.odb``. Its repair and first route went as in the first run, the
antenna pass wrote back the one trunk wire that the reroute had removed,
and the second route ended without a violation:

.. code-block:: text

   Cells added 263, resized 8, moved 0
   Nets touched: 550
   Clock trunk nets with fixed wires for the route: 397
   Trunk wires put back after antenna pass 1: 1
   Clock trunk nets changed by the route: 0
   Open nets: 0
   After repair, functional: setup at slow WNS 0.018 ns, TNS 0.000 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0

Its line on untouched signal nets counted all 66,163 of them as routed
again, since the router writes every wire it holds anew and even an
unchanged net's wire length comes out different, so the line says nothing
and is dropped. The tables on the second run (``results_repair.rst``, generated by
``tables.tcl``) passed every check. Setup and hold were met at every corner
of both modes, all 139 ``clock_wide`` and 258 ``clock_trunk`` nets kept
their lengths and layers (73,139 and 41,103 um), and 12 of the 1,719 leaf
clock nets were routed again beside the changes, the same 12 as in the
first run. Sign-off's checks on the result and the case beyond repair are
still to be run.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: The repair case on the stage's own figures and the tables
   :header-rows: 1

   * - figure
     - before the fix
     - first run
     - second run
   * - stage run time
     - 4,757 s at 4 threads
     - 2,253 s at 6 threads
     - 1,936 s at 6 threads
   * - cells added, nets touched
     - 1,184, 2,385
     - 263, 550
     - 263, 550
   * - clock buffers added for fanout
     - 1
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - trunk nets changed, of 397
     - 377
     - 1 (no wire)
     - 0
   * - leaf clock nets changed, of 1,719
     - 72
     - 12
     - 12
   * - open nets on the stage's check
     - no check (109 on a later run of it)
     - 1
     - 0
   * - worst setup (slow), worst hold (fast)
     - +0.032 ns, +0.015 ns
     - +0.018 ns, +0.080 ns
     - +0.018 ns, +0.080 ns
   * - stage result
     - ``6_eco.odb``, exit 0
     - stopped, ``6_eco_unclean.odb``
     - ``6_eco.odb``, exit 0

Third run and sign-off
----------------------

The stage still read the functional constraints before its extraction (see
the findings), so its first figures for port paths took the port budgets'
reference register from the placement estimate. For the third run the
stage's ``extract_corners`` reads the functional constraints again after
each extraction, as sign-off reads them over its own; nothing else changed.
The stage was the second run's (commit 1ab6d35) with this line added at the
end of the procedure, after ``read_parasitics {}``; it is not on main, for
the reason under "Release 1.1":

.. code-block:: tcl

   read_design_constraints

The driver ran from a clean worktree with ``SOURCE`` run 13's routed
database (the same SHA-256 prefix) and ``THREADS=6``:

.. code-block:: text

   make -f runs/eco_qualification/Makefile SOURCE=<run 13's build folder> WORK=build/eco_fix THREADS=6 \
     repair repair-signoff beyond clock-check-bad open-check

Every target passed. The driver's copy in that worktree predates the two
last checks of ``beyond`` (no ``6_eco.odb`` written, routed database
unchanged), so those two were checked by hand on its case folder: no
``6_eco.odb`` was there, and the planted ``6_route.odb`` was last written at
04:52:34, before the stage started (about 04:54) and ended (05:22:13).

.. list-table:: Third run, stage with the constraints read after each extraction
   :header-rows: 1

   * - step
     - result
     - time
   * - ``repair``: planted as before, eco stage, tables
     - every table check passed (``results_reread_repair.rst``): setup and
       hold met at every corner of both modes (worst +0.018 ns setup at the
       slow corner, +0.080 ns hold at the fast corner), all 139
       ``clock_wide`` and 258 ``clock_trunk`` nets with their routed lengths
       and layers, 0 open nets, 0 router and 0 antenna violations; 263 cells
       added, 8 resized, 550 nets touched, one trunk wire put back after the
       antenna pass
     - stage 1,915 s
   * - ``repair-signoff``: ``make finish`` on the repaired case, then
       ``signoff run signoff/aligner.toml -j 6 --only slack,routing,drc``
       with its own ``--out``
     - ``PASS slack 39 of 39``, ``PASS routing 6 of 6``, ``PASS drc 3 of
       3``; figures: setup +0.018249 ns, hold +0.079879 ns, 3,338,363 um of
       wire
     - 20 s and 2,169 s
   * - ``beyond``: 32 ``sg13g2_buf_1`` chained in front of
       ``sample_frame[8]_reg/D``
     - the stage ran its repair and routed cleanly, then stopped: ``FLOW
       ERROR: the repair lost setup on the same extraction: WNS -2.553 ns
       before, -2.820 ns after``, exit status 2, ``6_eco_rejected.odb``
       written, no ``6_eco.odb`` (``results_reread_beyond.rst``)
     - stage 1,682 s
   * - ``clock-check-bad``
     - the table comparison failed on one trunk net a micron shorter
       (``clknet_tree_2040``), and on nothing else
     - under a minute
   * - ``open-check``
     - routed database: 0 open nets (19 s); 2,136 clock wires through the
       ``FIXED`` and ``ROUTED`` round trip unchanged; one segment removed
       from ``clknet_tree_2041``: 1 open net, that one
     - 40 s

Sign-off's routing check counted 0 opens in 67,130 signal nets
on the repaired database, where it had found 109 on the first
qualification's result. On the case beyond repair the stage's sizing could
not recover what 32 buffers in series cost: its own figures read -2.487 ns
after the repair and -1.488 ns legalized, but -2.820 ns on the extraction of
the routed result, worse than before, so the setup guard fired. In the first
qualification the same case had stopped earlier, on an antenna violation,
before the guard was reached. Its two figures now come from the same
reading of the constraints, over the extraction before and after.

Release 1.1
-----------

Release 1.1 (commit ac38d08, run 17) carries the fixed stage of the second
run with the core reset tree kept, and without the third run's extra
reading. On run 17's routed database the stage's early reading put the
hold of the port path from ``scan_in[0]`` to
``u_buffer.channel_taps[448]_reg`` at -0.027 ns, and the stage repaired it
with 241 cells, kept all 251 trunk nets, and left no open net and no
router or antenna violation; sign-off then passed every check on the
result, routing, drc and lvs among them (run 17's record). With the third
run's reading, the same path reads +0.011 ns and the stage finds nothing to
repair (tried on a copy of run 17's build at 8 threads, 123 s). So the
extra reading is the right one, but on main it would change release 1.1's
layout on a rebuild, from the repaired database with hold +0.075 ns at
sign-off to the unrepaired one at about +0.011 ns. It waits for the next
change to the layout, and the README lists it.

Release 1.1's stage on run 17's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The driver then ran release 1.1's stage itself (the clone of run 17 at
ac38d08) on run 17's routed database, from 05:36 on 2026-12-22, with
``THREADS=6``:

.. code-block:: text

   make -f runs/eco_qualification/Makefile SOURCE=<run 17's build folder> WORK=<folder> THREADS=6 repair beyond

The planting chose twelve cells on the NCO's five worst setup paths and four
hold buffers on the register port's scan paths
(``results_r17_repair.rst``). The weakened cells took setup at the slow
corner from +0.312 to +0.179 ns only, so on this database the repair case
exercised the hold repair (-0.305 ns planted) and not a setup repair.

.. list-table:: Release 1.1's stage on run 17's routed database
   :header-rows: 1

   * - case
     - result
     - stage time
   * - ``repair``
     - every table check passed: hold at the fast corner from -0.305 to
       +0.075 ns, setup +0.023 ns at the slow corner, every corner of both
       modes met; all 158 ``clock_wide`` and 93 ``clock_trunk`` nets with
       their routed lengths and layers, 12 of 1,096 leaf clock nets routed
       again, 0 open nets, 0 router and 0 antenna violations; 245 cells
       added, 3 resized, 498 nets touched
     - 1,507 s
   * - ``beyond``: 32 ``sg13g2_buf_1`` chained in front of
       ``u_nco.engine_y[39]_reg/D``
     - ``FLOW ERROR: the repair lost setup on the same extraction: WNS
       -2.645 ns before, -3.044 ns after``, exit status 2, no ``6_eco.odb``,
       and the routed database's SHA-256 equal before and after the stage
       (``results_r17_beyond.rst``); all 251 trunk nets kept, 0 open nets,
       0 router and 0 antenna violations in the rejected result
     - 1,727 s

On the repair case the path to ``u_nco.engine_y[39]_reg``, which was not a
miss, went from +0.179 ns planted to +0.023 ns routed: the stage's own
figures read +0.059 ns after the repair, +0.155 ns legalized and +0.023 ns
on the extraction of the routed result. The setup guard only stops a result
that is missed and worse, so it passed. Where the loss arises (the hold
cells placed beside that path, or the rerouted nets) was not traced.

Not checked
-----------

``ECO_ROUTE=full`` and the fallback after a stopped incremental route have
not been run on the fixed stage. The full sign-off, LVS, the own checks and
the views were not run on a repaired database of the qualification (run 17's
full sign-off covers a repair of the release's own). None was looked at in
a layout viewer. We did not trace how the router came to route the trunks
again in the first qualification, nor which nets stalled the route with all
clock nets fixed.
