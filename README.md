# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note, the crossing note and the floorplan note are in `doc/`,
and the run records in `runs/`.

![Routed layout, run r05](runs/r05_routed.png)

**The design is not signed off.** The whole sign-off run r07 (commit b3da4d3, RTL frozen)
ended in SIGNOFF FAIL with 26 checks passed and two failed: `electrical` (11 `scan_en` pins
up to 4.6 ps over the 320 ps slew limit) and `rtl` (a register-name mismatch, see Open). The
slew miss was then repaired by the ECO stage at commit 46eee49 and checked again with
`--only electrical,slack,routing` (run r09: electrical 13 of 13 and slack 36 of 36 pass); the
`rtl` item stands in `signoff/pending`.

## Targets and measured results

Figures are sign-off's own (run r07, commit b3da4d3, routed layout with extracted parasitics),
unless the run column names another run. r09 is the same layout after the slew ECO
(commit 46eee49). The clock figures come from `scripts/clock_report.tcl` on the final layout of
commit c5e074e (run "clock report").

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, func | 1111 ps (900 MHz), 3% uncertainty | WNS +52.0 ps, TNS 0 | r07 |
| Setup at SS, shift (10 ns) | 10 ns | WNS +745.2 ps | r07 |
| Hold at FF (both modes) | 10 ps uncertainty | WNS +11.3 ps | r07 |
| Slew, capacitance, fanout | Liberty and SDC limits | 11 pins over by up to 4.6 ps; all met after the ECO | r07, r09 |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | `clk_core` 335.1, `clk_tx` 100.9, `clk_rx` 99.3 ps at SS (207.6, 59.7, 57.4 at FF) | clock report |
| Skew per domain, SRAM clock pins included | at most 80 ps | 41.0, 10.6, 7.5 ps at SS (24.5, 7.5, 6.0 at FF) | clock report |
| Regional gate clock pin arrival | at most 180 ps | 98.0 to 109.3 ps at SS, 67.3 to 76.3 ps at FF | clock report |
| Spread of the five gates | at most 40 ps | 11.3 ps at SS, 9.0 ps at FF | clock report |
| Enable slack of the gates | positive at SS and FF | at least +513.5 ps at SS, +794.4 ps at FF | clock report |
| `clk_core` flops behind a regional gate | at least 70% | 88.9% (15,464 of 17,400) | clock report |
| Port budgets (message 550/500 ps, TX 3.7 ns, RX 6.5/6.5 ns) | as stated | in the SDC from the mean clock arrival; `sdc`, `slack`, `clocks` pass | r07 |
| SLVT share of cells | at most 32% | 3.20% (3,486 of 108,906 cells) | final layout, `scripts/vt_share.tcl` |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | 1.83% (11.5 mV, VSS) | r07 |
| RX in to RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | 7 | r07 bench |
| Streaming (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | 6.01 | r07 bench |
| Update (`bench_update_column_cycles`) | at most 98,304 | 33,520 (16,760 cycles x 2 columns) | r07 bench |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | r07 |
| Outline | aspect at most 1.3, 56% at the floorplan | 218.268 x 172.530 um (aspect 1.27), 59.3% after routing | r07 |
| Signal routing layers | M1 to M7 | M2 to M7 used | r07 |
| DRC, LVS, antennas | clean | 0 router and 0 deck violations; LVS passes; the kit has no antenna rules | r07 |
| Coverage | 90% of lines and branches | 99.0% lines, 98.5% branches | r07 |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 80.0% | r07 |
| Synthesized cells | at most 150,000 (1.5 x 100,000 planned) | 96,687 | r07 |
| Workload power at SS | | 79.8 mW | r07 |

`COLUMNS` is 2, the value nearest to the requirements' estimate of 50,000 cells. The count is
96,687 cells, mostly because the adaptation engine runs RLS on its own six multipliers beside
the columns (specification, section Cells and COLUMNS).

## Closed and open

Closed, with RTL freeze declared at commit b3da4d3 (specification, section RTL freeze):

- All twelve bench runs pass on the RTL and on both netlists (`gatesim`), with coverage and
  mutants above their bars.
- Timing in both modes at SS, TT and FF, clocks, port skew, the power grid and IR drop, DRC,
  LVS, routing, placement, macros, crossings, structure and equivalence of the final netlist.
- Our own checks: scan shift through all eight chains, the four-state reset run on RTL and
  netlist, and the clock report (hand-off gate report), each seen to fail on a bad input.

Open:

- `rtl`: 364 registers differ from the RTL only through 2032 array registers that the RTL
  reader and synthesis name differently. The equivalence checker proves the placed netlist
  equal to the RTL in CI, and sign-off's `equiv` passes. Listed in `signoff/pending`.
- Survivors of the mutant draw that still need better tests: 0 (`capture_allowed` in control),
  22 (chip enable of TX buffer 1 stuck on), 97 and 107 (`store_valid` in the adaptation engine)
  and 100 (TX FIFO flush done). A TX reset of 2 cycles, below the 8-cycle minimum, failed the
  scoreboard; its cause is not found.
- The whole sign-off has not been repeated after the slew ECO; r09 ran `electrical`, `slack` and `routing` only.
- The VSS drop (11.5 mV of 12.6) and hold at FF (+11.3 ps) have little margin.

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
