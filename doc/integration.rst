Integration notes
=================

The aligner is delivered as a hard block of 2259.92 x 1410.80 um with pins on
its west, north and east edges and its own supply grid, whose pins are
TopMetal1 straps. TopMetal2 is left free for the chip. Every figure on this
page describes release 1.0.1 and comes from run 14, ``make signoff RECORD=1
THREADS=8`` in a clean clone of commit f904e21 with an empty build folder.
The figures were read from that run's final database, its extracted
parasitics and its sign-off report by ``make handoff-figures``, which writes
them all to ``build/aligner/reports/handoff_figures.txt``. The layout of
release 1.0.1 is the layout of release 1.0, since the two commits differ only
in how the timing models are written.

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

Every ``e_*`` output leaves a flop through one ``sg13g2_buf_1``. The
``n_reg_*`` outputs leave their flops through three or four hold delay cells
(``sg13g2_dlygate4sd3_1``) and an output buffer, and nine of them have one
more delay cell at the pin, because their hold at the fast corner needs it.
Seven ``scan_out`` pins have a flop and a buffer, and ``scan_out[7]`` has two
delay cells and two buffers. Routed signal wires inside the block use Metal2
to Metal5 (3,334,901 um, sign-off ``routing``), and Metal1 carries only the
cells and the row rails.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. The memories' array
supply is tied to ``VDD`` inside the block. TopMetal1 straps, 4 um wide every
50 um for each net and 25 um apart between nets, run north-south over the
whole die height and are the supply pins. Two more TopMetal1 straps of each
net, 5 um wide, stand beside the core's west and east edges (``VSS`` 4 um and
``VDD`` 11 um outside the core). These are the north-south sides of the
ring that the power grid script asks for. The script asks for a ring on
Metal5 and TopMetal1, but the database holds no east-west sides and no
Metal5 ring, so the block has no closed ring. The straps do not need one,
because each of them spans the die. The chip's grid joins the straps from
TopMetal2.

.. list-table:: Supply figures
   :header-rows: 1

   * - item
     - value
     - source
   * - supply pins
     - 46 TopMetal1 shapes each for ``VDD`` and ``VSS``
     - final database
   * - power on the bench workload (typical corner, 8.5 ns)
     - 77.79 mW (18.74 mW clock, 13.39 mW memories, 0.016 mW leakage)
     - sign-off ``power``
   * - static IR drop, ``VDD``
     - 0.082% (0.98 mV), worst at the ``clk_core`` root buffer
       ``clkbuf_tree_1`` in the north notch
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.037% (0.45 mV), worst at the clock buffer ``clkbuf_tree_2`` near
       the middle of the core
     - sign-off ``ir``

The drop is computed with ideal supplies at the TopMetal1 pins. The
specification's 3% limit applies to the block alone, so the chip must budget
its own drop down to TopMetal1 on top of it. The power leaves out glitch
power, because the activity comes from a simulation without cell delays.
Sign-off weighs the memories' enables as if they were independent, which
reads the memories' power low: counted by their accesses on the workload,
the eight delay buffers draw 21.9 mW and not 13.34 mW.

Clocks
------

``clk_core`` (117.6 MHz, 8.5 ns) and ``clk_reg`` (25 MHz, 40 ns) are
independent. No phase relation is assumed, and the chip must not add one by
constraint. Each clock has its own tree inside the block, built by the
flow's clock tree stage from ``sg13g2_buf_16`` roots just below the clock
pins in the north notch (two for ``clk_core``, one for ``clk_reg``). No clock
net drives more than eight loads, and the inner clock nets are routed on
Metal4 and Metal5 (96% of their 118,143 um). The ``clk_core`` tree holds
404 ``sg13g2_buf_16``, 1,672 ``sg13g2_buf_8`` and 30 clock gates. The 1,588
flops behind the gates of the second root sit five cells below the clock pin
and the other 6,048 flops six cells below it. The ``clk_reg`` tree has 28
buffers, four cells deep.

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
     - 7,636
     - slow
     - 1.279 to 1.707
     - 1.423
     - 0.429
   * - ``clk_core``
     - 7,636
     - typical
     - 0.847 to 1.130
     - 0.956
     - 0.283
   * - ``clk_core``
     - 7,636
     - fast
     - 0.576 to 0.800
     - 0.680
     - 0.224
   * - ``clk_reg``
     - 81
     - slow
     - 0.551 to 0.565
     - 0.557
     - 0.013
   * - ``clk_reg``
     - 81
     - typical
     - 0.352 to 0.364
     - 0.357
     - 0.012
   * - ``clk_reg``
     - 81
     - fast
     - 0.241 to 0.252
     - 0.246
     - 0.010

Each memory's clock pin hangs on the register tree near the memory, and it is
clocked up to 0.15 ns before the mean of the flops at the slow corner.

.. list-table:: Clock arrival at the memories' clock pins (ns)
   :header-rows: 1

   * - memory
     - slow
     - typical
     - fast
   * - ``u_buffer.g_channel[0].u_ram.u_macro``
     - 1.374
     - 0.928
     - 0.669
   * - ``u_buffer.g_channel[1].u_ram.u_macro``
     - 1.327
     - 0.889
     - 0.637
   * - ``u_buffer.g_channel[2].u_ram.u_macro``
     - 1.305
     - 0.872
     - 0.624
   * - ``u_buffer.g_channel[3].u_ram.u_macro``
     - 1.326
     - 0.895
     - 0.646
   * - ``u_buffer.g_channel[4].u_ram.u_macro``
     - 1.395
     - 0.945
     - 0.683
   * - ``u_buffer.g_channel[5].u_ram.u_macro``
     - 1.287
     - 0.863
     - 0.620
   * - ``u_buffer.g_channel[6].u_ram.u_macro``
     - 1.270
     - 0.850
     - 0.610
   * - ``u_buffer.g_channel[7].u_ram.u_macro``
     - 1.336
     - 0.902
     - 0.652
   * - ``u_correlator.u_code_ram.u_macro``
     - 1.331
     - 0.893
     - 0.640

Sign-off reports the slow-corner ``clk_core`` figures as ``clock_latency_ns``
(1.423) and ``clock_skew_ns`` (0.429). The 212 ``clk_core`` port registers
lie within 0.130 ns of the mean and the 77 ``clk_reg`` port registers within
0.007 ns at the slow corner, against the specification's 0.5 and 1.2 ns. The
clock slew at the flops is at most 171 ps at the slow corner, 110 ps at the
typical and 72 ps at the fast corner. The clock tree stage's own estimate
from the placement read 1.285 to 1.622 ns for ``clk_core`` at the slow corner
(skew 0.337 ns), but the extracted figures above are the ones to balance to.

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
     - at the second ``clk_core`` edge after the pin rises
   * - ``rst_reg_n``
     - ``n_reg_ack`` and ``n_reg_rdata`` go low and requests are ignored. A
       code memory access that is still waiting is cancelled, and one already
       performed stands. Registers and the core keep running.
     - at the second ``clk_reg`` edge after the pin rises

The code memory is not cleared by either reset. In test mode (``test_mode`` =
1) the synchronizers are bypassed and the reset pins drive the flops directly.

Inside release 1.0.1 the core reset runs from its synchronizer through the
test-mode mux and the placement's repair buffers, one to nine levels deep,
to the core flops, and its release meets recovery with about 2.6 ns in hand
at the slow corner (``make reset-tree-report``). The work towards release 1.1
replaces them by a planned tree of five buffer levels (run 16).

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
     - +0.379
     - +2.342
     - +3.423
     - +0.646
     - +0.352
     - +0.197
   * - ``n_pulse_start``
     - +2.906
     - +3.320
     - +3.549
     - +0.403
     - +0.184
     - +0.067
   * - ``e_*``
     - +3.653
     - +4.154
     - +4.435
     - +0.397
     - +0.225
     - +0.122
   * - ``n_reg_*`` inputs
     - +12.359
     - +14.936
     - +16.359
     - +1.790
     - +0.727
     - +0.155
   * - ``n_reg_*`` outputs
     - +14.720
     - +16.366
     - +17.255
     - +1.482
     - +0.536
     - +0.019
   * - ``scan_in``
     - +3.766
     - +4.335
     - +4.655
     - +0.448
     - +0.190
     - +0.064
   * - ``scan_out``
     - +3.592
     - +4.089
     - +4.353
     - +0.628
     - +0.377
     - +0.113
   * - ``rst_*`` (recovery)
     - +7.531
     - +7.946
     - +8.172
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
     - +31.879
     - +33.842
     - +34.923
     - +0.646
     - +0.352
     - +0.197
   * - ``n_pulse_start``
     - +34.406
     - +34.820
     - +35.049
     - +0.403
     - +0.184
     - +0.067
   * - ``e_*``
     - +35.153
     - +35.654
     - +35.935
     - +0.397
     - +0.225
     - +0.122
   * - ``n_reg_*`` inputs
     - +12.359
     - +14.936
     - +16.359
     - +1.790
     - +0.727
     - +0.155
   * - ``n_reg_*`` outputs
     - +14.720
     - +16.366
     - +17.255
     - +1.482
     - +0.536
     - +0.019
   * - ``scan_in``
     - +25.558
     - +26.913
     - +27.637
     - +0.448
     - +0.190
     - +0.064
   * - ``scan_out``
     - +25.737
     - +27.022
     - +27.741
     - +0.628
     - +0.377
     - +0.113
   * - ``rst_*`` (recovery)
     - +3.207
     - +5.282
     - +6.490
     - none
     - none
     - none

The tightest port path is ``w_ch_valid`` into ``sample_frame[8]_reg`` at the
slow corner, which runs from the west edge through the port's input buffer
and the frame counter's logic. The smallest hold slack at a port is at
``n_reg_rdata[24]`` at the fast corner. The reset pins have no hold or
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

Every flop is a scan flop, stitched by location after placement. The scan ports
sit on the west edge below the streams. ``scan_en`` = 1 selects shift and also
opens every clock gate, and ``test_mode`` = 1 bypasses both reset
synchronizers. Shift runs at 25 MHz (40 ns) on both clocks, and each chain
must be shifted on its own clock.

.. list-table:: Scan chains (``scan_chains.txt``, written at placement)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0
     - ``clk_core``
     - 1,090
   * - 1 to 6
     - ``clk_core``
     - 1,091
   * - 7
     - ``clk_reg``
     - 81

No chain ends on a synchronizer's first stage (``make check-floorplan``). The
flow writes the order of the flops on each chain to ``scan_chains.txt`` next
to the netlist. A flush through all eight chains of the final netlist passed
with no wrong bit (``make check-scan``, inside the run). Patterns have not
been generated.

Fill and density
----------------

The rows are closed with the kit's filler cells (117,413 of them). The block
has no metal fill and its metal density was not checked, so fill and the
density rules are the chip's, run over the block's area together with the
chip.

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

Run 14's views were read back under an empty top at each corner (the run
record *Hand-off views of run 14 and their read-back*). At every data port,
each setup and hold requirement and each latest and earliest clock-to-output
time of the models was within 0.1 ps of the block's own timing and of
sign-off's. In the same run the abstract was read back beside the final
database and every pin and obstruction was found as written, and each mode's
constraints gave the same 3,384 port arrivals and required times as the
session that wrote them. ``make views-bad`` showed these checks failing on all
five of their bad cases.

Sign-off state
--------------

Run 14 met setup and hold at every corner of both modes. Sign-off reads
recovery and removal with setup and hold, and reports the worse of setup and
recovery in each row below.

.. list-table:: Worst slack in run 14's sign-off (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +0.379
     - +0.223
   * - ``func``
     - typical
     - +2.342
     - +0.113
   * - ``func``
     - fast
     - +3.423
     - +0.015
   * - ``shift``
     - slow
     - +3.207
     - +0.223
   * - ``shift``
     - typical
     - +5.282
     - +0.113
   * - ``shift``
     - fast
     - +6.490
     - +0.015

The worst setup path in functional mode runs from ``w_ch_valid`` to
``sample_frame[8]_reg``, and in shift mode it is the recovery of
``rst_core_n`` at ``u_input.stage_mu[5]_reg``. The worst hold path is a scan
hop from ``n_reg_rdata[24]_reg`` to ``n_reg_rdata[26]_reg`` at the fast
corner. Sign-off ended with this line:

.. code-block:: text

   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off leaves the items below open, in whole or in part.

.. list-table:: Items that sign-off leaves open
   :header-rows: 1

   * - item
     - state
   * - metal density
     - not checked
   * - antennas
     - sign-off's antenna check is clean, and the kit's stricter antenna deck
       has not been run
   * - memories
     - black boxes in DRC and LVS (the kit's macros)
   * - equivalence with the RTL
     - proved with ``scan_en`` = 0 and ``test_mode`` = 0 only, and without the
       ``scan_out`` ports. Two of 24,754 compare points
       (``u_resampler.g_lane[0].b3[16]`` and ``u_resampler.g_lane[1].b3[16]``)
       rest on 20,000 random cycles, not on a proof.
   * - crossings
     - checked for structure only. Gray coding, pulse widths and data
       stability are left to the bench, and the ``rst_core_n`` crossing is
       listed with a reason and not checked. Shift mode was not searched.
   * - scan patterns
     - not generated
