# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note, the crossing note, the floorplan note and the
integration note for the chip team are in `doc/`, and the run records in `runs/`.

![Routed layout of release 1.2, release run r18, with the cells of the ECO ringed](runs/r18_final.png)

**Release 1.2 is commit f2a93ee, signed off by its release run r18** (a clean checkout, an
empty build folder, `make signoff` with `--release`), which ended in SIGNOFF PASS for the ECO's
sign-off configuration `signoff/im2c_eco.toml` in both modes at SS, TT and FF with nothing
pending. Release 1.2 is release 1.1 with one functional ECO: when a `CONTROL` write stops the
kernel during a capture, the capture is aborted once the values in flight are written,
`STATUS.capture busy` reads 0 and the capture clock gate closes within 19 `clk_core` edges
(interface note, section Capture abort when the kernel stops). In 1.1 the capture stalled with
its gate open until the next start event; nothing else at the ports and registers changes. The
RTL of 1.1 stays in `rtl/`, and the change is the patch `eco/capture_abort.patch`, which make
applies to a copy in the build folder. The ECO stage carries the cones of the eight changed
registers into the routed database of 1.1 (155 cells added, 43 removed, none moved), with the
ports, pins, outline, clock tree and placement of 1.1 held by sign-off's `frozen` check
(specification, section Functional ECO for release 1.2; run records r17 and r18).

**Release 1.1 is commit 17148f4**, signed off by its release run r16; `make
signoff-1.1` rebuilds and signs off its database with `signoff/im2c.toml`, and `make` still
rebuilds it byte for byte. **Release 1.0 is commit e4291fa**, signed off by run r12.

## Targets and measured results

Figures are sign-off's own (run r17 of commit 7bcb25e, the ECO's routed layout with extracted
parasitics; the release run r18 of commit f2a93ee gave every one of them again), unless the run
column names another source. The clock figures come from
`scripts/clock_report.tcl` and the SLVT share from `scripts/vt_share.tcl`, both on the final
layout of r17. Release 1.1's figures are from run r15 of commit fd9c097.

| Target | Limit | Release 1.2 (r17) | Release 1.1 (r15) |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, func | 1111 ps (900 MHz), 3% uncertainty | WNS +48.0 ps, TNS 0 | +48.0 ps |
| Setup at SS, shift (10 ns) | 10 ns | WNS +759.9 ps | +760.8 ps |
| Hold at FF (both modes) | 10 ps uncertainty | WNS +15.9 ps | +15.9 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over, worst slew 263.1 ps of 320 | 262.8 ps |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | `clk_core` 304.4, `clk_tx` 95.4, `clk_rx` 114.2 ps at SS (193.5, 54.5, 66.3 at FF) (clock report) | 303.3, 95.4, 114.2 ps |
| Skew per domain, SRAM clock pins included | at most 80 ps | 42.8, 9.2, 11.9 ps at SS (clock report) | 42.2, 9.2, 11.9 ps |
| Regional gate clock pin arrival | at most 180 ps | 98.1 to 103.9 ps at SS, 66.5 to 68.3 ps at FF (clock report) | 97.6 to 103.3 ps |
| Spread of the five gates | at most 40 ps | 5.8 ps at SS, 1.7 ps at FF (clock report) | 5.7 ps |
| Enable slack of the gates | positive at SS and FF | setup at least +510.3 ps (SS), hold at least +146.2 ps (FF); capture gate +567.2, +201.3 ps (clock report) | +511.5, +146.2 ps |
| Capture gate after a stop during a capture | closes within 19 edges (interface note, section Capture abort when the kernel stops) | enable low 10 to 19 edges after the `CONTROL` edge (probe, r17 own checks; `compare-stop`: abort edge 9 to 18) | stays open until the next start event |
| `clk_core` flops behind a regional gate | at least 70% | 88.0% (14,137 of 16,073) | 88.0% |
| Port budgets (message 550/500 ps, TX 3.7 ns, RX 6.5/6.5 ns) | as stated | in the SDC from the mean clock arrival; `sdc`, `slack`, `clocks` pass | pass |
| SLVT share of cells | at most 32% | 3.68% (3,590 of 97,614 cells) | 3.68% |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | 1.79% (11.3 mV, VSS), 1.31% (8.24 mV, VDD) | same |
| RX in to RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | 7 | 7 |
| Streaming (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | 6.01 | 6.01 |
| Update (`bench_update_column_cycles`) | at most 98,304 | 45,066 (22,533 cycles x 2 columns) | 45,066 |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | 5,243.4 um2 |
| Outline, locked (`die_area_um2`, `die_aspect_ratio`) | at most 37,658 um2, aspect 0.769 to 1.3 | 208.764 x 165.240 um = 34,496.2 um2, aspect 1.263; 58.8% utilization after routing | same |
| Outline of release 1.1 (project goals) | at most 34,496.2 um2, aspect 1.263 to 1.264 | met | met |
| Synthesized cells (release 1.1 goal) | at most 82,000 | 81,292 (the patched RTL's synthesis) | 81,088 |
| ECO goals (`cells_added`, `cells_removed`, `cells_moved`) | at most 155, 43, 0 (the plan's count) | 155, 43, 0 | not applicable |
| Frozen from 1.1 (ports, pins, pin order, outline, clock tree, placement) | unchanged but the listed cells | 0 changes; 43 listed removals, each matched | not applicable |
| Signal routing layers | M1 to M7 | M2 to M7 used | same |
| DRC, LVS, antennas | clean | 0 router and 0 deck violations; LVS passes; the kit has no antenna rules | same |
| Netlist against synthesis (`equiv`) and RTL (`rtl`) | proved, random runs where not | `equiv` against the patched RTL's synthesis proved; `rtl`: 15,166 of 16,426 registers' next states proved, the rest on 64 random runs with 0 differences | 1,264 of 50,376 points on random runs |
| Coverage | 90% of lines and branches | 99.0% lines, 98.5% branches (patched RTL) | same |
| Mutants | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 95.0% (19 of 20) (patched RTL) | same |
| Workload power at SS | | 81.6 mW | 81.6 mW |
| Clock power while both transmitters are off after a stop in a capture, at SS | measured, no limit | capture gate's tree and 319 flops 0.005 mW, block 32.17 mW (estimate: macros typical only) (`make eco-power` on r18's layouts) | 0.467 mW, block 32.68 mW |

## Closed and open

Closed in release 1.2 (runs r17 and r18):

- The plan of the ECO and its design review (interface note, section Capture abort when the
  kernel stops; specification, section Functional ECO for release 1.2; design review, section
  Review of the release 1.2 ECO: findings C1 to C8, each answered and covered by a run).
- The capture-gate probe (`make eco-probe`) passes on the patched RTL and on the ECO's final
  netlist and fails on the 1.1 RTL; the comparison of the patched RTL with the 1.1 RTL over the
  twelve locked runs, 112 resume times, 304 stop times across the end of a capture, stops with
  a commit pending, restarts while stopped and writes that keep the kernel streaming shows only
  the stated differences (`compare-locked`, `compare-resume`, `compare-stop`), and a core reset
  at 28 points of the abort window leaves every register at its reset value
  (`bench-capture-reset`).
- The ECO's whole sign-off in both modes at SS, TT and FF with its frozen table and goals (r17,
  SIGNOFF PASS, recorded), every target of 1.1 measured again and met, and the release run from
  a clean checkout (r18, SIGNOFF PASS at the release bars, every figure equal to r17's). Our own checks (scan shift through 8 chains, four-state reset runs on
  the patched RTL and the ECO netlist, clock report at SS and FF, paths of the changed
  registers, the except list) pass on the ECO layout, and its views were read back.
- The clock power that the closed gate saves while both transmitters stay off: about 0.46 mW
  at SS on the capture region's tree and flops, 0.51 mW for the block (`make eco-power`, a power
  run on the probe's activity on the layouts of 1.1 and of the ECO from r18).
- Mutant 97 (`store_valid` for `back_new`) is proved equal to the original by a unit proof with
  the engine's inputs free (`make eco-formal`, on the patched RTL); it still counts as a
  survivor in sign-off, which takes only its own proofs.

Open:

- Mutant 0 (`~capture_active` stuck at 1 in `capture_allowed`) survives on the patched RTL. A
  unit proof (k-induction) shows that its extra start can reach neither `STATUS`, the gate
  enable nor the restart sequencer while a restart is under way; the rest of its equality, that
  every capture ends before the next grid point, spans a grid period and several units and is
  not proved. No test at the ports can tell it.
- Mutants of the patched RTL run in `make signoff` (7 minutes), not in CI, which would then
  pass 20 minutes; CI runs the mutants of the 1.1 RTL.
- The outline was derived from the synthesis of the first three attempts of 1.1 and kept: the
  floorplan check reads 54.4% placed utilization against the requirements' 56% (it holds
  56 +- 2).
- 1,260 of the `rtl` check's 16,426 register next states rest on random runs rather than proof.
- The VSS drop (11.3 of 12.6 mV) still leaves the chip 1.3 mV; hold (+15.9 ps) was not timed
  with four instances flat.
- The reset value of `STEP_SIZE` (0x0100) converges slowly on the synthetic workload scene; the
  host sets it.

## Test command

```
make ci
```

`.ci/run` installs what the run uses and calls it. `make ci` runs the sign-off command on the
sources (`lock,design,bench,coverage,mutants`), the ECO's configuration on the patched RTL
(`lock,design,bench,coverage`), the capture-gate probe and the comparisons of the two RTLs, the
flow through placement, the two own checks
on the placed layout, the early sign-off run on the placed DEF, the equivalence check of the
netlist after global placement, and the own checks on their bad cases under `tests/cases/`. It
ends with one line that counts the steps that passed and failed; `.ci/run` on a clean clone of
f2a93ee with an empty home folder passed its 10 steps in 21 minutes. `make signoff` rebuilds the
1.1 layout to GDS and the ECO on it, writes the views of the ECO layout and runs the ECO's whole
sign-off and our own checks
(`SIGNOFF_OPTIONS=--release` for a release run, `--record` in a run of its own); `make views`
writes the hand-off views and `make views-check` reads them back. `make eco-power` measures the
power of the block while both transmitters are off, on the layouts of 1.1 and of the ECO.

## Tools

The project needs the installed `signoff` command, OpenROAD (for the own checks and the layout
picture), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout,
Python 3, Tcl and GNU make. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each one runs are given in `tools/README.rst`.
