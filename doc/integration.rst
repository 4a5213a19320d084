Integration notes
=================

The aligner is delivered as a hard block of 2259.92 x 1410.80 um with pins on
its west, north and east edges and its own supply grid, whose pins are
TopMetal1 straps. TopMetal2 is left free for the chip. This page describes
release 1.4, which keeps the outline, pins, clocks and port budgets of release
1.1. Its layout carries 36 clusters of spare cells, a power grid without a
ring, a planned tree for the register-port reset like the one for the core
reset, and detailed routing held to an antenna ratio below the kit's limit.
Its RTL has five repairs, four of them from release 1.3. The NCO loads its
cosine and sine by the tag of the samples entering the rotator, the register
handshake carries a sequence bit, a pulse start sampled at the estimate edge
counts in that word's skipped count, and the code memory's pins other than its
enable have no reset. Release 1.4 adds the fifth, in the register file, which
performs no read in the first 16 ``clk_core`` cycles after a core reset. What
the repairs change at the ports is described in :doc:`interface`.

The figures on this page come from run 26, the release build of commit
8b9989a (``make signoff RECORD=1 THREADS=8`` in a clean clone with an empty
build folder, one invocation). ``make handoff-figures``, with the report
script of commit 0e7f8d5, read them from the run's final database, its
extracted parasitics and its sign-off report and wrote them to
``build/aligner/reports/handoff_figures.txt``. The reset tree figures and
the spare clusters come from the stage logs and ``reports/spare_clusters.txt``
of run 25, which built the same databases as run 26 (md5 compared) up to the
final database. A figure given with another command is that command's result
on run 26.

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

Every output is driven from a flop. The cells between the flop and the pin
are listed below, where a delay cell is the hold delay cell
``sg13g2_dlygate4sd3_1``.

.. list-table:: Cells from the output flop to the pin
   :header-rows: 1

   * - outputs
     - pins
     - cells in order
   * - ``e_*``
     - 117
     - ``sg13g2_buf_1``
   * - ``n_reg_*``
     - 26
     - four delay cells, ``sg13g2_buf_1``
   * - ``n_reg_*``
     - 5
     - four delay cells, ``sg13g2_buf_1``, one delay cell
   * - ``n_reg_*``
     - 2
     - three delay cells, ``sg13g2_buf_1``, one delay cell
   * - ``scan_out``
     - 7
     - ``sg13g2_buf_1``
   * - ``scan_out``
     - 1
     - two delay cells, ``sg13g2_buf_8``, ``sg13g2_buf_1``

Routed signal wires inside the block use Metal2 to Metal5 (3,407,974 um with
no router violation, sign-off ``routing``), and Metal1 carries only the cells
and the row rails.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. The memories' array
supply is tied to ``VDD`` inside the block. The supply pins are 44 TopMetal1
straps of each net, 4 um wide, which run north-south over the core's height.
The straps of a net are 50 um apart, and each ``VSS`` strap lies 25 um from
its ``VDD`` neighbour. The grid has no ring, and TopMetal2 holds no supply
shape and no signal wire of the block.

The chip's grid lands on the block from TopMetal2. Its straps run east-west
over the block and drop a via onto every TopMetal1 strap of their own net that
they cross, so a chip strap that spans the block's width lands on all 44
straps of its net. Inside the block the straps of a net are joined only
through the Metal5 straps and the rails, and sign-off's IR figures take every
TopMetal1 strap as fed, so the chip's grid must land on each of them. The LEF
gives each strap's position.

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
     - 45.48 mW (6.68 mW clock, 3.03 mW memories, 0.015 mW leakage)
     - sign-off ``power``
   * - the same, with the memories' accesses counted
     - 53.11 mW (10.00 mW memories)
     - ``make check-power`` inside the run
   * - static IR drop, ``VDD``
     - 0.088% (1.06 mV), worst at the ``clk_core`` root buffer
       ``clkbuf_tree_433`` in the north notch
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.035% (0.42 mV), worst at the ``clk_core`` tree buffer
       ``clkbuf_tree_430`` on the east edge, 98% across and 50% up the die
     - sign-off ``ir``

The drop is computed with ideal supplies on the 44 TopMetal1 pin shapes of
each net. The specification's 3% limit applies to the block alone, so the chip
must budget its own drop down to TopMetal1 on top of it, the drop along each
strap between its own vias included. The power leaves out glitch power,
because the activity comes from a simulation without cell delays. Sign-off
weighs the memories' enables as if they were independent, which reads the
memories' power low. Counted by their accesses on the workload (``make
check-power``, the power estimate on the final database), the nine memories
draw 10.00 mW and not 3.03 mW, and the block 53.11 mW. Budget the block's
supply with the counted figure.

Clocks
------

``clk_core`` (117.6 MHz, 8.5 ns) and ``clk_reg`` (25 MHz, 40 ns) are
independent. No phase relation is assumed, and the chip must not add one by
constraint. Each clock has its own tree inside the block, built by the
flow's clock tree stage just below the clock pins in the north notch: two
``sg13g2_buf_16`` roots for ``clk_core`` and one ``sg13g2_buf_2`` root for
``clk_reg``. No clock net drives more than eight loads, five antenna diodes
on ``clk_core`` nets aside, and the inner clock nets are routed on Metal4 and
Metal5 (97% of their 103,445 um).

The ``clk_core`` tree holds 40 ``sg13g2_buf_16``, 428 ``sg13g2_buf_8``, 371
``sg13g2_buf_4``, 469 ``sg13g2_buf_2`` and 41 clock gates
(``sg13g2_slgcp_1``). It reaches 7,685 flops, the 34 spare flops among them,
and the nine memories. Below ``clkbuf_tree_433`` sit 1,588 gated flops, five
cells from the root (the root, a clock gate and buffers). Below
``clkbuf_tree_1`` sit 3,577 gated flops, 2,520 ungated flops and the
memories, each six cells from the root. The ``clk_reg`` tree has 16 buffers
(9 ``sg13g2_buf_2``, 2 ``sg13g2_buf_4`` and 5 ``sg13g2_buf_8``) and reaches
its 87 flops, the two spare flops among them, four cells below the root.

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
     - 7,685
     - slow
     - 1.255 to 1.628
     - 1.446
     - 0.373
   * - ``clk_core``
     - 7,685
     - typical
     - 0.825 to 1.094
     - 0.962
     - 0.269
   * - ``clk_core``
     - 7,685
     - fast
     - 0.574 to 0.782
     - 0.673
     - 0.208
   * - ``clk_reg``
     - 87
     - slow
     - 0.649 to 0.731
     - 0.702
     - 0.081
   * - ``clk_reg``
     - 87
     - typical
     - 0.399 to 0.450
     - 0.431
     - 0.051
   * - ``clk_reg``
     - 87
     - fast
     - 0.259 to 0.290
     - 0.279
     - 0.032

Each memory's clock pin has a tree buffer of its own beside it. At the slow
corner the memories are clocked between 0.135 ns before and 0.057 ns after
the mean of the flops.

.. list-table:: Clock arrival at the memories' clock pins (ns)
   :header-rows: 1

   * - memory
     - slow
     - typical
     - fast
   * - ``u_buffer.g_channel[0].u_ram.u_macro``
     - 1.503
     - 1.022
     - 0.738
   * - ``u_buffer.g_channel[1].u_ram.u_macro``
     - 1.402
     - 0.946
     - 0.680
   * - ``u_buffer.g_channel[2].u_ram.u_macro``
     - 1.444
     - 0.960
     - 0.672
   * - ``u_buffer.g_channel[3].u_ram.u_macro``
     - 1.399
     - 0.947
     - 0.681
   * - ``u_buffer.g_channel[4].u_ram.u_macro``
     - 1.493
     - 1.010
     - 0.722
   * - ``u_buffer.g_channel[5].u_ram.u_macro``
     - 1.367
     - 0.914
     - 0.650
   * - ``u_buffer.g_channel[6].u_ram.u_macro``
     - 1.311
     - 0.878
     - 0.625
   * - ``u_buffer.g_channel[7].u_ram.u_macro``
     - 1.383
     - 0.930
     - 0.665
   * - ``u_correlator.u_code_ram.u_macro``
     - 1.459
     - 0.970
     - 0.685

Sign-off reports the slow-corner ``clk_core`` figures as ``clock_latency_ns``
(1.446) and ``clock_skew_ns`` (0.373). The 276 ``clk_core`` port registers
lie within 0.108 ns of the mean and the 79 ``clk_reg`` port registers within
0.052 ns at the slow corner (sign-off ``clocks``), against the
specification's 0.5 and 1.2 ns. The clock slew at the flops is at most
157.9 ps at the slow corner, 100.8 ps at the typical and 66.2 ps at the fast
corner, and sign-off holds it to 150 ps at the typical corner. The clock
tree stage's own estimate from the placement read 1.312 to 1.698 ns for
``clk_core`` at the slow corner (skew 0.386 ns), but the extracted figures
above are the ones to balance to. The tree's leaves take eight flops each
and its gated branches are balanced coarsely, which leaves the ``clk_core``
skew at 0.373 ns. The block's own timing closes with it.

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
       reset ends is performed once after it. The core performs no read in
       the first 16 ``clk_core`` cycles after the release.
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
on the placement estimate. The figures below are the reset tree lines of run
25's global route stage (``logs/6_groute.log``), the same build as run 26,
taken after the stage's repairs with the global route estimate of the
parasitics and propagated clocks. The reset tree report has not been run on
run 26's final database.

.. list-table:: Reset trees
   :header-rows: 1

   * - figure
     - ``rst_core_n``
     - ``rst_reg_n``
   * - test-mode mux
     - ``sg13g2_o21ai_1``
     - ``sg13g2_mux2_1``
   * - reset pins
     - 7,591 (and 18 other pins)
     - 40
   * - levels from the mux to a reset pin
     - 5
     - 6
   * - buffers
     - 1,195 (199 ``sg13g2_buf_1``, 976 ``sg13g2_buf_2``, 15
       ``sg13g2_buf_4``, 4 ``sg13g2_buf_8``, 1 ``sg13g2_buf_16``)
     - 10 (6 ``sg13g2_buf_2``, 4 ``sg13g2_dlygate4sd3_1``)
   * - buffer area
     - 10,656 um2
     - 120 um2
   * - slew at the reset pins, slow corner
     - 0.311 ns
     - 0.176 ns
   * - worst slew on the whole tree, slow corner
     - 0.352 ns
     - 0.208 ns
   * - recovery slack, slow corner
     - +4.881 ns
     - +35.090 ns
   * - removal slack, fast corner
     - +0.701 ns
     - +0.381 ns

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
     - +0.748
     - +2.558
     - +3.548
     - +0.562
     - +0.290
     - +0.142
   * - ``n_pulse_start``
     - +0.553
     - +1.813
     - +2.529
     - +0.403
     - +0.208
     - +0.100
   * - ``e_*``
     - +3.903
     - +4.287
     - +4.500
     - +0.413
     - +0.232
     - +0.127
   * - ``n_reg_*`` inputs
     - +11.148
     - +14.144
     - +15.823
     - +1.740
     - +0.704
     - +0.144
   * - ``n_reg_*`` outputs
     - +14.750
     - +16.384
     - +17.270
     - +1.994
     - +0.855
     - +0.237
   * - ``scan_in``
     - +3.856
     - +4.416
     - +4.714
     - +0.384
     - +0.138
     - +0.008
   * - ``scan_out``
     - +3.610
     - +4.092
     - +4.361
     - +0.706
     - +0.409
     - +0.094
   * - ``rst_*`` (recovery)
     - +7.672
     - +8.024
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
     - +32.248
     - +34.058
     - +35.048
     - +0.562
     - +0.290
     - +0.142
   * - ``n_pulse_start``
     - +32.053
     - +33.313
     - +34.029
     - +0.403
     - +0.208
     - +0.100
   * - ``e_*``
     - +35.403
     - +35.787
     - +36.000
     - +0.413
     - +0.232
     - +0.127
   * - ``n_reg_*`` inputs
     - +11.148
     - +14.144
     - +15.823
     - +1.740
     - +0.704
     - +0.144
   * - ``n_reg_*`` outputs
     - +14.750
     - +16.384
     - +17.270
     - +1.994
     - +0.855
     - +0.237
   * - ``scan_in``
     - +25.425
     - +26.839
     - +27.592
     - +0.384
     - +0.138
     - +0.008
   * - ``scan_out``
     - +25.814
     - +27.064
     - +27.766
     - +0.706
     - +0.409
     - +0.094
   * - ``rst_*`` (recovery)
     - +3.839
     - +5.690
     - +6.750
     - none
     - none
     - none

The tightest port path is ``n_pulse_start`` into the tracking loop's
``loop_phase[16]_reg`` at all three corners. The smallest hold slack at a port
is from ``scan_in[6]`` into the scan input of
``u_buffer.g_channel[0].ram_write_data[0]_reg``, at every corner and in both
modes, and it is +0.008 ns at the fast corner. The reset pins have no hold or
removal check, because the raw resets are released through synchronizers.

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
   * - 0 to 6
     - ``clk_core``
     - 1,093
   * - 7
     - ``clk_reg``
     - 85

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

The rows are closed with the kit's filler cells (119,080 of them). The block
has no metal or active fill, and sign-off does not check density. ``make
density-report`` ran the kit's density deck on run 26's GDS. Activ and every
metal lie below the kit's global minimum, and 15 of the 800 x 800 um windows
miss the 25% window minimum on each of Metal2 to Metal5 (2 on Metal1). Fill
is therefore the chip's. Its fill run must cover the block's area together
with the chip, and the chip's density check then judges the filled block.

.. list-table:: Density of the block's GDS (``make density-report``)
   :header-rows: 1

   * - layer
     - density
     - global minimum
   * - Activ
     - 31.97%
     - 35%
   * - GatPoly
     - 22.29%
     - 15%
   * - Metal1
     - 26.18%
     - 35%
   * - Metal2
     - 13.86%
     - 35%
   * - Metal3
     - 17.15%
     - 35%
   * - Metal4
     - 14.50%
     - 35%
   * - Metal5
     - 17.53%
     - 35%
   * - TopMetal1
     - 15.03%
     - 25%
   * - TopMetal2
     - 0.00%
     - 25%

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
run 26 all 560 port figures of each corner were within 20 ps of the block's
or on the safe side. The abstract read back beside the final database
matched it, and each mode's constraints gave the same 3,384 port arrivals
and required times as the session that wrote them. ``make views-bad`` showed
these checks failing on all five of their bad cases. The models have not
been read back under an empty top on this build (``make views-readback``).

Sign-off state
--------------

Run 26 met setup and hold at every corner of both modes. Sign-off reads
recovery and removal with setup and hold, and reports the worse of setup and
recovery in each row below.

.. list-table:: Worst slack in run 26's sign-off (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +0.108
     - +0.252
   * - ``func``
     - typical
     - +1.813
     - +0.122
   * - ``func``
     - fast
     - +2.529
     - +0.008
   * - ``shift``
     - slow
     - +3.839
     - +0.252
   * - ``shift``
     - typical
     - +5.690
     - +0.122
   * - ``shift``
     - fast
     - +6.750
     - +0.008

The worst setup path in functional mode runs inside the NCO, from
``u_nco.engine_y[1]_reg`` to ``nco_sin[16]_reg`` at the slow corner. At the
typical and fast corners it is the ``n_pulse_start`` port path named in Port
timing. In shift mode it is the path from ``rst_core_n`` (which the test
mode's bypass joins to the reset logic directly) to the enable of the tracking
loop's clock gate ``u_loop.u_update_gate``. The worst hold path is the
``scan_in[6]`` port path named in Port timing, at the fast corner. Sign-off
ended with this line:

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
       inner wiring. ``make antenna-report`` (the kit's antenna deck with the
       ratios summed from Metal1 and only a diode counted as protection)
       finds no gate over the kit's limit on run 26's GDS. The deck lists
       only gates over the limit, so the worst ratio below it is not known.
   * - memories
     - black boxes in DRC and LVS (the kit's macros)
   * - equivalence with the RTL
     - compared with ``scan_en`` = 0 and ``test_mode`` = 0 only, and without
       the ``scan_out`` ports. Sign-off ``rtl`` proved 150 of 150 outputs,
       7,791 of 7,791 registers' next states and 1,338 of 1,338 memory inputs
       equal to the RTL.
   * - crossings
     - checked for structure only. Gray coding, pulse widths and data
       stability are left to the bench, and the ``rst_core_n`` crossing is
       listed with a reason and not checked. Shift mode was not searched.
   * - scan patterns
     - not generated
