Global route against the routed block
=====================================

The global-route stage repairs setup on an estimate that the routed block
does not follow. In run 17 (release 1.1) the stage read setup at the slow
corner at -0.669 ns before its repair and -0.329 ns after it, and the
extraction of the routed block read +0.312 ns. Those figures are in the run
table. We measured the gap again on one routed netlist, found where it comes
from, and refit the layer values of the global-route estimate.

Builds
------

Every figure below comes from the reference build of main at 47c7fdd (spare
cells included), ``make signoff THREADS=8`` in its own build folder. We
copied its ``5_cts.odb`` and ``6_route.odb`` (hashes equal to those in its
stamps) into a build folder of our own and ran, at 4 threads:

.. list-table::
   :header-rows: 1

   * - what
     - command
   * - extraction of the routed database and both estimates on it
     - ``make route-correlation``, then again with ``FLOW_DIR`` pointing at
       47c7fdd's ``flow/common.tcl`` and the same SPEF
   * - the global-route stage with the refit
     - ``flow/groute.tcl`` on the copied ``5_cts.odb``, run by make with the
       Makefile's settings
   * - the same stage with 47c7fdd's values
     - the same, with 47c7fdd's ``flow/common.tcl``
   * - the bad case
     - ``make route-correlation-bad``

The routed database keeps the global routes of its global-route stage as
guides, and ``estimate_parasitics -global_routing`` reads them back. On the
refit stage's own ``6_1_groute.odb`` the guides give exactly the figures that
the stage printed (-0.007 ns setup, -0.059 ns hold), so the report times the
same estimate that the stage repairs on. Our extraction with
``flow/extract.tcl`` equals the eco stage's SPEF of that build except for the
date line, and both read +0.349 ns.

Cause
-----

The estimate joins every pin to the centre of its routing tile and charges
that stretch at Metal2's capacitance. The segments between tile centres are
close to the routed wire (Metal2 0.85 times the routed length, Metal3 to
Metal5 within 2%), but the pin stretches add about as much again on short
nets. From ``make route-correlation`` with 47c7fdd's values:

.. code-block:: text

   Setup at slow WNS: global-route estimate -0.339 ns, extracted 0.349 ns, difference 0.688 ns
   routed (um)        nets  estimate (pF)  segments (pF) extracted (pF)   ratio
   0 to 20           37935        112.952         54.935         57.030    1.98
   20 to 50          11569         86.648         62.415         65.245    1.33
   200 to 500         2404        111.439        103.266        130.121    0.86
   500 and over        720         66.259         64.060         94.282    0.70

Most nets on the worst paths are of the short kind, so the estimate slows
nearly every stage of them. The long nets read low, because the kit's
Metal5 value (0.086 fF/um) is about half of what the extraction finds. The
estimate's wire resistance on Metal2 was also 5.8 times the extraction's
(2.5 against 0.44 ohm/um, checked on single-layer nets in the SPEF).

Fix
---

``set_parasitics`` now gives the layers capacitances per unit of
global-route length, fitted against the extraction of run 17's routed
database (Metal2 0.079, Metal3 0.155, Metal4 0.135, Metal5 0.152 fF/um), and
the wire resistance of the kit's extraction rules at minimum width (0.44
ohm/um on Metal2 to Metal5, 0.69 ohm/um on Metal1). The slow and fast corners
take the capacitance times 1.12 and 0.88, as the extraction does. Vias stay
at 2 ohm, the placement estimate and the hold margins stay as they were. We
did not fit the values again on this build. On its routed database they
give:

.. code-block:: text

   Setup at slow WNS: global-route estimate 0.243 ns, extracted 0.349 ns, difference 0.106 ns
   routed (um)        nets  estimate (pF)  segments (pF) extracted (pF)   ratio
   0 to 20           37935         72.003         41.643         57.030    1.26
   20 to 50          11569         61.742         48.889         65.245    0.95
   200 to 500         2404        118.842        114.538        130.121    0.91
   500 and over        720         86.112         84.952         94.282    0.91

Results
-------

.. list-table::
   :header-rows: 1

   * - build of 47c7fdd
     - kit values (as built)
     - refit
   * - routed database, setup at slow, estimate against extraction
     - -0.339 against +0.349 ns (0.688 ns)
     - +0.243 against +0.349 ns (0.106 ns)
   * - global-route stage from ``5_cts.odb``, setup before repair
     - -0.642 ns
     - -0.135 ns
   * - setup after repair
     - -0.325 ns
     - -0.007 ns
   * - hold at fast after repair
     - +0.076 ns
     - -0.059 ns (TNS -0.544 ns)
   * - buffers from the design-rule repair
     - 9
     - 3
   * - setup buffers
     - 61
     - 2
   * - cells resized (in the database)
     - 70
     - 7
   * - hold delay cells (in the database)
     - 55
     - 115 (the resizer's message says 86)
   * - antenna diodes
     - 76
     - 75

The kit-value column is the build's own stage. Our rerun of it at 4 threads
gave the same figures and the same cell count (66,495).

Hold at global route with the refit
-----------------------------------

The refit stage ended with hold at -0.059 ns at the fast corner, on scan
data pins (``u_buffer.channel_taps[533]_reg/SCD`` from
``u_loop.omega_work_low[8]_reg``), in both modes. A copy of the stage with
extra reports showed +0.080 ns after the hold repair and still +0.080 ns
after legalization and the incremental route. The antenna repair that
follows inserted 75 diodes and routed 16,418 nets again, and the capture
clock's trunk buffer ``clkbuf_tree_436`` went from 0.148 to 0.314 ns at the
fast corner. With the kit values on the same final database the path reads
-0.074 ns, so the loss comes with the antenna pass's routes and not with the
values. The stage does not repair hold after that pass. The eco stage
repairs hold on the extraction.

Not run
-------

The refit stage's database was not detail routed or extracted, so the
agreement after a full build with the refit is not measured. Run 17's
databases are gone, so the refit on run 17 could not be checked here. The
extraction puts 20 ohm on a via where the estimate puts 2 ohm, and the
estimate was left as it is. ``route-correlation-bad`` fails as intended,
with ``FLOW ERROR: no SPEF`` on a missing SPEF and with a mismatch message on
a copy of the extraction with one net renamed.
