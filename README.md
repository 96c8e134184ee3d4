# Deggendorf-IM2C

Deggendorf-IM2C is the transmit-leakage IM2 canceller of an FDD transceiver. It models the
second-order intermodulation term that two transmitters leak into one receive path, fits the
model to the received signal with an LMS loop on the leakage taps and an RLS loop on the kernel
weights, and subtracts the estimate from every RX sample. The block is one flat ASAP7 level with
ten SRAM macros and three asynchronous clocks (`clk_core` at 900 MHz or 1 GHz, `clk_tx` at 122.88 MHz,
`clk_rx` at 61.44 MHz), timed in two modes, functional (`func`) and scan shift (`shift`).
The specification, the interface note, the crossing note, the floorplan note and the
integration note for the chip team are in `doc/`, and the run records in `runs/`.

![Routed layout of release 1.5 with a red ring at each of its 99 spare clusters, record run r25 (commit 609f118)](runs/r25_final.png)

**Release 1.5 is commit 68f29b5, signed off by its release run r26.** It is release 1.4 with
two faults of the RTL mended, on a new layout. An RX stream that starts after TX or resumes
after a gap is now paired at most one estimate later than one that runs from the start event
(before m = 0 the estimate queue overruns at a fourth estimate, where it used to take up to
eight and pair m = 0 up to six RX samples later), and a TX or RX reset that overlaps a core reset no
longer counts a start event (the clk_tx and clk_rx sides of the FIFOs make no flush request
of their own while their reset finds the core's request). The interface note gives both rules
(sections Streaming, pairing and start events, and Clocks and resets), and the testbench's
runs fifo_faults and reset_all test them: both fail on the RTL of 1.4 at every seed and both
periods. The change adds four flops, so the block was synthesized, placed and routed again,
and the spare stage (`make spares`) placed 99 clusters of 20 cells on the new layout. Outline,
pins, constraints and M8 and M9 grid are 1.4's. The record run r25 ended in SIGNOFF PASS for
`signoff/im2c_1g_spares.toml` (1 GHz) and `signoff/im2c_spares.toml` (900 MHz) and passed every
own check at both grades; r26 ran `make signoff THREADS=6 SIGNOFF_OPTIONS=--release` on a clean
clone of 68f29b5 with `build/` linked to a new, empty folder (run record r26). What the chip
team must do again is in the integration note (section Release 1.5): every view is new, and
77 fast port arcs take hold margin against 1.4's, up to 40.6 ps. No ECO script or metal
change was retired: the spare stage and its grid bridges at the stacked macros run on the new
layout as they did on 1.3's.

- **Release 1.4** is commit 6d7d5a9 (release run r24): the layout of 1.3 with 104 spare
  clusters and the grid mended at the stacked macros (`make release-1.4`).
- **Release 1.3** is commit 51efdec (release run r22): release 1.2's function on a layout that
  closes at `clk_core` 1.000 ns, signed off at 1 GHz and 900 MHz.
- **Release 1.2** is commit f2a93ee (release run r18): release 1.1 with one functional ECO, the
  capture abort when the kernel stops (interface note, section Capture abort when the kernel stops).
- **Release 1.1** is commit 17148f4 (release run r16).
- **Release 1.0** is commit e4291fa (run r12).

`make release-1.0` to `make release-1.4` rebuild the earlier releases, each in
`build/release_1_x/` from its own commit with that commit's make (1.4 in 8.6 minutes at
`THREADS=6`, its DEF and views equal to r24's byte for byte, the GDS but for the dates in its
headers); every release run stays its release's sign-off. Against the present lock, which 1.0
to 1.2 predate, their `signoff lock` fails; their own checkouts carry no lock.
`signoff/im2c_1g.toml` and `signoff/im2c.toml` judge the routed database before the spare
stage; they were not run on this layout, and their rows in `runs/signoff.csv` are r22's.

## Targets and measured results

Figures are sign-off's own on the routed layout with extracted parasitics, unless the row names
another source: for 1.5 from its record run r25 (working tree of 609f118; the release run r26
from a clean clone of 68f29b5 gives every figure the same), for 1.4 from its
release run r24, at 1 GHz where the grades differ unless the row says otherwise. The clock
figures come from `scripts/clock_report.tcl`, the SLVT share from `scripts/vt_share.tcl` and the
spare figures from `scripts/spare_check.py` on the final layout, run by `make signoff` in the
same run.

| Target | Limit | 1.5 at 1 GHz (r25) | 1.5 at 900 MHz (r25) | Release 1.4 (r24) |
|---|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, func | period, 3% uncertainty | WNS +49.9 ps at 1000 ps | +157.6 ps at 1111 ps | +57.0 ps at 1000 ps, +164.7 ps at 1111 ps |
| Setup at SS, shift (10 ns) | 10 ns, raw reset and crossing bounds of one `clk_core` period | +649.5 ps | +760.5 ps | +619.6 ps, +730.6 ps |
| Hold at FF (both modes) | 10 ps uncertainty | +19.9 ps | +19.9 ps | +17.4 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | same layout | 0 pins over |
| Insertion delay per domain, SRAM clock pins included | at most 350 ps | `clk_core` 308.6, `clk_tx` 99.0, `clk_rx` 98.6 ps at SS (193.5, 56.6, 57.3 at FF) | same layout | 320.3, 98.4, 98.9 ps |
| Skew per domain, SRAM clock pins included | at most 80 ps | 36.2, 10.5, 6.7 ps at SS (27.6, 6.7, 4.7 at FF) | same layout | 54.5, 7.8, 7.3 ps |
| Regional gate clock pin arrival | at most 180 ps | 95.6 to 102.6 ps at SS, 64.6 to 67.3 ps at FF | same layout | 94.9 to 109.4 ps, 62.5 to 75.9 ps |
| Spread of the five gates | at most 40 ps | 6.9 ps at SS, 2.8 ps at FF | same layout | 14.5, 13.4 ps |
| Enable slack of the gates | positive at SS and FF | setup at least +506.3 ps (SS), hold at least +145.9 ps (FF) | setup at least +614.0 ps, hold +145.9 ps | +469.8 ps, +577.5 ps; +148.0 ps |
| `clk_core` flops behind a regional gate | at least 70% | 88.0% | 88.0% | 88.0% |
| Port budgets (message 550/500 ps, TX 3.7 ns, RX 6.5/6.5 ns) | as stated | met (sign-off's `constrained` and `sdc` checks) | met | met |
| Port arcs against 1.4 (`make views-compare-1.4`) | | 77 of 217 fast arcs take hold margin, the most 40.6 ps (`scan_out[0]`) | same views | reference |
| SLVT share of cells | at most 32% | 7.32% (7,426 of 101,514 cells) | same layout | 4.12% |
| Static IR drop per rail at SS | at most 2% (12.6 mV) | 1.68% (10.558 mV, VSS), 1.16% (7.29 mV, VDD) | 1.52% (9.566 mV, VSS), 1.05% (6.60 mV, VDD) | 10.543, 7.283 mV; 9.552, 6.598 mV |
| Drop against 1.2 (project goal at 900 MHz, `make ir-rails`) | VSS at most 11.276 mV, VDD at most 8.241 mV | not applicable | met (VSS 9.566 mV, VDD 6.60 mV) | met |
| Workload power at SS | | 89.9 mW (leakage 2.114 mW) | 82.6 mW (leakage 2.106 mW) | 89.2, 82.0 mW (leakage 1.899 mW) |
| Spare cells (`make spare-check`) | the stage's count, 20 cells a cluster | 1,980 cells in 99 clusters; every unit and both small domains hold clusters | same layout | 2,080 in 104 |
| Reach of the spares | every register within 22 um of a spare of each kind and of a whole cluster | SPARE_REACH | same layout | 20.22 um, 21.65 um |
| Tie nets of the spares | at most 10 loads and 15 um of wire | 396 nets, 10 loads, 12.85 um at most | same layout | 416 nets, 12.25 um |
| Cells of the routed database kept (`frozen`, goals) | none moved or removed; at most 600 nets rerouted | 0 moved, 0 removed, 600 nets rerouted; M8, M9, V7, V8 unchanged | same layout | 0, 0, 667 |
| RX in to RX out (`bench_rx_latency_cycles`) | at most 10 `clk_rx` cycles | 7 | 7 | 7 |
| Streaming in the burst run, `clk_tx` at 5.2 ns (`bench_stream_cycles_per_pair`) | at most 7.0 core cycles a pair | 5.98 (at 1.000 ns) | 6.01 | 5.98, 6.01 |
| Update (`bench_update_column_cycles`) | at most 98,304 | 45,066 | 45,066 | 45,066 |
| Testbench at the grade's period, seeds 1 to 6 (`make bench-grades`) | every run passes | 72 of 72 | 72 of 72 | 72 of 72 |
| Macro area (`macro_area_um2`) | at least 5,100 um2 | 5,243.4 um2 | same | same |
| Outline, locked (`die_area_um2`, `die_aspect_ratio`) | at most 37,658 um2, aspect 0.769 to 1.3 | 208.764 x 165.240 um, aspect 1.263; 60.07% utilization after routing | same layout | 60.73% utilization |
| Outline, pins and M8/M9 grid of 1.2 (`make check-frozen`) | unchanged | CHECK_FROZEN | same layout | unchanged |
| Synthesized cells (project goal) | at most 88,000 | 82,935 (synthesis at 1.000 ns) | same | 87,346 |
| Signal routing layers | M1 to M7 | M2 to M7 | same | same |
| DRC, LVS, antennas | clean | 0 deck violations; LVS passes; the kit has no antenna rules | same | same |
| Netlist against synthesis (`equiv`) and RTL (`rtl`) | proved, random runs where not | passed | passed | passed |
| Coverage | 90% of lines and branches | 99.1% lines, 98.6% branches | 99.0%, 98.5% | 99.0%, 98.5% |
| Mutants | 85% of 30, 70% of 20 control | 93.3% (28 of 30; mutant 13 survives at 1.000 ns, Open), 95.0% (19 of 20) | 96.7% (29 of 30), 95.0% (19 of 20) | same |

At the rated `clk_tx` a pair stays 11 cycles in a filter half, so every cycle counts as busy
and `FILTER_BUSY_CYCLES` / `FILTER_PAIRS` equals the arrival interval, 8.14 cycles at 1.000 ns
and 7.32 at 1.111 ns; the limit of 7 is measured in the testbench's burst run (specification,
section Budgets, Streaming).

## Closed and open

Closed for release 1.5 (record run r25, release run r26):

- An RX stream that starts after TX or resumes after a gap: before m = 0 the estimate queue
  overruns at a fourth estimate, so m = 0 meets two or three estimates where it met up to eight
  (interface note, section Streaming, pairing and start events). The RX gap part of fifo_faults
  (eight gaps of 12 to 59 RX cycles and four late RX starts, each pairing's lag from TX pair
  `START_PAIR` + 1 to RX sample `START_RX` against four start events with RX running, the
  overruns in each gap, the cancelled outputs) fails on the RTL of 1.4 at seeds 1 to 6 at both
  periods (lags of 5.3 to 8.6 RX periods against references of 2.6 to 3.5) and passes on 1.5.
- A TX or RX reset that overlaps a core reset counts no start event: the clk_tx and clk_rx
  sides of the three FIFOs make no flush request while their reset finds the core's, so the
  core side sees exactly one flush per core reset. The interface note (section Clocks and
  resets, Resets together) gives the overlap in edges of the TX or RX clock after the core
  release edge: the first or earlier adds none, the third or later adds one, the second either.
  The overlap sweep of reset_all (38 rounds of TX, RX and both pins across the core reset and
  its release) fails on 1.4's RTL at seeds 1 to 6 at both periods and passes on 1.5.
- The documents: the streaming figure is the burst run's, the update figures are the present
  design's (N = 17 + 14 S + 251 L + 48), the tap gradient shifts each product, `COMMAND.clear`
  clears the indices and `UPDATE_CYCLES`, the first load of P is clamped, the reciprocal's seed
  and accuracy are given as the RTL has them, `STATUS.pairing` after a kernel stop, beats lost
  after resets together (up to the fourth edge of each stream clock after the last release,
  `make bench-reset-loss`), a READ of count 0, and the first request after a core release.
- The layout of 1.5 signed off at both grades, recorded in r25 (`runs/signoff.csv`), with
  every own check passed at both grades; the release run r26 repeats it from a clean clone.
  The lock holds 25 files (the RTL files outside this repair, both limits files and the
  testbench's packages and modules but `tb/im2c_tb.sv`), and `signoff lock` passes.

Closed for release 1.4 (record run r23, release run r24):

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
- At 1 GHz the VSS drop (10.558 mV in 1.5) leaves the chip 2.04 mV of the 2%, where 1.3 left
  0.98 mV (integration note, section Release 1.5).
- Mutant 0 (`~capture_active` stuck at 1 in `capture_allowed`) survives: a unit proof shows that
  its extra start can reach neither `STATUS`, the gate enable nor the restart sequencer during a
  restart; the rest of its equality is not proved, and no test at the ports can tell it.
- 1,252 of the `rtl` check's register next states rest on random runs rather than proof
  (r25; 1,251 in r22 to r24, 1,260 on release 1.2's layout in r17 and r18).
- The outline of 1.1 is kept; the floorplan check holds placed utilization to 56 +- 2%.
- Hold was not timed with four instances flat. The 1.5 fast view takes hold margin from the chip
  at 77 port arcs against 1.4's, the most 40.6 ps (`make views-compare-1.4`), so the chip must
  time hold at the ports again with the 1.5 views (integration note, section Release 1.5).
- The reset value of `STEP_SIZE` (0x0100) converges slowly on the synthetic workload scene; the
  host sets it. The spares can change it in metal (specification, section Spare cells), and
  no change has been made.
- The spares cannot serve every change: on the 1.4 layout 43 of the registers with less than
  110 ps of setup slack at 1.000 ns had their nearest NAND2 or XOR2 beyond 15 um (not counted
  again on 1.5), so a change there may need new base layers; a whole bus cannot take a new stage (`clk_tx` holds 8 spare flops, `clk_rx` 10); and a
  used spare flop is not on a scan chain unless the change stitches it in.
- The stage places every register within 18 um of a cluster centre, which alone guarantees
  26.5 um; the 22 um bound rests on `make spare-check` of the final layout.
- The frozen table and goals of the next, metal-only ECO are planned (specification, section
  Spare cells) but not written; `make spare-check-cluster-out` refuses a cluster whose spares
  an ECO has used. A change planned on the 1.4 database must be worked again on 1.5's.
- After a gap or a late RX start, m = 0 can meet three estimates where a stream running from the
  start event meets two, so its lag can exceed the largest lag with RX running by one RX period
  plus the half-period step that the estimates' phase takes at each start event. The gap part of
  fifo_faults accepts lags from 1.0 below the largest reference to 2.0 above the smallest, so
  the lag alone cannot show one extra queued estimate; the count of overruns in each gap (at
  least one per 14 pairs without RX) is what catches the RTL of 1.4. The interface note's
  "about every 12 pairs" is the testbench's measurement (11 to 12).
- The overlap sweep of reset_all holds the core reset at exactly 64 cycles and `CONTROL` at 0,
  releases no TX or RX reset during the core reset, and reads `RESTARTS`, `UNDERRUNS` and
  `OVERRUNS` only; at the second edge after the core release either count passes (2 to 5 rounds
  a run).
- The workload and adapt_edges start RX 4 TX cycles after the first TX beat, so that the first
  RX beat meets two or three estimates at both periods; the margin is 6 to 7 ns on each side,
  and about 6 core cycles more latency from TX to the estimates would make them fail.
- `signoff/im2c_1g.toml` and `signoff/im2c.toml`, which judge the routed database before the
  spare stage, were not run on the 1.5 layout; their rows in `runs/signoff.csv` are r22's.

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
one line that counts the steps that passed and failed. `.ci/run` on a clean clone of 09dec09 with
an empty environment but `PATH` passed its 18 steps in 24.2 minutes, beside the release run r26;
the later commits change documents and run records only.
`make signoff` builds the routed database to GDS, runs the spare stage on it (`make spares`),
writes the views of the spare layout, runs the whole sign-off of both grades on it and our own
checks at both (`SIGNOFF_OPTIONS=--release` for a release run, `--record` in a run of its own).
The routed database that it builds on the way is the one that `signoff/im2c_1g.toml` and
`signoff/im2c.toml` judge. `make views` writes the hand-off views of both grades and `make views-check` reads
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
