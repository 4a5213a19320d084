Aligner interface
=================

The aligner has three stream interfaces on ``clk_core`` (west channel and
reference streams, east channel and estimate streams), a register port on its
own clock ``clk_reg``, the pulse-start strobe, and the test ports. Behaviour
behind the ports is defined in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 8.5 ns
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 40 ns, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register-port reset, active low, asserted asynchronously
   * - ``w_ch_data``
     - in
     - 32
     - clk_core
     - channel sample, I in [31:16], Q in [15:0]
   * - ``w_ch_tag``
     - in
     - 3
     - clk_core
     - channel number of the sample
   * - ``w_ch_valid``
     - in
     - 1
     - clk_core
     - sample present
   * - ``w_ref_data``
     - in
     - 32
     - clk_core
     - reference sample (transmitter leakage), same format
   * - ``w_ref_valid``
     - in
     - 1
     - clk_core
     - reference sample present
   * - ``e_ch_data``
     - out
     - 32
     - clk_core
     - corrected channel sample, zero while ``e_ch_valid`` is low
   * - ``e_ch_tag``
     - out
     - 3
     - clk_core
     - channel number, zero while ``e_ch_valid`` is low
   * - ``e_ch_valid``
     - out
     - 1
     - clk_core
     - corrected sample present
   * - ``e_est_data``
     - out
     - 80
     - clk_core
     - per-pulse estimate word, zero while ``e_est_valid`` is low
   * - ``e_est_valid``
     - out
     - 1
     - clk_core
     - estimate word present, one cycle per accepted pulse
   * - ``n_pulse_start``
     - in
     - 1
     - clk_core
     - pulse-start strobe from the site timing unit, one cycle
   * - ``n_reg_req``
     - in
     - 1
     - clk_reg
     - register request
   * - ``n_reg_write``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``n_reg_addr``
     - in
     - 10
     - clk_reg
     - word address
   * - ``n_reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``n_reg_ack``
     - out
     - 1
     - clk_reg
     - acknowledge
   * - ``n_reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, loaded when ``n_reg_ack`` rises
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 6 on ``clk_core``, 7 on ``clk_reg``)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The west streams have no backpressure. The channel stream carries channels in
tag order 0 to 7, one sample per cycle.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``. The master sets
``n_reg_addr``, ``n_reg_write`` and ``n_reg_wdata`` and raises ``n_reg_req``, and
holds all four until ``n_reg_ack`` is high. It then lowers ``n_reg_req``, and
``n_reg_ack`` falls after that. The next request may start once ``n_reg_ack``
is low. ``n_reg_rdata`` is loaded at the ``clk_reg`` edge that raises
``n_reg_ack``: with the read data for a read and with zero for a write. It then
holds until the next acknowledge. No register has a read side effect.

When the target is free, ``n_reg_ack`` rises at the third or fourth
``clk_reg`` edge after the first edge that samples ``n_reg_req`` high, a code
read always at the fourth. A master that raises ``n_reg_req`` just after an
edge thus sees the acknowledge four or five cycles later. An access to the
code memory waits while the memory belongs to the correlator (from an accepted
pulse start to its window close), up to W + L + 10 core cycles with the
block's 12 lags (window start W, code length L). That is 20,489 cycles, about
174 us, at W = 16,383 and L = 4,096. A read also waits until 16 ``clk_core``
cycles after a core reset has ended, so a read raised just as the reset ends
is acknowledged up to three cycles later than at a free target.

Registers
---------

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes, and unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x414C_4E01
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [0] delay loop enable, [1] phase loop enable
   * - 0x002
     - ``WINDOW_START``
     - RW
     - 8
     - [13:0] window start W in cycles after the pulse start (below 8 acts as 8)
   * - 0x003
     - ``CODE_LENGTH``
     - RW
     - 0
     - [11:0] code length L minus 1 (L = 1 to 4,096 chips)
   * - 0x004
     - ``LOOP_GAINS``
     - RW
     - 0x0602_0602
     - [4:0] GA, [12:8] GB, [20:16] GP, [28:24] GW, each a right shift
   * - 0x005
     - ``PEAK_THRESHOLD``
     - RW
     - 0
     - [31:0] smallest peak magnitude that is not flagged low
   * - 0x006
     - ``NOMINAL_DELAY``
     - RW
     - 0x0050_0000
     - [31:0] nominal delay in lags, Q16.16 (reset value 80 lags, D = 10)
   * - 0x007
     - ``FREQ_SCALE``
     - RW
     - 0
     - [15:0] 65536 over the frames in a pulse interval
   * - 0x008
     - ``MANUAL_DELAY``
     - RW
     - 0x000A_0000
     - [24:16] D, [15:0] mu, used while the delay loop is disabled
   * - 0x009
     - ``MANUAL_PHASE``
     - RW
     - 0
     - [31:0] NCO phase, used while the phase loop is disabled
   * - 0x00A
     - ``MANUAL_FREQ``
     - RW
     - 0
     - [31:0] NCO frequency per frame, used while the phase loop is disabled
   * - 0x010
     - ``STATUS``
     - R
     - 0
     - [0] stream locked, [1] estimator busy, [2] delay clamped, [3] update pending
   * - 0x011
     - ``MISMATCH_COUNT``
     - R, write clears
     - 0
     - [15:0] valid samples with a wrong tag, saturating
   * - 0x012
     - ``MISSING_COUNT``
     - R, write clears
     - 0
     - [15:0] slots without a valid sample while locked, saturating
   * - 0x013
     - ``IGNORED_PULSES``
     - R, write clears
     - 0
     - [15:0] pulse starts ignored while busy, saturating
   * - 0x014
     - ``PULSE_COUNT``
     - R, write clears
     - 0
     - [15:0] accepted pulse starts, wrapping
   * - 0x015
     - ``LOOP_DELAY``
     - R
     - 0
     - tau, Q16.16 lags
   * - 0x016
     - ``LOOP_DELAY_RATE``
     - R
     - 0
     - rho, Q16.16 lags per pulse
   * - 0x017
     - ``LOOP_PHASE``
     - R
     - 0
     - phi, turns
   * - 0x018
     - ``LOOP_PHASE_RATE``
     - R
     - 0
     - omega, turns per pulse
   * - 0x019
     - ``APPLIED_DELAY``
     - R
     - 0x000A_0000
     - [24:16] D and [15:0] mu of the frame whose taps channel 0 is reading
   * - 0x100 to 0x1FF
     - ``CODE``
     - RW
     - none
     - [15:0] chips 16 w to 16 w + 15 of word w = address - 0x100, chip 16 w + b in bit b

The ``STATUS`` bits follow their events at these ``clk_core`` edges, where P is
the update trigger's edge and U the update frame (see :doc:`spec`):

.. list-table::
   :header-rows: 1

   * - bit
     - rises
     - falls
   * - [0] stream locked
     - at the lock edge
     - at the unlock edge
   * - [1] estimator busy
     - one edge after the edge that samples the accepted pulse start
     - one edge after the estimate word is loaded
   * - [2] delay clamped
     - three edges after P
     - three edges after P
   * - [3] update pending
     - four edges after P
     - at T(U) - 4

A write to ``CONTROL``, ``NOMINAL_DELAY``, ``FREQ_SCALE``, ``MANUAL_DELAY``,
``MANUAL_PHASE`` or ``MANUAL_FREQ`` is an update trigger (see :doc:`spec`).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - code access while the correlator owns the code memory
     - the access waits until the window closes, then completes and is acknowledged
   * - register reset while a code access waits
     - the access is cancelled and never performed; the master must repeat it
   * - register reset after the core performed the access
     - the access stands; no acknowledge is given
   * - core reset while an access is in the core
     - the access may be lost, and no other code memory word changes; ``n_reg_ack`` stays low or falls through its synchronizer, never in the middle of a ``clk_reg`` cycle
   * - core reset after the access completed, before the acknowledge
     - the acknowledge may still rise. A read then returns the word from
       before the reset. Otherwise the core performs the read again after
       the reset, and the acknowledge returns the repeated read's data, the
       register's reset value where the reset changed it. A write stands after the reset when
       ``rst_core_n`` rises at least four ``clk_core`` cycles before the
       ``clk_reg`` edge that first samples ``n_reg_req`` low, because the core
       then sees the request still high and performs the write again. When
       ``rst_core_n`` rises less than two ``clk_core`` cycles before that edge,
       or after it, the register keeps its reset value. In between, either
       outcome can occur
   * - next request raised while the core performs the previous access again
       after a core reset
     - the repeated access does not answer it. The new access is performed and
       then acknowledged with its own read data, up to three ``clk_reg``
       cycles later than a free access
   * - request held high across the end of a core reset
     - performed once after the reset, then acknowledged
   * - request raised before the register reset has ended
     - served once it ends
   * - any access in the first cycle after either reset ends
     - accepted as usual
   * - counter write in the cycle that the counter advances
     - the clear wins
   * - pulse start while busy
     - counted in ``IGNORED_PULSES``, skipped count of the pulse advances
   * - pulse start at the edge the estimate word is loaded
     - ignored (still busy), and counted in that word's skipped count
   * - second update trigger P' before the first update frame U
     - with P' <= T(U) - 8 the newer settings replace the pending ones and take their own frame, otherwise both apply, each at its own frame
   * - update trigger against a frame
     - takes effect at the first frame with T(n) - 3 >= P + 16
   * - register write of the loop's window configuration during a window
     - takes effect at the next accepted pulse start
