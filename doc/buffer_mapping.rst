Delay buffer mapping
====================

Each antenna channel has its own single-port macro of 512 words by 32 bits
(RM_IHPSG13_1P_512x32_c2_bm_bist). A word holds one sample, I in bits [31:16]
and Q in bits [15:0], exactly as it arrives on ``w_ch_data``.

.. list-table::
   :header-rows: 1

   * - channel (tag)
     - instance
     - row, position from west
     - orientation
   * - 0
     - ``u_buffer.g_channel[0].u_ram``
     - north, 1
     - R0, pins facing south
   * - 1
     - ``u_buffer.g_channel[1].u_ram``
     - north, 2
     - R0, pins facing south
   * - 2
     - ``u_buffer.g_channel[2].u_ram``
     - north, 3 (east of the notch)
     - R0, pins facing south
   * - 3
     - ``u_buffer.g_channel[3].u_ram``
     - north, 4
     - R0, pins facing south
   * - 4 to 7
     - ``u_buffer.g_channel[4..7].u_ram``
     - south, 1 to 4
     - MX, pins facing north

Addressing
----------

Sample n of a channel, where n is the 9-bit frame number of the frame counter,
is stored at address n mod 512. The frame counter advances once every eight
cycles, so every macro is written once a frame and holds the channel's last
512 samples (34.8 us). With an integer delay D the four Farrow taps of frame n
are at addresses n - D - 2 to n - D + 1 (mod 512). D runs from 2 to 510: at
D = 2 the newest tap is the sample of the previous frame, and at D = 510 the
oldest tap shares its word with the current sample and is read before that
sample is written.

Slot schedule
-------------

Channel c's sample of frame n is sampled at edge T(n) + c. Macro c then runs
its own eight-edge frame, offset by its tag:

.. list-table::
   :header-rows: 1

   * - edge
     - access of macro c
   * - T(n) + c - 3 to T(n) + c
     - read the four taps, oldest first, or only the newest at T(n) + c
       while the channel's D holds
   * - T(n) + c + 1
     - idle
   * - T(n) + c + 2
     - write sample n through the row's transport register
   * - T(n) + c + 3, T(n) + c + 4
     - idle

Reads and writes follow the frame counter, never the arriving sample, so two
accesses can never meet on one macro. A slot that is not written leaves its
word unchanged, and the channel's output stays invalid until D + 3 samples
have been written in a row.

While D holds, a channel reads only its newest tap and keeps the three older
ones of the frame before in its capture registers. It reads all four in a
frame where its D changes, and while its written-sample count is below 2
(the specification's buffer slot schedule gives the rule).

Macro reads
-----------

A read costs 36.0 pJ and a write 42.3 pJ in the macro's Liberty model at the
typical corner. ``make check-buffer-reads`` counts the reads of all eight
macros over each sign-off bench run, for the RTL and for the four-read buffer
of release 1.0 on the same inputs. In the throughput window of
``test=workload`` (4,800 cycles, D from the delay loop, one pulse every 1,200
cycles) the counts were:

.. list-table:: Macro reads of the eight buffers, ``make check-buffer-reads`` on the RTL of commit 7892ccc
   :header-rows: 1

   * - schedule
     - reads per frame
     - writes per frame
     - read and write energy per frame
   * - four reads a frame (release 1.0)
     - 32.00
     - 8.00
     - 1,491 pJ
   * - newest tap only while D holds
     - 8.12
     - 8.00
     - 631 pJ

The 0.12 extra reads per frame come from the three frames inside the window
where D changed, with three more reads on each of the eight macros. The
capture registers take one clock per read, so their clock falls by the same
factor. Over whole runs the reads per frame range from 8.02 (``test=code``) to
9.65 (``test=stream_errors``), except in ``test=registers``, whose stream is
mostly not written, so that most frames read all four taps (29.91). In run
17 (release 1.1) each buffer macro read 1,270 to 1,274 times over the whole
workload run against 4,992 in release 1.0, and the eight macros drew
9.95 mW by counted accesses (``make check-power``) where release 1.0's drew
21.9 mW; sign-off's own power check, which weighs the enables as
independent, read 2.98 mW against 13.34 mW (see the power page).

Latency
-------

The specification's channel latency is 18 + 8 D cycles from the west input
register to the east output register, for every D. The testbench measures it
at mu = 0 and phase 0, where an output equals one input sample of its channel
within 3 LSB, and counts the edges between that sample and the output. Every
run also compares each east output with the reference model's output for the
slot sampled 18 edges earlier, so any other latency fails the run.

.. list-table:: Channel latency measured by the testbench in run 17's sign-off bench
   :header-rows: 1

   * - D
     - run
     - outputs matched
     - latency less 8 D
     - latency (cycles)
   * - 2
     - ``test=delay_limits``
     - 300
     - 18
     - 34
   * - 2 (0 written, clamped)
     - ``test=delay_limits``
     - 200
     - 18
     - 34
   * - 40
     - ``test=workload``
     - 800
     - 18
     - 338
   * - 510
     - ``test=delay_limits``
     - 400
     - 18
     - 4,098

The latency was measured at these three values of D only. Run 17's
sign-off bench (release 1.1, commit ac38d08) ran release 1.1's RTL with the
locked testbench, and the sign-off benches of runs 11, 13 and 14 (RTL of
f5d1c49) measured the same four latencies.
