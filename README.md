# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note, the crossing note, the floorplan note and the
integration note for the chip team are in `doc/`, and the run records in `runs/`.

![Routed layout, run r12](runs/r12_final.png)

**Release 1.0 is commit e4291fa.** Its release run r12 (a clean checkout, an empty build folder,
`make signoff` at the release bars with `--release`, then `make views`) rebuilt the layout from
synthesis and ended in SIGNOFF PASS in both modes at SS, TT and FF, with 28 checks passed and
none open. Its figures were compared with those that run r11 recorded on the same layout, since
sign-off takes `--record` only in a run of its own. The figures below come from the release run.
The RTL is frozen (specification, section RTL freeze); the one change after freeze is listed
there with its reason.

## Targets and measured results

Figures are sign-off's own (run r12 of commit e4291fa, routed layout with extracted parasitics),
unless the run column names another source. The clock figures come from
`scripts/clock_report.tcl` and the SLVT share from `scripts/vt_share.tcl`, both on the final
layout of r12.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, func | 1111 ps (900 MHz), 3% uncertainty | WNS +76.2 ps, TNS 0 | r12 |
| Setup at SS, shift (10 ns) | 10 ns | WNS +748.9 ps | r12 |
| Hold at FF (both modes) | 10 ps uncertainty | WNS +19.0 ps | r12 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over, worst slew 278.3 ps of 320 | r12 |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | `clk_core` 319.9, `clk_tx` 95.8, `clk_rx` 101.7 ps at SS (203.0, 56.2, 58.9 at FF) | r12, clock report |
| Skew per domain, SRAM clock pins included | at most 80 ps | 42.6, 8.0, 8.4 ps at SS (28.1, 5.9, 5.2 at FF) | r12, clock report |
| Regional gate clock pin arrival | at most 180 ps | 98.9 to 108.5 ps at SS, 68.1 to 75.7 ps at FF | r12, clock report |
| Spread of the five gates | at most 40 ps | 9.6 ps at SS, 7.7 ps at FF | r12, clock report |
| Enable slack of the gates | positive at SS and FF | setup at least +519.2 ps (SS), hold at least +141.0 ps (FF) | r12, clock report |
| `clk_core` flops behind a regional gate | at least 70% | 88.9% (15,464 of 17,400) | r12, clock report |
| Port budgets (message 550/500 ps, TX 3.7 ns, RX 6.5/6.5 ns) | as stated | in the SDC from the mean clock arrival; `sdc`, `slack`, `clocks` pass | r12 |
| SLVT share of cells | at most 32% | 4.98% (5,558 of 111,629 cells) | r12, `scripts/vt_share.tcl` |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | 1.83% (11.5 mV, VSS), 1.18% (7.4 mV, VDD) | r12 |
| RX in to RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | 7 | r12 bench |
| Streaming (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | 6.01 | r12 bench |
| Update (`bench_update_column_cycles`) | at most 98,304 | 33,520 (16,760 cycles x 2 columns) | r12 bench |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | r12 |
| Outline (`die_area_um2`, `die_aspect_ratio`) | at most 37,658 um2, aspect 0.769 to 1.3 | 218.268 x 172.530 um = 37,657.8 um2, aspect 1.265; 59.7% utilization after routing | r12 |
| Signal routing layers | M1 to M7 | M2 to M7 used | r12 |
| DRC, LVS, antennas | clean | 0 router and 0 deck violations; LVS passes; the kit has no antenna rules | r12 |
| Netlist against RTL (`rtl`) | proved, random runs where not | 16,535 of 17,753 next states proved, 0 differences in 64 random runs | r12 |
| Coverage | 90% of lines and branches | 99.0% lines, 98.5% branches | r12 |
| Mutants | 85% of 30, 70% of 20 control | 93.3% (28 of 30), 95.0% (19 of 20) | r12 |
| Synthesized cells | at most 150,000 (1.5 x 100,000 planned) | 96,678 | r12 |
| Workload power at SS | | 80.0 mW | r12 |

`COLUMNS` is 2, the value nearest to the requirements' estimate of 50,000 cells. The count is
96,678 cells, mostly because the adaptation engine runs RLS on its own six multipliers beside
the columns (specification, section Cells and COLUMNS).

## Closed and open

Closed at release 1.0 (run r12):

- The whole sign-off in both modes at SS, TT and FF at the release bars: SIGNOFF PASS, nothing
  pending, with the frozen outline met as the locked goals state it.
- All twelve bench runs pass on the RTL and on both netlists (`gatesim`), with coverage and
  mutants above their bars.
- Our own checks on the final layout: scan shift through all eight chains, the four-state reset
  run on RTL and netlist, the clock report (the hand-off gate report, with enable setup and hold
  slack), and the read-back of every view, each seen to fail on a bad input; utilization and
  SLVT share.
- The hand-off views (`make views`, in `build/flow/views`): GDS, LEF, netlist, SPEF, Liberty at
  SS and at FF (each written in a session of its own, from an SDC without the driving cell), the
  SDC of each mode (standing alone) and the gate report. The integration note gives what the
  chip team needs of them.
- The findings on the layout of r10 (design review, last section): hold at FF from +10.3 to
  +19.0 ps and `clk_core` insertion from 334.2 to 319.9 ps at SS (run record of r11).

Open:

- Three mutant survivors are judged equivalent by reasoning, port traces and in-design checkers
  on every bench run, not by proof: 0 (`capture_allowed` in control), 22 (chip enable of TX
  buffer 1 stuck on) and 97 (`store_valid` for `back_new` in the adaptation engine). None of
  them showed at a port or in a register read in any bench run (run record of r11).
- 1,218 of the `rtl` check's 54,357 compare points rest on random runs rather than proof; the
  equivalence check in CI proves the placed netlist equal to the RTL.
- The VSS drop (11.5 of 12.6 mV at SS) has little margin, and the chip's own drop at the block
  adds to it (integration note, section Supplies). Hold at FF (+19.0 ps) was not timed with
  four instances flat, where a top reads a few ps less.
- A capture that the kernel stops by ceasing to stream stalls with the capture clock gate open
  until the next start event (interface note, section Capture and update schedule).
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
layout to GDS, writes the views and runs the whole sign-off and our own checks
(`SIGNOFF_OPTIONS=--release` for a release run, `--record` in a run of its own); `make views`
writes the hand-off views and `make views-check` reads them back.

## Tools

The project needs the installed `signoff` command, OpenROAD (for the own checks and the layout
picture), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout,
Python 3, Tcl and GNU make. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each one runs are given in `tools/README.rst`.
