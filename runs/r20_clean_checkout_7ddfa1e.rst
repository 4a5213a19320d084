Run 20: first release build of 1.2, short by 3 ps
=================================================

This was meant to be release 1.2's build: ``make signoff RECORD=1
THREADS=8`` in a clean clone of commit 7ddfa1e with an empty build folder,
from 16:01 to 18:13 on 2026-12-22. It carried every change of the
release (spare cells, grid without a ring, register-port reset tree, the eco
stage's reading, the refit global-route estimate with hold repaired after
the antenna pass, and the antenna limits). A build at 2afef92 had been
stopped in its eco stage at 16:00, when the memory abstracts' copies were
found to be listed by relative path, which the GDS writer reads from the
DEF's folder (fixed in 04d534f). Its global-route figures were the same as
this run's.

Sign-off failed two checks:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.002613 ns (at least 0), u_nco.next_engine_reg/Q to nco_sin[14]_reg/D
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal4: 3 ...: clknet_tree_1132 and net17919 at 867.590 278.680 um,
         clknet_tree_1132 and net17919 at 867.590 278.940 um, clknet_tree_976 and
         u_correlator.g_lag[9].low_q[11] at 256.650 704.375 um

Sign-off's ``drc`` failed on the same three places (rule M4.b, Metal4
space 0.21 um). Every other sign-off check passed: 26 of 29, with the power
goal (45.41 mW on the workload) and static IR drop 0.048%. Of the own checks
inside the run, ``check-power`` failed on a defect of its own script, not of
the design: since the refit, ``set_parasitics`` set layer RC for the slow and
fast scenes, which the power estimate's session (typical libraries only)
does not have, and it stopped with STA-0107; ``check-power-bad`` then failed
for want of its input. With that fixed in 4a2a597, ``make check-power`` on
this run's final database passed at 53.01 mW against the goal of 66.0 mW.
Every other own check and bad case passed, the eco comparison among them.

The eco stage's final reading agreed with sign-off's within 1 ps at every
corner and mode (``make eco-signoff-compare`` inside the run):

.. code-block:: text

   corner mode  check group    eco ns sign-off ns  diff ps
   slow   func  setup port    +0.9597     +0.9589     +0.8
   slow   func  setup other   -0.0026     -0.0026     +0.0
   slow   func  hold  port    +0.3886     +0.3883     +0.3
   typ    func  setup port    +2.6770     +2.6779     -0.9
   fast   func  hold  port    +0.0873     +0.0880     -0.7
   fast   func  hold  other   +0.0803     +0.0803     +0.0

(six of its 24 rows; the others differ by 0.7 ps or less). The stage takes
one reference register for the port budgets at all corners, sign-off one per
corner, which is where the port rows' sub-picosecond differences come from.

The route stage, held to an antenna ratio of 194, found 25 nets over it,
put in 39 diodes and then 2, and ended with no antenna or router violation
(2,177 s). The eco stage's route put in diodes once more and ended with
none. ``make antenna-report`` on this run's GDS found no gate over the ratio
of 200.

Setup
-----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at slow (ns)
     - note
   * - global route, before and after repair
     - -0.113 / +0.029
     - 2 setup buffers, 2 design-rule buffers, 6 resized, 110 hold buffers
   * - extracted, eco stage's first reading
     - -0.074
     - NCO, ``u_nco.next_engine_reg`` to ``nco_sin[14]_reg``
   * - eco stage, estimated after repair
     - +0.117
     - 220 cells added (43 delay cells at memory inputs among them), 2 resized
   * - eco stage, extracted after its route
     - -0.003
     - accepted by the stage's guard, which rejects only a miss that is worse than before
   * - sign-off
     - -0.0026
     - one endpoint

The refit estimate read 0.103 ns high on this netlist, where it had read
0.106 ns low on run 19's, and the global-route repair, which works to a
margin of 0.05 ns on that estimate, left the NCO's long paths with less in
hand than the old estimate's over-repair had (run 17: +0.312 ns extracted).
The eco stage's repair then lost 0.12 ns between its estimate for the new
nets and their extraction. The fix in 14f6c30 keeps 0.2 ns in hand at
global route (``GROUTE_SETUP_MARGIN``), which the estimate's error of about
0.1 ns either way leaves positive. On this run's clock-tree database the
global-route stage with it read +0.169 ns after repair (4 threads, against
+0.029 ns).

Routing
-------

The three spacing violations sit between a clock trunk net, whose wires the
eco stage keeps as FIXED through its incremental route, and a signal net
that the stage routed again (``net17919`` feeds the new delay cell
``eco_memory_hold26``). The router reads a FIXED wire of a non-default rule
at the layer's default width, so it placed the new Metal4 wire at the
default spacing from a trunk wire of twice that width and counted no
violation. Run 19's eco stage and the eco qualification runs routed beside
the kept trunks without a violation, so the fault shows only where a new
wire runs beside a trunk on the same layer. It is not fixed: a build whose
eco stage has nothing to repair does not route again, and one that does can
meet it.
