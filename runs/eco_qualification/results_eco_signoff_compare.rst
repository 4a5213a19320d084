Eco stage's final timing against sign-off's
===========================================

The eco stage now reads the functional constraints again after every
extraction, so that the port budgets take their reference register from the
extracted clock arrival, and it writes its final worst setup and hold by
corner, mode, check and path group to ``reports/eco_timing.tsv``. ``make
eco-signoff-compare`` holds that table against sign-off's timing tables of
the same layout. This record is the first run of both on a routed database
of the present flow.

Run
---

The routed database came from a full build of main at 47c7fdd (``make
signoff THREADS=8``, from 12:56 on 2026-12-22; ``6_route.odb`` with SHA-256
prefix ce58f48e48cd33db, detailed route 1,932 s). A copy of it, with the
build's Liberty copies and memory list, went into a build folder of its own,
and the stage of commit 70bf643 ran there with the flow's rule:

.. code-block:: text

   make eco -o build/aligner/6_route.odb THREADS=4

The stage found one slew violation (0.61 ns against 0.60 ns at a memory's
``A_DIN[15]``), so it ran its repair. It took 1,792 s and ended with every
trunk net as routed, no open net and no router or antenna violation:

.. code-block:: text

   Extracted, functional: setup at slow WNS 0.349 ns, TNS 0.000 ns, hold at fast WNS 0.016 ns, TNS 0.000 ns
   Electrical violations: 1
   Delay cells at memory inputs: 41
   Cells added 167, resized 1, moved 0
   Nets touched: 337
   After repair, functional: setup at slow WNS 0.349 ns, TNS 0.000 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0

main's stage in the same build, on the same routed database, read the same
first figures and added 170 cells (343 nets touched), so the two results are
different layouts. For that reason the comparison uses a sign-off run on this
stage's own result and not the build's full sign-off. ``flow/finish.tcl``
wrote ``6_final.odb`` from it, and sign-off's slack check ran with its own
output folder:

.. code-block:: text

   signoff run signoff/aligner.toml -j 4 -D build=build/aligner --only slack --out build/aligner/signoff/eco_slack
   PASS  slack        39 of 39 items passed, 131 s
   figures: period_ns=8.5 setup_slack_ns=0.34896 hold_slack_ns=0.080477

Comparison
----------

``make eco-signoff-compare ECO_SIGNOFF=build/aligner/signoff/eco_slack``
passed. Slack in ns, difference (eco minus sign-off) in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup port
     - setup other
     - hold port
     - hold other
   * - slow
     - func
     - 0.9356 / 0.9360 (-0.4)
     - 0.3490 / 0.3490 (0.0)
     - 0.3708 / 0.3700 (+0.8)
     - 0.2560 / 0.2560 (0.0)
   * - slow
     - shift
     - 3.3404 / 3.3404 (0.0)
     - 4.6057 / 4.6057 (0.0)
     - 0.3709 / 0.3701 (+0.8)
     - 0.2560 / 0.2560 (0.0)
   * - typ
     - func
     - 2.6631 / 2.6636 (-0.5)
     - 3.3008 / 3.3008 (0.0)
     - 0.2005 / 0.2001 (+0.4)
     - 0.1455 / 0.1455 (0.0)
   * - typ
     - shift
     - 5.4264 / 5.4264 (0.0)
     - 6.1008 / 6.1008 (0.0)
     - 0.2005 / 0.2000 (+0.5)
     - 0.1454 / 0.1454 (0.0)
   * - fast
     - func
     - 3.5505 / 3.5498 (+0.7)
     - 4.9186 / 4.9186 (0.0)
     - 0.0819 / 0.0819 (0.0)
     - 0.0805 / 0.0805 (0.0)
   * - fast
     - shift
     - 6.6131 / 6.6131 (0.0)
     - 6.9294 / 6.9294 (0.0)
     - 0.0819 / 0.0819 (0.0)
     - 0.0805 / 0.0805 (0.0)

Paths without a port agree to 0.0 ps everywhere. Port paths differ by at
most 0.8 ps, so no row reached the 5 ps at which the comparison lists the
paths, and none was read path by path.

The remaining port difference comes from the reference register. The stage
times three corners in one session and takes one ``clk_core`` reference for
all of them, the register nearest the mean arrival at every corner, while
sign-off takes the nearest at each corner in a session of its own. Both
took ``n_reg_rdata[27]_reg`` for ``clk_reg``. Arrivals midway between early
and late, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - mean of ``clk_core``
     - stage: ``u_correlator.g_lag[9].low_i[14]_reg``
     - sign-off's reference
   * - slow
     - 1.4581
     - 1.4579
     - 1.4581 (``u_buffer.g_channel[4].ram_write_data[22]_reg``)
   * - typ
     - 0.9607
     - 0.9607
     - 0.9608 (``u_resampler.g_lane[1].step1_sum[15]_reg``)
   * - fast
     - 0.6676
     - 0.6674
     - 0.6676 (``u_correlator.g_lag[4].high_q[7]_reg``)

The stage's column comes from a separate OpenROAD session on the stage's
final database and final extraction, with the functional constraints read
over it as the stage reads them. Sign-off's column is the figure on the
reference line of each ``sta.tsv``. The midway arrivals agree within 0.3 ps. The budgets count from the early or late arrival rather than the
midway one, and we did not trace how the rest of the 0.8 ps divides between
them.

``make eco-signoff-compare-bad`` failed on all four cases built from these
files, each with its own message: the eco table without its last row, the
shift fast table left out, the func slow table cut to 1,000 lines, and the
slow func setup slack of paths without a port moved by 10 ps.

Not run
-------

The full sign-off, and the routing, drc and lvs checks, were not run on this
stage's result, and the comparison was not run against the build's full
sign-off, which times main's layout. The stage's two early exits (nothing to
repair, ``ECO_REPAIR=0``), which write the same table from the first
extraction, did not occur here.
