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

![Routed layout, run 8](runs/route.png)

The design is **not signed off**. The first full `make signoff` (run 8, with
the eco stage's repairs skipped) built the block from synthesis to GDS and
gave SIGNOFF FAIL. Its real misses are setup at the slow corner (-0.305 ns),
one memory output's load and one clock buffer's fanout, and 54 n-well
spacing errors beside the memories. The other failures it printed were
pending rows with nothing left under them, which have been removed since.
`signoff/pending` lists what is open, with figures.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
"Sign-off" figures come from `make signoff BUILD=build/r8pre ECO_REPAIR=0`
on run 8's routed database (flow of commit 433d0da for the eco and finish
stages), at every corner of both modes.

| target | specification | measured | source |
|---|---|---|---|
| setup at slow corner (1.08 V, 125 C, 5% OCV, 0.25 ns) | 8.5 ns, WNS >= 0 | -0.305 ns, 22 of 15,843 endpoints, TNS -2.742 ns (func); +1.120 ns (shift) | run 8, sign-off |
| setup at typical and fast corners | WNS >= 0 | +2.574 ns and +3.366 ns | run 8, sign-off |
| hold at every corner (0.05 ns core, 1.0 ns register clock) | >= 0 | +0.191 (slow), +0.070 (typ), +0.010 ns (fast), both modes | run 8, sign-off |
| clock tree | built, fanout at most 8 | skew 0.412 ns, clk_core insertion 2.42 ns at the slow corner; one gated-clock buffer drives 16 | run 8, sign-off `clocks`, `electrical` |
| port register clock spread | 2% of the period or 300 ps | within 0.122 ns of the mean (clk_core), 0.050 ns (clk_reg) | run 6, `make check-port-clocks` |
| channel path latency less 8 D | exactly 18 cycles | 18 | run 8, sign-off `bench` |
| channel throughput | 100 samples per 100 cycles | 100 | run 8, sign-off `bench` |
| estimate latency after window close | at most 256 cycles | 70 | run 8, sign-off `bench` |
| size | about 33,000 cells | 54,534 logic cells at 12 lags (7,717 flops), 113,672 with synthesis buffers | run 8, sign-off `size` |
| outline | 1.6:1, long side east-west | die 2259.92 x 1410.80 um (1.6019) | run 8, sign-off `placement` |
| utilization | 53% at the floorplan | 53.04% at the floorplan, 58.69% routed (68,453 cells) | run 8 |
| signal layers | Metal1 to Metal5 | 3,797,375 um of wire on Metal2 to Metal5, 0 router violations | run 8, sign-off `routing` |
| supply layers | Metal5 and TopMetal1 | straps and ring on Metal5 and TopMetal1 | run 8 |
| power | | 76.9 mW at 8.5 ns on the bench workload (17.6 mW clock, 13.4 mW memories) | run 8, sign-off `power` |
| static IR drop | at most 3% per rail | 0.03% (0.39 mV) | run 8, sign-off `ir` |
| DRC | clean | 54 NW.b1 errors beside the memories | run 8, sign-off `drc` |
| LVS | clean | clean (memories as black boxes) | run 8, sign-off `lvs` |
| scan | full scan, chains by clock domain | 7 chains of 1,090 to 1,091 core flops, 1 chain of 81 register-port flops | run 8, `make check-floorplan` |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 8, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor is answered by `make check-capture-gate` | run 8, sign-off `mutants` |

The cell count is well above the plan of 33,000 because one sample a cycle
through the bit-exact Farrow interpolator and rotator needs ten full
multipliers (run 1). The lag count was set to 12, the allowed value nearest
the plan.

## RTL freeze

The RTL is frozen as of commit f5d1c49 (`rtl/` and `design.json` have not
changed since). After the freeze an RTL change needs a reason from a report,
a review finding or a failing test, and names it in its commit. The frozen
outline, from run 8 (sign-off's placement figures):

| item | value |
|---|---|
| die | 2259.92 x 1410.80 um, 3,188,295 um2 |
| core | 2209.92 x 1360.80 um, 3,007,259 um2 (25 um margin) |
| utilization at the floorplan | 53.04% (929,022 um2 of cells with scan flops, 665,886 um2 of macros) |

The floorplan stage's own summary line prints the die width before it is
rounded to the site grid (2259.44 um).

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
on the placed database, and the four-state reset and capture-gate checks with
their bad cases (`make rtl-checks`). `.ci/run` calls it.

```
make signoff
```

builds the whole flow to GDS (synthesis, floorplan, power grid, placement
with scan, clock tree, routing, the eco stage and the final views), runs
`signoff run signoff/aligner.toml` on the result, then the own checks on the
final database, each with its bad case. It fails if any of them fails, and
`RECORD=1` writes the run's figures to `runs/signoff.csv`.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make route`, `make eco`, `make finish`, `make check-floorplan`.
Build output goes to `build/aligner/`. Each stage reruns only when the content
of its inputs changes. `THREADS` (default 8) pins the thread count, and runs
repeat exactly at a fixed count.

The eco stage extracts the routed database with the kit's OpenRCX rules (the
slow corner's capacitance times 1.12, the fast one's times 0.88, as the
sign-off tool does), and where slack or the design rules are missed it splits
clock buffers over the fanout limit, repairs, and routes again only the nets
whose cells were added, resized or moved.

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
| `doc/` | specification, interface, buffer mapping, integration notes, design review |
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

`make own-checks` runs the scan flush, reset, capture-gate and utilization
checks. The capture-gate check answers the one mutant that the sign-off
bench lets survive (channel 7's capture gate enable stuck at 1): its extra
tap loads never reach a port, and the sign-off bench may only watch ports.
`make check-port-clocks` holds the port registers of each clock to within
300 ps of the clock's mean arrival on the clock-tree database, and fails on a
copy with four delay cells in front of one port register's clock
(`check-port-clocks-bad`).

## Open items

- The eco stage (extraction at both corners, repairs, row trims beside the
  memories and a second detailed route) has run on run 8. Sign-off's timing,
  electrical, clock and layout checks on its result meet setup at every
  corner and the clock fanout, and miss hold by 0.180 ns at one memory data
  pin and the load limit at two memory outputs (runs/r08). The write data
  that synthesis shares between channels drives memories across the die.
  Its full sign-off run, DRC and LVS included, is still to come.
  `signoff/pending` holds the misses of run 8 before the eco stage, and
  these.
- The floorplan keeps 2 um between memories and rows (`ROW_HALO`), which
  breaks NW.b1; the eco stage trims the row ends, and the floorplan should
  keep 2.5 um instead.
- The clock-tree stage repairs the design rules after hold repair, which
  costs hold again (-0.078 ns in run 8); the order should be swapped.
- The eco stage's own extraction reads setup about 0.25 ns worse than
  sign-off's (-0.555 against -0.305 ns on run 8).
- The kit's stricter antenna deck, which counts the memories' pins, has not
  been run, and no diodes stand beside the memories' inputs.
- Metal density was not checked by the sign-off run.
- The cell count is 1.65 times the plan (`cell_count` in `signoff/pending`).
- One mutant survives the sign-off bench (channel 7's capture clock-gate
  enable stuck at 1). Its extra tap loads never reach a port, so the sign-off
  bench cannot see it. `make check-capture-gate` watches the gates and fails
  on it.
