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

![Placed layout, run 5](runs/place.png)

The design is **not signed off**. `make ci` covers the flow to placement. The
clock tree and global routing stages ran once on the placed database (run 6),
and detailed routing, fill and GDS have not completed yet.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
"Bench" figures come from `signoff run signoff/aligner.toml --only bench` at
commit a11b11c.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner (1.08 V, 125 C, 5% OCV, 0.25 ns) | 8.5 ns, WNS >= 0 | WNS -0.032 ns after placement, ideal clocks | run 5 |
| hold at fast corner (0.05 ns core, 1.0 ns register clock) | >= 0 | +0.032 ns after the clock tree and 1,066 hold buffers, -0.038 ns at global route | run 6 |
| setup after the clock tree, propagated clocks | WNS >= 0 | +0.007 ns after the tree, -0.561 ns at global route before extraction | run 6 |
| port register clock spread | 2% of the period or 300 ps | within 0.122 ns of the mean (clk_core), 0.050 ns (clk_reg) | run 6, `make check-port-clocks` |
| channel path latency less 8 D | exactly 18 cycles | 18 | bench, workload |
| channel throughput | 100 samples per 100 cycles | 100 | bench, workload |
| estimate latency after window close | at most 256 cycles | 70 | bench, workload |
| size | about 33,000 cells | 54,484 logic cells at 12 lags (7,717 flops) | run 4 |
| outline | 1.6:1, long side east-west | die 2259.44 x 1410.80 um (1.6015) | run 4 |
| utilization at the floorplan | 53% | 53.05% (55.20% after placement) | run 5 |
| signal layers | Metal1 to Metal5 | pins on Metal2 to Metal4, global route on Metal2 to Metal5 with no overflow | run 6 |
| supply layers | Metal5 and TopMetal1 | straps and ring on Metal5 and TopMetal1 | run 4 |
| scan | full scan, chains by clock domain | 7 chains of 1,090 to 1,091 core flops, 1 chain of 81 register-port flops | run 4 |
| static IR drop | at most 3% per rail | not measured yet | |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | `signoff --only coverage`, commit 8a2cf7b |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants`, commit 8a2cf7b |

The cell count is well above the plan of 33,000 because one sample a cycle
through the bit-exact Farrow interpolator and rotator needs ten full
multipliers (run 1). The lag count was set to 12, the allowed value nearest
the plan.

## RTL freeze

The RTL is frozen as of commit f5d1c49 (`rtl/` and `design.json` have not
changed since). After the freeze an RTL change needs a reason from a report,
a review finding or a failing test, and names it in its commit. The frozen
outline, from the floorplan of run 8:

| item | value |
|---|---|
| die | 2259.44 x 1410.80 um, 3,187,618 um2 |
| core | 2209.44 x 1360.80 um, 3,006,606 um2 (25 um margin) |
| utilization at the floorplan | 53.05% (929,022 um2 of cells with scan flops, 665,886 um2 of macros) |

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

- Detailed routing, fill and GDS (`make cts route finish`), and the first full
  sign-off run. Every check that needs them stands in `signoff/pending`.
- Setup at global route (-0.561 ns) is to be judged again on extracted
  parasitics after detailed routing.
- Static IR drop at the workload's power.
- One mutant survives (channel 7's capture clock-gate enable stuck at 1). It
  only saves power: the capture registers shift exactly four times a frame
  either way and the gather takes them before any extra shift.
