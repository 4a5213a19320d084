Integration notes
=================

The aligner is delivered as a hard block of 2259.92 x 1410.80 um with pins on
its west, north and east edges and its own supply grid, whose pins are
TopMetal1 straps. TopMetal2 is left free for the chip. This page describes
release 1.3, which keeps the outline, pins, clocks and port budgets of release
1.1. Its layout carries 36 clusters of spare cells, a power grid without a
ring, a planned tree for the register-port reset like the one for the core
reset, and detailed routing held to an antenna ratio below the kit's limit.
Its RTL has four repairs. The NCO loads its cosine and sine by the tag of the
samples entering the rotator, the register handshake carries a sequence bit, a
pulse start sampled at the estimate edge counts in that word's skipped count,
and the code memory's pins other than its enable have no reset. What the
repairs change at the ports is described in :doc:`interface`.

The figures on this page come from run 22, ``make signoff RECORD=1
THREADS=8`` in a clean clone of commit 86ae837 with an empty build folder.
Run 22 is release 1.2's build. It has this layout and release 1.1's RTL,
without the four repairs. ``make handoff-figures`` read the figures from the
run's final database, its extracted parasitics and its sign-off report and
wrote them to ``build/aligner/reports/handoff_figures.txt``. The spare
clusters come from ``reports/spare_clusters.txt`` of the same build, and a
figure given with another command is that command's result on the same
build.

Pins
----

The down-converters abut the west edge and the subarray beamformer the east
edge. The register port, the pulse strobe, both clocks and both resets enter
through the notch in the middle of the north edge. Each signal pin is
0.2 um wide along the edge and reaches 0.72 um into the die, and the
positions below are pin centres from the die's lower left corner.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position (um)
   * - west
     - ``w_ch_data``, ``w_ch_tag``, ``w_ch_valid``, ``w_ref_data``, ``w_ref_valid``
     - 69
     - Metal3
     - y = 676.84 to 733.96
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - Metal3
     - y = 592.84 to 628.12
   * - north
     - ``n_reg_*``, ``n_pulse_start``, ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - 82
     - Metal2
     - x = 1091.56 to 1187.56
   * - east
     - ``e_ch_data``, ``e_ch_tag``, ``e_ch_valid``, ``e_est_data``, ``e_est_valid``
     - 117
     - Metal3
     - y = 656.68 to 754.12

Every ``e_*`` output leaves its flop through one ``sg13g2_buf_1``. The 33
``n_reg_*`` outputs leave their flops through hold delay cells
(``sg13g2_dlygate4sd3_1``) and an output buffer, four delay cells in front of
the buffer on 28 of them, and three in front of it and one more at the pin on
the other five. Seven ``scan_out`` pins have a flop and a buffer, and one has
two delay cells, an ``sg13g2_buf_8`` and a buffer. Routed signal wires inside
the block use Metal2 to Metal5 (3,360,444 um with no router violation,
sign-off ``routing``), and Metal1 carries only the cells and the row rails.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. The memories' array
supply is tied to ``VDD`` inside the block. The supply pins are 44 TopMetal1
straps of each net, 4 um wide, which run north-south over the core's height.
The straps of a net are 50 um apart, and each ``VSS`` strap lies 25 um from
its ``VDD`` neighbour. The grid has no ring, and TopMetal2 holds no supply
shape and no signal wire of the block.

The chip's grid lands on the block from TopMetal2. Its straps run
east-west over the block and drop a via onto every TopMetal1 strap of their
own net that they cross, so a chip strap that spans the block's width lands
on all 44 straps of its net. Inside the block the straps of a net are joined
only through the Metal5 straps and the rails, and sign-off's IR figures take
every TopMetal1 strap as fed, so the chip's grid must land on each of them.
The LEF gives each strap's position.

.. list-table:: Supply figures
   :header-rows: 1

   * - item
     - value
     - source
   * - supply pins
     - 44 TopMetal1 straps each for ``VDD`` and ``VSS``, 77 of them from
       y = 24.78 to 1386.02 um and 11 from y = 24.37 to 1386.43 um (core
       y = 25.00 to 1385.80 um)
     - final database
   * - ring
     - none
     - final database
   * - power on the bench workload (typical corner, 8.5 ns)
     - 45.34 mW (6.68 mW clock, 3.03 mW memories, 0.015 mW leakage)
     - sign-off ``power``
   * - the same, with the memories' accesses counted
     - 52.94 mW (10.00 mW memories)
     - ``make check-power`` inside the run
   * - static IR drop, ``VDD``
     - 0.048% (0.57 mV), worst at the ``clk_core`` root buffer
       ``clkbuf_tree_433`` in the north notch
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.037% (0.45 mV), worst at the clock buffer ``clkbuf_tree_427``, 97%
       across and 49% up the die
     - sign-off ``ir``

The drop is computed with ideal supplies on the 44 TopMetal1 pin shapes of
each net. The specification's 3% limit applies to the block alone, so
the chip must budget its own drop down to TopMetal1 on top of it, the drop
along each strap between its own vias included. The power leaves out glitch
power, because the activity comes from a simulation without cell delays.
Sign-off weighs the memories' enables as if they were independent, which
reads the memories' power low. Counted by their accesses on the workload
(``make check-power``, the power estimate on the final database), the nine
memories draw 10.00 mW and not 3.03 mW, and the block 52.94 mW. Budget the
block's supply with the counted figure.

Clocks
------

``clk_core`` (117.6 MHz, 8.5 ns) and ``clk_reg`` (25 MHz, 40 ns) are
independent. No phase relation is assumed, and the chip must not add one by
constraint. Each clock has its own tree inside the block, built by the
flow's clock tree stage just below the clock pins in the north notch: two
``sg13g2_buf_16`` roots for ``clk_core`` and one ``sg13g2_buf_2`` root for
``clk_reg``. No clock net drives more than eight loads, six antenna diodes
on ``clk_core`` nets aside, and the inner clock nets are routed on Metal4 and
Metal5 (96% of their 103,442 um).

The ``clk_core`` tree holds 45 ``sg13g2_buf_16``, 420 ``sg13g2_buf_8``, 387
``sg13g2_buf_4``, 457 ``sg13g2_buf_2`` and 41 clock gates
(``sg13g2_slgcp_1``). It reaches 7,680 flops, the 34 spare flops among them,
and the nine memories, each six cells below its root (the root, a clock gate
where there is one, and buffers). Below ``clkbuf_tree_433`` sit 1,588 gated
flops, and below ``clkbuf_tree_1`` sit 3,576 gated flops, 2,516 ungated flops
and the memories. The ``clk_reg`` tree has 16 buffers (9 ``sg13g2_buf_2``, 3
``sg13g2_buf_4`` and 4 ``sg13g2_buf_8``) and reaches its 83 flops, the two
spare flops among them, four cells below the root.

The chip sees the insertion delays below between the clock pin and the
block's registers. To balance the chip's clock to the block, use the mean
arrival at the flops, because the port budgets count from it. The arrivals
come from the final database timed with one corner's parasitics at a time,
the functional constraints and propagated clocks, and equal sign-off's at
every corner.

.. list-table:: Clock arrival at the flops (ns)
   :header-rows: 1

   * - clock
     - flops
     - corner
     - insertion delay
     - mean
     - skew
   * - ``clk_core``
     - 7,680
     - slow
     - 1.216 to 1.619
     - 1.447
     - 0.403
   * - ``clk_core``
     - 7,680
     - typical
     - 0.800 to 1.067
     - 0.954
     - 0.267
   * - ``clk_core``
     - 7,680
     - fast
     - 0.558 to 0.753
     - 0.665
     - 0.195
   * - ``clk_reg``
     - 83
     - slow
     - 0.666 to 0.778
     - 0.731
     - 0.112
   * - ``clk_reg``
     - 83
     - typical
     - 0.406 to 0.475
     - 0.446
     - 0.069
   * - ``clk_reg``
     - 83
     - fast
     - 0.262 to 0.305
     - 0.286
     - 0.043

Each memory's clock pin has a tree buffer of its own beside it. At the slow
corner the memories are clocked between 0.105 ns before and 0.023 ns after
the mean of the flops.

.. list-table:: Clock arrival at the memories' clock pins (ns)
   :header-rows: 1

   * - memory
     - slow
     - typical
     - fast
   * - ``u_buffer.g_channel[0].u_ram.u_macro``
     - 1.470
     - 0.977
     - 0.691
   * - ``u_buffer.g_channel[1].u_ram.u_macro``
     - 1.391
     - 0.930
     - 0.661
   * - ``u_buffer.g_channel[2].u_ram.u_macro``
     - 1.370
     - 0.907
     - 0.639
   * - ``u_buffer.g_channel[3].u_ram.u_macro``
     - 1.375
     - 0.918
     - 0.654
   * - ``u_buffer.g_channel[4].u_ram.u_macro``
     - 1.456
     - 0.963
     - 0.676
   * - ``u_buffer.g_channel[5].u_ram.u_macro``
     - 1.357
     - 0.894
     - 0.628
   * - ``u_buffer.g_channel[6].u_ram.u_macro``
     - 1.373
     - 0.906
     - 0.636
   * - ``u_buffer.g_channel[7].u_ram.u_macro``
     - 1.342
     - 0.893
     - 0.634
   * - ``u_correlator.u_code_ram.u_macro``
     - 1.450
     - 0.953
     - 0.666

Sign-off reports the slow-corner ``clk_core`` figures as ``clock_latency_ns``
(1.447) and ``clock_skew_ns`` (0.403). The 214 ``clk_core`` port registers
lie within 0.104 ns of the mean and the 77 ``clk_reg`` port registers within
0.065 ns at the slow corner (sign-off ``clocks``), against the
specification's 0.5 and 1.2 ns. The clock slew at the flops is at most
164.0 ps at the slow corner, 104.6 ps at the typical and 67.3 ps at the fast
corner, and sign-off holds it to 150 ps at the typical corner. The clock
tree stage's own estimate from the placement read 1.257 to 1.669 ns for
``clk_core`` at the slow corner (skew 0.412 ns), but the extracted figures
above are the ones to balance to. The tree's leaves take eight flops each
and its gated branches are balanced coarsely, which leaves the ``clk_core``
skew at 0.403 ns. The block's own timing closes with it.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer on their own clock. A reset pin therefore needs no
timing relation to its clock. The block's constraints bound the path from
each reset pin to its synchronizer by 8.5 ns.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - release
   * - ``rst_core_n``
     - The frame counter unlocks, every count, counter and loop state clears,
       the registers return to their reset values (D = 10, no rotation), and
       the east outputs are zero. West streams and pulse starts are ignored.
       The register port keeps running, and a request still held when the
       reset ends is performed once after it.
     - at the second ``clk_core`` edge after the pin rises; the core acts from
       the third edge
   * - ``rst_reg_n``
     - ``n_reg_ack`` and ``n_reg_rdata`` go low and requests are ignored. A
       code memory access that is still waiting is cancelled, and one already
       performed stands. Registers and the core keep running.
     - at the second ``clk_reg`` edge after the pin rises; the port acts from
       the third edge

The code memory is not cleared by either reset, and a code write cut by a
core reset loses at most its own word, because only the memory's enable
register is reset. In test mode (``test_mode`` = 1) the synchronizers are
bypassed and the reset pins drive the flops directly, so the logic acts from
the first edge after the pin rises.

Inside the block each reset runs from its synchronizer through a test-mode
mux into a planned tree with the same number of buffer levels to every reset
pin and at most eight loads a net. The core reset's tree starts at an
``sg13g2_buf_16`` beside its mux. The register-port reset's tree alone would
be too fast for removal, because the register clock's hold uncertainty of
1.0 ns applies to removal as well. The placement therefore puts delay cells
between its mux and the tree until removal at the fast corner keeps 0.2 ns
on the placement estimate. The figures below are ``make reset-tree-report``
on run 22's final database, with the placement estimate of the parasitics
and propagated clocks.

.. list-table:: Reset trees
   :header-rows: 1

   * - figure
     - ``rst_core_n``
     - ``rst_reg_n``
   * - test-mode mux
     - ``sg13g2_o21ai_1``
     - ``sg13g2_mux2_1``
   * - reset pins
     - 7,612 (and 18 other pins)
     - 36
   * - levels from the mux to a reset pin
     - 5
     - 6
   * - buffers
     - 1,195 (199 ``sg13g2_buf_1``, 975 ``sg13g2_buf_2``, 16
       ``sg13g2_buf_4``, 4 ``sg13g2_buf_8``, 1 ``sg13g2_buf_16``)
     - 10 (3 ``sg13g2_buf_1``, 3 ``sg13g2_buf_2``, 4
       ``sg13g2_dlygate4sd3_1``)
   * - buffer area
     - 10,661 um2
     - 114 um2
   * - slew at the reset pins, slow corner
     - 0.310 ns
     - 0.324 ns
   * - worst slew on the whole tree, slow corner
     - 0.774 ns
     - 0.324 ns
   * - recovery slack, slow corner
     - +4.542 ns
     - +34.767 ns
   * - removal slack, fast corner
     - +0.930 ns
     - +0.469 ns

Port timing
-----------

The chip must meet the specification's budgets below, counted from the mean
clock arrival at the block's port registers (see Clocks). The minimum input
and output delays are 0 ns, so an input may change at the earliest at that
arrival, and an output changes no earlier than it. The drivers assumed at the
inputs are ``sg13g2_buf_2``, and the loads 10 fF on the streams and 20 fF on
the register port and scan outputs. In functional mode the scan ports take
the stream budgets. Paths between the two clocks inside the block are
designed crossings, each bounded by 8.5 ns.

.. list-table:: Port budgets outside the block (ns)
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - ``w_*``
     - ``clk_core``
     - input delay 3.0
     - input delay 3.0
   * - ``n_pulse_start``
     - ``clk_core``
     - input delay 4.3
     - input delay 4.3
   * - ``e_*``
     - ``clk_core``
     - output delay 3.4
     - output delay 3.4
   * - ``n_reg_*`` inputs and outputs
     - ``clk_reg``
     - input and output delay 20.0
     - input and output delay 20.0
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` (chains 0 to 6), ``clk_reg`` (chain 7)
     - input delay 3.0, output delay 3.4
     - input and output delay 10.0 (shift at 40 ns)

The slacks below are what the block leaves inside those budgets, the worst
of sign-off's endpoint lines whose path starts or ends at a group's ports.
Timing every path of each group again in functional mode gave the same
figures at all three corners.

.. list-table:: Worst port slack, functional mode (ns)
   :header-rows: 1

   * - ports
     - setup, slow
     - setup, typical
     - setup, fast
     - hold, slow
     - hold, typical
     - hold, fast
   * - ``w_*``
     - +0.979
     - +2.690
     - +3.634
     - +0.642
     - +0.346
     - +0.190
   * - ``n_pulse_start``
     - +2.768
     - +3.251
     - +3.515
     - +0.515
     - +0.250
     - +0.115
   * - ``e_*``
     - +3.961
     - +4.322
     - +4.524
     - +0.391
     - +0.218
     - +0.120
   * - ``n_reg_*`` inputs
     - +12.082
     - +14.763
     - +16.233
     - +1.698
     - +0.677
     - +0.128
   * - ``n_reg_*`` outputs
     - +15.074
     - +16.603
     - +17.426
     - +2.007
     - +0.863
     - +0.239
   * - ``scan_in``
     - +3.713
     - +4.301
     - +4.625
     - +0.376
     - +0.147
     - +0.042
   * - ``scan_out``
     - +3.489
     - +4.053
     - +4.375
     - +0.636
     - +0.379
     - +0.101
   * - ``rst_*`` (recovery)
     - +7.672
     - +8.025
     - +8.214
     - none
     - none
     - none

.. list-table:: Worst port slack, shift mode (ns)
   :header-rows: 1

   * - ports
     - setup, slow
     - setup, typical
     - setup, fast
     - hold, slow
     - hold, typical
     - hold, fast
   * - ``w_*``
     - +32.479
     - +34.190
     - +35.134
     - +0.642
     - +0.346
     - +0.190
   * - ``n_pulse_start``
     - +34.268
     - +34.751
     - +35.015
     - +0.515
     - +0.250
     - +0.115
   * - ``e_*``
     - +35.461
     - +35.821
     - +36.024
     - +0.391
     - +0.218
     - +0.120
   * - ``n_reg_*`` inputs
     - +12.082
     - +14.763
     - +16.233
     - +1.698
     - +0.677
     - +0.128
   * - ``n_reg_*`` outputs
     - +15.074
     - +16.603
     - +17.426
     - +2.007
     - +0.863
     - +0.239
   * - ``scan_in``
     - +25.583
     - +26.927
     - +27.649
     - +0.376
     - +0.147
     - +0.042
   * - ``scan_out``
     - +25.777
     - +27.046
     - +27.756
     - +0.635
     - +0.379
     - +0.101
   * - ``rst_*`` (recovery)
     - +2.979
     - +5.216
     - +6.475
     - none
     - none
     - none

The tightest port path is ``w_ch_valid`` into ``sample_frame[8]_reg`` at the
slow corner, which runs from the west edge through the port's input buffer
and the frame counter's logic. The smallest hold slack at a port is from
``scan_in[0]`` into the scan input of ``u_buffer.channel_taps[452]_reg`` at
the fast corner, in both modes. The reset pins have no hold or removal
check, because the raw resets are released through synchronizers.

Software start-up
-----------------

After both resets, software loads the code memory (``CODE``, 0x100 to 0x1FF),
sets ``CODE_LENGTH``, ``WINDOW_START``, ``PEAK_THRESHOLD``, ``LOOP_GAINS``,
``NOMINAL_DELAY`` and ``FREQ_SCALE``, and then enables the loops in
``CONTROL``. Until the first estimate the channel path runs with D = 10 and no
rotation. The register map is in :doc:`interface`.

Scan
----

Every functional flop is a scan flop, stitched by location after placement.
The scan ports sit on the west edge below the streams. ``scan_en`` = 1
selects shift and also opens every clock gate, and ``test_mode`` = 1
bypasses both reset synchronizers. Shift runs at 25 MHz (40 ns) on both
clocks, and each chain must be shifted on its own clock.

.. list-table:: Scan chains (``scan_chains.txt``, written at placement)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 1, 2, 4, 5
     - ``clk_core``
     - 1,092
   * - 3, 6
     - ``clk_core``
     - 1,093
   * - 7
     - ``clk_reg``
     - 81

No chain ends on a synchronizer's first stage. The flow writes the order of
the flops on each chain to ``scan_chains.txt`` next to the netlist. A flush
through all eight chains of the final netlist passed with no wrong bit (``make
check-scan``, inside the run). Patterns have not been generated.

Spare cells
-----------

The base layers carry 36 clusters of spare cells, so that a functional fix
found after the masks are made needs new metal only. Each cluster is two
abutted row segments, 35.52 um wide and 7.56 um high in all, placed and fixed
at the floorplan. It holds 19 cells: one ``sg13g2_sdfrbpq_1`` (the block's
scan flop with reset), two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and
``sg13g2_inv_2``, one each of ``sg13g2_and2_2``, ``sg13g2_or2_2``,
``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_2``
and ``sg13g2_buf_2``, and its own tie cells, four ``sg13g2_tielo`` and one
``sg13g2_tiehi``. Every cell is named ``spare_NN_ROLE``, for example
``spare_07_nand_a``, or ``spare_07_low1`` for a tie cell.

Every input but the flop's clock is tied inside its own cluster, with at most
eight inputs on a tie cell, and no tie cell serves two clusters. The outputs
are open. The flop's D, scan input and scan enable are tied low and its reset
is held high. Its clock pin is an ordinary sink of a clock tree, of
``clk_reg`` in the two clusters over the register file and of ``clk_core`` in
the others. The scan stitching skips every ``spare_*`` flop, so no spare flop
is on a chain and ``scan_chains.txt`` lists none. A fix that uses a spare flop
moves its D off the tie, and its reset as well where the new register needs
one.

Twenty clusters lie on a base grid over the band between the memory rows.
The other sixteen sit over the control logic. The positions below are each
cluster's lower left corner from the die's lower left corner.

.. list-table:: Spare clusters (``reports/spare_clusters.txt``)
   :header-rows: 1

   * - cluster
     - placed over
     - flop clock
     - lower left corner (um)
   * - ``spare_00``
     - base grid
     - ``clk_core``
     - 190.12, 588.22
   * - ``spare_01``
     - base grid
     - ``clk_core``
     - 190.12, 822.58
   * - ``spare_02``
     - base grid
     - ``clk_core``
     - 558.28, 353.86
   * - ``spare_03``
     - base grid
     - ``clk_core``
     - 558.28, 588.22
   * - ``spare_04``
     - base grid
     - ``clk_core``
     - 558.28, 822.58
   * - ``spare_05``
     - base grid
     - ``clk_core``
     - 558.28, 1056.94
   * - ``spare_06``
     - base grid
     - ``clk_core``
     - 926.44, 353.86
   * - ``spare_07``
     - base grid
     - ``clk_core``
     - 926.44, 523.96
   * - ``spare_08``
     - base grid
     - ``clk_core``
     - 926.44, 822.58
   * - ``spare_09``
     - base grid
     - ``clk_core``
     - 926.44, 1056.94
   * - ``spare_10``
     - base grid
     - ``clk_core``
     - 1295.08, 353.86
   * - ``spare_11``
     - base grid
     - ``clk_core``
     - 1295.08, 588.22
   * - ``spare_12``
     - base grid
     - ``clk_core``
     - 1295.08, 822.58
   * - ``spare_13``
     - base grid
     - ``clk_core``
     - 1295.08, 1056.94
   * - ``spare_14``
     - base grid
     - ``clk_core``
     - 1663.24, 353.86
   * - ``spare_15``
     - base grid
     - ``clk_core``
     - 1663.24, 588.22
   * - ``spare_16``
     - base grid
     - ``clk_core``
     - 1663.24, 822.58
   * - ``spare_17``
     - base grid
     - ``clk_core``
     - 1663.24, 1056.94
   * - ``spare_18``
     - base grid
     - ``clk_core``
     - 2031.40, 588.22
   * - ``spare_19``
     - base grid
     - ``clk_core``
     - 2031.40, 822.58
   * - ``spare_20``
     - register file
     - ``clk_reg``
     - 1156.84, 988.90
   * - ``spare_21``
     - register file
     - ``clk_reg``
     - 1070.92, 1075.84
   * - ``spare_22``
     - input stage
     - ``clk_core``
     - 1230.76, 849.04
   * - ``spare_23``
     - input stage
     - ``clk_core``
     - 1480.84, 849.04
   * - ``spare_24``
     - input stage
     - ``clk_core``
     - 1360.84, 758.32
   * - ``spare_25``
     - tracking loop
     - ``clk_core``
     - 1480.84, 981.34
   * - ``spare_26``
     - tracking loop
     - ``clk_core``
     - 1880.68, 1000.24
   * - ``spare_27``
     - tracking loop
     - ``clk_core``
     - 1681.00, 898.18
   * - ``spare_28``
     - peak estimator
     - ``clk_core``
     - 630.76, 898.18
   * - ``spare_29``
     - peak estimator
     - ``clk_core``
     - 860.68, 799.90
   * - ``spare_30``
     - peak estimator
     - ``clk_core``
     - 740.68, 981.34
   * - ``spare_31``
     - NCO
     - ``clk_core``
     - 1563.88, 712.96
   * - ``spare_32``
     - NCO
     - ``clk_core``
     - 1741.00, 678.94
   * - ``spare_33``
     - correlator
     - ``clk_core``
     - 230.92, 739.42
   * - ``spare_34``
     - correlator
     - ``clk_core``
     - 601.00, 758.32
   * - ``spare_35``
     - correlator
     - ``clk_core``
     - 400.84, 641.14

Fill and density
----------------

The rows are closed with the kit's filler cells (119,597 of them). The block
has no metal or active fill, and sign-off does not check density. ``make
density-report`` (the kit's density deck on the final GDS) has not been run
on run 22's GDS. Fill is the chip's, so its fill run must cover the block's
area together with the chip, and the chip's density check then judges the
filled block.

Hand-off views
--------------

``make views`` writes the views of the final database to
``build/aligner/views/``, and ``make signoff`` builds them before it calls
the sign-off command.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``aligner.gds``
     - layout
   * - ``aligner.lef``
     - abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1, and
       the supply pins on TopMetal1
   * - ``aligner_slow.lib``, ``aligner_typ.lib``, ``aligner_fast.lib``
     - timing models for max analysis at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C
   * - ``aligner_slow_min.lib``, ``aligner_typ_min.lib``, ``aligner_fast_min.lib``
     - the same models with the earliest clock-to-output times, for min
       analysis
   * - ``aligner.v``, ``aligner_power.v``
     - gate netlist without and with supply pins
   * - ``aligner_slow.spef``, ``aligner_typ.spef``, ``aligner_fast.spef``
     - parasitics per corner, with sign-off's extraction rules
   * - ``aligner_func.sdc``, ``aligner_shift.sdc``
     - constraints per mode, with the port budgets written as numbers

Read both models of a corner, the first for max and the second for min
(``read_liberty -max aligner_slow.lib`` and ``read_liberty -min
aligner_slow_min.lib`` in OpenSTA), and time the block with propagated
clocks. With ideal clocks OpenSTA takes the model's clock tree delay off every
arc. Each model holds, per input, a setup and a hold value against its clock,
per output a clock-to-output table over the load, and the clock pins'
insertion delay. The models include the block's on-chip variation (5%) and
its own clock tree's response to the specification's clock driver, and they
leave the input drivers out, so the chip's drivers count once. Apply the
chip's derates to its own cells only, since applied to the model as well they
count the block's variation twice. The reset pins carry the recovery bound of
the constraints and no hold.

``make views`` compares every port figure of each model with the block's own
timing and fails when one reads more than 20 ps easier than the block. In
run 22 all 560 port figures of each corner were within 20 ps of the block's
or on the safe side. The abstract read back beside the final database
matched it, and each mode's constraints gave the same 3,384 port arrivals
and required times as the session that wrote them. ``make views-bad`` showed
these checks failing on all five of their bad cases. The models have not
been read back under an empty top on this build (``make views-readback``).

Sign-off state
--------------

Run 22 met setup and hold at every corner of both modes. Sign-off reads
recovery and removal with setup and hold, and reports the worse of setup and
recovery in each row below.

.. list-table:: Worst slack in run 22's sign-off (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +0.082
     - +0.286
   * - ``func``
     - typical
     - +2.690
     - +0.130
   * - ``func``
     - fast
     - +3.515
     - +0.037
   * - ``shift``
     - slow
     - +2.979
     - +0.287
   * - ``shift``
     - typical
     - +5.216
     - +0.130
   * - ``shift``
     - fast
     - +6.475
     - +0.037

The worst setup path in functional mode runs inside the NCO, from
``u_nco.next_engine_reg`` to ``nco_sin[14]_reg`` at the slow corner. At the
typical corner it is the port path from ``w_ch_valid`` to
``sample_frame[8]_reg``, and at the fast corner the one from
``n_pulse_start`` to ``u_correlator.pulse_q_reg``. In shift mode it is the
path from ``rst_core_n`` (which the test mode's bypass joins to the reset
logic directly) to the enable of the tracking loop's clock gate
``u_loop.u_update_gate``. The worst hold path is
``u_correlator.g_lag[0].low_q[0]_reg`` to the scan input of
``u_correlator.stage_pos_q[17]_reg`` at the fast corner. Sign-off ended with
this line:

.. code-block:: text

   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` and each of their bad cases passed inside
the same run. Sign-off leaves the items below open, in whole or in part.

.. list-table:: Items that sign-off leaves open
   :header-rows: 1

   * - item
     - state
   * - metal density
     - not checked by sign-off (see Fill and density)
   * - antennas
     - Sign-off's antenna check finds no net that breaks an antenna rule.
       Detailed routing is held to a cumulative ratio of 194 against the
       kit's 200, with the memory inputs' gate areas scaled for the macro's
       inner wiring. **Gap, to be filled:** ``make antenna-report`` (the
       kit's antenna deck with the ratios summed from Metal1 and only a diode
       counted as protection) on the release GDS.
   * - memories
     - black boxes in DRC and LVS (the kit's macros)
   * - equivalence with the RTL
     - compared with ``scan_en`` = 0 and ``test_mode`` = 0 only, and without
       the ``scan_out`` ports. Sign-off ``rtl`` proved 150 of 150 outputs,
       7,781 of 7,782 registers' next states and 1,338 of 1,338 memory inputs
       equal to the RTL. The one remaining compare point
       (``u_resampler.g_lane[1].b3[16]``) rests on 64 random runs of 20,000
       cycles, which found no difference.
   * - crossings
     - checked for structure only. Gray coding, pulse widths and data
       stability are left to the bench, and the ``rst_core_n`` crossing is
       listed with a reason and not checked. Shift mode was not searched.
   * - scan patterns
     - not generated
