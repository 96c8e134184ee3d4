# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note, the crossing note and the floorplan note are in `doc/`,
and the run records in `runs/`.

![Routed layout, run r10](runs/r10_final.png)

**The design is signed off at commit 8c71279.** The whole sign-off run r10 (both modes, SS, TT
and FF, recorded in `runs/signoff.csv`) ended in SIGNOFF PASS with 28 checks passed and none
open, so the project has no `signoff/pending` list. The RTL is frozen (specification, section RTL freeze); one
change after freeze, which declares six two-level arrays as packed vectors so that the RTL reader
and synthesis name their registers alike, is listed there with its reason.

## Targets and measured results

Figures are sign-off's own (run r10, commit 8c71279, routed layout with extracted parasitics),
unless the run column names another source. The clock figures come from
`scripts/clock_report.tcl` and the SLVT share from `scripts/vt_share.tcl`, both on the final
layout of r10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, func | 1111 ps (900 MHz), 3% uncertainty | WNS +63.6 ps, TNS 0 | r10 |
| Setup at SS, shift (10 ns) | 10 ns | WNS +745.3 ps | r10 |
| Hold at FF (both modes) | 10 ps uncertainty | WNS +10.3 ps | r10 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over, worst slew 282.3 ps of 320 | r10 |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | `clk_core` 334.2, `clk_tx` 95.8, `clk_rx` 102.0 ps at SS (206.7, 56.2, 59.0 at FF) | r10, clock report |
| Skew per domain, SRAM clock pins included | at most 80 ps | 33.2, 8.0, 8.4 ps at SS (23.7, 6.0, 5.2 at FF) | r10, clock report |
| Regional gate clock pin arrival | at most 180 ps | 97.6 to 107.0 ps at SS, 67.1 to 74.5 ps at FF | r10, clock report |
| Spread of the five gates | at most 40 ps | 9.4 ps at SS, 7.5 ps at FF | r10, clock report |
| Enable slack of the gates | positive at SS and FF | at least +521.3 ps at SS, +798.9 ps at FF | r10, clock report |
| `clk_core` flops behind a regional gate | at least 70% | 88.9% (15,464 of 17,400) | r10, clock report |
| Port budgets (message 550/500 ps, TX 3.7 ns, RX 6.5/6.5 ns) | as stated | in the SDC from the mean clock arrival; `sdc`, `slack`, `clocks` pass | r10 |
| SLVT share of cells | at most 32% | 7.02% (7,602 of 108,262 cells) | r10, `scripts/vt_share.tcl` |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | 1.83% (11.5 mV, VSS), 1.18% (7.4 mV, VDD) | r10 |
| RX in to RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | 7 | r10 bench |
| Streaming (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | 6.01 | r10 bench |
| Update (`bench_update_column_cycles`) | at most 98,304 | 33,520 (16,760 cycles x 2 columns) | r10 bench |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | r10 |
| Outline | aspect at most 1.3, 56% at the floorplan | 218.268 x 172.530 um (aspect 1.27), 59.3% after routing | r10 |
| Signal routing layers | M1 to M7 | M2 to M7 used | r10 |
| DRC, LVS, antennas | clean | 0 router and 0 deck violations; LVS passes; the kit has no antenna rules | r10 |
| Netlist against RTL (`rtl`) | proved, random runs where not | 16,536 of 17,753 next states proved, 0 differences in 64 random runs | r10 |
| Coverage | 90% of lines and branches | 99.0% lines, 98.5% branches | r10 |
| Mutants | 85% of 30, 70% of 20 control | 93.3% (28 of 30), 95.0% (19 of 20) | r10 |
| Synthesized cells | at most 150,000 (1.5 x 100,000 planned) | 96,678 | r10 |
| Workload power at SS | | 80.5 mW | r10 |

`COLUMNS` is 2, the value nearest to the requirements' estimate of 50,000 cells. The count is
96,678 cells, mostly because the adaptation engine runs RLS on its own six multipliers beside
the columns (specification, section Cells and COLUMNS).

## Closed and open

Closed at commit 8c71279 (run r10):

- The whole sign-off in both modes at SS, TT and FF: SIGNOFF PASS, nothing pending.
- All twelve bench runs pass on the RTL and on both netlists (`gatesim`), with coverage and
  mutants above their bars.
- Our own checks on the final layout: scan shift through all eight chains, the four-state reset
  run on RTL and netlist, and the clock report (hand-off gate report), each seen to fail on a
  bad input; utilization and SLVT share.
- The hand-off views (`make views`): GDS, LEF, netlist, SPEF, Liberty at SS and at FF (each
  written in a session of its own, from an SDC without the driving cell) and the SDC of each
  mode.

Open, and listed in the run record of r10:

- Three mutant survivors are judged equivalent by reasoning and by running every bench run on a
  mutated copy, not by proof: 0 (`capture_allowed` in control), 22 (chip enable of TX buffer 1
  stuck on) and 97 (`store_valid` for `back_new` in the adaptation engine).
- 1,217 of the `rtl` check's 54,357 compare points rest on random runs rather than proof; the
  equivalence check in CI proves the placed netlist equal to the RTL.
- The VSS drop (11.5 mV of 12.6), hold at FF (+10.3 ps) and the `clk_core` insertion delay
  (334.2 of 350 ps) have little margin.
- The reset value of `STEP_SIZE` (0x0100) converges slowly on the synthetic workload scene
  (about 5.5 dB after 40 updates in the model, 19 dB with 0x0800). The host sets it; the reset
  value is unchanged.

## Test command

```
make ci
```

`.ci/run` installs what the run uses and calls it. `make ci` runs the sign-off command on the
sources (`lock,design,bench,coverage,mutants`), the flow through placement, the two own checks
on the placed layout, the early sign-off run on the placed DEF, the equivalence check of the
netlist after global placement, and the own checks on their bad cases under `tests/cases/`. It
ends with one line that counts the steps that passed and failed. `make signoff` rebuilds the
layout to GDS and runs the whole sign-off and our own checks; `make views` writes the hand-off
views.

## Tools

The project needs the installed `signoff` command, OpenROAD (for the own checks and the layout
picture), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout,
Python 3, Tcl and GNU make. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each one runs are given in `tools/README.rst`.
