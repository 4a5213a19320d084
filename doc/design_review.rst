Design review
=============

Before design work began, we checked the plan against the requirements by
working concrete cases through it, and a second reading added the cases S1
to S6. Each row gives the failing case, its severity, the fix (or the reason
for none) and the bench run or flow run that checks it, with its result.
Bench runs are named by their plusargs (``test=NAME``).

The results are those of run 17, ``make signoff RECORD=1 THREADS=8`` in a
clean clone of commit ac38d08 (release 1.1), with release 1.1's RTL and the
locked reference model and testbench. "Passes" means that the run passed in
the bench of run 17's sign-off. All nine bench runs passed there, and each
also passed as a gate-level simulation of the synthesized and the final
netlist, from three random starts and from all ones. Flow figures are from
run 17 as well.

Rows B1 to B5 came with the delay buffer's kept taps (commit 7892ccc, after
release 1.0). Their results were first taken on that commit, with the
sign-off bench (``signoff run signoff/aligner.toml --only lock,design,bench``)
and ``make check-buffer-reads``, and both passed again in run 17, whose
check gave the same counts as the table below. The check counts, for each bench run, the
frames of each case whose output leaves the buffer valid, since only those
reach the bench's comparison with the reference model (table below). Kept
taps change nothing outside the capture registers, and those only in the
cycles between a frame's first tap read and its newest tap's capture, when
the row gather does not read them. The check compares the gather registers
and the applied D with those of release 1.0's four-read buffer in every cycle,
so R1 and the valid rule hold as before.

The clock gates added to the input stage, NCO, correlator and register file
after release 1.0 brought the cases G1 to G7. Their results are those of the
sign-off function checks (lock, design, bench, coverage and mutants) and of
``make rtl-checks`` on the RTL of commit 93a4096, and of the same nine bench
runs compared signal by signal with the RTL of release 1.0. Run 17's
sign-off passed the same function checks, the gate-level simulations and
the ``rtl`` equivalence of the final netlist with the RTL on release 1.1's
RTL.

Rows F1 to F4 are faults found in release 1.1's RTL by running cases
through it at the ports and by reading it. Each row's test failed on that
RTL, and the results are those of the sign-off function checks on the
repaired RTL (commit 9e761b0), with the three bench runs added for F1 to F3
and the own check added for F4. Run 24 (commit c898ece, release 1.3)
passed them again inside its sign-off: the twelve bench runs on the RTL and
as gate-level simulations of both netlists, coverage, mutants, and
``make check-code-memory-reset`` with its bad case among the own checks.
The spare cell rows SP1 to SP6 passed in the same way in runs 22 and 24.

Row F5 is a fault found by reading release 1.3's RTL, and F6 an error in
the specification's text. F5's test failed on release 1.3's RTL and
passes on the repair (commit 739f5e5, with the bench of commit e454f5a),
in ``make function-check``. F6 changed only the specification, so it has no
test of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - checked by
   * - R1
     - D goes from 100 to 101 and mu from 0.95 to 0.05 at one frame boundary.
       Channel 0 read its taps with the old D but uses the new mu, and
       channel 2 reads two taps with each D.
     - high
     - One update frame. D switches per channel at the channel's own first
       tap read of that frame, and mu and the NCO settings travel with the
       samples.
     - ``test=updates``, every channel of the frames around each switch:
       passes
   * - R2
     - A layout with three transport stages measures 15 + 8 D and passes a
       bound of at most 18, although the hand-off needs the specified value.
     - high
     - The path is exactly 18 cycles and the latency is 18 + 8 D for every D.
     - every run asserts it. ``test=delay_limits`` (D = 2 and 510) and
       ``test=workload`` (D = 40) measure 18 + 8 D: passes
   * - R3
     - ``n_reg_rdata`` driven from a core flop misses the 20 ns budget on
       ``clk_reg`` by about 11.5 ns.
     - high
     - Read data is loaded into a ``clk_reg`` register on the edge that
       raises ``n_reg_ack``.
     - ``test=registers`` passes. Run 17's sign-off timed every
       ``n_reg_*`` port: setup +12.690 ns in and +14.792 ns out (slow
       corner), hold +0.140 ns in and +0.223 ns out (fast corner)
   * - R4
     - A core reset just after done rises still lets ``n_reg_ack`` rise, and a
       register reset clears the held address under a waiting code write.
     - high
     - The held register-port flops have no reset. A request held across the
       end of a core reset is performed once. See also S5.
     - ``test=resets``: passes
   * - R5
     - A window without reference gives lag 0 as the peak and an arbitrary
       phase, and kicks the loop, which can drive D below 2.
     - medium
     - End-lag and low peaks are flagged and leave the loop's corrections
       out. D is clamped to 2 to 510 and the rate holds at a clamp.
     - ``test=estimates``, ``test=delay_limits``: pass
   * - R6
     - With the error taken from the window centre, a steady 1.5-lag offset
       raises the rate every pulse.
     - medium
     - The loop is a tracking filter on the absolute measured offset. The
       applied delay is the nominal delay minus the tracked offset.
     - ``test=tracking``, constant and drifting offsets: passes
   * - R7
     - The south row, with the code memory in it, needs 1,943 um against a
       1,966 um core.
     - medium
     - The code memory moved into the band and the notch shrank to about
       120 um, so each row needs about 1,807 um.
     - run 17: rows of 1,806.56 um in a core of 2,209.92 um (the frozen
       floorplan). Sign-off ``placement`` passes, and ``make check-floorplan``
       passes on the final database inside the run
   * - R8
     - Writes that follow the arriving sample land on another channel's read
       slot after a valid gap.
     - medium
     - Reads and writes follow the frame counter. Mismatched samples are
       dropped and counted, and eight in a row unlock the counter.
     - ``test=stream_errors``: passes
   * - R9
     - Unwritten buffer words reach the east port after a reset, so the
       netlist differs from the RTL in gate simulation.
     - medium
     - A channel's output is invalid until D + 3 of its samples are written.
     - ``test=resets`` passes. Run 17's sign-off ``gatesim`` passes every
       run on both netlists from three random starts and all ones
   * - R10
     - ``cells = 66000`` with the check's ratio of 1.5 admits 99,000 cells.
     - medium
     - No change. The figure bounds a runaway netlist. The size is set by
       the lag count from the first synthesis.
     - run 17, sign-off ``size``: 54,809 logic cells at 12 lags
   * - R11
     - A code load during an open window corrupts that pulse.
     - low
     - Code accesses wait until the window closes.
     - ``test=code``: passes
   * - R12
     - Delay range and hold repair were understated.
     - low
     - D is 2 to 510. About 1,000 hold cells are budgeted.
     - ``test=delay_limits`` passes. Run 17 met hold at every corner
       (+0.075 ns at the fast corner) with 1,476 hold buffers and 124 memory
       delay cells in the final netlist, about one and a half times the
       budget
   * - S1
     - Channel 2's sample 1000 is missing, so word 488 keeps sample 488.
       Outputs 1099 to 1102 use it as x[1000] with ``e_ch_valid`` high.
     - high
     - A slot that is not written restarts the channel's written-sample
       count, so every output that uses the stale word is invalid.
     - ``test=stream_errors``: passes
   * - S2
     - With one D for the whole read-address generator, channels 5, 6 and 7 of
       the frame before the update frame read one to three taps with the new
       D.
     - high
     - D is kept per channel and switches at that channel's own first tap
       read of the update frame.
     - ``test=updates``, channels 5 to 7 of the previous frame: passes
   * - S3
     - A flagged pulse leaves the prediction at the old phase, so the next
       pulse is rotated by a whole interval's phase step too little.
     - medium
     - Every flagged or skipped pulse advances delay and phase by their rates
       with no correction, and only the rates hold.
     - ``test=tracking``, ``test=estimates``: pass
   * - S4
     - A register reset during a waiting code write, followed by a gain
       write, runs the code write with the gain write's address and data.
     - high
     - A waiting access is cancelled when the synchronized request falls, and
       the core accepts a new rising edge only from idle.
     - ``test=resets``: passes
   * - S5
     - A core reset clears ``n_reg_ack`` asynchronously inside the master's
       setup window.
     - medium
     - No reset crosses domains. The core clears its done level and
       ``n_reg_ack`` falls through the done synchronizer on a ``clk_reg``
       edge. An access completed before the reset may still be acknowledged.
     - assertion in every run that ``n_reg_ack`` and ``n_reg_rdata`` change
       only after a ``clk_reg`` edge: passes
   * - S6
     - The plan does not say whether chips and the window advance while
       ``w_ref_valid`` is low, and a stopped reference would never close the
       window.
     - medium
     - The window and the chip index advance every core cycle. A sample with
       ``w_ref_valid`` low adds zero.
     - ``test=estimates``, a reference gap inside a window: passes
   * - G1
     - An update reaches the pending set in a cycle where its gate stays
       shut, and the update frame applies the previous D, mu, phase and
       frequency.
     - high
     - The pending set's gate runs on ``update_valid``, its own load
       condition, and the staged set's on ``update_take`` or a frame wrap
       with a staged update.
     - ``test=updates``, every channel of the frames around each switch, and
       ``test=workload``, seven loop updates: pass
   * - G2
     - The NCO's frame phase misses a frame wrap, and every later frame is
       rotated by one frequency step too little.
     - high
     - The phase gate runs on ``frame_wrap``, the phase's own load condition.
     - ``test=tracking`` and ``test=updates``, phase of every valid output:
       pass
   * - G3
     - A lock jumps the frame counter to slot 2 or 3, and the NCO starts from
       a candidate start state of an older phase.
     - medium
     - Both candidate steps load every cycle while the frame counter is
       unlocked. The outputs after a lock are invalid in any case, since every
       written-sample count restarts.
     - ``test=stream_errors``: passes, and the engines, cosine and sine are
       the same as in release 1.0 in every cycle of every run
   * - G4
     - The reference chain stops when the window closes, and the last group
       of lags adds stale samples.
     - high
     - The chain runs while the window schedule is active, which lasts until
       the last group's last add, ``GROUPS + 1`` cycles after the window
       close.
     - ``test=estimates`` and ``test=workload``, each estimate word: pass.
       The accumulators are the same as in release 1.0 in every cycle of
       every run
   * - G5
     - The accumulator read-out keeps the lag of the previous pulse because
       ``read_lag`` changed at the accepted pulse start, before busy rose.
     - high
     - The read-out runs while busy, which rises at the edge after the pulse
       start and lasts until after the estimate word, one cycle past the last
       change of ``read_lag``.
     - ``test=estimates``, ``test=tracking`` and ``test=workload``, each
       estimate word: pass
   * - G6
     - A code memory access from the register port, or a read return, falls
       in a cycle where the code port's gate is shut, so a code word is lost
       or read back stale.
     - medium
     - One gate for the pins and the capture register runs on the OR of
       their load conditions.
     - ``test=code`` and ``test=registers``: pass
   * - G7
     - A gated flop is not reset when a simulation starts with the reset
       low, and its unknown value reaches a port.
     - low
     - These gates open while the core reset is asserted, as the older ones
       do.
     - ``make check-reset-x`` and ``test=resets``: pass
   * - B1
     - D changes in the frame after a frame with kept taps. Channel 2 kept
       its taps at D = 100 in frame n - 1, and D is 101 in frame n. Keeping
       three taps again gives x[n - 102] to x[n - 100] where x[n - 103] to
       x[n - 101] are due.
     - high
     - A channel keeps taps only when the D that it takes at its first tap
       read equals its D of the frame before. In a frame where its D
       changes, a channel reads all four taps, whatever it did in the frame
       before.
     - ``test=updates`` (112 such frames with a valid output), and 8 to 63
       in six more runs: pass. A copy that keeps taps whatever D does fails
       seven of the nine runs
   * - B2
     - A changed D makes kept taps stale while the channels switch one
       after another. Channel 0 holds the new D from T(U) - 3, channel 7
       only from T(U) + 4. A rule that looked for a change of channel 0's D
       alone would let channels 1 to 7 keep taps of the old D in frame U.
     - high
     - Each channel compares the D that it takes at its own first tap read
       with its own D register, which holds its D of the frame before.
       Channels 5 to 7 of frame U - 1 take the old D (S2) and keep their
       taps.
     - ``test=updates``, every channel of the frames around each switch
       (the frames of B1 on all eight channels): passes. The sign-off
       mutant that inverts channel 2's compare is caught by
       ``test=stream_errors``
   * - B3
     - D = 510 and the wrap of the 9-bit frame number. The oldest tap of
       frame n, x[n - 512], shares its word with x[n], which the frame
       writes at T(n) + c + 2, and the kept copy was read in frame n - 1.
       Frame 0 keeps taps read under frame number 511, and frames 509 to
       511 read words across address 511 to 0.
     - high
     - No change needed. x[n] is written after the frame's reads and after
       the kept copy was read. The only other write between the two reads
       stores x[n - 1], which is no tap of frame n at D = 510. Addresses are
       taken mod 512 as in the four-read schedule.
     - ``test=delay_limits`` keeps taps at D = 510 in 1,951 frames with a
       valid output: passes. The locked bench does not exercise the wrap
       at D = 510: its 8 such frames across the frame number wrap and 24
       across address 511 to 0 all have invalid outputs, because the
       written-sample count is still below 513 there. ``make
       check-buffer-reads`` compares the taps of those frames with the
       four-read buffer's: passes. Kept taps across the frame number wrap
       with a valid output occur at other D in seven runs
   * - B4
     - D = 2. The one write between two frames' reads, x[n - 1] at
       T(n - 1) + c + 2, lands on the newest tap of frame n. A kept newest
       tap would carry that word's sample from 512 frames earlier.
     - high
     - The newest tap is always read, at T(n) + c, six edges after the
       write. The kept taps x[n - 4] to x[n - 2] were read in frame n - 1,
       after their own writes.
     - ``test=delay_limits`` (1,648 frames with kept taps at D = 2 and a
       valid output, latency measured at D = 2), ``test=estimates``
       (1,452), ``test=updates`` (432, the taps at D = 2 and
       mu = 62259): pass
   * - B5
     - The frame counter locks between two frames' reads. The slot jump can
       cut a frame's reads short, start reads without a first read, repeat a
       slot so that its word is written again, or hold the frame number at
       the wrap, so the capture registers need not hold the frame before's
       taps.
     - high
     - A channel keeps taps only when its written-sample count is at least
       2 at its first tap read. Every lock and core reset restarts the count,
       so the frame before's reads then follow the last lock in an unbroken
       schedule. The flag of kept taps clears at the newest tap read, so
       reads that a slot jump starts without a first read go ahead.
     - Not visible to the locked bench: outputs stay invalid for D + 3
       frames after a lock, and a copy without the count condition passes
       all nine runs. ``make check-buffer-reads`` compares outputs and taps
       with the four-read buffer's in every cycle, over 6 locks in
       ``test=resets``, 3 in ``test=stream_errors`` and one in every other
       run, and fails on that copy (``check-buffer-reads-bad``): passes
   * - SP1
     - A spare flop is left on a scan chain. The chain is then one flop
       longer than ``scan_chains.txt`` says, and the tester's patterns shift
       by one bit from that flop on.
     - high
     - The stitching skips every ``spare_*`` flop. The scan input and enable
       of a spare flop are tied low inside its own cluster.
     - ``make check-floorplan`` (spare flops on no chain, with the bad case
       ``spare_flop_on_chain``) and ``make check-scan`` (a chain file that
       lists a spare flop fails, bad case ``spare_on_chain``): passed on the final database in runs 19 and 20, with ``check-scan-bad`` failing inside the run and ``spare_flop_on_chain`` in ``make ci``
   * - SP2
     - A spare flop is left off the clock. A fix that needs a register
       then has to hang it on a leaf that already drives eight loads.
     - medium
     - Every spare flop is a sink of the ``clk_core`` tree, or of the
       ``clk_reg`` tree over the register file, from the floorplan on.
     - ``make check-floorplan`` (spare flops clocked, bad case
       ``spare_unclocked_flop``) on the final database: passed on the final database in runs 19 and 20; ``make check-floorplan-bad`` fails on the unclocked spare in ``make ci``
   * - SP3
     - A spare input is left floating. The gate can then draw crossover
       current and shows X in a gate-level simulation.
     - high
     - Every input but a flop's clock is tied in its own cluster.
     - ``make check-floorplan`` (spare inputs tied, bad case
       ``spare_floating_input``): passed on the final database in runs 19 and 20; the bad case fails in ``make ci``
   * - SP4
     - One tie cell serves two clusters, so a fix that moves an input of one
       cluster off the tie changes the other, or a tie carries more than the
       fanout limit.
     - medium
     - Each cluster has its own tie cells, at most eight inputs on each.
     - ``make check-floorplan`` (each tie serves its own cluster alone,
       bad case ``spare_shared_tie``), sign-off ``electrical`` (fanout):
       passed on the final database in runs 19 and 20, and ``electrical`` passed in both
   * - SP5
     - A later stage moves, resizes or removes a spare, or hangs a spare
       output on a functional net, so the cell is gone or busy when the fix
       comes.
     - medium
     - The clusters are placed and fixed at the floorplan, before the
       power grid and the placer, and their outputs have no net.
     - ``make check-floorplan`` on the final database (36 clusters of 19
       cells as planned, fixed in place, outputs open): passed on the final database in runs 19 and 20
   * - SP6
     - Sign-off reads the spares as faults: registers that no RTL line names,
       outputs that drive nothing, inputs held constant.
     - low
     - None needed. The spares' outputs drive nothing, so no compared
       output or register depends on them.
     - Sign-off ``structure``, ``equiv``, ``crossings`` and ``rtl`` on the
       placed netlist with the spares, and the ``--early`` checks, before
       routing, then the whole run: passed before routing in run 18, and ``structure``, ``equiv``, ``crossings`` and ``rtl`` passed in runs 19 and 20, whose only failures (the record in run 19; slack, routing and drc in run 20) involve no spare
   * - F1
     - The frame counter unlocks and a sample locks it again on the next
       edge. The NCO loaded its cosine and sine at the live counter's slot 1,
       so the lock's slot jump skipped or moved that load, and a sample
       written before the unlock was rotated with the cosine and sine of
       another frame (14 of the 64 pairs of running slot and locking tag).
     - high
     - The NCO's output registers load when slot 7 enters the rotator, by
       the tag that travels with the samples. mu and D are taken two edges
       after a sample and need no change, because a written sample is at
       least nine edges older than the lock.
     - ``test=relock`` (the case of the finding, then all 64 pairs at an
       eighth of a turn a frame and at zero frequency, every east output
       against the model): failed on the RTL of release 1.1 and passes
   * - F2
     - A core reset meets a register write after the core has performed it.
       The core repeats the still-high request after the reset, and its
       done answered the master's next access, a read, with the data of the
       read before the write.
     - high
     - A sequence bit is held with the request and returned beside done, and
       only a done with the access's own bit raises ``n_reg_ack``. The request
       stays low for two ``clk_reg`` cycles between accesses, so the core
       always ends a repeated access.
     - ``test=handshake_reset`` (the case of the finding at four clock
       phases, then 72 resets 40 to 160 ns after a write's request and 1 to
       6 core cycles long, with back-to-back requests and every written word
       read back): failed on the RTL of release 1.1 and passes
   * - F3
     - A pulse start is sampled at the edge that loads the estimate word.
       The start was counted as ignored, but the word's skipped count and the
       loop's advance did not include it, so the next pulse was measured
       against a prediction one pulse interval behind.
     - medium
     - The tracking loop adds a start seen on the pin at the commit edge to
       the word's skipped count and to its 1 + s advances.
     - ``test=estimate_edge`` (a start one edge before and one at the
       estimate edge, with every pulse flagged, checking the skipped field,
       ``IGNORED_PULSES`` and two rate steps of ``LOOP_DELAY``) and the
       same case inside ``test=estimates``: failed on the RTL of release 1.1
       and pass
   * - F4
     - A core reset reaches the code memory's address, write data and write
       flag through other leaves of the reset tree than its enable. Falling
       just before a write edge, it could clear the address while the macro
       still saw a write enabled, and write the word to row 0.
     - medium
     - Only the memory's enable register keeps the reset. The registers
       that it qualifies have none.
     - ``make check-code-memory-reset`` (every register behind a code memory
       pin but the clock and the enable has no reset), with its bad case in
       ``make rtl-checks``: failed on the RTL of release 1.1 and passes. A
       zero-delay simulation cannot show the case.
   * - F5
     - A core reset falls after the core has performed a register read and
       before its acknowledge. The core performs the still-high read again
       about six ``clk_core`` cycles after the reset and reloads its read
       data, while the done synchronizer still holds the done from before
       the reset and raises ``n_reg_ack``, so ``n_reg_rdata`` is loaded
       1.6 ns after its source changed.
     - high
     - The core performs no read in the first 16 ``clk_core`` cycles after
       a core reset, longer than the 80 ns for which the done synchronizer
       can hold a done from before it, and a read that waits is dropped when
       the request falls.
     - ``test=handshake_reset`` (the case of the finding, then 180 reads of
       five registers with the core reset 40 to 177 ns after the request,
       each followed back to back by a read of ``ID``, and reads raised up
       to 195 ns after a core reset): failed on the RTL of release 1.3 (23
       of 180 reads and the finding's case) and passes. Without the drop of
       a waiting read, 48 reads fail with timeouts
   * - F6
     - The specification gave the update frame after a lock before T(U) - 4
       as the first frame of the new phase with T(n) - 3 >= P + 16. With
       locking tag 4 at L >= P + 15 the frame at L + 4 meets that rule, but
       the update is taken only after a slot 3 cycle, and the cycle before
       the lock edge holds the old phase's slot, so it takes effect at
       L + 12.
     - low
     - The specification adds T(n) >= L + 5 to the rule and gives the
       example. The RTL is unchanged.
     - none; the text was checked against ``rtl/input_stage.sv``, and no
       bench run was added

.. list-table:: Frames with a valid output for each case, ``make check-buffer-reads`` on the RTL of commit 7892ccc
   :header-rows: 1

   * - case
     - workload
     - resets
     - updates
     - delay_limits
     - estimates
     - tracking
     - stream_errors
     - code
     - registers
   * - taps kept
     - 9,842
     - 7,545
     - 6,715
     - 4,934
     - 6,411
     - 6,703
     - 1,384
     - 16,384
     - 670
   * - taps kept across the frame number wrap
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 0
     - 32
     - 0
   * - taps kept at D = 2
     - 0
     - 0
     - 432
     - 1,648
     - 1,452
     - 0
     - 0
     - 0
     - 0
   * - taps kept at D = 510
     - 0
     - 0
     - 0
     - 1,951
     - 0
     - 0
     - 0
     - 0
     - 0
   * - taps kept at D = 510 across the frame number wrap or address 511 to 0
     - 0
     - 0
     - 0
     - 0 (of 32)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - four reads, D changed after a frame with kept taps
     - 48
     - 16
     - 112
     - 63
     - 48
     - 40
     - 8
     - 0
     - 0
   * - four reads, written-sample count below 2
     - 0 (of 15)
     - 0 (of 92)
     - 0 (of 15)
     - 0 (of 15)
     - 0 (of 15)
     - 0 (of 15)
     - 0 (of 137)
     - 0 (of 15)
     - 0 (of 7,431)
