Design review
=============

Before design work began, we checked the plan against the requirements by
working concrete cases through it, and a second reading added the cases S1
to S6. Each row gives the failing case, its severity, the fix (or the reason
for none) and the bench run or flow run that checks it, with its result.
Bench runs are named by their plusargs (``test=NAME``).

The results are those of run 14, ``make signoff RECORD=1 THREADS=8`` in a
clean clone of commit f904e21 (release 1.0.1), whose RTL, reference model
and testbench are those of f5d1c49. "Passes" means that the run passed in
the bench of run 14's sign-off. All nine bench runs passed there, and each
also passed as a gate-level simulation of the synthesized and the final
netlist, from three random starts and from all ones. Flow figures are from
run 14 as well.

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
     - ``test=registers`` passes. Run 14's sign-off timed every
       ``n_reg_*`` port: setup +12.359 ns in and +14.720 ns out (slow
       corner), hold +0.155 ns in and +0.019 ns out (fast corner)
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
     - run 14: rows of 1,806.56 um in a core of 2,209.92 um (the frozen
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
     - ``test=resets`` passes. Run 14's sign-off ``gatesim`` passes every
       run on both netlists from three random starts and all ones
   * - R10
     - ``cells = 66000`` with the check's ratio of 1.5 admits 99,000 cells.
     - medium
     - No change. The figure bounds a runaway netlist. The size is set by
       the lag count from the first synthesis.
     - run 14, sign-off ``size``: 54,534 logic cells at 12 lags
   * - R11
     - A code load during an open window corrupts that pulse.
     - low
     - Code accesses wait until the window closes.
     - ``test=code``: passes
   * - R12
     - Delay range and hold repair were understated.
     - low
     - D is 2 to 510. About 1,000 hold cells are budgeted.
     - ``test=delay_limits`` passes. Run 14 met hold at every corner
       (+0.015 ns at the fast corner) with 1,316 hold buffers and 139 memory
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
