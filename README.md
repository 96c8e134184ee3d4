# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), and it is timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note and the floorplan are in `doc/`, and the run records in
`runs/`.

![Placed layout of the first full placement](runs/r02_placed.png)

The design is not signed off. The figures below rest on the placed layout. The flow has since
gained the clock trees, routing and the GDS, but no routed result is recorded here yet, and the
whole sign-off run is still to come. Every open item stands in `signoff/pending`.

## Targets and measured results

The figures come from a run of `make ci` in a clean clone of commit 94327a5 ("CI" below), with
the layout placed and the clocks ideal at SS, unless the run column names the run record r02
(commit 76b341c) in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup at SS, 5% OCV | 1111 ps (900 MHz) | WNS +39.9 ps, ideal clocks | CI |
| `clk_tx`, `clk_rx` setup at SS | 8138 ps, 16276 ps | WNS +3095.4 ps, +8423.7 ps | CI |
| Hold at SS and FF | 10 ps uncertainty | WNS +20.0 ps at SS, ideal clocks; FF not measured yet | CI |
| Setup uncertainty | 3% of each period | 33.3, 244.1, 488.3 ps in the SDC, sign-off `sdc` passes | early sign-off, CI |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | not measured yet | |
| Skew per domain, SRAM clock pins included | at most 80 ps | not measured yet | |
| Regional gate clock pin arrival | at most 180 ps | not measured yet | |
| Spread of the five gates | at most 40 ps | not measured yet | |
| Enable slack of the gates, SS and FF | positive | not measured yet | |
| `clk_core` flops behind a regional gate | at least 70% | not measured yet | |
| Message port budget | 550 ps in, 500 ps out | in the SDC from the mean clock arrival, `sdc` passes | early sign-off, CI |
| TX budget | 3.7 ns in | in the SDC, `sdc` passes | early sign-off, CI |
| RX budgets | 6.5 ns in, 6.5 ns out | in the SDC, `sdc` passes | early sign-off, CI |
| SLVT share of cells | at most 32% | 3.76% of 103,374 cells | r02 |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | not measured yet | |
| RX in to cancelled RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | not measured yet (the bench does not pass) | |
| Streaming (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | not measured yet (the bench does not pass) | |
| Update (`bench_update_column_cycles`) | at most 98,304 | not measured yet (the bench does not pass) | |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | r02 |
| Outline aspect ratio | at most 1.3 | 1.263 (die 218.65 x 173.07 um) | `check_floorplan.py`, CI |
| Utilization at the floorplan | 56% | 56.0% | `check_floorplan.py`, CI |
| Signal routing layers | M1 to M7 | M2 to M7 in the flow's settings | `check_floorplan.py`, CI |
| Synthesized cells | at most 150,000 (1.5 x 100,000 planned) | 97,638 | CI synthesis |

## Closed and open

Closed:

- Constraints for both modes. An early sign-off run passes `sdc`, `constrained` and
  `exceptions` at every corner, and `crossings` passes on the placed layout with every
  crossing listed in `signoff/im2c.toml`.
- The placed layout meets the floorplan and scan targets (`scripts/check_floorplan.py`) and has
  no unconstrained endpoint, unmatched SDC query, illegal macro or loose supply pin
  (`scripts/check_place.tcl`).
- The netlist after global placement, with the scan chains stitched, is proved equal to the RTL
  (CI).

Open:

- The top-level bench does not pass yet, so coverage, mutants and the bench figures are open.
- Clock trees, routing, the IR drop, DRC, LVS and the whole sign-off run in both modes.

## Test command

```
make ci
```

`.ci/run` installs what the run uses and calls it. `make ci` runs the sign-off command on the
sources (`lock,design,bench`), the flow through placement, the two own checks on the placed
layout, the early sign-off run on the placed DEF, the equivalence check of the netlist after global
placement, and the own checks on their bad cases under `tests/cases/`. It ends with one line that
counts the steps that passed and failed. In a clean clone on 2 threads it took 15 minutes, of
which the early sign-off run took 9, with the bench not yet committed. CI runs on 8 threads.

## Tools

The project needs the installed `signoff` command, OpenROAD (for the own checks and the layout
picture), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3, Tcl and GNU
make. The synthesis, place-and-route, simulation and equivalence tools, their versions and the
step that each one runs are given in `tools/README.rst`.
