# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note, the crossing note, the floorplan note and the
integration note for the chip team are in `doc/`, and the run records in `runs/`.

![Routed layout of release 1.1, run r15](runs/r15_final.png)

**Release 1.1 is commit 17148f4, signed off by its release run r16** (a clean checkout, an
empty build folder, `make signoff` with `--release`, then `make views views-check`), which ended
in SIGNOFF PASS in both modes at SS, TT and FF with nothing pending. It
keeps the function of 1.0 bit for bit and makes the block smaller: the adaptation engine keeps
its column gradients in a ring with one adder, runs its RLS products on the column multipliers,
forms conjugate products in the column combine, takes the buffer macros' read data straight into
its prefetch registers, and lets registers that are read only in the cycle after their write
load in every cycle (specification, sections Area recovery for release 1.1 and Release 1.1
freeze; adaptation engine note, sections Area recovery plan and Fourth attempt). The block has
81,088 synthesized cells by sign-off's count against the goal of 82,000 (1.0: 96,678), on an
outline of 34,496.2 um2 (1.0: 37,657.8). The record run r15 on commit fd9c097 rebuilt the
layout from synthesis and ended in SIGNOFF PASS with nothing pending; r16 rebuilt the same
netlist and layout byte for byte.

**Release 1.0 is commit e4291fa** (tag v1.0), signed off by its release run r12 (a clean
checkout, an empty build folder, `make signoff` with `--release`, then `make views`), which
ended in SIGNOFF PASS in both modes at SS, TT and FF.

## Targets and measured results

Figures are sign-off's own (run r15 of commit fd9c097, routed layout with extracted
parasitics), unless the run column names another source. The clock figures come from
`scripts/clock_report.tcl` and the SLVT share from `scripts/vt_share.tcl`, both on the final
layout of r15. Release 1.0's figures are from run r12 of commit e4291fa.

| Target | Limit | Release 1.1 (r15) | Release 1.0 (r12) |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, func | 1111 ps (900 MHz), 3% uncertainty | WNS +48.0 ps, TNS 0 | +76.2 ps |
| Setup at SS, shift (10 ns) | 10 ns | WNS +760.8 ps | +748.9 ps |
| Hold at FF (both modes) | 10 ps uncertainty | WNS +15.9 ps | +19.0 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over, worst slew 262.8 ps of 320 | 278.3 ps |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | `clk_core` 303.3, `clk_tx` 95.4, `clk_rx` 114.2 ps at SS (192.4, 54.5, 66.3 at FF) (clock report) | 319.9, 95.8, 101.7 ps |
| Skew per domain, SRAM clock pins included | at most 80 ps | 42.2, 9.2, 11.9 ps at SS (clock report) | 42.6, 8.0, 8.4 ps |
| Regional gate clock pin arrival | at most 180 ps | 97.6 to 103.3 ps at SS, 66.1 to 67.8 ps at FF (clock report) | 98.9 to 108.5 ps |
| Spread of the five gates | at most 40 ps | 5.7 ps at SS, 1.7 ps at FF (clock report) | 9.6 ps |
| Enable slack of the gates | positive at SS and FF | setup at least +511.5 ps (SS), hold at least +146.2 ps (FF) (clock report) | +519.2, +141.0 ps |
| `clk_core` flops behind a regional gate | at least 70% | 88.0% (14,137 of 16,073) | 88.9% |
| Port budgets (message 550/500 ps, TX 3.7 ns, RX 6.5/6.5 ns) | as stated | in the SDC from the mean clock arrival; `sdc`, `slack`, `clocks` pass | pass |
| SLVT share of cells | at most 32% | 3.68% (3,590 of 97,502 cells) | 4.98% |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | 1.79% (11.3 mV, VSS), 1.31% (8.24 mV, VDD) | 11.5 mV, 7.4 mV |
| RX in to RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | 7 | 7 |
| Streaming (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | 6.01 | 6.01 |
| Update (`bench_update_column_cycles`) | at most 98,304 | 45,066 (22,533 cycles x 2 columns) | 33,520 |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | 5,243.4 um2 |
| Outline, locked (`die_area_um2`, `die_aspect_ratio`) | at most 37,658 um2, aspect 0.769 to 1.3 | 208.764 x 165.240 um = 34,496.2 um2, aspect 1.263; 58.8% utilization after routing | 37,657.8 um2, 1.265 |
| Outline of release 1.1 (project goals) | at most 34,496.2 um2, aspect 1.263 to 1.264 | met | not applicable |
| Synthesized cells (release 1.1 goal) | at most 82,000 | 81,088 | 96,678 |
| Signal routing layers | M1 to M7 | M2 to M7 used | same |
| DRC, LVS, antennas | clean | 0 router and 0 deck violations; LVS passes; the kit has no antenna rules | same |
| Netlist against RTL (`rtl`) | proved, random runs where not | 49,112 of 50,376 points proved, the rest on random runs with 0 differences | 1,218 on random runs |
| Coverage | 90% of lines and branches | 99.0% lines, 98.5% branches | same |
| Mutants | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 95.0% (19 of 20) | 93.3%, 95.0% |
| Workload power at SS | | 81.6 mW | 80.0 mW |

## Closed and open

Closed in release 1.1 (runs r15 and r16):

- The plan of the area recovery, its fourth attempt and their design reviews (design review,
  sections Review of the release 1.1 plan and Review of the fourth area attempt: findings A1 to
  A7 and B1 to B4, the listed weaknesses W1 and W2).
- The cell goal: 81,088 cells against 82,000; nothing is pending in `tb/pending` or
  `signoff/pending`.
- The RTL passes the locked top-level testbench unchanged (all twelve runs, on RTL and both
  netlists), the adaptation unit bench bit for bit at every `COLUMNS` from 2 to 6 (22,533 to
  15,531 cycles, each within 24,576 x 4 / `COLUMNS`, and within 23,000 at two columns), with
  coverage and mutants at their bars; the workload's `UPDATE_COUNT` reads 4 at its end
  (`make -f tb/bench.mk bench-update-count`). The buffer macro models now return x after an
  edge without an access, as the kit's model does, so the testbench sees the read cycle.
- The whole sign-off on the new outline in both modes at SS, TT and FF (r15, SIGNOFF PASS), the
  release run from a clean checkout (r16) and the read-back of every view. Our own checks
  (scan shift, four-state reset run, clock report) pass on the r15 layout.

Open:

- The outline was derived from the synthesis of the first three attempts (84,970 cells) and
  kept after the fourth: the floorplan check reads 54.4% placed utilization against the
  requirements' 56% (it holds 56 +- 2). An outline derived again would be about 3% smaller.
- The two mutant survivors 0 (`capture_allowed`) and 97 (`store_valid` for `back_new`) are
  judged equivalent by reasoning and port traces on the RTL of 1.0, not by proof (run record
  of r11); the engine around `store_valid` changed in 1.1 and the judgement was not repeated.
- 1,264 of the `rtl` check's 50,376 compare points rest on random runs rather than proof.
- The VSS drop (11.3 of 12.6 mV) still leaves the chip 1.3 mV; hold (+15.9 ps) was not timed
  with four instances flat.
- A capture that the kernel stops by ceasing to stream stalls with the capture clock gate open
  until the next start event (interface note, section Capture and update schedule).
- The reset value of `STEP_SIZE` (0x0100) converges slowly on the synthetic workload scene; the
  host sets it.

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
