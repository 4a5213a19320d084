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

![Routed layout, run 17](runs/route.png)

The design is **signed off**. Release 1.1 is commit ac38d08: `make
signoff RECORD=1 THREADS=8` from a clean checkout, in one invocation (run
17), built the block from RTL to GDS and its hand-off views, and the sign-off
command gave SIGNOFF PASS at the slow, typical and fast corners of both
modes, with the project's power goal. Every own check passed on the final
database inside the same run, and `signoff run signoff/aligner.toml
--release` on that build gave SIGNOFF PASS. Release 1.1 draws 45.23 mW on
the bench workload (release 1.0: 77.79 mW), with the outline, pins, clocks,
port budgets, function, latencies and throughput of release 1.0. The
sections "Release" and "Open items" below give the details and what stays
open. Main carries the changes of release 1.2 (spare cells and the flow
items that release 1.1 left open), which no build has yet signed off.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
"Sign-off" figures come from run 17, `make signoff RECORD=1 THREADS=8` in a
clean checkout at commit ac38d08 (release 1.1), at every corner of both
modes.

| target | specification | measured | source |
|---|---|---|---|
| setup at slow corner (1.08 V, 125 C, 5% OCV, 0.25 ns) | 8.5 ns, WNS >= 0 | +0.313 ns (func), +3.836 ns (shift) | run 17, sign-off |
| setup at typical and fast corners | WNS >= 0 | +2.405 ns and +3.457 ns (func) | run 17, sign-off |
| hold at every corner (0.05 ns core, 1.0 ns register clock) | >= 0 | +0.253 (slow), +0.147 (typ), +0.075 ns (fast), both modes | run 17, sign-off |
| clock tree | built, fanout at most 8 | clk_core insertion 1.233 to 1.732 ns and skew 0.499 ns at the slow corner (tree stage), 1.201 to 1.695 ns and 0.494 ns (sign-off); sign-off `clocks` and fanout pass | run 17, tree stage and sign-off |
| port register clock spread | 2% of the period or 300 ps | 203 clk_core port registers within -0.207 to +0.013 ns of the clock mean at the slow corner, 77 clk_reg port registers within -0.064 to +0.067 ns; passes | run 17, `make check-port-clocks` |
| channel path latency less 8 D | exactly 18 cycles | 18 | run 17, sign-off `bench` |
| channel throughput | 100 samples per 100 cycles | 100 | run 17, sign-off `bench` |
| estimate latency after window close | at most 256 cycles | 70 | run 17, sign-off `bench` |
| size | planned about 33,000 logic cells; corrected after the first synthesis to about 55,000 at 12 lags (ten full multipliers in the channel path) | 54,809 logic cells at 12 lags (7,727 flops), 114,230 with synthesis buffers | run 1 for the correction; run 17, sign-off `size` |
| outline | 1.6:1, long side east-west | die 2259.92 x 1410.80 um (1.6019) | run 17, sign-off `placement` |
| utilization | 53% at the floorplan | 53.16% at the floorplan; 1,038,300 um2 of cells routed (56.67%) | run 17 |
| signal layers | Metal1 to Metal5 | 3,332,441 um of wire on Metal2 to Metal5, 0 router violations | run 17, sign-off `routing` |
| supply layers | Metal5 and TopMetal1 | straps on Metal5 and TopMetal1, the ring only as two TopMetal1 straps beside the west and east core edges | run 17, `make handoff-figures` |
| power | 66.0 mW (the project's goal for release 1.1) | 45.23 mW at 8.5 ns on the bench workload (release 1.0: 77.79 mW); 52.81 mW with the memories' accesses counted | run 17, sign-off `power` and `make check-power` |
| static IR drop | at most 3% per rail | 0.051% (VDD), 0.031% (VSS) | run 17, sign-off `ir` |
| DRC | clean | clean (density not checked by sign-off; see open items) | run 17, sign-off `drc` |
| LVS | clean | clean (memories as black boxes) | run 17, sign-off `lvs` |
| scan | full scan, chains by clock domain | 7 chains of 1,092 to 1,093 core flops, 1 chain of 81 register-port flops; flush passes | run 17, `make check-scan` and `make check-floorplan` on its final database |
| coverage | 90% of lines and branches | 100% of lines (1,288 of 1,288), 98.5% of branches (457 of 464) | run 17, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 in control; the survivor is answered by `make check-buffer-reads` | run 17, sign-off `mutants` |

The first plan estimated about 33,000 cells. The first synthesis (run 1)
showed that one sample a cycle through the bit-exact Farrow interpolator and
rotator needs ten full multipliers, so the planned size was corrected to about
55,000 logic cells at 12 lags, the allowed lag count nearest the first plan,
with nothing added or cut. The specification's size section gives both.

## RTL freeze

The RTL was frozen at commit f5d1c49 for release 1.0, and releases 1.0 and
1.0.1 have that RTL. Release 1.1 changes it for power (below). After the freeze an RTL change needs a reason from a report, a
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

Release 1.1 changes the RTL of the delay buffer, input stage, NCO,
correlator and register file to recover power, each change with its reason
and gain in the power page (`doc/power.rst`) and its failing cases in the
design review (rows B1 to B5 and G1 to G7).

The outline was frozen with the RTL (run 8 and run 9, sign-off's placement
figures), and utilization at the floorplan is measured against it:

| item | value |
|---|---|
| die | 2259.92 x 1410.80 um, 3,188,295 um2 |
| core | 2209.92 x 1360.80 um, 3,007,259 um2 (25 um margin) |
| utilization at the floorplan | 53.06% (929,726 um2 of cells with scan flops, 665,886 um2 of macros; runs 9 and 11); 53.16% with release 1.1's RTL (932,700 um2; run 17) |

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
check with its bad cases, the withdrawn-memory check, the memory abstracts'
gate area check, `signoff run --early`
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
| `make reset-tree-report` | the buffer levels, buffers, slew, recovery and removal of the core reset and the register-port reset on a database (`RESET_TREE_DB`, by default the global route's) |
| `make route-correlation` | worst setup at the slow corner on one routed database (`CORRELATION_DB`, by default the route stage's) with the global-route estimate and with its extraction (`CORRELATION_SPEF`, or an extraction of its own), the wire by layer, the nets' capacitance by routed length and the worst paths net by net; `route-correlation-bad` fails without the SPEF and on a SPEF with a net renamed |
| `make power-estimate` | power on the bench's workload from the placed database (`POWER_DB` for another), with the memories' accesses counted; `make power-pulse` splits it into power between pulses and energy per pulse |
| `make power-breakdown` | a sign-off run's power by unit and group (see the power page) |
| `make density-report`, `make antenna-report` | reports beyond sign-off on the final GDS: the kit's density deck, and its antenna deck with the ratios summed from Metal1 and only a diode counted as protection (`layout_reports/`); they fail only when a deck cannot run or its output cannot be read, which was seen once when the report path was wrong |

Build output goes to `build/aligner/`. Each stage reruns only when the content
of its inputs changes. `THREADS` (default 8) pins the thread count, and runs
repeat exactly at a fixed count.

The eco stage extracts the routed database with the kit's OpenRCX rules
(one extraction, with the slow corner's capacitance times 1.12 and the fast
one's times 0.88, as the sign-off tool does), in an OpenROAD session of its
own. Where slack or the design rules are missed it splits clock buffers over
the fanout limit, buffers long memory outputs, repairs setup by sizing and
hold by delay cells, estimates every new net from its placement, and routes
again only the nets whose cells were added, resized or moved. The clock trunk nets
whose pins did not change keep their wires (fixed for the route and
compared afterwards), and any open net, changed trunk net, router or
antenna violation stops the stage with the routed database left as it was.
It rejects a result whose setup or hold is missed and worse than before.
If the router stops on the kept wires, the stage routes the whole block
again (`ECO_ROUTE=full` asks for that at once). The functional constraints
are read again over every extraction, so that the port budgets take their
reference register from the extracted clock arrival, as at sign-off. The
stage's final worst setup and hold at each corner of both modes, for port
paths and for the rest, go to `reports/eco_timing.tsv`.

### Antennas

The kit's antenna deck reads more than the router's own check in two ways,
and the flow makes up for both before a wire is drawn. A memory's abstract
gives each input the gate area behind its pin, while the metal inside the
macro that already leads to that gate is a separate figure
(ANTENNAMAXAREACAR) that the router does not add. The setup stage therefore
writes a copy of each memory abstract into `setup/`, and `setup/memories.txt`
names the copies, so every later stage reads them. In a copy each input's
ANTENNAGATEAREA is scaled by (200 - r) / 200, where r is the pin's inner
ratio: its ANTENNAMAXAREACAR plus the pin shape over the gate area. The delay
buffer memory's data inputs go from 0.20085 to 0.19063 um2 (r = 10.2) and its
address inputs down to 0.12997 um2 (r = 70.6). The stage fails on an input
without a gate area or with a figure it cannot read.

The deck also sums the ratios from Metal1 up, and on run 17 it read 203.7 at
a hold cell's input that the router's check had passed against 200. Detailed
routing and its diode passes, in the route stage and the eco stage, are held
to a cumulative ratio of 194 (`ANTENNA_ROUTE_RATIO`) on every metal layer,
and the database keeps the kit's 200 afterwards. Only the plain cumulative
ratio can be set from the flow's scripts, so the limits for a gate that sees
diffusion stay the kit's.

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
| `make pdn` | the power grid holds, on each net, exactly the shapes its script asks pdngen for (rails, Metal5 and TopMetal1 straps), counted by layer and type in `reports/power_grid_shapes.rpt` | a request that adds a Metal5 and TopMetal1 ring (`check-grid-shapes-bad`) |
| `make check-memory-list-bad` | the withdrawn 1024x64 memory stops synthesis | a module that instantiates it |
| `make setup` | every memory input in the flow's copy of the abstract has an ANTENNAGATEAREA that can be read and scaled (see Antennas below) | an abstract with its gate areas deleted and one with an unreadable value (`check-memory-antenna-bad`) |
| `make check-scan` | a flush through all eight chains of the gate netlist, each chain's length as stitched | two swapped scan inputs (`check-scan-bad`) |
| `make check-reset-x` | no unknown control or data output after both resets, in Icarus | east valid register without reset (`check-reset-x-bad`) |
| `make check-utilization` | 53% at the floorplan, placed value reported | shrunk core, raised target (`check-utilization-bad`) |
| `make check-capture-gate` | each delay-buffer channel's capture gate opens only in the cycle after a macro read, and the taps hold otherwise, in Icarus | every capture gate held open (`check-capture-gate-bad`) |
| `make check-buffer-reads` | over the nine sign-off bench runs in Verilator, the delay buffer's outputs in every cycle and each channel's taps in every frame equal those of release 1.0's four-read buffer (`rtl/delay_buffer.sv` of f5d1c49, kept as `tests/reads/delay_buffer_four_reads.sv`), and the macro reads of each run | taps kept without the written-sample count, channel 7's newest-tap read held at 1 (`check-buffer-reads-bad`) |
| `make check-power` | the power estimate of the final database on the bench workload, with the memories' accesses counted, within the power goal of `signoff/aligner.toml` | the same estimate 20 mW higher (`check-power-bad`) |
| `make eco-signoff-compare` | the eco stage's worst slack by corner, mode, check and path group (`reports/eco_timing.tsv`) against sign-off's timing tables of the same build (`ECO_SIGNOFF`, by default `signoff/full`): paths without a port within 1 ps, larger differences on port paths listed | eco table short of a row, a sign-off table missing or cut short, a slack of a path without a port moved by 10 ps (`eco-signoff-compare-bad`) |

`make own-checks` runs the scan flush, reset, capture-gate and utilization
checks. `make signoff` runs on the final database the views' bad cases and
every check above with its bad case, except the floorplan check's bad cases,
the pdn stage's grid check with its bad case and the memory list and gate
area checks, which `make ci` runs. The eco comparison runs there after the
sign-off command, whose timing tables it reads. The capture-gate check
answers the mutant that release 1.0's
sign-off bench let survive (channel 7's capture gate enable stuck at 1), and
the buffer read check the one that survives on main's RTL (channel 7's
newest-tap read held at 1): neither reaches a port, and the sign-off bench
may only watch ports.
`make check-port-clocks` holds the port registers of each clock to within
300 ps of the clock's mean arrival on the clock-tree database, and fails on a
copy with four delay cells in front of one port register's clock
(`check-port-clocks-bad`).

## Release

| item | 1.0 | 1.0.1 | 1.1 |
|---|---|---|---|
| commit | 333c74d | f904e21 | ac38d08 |
| run | run 13, 16:58 to 19:07 on 2026-12-21 | run 14, 22:02 on 2026-12-21 to 00:33 on 2026-12-22 | run 17, 03:20 to 05:24 on 2026-12-22 |
| how | `make signoff RECORD=1 THREADS=8` in a fresh clone with an empty build folder, one invocation | the same | the same |
| verdict | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed, power goal included |
| own checks | all 12 passed | all 12 passed | all 16 passed |
| `signoff run signoff/aligner.toml --release` | SIGNOFF PASS (30 passed, record 19 of 19) | SIGNOFF PASS (30 passed, record 19 of 19) | SIGNOFF PASS (30 passed, record 19 of 19) |
| power on the workload | 77.79 mW | 77.79 mW | 45.23 mW |

In every run frozen, rebuilt, levels, faults and record were not applicable
(no frozen list, no rebuilt view, no hardened block, no fault listed; the
record written, not compared). The own checks of 1.0 and 1.0.1 are
views-bad, check-floorplan, check-scan, check-utilization,
check-port-clocks, check-reset-x and check-capture-gate, each with its bad
case; release 1.1 adds check-buffer-reads and check-power with theirs.

### Release 1.2, not yet signed off

Main carries release 1.2's changes, but no build of them has passed every
check yet. Release 1.2 rebuilds release 1.1's RTL and constraints with spare
cells in the base layers, so that a functional fix after the masks needs metal only,
and closes the flow items that release 1.1 left open. Its outline, pins,
clocks, port budgets, macro places, function, latencies and throughput are
release 1.1's, and utilization at the floorplan is 53.45% with the spares
(53.16% without, `make check-utilization`). Against release 1.1:

- 36 clusters of 19 spare cells (a scan flop with reset, NAND, NOR, AND,
  OR, AOI, OAI, XOR, mux, inverters, a buffer and their own tie cells) are
  placed and fixed at the floorplan (`flow/spares.tcl`), 20 on a grid over
  the standard-cell area and 16 over the control logic. The specification's
  floorplan section gives the plan, and each build lists its clusters in
  `reports/spare_clusters.txt` (the integration notes still describe
  release 1.1). The floorplan, scan flush and utilization checks know
  the spares (three bad cases in `tests/cases/`), and sign-off's structure,
  equiv, crossings and rtl checks passed on the placed netlist before
  routing (run 18). `runs/spares.png` marks the clusters.
- The eco stage reads the functional constraints again over each
  extraction, so the port budgets take their reference register from the
  extracted clock, and writes its final worst slack by corner, mode, check
  and path group to `reports/eco_timing.tsv`. In run 20 its final reading agreed with sign-off's within 1 ps at every corner and mode, port paths included (`make eco-signoff-compare`, which `make signoff` now runs).
- The setup stage writes copies of the memory abstracts whose input gate
  areas leave room for the macro's inner wiring, and detailed routing works
  to an antenna ratio of 194 (see Antennas). Run 20's route stage put in 41 diodes at that ratio and ended clean.
- The power grid asks for no ring and the pdn stage checks the grid's
  shapes against its request (`check-grid-shapes-bad`). Run 20's sign-off read a worst static drop of 0.048% on the new grid.
- The register-port reset is a planned tree built by `flow/trees.tcl` like
  the core reset's, with delay cells above it until removal keeps 0.2 ns.
  In run 20 it is six levels to 36 reset pins (four delay cells, six buffers), slew 0.307 ns, recovery +34.740 ns and removal +0.439 ns at global route.
- The global-route estimate is refit against extraction, and the stage
  repairs hold once more after its antenna pass when that pass leaves a
  miss. Its setup repair keeps 0.2 ns in hand (`GROUTE_SETUP_MARGIN`), because the refit estimate is right to about 0.1 ns either way (run table). The power estimate's session has only the typical scene, so the refit's corner values are set only where a session has the corner (4a2a597): without that, `check-power` stopped in run 20.

Run 20 (7ddfa1e) failed sign-off on 3 ps of setup at the slow corner and on three Metal4 spacing violations next to clock trunk wires that its eco stage kept (see Open items), and its `check-power` stopped on the script defect above; every other sign-off and own check passed, with 45.41 mW on the workload (`runs/r20_clean_checkout_7ddfa1e.rst`). Run 21 (14f6c30, the margin) read +0.082 ns of setup extracted, its eco stage had nothing to repair, and when the session had to end, its sign-off had passed 25 checks (slack, routing, electrical, power and ir among them) with drc, lvs, rtl and mutants still running; the run was stopped there and its own checks did not run. The next release run starts from main, whose check-power fix came after 14f6c30.
- The clock tree and port clock reports share one prologue
  (`scripts/clock_session.tcl`).


Release 1.1 recovers power on the same outline, pins, clocks, port budgets
and function. The delay buffer reads one tap a frame while D holds and keeps
three in its capture registers (8.12 macro reads a frame instead of 32;
7892ccc), eleven new clock gates hold 814 idle flops of the input stage,
NCO, correlator and register file (3c01a92, 2bf09af, 01df874, 93a4096), the
clock tree's leaves take eight flops and its buffers are sized by slew and
stage delay (403791e), and the core reset is distributed by a planned tree
of five buffer levels (c5a73e7, cbbef41, 41844a5). It also carries the eco
stage's fixed incremental route (ac38d08), which run 17's eco stage used to
repair one hold miss (below). Sign-off reads 45.23 mW against 77.79 mW
(-42%), and the estimate with the memories' accesses counted 52.81 mW
against 87.69 mW (-40%); the power page gives each change's share. Release
1.0 stays buildable from its commit. `runs/signoff.csv` holds run 17's
figures and `runs/route.png` is its routed layout. The commits on main
after ac38d08 add documents, records and the two layout report targets
(`make density-report`, `make antenna-report`), none of which the flow or
`make signoff` reads.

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
integration notes from a build folder.

Views: GDS, LEF abstract, a max and a min Liberty model for each of three
corners, netlists with and without supply pins, SPEF for three corners, and
SDC for both modes (`make views`).

Run 11, at 77db514 with the same RTL, had passed every check as well (its
first invocation failed only a stale pending row, its second, at 40e1616,
gave SIGNOFF PASS). Commit 40e1616 is part of main's history for that
reason, and its merge commit's message calls it the release commit, which it
did not stay.

## Open items

- The eco stage keeps the clock trunk nets' wires FIXED through its
  incremental route, and the router reads a FIXED wire of a non-default rule
  at the layer's default width. A signal wire that the stage routes again
  beside a double-width trunk can therefore break the spacing rule while the
  router counts no violation: run 20's sign-off failed `routing` on three
  Metal4 spacing violations of that kind (`runs/r20_clean_checkout_7ddfa1e.rst`).
  A build whose eco stage has nothing to repair, as in run 21, does not route again and is not exposed. The fix (the trunk wires given to the router at their real width,
  or blockages over them for the route) is not made.
- The eco stage takes one reference register for the port budgets at all
  three corners, where sign-off takes one for each corner in a session of its
  own, so port paths can read differently in the two. In run 20 the port rows differed by at most 0.9 ps and the others by 0.0 ps. The stage's
  guard accepts a result that still misses setup when it misses by less than
  before, which let run 20 end 3 ps short.
- Global route against extraction: the refit estimate read setup at the slow
  corner 0.106 ns below the extraction of run 19's routed netlist and 0.103
  ns above that of run 20's (`runs/global_route_correlation.rst`, the run
  table). Both are within the aim of 0.15 ns (run 17: 0.641 ns). With the repair at global route working to 0.2 ns, run 21 read +0.169 ns there and +0.082 ns extracted. Vias stay at 2 ohm in the estimate, where the extraction
  reads about 20.
- The `clk_core` skew is 0.403 ns at the slow corner in run 19 (release 1.1: 0.494 ns), since the tree's leaves take eight flops each and the gated branches are balanced coarsely. The port registers stay within 0.101 ns of the mean (limit 0.5 ns).
- The block has no fill, and sign-off does not check density. `make
  density-report` on run 17's GDS: every metal and Activ lie below the
  kit's global minimum (Metal2 13.9% against 35%, TopMetal1 16.3% against
  25%), so the chip's fill must cover the block's area. It was not run on
  release 1.2's GDS.
- `make antenna-report` (the kit's antenna deck with the ratios summed from Metal1 and only a diode counted as protection) found two gates over the ratio of 200 on run 17's GDS (203.7 at `hold20513`, 201.6 inside delay buffer memory 3) and one on run 19's (200.6 at `place17908`, built without the antenna limits). A full build of ad45e82 with the limits had none over 200. On run 20's GDS, built with them, it found no gate over 200. The deck lists only gates over the limit, so the worst ratio below 200 is not known.
- Sign-off's power check weighs the memories' enables as if they were
  independent, which reads their power low: 3.03 mW in runs 17 and 19, where counting the accesses of the bench workload gives 10.00 mW. `make check-power`
  holds the counted figure to the goal beside sign-off.
- At `w_ch_valid` the views' hold requirement was up to 0.54 ns larger than
  the figure taken from sign-off in run 17's read-back, whose only hold line
  at that port is not the port's worst path; the models agree with the
  block's own timing of every path, so they err on the safe side
  (`runs/views_readback.rst`). `make views-readback` was not run on release
  1.2.
- One mutant survives the sign-off bench (channel 7's newest-tap read held
  at 1). It reads the macro in every cycle without changing a port, so the
  sign-off bench cannot see it; `make check-buffer-reads` fails on it.
- Release 1.1's layout no longer rebuilds from main, whose eco stage reads
  run 17's routed database differently; it rebuilds from its own commit
  (ac38d08). A clean build of ac38d08 to global route at 8 threads repeated
  run 17's figures exactly (-0.669 and -0.329 ns, 52 hold buffers).
- The eco stage's repair path was qualified on planted late changes
  (`runs/eco_qualification/`): it repaired setup and hold on weakened
  cells and removed hold buffers with all trunk nets kept, and stopped with
  its setup guard's message on a chain that no sizing can win. Those
  qualification runs predate the spare cells and the antenna limits.
