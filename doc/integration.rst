Integration notes
=================

The aligner is delivered as a hard block of 2259.92 x 1410.80 um with pins on
its west, north and east edges and its own supply grid, whose pins are
TopMetal1 straps. TopMetal2 is left free for the chip. The figures on this
page come from run 11, ``make signoff RECORD=1 THREADS=7`` in a clean clone
of commit 77db514 (flow of 77db514, the frozen RTL of f5d1c49), and each
table names where its figures were read. Run 11 ran sign-off twice on the
same databases (see Sign-off state), and both invocations read the same
figures.

Pins
----

The down-converters abut the west edge and the subarray beamformer the east
edge. The register port, the pulse strobe, both clocks and both resets enter
through the notch in the middle of the north edge. Each signal pin is
0.2 um wide along the edge and reaches 0.72 um into the die, and the
positions below are pin centres from the die's lower left corner. The pins
were placed by the frozen floorplan and sit where they were in run 9.

.. list-table:: Signal pins of run 11's final database (DEF)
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

Every east output and every north output leaves a flop with no logic after
it, through an output buffer. Routed signal wires inside the block use Metal2
to Metal5 (3,331,425 um in run 11, sign-off ``routing``), and Metal1 carries
only the cells and the row rails.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. The memories' array
supply is tied to ``VDD`` inside the block. A ring on Metal5 and TopMetal1
(5 um wide, 2 um apart, 4 um outside the core) surrounds the core. TopMetal1
straps, 4 um wide every 50 um for each net and 25 um apart between nets, run
north-south over the whole core and are the supply pins, together with the
ring's two north-south sides. The chip's grid joins them from TopMetal2.

.. list-table:: Supply figures of run 11
   :header-rows: 1

   * - item
     - value
     - source
   * - supply pins
     - 46 TopMetal1 shapes each for ``VDD`` and ``VSS``
     - final DEF
   * - power on the bench workload (typical corner, 8.5 ns)
     - 77.76 mW (18.73 mW clock, 13.39 mW memories, 0.016 mW leakage)
     - sign-off ``power``
   * - static IR drop, ``VDD``
     - 0.056% (0.67 mV), worst at the ``clk_core`` root buffer
       ``clkbuf_tree_1`` in the north notch
     - sign-off ``ir``
   * - static IR drop, ``VSS``
     - 0.038% (0.45 mV), worst at the clock buffer ``clkbuf_tree_2`` near
       the middle of the core
     - sign-off ``ir``

The drop is computed with ideal supplies at the TopMetal1 pins. The
specification's 3% limit applies to the block alone, so the chip must budget
its own drop down to TopMetal1 on top of it. The power leaves out glitch power,
because the activity comes from a simulation without cell delays.

Clocks
------

``clk_core`` (117.6 MHz, 8.5 ns) and ``clk_reg`` (25 MHz, 40 ns) are
independent. No phase relation is assumed, and the chip must not add one by
constraint. Each clock has its own tree inside the block, built by the
flow's clock tree stage from ``sg13g2_buf_16`` roots just below the clock
pins in the north notch (two for ``clk_core``, one for ``clk_reg``). Every
flop sits the same number of levels below its root, no clock net drives more
than 8 loads, and the inner clock nets are globally routed on Metal4 and
Metal5. The chip therefore sees the insertion delay below between the clock
pin and the block's registers. To balance the chip's clock to the block, the
mean arrival is the figure to use, because the port budgets count from it.

.. list-table:: Clock arrival at the flops on run 11's final database, from sign-off's timing (ns)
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
     - 1.300 to 1.667
     - 1.407
     - 0.367
   * - ``clk_core``
     - 7,636
     - typical
     - 0.854 to 1.093
     - 0.944
     - 0.239
   * - ``clk_core``
     - 7,636
     - fast
     - 0.586 to 0.787
     - 0.667
     - 0.201
   * - ``clk_reg``
     - 81
     - slow
     - 0.555 to 0.572
     - 0.559
     - 0.017
   * - ``clk_reg``
     - 81
     - typical
     - 0.355 to 0.367
     - 0.359
     - 0.012
   * - ``clk_reg``
     - 81
     - fast
     - 0.245 to 0.254
     - 0.248
     - 0.009

Sign-off reports the slow-corner ``clk_core`` figures as ``clock_latency_ns``
(1.407) and ``clock_skew_ns`` (0.367). The port registers lie within 0.067 ns
of the mean for ``clk_core`` and 0.012 ns for ``clk_reg`` at the slow corner
(sign-off ``clocks``), and the clock slew at the flops is at most 105 ps at
the typical corner. The clock tree stage's own report of run 11, estimated
from the placement before routing, read an insertion delay of 1.286 to
1.602 ns late and 0.508 to 0.695 ns early for ``clk_core`` (skew 0.316 and
0.187 ns), and 0.575 to 0.595 ns late and 0.218 to 0.225 ns early for
``clk_reg`` (skew 0.020 and 0.007 ns). The extracted figures of the final
database are the ones to balance to. Against run 9's tree, the mean
``clk_core`` arrival at the slow corner dropped from 2.389 to 1.407 ns.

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

Inside the block the core reset runs from its synchronizer through a
balanced tree of five buffer levels, at most eight loads a net, to every
core flop. At global route in run 16 its release met recovery with 4.908 ns
and removal with 0.690 ns in hand (not yet extracted).

Port timing
-----------

The chip must meet the specification's budgets below, counted from the mean
clock arrival at the block's port registers (see Clocks). The minimum input
and output delays are 0 ns, so an input may change at the earliest at that
arrival, and an output changes no earlier than it. The slack columns are what
the block leaves inside those budgets, read from sign-off's timing of run 11
at every corner of both modes (the worst setup was at the slow corner and the
worst hold at the fast corner for every row).

.. list-table:: Port budgets and run 11's worst slack at the ports (ns)
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - setup slack (slow)
     - hold slack (fast)
   * - ``w_*``
     - ``clk_core``
     - input delay 3.0
     - +0.770
     - +0.200
   * - ``n_pulse_start``
     - ``clk_core``
     - input delay 4.3
     - +2.855
     - +0.084
   * - ``e_*``
     - ``clk_core``
     - output delay 3.4
     - +3.943
     - +0.149
   * - ``n_reg_*`` inputs
     - ``clk_reg``
     - input delay 20.0
     - +12.539
     - +0.146
   * - ``n_reg_*`` outputs
     - ``clk_reg``
     - output delay 20.0
     - +14.842
     - +0.043
   * - ``scan_*``, shift at 25 MHz
     - the chain's clock
     - input and output delay 10.0
     - +25.259 in, +25.706 out
     - +0.069 in, +0.125 out

The tightest port path is ``w_ch_valid`` into ``sample_frame[8]_reg``, which
runs from the west edge to the input stage through the port's input buffer.
The drivers assumed at the inputs are ``sg13g2_buf_2``, and the loads 10 fF on
the streams and 20 fF on the register port and scan outputs. In functional
mode the scan ports take the stream budgets. Paths between the two clocks
inside the block are designed crossings, each bounded by 8.5 ns.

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

.. list-table:: Scan chains of run 11 (chain list written at placement)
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

No chain ends on a synchronizer's first stage (``make check-floorplan`` on
run 11's final database). The flow writes the order of the flops on each
chain to ``scan_chains.txt`` next to the netlist. A flush through all eight
chains of run 11's final netlist passed with no wrong bit (``make
check-scan``, inside the run). Patterns have not been generated.

Fill and density
----------------

The rows are closed with the kit's filler cells. The block has no metal fill
and its metal density was not checked, so fill and the density rules are the
chip's, run over the block's area together with the chip.

Hand-off views
--------------

``make views`` writes the views of the final database to
``build/aligner/views/``, and ``make signoff`` builds them before it calls
the sign-off command. In run 11 it wrote all twelve from the final database:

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
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       from its own corner's parasitics and the functional constraints
   * - ``aligner.v``, ``aligner_power.v``
     - gate netlist without and with supply pins
   * - ``aligner_slow.spef``, ``aligner_typ.spef``, ``aligner_fast.spef``
     - parasitics per corner, with sign-off's extraction rules
   * - ``aligner_func.sdc``, ``aligner_shift.sdc``
     - constraints per mode, with the port budgets written as numbers

In run 11 the target read the abstract back beside the final database and
found every pin and obstruction as written, and each mode's constraints gave
the same 3,384 port arrivals and required times as the session that wrote
them. ``make views-bad`` showed these checks failing on all four of their
bad cases.

The timing models leave out input drivers, so the chip's own drivers count
once. They were read back under an empty top at each corner and compared
with the block's own port timing on run 9's views (the run record *Hand-off
views of run 9 and their read-back*, section *What agrees and what does
not*). That comparison has not been repeated on run 11's models, so the
margins below are run 9's. Three things follow for the chip's timing:

- Time the block with propagated clocks. With ideal clocks, OpenSTA takes the
  model's clock-tree delay off every arc.
- The models carry no on-chip variation and assume an ideal slew at the
  clock ports, so they read up to 0.33 ns better than the block's own timing
  at the slow corner. Keep that much margin on the block's port paths.
- Hold at the ``e_*`` and ``n_reg_*`` outputs reads 0.08 to 0.22 ns better in
  the models than in the block's own timing.

Sign-off state
--------------

Run 11 met setup and hold at every corner of both modes. Sign-off reads
recovery and removal with setup and hold, and reports the worse of setup and
recovery in each row below.

.. list-table:: Worst slack in run 11's sign-off (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +0.055
     - +0.212
   * - ``func``
     - typical
     - +2.571
     - +0.091
   * - ``func``
     - fast
     - +3.529
     - +0.028
   * - ``shift``
     - slow
     - +2.937
     - +0.212
   * - ``shift``
     - typical
     - +5.138
     - +0.091
   * - ``shift``
     - fast
     - +6.412
     - +0.028

The worst setup path runs from ``loop_delay_rate[1]_reg`` to
``u_loop.held_low[15]_reg``, and the worst hold path is a scan hop into
``u_buffer.channel_taps[186]_reg``.

Sign-off was run twice on run 11's databases. The first invocation, at the
end of ``make signoff`` at 77db514, gave SIGNOFF FAIL on the ``slack`` check
alone. The list of pending failures still held the row that run 9 had left
for setup, nothing failed under it any more, and the sign-off command fails
such a row. All 28 other checks that apply passed, and so did the flow's own
checks with their bad cases. The row was then removed in the same clone
(commit 40e1616, which is 77db514 with only that row taken out and has since
been joined to main's history), and ``make signoff RECORD=1`` was run again
there. Of the flow it reran only the eco stage, which again had nothing to
repair and left the databases as they were. Sign-off read the same input
files as the first time and gave the same figures, the own checks passed
again, and the second invocation ended with this line:

.. code-block:: text

   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run 11's databases therefore pass the sign-off command. Sign-off leaves
the items below open, in whole or in part.

.. list-table:: Items that run 11's sign-off left open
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
       (``u_resampler.g_lane[1].b3[16]`` and ``b3[17]``) rest on 20,000 random
       cycles, not on a proof.
   * - crossings
     - checked for structure only. Gray coding, pulse widths and data
       stability are left to the bench, and the ``rst_core_n`` crossing is
       listed with a reason and not checked.
   * - scan patterns
     - not generated

Release 1.0 is run 13, a clean checkout of commit 333c74d with the same
RTL, which adds to the flow of 77db514 a soft placement keep-out over the
north notch, a setup repair at global route that only sizes cells and swaps
pins, and global routing with the clock trunk layers in the eco stage. Its
pins are those of run 11 (the PINS sections of the two final DEF files are
equal), and so are the macro places and the chain lengths, while the
placement, the order of the flops in each chain and the routing differ. It passed sign-off in one invocation (setup
+0.379 ns and hold +0.015 ns at the worst corners, clk_core skew 0.429 ns at
the slow corner), and the README gives its figures. The tables on this page
were not read again from run 13. The eco stage had nothing to repair in
either run, so its routing with the trunk layers has not run yet.
