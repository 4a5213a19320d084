Trunk wires at their real width in the eco route
================================================

The eco stage keeps the clock trunk nets' wires FIXED through its
incremental detailed route, and the router reads a FIXED wire of a
non-default rule at the layer's default width. Beside a double-width
(0.4 um) trunk it can then route a new wire at the default spacing from the
trunk's centre line, 0.1 um closer to the real edge than the rule allows,
and count no violation. Run 20's sign-off failed routing and drc on three
such Metal4 spacing violations. Since 9cc127a the stage puts an obstruction
of the real extent over every kept trunk segment wider than its layer's
default width for the route, and removes the obstructions before it writes
the database.

Both stages were run on the same planted case: the repair case of this
folder's ``Makefile`` (12 cells weakened on NCO paths, 4 hold buffers
removed) in a copy of run 22's routed database (commit 86ae837), with
``make -f runs/eco_qualification/Makefile
SOURCE=<run 22's build folder> WORK=<folder> CHECKS=slack,routing
repair-signoff`` at 4 threads, once with the stage of 9cc127a and once with
the stage of 89d3ee5, which has no obstructions. Both stages added 228 cells,
resized 9 and touched 488 nets. In both runs the router ended with 0
violations, no trunk net changed and no net open, and the stage's setup
guard then rejected the result (setup at the slow corner +0.076 ns before
the repair and -0.079 ns after it: the hold repair's delay cells cost setup
on the routed wires), so it wrote ``6_eco_rejected.odb``, which is a
complete routed database. Sign-off's routing check was run on each of
those databases as the final database (``signoff run signoff/aligner.toml
-D build=<folder> --only routing``):

.. list-table::
   :header-rows: 1

   * - eco stage
     - obstructions for the route
     - sign-off routing
   * - 89d3ee5
     - none
     - FAIL: rules/Metal_Spacing/Metal4, clknet_tree_1132 and net17919 at 867.590 278.680 um and at 867.590 278.940 um
   * - 9cc127a
     - 2,417 over the wide segments of 251 kept trunk nets
     - PASS, 6 of 6 items

The two violations sit where run 20's first two did, on the same trunk net.
The release build of c898ece (run 24) then used the stage to repair hold to
its margin, with 2,429 obstructions over 250 kept trunk nets. The
slack and drc checks were not run on the planted case, because the setup
guard rejected its result.
