Direct-path aligner specification
=================================

The aligner sits between the down-converters (west) and the subarray beamformer
(east) of the remote-site receiver. It delays each of eight antenna channels by
the site's integer and fractional time offset against the distant transmitter,
rotates it by the site's phase offset, and passes it east. The offsets come
from the transmitter leakage: during each pulse's direct-path window we
correlate the full-rate reference stream against the stored transmit code at
``LAGS`` adjacent lags, find the peak, and let a second-order tracking loop turn
the peak's delay and phase into new settings for the next pulse.

The block is one flat level named ``aligner`` in IHP SG13G2. The core clock
``clk_core`` runs at 117.6 MHz (8.5 ns) and the register clock ``clk_reg`` at
25 MHz, asynchronous to the core. ``LAGS`` is a parameter of the top (allowed
12 to 24, set to 12). The delay search window is ``LAGS`` times 8.5 ns
(102 ns at 12 lags).

Ports, register map and the outcome of colliding requests are given in
:doc:`interface`. This document defines the behaviour that the reference model
(``model/``) and the RTL must both produce, bit for bit.

Conventions
-----------

Edges are rising edges of ``clk_core``, numbered. A port input *sampled at edge
t* is the value present at the port just before edge t. A register *loads at
edge t* and shows the new value from just after t. Arithmetic is two's
complement. ``>>>`` is an arithmetic (floor) shift right, and ``a[h:l]`` is a bit
field. Samples carry I in bits [31:16] and Q in bits [15:0], both signed 16-bit.

Angles are in turns: a 32-bit phase word covers one full turn (2^32 = 360
degrees), a 24-bit word 2^24, and a 16-bit word 2^16. Delays are in *lags* of
one core cycle (8.5 ns), in Q16.16 signed 32-bit unless stated. One channel
sample spans eight lags (68 ns).

Channel path
------------

Frames and slots
~~~~~~~~~~~~~~~~

The channel stream carries one sample per cycle in tag order 0 to 7, so a frame
of eight consecutive slots belongs to one sampling instant. We number frames n
and write T(n) for the edge at which slot 0 of frame n is sampled. Slot c of
frame n is sampled at edge T(n) + c, and T(n+1) = T(n) + 8. The frame counter
holds the slot number (0 to 7) and a 9-bit frame number that advances when the
slot wraps from 7 to 0.

After a core reset the frame counter is *unlocked*, and its first edge has
slot 0. The first valid sample
locks it: that sample's slot is set equal to its tag, and the frame number
continues from its current value. The locking sample itself is not written. While unlocked the counter keeps running, no
sample is written and every output slot is invalid.

A slot's sample is *written* when ``w_ch_valid`` is high and ``w_ch_tag`` equals
the slot. Otherwise the slot is *not written*, and it is either a *mismatch*
(valid high, wrong tag) or a *missing sample* (valid low). Each kind has a
status counter (``MISMATCH_COUNT``, ``MISSING_COUNT``). A run counter counts
consecutive mismatches: it advances on a mismatch, clears on a written sample,
and keeps its value on a missing sample. When it reaches eight the frame
counter unlocks, the run counter clears, and the next valid sample locks it
again as after a reset. Missing samples never unlock the counter.

Buffer slot schedule
~~~~~~~~~~~~~~~~~~~~

Channel c owns buffer macro c (``u_buffer.g_channel[c].u_ram``, 512 words of one
sample each). Sample n of channel c is stored at address n mod 512, where n is
the frame number. Reads and writes follow the frame counter, never the arriving
sample, so macro c sees at most one access per edge. In a frame that reads all
four taps the schedule is:

.. list-table::
   :header-rows: 1

   * - macro edge
     - access
   * - T(n) + c - 3
     - read x[n - D - 2] (oldest tap)
   * - T(n) + c - 2
     - read x[n - D - 1]
   * - T(n) + c - 1
     - read x[n - D]
   * - T(n) + c
     - read x[n - D + 1] (newest tap)
   * - T(n) + c + 2
     - write x[n], if the slot was written
   * - T(n) + c + 1, + 3, + 4
     - idle

Addresses are taken mod 512. D is the integer delay that channel c uses for
frame n, between 2 and 510. The newest tap x[n - D + 1] was written at least
six edges before it is read, and the oldest tap is read before x[n] overwrites
its word.

While D holds, the taps of frame n are those of frame n - 1 moved on by one
sample. Channel c then reads only the newest tap, at edge T(n) + c, and keeps
the other three in its capture registers, which shift once. Its edges
T(n) + c - 3 to T(n) + c - 1 are idle in such a frame. Channel c reads all four
taps of frame n when its D for frame n differs from its D for frame n - 1, or
when its written-sample count is below 2 at edge T(n) + c - 3. The count is
short there when sample n - 1 or n - 2 of the channel was not written, or when
a core reset or a lock of the frame counter restarted it. A kept tap equals the
word that a read would return, because the only write to macro c between the
two frames' reads stores x[n - 1], and for D of 2 to 510 that word is the
newest tap of frame n or no tap at all.

Written-sample count
~~~~~~~~~~~~~~~~~~~~

Each channel keeps a count of its consecutive written samples. A written slot
advances it (saturating at 1023), and a slot that is not written sets it to 0,
as do a core reset and every lock of the frame counter. The output of channel c
for frame n is *valid* only when the slot of frame n was written and the count,
including that sample, is at least D + 3. All four taps and the slot's own
sample were then written since the last break. An invalid output slot has
``e_ch_valid``, ``e_ch_data`` and ``e_ch_tag`` all zero.

Interpolation
~~~~~~~~~~~~~

The output is y[n] = x(n - D - mu), a cubic (Catmull-Rom) interpolation between
x1 = x[n - D] at mu = 0 and x2 = x[n - D - 1] at mu = 1, with x0 = x[n - D + 1]
and x3 = x[n - D - 2]. mu is an unsigned 16-bit fraction (mu/65536). I and Q are
treated alike and separately. The Farrow coefficients, doubled so that they are
integers, are::

    b3 = -x0 + 3*x1 - 3*x2 + x3          (19-bit signed)
    b2 = 2*x0 - 5*x1 + 4*x2 - x3         (20-bit signed)
    b1 = x2 - x0                         (17-bit signed)
    b0 = 2*x1                            (17-bit signed)

The three Horner steps keep four guard bits (scale 32)::

    h2 = ((b3 * mu) >>> 12) + (b2 << 4)
    h1 = ((h2 * mu) >>> 16) + (b1 << 4)
    h0 = ((h1 * mu) >>> 16) + (b0 << 4)

h0 is 32 times the interpolated value (five fractional bits). A search over
every mu at the extreme tap values gives h2, h1 and h0 below 2^23, 2^22 and
2^21 in magnitude, so they fit in 24, 23 and 22 bits signed. At mu = 0,
h0 = 32 * x1.

Rotation
~~~~~~~~

The NCO gives each frame n a phase word p(n) (32 bits). All eight samples of
frame n are rotated by -p(n) using c = cos and s = sin of p(n) from the NCO
(below), 17-bit signed with 32768 standing for 1.0::

    i_sum = hI * c + hQ * s
    q_sum = hQ * c - hI * s
    e_ch_data[31:16] = saturate16((i_sum + 2^19) >>> 20)
    e_ch_data[15:0]  = saturate16((q_sum + 2^19) >>> 20)

where hI and hQ are the h0 values of I and Q, and saturate16 limits to -32768
and 32767. The phase advances once a frame: p(n + 1) = p(n) + f(n), where f is
the NCO frequency word, until an update sets both.

Cosine and sine come from a 16-iteration rotation CORDIC on the top 24 bits of
p, a = p[31:8]. When a[23:22] is 01 or 10 (the angle lies in the left half
plane), a half turn is subtracted (a = a - 2^23 mod 2^24) and both results are
negated at the end. The CORDIC then starts from x = 79594 (0.60725 * 2^17),
y = 0, z = a taken as signed 24-bit, in 20-bit signed x and y::

    for i in 0..15:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    c = clamp((x + 2) >>> 2, -32768, 32768)
    s = clamp((y + 2) >>> 2, -32768, 32768)

A[i] = round(atan(2^-i) / 2 pi * 2^24): 2097152, 1238021, 654136, 332050, 166669,
83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81. The negation,
where it applies, is taken after the clamp. Cosine and sine for frame n are
computed during frame n - 1 and never sit on the channel path.

Latency
~~~~~~~

A sample that is sampled at the west port at edge t0 is in the west input
register during cycle 0. The output for that slot (channel c, frame n, so
t0 = T(n) + c) is loaded into the east output register at edge t0 + 18 and shows
at ``e_ch_*`` during the cycle after. The path from the west input register to
the east output register is exactly 18 cycles, so the latency from x[n - D] to
y[n] is 18 + 8 D cycles for every setting. One sample enters and one leaves
every cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - sample in the west input register
   * - 1
     - newest tap in the capture register at the macro's pins
   * - 2
     - row gather register, one per macro row
   * - 3
     - channel select into the resampler input register
   * - 4
     - Farrow coefficients b0 to b3
   * - 5 to 10
     - three Horner steps, two cycles each, I and Q in parallel
   * - 11 and 12
     - rotation products and sums
   * - 13
     - rounding and saturation
   * - 14 to 17
     - transport registers toward the east edge
   * - 18
     - east output register

The column is the implementation's plan. Only cycle 0 and cycle 18 are visible
at the ports.

Parameter updates
-----------------

The integer delay D, the fraction mu, the NCO phase and the NCO frequency
change together at one whole frame, the *update frame*. An update has a
*trigger edge* P: the edge at which an accepted pulse start is sampled, or the
edge at which the core performs a register write to ``CONTROL``,
``NOMINAL_DELAY``, ``FREQ_SCALE``, ``MANUAL_DELAY``, ``MANUAL_PHASE`` or
``MANUAL_FREQ``. The settings are computed from the loop state and the
registers as they stand after edge P (see Tracking loop). The update frame is
the first frame n with T(n) - 3 >= P + 16, counted in the frame counter's phase.
Channel c switches to the new D at its own first tap read of the update frame,
edge T(n) + c - 3, so every tap of a frame comes from one D. mu, the new phase
and the new frequency travel with the samples: every sample of the update frame
and later uses the new set, and every earlier sample the old one. The phase
word of the update frame is the new phase, p(U) = phase, and p(U + 1) = phase +
freq.

A newer trigger P' replaces a pending update for frame U when P' <= T(U) - 8,
and then takes effect at its own update frame. A trigger later than that
leaves the pending update to take effect at U and is applied at its own
frame after it. After a core reset the settings are D = 10, mu = 0, phase 0
and frequency 0 until the first update.

A lock of the frame counter while an update is on its way moves the rest of
the update to the counter's new phase. Take T(U) in the phase before the lock,
and call the lock edge L. If the locking sample is sampled before edge
T(U) - 4, the update takes effect as a whole at the first frame n of the new
phase with T(n) - 3 >= P + 16 and T(n) >= L + 5. The update is taken for a
frame at edge T(n) - 4, after a cycle in which the counter holds slot 3, and
the cycle before the lock edge holds the old phase's slot. A frame of the new
phase that begins within four edges after the lock (locking tag 4 to 7) is
therefore never an update frame. For example, with P = 8291 and a locking
sample with tag 4 at L = 8306, the new phase has frames at 8310 and 8318.
The frame at 8310 meets the first condition, but the update takes effect at
8318. If the locking sample is sampled at T(U) - 4 or later, channel
0 has taken the update already, and every later tap read uses the new D. A
channel can then change D one frame early, at frame U - 1 (channels 5 to 7,
whose first tap read of that frame can follow the lock), or one frame late,
at U + 1 (when the lock skips its first tap read of frame U). mu changes at
frame U in both cases. The cosine and sine of the locking sample's frame and
of the frame after it can be wrong, and from the next frame on the phase
follows p(U + k) = phase + k * freq. All of these frames have invalid outputs,
because every written-sample count restarts at the lock. Samples written
before the unlock keep their own frame's D, mu and phase to the east port.

Correlator
----------

Pulse starts
~~~~~~~~~~~~

A pulse start sampled high at edge P is *accepted* when the estimator is idle,
and the block is then *busy* up to and including the edge at which the
estimate word is loaded. A pulse start
while busy is counted (``IGNORED_PULSES``) and otherwise ignored, and the
skipped count of the current pulse (saturating at 15) advances. At an accepted
pulse start the window configuration is taken: ``WINDOW_START`` (W, in cycles,
8 to 16383; smaller values act as 8), ``CODE_LENGTH`` (L, 1 to 4,096 chips), the
loop gains, the loop enables and ``PEAK_THRESHOLD``. Later register writes do
not change the pulse under way. The same pulse start is also an update trigger.

Window
~~~~~~

The window holds N = L + LAGS - 1 window samples. The reference sample sampled
at edge P + W + i is window sample r(i), for i = 0 to N - 1, whether or not
``w_ref_valid`` is high, so the window always ends at edge P + W + N - 1 (the
*window close*). A sample with ``w_ref_valid`` low counts as zero. The chip index
advances every cycle of the window in the same way.

Chips c(j) for j = 0 to L - 1 come from the code memory: word w (address w of
``u_correlator.u_code_ram``) holds chips 16 w to 16 w + 15, chip 16 w + b in
bit b. A chip bit of 0 multiplies by +1 and a 1 by -1, and chips outside 0 to
L - 1 count as zero. Lag k (0 to LAGS - 1) accumulates::

    acc_I[k] = sum over i of r_I(i) * chip(i - k)
    acc_Q[k] = sum over i of r_Q(i) * chip(i - k)

in 29-bit signed accumulators, which never overflow (4,096 * 32,768 < 2^28).
The code memory belongs to the correlator from the accepted pulse start to the
window close, and a register access to it waits for that time to end.

Peak estimator
--------------

After the window closes the estimator forms a magnitude for each lag::

    m[k] = max(|acc_I[k]|, |acc_Q[k]|) + (min(|acc_I[k]|, |acc_Q[k]|) >> 1)

(30-bit unsigned). The peak lag p is the lowest k with the largest m[k]. Two
flags go into the quality field. *End* is set when p is 0 or LAGS - 1, and
*low* when m[p] is below ``PEAK_THRESHOLD`` (unsigned compare). A pulse with
either flag is *flagged*.

Fraction. For an end peak the fraction is 0. Otherwise, with a = m[p - 1],
b = m[p] and c = m[p + 1], we set num = c - a and den = 2 (2 b - a - c), which is
positive because b > a and b >= c. Then::

    q = floor(|num| * 65536 / den)          (0 to 32768)
    frac = q if num >= 0 else -q

The measured delay is ``m_delay = ((W + p) << 16) + frac`` (Q16.16 lags), where W
is the window start in effect.

Phase. A 16-iteration vectoring CORDIC runs on (acc_I[p], acc_Q[p]) in 32-bit
signed x and y and a 24-bit turn angle z::

    if acc_I[p] < 0: x, y, z = -acc_I[p], -acc_Q[p], 2^23
    else:            x, y, z =  acc_I[p],  acc_Q[p], 0
    for i in 0..15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    m_phase = ((z + 128) mod 2^24) >> 8     (16-bit, turns)

with the table A of the NCO and z taken mod 2^24.

Tracking loop
-------------

The loop is a tracking filter with two second-order channels, delay and phase,
updated once for each accepted pulse when its estimate is ready. Its state is
the predicted delay ``tau`` and delay rate ``rho`` (Q16.16 lags and lags per
pulse), and the predicted phase ``phi`` and phase rate ``omega`` (32-bit turns
and turns per pulse). A core reset clears all four. The correlator sees the
uncorrected reference, so nothing the loop applies changes the next
measurement.

The gains are shifts: GA and GB for delay, GP and GW for phase (0 to 31 each).
With s the skipped count of the pulse, the update is::

    if delay loop enabled:
        if not flagged:
            e = m_delay - tau                       (32-bit, wrapping)
            tau = tau + (e >>> GA)
            if not clamped: rho = rho + (e >>> GB)
        repeat 1 + s times: tau = tau + rho
    else:
        tau = 0, rho = 0
    if phase loop enabled:
        if not flagged:
            e = (m_phase << 16) - phi               (32-bit, wrapping, signed)
            phi = phi + (e >>> GP)
            omega = omega + (e >>> GW)
        repeat 1 + s times: phi = phi + omega
    else:
        phi = 0, omega = 0

All sums wrap at 32 bits. The error e uses the state from before the update, and
the advance uses the updated rate. A flagged or skipped pulse therefore moves
the prediction on by its rate, so the next measurement is compared with the
right value. All four state registers change together at the edge where the
estimate word leaves.

Settings
~~~~~~~~

At each update trigger the new settings are formed from the state and the
registers as they stand after the trigger edge::

    A = NOMINAL_DELAY - tau                (lags, Q16.16)
    if delay loop enabled:
        if A >>> 19 < 2:     D, mu, clamped = 2, 0, 1
        elif A >>> 19 > 510: D, mu, clamped = 510, 65535, 1
        else:                D, mu, clamped = A >>> 19, A[18:3], 0
    else:
        D = MANUAL_DELAY[24:16] limited to 2..510, mu = MANUAL_DELAY[15:0], clamped = 0
    if phase loop enabled:
        phase = phi
        freq  = (omega * FREQ_SCALE) >>> 16    (signed times unsigned 16-bit, low 32 bits kept)
    else:
        phase = MANUAL_PHASE, freq = MANUAL_FREQ

The *clamped* flag is kept until the next trigger, and while it is set the
delay rate holds. FREQ_SCALE is 65536 over the number of frames in a pulse
interval, which the software knows.

Estimate word
-------------

The estimate word leaves on ``e_est_data`` with ``e_est_valid`` high for exactly
one cycle, at most 256 cycles after the window close (edge count from the
window close to the edge at which the word is loaded). While ``e_est_valid`` is
low, ``e_est_data`` is zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [79:48]
     - m_delay, the measured delay (Q16.16 lags)
   * - [47:32]
     - omega[31:16] after the update, the Doppler in turns per pulse
   * - [31:16]
     - m_phase, the measured phase (turns)
   * - [15]
     - end flag
   * - [14]
     - low flag
   * - [13:10]
     - skipped pulse starts during this pulse (saturating)
   * - [9:0]
     - m[p][29:20], the top of the peak magnitude

Resets and crossings
--------------------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer. ``test_mode`` bypasses both
synchronizers. A reset of one domain leaves the other running.

*Core reset.* The frame counter unlocks, every count, counter and loop state
clears, the settings return to their reset values, and the east outputs are
zero. The west streams and pulse starts are ignored while the core is in
reset. A register access that completed before the core reset may still be
acknowledged after it began. A request still held high when the core leaves
reset is performed once after the reset ends (a repeated write leaves the same
state).

*Register reset.* ``n_reg_ack`` and ``n_reg_rdata`` go low and requests are
ignored. The core sees the request fall: an access that is still waiting for
the code memory is cancelled, and one that was already performed stands.

The register port crosses into the core as a request level through a two-flop
synchronizer, with address, write flag and data held in ``clk_reg`` flops that
have no reset, so that a register reset cannot change them under a pending
access. The core acts on the synchronized rising edge, returns a done level
through a two-flop synchronizer, and ``reg_port`` loads the read data into a
``clk_reg`` register on the edge that raises ``n_reg_ack``. The core clears done
(and returns to idle) only after it sees the request fall, and only then
accepts another rising edge.

A core reset returns the core to idle, and a request that is still high is
then performed again. To keep such a repeated access from answering the next
one, ``reg_port`` inverts a sequence bit for every access and holds it beside
the address. The core copies it with the access and returns it beside done
through a third two-flop synchronizer, and ``n_reg_ack`` rises only for a done
whose bit matches the current access. The core's copy has no reset and changes
only while done is low, never at an edge where done changes, so the two
synchronized bits always form a pair that the core has held. Between accesses
the request stays low for at least two ``clk_reg`` cycles (80 ns). The core
needs at most eight ``clk_core`` cycles (68 ns) to finish a repeated code read
and see the request low: three for the request synchronizer, four for the
read and one in the done state.

A repeated read must also leave the read data alone while the done of the
read before the reset can still raise ``n_reg_ack``. The done synchronizer
can show that done for up to two ``clk_reg`` cycles (80 ns) after the reset
begins. The core therefore performs no read, of a register or of the code
memory, in the first 16 ``clk_core`` cycles (136 ns) after its reset
synchronizer releases, and a read that is waiting for that time is dropped
when the request falls. An acknowledge from the done before the reset then
carries the word that the first read returned, and a later one carries the
repeated read's data, whose done has crossed the synchronizer after it was
loaded. The wait covers a ``clk_reg`` period of up to 70 ns, against the
specified 40 ns. Writes are not held back.

The core reset reaches about 7,600 reset pins, and the flow distributes it
as a planned tree rather than leaving it to the resizer. After global
placement the buffers that the placer put behind the synchronizer's
test-mode mux are taken out, an ``sg13g2_buf_16`` goes in beside the mux,
and a balanced tree is built below it as for the clocks. Every reset pin
lies the same number of buffer levels below the mux (five for the present
7,612 pins), no net carries more than eight loads, and each buffer is sized
for at most 0.3 ns of slew at its loads at the slow corner on the placement
estimate. The tree's nets are kept from the resizer's repairs. The register
reset, with 81 flops, is buffered by the resizer.

Scan and clock gating
---------------------

Every flop is a scan flop, stitched by location after placement into eight
chains: chains 0 to 6 hold the ``clk_core`` flops and chain 7 the ``clk_reg``
flops. No chain ends on a synchronizer's first stage. ``scan_en`` drives every
scan enable and the SCE pin of every clock gate. The correlator's accumulators,
the peak estimator, the tracking loop, the register file and each buffer's
capture registers are gated by their enables. The channel path runs every
cycle, but the settings beside it and the correlator's window logic are gated
as well:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - clock runs in a cycle where
   * - ``u_input.u_pending_gate``
     - pending update (D, mu, phase, frequency)
     - the tracking loop sends new settings
   * - ``u_input.u_stage_gate``
     - staged mu, phase and frequency, frame mu
     - the pending update is taken, or a frame wraps with a staged update
   * - ``u_nco.u_phase_gate``
     - frame phase and frequency
     - a frame wraps
   * - ``u_nco.u_half_gate``
     - first step of both candidate start states
     - the slot is 1, or the frame counter is unlocked
   * - ``u_nco.u_start_gate``
     - candidate start states
     - the slot is 2, or the frame counter is unlocked
   * - ``u_nco.u_output_gate``
     - cosine and sine
     - the sample entering the rotation has slot 7
   * - ``u_correlator.u_window_gate``
     - window start and the window's end positions
     - a pulse start is accepted
   * - ``u_correlator.u_code_gate``
     - code memory pins and capture register
     - a chip word is read, a register access reaches the memory, or a read
       returns
   * - ``u_correlator.u_chain_gate``
     - chip word, chip signs and reference chain
     - the window schedule is active
   * - ``u_correlator.u_read_gate``
     - accumulator read-out
     - the block is busy
   * - ``u_reg_file.u_copy_gate``
     - copy of the held write flag, address and data
     - an access starts from idle

The gates in the table also open while the core reset is asserted. The NCO
reads the candidate start states only at slot 3 and the lags read the chip
signs and the reference chain only inside the window, so the values these
registers hold between their loads are never used.

Size
----

The original estimate for the block was about 33,000 logic cells, 13,800 of
them in the channel path. The first synthesis (run 1, at 16 lags) showed that
the bit-exact channel path, at one sample a cycle, needs ten full multipliers:
the three Horner steps of the cubic Farrow interpolator on I and on Q, and the
four rotation products. The planned size is therefore about 55,000 logic
cells at 12 lags, with nothing added to or cut from the function. Logic cells
are the mapped cells of the synthesized netlist without buffers and tie cells.

.. list-table:: Unit sizes of the first synthesis (run 1, Yosys, each unit synthesized alone)
   :header-rows: 1

   * - unit
     - logic cells
   * - resampler
     - 11,714
   * - rotator
     - 6,544
   * - NCO
     - 3,204
   * - delay buffer (capture, gather, schedule)
     - 4,035
   * - input stage
     - 544
   * - correlator, 16 lags
     - 8,695
   * - correlator, 24 lags
     - 12,529
   * - peak estimator
     - 5,218
   * - tracking loop
     - 8,170
   * - register file and port
     - 1,518

The channel path (input stage to rotator, with the NCO) comes to about 26,000
cells. One lag of the correlator costs about 480 cells, so even the smallest
allowed lag count leaves the block near 55,000 cells. ``LAGS`` is set to 12,
the allowed value nearest the original estimate.

Floorplan
---------

The die is a rectangle of 1.6:1 with the long side running east-west, and the
core sits 25 um inside it on every side. The margin was set aside for a
supply ring, which the grid no longer has, and was kept with the outline.
The outline was derived from the first full synthesis at RTL freeze:
standard cells (every flop counted at the size of its scan flop) plus
macros, over the core area, make 53%. That gave a die of 2259.92 x 1410.80
um and a core of 2209.92 x 1360.80 um, which the flow now takes as fixed
figures. Utilization at the floorplan is measured against them and must stay
within one point of 53%.

The north notch is kept free of cells by a soft placement blockage, since
every north pin reaches the band through it. Filled with cells, it left
global routing with overflow on one netlist.

The eight buffer macros stand in two rows of four, channels 0 to 3 along the
top edge of the core in R0 and channels 4 to 7 along the bottom edge in MX, so
that every macro's pin edge faces the band between the rows. Macros in a row
are 10 um apart. Both rows leave a 120 um notch between their second and third
macro, so channel c of the north row lines up with channel c + 4 of the south
row and the gather logic is the same for both rows. The north notch takes the
82 north pins, including both clocks and both resets, which puts the clock
root near the middle of the band. Each row needs 4 x 416.64 + 2 x 10 + 120 =
1,806.56 um of the core's width.

The 10 um gaps between macros and a 20 um strip in front of every pin edge
are blocked for placement, so the capture registers sit right at the strip
and the router has room to reach the pins. The code memory sits in the band
just west and south of its centre, in MX with its pins facing north toward the
correlator, with a 10 um halo. We keep it upright because its supply pins run
north-south on Metal4 and a turned macro would put them parallel to the Metal5
straps that have to cross them.

West pins (``w_*``) come in at mid-height and feed the input stage, and the
test pins (``scan_*``, ``test_mode``) sit on the west edge below them. East pins
(``e_*``) sit at mid-height on the east edge. Signal pins use Metal2 to Metal4.

Spare cells
~~~~~~~~~~~

The base layers carry 36 clusters of spare cells, so that a functional fix
found after the masks are made needs new metal only. Each cluster is two
abutted row segments, 35.52 um wide, placed and fixed at the floorplan before
any other cell. It holds what a typical late fix needs at one moderate drive:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``sg13g2_sdfrbpq_1``, the block's own scan flop with reset
     - 1
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
   * - ``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_2``, ``sg13g2_buf_2``
     - 1 each
   * - ``sg13g2_inv_2``
     - 2
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1

A cluster is 19 cells and 246.7 um2, so the 36 clusters come to 8,883 um2,
0.95% of the 932,700 um2 of logic cells at the floorplan. Utilization at the
floorplan is 53.45% with the spares and 53.16% without them.

Every cell is named ``spare_NN_ROLE`` (for example ``spare_07_nand_a``, and
``spare_07_low1`` for a tie cell). Each input is tied inside its own cluster,
with at most eight inputs on a tie cell, the kit's fanout limit. No tie cell
serves two clusters, so a fix that takes an input off a tie never changes
another cluster. Outputs are left open.

Twenty clusters lie on a base grid of six columns by four rows over the
band between the memory rows, 368 um apart east-west and 235 um apart
north-south, so no cell of the band is more than about 220 um from a cluster.
The grid's four corner points are left out, because the placement leaves the
band's corners beside the memory rows nearly empty of logic. The other
sixteen sit over the control logic where late fixes usually land, at the
places its flops took in run 17: two over the register file, three each over
the input stage, the tracking loop, the peak estimator and the correlator,
and two over the NCO. The resampler's and rotator's datapath, whose function
is fixed arithmetic, gets only the base grid. A cluster goes to the nearest
place within 150 um where both rows are free of macros, halos and placement
blockages, the north notch included.

The spare flop in each cluster is an ordinary sink of a clock tree from the
start: the two clusters over the register file take ``clk_reg``, every other
cluster ``clk_core``. Its D, scan input and scan enable are tied low and its
reset is held off, so it only loads the clock. We clock the spares now because
every leaf of our trees already drives eight loads, and a flop hung on a leaf
later would break the fanout limit or need a new leaf buffer and upset the
tree's balance. The cost is 36 more sinks among 7,727 flops, about
0.19 mW of clock power on the workload (0.173 mW inside the spare flops in
run 20's sign-off power, and 0.017 mW to charge their clock pins). The
clock skew with them is given in the integration notes (run 19: 0.403 ns
for ``clk_core`` at the slow corner, against release 1.1's 0.494 ns). A spare flop stays off the scan chains while it is
unused. Once it is used, it goes into the chain of its nearest neighbour:
its scan input moves from the tie cell to that neighbour's output, the next
flop's scan input moves to the spare's Q, and its scan enable to the scan
enable net, so the chain and ``scan_chains.txt`` grow by one flop. Its reset
pin goes to the nearest reset tree net with a load to spare, or stays tied
off for a register that needs no reset.

Clocks and constraints
----------------------

``clk_core`` (8.5 ns) and ``clk_reg`` (40 ns) are asynchronous. The constraints
come as one SDC per mode in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - port budgets
   * - ``func``
     - ``clk_core`` 8.5 ns, ``clk_reg`` 40 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - west inputs 3.0 ns, ``n_pulse_start`` 4.3 ns, east outputs 3.4 ns,
       register port 20 ns in and out
   * - ``shift``
     - both 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan ports 10 ns in and out, functional ports as in ``func``

Setup uncertainty is 0.25 ns on ``clk_core`` and 1.0 ns on ``clk_reg``, hold
uncertainty 0.05 ns and 1.0 ns. Every path is derated by 5% early and late.
Port budgets count from the mean clock arrival at the registers, so the SDC is
read again once the clock tree is built.

Every path between the two clocks is a designed crossing (request and done
levels into two-flop synchronizers, held register data and core read data
sampled once the qualifying level has crossed). Such paths, and both raw
resets into their synchronizers, are bounded by ``set_max_delay 8.5
-ignore_clock_latency`` with their hold check removed. There is no clock
group and no full false path.

The clock tree must keep the kit's fanout limit of 8. Clock gates
(``sg13g2_slgcp_1``) sit in the input stage, NCO, correlator, peak estimator,
tracking loop, register file and in front of each buffer's capture registers.

Power grid
----------

Metal1 rails feed the rows. Metal5 straps, 2 um wide every 30.24 um (eight
rows), run east-west across the whole core, including over the macros, where
they reach the memories' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
Each strap is centred between two rails, because the via stacks from the rails
to TopMetal1 land on Metal5 and would short to a strap of the other net lying
over a rail. TopMetal1 straps, 4 um wide every 50 um for each net, run
north-south over the full height of the core and are the block's supply pins.
TopMetal2 stays empty for the chip.

The grid has no ring. The chip runs its TopMetal2 straps over the block and
joins the block's TopMetal1 straps with a via wherever the two cross, so each
strap is fed along its whole length and a ring around the core would carry
almost no current. Rails and straps therefore end at the core boundary, and
the rail ends at the west and east core edges are fed from the outermost strap
of their net. The pdn stage counts the grid's shapes by net, layer and type,
and stops if a kind of shape that the script asks for is missing or one that
it does not ask for is present. In run 20, the first full build on this grid,
sign-off read a worst static drop of 0.048% (0.57 mV) against the limit of
3%, and run 19 read 0.068% on VDD and 0.036% on VSS.

The strap pitch is set by local hot spots rather than by the average current.
At 60 mW and 1.2 V the block draws 50 mA, which spread over the rows drops far
less than a millivolt along a rail. A cluster of port buffers midway between
two TopMetal1 straps 100 um apart sees about 7.7 ohm of Metal1 and drops about
31 mV (2.6%) at 4 mA. At a 50 um pitch the resistance and the drop halve,
which leaves room inside the 3% limit for the drop above Metal1.
