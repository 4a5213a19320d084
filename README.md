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

![Routed layout, run 26](runs/route.png)

The design is **signed off**. Release 1.4 is commit 8b9989a: `make signoff
RECORD=1 THREADS=8` from a clean checkout, in one invocation (run 26),
built the block from RTL to GDS and its hand-off views, and the sign-off
command gave SIGNOFF PASS at the slow, typical and fast corners of both
modes, with the project's power goal. All 20 own checks passed on the final
database inside the same run, and `signoff run signoff/aligner.toml
--release` on that build gave SIGNOFF PASS (30 passed, record 19 of 19).
Release 1.4 is release 1.3 with one RTL repair: the core performs no
register read in the first 16 core cycles after a core reset, so a read
acknowledged across the reset returns a word that was held. It draws 45.48
mW on the bench workload (release 1.0: 77.79 mW), with the outline, pins,
clocks, port budgets, latencies and throughput of release 1.0. Releases 1.3
(commit c898ece, run 24) and 1.2 (commit 86ae837, run 22) are signed off as
well.
The sections "Release" and "Open items" below give the details and what
stays open.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
"Sign-off" figures come from run 26, `make signoff RECORD=1 THREADS=8` in a
clean checkout at commit 8b9989a (release 1.4), at every corner of both
modes.

| target | specification | measured | source |
|---|---|---|---|
| setup at slow corner (1.08 V, 125 C, 5% OCV, 0.25 ns) | 8.5 ns, WNS >= 0 | +0.108 ns (func), +3.839 ns (shift) | run 26, sign-off |
| setup at typical and fast corners | WNS >= 0 | +1.813 ns and +2.529 ns (func) | run 26, sign-off |
| hold at every corner (0.05 ns core, 1.0 ns register clock) | >= 0 | +0.252 (slow), +0.122 (typ), +0.008 ns (fast), both modes | run 26, sign-off |
| clock tree | built, fanout at most 8 | clk_core insertion 1.312 to 1.698 ns and skew 0.386 ns at the slow corner (tree stage), mean 1.446 ns and skew 0.373 ns (sign-off); sign-off `clocks` and fanout pass | run 26, tree stage and sign-off |
| port register clock spread | 2% of the period or 300 ps | 267 clk_core port registers within -0.046 to +0.169 ns of the clock mean at the slow corner, 78 clk_reg port registers within -0.050 to +0.021 ns; passes | run 26, `make check-port-clocks` on the final database |
| channel path latency less 8 D | exactly 18 cycles | 18 | run 26, sign-off `bench` |
| channel throughput | 100 samples per 100 cycles | 100 | run 26, sign-off `bench` |
| estimate latency after window close | at most 256 cycles | 70 | run 26, sign-off `bench` |
| size | planned about 33,000 logic cells; corrected after the first synthesis to about 55,000 at 12 lags (ten full multipliers in the channel path) | 55,294 logic cells at 12 lags (7,736 flops), 115,209 with synthesis buffers | run 1 for the correction; run 26, sign-off `size` |
| outline | 1.6:1, long side east-west | die 2259.92 x 1410.80 um (1.6019) | run 26, sign-off `placement` |
| utilization | 53% at the floorplan | 53.64% at the floorplan (53.34% without the spare cells); 1,051,298 um2 of cells routed (57.10%) | run 26, `make check-utilization` |
| signal layers | Metal1 to Metal5 | 3,407,974 um of wire on Metal2 to Metal5, 0 router violations | run 26, sign-off `routing` |
| supply layers | Metal5 and TopMetal1 | straps on Metal5 and TopMetal1, no ring; the block's supply pins are its 44 VDD and 44 VSS TopMetal1 straps | run 26, `make handoff-figures` |
| power | 66.0 mW (the project's goal from release 1.1) | 45.48 mW at 8.5 ns on the bench workload (release 1.0: 77.79 mW); 53.11 mW with the memories' accesses counted | run 26, sign-off `power` and `make check-power` |
| static IR drop | at most 3% per rail | 0.088% (VDD), 0.035% (VSS) | run 26, sign-off `ir` |
| DRC | clean | clean (density not checked by sign-off; see open items) | run 26, sign-off `drc` |
| LVS | clean | clean (memories as black boxes) | run 26, sign-off `lvs` |
| scan | full scan, chains by clock domain | 7 chains of 1,093 core flops, 1 chain of 85 register-port flops; flush passes | run 26, `make check-scan` and `make check-floorplan` on its final database |
| coverage | 90% of lines and branches | 100% of lines (1,309 of 1,309), 98.4% of branches (479 of 487) | run 26, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 in control (the survivors in Open items) | run 26, sign-off `mutants` |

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
design review (rows B1 to B5 and G1 to G7). Release 1.3 repairs four faults
of that RTL in the NCO, register port, register file, tracking loop and
correlator (design review rows F1 to F4, and "Release" below).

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
the buffer read and code memory reset checks with their bad cases (`make
rtl-checks`). `.ci/run` calls it.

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
| `tb/` | self-checking top-level testbench, twelve runs |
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
| `make check-buffer-reads` | over every sign-off bench run in Verilator, the delay buffer's outputs in every cycle and each channel's taps in every frame equal those of release 1.0's four-read buffer (`rtl/delay_buffer.sv` of f5d1c49, kept as `tests/reads/delay_buffer_four_reads.sv`), and the macro reads of each run | taps kept without the written-sample count, channel 7's newest-tap read held at 1 (`check-buffer-reads-bad`) |
| `make check-code-memory-reset` | no register behind a pin of the code memory other than its clock and enable has a reset, on the RTL as Yosys elaborates it | the address register's reset put back in a copy of the correlator (`check-code-memory-reset-bad`) |
| `make check-power` | the power estimate of the final database on the bench workload, with the memories' accesses counted, within the power goal of `signoff/aligner.toml` | the same estimate 20 mW higher (`check-power-bad`) |
| `make eco-signoff-compare` | the eco stage's worst slack by corner, mode, check and path group (`reports/eco_timing.tsv`) against sign-off's timing tables of the same build (`ECO_SIGNOFF`, by default `signoff/full`): paths without a port within 1 ps, larger differences on port paths listed | eco table short of a row, a sign-off table missing or cut short, a slack of a path without a port moved by 10 ps (`eco-signoff-compare-bad`) |

`make own-checks` runs the scan flush, reset, capture-gate, utilization and
code memory reset checks. `make signoff` runs on the final database the views' bad cases and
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

| item | 1.0 | 1.0.1 | 1.1 | 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|---|
| commit | 333c74d | f904e21 | ac38d08 | 86ae837 | c898ece | 8b9989a |
| run | run 13, 16:58 to 19:07 on 2026-12-21 | run 14, 22:02 on 2026-12-21 to 00:33 on 2026-12-22 | run 17, 03:20 to 05:24 on 2026-12-22 | run 22, 03:48 to 05:40 on 2026-12-23 | run 24, 04:51 to 07:02 on 2026-12-23 | run 26, 09:33 to 11:13 on 2026-12-23 |
| how | `make signoff RECORD=1 THREADS=8` in a fresh clone with an empty build folder, one invocation | the same | the same | the same | the same | the same |
| verdict | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed, power goal included | SIGNOFF PASS, 29 checks passed, power goal included | SIGNOFF PASS, 29 checks passed, power goal included | SIGNOFF PASS, 29 checks passed, power goal included |
| own checks | all 12 passed | all 12 passed | all 16 passed | all 18 passed | all 20 passed | all 20 passed |
| `signoff run signoff/aligner.toml --release` | SIGNOFF PASS (30 passed, record 19 of 19) | SIGNOFF PASS (30 passed, record 19 of 19) | SIGNOFF PASS (30 passed, record 19 of 19) | SIGNOFF PASS (30 passed, record 19 of 19) | SIGNOFF PASS (30 passed, record 19 of 19; its drc left the kit's extra rules out, which the run's own drc included) | SIGNOFF PASS (30 passed, record 19 of 19) |
| power on the workload | 77.79 mW | 77.79 mW | 45.23 mW | 45.34 mW | 45.29 mW | 45.48 mW |

In every run frozen, rebuilt, levels, faults and record were not applicable
(no frozen list, no rebuilt view, no hardened block, no fault listed; the
record written, not compared). The own checks of 1.0 and 1.0.1 are
views-bad, check-floorplan, check-scan, check-utilization,
check-port-clocks, check-reset-x and check-capture-gate, each with its bad
case; release 1.1 adds check-buffer-reads and check-power with theirs,
release 1.2 eco-signoff-compare and release 1.3 check-code-memory-reset;
release 1.4 has release 1.3's.
Each release's `runs/signoff.csv` was written by its run; release 1.2's is
kept as `runs/r22_signoff.csv`.

### Release 1.4

Release 1.4 is release 1.3's layout flow, constraints and floorplan with one
RTL repair (design review row F5). After a core reset the core used to
perform a read whose request was still high about six core cycles after the
reset and reload its read data, while the register side's done synchronizer
could still raise `n_reg_ack` from the done of the read before the reset and
load `n_reg_rdata` 1.6 ns after its source had changed. The register file
now performs no read, of a register or of the code memory, in the first 16
core cycles (136 ns) after a core reset, longer than the 80 ns for which the
synchronizer can hold a done from before the reset, and a read that waits is
dropped when the request falls (`rtl/reg_file.sv`, 739f5e5). An acknowledge
across the reset then returns the word from before it, or the repeated
read's data once that read's own done has crossed. Writes are not held, so
their outcomes across a core reset are those of release 1.3. The wait holds
for a `clk_reg` period up to 70 ns against the specified 40 ns.

`test=handshake_reset` now also runs the read-reset sweep: the case of the
finding, 180 reads of five registers with the core reset 40 to 177 ns after
the request and 1 to 3 core cycles long, each followed back to back by a
read of `ID`, and 40 reads raised up to 195 ns after a core reset. On
release 1.3's RTL 23 of the 180 reads and the finding's case fail, without
the drop of a waiting read 48 fail with timeouts, and on release 1.4 all
pass. Reads raised just after a core reset took up to six `clk_reg` cycles
against four for a free target. The sweep runs inside an existing run
because sign-off allows twelve bench runs (run 25 failed its `design` check
with a thirteenth). The hold of reads moved the stopped-clock reset's STATUS
read in `test=resets` past the point where a stale update is visible, and
mutant 108 (`u_loop.update_valid` without its reset), which that read had
caught in run 24, survived a function check. `test=resets` now repeats the
stopped-clock reset with the frame counter locked ten edges late, which a
hand-made copy of that mutant fails, and run 26's draw caught it.

The `read_data*` crossing entry, the specification's Resets and crossings
section, the interface page (Register port and Requests that meet) and the
integration notes' reset table state the new rule. The specification's
Parameter updates section also gives the update frame after a lock before
T(U) - 4 correctly (design review row F6, text only): the first frame n of
the new phase with T(n) - 3 >= P + 16 and T(n) >= L + 5, since the lock
edge L is never a take edge of the new phase.

Run 26 read +0.108 ns of setup and +0.008 ns of hold at sign-off and 45.48
mW on the workload (53.11 mW with the memories' accesses counted). The
extraction of the routed block read +0.009 ns of hold, so the eco stage,
which repairs misses only, had nothing to do, and hold is 57 ps thinner
than in release 1.3 (`runs/r26_clean_checkout_8b9989a.rst`). No ECO script
or patch was used, so none is kept for this release. The commits on main
after 8b9989a change documents and records only.

### Release 1.3

Release 1.3 is release 1.2's layout flow with four RTL repairs and two
flow fixes that the repairs' first build brought out. Outline, pins,
clocks, port budgets, macro places, latencies and throughput are those of
releases 1.1 and 1.2. Utilization at the floorplan is 53.65% with the
spares and 53.35% without (`make check-utilization`). Each repair has a
design review row (F1 to F4) and a test that failed on release 1.2's RTL:

- The NCO's cosine and sine load when slot 7 enters the rotator, by the tag
  that travels with the samples (`rtl/nco.sv`). A relock on the edge after an
  unlock used to rotate samples written before the unlock with another
  frame's cosine and sine (bench run `test=relock`).
- The register handshake carries a sequence bit with the request and back
  with done, and the request stays low two `clk_reg` cycles between
  accesses (`rtl/reg_port.sv`, `rtl/reg_file.sv`). A core reset that met a
  write used to let the repeated write's done answer the next access, so a
  read returned the data of the read before (`test=handshake_reset`).
- A pulse start sampled at the edge that loads the estimate word counts in
  that word's skipped count and in the loop's 1 + s advances
  (`rtl/tracking_loop.sv`, `test=estimate_edge`).
- The code memory's address, write data and write flag have no reset, so a
  core reset just before a write edge can no longer write the word to
  another row (`rtl/correlator.sv`, `make check-code-memory-reset`).
- The global-route stage's hold repair keeps the stage's setup margin
  (af4a477). In run 23 it had put a 0.77 ns delay cell on the
  `n_pulse_start` input buffer, which now also feeds the tracking loop, and
  spent the margin (`runs/r23_groute_hold_margin_9e761b0.rst`).
- The eco stage covers the kept clock trunks' wide segments with
  obstructions of their real extent for its incremental route (9cc127a),
  since the router reads those FIXED wires at default width. On a planted
  case the stage without them left two Metal4 spacing violations that
  sign-off found, and with them sign-off's routing check passed
  (`runs/eco_qualification/results_trunk_width.rst`). Run 24's eco stage
  repaired hold to its margin with 257 cells and routed them
  around the obstructions.

Run 24 read +0.208 ns of setup and +0.065 ns of hold at sign-off and 45.29
mW on the workload (52.98 mW with the memories' accesses counted). Run 23
(9e761b0, the repairs without the two flow fixes) was stopped in detailed
routing (`runs/r23_groute_hold_margin_9e761b0.rst`). The bench has three
new runs (`test=relock`, `test=handshake_reset`, `test=estimate_edge`), and
its scoreboard now rotates every sample of frame n by -p(n) across a relock,
counts a start at the estimate edge in that word's skipped count, and keeps
a code write that is acknowledged across a core reset. The specification,
the interface page and the integration notes describe the repaired
behaviour. The commits on main after c898ece change documents, records
and the hand-off figure report (`scripts/handoff_figures.tcl`, 0e7f8d5, so
that it finds an instance name with bus brackets), none of which the flow or
`make signoff` reads.

### Release 1.2

Release 1.2 rebuilds release 1.1's RTL and constraints with spare cells in
the base layers, so that a functional fix after the masks needs metal only,
and closes the flow items that release 1.1 left open. Against release 1.1:

- 36 clusters of 19 spare cells (a scan flop with reset, NAND, NOR, AND,
  OR, AOI, OAI, XOR, mux, inverters, a buffer and their own tie cells, 8,883
  um2 in all) are placed and fixed at the floorplan (`flow/spares.tcl`), 20
  on a grid over the standard-cell area and 16 over the control logic. The
  specification's floorplan section gives the plan, each build lists its
  clusters in `reports/spare_clusters.txt`, and the integration notes give
  the table. The floorplan, scan flush and utilization checks know the
  spares (three bad cases in `tests/cases/`), and sign-off's structure,
  equiv, crossings and rtl checks passed on the placed netlist before
  routing (run 18). `runs/spares.png` marks the clusters. Utilization at the
  floorplan is 53.45% with them and 53.16% without.
- The eco stage reads the functional constraints again over each
  extraction and writes its final worst slack by corner, mode, check and
  path group to `reports/eco_timing.tsv`. In run 22 its reading agreed with
  sign-off's within 1.8 ps on port paths and 0.0 ps on the rest
  (`make eco-signoff-compare`, which `make signoff` runs).
- The setup stage writes copies of the memory abstracts whose input gate
  areas leave room for the macro's inner wiring, and detailed routing works
  to an antenna ratio of 194 (see Antennas).
- The power grid asks for no ring, and the pdn stage checks the grid's
  shapes against its request (`check-grid-shapes-bad`).
- The register-port reset is a planned tree built by `flow/trees.tcl` like
  the core reset's, with delay cells above it until removal keeps 0.2 ns.
- The global-route estimate is refit against extraction, the stage repairs
  hold once more after its antenna pass when that pass leaves a miss, and
  its setup repair keeps 0.2 ns in hand (`GROUTE_SETUP_MARGIN`).
- The clock tree and port clock reports share one prologue
  (`scripts/clock_session.tcl`).

Run 22 read +0.082 ns of setup and +0.037 ns of hold at sign-off and 45.34
mW on the workload (52.94 mW with the memories' accesses counted). Runs 19
to 21 were earlier builds of 1.2 that failed or were stopped
(`runs/runs.rst`).

### Releases 1.0 to 1.1

Release 1.1 recovers power on the same outline, pins, clocks, port budgets
and function. The delay buffer reads one tap a frame while D holds and keeps
three in its capture registers (8.12 macro reads a frame instead of 32;
7892ccc), eleven new clock gates hold 814 idle flops of the input stage,
NCO, correlator and register file (3c01a92, 2bf09af, 01df874, 93a4096), the
clock tree's leaves take eight flops and its buffers are sized by slew and
stage delay (403791e), and the core reset is distributed by a planned tree
of five buffer levels (c5a73e7, cbbef41, 41844a5). Sign-off read 45.23 mW
against 77.79 mW (-42%); the power page gives each change's share.

Release 1.0.1 changes only how the timing models of the views are written.
`write_timing_model` leaves the block's on-chip variation out and times the
clock pins with an ideal slew, so release 1.0's models read the ports up to
0.33 ns easier than the block itself (run 9's read-back). Each corner now
has a model for max analysis (`aligner_CORNER.lib`) and one for min analysis
(`aligner_CORNER_min.lib`) whose setup, hold and clock-to-output arcs are
moved onto the block's own port timing, and `make views` fails when any port
of a model reads more than 20 ps easier than the block (the views-bad check
shows it failing on the raw model). `make handoff-figures` writes every
figure of the integration notes from a build folder.

Views: GDS, LEF abstract, a max and a min Liberty model for each of three
corners, netlists with and without supply pins, SPEF for three corners, and
SDC for both modes (`make views`).

Every release rebuilds from its own commit. Release 1.1's layout no longer
rebuilds from later commits, whose eco stage reads run 17's routed database
differently; a clean build of ac38d08 to global route at 8 threads repeated
run 17's figures exactly. Run 11, at 77db514 with release 1.0's RTL, had
passed every check as well; commit 40e1616 is part of main's history for
that reason, and its merge commit's message calls it the release commit,
which it did not stay.

## Open items

- The eco stage takes one reference register for the port budgets at all
  three corners, where sign-off takes one for each corner in a session of its
  own, so port paths can read differently in the two: in run 24 the port
  rows differed by at most 0.6 ps and the others by 0.0 ps, and in run 26
  `make eco-signoff-compare` passed again.
  The stage's setup guard accepts a result that still misses setup when it
  misses by less than before (run 20 ended 3 ps short that way).
- The eco stage's trunk obstructions were qualified on one planted case,
  where sign-off's routing check was run; its slack and drc checks were not,
  because the stage's setup guard rejected that result. Run 24's repaired
  result passed every sign-off check.
- Hold at sign-off is +0.008 ns in run 26 (release 1.3: +0.065), at the
  fast corner on the functional-mode path from `scan_in[6]`, since the eco
  stage repairs only a miss and the extraction read +0.009 ns. It meets the
  bar with 8 ps to spare.
- Global route against extraction at the slow corner: +0.166 ns after repair
  against +0.108 ns extracted in run 26, +0.176 against +0.208 in run 24,
  +0.169 against +0.082 in run 22
  (run table; run 17: 0.641 ns apart). Vias stay at 2 ohm in the estimate,
  where the extraction reads about 20.
- The `clk_core` skew is 0.373 ns at the slow corner at sign-off in run 26
  (release 1.1: 0.494 ns), since the tree's leaves take eight flops each and
  the gated branches are balanced coarsely. The port registers stay within
  0.169 ns of the mean (limit 0.3 ns).
- The tracking loop now takes `n_pulse_start` through logic at the estimate
  edge (repair F3), so the loop's state registers are port registers of that
  pin: sign-off counts 276 `clk_core` port registers in runs 24 and 26 against 214 in
  run 22. Runs 24 and 26 met their budget and clock spread, with the global-route
  hold repair held to the setup margin (run 23 shows what happens without
  it).
- The block has no fill, and sign-off does not check density. `make
  density-report` on run 26's GDS: every metal and Activ lie below the kit's
  global minimum (Metal2 13.86% against 35%, TopMetal1 15.03% against 25%,
  Activ 31.97% against 35%), as on run 17's, so the chip's fill must cover
  the block's area.
- `make antenna-report` (the kit's antenna deck with the ratios summed from
  Metal1 and only a diode counted as protection) found no gate over the
  ratio of 200 on run 26's GDS, as on runs 24, 20 and earlier builds with the
  antenna limits (run 17 had two, at 203.7 and 201.6). The deck lists only
  gates over the limit, so the worst ratio below 200 is not known.
- Sign-off's power check weighs the memories' enables as if they were
  independent, which reads their power low: 3.03 mW in run 26, where counting
  the accesses of the bench workload gives 10.00 mW. `make
  check-power` holds the counted figure to the goal beside sign-off.
- Two mutants survive the sign-off bench. Channel 7's newest-tap read held at
  1 reads the macro in every cycle without changing a port, and `make
  check-buffer-reads` fails on it. The correlator's clear of the code memory
  return flag on its own reads (`ram_port_q`), with its condition stuck at 0,
  leaves the flag set after a register code access, so later correlator
  reads also pulse the register side's read valid; the register file takes
  that valid only while it waits for its own read, which it starts only after
  setting the flag itself, so we know of no input that shows the mutant at a
  port, and no test answers it.
- The read hold after a core reset (F5) counts core cycles, so it rests on
  the register clock's period: it covers a `clk_reg` period up to 70 ns, and
  the register port is specified at 25 MHz. The architecture plan has
  `rst_core_n` synchronized into the register domain to clear the done
  synchronizer and `n_reg_ack` there. The RTL does not do that, and our
  documents do not claim it.
- Mutant 108 (`u_loop.update_valid` without its reset) is caught only by
  the stopped-clock reset with the late lock in `test=resets`, because STATUS
  cannot be read in the 16 core cycles after a core reset.
- The specification's account of an update on its way at a lock (Parameter
  updates) rests on 2,048 simulated locks of the repaired RTL, not on a
  proof. `test=relock` relocks with no update on its way.
- The example values of the faults' first descriptions (for F1 an east sample
  of 0xBE96_0DAA, for F3 a delay rate of 0x0002_DE23) come from stimulus data
  that the descriptions do not give, so the bench runs check the same cases
  against the model and the specification's rules instead of those values.
- `make views-readback` was not run on releases 1.2 to 1.4. Called after
  run 26 with another THREADS value, or with BUILD given as another path, it
  rebuilt earlier stages in the build folder (both are stage inputs), and it
  was stopped. At `w_ch_valid`
  the views' hold requirement was up to 0.54 ns larger than sign-off's figure
  in run 17's read-back, on the safe side (`runs/views_readback.rst`).
- The eco stage's repair path was qualified on planted late changes
  (`runs/eco_qualification/`). Those runs, except the trunk obstruction case,
  predate the spare cells and the antenna limits.
- The Makefile's bad-case recipes repeat one pattern (build the case, run the
  check, expect its failure line) in each target.
