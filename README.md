# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz or 1 GHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note, the crossing note, the floorplan note and the
integration note for the chip team are in `doc/`, and the run records in `runs/`.

![Routed layout of release 1.4 with a red ring at each of its 104 spare clusters, release run r24 (commit 6d7d5a9)](runs/r24_final.png)

**Release 1.4 is commit 6d7d5a9, signed off by its release run r24.** It is release 1.3 with
spare cells for changes in metal only: a scripted stage on the routed 1.3 database (`make
spares`, `flow/spares.tcl`) adds 104 clusters of 20 cells (1,664 spare gates and flops and
416 tie cells, 1.5% of the logic area) into free sites, moves no cell of 1.3, and closes the
grid's gaps at the stacked SRAM macros below M8, which lowers the drop by about 1 mV on each
rail. Function, RTL, constraints, outline, pins and M8 and M9 grid are 1.3's. The layout is
signed off at both speed grades by its own configurations, 1 GHz (`signoff/im2c_1g_spares.toml`)
and 900 MHz (`signoff/im2c_spares.toml`), whose frozen table holds 1.3's ports, pins, outline,
clock tree, placement and logic, spares excepted, and its M8 and M9 wires and vias. r24 ran
`make signoff THREADS=6 SIGNOFF_OPTIONS=--release` on a clean clone of 6d7d5a9 with `build/`
linked to a new, empty folder: both configurations ended in SIGNOFF PASS under the release bars
with nothing pending, and every own check passed at both grades (run record r24; the record run
was r23). The plan and its review are in the specification (section Spare cells), the floorplan
note (sections Spare cells and Grid at the east RX macros) and the design review (section Review
of the spare-cell plan); what the chip team gets is in the integration note (section Release 1.4).

- **Release 1.3** is commit 51efdec (release run r22): release 1.2's function on a layout that
  closes at `clk_core` 1.000 ns, signed off at 1 GHz and 900 MHz (`signoff/im2c_1g.toml` and
  `signoff/im2c.toml`, which still judge the 1.3 database that the same make builds).
- **Release 1.2** is commit f2a93ee (release run r18): release 1.1 with one functional ECO, the
  capture abort when the kernel stops (interface note, section Capture abort when the kernel stops).
- **Release 1.1** is commit 17148f4 (release run r16).
- **Release 1.0** is commit e4291fa (run r12).

`make release-1.4` rebuilds release 1.4 from its own commit in `build/release_1_4/`, to its GDS
and the hand-off views of both grades (8.6 minutes at `THREADS=6`; the DEF and every view equal to
r24's byte for byte, the GDS but for the dates in its headers). `make release-1.0` to `make release-1.3` rebuild the
earlier releases in the same way, each in `build/release_1_x/` with its own commit's make; every
release run stays its release's sign-off. Against the present lock, which 1.0 to 1.2 predate,
their `signoff lock` fails; their own checkouts carry no lock.

## Targets and measured results

Figures are sign-off's own on the routed layout with extracted parasitics, unless the row names
another source: for 1.4 from its release run r24 (the layout of the record run r23, rebuilt from
commit 6d7d5a9), for 1.3 from its release run r22, at 1 GHz where the grades differ unless the
row says otherwise. The clock figures come from `scripts/clock_report.tcl`, the SLVT share from
`scripts/vt_share.tcl` and the spare figures from `scripts/spare_check.py` on the final layout,
run by `make signoff` in the same run.

| Target | Limit | 1.4 at 1 GHz (r24) | 1.4 at 900 MHz (r24) | Release 1.3 (r22) |
|---|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, func | period, 3% uncertainty | WNS +57.0 ps at 1000 ps | +164.7 ps at 1111 ps | +57.0 ps at 1000 ps, +164.7 ps at 1111 ps |
| Setup at SS, shift (10 ns) | 10 ns, raw reset and crossing bounds of one `clk_core` period | +619.6 ps | +730.6 ps | +619.5 ps, +730.5 ps |
| Hold at FF (both modes) | 10 ps uncertainty | +17.4 ps | +17.4 ps | +17.4 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | same layout | 0 pins over, worst slew 217.1 ps of 320 |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | `clk_core` 320.3, `clk_tx` 98.4, `clk_rx` 98.9 ps at SS (202.7, 57.1, 57.8 at FF) | same layout | 320.1, 98.4, 98.9 ps |
| Skew per domain, SRAM clock pins included | at most 80 ps | 54.5, 7.8, 7.3 ps at SS (34.0, 5.5, 5.3 at FF) | same layout | 54.3, 7.8, 7.3 ps |
| Regional gate clock pin arrival | at most 180 ps | 94.9 to 109.4 ps at SS, 62.5 to 75.9 ps at FF | same layout | same |
| Spread of the five gates | at most 40 ps | 14.5 ps at SS, 13.4 ps at FF | same layout | same |
| Enable slack of the gates | positive at SS and FF | setup at least +469.8 ps (SS), hold at least +148.0 ps (FF) | setup at least +577.5 ps, hold +148.0 ps | +469.9 ps, +577.6 ps; +148.0 ps |
| `clk_core` flops behind a regional gate | at least 70% | 88.0% | 88.0% | 88.0% |
| Port budgets (message 550/500 ps, TX 3.7 ns, RX 6.5/6.5 ns) | as stated | met (sign-off's `constrained` and `sdc` checks) | met | met |
| Port arcs against 1.3 (`make views-compare-1.3`) | | 75 of 217 fast arcs take hold margin, each by less than 0.05 ps | same views | reference |
| SLVT share of cells | at most 32% | 4.12% (4,355 of 105,705 cells) | same layout | 4.20% |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | 1.67% (10.543 mV, VSS), 1.16% (7.283 mV, VDD) | 1.52% (9.552 mV, VSS), 1.05% (6.598 mV, VDD) | 11.624, 8.217 mV; 10.530, 7.443 mV |
| Drop against 1.2 (project goal at 900 MHz, `make ir-rails`) | VSS at most 11.276 mV, VDD at most 8.241 mV | not applicable | met | met |
| Workload power at SS | | 89.2 mW (leakage 1.899 mW) | 82.0 mW | 89.2, 82.0 mW (leakage 1.896 mW) |
| Spare cells (`make spare-check`) | plan: 104 clusters of 20 cells | 2,080 cells, 224.4 um2; every unit and both small domains hold clusters | same layout | none |
| Reach of the spares | every register within 22 um of a spare of each kind and of a whole cluster | 20.22 um (XOR2x1), 21.65 um to a whole cluster | same layout | |
| Tie nets of the spares | at most 10 loads and 15 um of wire | 416 nets, 10 loads, 12.25 um at most | same layout | |
| Cells of 1.3 kept (`frozen`, goals) | none moved or removed; at most 667 nets rerouted | 0 moved, 0 removed, 667 nets rerouted; M8, M9, V7, V8 unchanged | same layout | |
| RX in to RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | 7 | 7 | 7 |
| Streaming (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | 5.98 (at 1.000 ns) | 6.01 | 5.98, 6.01 |
| Update (`bench_update_column_cycles`) | at most 98,304 | 45,066 | 45,066 | 45,066 |
| Testbench at the grade's period, seeds 1 to 6 (`make bench-grades`) | every run passes | 72 of 72 | 72 of 72 | 72 of 72 |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | same | same |
| Outline, locked (`die_area_um2`, `die_aspect_ratio`) | at most 37,658 um2, aspect 0.769 to 1.3 | 208.764 x 165.240 um, aspect 1.263; 60.7% utilization after routing | same layout | 60.1% utilization |
| Outline, pins and M8/M9 grid of 1.2 (`make check-frozen`) | unchanged | unchanged | same layout | unchanged |
| Synthesized cells (project goal) | at most 88,000 | 87,346 (synthesis at 1.000 ns) | same | same |
| Signal routing layers | M1 to M7 | M2 to M7 | same | same |
| DRC, LVS, antennas | clean | 0 deck violations; LVS passes; the kit has no antenna rules | same | same |
| Netlist against synthesis (`equiv`) and RTL (`rtl`) | proved, random runs where not | passed | passed | passed |
| Coverage | 90% of lines and branches | 99.0% lines, 98.5% branches | same | same |
| Mutants | 85% of 30, 70% of 20 control | 93.3% (28 of 30; mutant 13 survives at 1.000 ns, Open), 95.0% (19 of 20) | 96.7% (29 of 30), 95.0% (19 of 20) | same |

## Closed and open

Closed in the release run r24 (commit 6d7d5a9):

- Release 1.4 signed off: from a clean clone and an empty build folder, both spare
  configurations end in SIGNOFF PASS under the release bars with nothing pending, and every own
  check of the full list passes at both grades on the 1.4 layout and netlist (run record r24).
  The lock holds the RTL of 1.3 beside both limits files and the testbench (36 files, `signoff
  lock` passes, and CI runs it first).

Closed for release 1.4 (record run r23):

- The plan: the changes that the spares must serve, worked on the 1.3 netlist with the cells
  they take, the set's kinds and count, the 22 um reach from the cost of its wire at 1.000 ns and
  SS, the tie limits, clock joins, scan, holding and power (specification, section Spare cells).
  Its review: rows S1 to S21, each answered (design review, section Review of the spare-cell
  plan).
- The spare stage (`make spares`) and its own configurations with a frozen table and goals;
  both recorded in r23. `make signoff` now judges 1.4, and every own check runs on its layout;
  the scan-shift check takes the 208 spare flops by the stage's list.
- The own check of the spares (`make spare-check`): by kind and region, reach from every
  register, tie loads and wire. It fails the 1.4 layout with a cluster taken out
  (`make spare-check-cluster-out`, in `make signoff`) and its small layouts (in CI).
- The grid warnings at the east RX macros: the stacked macros' overlapping halos left macro
  rails unreached and six M5-M6 vias uncut; the drop rested on that metal, and the spare stage
  closes the gaps below M8 (floorplan note, section Grid at the east RX macros). The 1 GHz VSS
  drop fell from 11.624 to 10.543 mV.
- The fast views of 1.4 take less than 0.05 ps of hold margin from the chip against 1.3's at
  any port (`make views-compare-1.3`), so a chip that timed 1.3 need not time port hold again.

Closed for release 1.3 (runs r19 and r20):

- The plan: release 1.2's layout timed at 1 GHz with sign-off's settings (481 endpoints, worst
  -59.7 ps, all logic and message input paths), the failing endpoints by unit and class, the
  budget of a 1 GHz cycle, the fixes and their cost, power and drop at both grades, the cell goal
  (specification, section Speed grade at 1 GHz for release 1.3). Its review: findings D1 to D17,
  each answered (design review, section Review of the 1 GHz speed grade plan).
- No RTL change: synthesis at 1.000 ns and the flow's repair close every path.
- The grid below M8: the macro grid's M5 straps at 1.44 um instead of 2.16 um, so that the
  900 MHz drop stays under 1.2's on both rails (it was 0.002 mV over on VDD with 1.2's grid, r19).
- One layout signed off at both grades, both configurations SIGNOFF PASS with nothing pending and
  recorded (r20, and r21 with the corrected testbench). Own checks at both grades pass: clock report with the gate table at SS and FF,
  gated share, SLVT share, scan shift through 8 chains, the four-state reset runs on the RTL and
  the final netlist, the capture-gate probe on the RTL and the final netlist, the reset runs in
  the abort window, the survivor proofs, the floorplan freeze, and the views of both grades read
  back (`make views-check`).

Closed in run r21 (testbench and 1 GHz configuration, no RTL change):

- The interface note's rows on a READ of status words across a start event and on a commit
  against a start event (section Where requests meet), read from the RTL and confirmed by the edge
  trace of `make bench-status-edges` (0 rule misses in the twelve runs at both periods).
- The testbench's poll takes a pairing only from a read in which `RESTARTS` has not moved, and
  places each commit in its grid by `COMMIT_INDEX` against `PAIR_INDEX` (specification, section
  Testbench poll of the status words; the diff against 1.2 is `runs/r21_testbench.diff`). Three
  more testbench faults found at six seeds are corrected there too. `fifo_faults` passes at
  1.000 ns with seeds 1 to 3 and at 1.150 ns with seed 3, and `make bench-grades` passes 144 runs.
- `make bench-poll-sweep` places start events, first pairs, first RX samples and commits at each
  point of the poll's reads: 155 pairings recorded right at both periods, where release 1.2's
  testbench records 15 wrong (`make bench-poll-sweep-1.2`). `make bench-planted` plants four
  faults of the start registers: the runs catch both value faults at both periods, and the sweep
  catches all four.
- Mutants and coverage of both testbenches at 1.111 ns are equal (`make bench-compare-1.2`). The
  review of the correction: rows P1 to P19, each answered (design review, section Review of the
  testbench poll correction).
- The 1 GHz configuration names `design_1g.json`, so sign-off judges its function at 1.000 ns.

Open:

- Mutant 13 (bit 1 of the egress FIFO write side's synchronized read pointer inverted) survives
  the twelve runs at 1.000 ns, while `fifo_faults` catches it at 1.111 ns. `make
  bench-egress-fill`, outside the twelve runs, catches it at both periods.
- A `RESTARTS` counted less than ten edges late cannot be seen in one read of the status block, so
  the runs pass that planted fault; the sweep's edge trace catches it.
- An adaptation commit that a snapshot delays past pair 0 of a new grid would be placed after a
  start event that follows within one poll; no run makes one.
- At 1 GHz the VSS drop (10.54 mV in 1.4) leaves the chip 2.06 mV of the 2%, where 1.3 left
  0.98 mV (integration note, section Release 1.4).
- Mutant 0 (`~capture_active` stuck at 1 in `capture_allowed`) survives: a unit proof shows that
  its extra start can reach neither `STATUS`, the gate enable nor the restart sequencer during a
  restart; the rest of its equality is not proved, and no test at the ports can tell it.
- 1,251 of the `rtl` check's register next states rest on random runs rather than proof
  (r22, and the same 1,251 in r23 and r24; release 1.2's layout left 1,260 in r17 and r18).
- The outline of 1.1 is kept; the floorplan check holds placed utilization to 56 +- 2%.
- Hold was not timed with four instances flat. The 1.3 fast view takes hold margin from the chip
  at 128 port arcs, the most 33.0 ps (`make views-compare-1.2`), so a chip that has timed only
  1.2 must time hold at the ports again with the 1.3 or 1.4 views (integration note, section
  Release 1.3).
- The reset value of `STEP_SIZE` (0x0100) converges slowly on the synthetic workload scene; the
  host sets it. The spares of 1.4 can change it in metal (specification, section Spare cells), and
  no change has been made.
- The spares cannot serve every change: 43 of the registers with less than 110 ps of setup slack
  at 1.000 ns have their nearest NAND2 or XOR2 beyond 15 um, so a change there may need new base
  layers; a whole bus cannot take a new stage (`clk_tx` holds 8 spare flops, `clk_rx` 10); and a
  used spare flop is not on a scan chain unless the change stitches it in.
- The stage places every register within 18 um of a cluster centre, which alone guarantees
  26.5 um; the 22 um bound rests on `make spare-check` of the final layout.
- The frozen table and goals of the next, metal-only ECO are planned (specification, section
  Spare cells) but not written; `make spare-check-cluster-out` refuses a cluster whose spares
  an ECO has used.

## Test command

```
make ci
```

`.ci/run` installs what the run uses and calls it. `make ci` first compares the locked files
(`signoff lock`) and reads both spare configurations, then runs the sign-off command on the
sources with the 1 GHz configuration (`lock,design,bench,coverage,mutants`) and the 900 MHz
configuration (`lock,design,bench`), the capture-gate probe on `rtl/`, the flow through
placement at the 1 GHz constraints, the own checks on the placed layout (placement, floorplan
and the freeze against 1.2), the early sign-off run of both grades on the placed DEF, the
equivalence check of the netlist after global placement, the check of the 1 GHz design file,
the status-edge trace, the poll sweep and the egress fill on `rtl/`, and the own checks on their
bad cases, the spare check's small layouts among them. Sign-off runs each grade's testbench at
the `clk_core` period of the design file that its configuration names: 1.111 ns in
`design.json` and 1.000 ns in `design_1g.json`, which `scripts/design_grade.py` generates from
`design.json` (`make design_1g.json`, checked by `make check-design-grade`). `make ci` ends with
one line that counts the steps that passed and failed. `.ci/run` on a clean clone of 3093b4c with
an empty environment but `PATH` passed its 18 steps in 16.4 minutes, beside the release run r24, and on
a clean clone of cbc9500, which adds `make release-1.4`, in 17.0 minutes.
`make signoff` builds the 1.3 layout to GDS, runs the spare stage on it (`make spares`), writes
the views of the 1.4 layout, runs the whole sign-off of both grades on it and our own checks at
both (`SIGNOFF_OPTIONS=--release` for a release run, `--record` in a run of its own). The 1.3
database that it builds on the way is the one that `signoff/im2c_1g.toml` and `signoff/im2c.toml`
still judge. `make views` writes the hand-off views of both grades and `make views-check` reads
them back. `make plan-1g-timing` and `make plan-1g-paths` time release 1.2's layout at 1 GHz for
the 1.3 plan.

## Tools

The project needs the installed `signoff` command, OpenROAD (for the own checks and the layout
picture), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, KLayout (the GDS merge)
and a Python with KLayout's module in `$PYTHON_EXE` (the views' read-back), Verilator (the
probes), SymbiYosys with Yosys, `yosys-smtbmc`, `yosys-abc`, `yices-smt2` and `z3` (the proofs),
`patch` (the planted faults), git (release 1.2's testbench and the release targets), Python 3,
Tcl, GNU make and the shell's tools (`timeout`, `gzip`, `sha256sum`, awk, sed). The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step that each one
runs are given in `tools/README.rst`. `make signoff` first checks every one of these
(`make signoff-programs`) and stops with a message that names each one missing; CI runs
`make signoff-programs-selftest`, which must see the check fail on a missing program.
