Run 15: clock tree power
========================

Release 1.0's clock tree drew 18.74 mW of the block's 77.79 mW on the bench
workload (run 13, sign-off ``power``). This run cut it in the tree stage and
compared the trees at the tree stage and at global route. Every build ran at
``THREADS=4`` in one build folder on the frozen RTL: ``make place`` once,
then the tree stage of 3e6b952 (run 13's flow, the baseline) and of commit
403791e, each followed by ``make groute``. The baseline reproduced run 13's
tree-stage and global-route figures exactly. ``make clock-tree-report``
(commit 1c666a1) gave the tree figures below, with the placement estimate
and, for power, the clock's own activity on the clock nets and OpenSTA's
propagation from 0.1 of the clock at the inputs on every other net. Its
clock power is therefore higher than sign-off's, which weighs the clock
gates' enables from the bench simulation.

Cause
-----

The leaves were ``sg13g2_buf_8`` cells and the levels above them
``sg13g2_buf_16`` cells. The tree builder split each level into equal groups
by the root of the sink count, so that the leaves drove 4.6 flops on
average. In the baseline the 1,693 leaves drew 20.1 mW and the 411 other
buffers 12.1 mW of the 32.4 mW clock power (both clocks), mostly the cells'
own internal power and the input pins of the large buffers.

Fix
---

The two lowest levels now take as few buffers as their loads allow: a leaf
drives eight flops, and the buffer above it up to seven leaves, keeping one
load for a memory clock pin. The upper levels still split evenly. Every tree
buffer starts as ``sg13g2_buf_2`` and takes the next size while the clock
slew at its loads is over 0.12 ns at the typical corner or its stage delay is
over 0.22 ns at the slow corner. Each memory clock pin gets a buffer of its
own beside it. The 1,021 leaves are now 356 ``sg13g2_buf_2``, 412
``sg13g2_buf_4``, 251 ``sg13g2_buf_8`` and 2 ``sg13g2_buf_16`` cells and draw
11.4 mW, and the 250 other buffers draw 4.9 mW (both clocks).

.. code-block:: text

   clk_core: 1256 tree buffers (33 sg13g2_buf_16, 378 sg13g2_buf_2, 429 sg13g2_buf_4, 416 sg13g2_buf_8)
   clk_core flops, slow corner: insertion delay 1.268 to 1.620 ns late, 1.091 to 1.409 ns early, skew 0.352 ns late, 0.318 ns early
   clk_core memories, slow corner: insertion delay 1.404 to 1.535 ns late, 1.232 to 1.346 ns early, late skew with the flops 0.352 ns
   clk_core register clock pins, typical corner: slew 29 to 99 ps
   Power, typical corner, clock: 16.54 mW (6.57 internal, 9.97 switching, 0.002 leakage)
   Global route after repair, functional: setup at slow WNS -0.274 ns, TNS -1.068 ns, hold at fast WNS 0.076 ns, TNS 0.000 ns

.. list-table:: ``clk_core`` tree, before (3e6b952) and after (403791e)
   :header-rows: 1

   * - figure
     - before
     - after
   * - tree buffers
     - 2,076 (404 ``buf_16``, 1,672 ``buf_8``)
     - 1,256 (33 ``buf_16``, 416 ``buf_8``, 429 ``buf_4``, 378 ``buf_2``)
   * - insertion delay, slow corner, late
     - 1.285 to 1.622 ns
     - 1.268 to 1.620 ns
   * - skew, slow corner, late
     - 0.337 ns
     - 0.352 ns
   * - memory clock pins, slow corner, late
     - 1.265 to 1.382 ns
     - 1.404 to 1.535 ns
   * - clock slew at register pins, typical corner
     - 18 to 100 ps
     - 29 to 99 ps
   * - clock wire (estimate)
     - 230,963 um, 34.8 pF
     - 214,307 um, 32.9 pF
   * - clock pin capacitance
     - 47.5 pF
     - 31.8 pF
   * - clock power, typical corner
     - 32.40 mW
     - 16.54 mW
   * - setup after the tree's repair, slow corner
     - +0.050 ns
     - +0.101 ns
   * - hold buffers at the tree, functional and shift
     - 1,295 and 1
     - 1,233 and 0
   * - delay cells at memory inputs
     - 139
     - 88
   * - setup after repair at global route
     - -0.366 ns
     - -0.274 ns
   * - hold after repair at global route
     - +0.072 ns
     - +0.076 ns
   * - hold buffers in all after global route
     - 1,316
     - 1,247
   * - electrical violations at the tree and at global route
     - 0 and 0
     - 0 and 0

``clk_reg``'s 81 flops now see 0.770 to 0.832 ns instead of 0.579 to 0.587
ns (skew 0.062 against 0.009 ns), through 15 instead of 28 buffers. Its port
registers stay within 0.04 ns of their mean. ``make check-port-clocks``
passes on the new tree: ``clk_core``'s port registers lie -0.087 to +0.219
ns from the clock mean at the slow corner, against -0.139 to +0.185 ns for
the baseline.

Ideas
-----

Each idea was judged on its own tree-stage run from the same placement
(``make cts`` and ``make clock-tree-report``), in this order.

.. list-table::
   :header-rows: 1

   * - tree
     - clock power (mW)
     - skew (ns)
     - setup after repair (ns)
     - hold buffers
   * - baseline
     - 32.40
     - 0.337
     - +0.050
     - 1,295
   * - ``buf_4`` leaves, equal groups
     - 24.40
     - 0.409
     - +0.059
     - 1,288
   * - full groups at every level, ``buf_4`` leaves, ``buf_16`` above
     - 17.91
     - 0.527
     - not kept
     - not kept
   * - as above with ``buf_8`` above the leaves
     - 16.31
     - 0.809
     - +0.053
     - 1,704
   * - as above with each clock gate moved to its flops' centre
     - 16.24
     - 0.891
     - +0.053
     - 1,570
   * - full groups, sizes by slew (0.12 ns)
     - 13.17
     - 0.500
     - +0.038
     - 1,258
   * - as above, one level less under the centre buffer
     - 13.16
     - 0.498
     - +0.038
     - 1,268
   * - as above, stage delay bound 0.22 ns
     - 16.70
     - 0.352
     - +0.087
     - 1,241
   * - as above, memories on buffers of their own
     - 16.63
     - 0.352
     - +0.035
     - 1,258
   * - as above, stage delay bound 0.25 ns
     - 14.76
     - 0.433
     - -0.003
     - 1,246
   * - 0.22 ns, full lower levels, even upper levels (403791e)
     - 16.54
     - 0.352
     - +0.101
     - 1,233

Small leaves gave the largest single cut. ``sg13g2_buf_2`` and
``sg13g2_buf_4`` drive eight close flops well within the slew limit, but a
fixed small leaf gave 164 ps on the spread leaves, so the size follows the
load. Full groups took out about 820 buffers, the single-load buffers that
equal groups left in the small gated domains among them. With sizes by slew
alone, the sparse branches (the correlator's interleaved accumulators, the
ungated flops at the west edge) lagged the dense ones by up to 0.14 ns a
level, and the skew reached 0.50 ns. The stage delay bound brought it
back to 0.35 ns for 3.5 mW. At 0.25 ns the skew was 0.43 ns and setup failed
after the tree's repair.

Moving each clock gate to the centre of its flops took 0.7 pF of wire off
the tree (0.07 mW) and made the skew worse. The gated flops of a domain are
spread over up to 1,500 um (the capture registers) and interleaved with
other domains (the correlator), so the gate's place changes little, and it
was left where placement put it. One level less under the centre buffer
only removed a buffer with a single load, which full groups had left there.
Full groups at the upper levels too put the ungated tree's top nets across
the die, and the port clock check, which estimates clock nets at the default
wire values, then found the west-edge port registers 0.37 ns after the clock
mean. With the upper levels split evenly again, they are within 0.22 ns.

No layer change was made. The inner clock nets are already estimated and
globally routed on Metal4 and Metal5, the lowest-capacitance pair with
both directions (Metal5 has half of Metal4's capacitance per micron, and
TopMetal1 carries supplies only). The leaf nets, 124,533 um of the 214,307
um of clock wire, stay on the signal layers. At the trunk values they
would carry about 5.9 pF less (about 1 mW at the typical corner), but
the global router applies the clock layers to nets that reach no register
only. The new tree has 139 nets at double width as before and 97 instead of
258 at double spacing.

Hanging the memories on the feeding nets, as before, put 194 ps of clock
slew on a memory whose feeding net, now with seven full leaves, spread 440
um from its driver. Their own buffers bring them to the flops' time (1.404
to 1.535 ns), about 0.15 ns later than before. The read paths still met
setup, and the memory inputs needed 51 fewer delay cells for hold.

Notes
-----

- OpenROAD reads its script while it runs. A change to ``flow/cts.tcl``
  during a tree-stage run stopped that run on a half-read procedure, so the
  trials ran from copies of the worktree.
- The first full-group trees left no load free on the feeding nets, and the
  stage stopped with no net for the memory clock pins.
- ``report_long_wires`` leaves out clock nets once clocks are defined, so the
  report takes each net's length from its estimated capacitance.

Times at 4 threads, with other jobs on the machine: synthesis 83 s,
placement 287 s, the tree stage 214 s before and 389 s after (ten sizing
passes), global route 268 s before and 281 s after, the report 70 s, and
each trial 230 to 580 s.

Not done: detailed route, extraction and sign-off of the new tree, so its
power on the bench workload and sign-off's clock checks (slew, port
registers, skew) on extracted parasitics are not measured. The typical-corner
figures above use the placement estimate and weigh no clock gate enable.
The eco stage and ``make signoff``'s own checks have not run on the new
tree.
