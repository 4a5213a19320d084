# Direct-path aligner

The aligner is the time-and-phase alignment block of the remote-site receiver
ASIC of an ionospheric radar, in IHP SG13G2. It takes eight antenna channels
from the down-converters, delays each by the site's integer and fractional
time offset against the transmitter, rotates it by the site's phase offset,
and passes it to the subarray beamformer. Once a pulse it correlates the
transmitter leakage against the stored transmit code at 12 lags, estimates
the peak's delay and phase, and lets a second-order tracking loop steer the
channel path at the next pulse. The core clock is 117.6 MHz (8.5 ns), the
register port runs at 25 MHz, and the block holds nine SRAM macros (eight
512x32 delay buffers and a 256x16 code memory).

![Routed layout, run 14](runs/route.png)

The design is **signed off**. Release 1.0.1 is commit f904e21: `make
signoff RECORD=1 THREADS=8` from a clean checkout, in one invocation (run
14), built the block from RTL to GDS and its hand-off views, and the sign-off
command gave SIGNOFF PASS at the slow, typical and fast corners of both
modes. Every own check passed on the final database inside the same run, and
`signoff run signoff/aligner.toml --release` on that build gave SIGNOFF
PASS. Release 1.0.1 has the layout of release 1.0 and timing models that
carry the block's own port timing. The sections "Release" and "Open items"
below give the details and what stays open.

## Release 1.1 in work

Main holds the work towards release 1.1, whose goal is the block's power on
the bench workload at 66.0 mW or less (release 1.0: 77.79 mW), with the same
outline, pins, clocks, port budgets, function, latencies and throughput. It
has not yet been built to GDS and signed off, so the figures in this README
remain release 1.0.1's. Three power changes and a planned reset tree are in:

| change | commits | checked so far |
|---|---|---|
| the delay buffer reads one tap a frame while D holds and keeps three in its capture registers (8.12 macro reads a frame instead of 32) | 7892ccc | sign-off bench, coverage, mutants; `make check-buffer-reads` compares the buffer with release 1.0's four-read buffer in every cycle of all nine bench runs; design review rows B1 to B5 |
| eleven new clock gates over 814 held or idle flops of the input stage, NCO, correlator and register file | 3c01a92, 2bf09af, 01df874, 93a4096 | sign-off bench, coverage, mutants, gate-level simulation of the synthesized netlist; design review rows G1 to G7 |
| clock tree leaves of eight flops and tree buffers sized by slew and stage delay (1,256 buffers instead of 2,076) | 403791e | tree stage and global route (run 15) |
| the core reset distributed by a planned tree of five buffer levels from a `sg13g2_buf_16` beside the test-mode mux, in place of up to nine levels of repair buffers (slew at the reset pins 0.35 ns instead of 0.64 ns, recovery +4.9 ns) | c5a73e7, cbbef41, 41844a5 | tree stage and global route (run 16) |

On the combined branch the sign-off bench, coverage (100% of lines, 457 of
464 branches) and mutants (29 of 30, 20 of 20 in control) pass. The one
survivor is channel 7's newest-tap read held at 1, which reads the macro in
every cycle without changing a port, and `make check-buffer-reads` fails on
it. Synthesis gives 7,727 flops and 53.16% utilization at the floorplan.
Built to global route at 4 threads (commit 4e6a65c), setup reads -0.316 ns
after repair (release 1.0: -0.366 ns, which routed to +0.379 ns), hold
+0.068 ns, and the power estimate with the memories' accesses counted is
52.71 mW against 87.44 mW for release 1.0 on the same estimate (the power
page). `signoff/aligner.toml` carries the power goal, and `make check-power`,
run by `make signoff`, holds the same estimate on the final database to it,
because sign-off reads the memories' power low. To watch in the full build:
the tree stage reads `clk_core` skew 0.50 ns (0.34 ns in release 1.0), since
the new gated branches and the smaller tree are not balanced as tightly, and
`clk_reg` skew 0.135 ns, and sign-off's `rtl` check has not yet judged the
new netlist.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
"Sign-off" figures come from run 14, `make signoff RECORD=1 THREADS=8` in a
clean checkout at commit f904e21 (RTL f5d1c49), at every corner of both
modes. Run 14 gave the same layout and figures as run 13 (release 1.0).

| target | specification | measured | source |
|---|---|---|---|
| setup at slow corner (1.08 V, 125 C, 5% OCV, 0.25 ns) | 8.5 ns, WNS >= 0 | +0.379 ns (func), +3.207 ns (shift) | run 14, sign-off |
| setup at typical and fast corners | WNS >= 0 | +2.342 ns and +3.423 ns (func) | run 14, sign-off |
| hold at every corner (0.05 ns core, 1.0 ns register clock) | >= 0 | +0.223 (slow), +0.113 (typ), +0.015 ns (fast), both modes | run 14, sign-off |
| clock tree | built, fanout at most 8 | clk_core insertion 1.285 to 1.622 ns and skew 0.337 ns at the slow corner (tree stage), 0.429 ns (sign-off); sign-off `clocks` and fanout pass | run 14, tree stage and sign-off |
| port register clock spread | 2% of the period or 300 ps | 203 clk_core port registers within -0.129 to +0.075 ns of the clock mean at the slow corner, 77 clk_reg port registers within 0.006 ns; passes | run 14, `make check-port-clocks` |
| channel path latency less 8 D | exactly 18 cycles | 18 | run 14, sign-off `bench` |
| channel throughput | 100 samples per 100 cycles | 100 | run 14, sign-off `bench` |
| estimate latency after window close | at most 256 cycles | 70 | run 14, sign-off `bench` |
| size | planned about 33,000 logic cells; corrected after the first synthesis to about 55,000 at 12 lags (ten full multipliers in the channel path) | 54,534 logic cells at 12 lags (7,717 flops), 113,672 with synthesis buffers | run 1 for the correction; run 14, sign-off `size` |
| outline | 1.6:1, long side east-west | die 2259.92 x 1410.80 um (1.6019) | run 14, sign-off `placement` |
| utilization | 53% at the floorplan | 53.06% at the floorplan; 1,068,596 um2 of cells routed (57.68%) | run 14 |
| signal layers | Metal1 to Metal5 | 3,334,901 um of wire on Metal2 to Metal5, 0 router violations | run 14, sign-off `routing` |
| supply layers | Metal5 and TopMetal1 | straps on Metal5 and TopMetal1, the ring only as two TopMetal1 straps beside the west and east core edges | run 14, `make handoff-figures` |
| power | | 77.79 mW at 8.5 ns on the bench workload | run 14, sign-off `power` |
| static IR drop | at most 3% per rail | 0.082% (VDD), 0.037% (VSS) | run 14, sign-off `ir` |
| DRC | clean | clean (density not checked) | run 14, sign-off `drc` |
| LVS | clean | clean (memories as black boxes) | run 14, sign-off `lvs` |
| scan | full scan, chains by clock domain | 7 chains of 1,090 to 1,091 core flops, 1 chain of 81 register-port flops; flush passes | run 14, `make check-scan` and `make check-floorplan` on its final database |
| coverage | 90% of lines and branches | 100% of lines (1,260 of 1,260), 99.8% of branches (443 of 444) | run 14, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 in control; the survivor is answered by `make check-capture-gate` | run 14, sign-off `mutants` |

The first plan estimated about 33,000 cells. The first synthesis (run 1)
showed that one sample a cycle through the bit-exact Farrow interpolator and
rotator needs ten full multipliers, so the planned size was corrected to about
55,000 logic cells at 12 lags, the allowed lag count nearest the first plan,
with nothing added or cut. The specification's size section gives both.

## RTL freeze

The RTL was frozen at commit f5d1c49 for release 1.0, and releases 1.0 and
1.0.1 have that RTL. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test, and names it in its commit.

Run 9's reports named the NCO and the delay buffer's address logic, so both
were changed at the register level (08ff8bf, d8386e6, 507d80e, 384eb8e,
9afb06b and e2baed8; c818bf6 was reverted by fcba6a6). The bench, coverage
and mutants passed at each step. Run 12 built them to GDS and sign-off's
`rtl` check failed (777 of 7,961 registers' next states differ, after 88
registers of the NCO engines found no partner in the netlist), and they
raised utilization at the floorplan from 53.06% to 53.81% for 0.1 ns at
global route. Run 11 had met setup on the frozen RTL with the flow's own
changes, so the RTL changes were withdrawn. They remain in the history
(merge commit acd8f58) for a later attempt.

Release 1.1, in work on main, changes the RTL of the delay buffer, input
stage, NCO, correlator and register file to recover power (see "Release 1.1
in work" below).

The outline was frozen with the RTL (run 8 and run 9, sign-off's placement
figures), and utilization at the floorplan is measured against it:

| item | value |
|---|---|
| die | 2259.92 x 1410.80 um, 3,188,295 um2 |
| core | 2209.92 x 1360.80 um, 3,007,259 um2 (25 um margin) |
| utilization at the floorplan | 53.06% (929,726 um2 of cells with scan flops, 665,886 um2 of macros; runs 9 and 11) |

## Tools

The sign-off tool is the installed `signoff` command, configured in
`signoff/aligner.toml`. Only its SIGNOFF PASS counts as signed off. The flow
needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

runs the function checks of the sign-off tool (lock, design, bench,
coverage and mutants), the flow from RTL to placement, the floorplan and scan
check with its bad cases, the withdrawn-memory check, `signoff run --early`
on the placed database, and the four-state reset and capture-gate checks and
the buffer read check with their bad cases (`make rtl-checks`). `.ci/run`
calls it.

```
make signoff
```

builds the whole flow to GDS (synthesis, floorplan, power grid, placement
with scan, clock tree, routing, the eco stage and the final views), runs
`signoff run signoff/aligner.toml` on the result, then the own checks on the
final database, each with its bad case. It fails if any of them fails, and
`RECORD=1` writes the run's figures to `runs/signoff.csv`.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | the flow up to that stage |
| `make views` | the hand-off views (see the integration notes) |
| `make views-readback` | the timing models read back under an empty top and compared with the block's port timing and sign-off's, on a build that has been signed off |
| `make handoff-figures` | every figure of the integration notes from a build folder, into `reports/handoff_figures.txt` |
| `make check-floorplan` | the floorplan and scan check on a database (`CHECK_DB`) |
| `make buffer-chains` | series chains of single-fanout buffers on a database (`CHAIN_DB`, by default the global route's) |
| `make register-activity` | for every register of the RTL, the cycles of the bench's workload run in which it takes a new value, with its load enable and clock gate, and the edges that each clock gate lets through (`activity/registers.tsv`, `activity/gates.tsv`) |
| `make clock-tree-report` | each clock's insertion delay, skew, tree buffers, clock gates, clock wire and clock power on a database after the tree (`CLOCK_TREE_DB`, by default the tree stage's); `clock-tree-report-bad` fails on the placed database |
| `make reset-tree-report` | the core reset's buffer levels, buffers, slew, recovery and removal on a database (`RESET_TREE_DB`, by default the global route's) |
| `make power-estimate` | power on the bench's workload from the placed database (`POWER_DB` for another), with the memories' accesses counted; `make power-pulse` splits it into power between pulses and energy per pulse |
| `make power-breakdown` | a sign-off run's power by unit and group (see the power page) |

Build output goes to `build/aligner/`. Each stage reruns only when the content
of its inputs changes. `THREADS` (default 8) pins the thread count, and runs
repeat exactly at a fixed count.

The eco stage extracts the routed database with the kit's OpenRCX rules
(one extraction, with the slow corner's capacitance times 1.12 and the fast
one's times 0.88, as the sign-off tool does), in an OpenROAD session of its
own. Where slack or the design rules are missed it splits clock buffers over
the fanout limit, buffers long memory outputs, repairs setup by sizing and
hold by delay cells, estimates every new net from its placement, and routes
again only the nets whose cells were added, resized or moved. It rejects a
result whose setup or hold is missed and worse than before. If the router
stops on the kept wires, the stage routes the whole block again
(`ECO_ROUTE=full` asks for that at once).

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `aligner` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, nine runs |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that the own checks must reject |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, buffer mapping, power, integration notes, design review |
| `runs/` | run table and records |

## Own checks

The sign-off tool does not trace scan chains, simulate in four-state logic or
hold the layout to the floorplan, so short scripts of the project do. Each
was seen to fail on the bad input named beside it.

| target | checks | bad input (make target) |
|---|---|---|
| `make check-floorplan` | utilization, outline, macro rows and orientation, keep-outs, pin edges, layers, scan chains by clock domain, no VDD to VSS overlap in the power grid | flipped macro, narrowed notch, signal pin on Metal5, broken chain, VSS strap over a VDD via stack (`check-floorplan-bad`) |
| `make check-memory-list-bad` | the withdrawn 1024x64 memory stops synthesis | a module that instantiates it |
| `make check-scan` | a flush through all eight chains of the gate netlist, each chain's length as stitched | two swapped scan inputs (`check-scan-bad`) |
| `make check-reset-x` | no unknown control or data output after both resets, in Icarus | east valid register without reset (`check-reset-x-bad`) |
| `make check-utilization` | 53% at the floorplan, placed value reported | shrunk core, raised target (`check-utilization-bad`) |
| `make check-capture-gate` | each delay-buffer channel's capture gate opens only in the cycle after a macro read, and the taps hold otherwise, in Icarus | every capture gate held open (`check-capture-gate-bad`) |
| `make check-buffer-reads` | over the nine sign-off bench runs in Verilator, the delay buffer's outputs in every cycle and each channel's taps in every frame equal those of release 1.0's four-read buffer (`rtl/delay_buffer.sv` of f5d1c49, kept as `tests/reads/delay_buffer_four_reads.sv`), and the macro reads of each run | taps kept without the written-sample count, channel 7's newest-tap read held at 1 (`check-buffer-reads-bad`) |
| `make check-power` | the power estimate of the final database on the bench workload, with the memories' accesses counted, within the power goal of `signoff/aligner.toml` | the same estimate 20 mW higher (`check-power-bad`) |

`make own-checks` runs the scan flush, reset, capture-gate and utilization
checks. `make signoff` runs on the final database the views' bad cases and
every check above with its bad case, except the floorplan check's bad cases
and the memory list check, which `make ci` runs. The capture-gate check
answers the mutant that release 1.0's sign-off bench let survive (channel 7's
capture gate enable stuck at 1), and the buffer read check the one that
survives on main's RTL (channel 7's newest-tap read held at 1): neither
reaches a port, and the sign-off bench may only watch ports.
`make check-port-clocks` holds the port registers of each clock to within
300 ps of the clock's mean arrival on the clock-tree database, and fails on a
copy with four delay cells in front of one port register's clock
(`check-port-clocks-bad`).

## Release

| item | 1.0 | 1.0.1 |
|---|---|---|
| commit | 333c74d | f904e21 |
| run | run 13, 16:58 to 19:07 on 2026-12-21 | run 14, 22:02 on 2026-12-21 to 00:33 on 2026-12-22 |
| how | `make signoff RECORD=1 THREADS=8` in a fresh clone with an empty build folder, one invocation | the same |
| verdict | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed |
| own checks | all 12 passed | all 12 passed |
| `signoff run signoff/aligner.toml --release` | SIGNOFF PASS (30 passed, record 19 of 19) | SIGNOFF PASS (30 passed, record 19 of 19) |

In both runs frozen, rebuilt, levels, faults and record were not applicable
(no frozen list, no rebuilt view, no hardened block, no fault listed; the
record written, not compared). The own checks are views-bad,
check-floorplan, check-scan, check-utilization, check-port-clocks,
check-reset-x and check-capture-gate, each with its bad case.

Release 1.0.1 changes only how the timing models of the views are written.
`write_timing_model` leaves the block's on-chip variation out and times the
clock pins with an ideal slew, so release 1.0's models read the ports up to
0.33 ns easier than the block itself (run 9's read-back). Each corner now
has a model for max analysis (`aligner_CORNER.lib`) and one for min analysis
(`aligner_CORNER_min.lib`) whose setup, hold and clock-to-output arcs are
moved onto the block's own port timing, and `make views` fails when any port
of a model reads more than 20 ps easier than the block (the views-bad check
shows it failing on the raw model). Its layout is release 1.0's: run 14's
routed database is byte for byte run 13's, and its final DEF, netlist and
scan chains are equal. `make handoff-figures` writes every figure of the
integration notes from a build folder. `runs/signoff.csv` holds run 14's
figures and `runs/route.png` is its routed layout.

Views: GDS, LEF abstract, a max and a min Liberty model for each of three
corners, netlists with and without supply pins, SPEF for three corners, and
SDC for both modes (`make views`).

Run 11, at 77db514 with the same RTL, had passed every check as well (its
first invocation failed only a stale pending row, its second, at 40e1616,
gave SIGNOFF PASS). Commit 40e1616 is part of main's history for that
reason, and its merge commit's message calls it the release commit, which it
did not stay.

## Open items

- The eco stage's repair path was qualified on planted late changes
  (`runs/eco_qualification/`). Release 1.0.1's stage repaired setup and
  hold, but its incremental detailed route routed 377 of the 397 clock trunk
  nets again and left 109 clock nets open with 276 minimum-area violations,
  which it did not see, so sign-off's routing and drc checks failed. Runs
  13 and 14 had nothing to repair, so the released layouts are not
  affected. Main's stage now gives the untouched trunk nets fixed wires
  during the route, leaves antenna diodes out of the clock fanout, splits
  clock nets inside the incremental global route, puts back trunk wires
  that the antenna repair removes, and fails on any open net. On the same
  planted database it repaired setup and hold (+0.018 and +0.080 ns) with
  every trunk net as routed, no open net and no router or antenna violation
  (1,936 s at 6 threads), and with nothing to repair it writes run 14's
  database unchanged. Sign-off's slack, routing and drc checks on its
  repaired result, and the case that the repair cannot win, have not been
  run on it yet, and its setup guard still compares two readings of the
  port budgets (0.04 ns apart).
- The aim of +0.2 ns of setup after the clock tree and 0 ns after repair at
  global route was not reached (+0.050 and -0.366 ns in runs 13 and 14).
  The routed block reads 0.7 ns better than the global-route estimate
  (+0.337 ns extracted), so the design closes with the figures above, but
  the stage's estimate is no guide for the final slack.
- Hold at the fast corner has +0.015 ns of margin.
- The power grid script asks for a ring on Metal5 and TopMetal1, but the
  database holds only its two north-south TopMetal1 sides for each net. The
  straps span the die, so the grid does not need the ring, and the drop is
  0.082%. The layout was kept for release 1.0.1.
- Metal density was not checked by the sign-off run, and the kit's stricter
  antenna deck has not been run. The memories' LEF views carry antenna gate
  areas, so the router's antenna check counts their pins.
- Sign-off's power check weighs the memories' enables as if they were
  independent, which reads their power low: 13.39 mW, where counting the
  accesses of the bench workload gives 21.9 mW.
- One mutant survives the sign-off bench (channel 7's capture clock-gate
  enable stuck at 1). Its extra tap loads never reach a port, so the sign-off
  bench cannot see it. `make check-capture-gate` watches the gates and fails
  on it.
