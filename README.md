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

![Routed layout, run 13](runs/route.png)

The design is **signed off**. Release 1.0 is commit 333c74d: `make signoff
RECORD=1 THREADS=8` from a clean checkout, in one invocation (run 13), built
the block from RTL to GDS and its hand-off views, and the sign-off command
gave SIGNOFF PASS at the slow, typical and fast corners of both modes. Every
own check passed on the final database inside the same run, and `signoff run
signoff/aligner.toml --release` on that build gave SIGNOFF PASS. The
sections "Release" and "Open items" below give the details and what stays
open.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
"Sign-off" figures come from run 13, `make signoff RECORD=1 THREADS=8` in a
clean checkout at commit 333c74d (RTL f5d1c49), at every corner of both
modes.

| target | specification | measured | source |
|---|---|---|---|
| setup at slow corner (1.08 V, 125 C, 5% OCV, 0.25 ns) | 8.5 ns, WNS >= 0 | +0.379 ns (func), +3.207 ns (shift) | run 13, sign-off |
| setup at typical and fast corners | WNS >= 0 | +2.342 ns and +3.423 ns (func) | run 13, sign-off |
| hold at every corner (0.05 ns core, 1.0 ns register clock) | >= 0 | +0.223 (slow), +0.113 (typ), +0.015 ns (fast), both modes | run 13, sign-off |
| clock tree | built, fanout at most 8 | clk_core insertion 1.285 to 1.622 ns and skew 0.337 ns at the slow corner (tree stage), 0.429 ns (sign-off); sign-off `clocks` and fanout pass | run 13, tree stage and sign-off |
| port register clock spread | 2% of the period or 300 ps | 203 clk_core port registers within -0.129 to +0.075 ns of the clock mean at the slow corner, 77 clk_reg port registers within 0.006 ns; passes | run 13, `make check-port-clocks` |
| channel path latency less 8 D | exactly 18 cycles | 18 | run 13, sign-off `bench` |
| channel throughput | 100 samples per 100 cycles | 100 | run 13, sign-off `bench` |
| estimate latency after window close | at most 256 cycles | 70 | run 13, sign-off `bench` |
| size | planned about 33,000 logic cells; corrected after the first synthesis to about 55,000 at 12 lags (ten full multipliers in the channel path) | 54,534 logic cells at 12 lags (7,717 flops), 113,672 with synthesis buffers | run 1 for the correction; run 13, sign-off `size` |
| outline | 1.6:1, long side east-west | die 2259.92 x 1410.80 um (1.6019) | run 13, sign-off `placement` |
| utilization | 53% at the floorplan | 53.06% at the floorplan; 1,068,596 um2 of cells routed (57.68%) | run 13 |
| signal layers | Metal1 to Metal5 | 3,334,901 um of wire on Metal2 to Metal5, 0 router violations | run 13, sign-off `routing` |
| supply layers | Metal5 and TopMetal1 | straps and ring on Metal5 and TopMetal1 | run 13 |
| power | | 77.79 mW at 8.5 ns on the bench workload | run 13, sign-off `power` |
| static IR drop | at most 3% per rail | 0.082% (VDD), 0.037% (VSS) | run 13, sign-off `ir` |
| DRC | clean | clean (density not checked) | run 13, sign-off `drc` |
| LVS | clean | clean (memories as black boxes) | run 13, sign-off `lvs` |
| scan | full scan, chains by clock domain | 7 chains of 1,090 to 1,091 core flops, 1 chain of 81 register-port flops; flush passes | run 13, `make check-scan` and `make check-floorplan` on its final database |
| coverage | 90% of lines and branches | 100% of lines (1,260 of 1,260), 99.8% of branches (443 of 444) | run 13, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 in control; the survivor is answered by `make check-capture-gate` | run 13, sign-off `mutants` |

The first plan estimated about 33,000 cells. The first synthesis (run 1)
showed that one sample a cycle through the bit-exact Farrow interpolator and
rotator needs ten full multipliers, so the planned size was corrected to about
55,000 logic cells at 12 lags, the allowed lag count nearest the first plan,
with nothing added or cut. The specification's size section gives both.

## RTL freeze

The RTL was frozen at commit f5d1c49 for release 1.0, and `rtl/` equals it
again at 333c74d. After the freeze an RTL change needs a reason from a report, a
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

Commit 7892ccc, after release 1.0, changes the delay buffer's read schedule
to recover power: while a channel's D holds, it reads only the newest tap and
keeps the other three in its capture registers (the specification's buffer
slot schedule, and rows B1 to B5 of the design review). On the bench's
workload the eight macros read 8.12 times a frame instead of 32 (the buffer
mapping's macro reads). On that commit the sign-off bench, coverage (100% of
lines, 447 of 448 branches) and mutants (29 of 30, 20 of 20 in control) pass,
and `make synth` gives 54,844 logic cells with 7,727 flops against 54,534 and
7,717 for the frozen RTL. The mutant draw there catches channel 7's capture
gate held open, since kept taps now depend on the gate, and its one survivor
is channel 7's newest-tap read held at 1, which reads the macro in every cycle
but leaves the ports as they are. `make check-buffer-reads` fails on it. The
change has not been built beyond synthesis.

For the next release, the register activity of the workload run (`make
register-activity`) put 814 more flops of the input stage, NCO, correlator
and register file behind eleven new clock gates (3c01a92, 2bf09af, 01df874
and 93a4096), each on the load condition of its registers or on the cycles
where their value is used. Compared in Verilator dumps of all nine bench
runs, every signal of the block takes the same values in every cycle as in
release 1.0, except the chip and reference chain, the NCO's candidate start
states and the logic they feed, in the cycles where nothing reads them.
Synthesis gives 54,671 logic cells against 54,534 and 53.09% utilization at
the floorplan against 53.06%. Both RTLs placed with `THREADS=3` give 62,870
standard cells (54.85%) against 62,712 (54.82%) and setup WNS +0.087 ns
against +0.025 ns at the slow corner, and the floorplan, scan flush and
utilization checks and `make early-check` pass on the gated one. The flow past
placement and the sign-off checks on a final database have not run on this
RTL.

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

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make groute`, `make route`, `make eco`, `make finish`,
`make views` (the hand-off views, see the integration notes),
`make check-floorplan`, `make buffer-chains`, which reports series chains
of single-fanout buffers on a database (`CHAIN_DB`, by default the global
route's), `make register-activity`, which counts for every register of
the RTL the cycles of the bench's workload run in which it takes a new value,
with its load enable and clock gate, and the edges that each clock gate lets
through (`activity/registers.tsv` and `activity/gates.tsv` in the build
folder),
and `make clock-tree-report`, which gives each clock's insertion
delay, skew, tree buffers, clock gates, clock wire and clock power on a
database after the tree (`CLOCK_TREE_DB`, by default the tree stage's).
`make clock-tree-report-bad` runs it on the placed database, where it must
fail.
`make reset-tree-report` gives the core reset's buffer levels, buffers,
slew, recovery and removal on a database (`RESET_TREE_DB`, by default the
global route's).
`make power-estimate` estimates the power on the bench's workload from the
placed database (`POWER_DB` for another), `make power-pulse` then splits it
into power between pulses and energy per pulse, and `make power-breakdown`
breaks a sign-off run's power down by unit and group (see the power page).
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
| `make check-buffer-reads` | over the nine sign-off bench runs in Verilator, the delay buffer's outputs in every cycle and each channel's taps in every frame equal those of release 1.0's four-read buffer (`rtl/delay_buffer.sv` of f5d1c49, so the check needs the history), and the macro reads of each run | taps kept without the written-sample count, channel 7's newest-tap read held at 1 (`check-buffer-reads-bad`) |

`make own-checks` runs the scan flush, reset, capture-gate and utilization
checks. The capture-gate check answers the one mutant that the sign-off
bench lets survive (channel 7's capture gate enable stuck at 1): its extra
tap loads never reach a port, and the sign-off bench may only watch ports.
`make check-port-clocks` holds the port registers of each clock to within
300 ps of the clock's mean arrival on the clock-tree database, and fails on a
copy with four delay cells in front of one port register's clock
(`check-port-clocks-bad`).

## Release

| item | value |
|---|---|
| release | 1.0 |
| commit | 333c74d |
| run | run 13, `make signoff RECORD=1 THREADS=8` in a fresh clone with an empty build folder, one invocation, 16:58 to 19:07 on 2026-12-21 |
| verdict | SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not applicable (no frozen list, no rebuilt view, no hardened block, no fault listed; record written, not compared) |
| own checks | all 12 passed (views-bad, check-floorplan, check-scan and check-scan-bad, check-utilization and its bad case, check-port-clocks and its bad case, check-reset-x and its bad case, check-capture-gate and its bad case) |
| `signoff run signoff/aligner.toml --release` | SIGNOFF PASS (30 passed, the record check comparing 19 figures with `runs/signoff.csv`) |
| views | GDS, LEF abstract, Liberty models for three corners, netlists with and without supply pins, SPEF for three corners, SDC for both modes (`make views`) |

`runs/signoff.csv` holds run 13's figures, and `runs/route.png` is its
routed layout. Run 11, at 77db514 with the same RTL, had passed every check
as well (its first invocation failed only a stale pending row, its second,
at 40e1616, gave SIGNOFF PASS). Commit 40e1616 is part of main's history
for that reason. The integration notes and the design review carry run 11's
detailed figures. Run 13 has the same RTL, pins, power grid, macro places
and chain lengths, and differs in placement, chain order and routing (the
notch keep-out and the later flow changes).

## Open items

- The aim of +0.2 ns of setup after the clock tree and 0 ns after repair at
  global route was not reached (+0.050 and -0.366 ns in run 13). The routed
  block reads 0.7 ns better than the global-route estimate (+0.337 ns
  extracted), so the design closes with the figures above, but the stage's
  estimate is no guide for the final slack. The RTL changes that were to
  give that margin failed sign-off's `rtl` check (run 12) and were
  withdrawn.
- The eco stage's repair path has not run on the frozen RTL: in runs 11 and
  13 it had nothing to repair. In run 12 it re-routed the clock trunks on
  the wrong layers, which opened 120 clock nets and broke hold. The fix
  (9a6001e, in the release) is untested in a full run. The fix to the eco
  stage's copied database time (4534c91) came after the release commit, so
  in run 13 every own check ran the eco stage once more (same result).
- Hold at the fast corner has +0.015 ns of margin.
- Metal density was not checked by the sign-off run, and the kit's stricter
  antenna deck has not been run. The memories' LEF views carry antenna gate
  areas, so the router's antenna check counts their pins.
- One mutant survives the sign-off bench (channel 7's capture clock-gate
  enable stuck at 1). Its extra tap loads never reach a port, so the sign-off
  bench cannot see it. `make check-capture-gate` watches the gates and fails
  on it.
- The timing models of the views were read back on run 9's database
  (`runs/views_readback.rst`), not on the release's.
