Integration notes
=================

The aligner is delivered as a hard block of 2259.92 x 1410.80 um with pins on
its west, north and east edges and its own supply grid, whose pins are
TopMetal1 straps. TopMetal2 is left free for the chip. Every figure on this
page describes release 1.1 and comes from run 17, ``make signoff RECORD=1
THREADS=8`` in a clean clone of commit ac38d08 with an empty build folder.
The figures were read from that run's final database, its extracted
parasitics and its sign-off report by ``make handoff-figures``, which writes
them all to ``build/aligner/reports/handoff_figures.txt``, except where a
row names another command. Release 1.1 has the outline, pins, clocks, port
budgets and function of release 1.0 and a new layout: its clock tree, clock
gates, delay buffer schedule and core reset tree changed to save power (see
:doc:`power`).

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

110 of the 117 ``e_*`` outputs leave a flop through one ``sg13g2_buf_1``;
six have a hold delay cell (``sg13g2_dlygate4sd3_1``) in front of the
buffer and one a second buffer. The 33 ``n_reg_*`` outputs leave their flops
through three or four hold delay cells and an output buffer, and 20 of them
have one more delay cell at the pin, because their hold at the fast corner
needs it. Seven ``scan_out`` pins have a flop and a buffer, and
``scan_out[7]`` has two delay cells and two buffers. Routed signal wires
inside the block use Metal2 to Metal5 (3,332,441 um, sign-off ``routing``),
and Metal1 carries only the cells and the row rails.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. The memories' array
supply is tied to ``VDD`` inside the block. TopMetal1 straps, 4 um wide every
50 um for each net and 25 um apart between nets, run north-south over the
whole die height and are the supply pins. Two more TopMetal1 straps of each
net, 5 um wide, stand beside the core's west and east edges (``VSS`` 4 um and
``VDD`` 11 um outside the core). They are what release 1.1's database kept of
a ring that its power grid script asked for, and the block has no closed
ring. The chip's grid joins the straps from TopMetal2 wherever its straps
cross them, so the straps need no ring. From the next release on the grid
has no ring at all, and the supply pins are the 44 straps of each net, which
end at the core's north and south edges.

.. list-table:: Supply figures
   :header-rows: 1

   * - item
     - value
     - source
   * - supply pins
     - 46 TopMetal1 shapes each for ``VDD`` and ``VSS``
     - final database
   * - power on the bench workload (typical corner, 8.5 ns)
     - 45.23 mW (6.55 mW clock, 3.03 mW memories, 0.015 mW leakage)
     - sign-off ``power``
   * - the same, with the memories' accesses counted
     - 52.81 mW (10.00 mW memories)
     - ``make check-power`` inside the run
   * - static IR drop, ``VDD``
     - 0.051% (0.61 mV), worst at the ``clk_core`` root buffer
       ``clkbuf_tree_433`` in the north notch
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.031% (0.37 mV), worst at the clock buffer ``clkbuf_tree_2``, 56%
       across and 39% up the die
     - sign-off ``ir``

The drop is computed with ideal supplies at the TopMetal1 pins. The
specification's 3% limit applies to the block alone, so the chip must budget
its own drop down to TopMetal1 on top of it. The power leaves out glitch
power, because the activity comes from a simulation without cell delays.
Sign-off weighs the memories' enables as if they were independent, which
reads the memories' power low. Counted by their accesses on the workload
(``make check-power``, the power estimate on the final database), the nine
memories draw 10.00 mW and not 3.03 mW, and the block 52.81 mW. Budget the
block's supply with the counted figure.

Clocks
------

``clk_core`` (117.6 MHz, 8.5 ns) and ``clk_reg`` (25 MHz, 40 ns) are
independent. No phase relation is assumed, and the chip must not add one by
constraint. Each clock has its own tree inside the block, built by the
flow's clock tree stage just below the clock pins in the north notch: two
``sg13g2_buf_16`` roots for ``clk_core`` and one ``sg13g2_buf_2`` root for
``clk_reg``. No clock net drives more than eight loads, and the inner clock
nets are routed on Metal4 and Metal5 (96% of their 101,831 um). The
``clk_core`` tree holds 37 ``sg13g2_buf_16``, 420 ``sg13g2_buf_8``, 391
``sg13g2_buf_4``, 461 ``sg13g2_buf_2`` and 41 clock gates
(``sg13g2_slgcp_1``). Of its 7,646 flops, 1,588 gated flops sit five cells
(root, gate and buffers) below the root ``clkbuf_tree_433``; below the root
``clkbuf_tree_1`` sit 1,606 gated flops and the 2,482 ungated flops six cells
deep, 1,970 gated flops seven cells deep, and the nine memories six cells
deep. The ``clk_reg`` tree has
15 buffers, four cells deep.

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
     - 7,646
     - slow
     - 1.201 to 1.695
     - 1.416
     - 0.494
   * - ``clk_core``
     - 7,646
     - typical
     - 0.795 to 1.124
     - 0.929
     - 0.329
   * - ``clk_core``
     - 7,646
     - fast
     - 0.553 to 0.788
     - 0.640
     - 0.235
   * - ``clk_reg``
     - 81
     - slow
     - 0.702 to 0.839
     - 0.769
     - 0.137
   * - ``clk_reg``
     - 81
     - typical
     - 0.427 to 0.510
     - 0.468
     - 0.083
   * - ``clk_reg``
     - 81
     - fast
     - 0.273 to 0.324
     - 0.298
     - 0.051

Each memory's clock pin has a tree buffer of its own beside it, and it is
clocked up to 0.15 ns before the mean of the flops at the slow corner.

.. list-table:: Clock arrival at the memories' clock pins (ns)
   :header-rows: 1

   * - memory
     - slow
     - typical
     - fast
   * - ``u_buffer.g_channel[0].u_ram.u_macro``
     - 1.348
     - 0.892
     - 0.624
   * - ``u_buffer.g_channel[1].u_ram.u_macro``
     - 1.386
     - 0.921
     - 0.643
   * - ``u_buffer.g_channel[2].u_ram.u_macro``
     - 1.284
     - 0.847
     - 0.591
   * - ``u_buffer.g_channel[3].u_ram.u_macro``
     - 1.331
     - 0.881
     - 0.618
   * - ``u_buffer.g_channel[4].u_ram.u_macro``
     - 1.368
     - 0.902
     - 0.628
   * - ``u_buffer.g_channel[5].u_ram.u_macro``
     - 1.289
     - 0.843
     - 0.585
   * - ``u_buffer.g_channel[6].u_ram.u_macro``
     - 1.345
     - 0.878
     - 0.607
   * - ``u_buffer.g_channel[7].u_ram.u_macro``
     - 1.270
     - 0.838
     - 0.587
   * - ``u_correlator.u_code_ram.u_macro``
     - 1.387
     - 0.910
     - 0.632

Sign-off reports the slow-corner ``clk_core`` figures as ``clock_latency_ns``
(1.416) and ``clock_skew_ns`` (0.494). The 214 ``clk_core`` port registers
lie within 0.239 ns of the mean and the 78 ``clk_reg`` port registers within
0.070 ns at the slow corner (sign-off ``clocks``), against the
specification's 0.5 and 1.2 ns. The clock slew at the flops is at most
156 ps at the slow corner, 99 ps at the typical and 65 ps at the fast
corner. The clock tree stage's own estimate from the placement read 1.233 to
1.732 ns for ``clk_core`` at the slow corner (skew 0.499 ns), but the
extracted figures above are the ones to balance to. The ``clk_core`` skew is
larger than release 1.0's (0.429 ns), because the tree's leaves now take
eight flops each and its gated branches are balanced more coarsely; the
block's own timing closes with it.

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

Inside the block the core reset runs from its synchronizer through the
test-mode mux (``sg13g2_o21ai_1``) into a planned tree of 1,195 buffers,
five levels from a ``sg13g2_buf_16`` beside the mux, to the 7,612 core reset
pins. On run 17's final database with the placement's parasitics, ``make
reset-tree-report`` reads a slew of 0.300 ns at the reset pins, recovery met
with 4.632 ns in hand at the slow corner and removal with 0.811 ns at the
fast corner. The register-port reset runs from its mux (``sg13g2_mux2_1``)
to 36 reset pins through the placement's repair buffers (five
``sg13g2_buf_1``) and a ``sg13g2_dlygate4sd3_1`` that the hold repair added,
at a slew of 0.431 ns, with recovery met by 34.121 ns and removal by 0.344
ns in the same report.

Builds after release 1.1 give the register-port reset a planned tree as
well. Because the register clock's hold uncertainty of 1.0 ns also applies
to removal, delay cells go in between the mux and the tree's first buffer
until removal at the fast corner keeps 0.2 ns with ideal clocks.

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
     - +0.479
     - +2.405
     - +3.457
     - +0.702
     - +0.403
     - +0.233
   * - ``n_pulse_start``
     - +2.841
     - +3.290
     - +3.525
     - +0.473
     - +0.251
     - +0.121
   * - ``e_*``
     - +3.501
     - +4.070
     - +4.398
     - +0.331
     - +0.168
     - +0.087
   * - ``n_reg_*`` inputs
     - +12.690
     - +15.126
     - +16.459
     - +1.764
     - +0.708
     - +0.140
   * - ``n_reg_*`` outputs
     - +14.792
     - +16.413
     - +17.288
     - +1.949
     - +0.831
     - +0.223
   * - ``scan_in``
     - +3.438
     - +4.149
     - +4.537
     - +0.573
     - +0.285
     - +0.127
   * - ``scan_out``
     - +3.334
     - +3.931
     - +4.278
     - +0.556
     - +0.311
     - +0.186
   * - ``rst_*`` (recovery)
     - +7.600
     - +7.985
     - +8.193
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
     - +31.979
     - +33.905
     - +34.957
     - +0.702
     - +0.403
     - +0.233
   * - ``n_pulse_start``
     - +34.341
     - +34.790
     - +35.025
     - +0.473
     - +0.251
     - +0.121
   * - ``e_*``
     - +35.001
     - +35.570
     - +35.898
     - +0.331
     - +0.168
     - +0.087
   * - ``n_reg_*`` inputs
     - +12.690
     - +15.126
     - +16.459
     - +1.764
     - +0.708
     - +0.140
   * - ``n_reg_*`` outputs
     - +14.792
     - +16.413
     - +17.288
     - +1.949
     - +0.831
     - +0.223
   * - ``scan_in``
     - +25.294
     - +26.762
     - +27.556
     - +0.573
     - +0.285
     - +0.127
   * - ``scan_out``
     - +25.391
     - +26.833
     - +27.636
     - +0.556
     - +0.311
     - +0.186
   * - ``rst_*`` (recovery)
     - +3.836
     - +5.718
     - +6.802
     - none
     - none
     - none

The tightest port path is ``w_ch_valid`` into ``sample_frame[8]_reg`` at the
slow corner, which runs from the west edge through the port's input buffer
and the frame counter's logic. The smallest hold slack at a port is at the
output ``e_est_data[29]`` at the fast corner. The reset pins have no hold or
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
   * - 0, 1, 2, 4, 5
     - ``clk_core``
     - 1,092
   * - 3, 6
     - ``clk_core``
     - 1,093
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

The rows are closed with the kit's filler cells (120,036 of them). The block
has no metal or active fill. ``make density-report`` ran the kit's density
deck on run 17's GDS (a report beside sign-off, which does not check
density): every metal from Metal1 to TopMetal2 and Activ lie below the
global minimum (Activ 31.9% against 35%, Metal1 26.2%, Metal2 13.9%, Metal3
17.0%, Metal4 14.5% and Metal5 17.3% against 35%, TopMetal1 16.3% and
TopMetal2 0% against 25%), and 15 of the 800 x 800 um windows miss the
25% window minimum on each of Metal2 to Metal5 (2 on Metal1). GatPoly
(22.4%) meets its minimum. Fill is therefore the chip's: its fill run must
cover the block's area together with the chip, and the chip's density
check then judges the filled block.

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

Run 17's views were read back under an empty top at each corner (the run
record *Hand-off views of run 17 and their read-back*). At every data port,
each setup and hold requirement and each latest and earliest clock-to-output
time of the models was within 0.1 ps of the block's own timing, and of
sign-off's wherever sign-off names the port's worst path; at ``w_ch_valid``
the models' hold requirement is up to 0.54 ns larger than the figure taken
from sign-off's only hold line at that port, which is not the port's worst
path, so the models err on the safe side there. In the same run the abstract was read back beside the final
database and every pin and obstruction was found as written, and each mode's
constraints gave the same 3,384 port arrivals and required times as the
session that wrote them. ``make views-bad`` showed these checks failing on all
five of their bad cases.

Sign-off state
--------------

Run 17 met setup and hold at every corner of both modes. Sign-off reads
recovery and removal with setup and hold, and reports the worse of setup and
recovery in each row below.

.. list-table:: Worst slack in run 17's sign-off (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +0.313
     - +0.253
   * - ``func``
     - typical
     - +2.405
     - +0.147
   * - ``func``
     - fast
     - +3.457
     - +0.075
   * - ``shift``
     - slow
     - +3.836
     - +0.253
   * - ``shift``
     - typical
     - +5.718
     - +0.147
   * - ``shift``
     - fast
     - +6.802
     - +0.075

The worst setup path in functional mode runs inside the NCO, from
``u_nco.g_engine[0].iteration[0]_reg`` to ``u_nco.engine_y[39]_reg`` at the
slow corner, and from ``w_ch_valid`` to ``sample_frame[8]_reg`` at the
typical and fast corners. In shift mode it is the path from ``rst_core_n``
(which the test mode's bypass joins to the reset logic directly) to the
enable of the estimator's clock gate. The worst hold path is
``ref_data[2]_reg`` to ``u_correlator.stage_neg_q[36]_reg`` at the fast
corner. Sign-off ended with this line:

.. code-block:: text

   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off leaves the items below open, in whole or in part.

.. list-table:: Items that sign-off leaves open
   :header-rows: 1

   * - item
     - state
   * - metal density
     - not checked by sign-off; ``make density-report`` finds every layer
       but GatPoly below the kit's minimum (see Fill and density)
   * - antennas
     - sign-off's antenna check is clean. ``make antenna-report``, the kit's
       antenna deck with the ratios summed from Metal1 and only a diode
       counted as protection, finds two gates over the ratio of 200: the
       input of the hold cell ``hold20513`` (203.7) and a gate inside delay
       buffer memory 3 near its pin row, at (1720.7, 1201) um (201.6). The
       flow now routes to a ratio of 194 with the memory inputs' gate areas
       scaled for the macro's inner wiring, and a full build with that change
       (ad45e82) had no gate over 200, but this release's GDS was built
       without it
   * - memories
     - black boxes in DRC and LVS (the kit's macros)
   * - equivalence with the RTL
     - proved with ``scan_en`` = 0 and ``test_mode`` = 0 only, and without the
       ``scan_out`` ports: 150 of 150 outputs, 7,775 registers' next states
       and 1,338 memory inputs proved equal to the RTL (sign-off ``rtl``)
   * - crossings
     - checked for structure only. Gray coding, pulse widths and data
       stability are left to the bench, and the ``rst_core_n`` crossing is
       listed with a reason and not checked. Shift mode was not searched.
   * - scan patterns
     - not generated
