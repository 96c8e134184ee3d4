Own checks
==========

Three checks of our own cover what the sign-off command does not measure. The
scan chains are shifted through in simulation, the block is run in four
states through its resets, and the clock trees are held to the clocking
targets of the specification. The make targets are in ``mk/own_checks.mk``:

.. code-block:: sh

   make scan-shift          # OWN_STAGE=placed, cts or final (default final)
   make reset-sim
   make clock-report        # OWN_STAGE as above
   make own-checks          # all three, each run even when another fails
   make own-checks-selftest # every bad case must fail

Each check fails on a miss and also whenever it cannot run: a missing
netlist, layout, SPEF, model, clock or regional gate, a table line that it
cannot read, a simulator error or a time-out. A pass is only taken from the
check's own PASS line together with a zero exit status. Outputs go to
``build/own_checks/`` and are never committed.

Scan shift
----------

The flow stitches eight chains and writes their order to
``scan_chains.tsv`` in its results folder (chain, position, instance). The
check reads that table with the netlist of the chosen stage. The netlist is
written from ``3_place.odb`` or ``4_cts.odb`` by the layout tool, or taken
from the flow's ``6_final.v``.

- ``scripts/scan_shift.tcl`` reads the table, requires chains 0 to 7 with
  positions counted from 0 without a gap, and requires every scan flop of the
  netlist to stand on a chain. It hands each chain's length and parity to the
  bench. On the final netlist of release 1.4 it also reads the spare stage's
  list (``build/spares/spares.csv``). Each spare flop named there must be a
  scan flop of the netlist, is taken out before the count and is counted in
  a line of its own (208 on the first 1.4 layout). Every other scan flop must
  still stand on a chain. A spare flop that an ECO has put into the function
  is listed with role ``used`` and must stand on a chain like any scan flop.
  With role ``used_unscanned`` it is taken out like a spare and printed by
  name, because scan can neither set nor read that flop of the function. A
  spare or ``used_unscanned`` flop that stands on a chain, or a role other
  than ``spare``, ``tie``, ``used`` and ``used_unscanned``, ends the check
  with ``cannot run``.
- ``scripts/scan_shift_tb.sv`` holds ``scan_en`` at 1, so every regional gate
  is open through its test enable, and runs ``clk_core``, ``clk_tx`` and
  ``clk_rx`` at 10 ns. Each chain is fed from its own 31-bit LFSR, so a
  shortened, lengthened or swapped chain shows. SDFH has only QN, so every
  stage inverts. A bit that enters chain ``i`` at edge ``n`` leaves
  ``scan_out[i]`` after edge ``n + L - 1``, inverted when the length ``L`` is
  odd. The bench compares 256 bits at every output, unknown values included.
- The kit's Verilog cell models are UDPs with timing checks and exist for
  RVT alone. ``scripts/scan_shift_cells.tcl`` therefore builds a zero-delay
  model of every cell of all three thresholds from its Liberty function. Its
  flops update on a nonblocking assignment, so a clock tree of buffers
  cannot race the data. Clock gates have no Liberty function, and every ICG
  size gets a latch that is open while ``CLK`` is low. The macros use the
  project's models.

Four-state reset runs
---------------------

``make reset-sim`` runs ``tb/reset_xcheck.sv`` on the RTL and on the
synthesized netlist (``build/flow/synth/im2c.v``), both from an unknown state.
The three resets are asserted together at power-up, each for exactly its
minimum length (Deggendorf-IM2C interface, Clocks and resets), and each pin
rises on the falling edge after its last low rising edge:

============== ==================
Reset          Rising edges low
============== ==================
``rst_core_n`` 64 ``clk_core``
``rst_tx_n``   8 ``clk_tx``
``rst_rx_n``   8 ``clk_rx``
============== ==================

The bench then reads ``ID`` over the message port, streams TX and RX beats,
applies the RX, TX and core resets one after another alone in traffic, and
reads ``ID`` again. From the end of a domain's first reset on, its outputs are
sampled at every falling edge of its clock:

=================== ========= ===========================================
Output              Clock     Must be known
=================== ========= ===========================================
``msg_in_tready``   clk_core  always
``msg_out_tvalid``  clk_core  always
``msg_out_tlast``   clk_core  always
``msg_out_tdata``   clk_core  while ``msg_out_tvalid`` is high
``rx_out_tvalid``   clk_rx    always
``rx_out_tdata``    clk_rx    while ``rx_out_tvalid`` is high
=================== ========= ===========================================

The run also fails unless both reads return ``0x494D3243`` and RX beats
leave at ``rx_out``, so that the data outputs were in fact sampled while
valid.

Clock report
------------

``make clock-report`` runs ``scripts/clock_report.tcl`` in one OpenROAD
session at SS and one at FF, on the DEF of the chosen stage with the
functional SDC and clocks propagated. The final stage reads the flow's
extracted ``6_final.spef``. The placed and clock tree stages have no SPEF, so
their parasitics are estimated from the placement with ``flow/setrc.tcl``.
The script follows each clock from its port through every cell with one
output. A register clock pin or a macro clock pin ends a branch, and a
gate's ``CLK`` pin continues on ``GCLK``, which marks the branch as gated.

================== ======================================================= ==========
Item               Measured as                                             Limit
================== ======================================================= ==========
insertion delay    latest rising arrival at any sink of the domain         350 ps
skew               latest minus earliest of those arrivals                 80 ps
gate arrival       rising arrival at each regional gate's ``CLK`` pin      180 ps
gate spread        latest minus earliest of the five gate arrivals         40 ps
enable slack       setup slack at each regional gate's ``ENA`` pin         above 0
gated share        ``clk_core`` flops behind a gate over all of them       70 %
clock pin slew     worst slew at every pin of the trees                    the SDC's
================== ======================================================= ==========

Arrivals are the late ones, with the SDC's derates, at the corner of the
session. Sinks are every register clock pin and every macro clock pin that
the clock reaches, so the SRAM clock pins count towards insertion and skew.
The gated share counts flops alone, and the ten macros are left out. The pin
slew is measured only where the SDC sets ``set_max_transition -clock_path``.
The functional SDC sets none at present, and the report then says so. The
report also fails when one of ``u_cg_filter0``, ``u_cg_filter1``,
``u_cg_kernel``, ``u_cg_capture`` or ``u_cg_adapt`` is not found, when a gate
that is not one of them is found, when a clock has no tree cell, and when a
clock reaches a pin that is not a clock pin.

Where a SPEF is read, every driver of a clock tree net must be fully
annotated by it, or the report fails.

The hand-off view is
``build/own_checks/clock_report/STAGE/clock_report.csv``, with the columns
corner, item, name, value, limit and result for both corners. Beside it,
``sinks_SS.csv`` and ``sinks_FF.csv`` give the latency of every sink.

Bad cases
---------

``make own-checks-selftest`` runs every check on its bad input and fails
unless each check fails with the planted fault named.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure seen
   * - scan shift
     - placed netlist copied with the scan input of the middle flop of chain 3 taken from two
       places up (``tests/cases/bad_scan_shift/break_chain.tcl``)
     - ``SCAN SHIFT FAIL: 1 of 8 chains wrong``, 126 of 256 bits wrong on chain 3
   * - scan shift
     - chain table with a short line (``tests/cases/bad_scan_shift/bad_table.tsv``)
     - ``cannot run``, line 3 named
   * - reset run
     - RTL copy in ``build/`` whose response queue count keeps its value through reset
       (``tests/cases/bad_reset/unreset_out_count.sed``)
     - ``msg_out_tvalid`` unknown in 1,825 samples, ``msg_in_tready`` in 1,734, no read answered
   * - reset run
     - RTL without the macro and clock gate models
     - simulator error, no PASS line
   * - clock report
     - small layout with one gate behind twelve buffers, a flop behind twenty, a late enable,
       a missing gate and a 10 ps clock path limit (``tests/cases/bad_clock/``)
     - 11 misses, among them insertion 725.6 ps, skew 637.9 ps, gated share 25 %, gate arrival
       470.9 ps, enable slack -83.9 ps, ``u_cg_adapt`` missing and spread 370.6 ps
   * - clock report
     - the small layout with a SPEF that annotates one net (``tests/cases/bad_clock/tiny.spef``)
     - 37 ``clk_core`` tree drivers without parasitics
   * - clock report
     - absent DEF
     - ``cannot run``

Results
-------

Figures from the routed layout of the flow at commit 3232e6a, built with flow
settings that were still being changed in the work tree, and from the
synthesized netlist of the same RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Stage
     - Result
   * - scan shift
     - placed, clock tree, final
     - pass: chains 0 to 4 of 2,890 flops, 5 of 2,888, 6 of 100 and 7 of 193, 256 bits each
   * - reset run
     - RTL and netlist
     - fail: ``msg_out_tlast`` unknown in 84 of 1,512 samples, from the core release until the first response
   * - clock report
     - final, SS
     - fail: 30 ``clk_core``, 1 ``clk_tx`` and 2 ``clk_rx`` tree drivers only partly annotated by the SPEF
   * - clock report
     - final, FF
     - fail: the same drivers

Apart from the bare nets, every target was met on the final layout:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Limit
   * - ``clk_core`` insertion delay
     - 269.7 ps
     - 160.3 ps
     - 350 ps
   * - ``clk_core`` skew
     - 42.6 ps
     - 24.0 ps
     - 80 ps
   * - ``clk_tx`` insertion delay and skew
     - 99.5 and 8.1 ps
     - 57.6 and 5.1 ps
     - 350 and 80 ps
   * - ``clk_rx`` insertion delay and skew
     - 97.8 and 6.8 ps
     - 56.5 and 4.9 ps
     - 350 and 80 ps
   * - gate arrival
     - 51.7 to 53.5 ps
     - 30.0 to 31.1 ps
     - 180 ps
   * - gate spread
     - 1.7 ps
     - 1.1 ps
     - 40 ps
   * - least enable slack
     - 623.3 ps
     - 840.8 ps
     - above 0
   * - gated share
     - 88.9 %
     - 88.9 %
     - 70 %

The share counts 15,464 of 17,400 ``clk_core`` flops behind a gate.

The SPEF names the trunk, delay and macro clock nets (``clock_trunk_root``,
``clock_delay_0`` and so on) exactly like the buffers that drive them. The
timer reads their internal nodes as pins of those buffers, drops them with a
warning, and leaves the nets partly annotated. An extraction in a session of
our own on the same layout gave gate arrivals within 2 ps of those from the
SPEF (51.6 against 53.5 ps at ``u_cg_filter0``, SS), so the figures above
hold. The miss stays listed until the flow gives those nets names of their own.

``msg_out_tlast`` is driven by the head of the response queue, which has no
reset, so it stays unknown until the first response is written while
``msg_out_tvalid`` is low. This miss stays listed until the control unit
gives the queue's last flags a reset value.

At the clock tree stage the parasitics are estimates from the placement and
read far above the extracted figures (483.3 ps insertion and 91.5 ps skew at
SS on an earlier tree, with four gates above 180 ps). Only the final stage is
judged for the hand-off.

Checks of the speed grades
--------------------------

Release 1.3 is one layout judged at 1 GHz and at 900 MHz, and these checks
cover what the two sign-off configurations do not:

.. code-block:: sh

   make clock-report-900       # the clock report with the 900 MHz grade file read first
   make check-frozen           # outline, pins and upper grid against release 1.2
   make check-frozen-selftest  # a pin moved by one pitch, no reference, no grid
   make ir-rails               # each rail's drop at 900 MHz against release 1.2
   make ir-rails-selftest      # a report with VDD over, and no report
   make bench-grades           # the testbench at 1.000 and 1.111 ns, seeds 1 to 6
   make bench-status-edges     # status register edges against the interface note
   make bench-poll-sweep       # every point of the poll's reads, both periods
   make bench-poll-sweep-1.2   # release 1.2's testbench must fail the sweep
   make layout-1g-paths        # endpoints within 100 ps of failing at 1 GHz, by class
   make check-design-grade     # design_1g.json against its generator and design.json
   make check-design-grade-selftest  # a changed plusarg, period or clock section, and no file

**Floorplan freeze.** The chip takes release 1.3 in the place of release
1.2, so the new layout must keep 1.2's outline, signal pins and upper supply
grid. ``scripts/floorplan_freeze.py check`` compares a DEF with
``flow/floorplan_1_2.txt``, which ``scripts/floorplan_freeze.py extract``
wrote from the routed DEF of release 1.2 (commit f2a93ee). It compares the
die area, each of the 224 signal pins (layer, shape, location and
orientation) and their order along each edge (72 on the north, 68 on the
east, 17 on the south, 67 on the west), the 68 M8 and M9 shapes of the VDD
and VSS pins, the 68 straps on M8 and M9, 1,725 strap vias and the two via
definitions between M7, M8 and M9. Every difference is a MISS line. A missing
file or section, a count that differs from the one declared, or a line that
is not understood means the check cannot run, which fails too. It takes about
2 s on a routed DEF of 2.5 million lines. CI runs it on the placed DEF,
because the grid is built at the floorplan. In its bad case
``msg_in_tvalid`` is moved by one pin pitch (96 units along the north edge)
in a copy of the placed DEF, and the check must fail with a MISS line that
names the pin. On 1.2's own DEF the check passes; on the first 1.3 layout,
whose pins the placer had placed anew, it failed on 103 pins (run r19).

**Drop per rail.** Sign-off gives the worse rail's drop as ``ir_drop_mv``, on
which the 900 MHz configuration has its goal. ``scripts/ir_rails.py`` reads
each rail's drop from the 900 MHz run's report, as its share of the 630 mV
SS supply (the report rounds the mV figure to three digits), and holds VDD
to 8.241 mV and VSS to 11.276 mV, the figures of release 1.2's run r18. Its
bad cases are a report with VDD at 8.54 mV and a missing report. On the
first 1.3 layout signed off at both grades (run r19, trial d) it failed on
VDD, 8.243 mV.

**Testbench at both periods.** Sign-off runs the testbench at the
first clock's period of the design file that the configuration names, so the
900 MHz configuration runs it at ``clk_core`` 1.111 ns (``design.json``) and
the 1 GHz configuration at 1.000 ns (``design_1g.json``).
``make bench-grades`` runs its twelve runs at both periods and seeds 1 to 6
outside sign-off (144 runs, ``BENCH_GRADE_SEEDS``) and prints the goal
figures of each. ``make bench-start-events`` shows the start events of
``fifo_faults`` at 1.000 ns beside the testbench's notes, as in design review
row D17.

**Status poll.** ``make bench-status-edges`` binds a trace of the status
registers into the twelve runs at both periods and checks the edges that the
interface note gives (Where requests meet, READ of status words across a
start event, and commit against a start event): ``RESTARTS``,
``STATUS.pairing`` and ``PAIR_INDEX`` move at the edge after the restart
pulse, ``START_PAIR`` with ``PAIR_INDEX`` from 0 to 1, ``START_RX`` one edge
after ``STATUS.pairing`` rises, ``COMMIT_INDEX`` with ``COMMIT_COUNT``.
``make bench-poll-sweep`` splices ``tb/probe_poll_sweep.svh`` into a copy of
the testbench as a thirteenth run, ``poll_sweep``, which sign-off does not
run. It places start events, first pairs, first RX samples and commits at
every point of the poll's reads (specification, section Testbench poll of the
status words), prints the point that each fell on, and compares every
pairing that the testbench records with the block's start registers. It
passes on no wrong record, no miss and no edge against the note, since the
edge trace is bound into it too. ``SWEEP_RTL`` and ``SWEEP_TB`` take another
design or testbench. ``make bench-poll-sweep-1.2`` runs it on release 1.2's
testbench and must see it fail. ``make bench-planted`` plants four faults of
the start registers in copies of ``rtl/`` (``tests/faults``) and runs the
twelve runs at both periods, and ``make bench-compare-1.2`` sets sign-off's
bench, coverage and mutants of release 1.2's testbench beside the present one
at 1.111 ns.

**Design file of the 1 GHz grade.** ``design_1g.json`` is generated by
``scripts/design_grade.py`` from ``design.json`` (``make design_1g.json``) and
committed with it. It equals ``design.json`` in every key, value and line but
``clk_core``'s ``period_ns`` and ``target_ns``, which are 1.000. JSON holds no
comment, so the generator's usage text says this instead.
``make check-design-grade`` writes the file afresh in
``build/checks/design_grade/`` and compares it byte for byte with the
committed one. It then parses both JSON files and prints a MISS line for
every key that differs, other than those two, and for a period that is not
1.000. A missing file, ``clocks`` section or ``clk_core`` entry means that
the check cannot run, which fails too. The bad cases are copies of the
committed file changed by the sed scripts in ``tests/cases/bad_design_grade/``
(a seed added to the ``fifo_faults`` run, the ``clk_core`` period back at
1.111 ns, the ``clocks`` section renamed) and a file that does not exist. The
check must fail on each with the line that names the fault. CI runs the check
and its bad cases.

**Programs of the sign-off.** ``make signoff`` begins with ``make
signoff-programs``, which looks up each program that its stages and own
checks run (``SIGNOFF_PROGRAMS`` in the Makefile: the four tools named in
``tools/flow.mk``, the sign-off command, OpenROAD, KLayout, Verilator,
SymbiYosys with Yosys and its solvers, ``patch``, git and the shell's tools),
the Python of ``PYTHON_EXE`` with its klayout module and the flow scripts in
``FLOW_HOME``. It names every one that is missing in one line and stops the
sign-off before the first stage. ``make signoff-programs-selftest`` adds a
program that does not exist and empties ``PYTHON_EXE``; the check must fail
and name both. CI runs the selftest.

Checks of release 1.4
---------------------

The spare layout is judged by its own sign-off configurations at both
grades, and every check of the lists above runs on the 1.4 layout and its
final netlist, not on the 1.3 database that the spare stage starts from.

**Floorplan freeze on release 1.4.** Sign-off's ``[frozen]`` table of the
spare configurations holds the outline, the pins and their order, and the
M8 and M9 wires and vias of 1.4 to those of release 1.3. It compares with
1.3 alone, never with release 1.2. ``make check-frozen`` therefore keeps its
whole comparison with 1.2, whose floorplan the chip was planned against, on
the 1.4 layout. No item that it judges against 1.2 is judged by sign-off, so
it gives none up.

**Spare cells.** Release 1.4 adds clusters of spare gates and flops to the
routed layout, each with its inputs on tie cells of its own. Sign-off sees
them only as more cells, so ``scripts/spare_check.py`` measures them on the final DEF against
the figures of the specification, section Spare cells. It reads the
DEF, the stage's spare list (``instance,master,cluster,role``) and the kit
LEFs, and uses cell centres throughout.

.. code-block:: sh

   make spare-check              # SPARE_DEF and SPARE_LIST against the plan's figures
   make spare-check-cluster-out  # the same layout without cluster SPARE_OUT_CLUSTER must fail
   make spare-check-selftest     # the small layout and its bad variants, in CI

- Every cluster must hold exactly the cells of ``SPARE_CLUSTER``, and there
  must be ``SPARE_COUNT`` clusters.
- A cluster's region is the unit and clock domain of the register nearest to
  its centre. We trace each register's ``CLK`` net back through buffers,
  inverters and clock gates to its port rather than trust names. Every unit
  with 20 registers or more needs ``SPARE_MIN_UNIT`` clusters, and each domain
  its own minimum from ``SPARE_MIN_DOMAIN``. The reset synchronizers are
  below 20 and are listed as exempt.
- For each gate and flop master of the cluster, the largest Manhattan
  distance from any register to the nearest spare of that master must stay
  within ``SPARE_REACH_UM``.
- A change of two or three gates takes them from one cluster, so every
  register must also lie within ``SPARE_REACH_UM`` of a whole cluster,
  measured to the cluster's farthest free spare.
- Each tie net may drive at most ``SPARE_TIE_LOADS`` pins and carry at most
  ``SPARE_TIE_LENGTH_UM`` of routed wire, summed over its ROUTED and NEW
  paths. A tie net without wire fails, because the stage must route it. A
  tie net that reaches anything but a spare input of its own cluster fails,
  and so does a spare input that is not on such a net.

An ECO that wires a spare into the function writes ``used`` in place of
``spare`` for it, or ``used_unscanned`` for a flop that it leaves off the
scan chains. The check treats both roles alike. A used spare still counts
in its cluster's content and centre, but not toward the reach of its
master, because it is no longer available. Its inputs may be on any net,
and a tie net of its own cluster may still drive the inputs that the ECO
left tied. The used spares are printed by cluster. Any other role ends the
check with ``cannot run``.

A missing file, a master in no LEF, a spare of the list absent from the DEF
or a net statement that the reader does not understand ends the check with
``cannot run``. On the final layout of release 1.3, which holds no spares,
the check reads 218,368 components and 111,848 nets in about 3 s, traces
16,426 registers (16,073 on ``clk_core``, 231 on ``clk_rx`` and 122 on
``clk_tx``) and fails on the count, as it must.

The small layout in ``tests/cases/spare_check/`` has 34 registers in
``u_filter0`` (``clk_core``, half of them behind a clock gate), ``u_ingress``
(``clk_tx``) and a reset synchronizer, with three clusters of two inverters,
a NAND2, a scan flop and a tie cell of each kind. The selftest runs it with
a reach of 10 um, 6 loads and 5 um of wire per tie, and 3 clusters.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``good``
     - none
     - ``SPARE CHECK PASS``
   * - ``cluster_out``
     - cluster ``c1`` and its tie nets taken out
     - fail on count, unit and domain minimum and reach (14.3 um)
   * - ``tie_loads``
     - the low tie of ``c0`` also drives the NAND2's ``A``
     - fail on tie loads alone (7)
   * - ``dropped``
     - ``c1`` taken out of ``good`` by ``--drop-cluster``
     - the same failure as ``cluster_out``
   * - ``used``
     - the first inverter of ``c1`` rewired between two ``u_filter0``
       flops and listed as ``used``
     - ``SPARE CHECK PASS``
   * - ``unmarked``
     - the same rewiring with the inverter still listed as ``spare``
     - fail on spare inputs
   * - ``used_reach``
     - ``D`` and ``QN`` of the scan flop of ``c1`` rewired, the flop listed
       as ``used_unscanned``
     - fail on reach alone (14.2 um)
   * - ``bad_role``
     - the NAND2 of ``c2`` listed with role ``reserved``
     - ``cannot run``

Not checked
-----------

- The scan shift runs with zero delay, so it proves the connections and the
  order of the chains but not their timing, which sign-off's shift mode
  covers. Capture and scan-in of a pattern into the functional logic are not
  simulated.
- The reset runs use one seed and one set of clock phases. Random start
  states and resets in every cycle of a transfer are the testbench's.
- The clock report reads the flow's SPEF, not the fresh extraction that
  sign-off makes.
