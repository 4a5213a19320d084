Power
=====

Release 1.1 draws 45.23 mW on the bench's workload at the typical corner
(1.20 V, 25 C) in functional mode, against 77.79 mW for release 1.0, 42%
less. Both figures come from the sign-off ``power`` check: release 1.1's
from run 17 (commit ac38d08), release 1.0's from run 13 (commit 333c74d).
The check runs the workload on the final netlist, annotates every pin with
its activity (223,922 pins in run 17, 224,201 in run 13) and reads the power
with extracted parasitics. The project's goal of 66.0 mW
(``signoff/aligner.toml``) is met at sign-off, and also by ``make
check-power``, which counts the memories' accesses (52.81 mW in run 17, see
By group). Most of the power goes into the channel path, which takes one
sample every cycle: the delay buffer with its eight memories, the resampler,
the rotator, the NCO and the clock tree that drives their flops.

Workload
--------

The workload is the bench's ``test=workload`` run, and the check averages
over all of it, 84,983 ns or 9,998 core cycles. After both resets the bench
loads a 127-chip code and the window, delay and loop registers through the
register port (21 accesses in the run, on the 25 MHz register clock) and
starts both west streams. From 86 ns on every channel slot is written:
``w_ch_valid`` stays high and the tags follow the slots in order, so each
channel delivers one sample per eight-cycle frame, and the reference stream
is valid every cycle. The channel path first runs at the manual delay while
the bench measures its latency. Then the bench enables the tracking loop and
sends seven pulse starts 1,200 cycles (10.2 us) apart, and each pulse's code
arrives in the reference stream inside its correlation window, which opens
40 cycles after the pulse start. The first pulse start comes at cycle 2,168
and the run ends 630 cycles after the last, so the run as a whole holds fewer
pulses than a steady train at the same period.

In release 1.0 each buffer memory is enabled in five cycles of every frame,
four reads and one write (4,992 reads and 1,248 writes in the run). In
release 1.1 a channel reads only its newest tap while its D holds, so each
buffer memory reads 1,270 to 1,274 times in the run and writes 1,248 or
1,249 times (``power/6_final/memories.tsv`` of run 17's ``make
check-power``). The code memory is read eight words a pulse and written once
for each word of the code (56 reads and 8 writes in the run).

By group
--------

The breakdowns below are computed from the check's ``power/instances.tsv``
and the final netlist by ``make power-breakdown``
(``scripts/power_breakdown.py``), which fails on a malformed table. Each row
holds the internal and switching power of its cells, and leakage is summed
over all cells in a row of its own. The check's own groups map onto these:
its clock power is the clock tree buffers and clock gates, its sequential
power the flops, its combinational power the hold and repair buffers and
the combinational cells, and its macro power the memories.

.. list-table:: Power by group, sign-off ``power`` check (mW)
   :header-rows: 1

   * - group
     - release 1.0, run 13
     - release 1.1, run 17
     - change
   * - clock tree buffers
     - 18.66 (2,104 cells)
     - 6.41 (1,323 cells)
     - -12.25
   * - clock gates
     - 0.09 (30)
     - 0.09 (41)
     - +0.01
   * - flops
     - 29.73 (7,717)
     - 21.53 (7,727)
     - -8.19
   * - memories, eight delay buffers
     - 13.34
     - 2.98
     - -10.36
   * - memories, code memory
     - 0.05
     - 0.05
     - 0.00
   * - hold and repair buffers
     - 4.52
     - 4.30
     - -0.21
   * - combinational
     - 11.41
     - 9.85
     - -1.56
   * - leakage (all cells)
     - 0.02
     - 0.01
     - 0.00
   * - total
     - 77.79
     - 45.23
     - -32.56 (-41.9%)

The memories' figures are low. The macros' Liberty gives the energy of a
clock edge for each combination of the three enables (36.0 pJ for a read and
42.3 pJ for a write of a delay buffer), and OpenSTA weighs each combination
by the product of the enables' time-high fractions, as if they were
independent. Counting the accesses of the workload instead, release 1.0's
eight delay buffers draw 21.9 mW and not 13.34 mW, and release 1.1's draw
9.95 mW and not 2.98 mW. ``make check-power`` therefore holds the estimate
with counted accesses (see Placement estimate) to the same goal of 66.0 mW
on the final database: it read 52.81 mW in run 17 (9.95 mW for the delay
buffers, 0.05 mW for the code memory), where the same estimate on run 13's
final database read 87.69 mW. With the accesses counted, release 1.1 draws
40% less than release 1.0.

By unit
-------

A cell belongs to the unit whose instance name prefixes its own name (such
as ``u_resampler``). A cell that synthesis or the flow named anew belongs to
the unit named by its output net, and otherwise to the unit that most of its
neighbours belong to, where the cells that drive it count twice as much as
those it drives. Hold and repair buffers thus belong to the unit whose paths
they sit on, and the clock tree buffers form a row of their own.

.. list-table:: Power by unit, sign-off ``power`` check (mW)
   :header-rows: 1

   * - unit
     - release 1.0, run 13
     - of it flops
     - release 1.1, run 17
     - of it flops
     - change
   * - delay buffer (``u_buffer``)
     - 23.95
     - 6.66
     - 10.20
     - 3.70
     - -13.75
   * - clock tree
     - 18.66
     -
     - 6.41
     -
     - -12.25
   * - resampler (``u_resampler``)
     - 16.69
     - 10.37
     - 16.86
     - 10.35
     - +0.17
   * - correlator (``u_correlator``)
     - 7.55
     - 5.20
     - 3.06
     - 2.28
     - -4.48
   * - rotator (``u_rotator``)
     - 5.29
     - 3.51
     - 5.18
     - 3.42
     - -0.12
   * - NCO (``u_nco``)
     - 3.64
     - 2.05
     - 2.83
     - 1.21
     - -0.81
   * - peak estimator (``u_estimator``)
     - 0.89
     - 0.85
     - 0.36
     - 0.33
     - -0.53
   * - input stage (``u_input``)
     - 0.63
     - 0.61
     - 0.09
     - 0.08
     - -0.54
   * - register file and port (``u_reg_file``, ``u_reg_port``)
     - 0.28
     - 0.27
     - 0.07
     - 0.06
     - -0.21
   * - tracking loop (``u_loop``)
     - 0.20
     - 0.18
     - 0.10
     - 0.09
     - -0.10
   * - reset synchronizers and reset tree
     - 0.02
     - 0.02
     - 0.07
     - 0.02
     - +0.05

The totals include the clock gates and leakage. In release 1.1 the reset
row holds the core reset tree's buffers (0.045 mW, named by the flow and
counted at the top). The estimator and the loop were behind clock gates
already in release 1.0 and did not change; why their flops read 0.52 and
0.09 mW less was not traced.

Release 1.1: the changes and their shares
-----------------------------------------

Four changes, on the same workload, outline, pins, clocks and port budgets,
with the function bit-exact and every latency and throughput of the
specification unchanged:

1. The delay buffer reads one tap a frame while a channel's D holds and
   keeps the other three in its capture registers (the specification's
   buffer slot schedule, commit 7892ccc). The eight macros read 8.12 times a
   frame on the workload's throughput window instead of 32, and the capture
   registers take a clock once a frame instead of four times.
2. Eleven new clock gates put 814 more flops of the input stage, NCO,
   correlator and register file behind gates, each on its registers' load
   condition or on the cycles where their value is used (``make
   register-activity`` found them; commits 3c01a92, 2bf09af, 01df874,
   93a4096).
3. The clock tree stage fills each leaf with eight flops and sizes every tree
   buffer by slew and stage delay, from ``sg13g2_buf_2`` up, where release
   1.0 used ``sg13g2_buf_8`` leaves and ``sg13g2_buf_16`` above them
   (commit 403791e, run 15). The ``clk_core`` tree of run 17 had 1,299
   buffers and 41 gates at the tree stage, where run 13's had 2,076
   buffers and 30 gates.
4. The core reset is distributed by a planned tree (run 16). It saves no
   power and is listed because it rebuilt the layout with the others.

Each change's share at sign-off follows from the units and groups it
touched, comparing run 13 with run 17:

.. list-table:: Shares of the saving, sign-off ``power``, run 13 against run 17 (mW)
   :header-rows: 1

   * - change
     - where it shows
     - saving
     - share of 32.56 mW
   * - 1, delay buffer reads
     - ``u_buffer``: memories -10.36, flops -2.96, buffers and logic -0.43
     - 13.75
     - 42%
   * - 2, new clock gates
     - input stage, NCO, correlator, register file and port
     - 6.04
     - 19%
   * - 1 to 3, clock tree
     - clock tree buffers
     - 12.25
     - 38%
   * - none of them, not traced
     - estimator and loop -0.62; resampler, rotator and reset +0.10
     - 0.52
     - 2%

The clock tree's saving comes from two sources that sign-off does not
separate. The placement estimate on the work branch's global-route
databases without and with change 3 (the latter at commit 4e6a65c, both at
4 threads; the table below, in the estimate's own terms)
put 4.3 mW of it on the gated branches that changes 1 and 2 stop and 8.1 mW
on the smaller tree of change 3. Applied to sign-off's 12.25 mW, that puts
about 8.0 mW (25% of the saving) on change 3, and about 24.3 mW (75%) on
changes 1 and 2 together, of which 4.3 mW on gated tree branches that the
estimate does not divide between them.

.. list-table:: Estimate with the memories' accesses counted (mW): release 1.0 after the tree (run 13), the work branch at global route, and release 1.1's final database (run 17)
   :header-rows: 1

   * - group
     - release 1.0, after the tree
     - changes 1 and 2, global route
     - changes 1 to 3, global route
     - release 1.1, final
   * - clock tree buffers
     - 19.10
     - 14.76
     - 6.69
     - 6.69
   * - clock gates
     - 0.09
     - 0.10
     - 0.09
     - 0.09
   * - flops
     - 29.59
     - 21.74
     - 21.60
     - 21.59
   * - memories, counted accesses
     - 22.61
     - 10.00
     - 10.00
     - 10.00
   * - hold and repair buffers
     - 4.43
     - 4.35
     - 4.22
     - 4.33
   * - combinational
     - 11.61
     - 10.11
     - 10.10
     - 10.10
   * - total
     - 87.44
     - 61.07
     - 52.71
     - 52.81

Timing and area
~~~~~~~~~~~~~~~

At sign-off, setup at the slow corner fell from +0.379 ns (run 13) to
+0.313 ns (run 17), 0.066 ns less, and hold at the fast corner rose from
+0.015 ns to +0.075 ns. The worst setup path moved from the ``w_ch_valid``
port path (now +0.479 ns) to a path inside the NCO's iteration engine, from
``u_nco.g_engine[0].iteration[0]_reg`` to ``u_nco.engine_y[39]_reg``, whose
logic none of the changes touched; its share of the loss comes from the new
placement and clock tree, and was not traced further. The ``clk_core`` skew
rose from 0.429 to 0.494 ns with the eight-flop leaves and the new gated
branches. The routed cell area fell from 1,068,596 to 1,038,300 um2 (fewer
and smaller tree buffers), with 53.16% utilization at the floorplan against
53.06% (the new gates and the capture logic).

Pulse period
------------

This section and the next were measured on release 1.0 (run 13) and were
not repeated on release 1.1. Only part of the block works per pulse. The input stage, the delay buffer,
the resampler, the NCO and the rotator handle one sample every cycle whatever
the pulses do, and so does most of the clock tree. Once a pulse the
correlator accumulates over a window of L + LAGS - 1 cycles (138 here), the
estimator runs for about 70 cycles and the tracking loop updates its state,
each behind its own clock gates. The correlator's reference chain and chip
shift registers are clocked every cycle all the same, so the correlator
draws 7.0 mW between pulses.

``make power-pulse`` splits the estimate of run 13's final database (see
below) into each unit's power between pulses and energy per pulse. It takes
the activity of three whole pulse periods of the workload run (from the third
pulse start to the sixth) and of the last 800 cycles of each period, from
runs of the same bench stopped at the window edges. A unit that draws P
between pulses and E per pulse then draws P + E / T at a pulse period T.

.. list-table:: Power between pulses and energy per pulse, estimate on run 13's final database
   :header-rows: 1

   * - unit
     - between pulses (mW)
     - per pulse (nJ)
     - share at 1,200 cycles
     - share at 12,000 cycles
   * - delay buffer
     - 33.33
     - -0.3
     - 36.9%
     - 37.4%
   * - clock tree
     - 18.57
     - 7.1
     - 21.3%
     - 20.9%
   * - resampler
     - 18.27
     - -1.8
     - 20.1%
     - 20.5%
   * - correlator
     - 7.01
     - 6.5
     - 8.5%
     - 8.0%
   * - rotator
     - 6.07
     - -1.3
     - 6.6%
     - 6.8%
   * - NCO
     - 3.84
     - 0.1
     - 4.3%
     - 4.3%
   * - peak estimator
     - 0.67
     - 2.9
     - 1.1%
     - 0.8%
   * - input stage
     - 0.66
     - 0.0
     - 0.7%
     - 0.7%
   * - register file and port
     - 0.28
     - 0.0
     - 0.3%
     - 0.3%
   * - tracking loop
     - 0.17
     - 0.3
     - 0.2%
     - 0.2%
   * - total
     - 88.88
     - 13.6
     - 90.21 mW
     - 89.01 mW

The clock tree's gated branches, the correlator, the estimator and the loop
take 16.8 nJ a pulse, 1.6 mW at the bench's period, and their shares fall as
the period grows. The channel path's shares rise by as much. Its figures per
pulse (-1.8 to +0.1 nJ) come from its data-dependent activity varying between
the windows, and are zero within that variation. A pulse period ten times the
bench's takes the block from 90.2 to 89.0 mW, so the field's pulse period
hardly moves the power, which the channel path sets at one sample a cycle.
The pulse train draws more than the whole run's average (87.7 mW on the same
database). Before the first pulse start the channel path runs at the manual
setting, a whole-sample delay (mu of 0), and its resampler and rotator toggle
less: the estimate gives 81.6 mW for that part of the run.

Placement estimate
------------------

``make power-estimate`` gives the same breakdown before the layout is
finished, on the placed database or on another (``POWER_DB``). It builds the
workload bench on the database's netlist in Verilator, runs it with zero-delay
cells from their Liberty functions, and writes each net's activity as SAIF,
which OpenSTA reads by pin. It then reads the power at the typical corner with
parasitics estimated from the placement, where sign-off extracts them, and
takes the memories' clock energy from their counted accesses. A database
without its clock tree gets an allowance for it of 21.1 fJ per clock sink and
cycle, the figure of run 13's clock tree database. The estimate fails when
under 95% of the pins have activity or an input is missing, and
``make power-estimate-bad`` shows it failing on an empty activity file and on
the activity of the clocks alone.

It annotated every pin on all three of run 13's databases (216,865 on the
placed one and 224,487 on the final one). One estimate takes about 7 minutes at 4 threads, nearly all of
it building and running the bench (6.5 to 11 minutes were seen on the shared
machine), and under a minute when ``POWER_ACTIVITY`` reuses the activity of an
earlier estimate of the same database.

.. list-table:: Estimate on run 13's databases against its sign-off figures (mW)
   :header-rows: 1

   * - group
     - placed
     - clock tree
     - final
     - sign-off
   * - clock tree buffers
     - 19.02 (allowance)
     - 19.10
     - 19.16
     - 18.66
   * - clock gates
     - 0.41
     - 0.09
     - 0.09
     - 0.09
   * - flops
     - 29.80
     - 29.59
     - 29.65
     - 29.73
   * - memories
     - 22.61
     - 22.61
     - 22.61
     - 13.39
   * - hold and repair buffers
     - 3.87
     - 4.43
     - 4.51
     - 4.52
   * - combinational
     - 11.58
     - 11.61
     - 11.66
     - 11.41
   * - leakage
     - 0.01
     - 0.02
     - 0.02
     - 0.02
   * - total
     - 87.31
     - 87.44
     - 87.69
     - 77.79
   * - total without the memories
     - 64.69
     - 64.83
     - 65.08
     - 64.41

Apart from the memories, the estimate reads 0.29 mW (0.4%) above sign-off on
the placed database, 0.42 mW on the clock tree database and 0.67 mW (1.0%) on
the final one. The allowance comes within 0.4 mW of the tree that sign-off
reads, and about 0.3 mW of it is counted twice on the placed database, where
the clock gates still drive their flops directly. The hold buffers are added
after placement (0.65 mW), and the combinational cells read about 0.2 mW high
on every database. The memories differ by 9.2 mW for the reason given under
By group. The estimate was compared with this one sign-off run, not on a
changed design, and like sign-off it leaves glitches out.
