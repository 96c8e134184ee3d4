Deggendorf-IM2C design review
=============================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below was
shown with a concrete failing case. The plan was then fixed, and the table
gives the fix and the testbench run (``+test=NAME``) or script that covers
it. A second review of the plan brought the four cases at the end, whose
suggested fixes the design adopted before the RTL was written.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The address, chip-enable and write-enable registers of the
       single-port capture macros sat behind the capture gate. Once a capture
       ends the gate closes, the address stays at 255, and every read of the
       update returns the same word.
     - high
     - These registers run on ungated ``clk_core`` beside their macros,
       selected by the half that a capture owns. Write data stays on the
       capture gate, the read landing registers in adaptation.
     - ``workload`` (taps and weights after each commit against the model);
       ``scripts/clock_report`` (gated share after the move)
   * - R2
     - With TX1 off and its gate closed, the regressor kept adding the frozen
       output of filter 1, a bias on every value. A half switched back on used
       a stale history, and cancelling switched back on met estimates queued
       before the bypass.
     - high
     - A half that is off counts as zero, from a flag sampled at a pair
       boundary. A reopened half clears its history and counts from its 12th
       fresh pair. Cancelling switched on is a start event.
     - ``tx_switch``
   * - R3
     - After reset the host wrote taps with both transmitters off. Every beat
       was accepted but no tap flop was clocked, so the taps stayed at zero
       and LMS could not leave zero. A commit with TX1 off missed half 1.
     - high
     - A write or commit raises the target's enable and waits two cycles for
       the gate to open. The adaptation parameters live in ungated control.
     - ``gated_writes``
   * - R4
     - A commit at a pair boundary fell inside a kernel computation, so one
       estimate mixed old and new weights at a point that moved with the
       crossing phase. A snapshot stalled by ``msg_out_tready`` across a
       commit returned values of both sets.
     - medium
     - Shadow sets, filters swapping at one pair boundary, the kernel swapping
       by a set tag that travels with the data, ``COMMIT_INDEX``, and a commit
       that waits for the last word of a snapshot.
     - ``workload`` (every RX out sample across three commits);
       ``snapshot_commit``
   * - R5
     - An RX reset of minimum length lost about 6 samples while the kernel
       kept queueing, so RX sample m met estimate m - 6 from then on. A TX
       reset that lost an odd number of pairs moved the decimation phase.
     - high
     - A flush of any stream FIFO is a start event: queue flushed, capture
       aborted, decimation phase reset, egress on bypass until pairing
       starts again.
     - ``reset_tx``, ``reset_rx``
   * - R6
     - With plain synchronizers the ports stayed open for up to three edges
       after a reset was asserted. An RX pointer cleared while its reset flag
       crossed on its own let the core see 91 entries and replay stale data.
     - high
     - The reset synchronizer output gates the ports on the edge at which the
       logic resets (assertion synchronized as well, see case 4 below). The
       FIFO flush raises a flag first, and pointers clear only after the far
       side has acknowledged.
     - ``reset_core``, ``reset_tx``, ``reset_rx``, ``reset_all``
   * - R7
     - RLS was under-budgeted. Four passes over a 36-bit term need 19 x 19
       multipliers, a sample needs about 118 products, and the reciprocal was
       not counted. A radix-2 divider gives 25,200 cycles, over 24,576, and six
       columns give 106,950 column-cycles, over 98,304.
     - medium
     - 19 x 19 multipliers, a reciprocal by table and two Newton steps, and
       the RLS chain run beside the columns, one sample a slot, so an update
       takes 15,502 to 16,494 cycles at every ``COLUMNS`` from 2 to 6.
     - ``workload`` (``FIGURE update_column_cycles``); ``adapt_edges``
   * - R8
     - With the gates at 180 ps, the ICG and three buffer levels of the
       adaptation region reach 375 ps before wire delay, over the 350 ps
       insertion limit.
     - medium
     - A root buffer and one repeater level bring the gates to about 120 ps.
       Clock buffers and gates are LVT.
     - ``scripts/clock_report``
   * - R9
     - The stage budget of 850 ps held only with SLVT flops. SDFHx1 in RVT
       leaves about 789 ps, and 11,000 SLVT flops would use 20 points of the
       32% SLVT limit.
     - medium
     - A logic budget of 790 ps a stage with RVT or LVT flops. SLVT only on
       the worst paths.
     - placed timing at SS; ``scripts/vt_share``
   * - R10
     - The IR-drop limit was taken at the typical supply (14 mV). At SS it is
       12.6 mV, and the macro currents are 11% higher (44.4 mA for 28 mW).
     - low
     - The drop is analysed at SS with the stated macro powers, and the
       locked limits set the power corner to SS.
     - sign-off power and IR checks

The scan chains and the shift mode, which no finding touched, are covered by
``scripts/scan_shift``.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 38 22

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - Pairing started with an estimate only one cycle ahead of its RX
       sample, so a crossing jitter of one cycle made an RX sample find the
       queue empty. The late estimate then went to the next sample, and every
       later one was one sample late with no restart. A slow drift between
       the clocks filled the queue, and dropping the oldest estimate kept the
       pairing a queue depth late.
     - Adopted. Pairing begins with at least two estimates queued (one in
       reserve). An underrun, an overrun and a drift of the occupancy by more
       than one from its value at m = 0 are start events.
     - ``fifo_faults``; ``workload`` (no restart over three updates)
   * - 2
     - With all taps and weights reset to zero, y, the LMS gradient and the
       RLS gain are all zero, so every update commits zeros and nothing is
       ever cancelled. A bit-exact model does the same, so a comparison
       passes.
     - Adopted. Tap 5 of each half resets to 0x4000 (0.5) and the weights to
       zero. The reference model from reset shows the weights leaving zero at
       the first commit and all 24 taps at the second, for each transmitter
       alone and for both.
     - ``workload`` (from reset, no tap writes)
   * - 3
     - Both transmitters went off during a capture and one came back on later.
       No start event followed, so a stale estimate stayed queued, every
       later estimate was one sample late, and the interrupted capture mixed
       regressor values from before and after the gap.
     - Adopted. The kernel starting to stream (a transmitter on, and
       cancelling or adaptation on, from false to true) is a start event,
       with queue flush, capture abort, decimation reset and bypass.
     - ``tx_switch`` (both off during a capture, then one on)
   * - 4
     - ``rst_core_n`` fell just before a ``clk_core`` edge while the host held
       ``msg_in_tvalid``. An asynchronously asserted reset changed
       ``msg_in_tready`` inside the host's setup window, and the same untimed
       edge reached the egress write pointer, so the RX side could read stale
       entries before the flush flag arrived.
     - Adopted. Every reset synchronizer asserts and releases synchronously,
       and one synchronized signal drives both the logic reset and the port
       gating, so both stop on the same edge.
     - ``reset_core``, ``reset_tx``, ``reset_rx``, ``reset_all`` (an access at
       the assertion edge and in the first cycle after release)

Findings on the signed-off layout of run r10
--------------------------------------------

Run r10 passed sign-off in both modes. A reading of its constraints, records
and layout picture found the cases below, each now covered by a run or a
test. Figures are from run r11, which has these fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A ``[[crossing]]`` entry of scheme ``other`` named every source
       (``*``) in shift mode, a blanket exception that would have hidden a
       new crossing there. Sign-off's crossing check with ``-v`` showed that
       it searches only the functional mode and that the entry matched 0
       crossings.
     - low
     - The entry is removed. The synchronizer and reset entries cover all
       61 crossings, and each scan chain stays on one clock. The crossings
       note states this.
     - ``crossings`` in r11 (6 of 6 items)
   * - L2
     - The flow repaired hold at FF to 15 ps after the clock tree, on
       estimated wires, but sign-off read +10.3 ps at FF. The extracted
       wires took about 6 ps from the margin (the flow's own extraction read
       9.1 ps after routing), and the ECO stage mended hold only below 0, so
       nothing restored it. A top that times four instances flat reads a few
       ps less again. The worst paths were the ``rx_in_tdata`` inputs into
       the RX FIFO's write data registers.
     - medium
     - The ECO stage mends hold to 20 ps (``ECO_HOLD_SLACK_MARGIN``) on the
       extracted layout. Sign-off hold at FF is +19.0 ps in both modes, for
       3,600 more hold buffers.
     - ``slack`` in r11; ``eco.txt`` of the flow's reports
   * - L3
     - ``clk_core`` insertion delay was 334.2 ps at SS against 350 ps. The
       latest sinks were the capture macros (330 to 334 ps) and the centre
       tap's registers. The macro clock buffers were hung after the branch
       balance and slowed the centre tap branch, and a one-buffer step for
       a 15 ps gap put the ``u_cg_filter0`` branch 13 ps beyond the others.
     - medium
     - The macro clock pins are hung before the balance, and each branch is
       balanced by its latest sink without overshoot. Insertion is 319.9 ps
       at SS, set by the adaptation branch itself (the trunk and a tree four
       levels deep under the gate).
     - ``clock-report`` in r11; the run record of r11
   * - L4
     - Mutants 0, 22 and 97 survived and rested on reasoning alone.
     - low
     - Each was run again with port traces and in-design checkers on all 12
       bench runs, and with a directed sweep for mutant 0. None shows at a
       port or in a register read, so they stay listed with the reasons in
       the run record of r11. The design and the draw are unchanged.
     - ``mutants`` in r11 (28 of 30, 19 of 20 control)
   * - L5
     - The report excerpt of r10 held absolute paths of the build machine.
     - low
     - ``scripts/report_excerpt.py`` writes paths relative to the project
       and fails when one is left over.
     - the excerpt of r11
   * - L6
     - The run records gave no worst paths.
     - low
     - The record of r11 lists the five worst setup paths at SS and hold
       paths at FF with what bounds them.
     - the run record of r11
   * - L7
     - The floorplan note gave the first outline (core 212 x 167 um) and the
       clock figures of r04.
     - low
     - The note gives the frozen outline and the pins, macros, taps, scan
       chains and clock figures of r11.
     - the floorplan note

Review of the release 1.1 plan
------------------------------

The area recovery plan of release 1.1 (adaptation engine note, section Area
recovery plan) was reviewed as the requirements describe, by a reviewer who
had no part in it and worked from the requirements and the plan alone. The
reviewer recomputed the slot lengths and update cycles at two to six columns
with a slot model of the plan's claim rule and found them as planned (L = 86,
73, 65, 65, 60; N = 22,533 to 15,531), and worked an RLS overflow at step 41
and at step 57 inside a shared phase, a core reset in the middle of an
update, a capture during an update and the operand selection's timing
without finding a fault there. The findings, with the RTL's answer:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - At five columns, columns 2 to 4 own four real taps of six gradient
       places. A ring that moved only on real reads but held six places would
       hand taps 14, 15, 16, 19, 20 and 21 the wrong gradient.
     - high
     - None needed in the RTL: each column's ring holds only its real taps
       and moves only on their products and reads, so every pass and the
       read-out go round it once. The plan now says so.
     - adaptation unit bench at ``COLUMNS`` = 5, bit for bit (commit
       91c5547)
   * - A2
     - If a wait held off the gradient writes of products issued before it,
       the products issued at cycles 39 to 41 (four columns) and 36 to 41
       (six columns) would be lost in every slot; two columns never meet
       this, so the top-level testbench could not show it.
     - medium
     - None needed in the RTL: the gradient write and the tag's valid bit are
       cleared only for the cycle that waits and travel with the product. The
       plan now says so.
     - adaptation unit bench at ``COLUMNS`` = 4 and 6, bit for bit
   * - A3
     - The products of columns 0 and 1 now drive the RLS sums across the
       engine, a path that the plan's timing list left out; no stage can be
       added at six columns (65 cycles a slot against 63).
     - medium
     - The plan names the path; the layout shows its slack.
     - sign-off run r13, worst setup paths
   * - A4
     - The smaller outline changes an outline that the locked limits fix.
     - medium
     - None needed: the locked goals are a die area of at most 37,658 um2
       and an aspect ratio of 0.769 to 1.3, which the new outline meets; the
       new die area and aspect ratio stand as goals of the project's own
       configuration beside them.
     - sign-off ``goals`` and the floorplan check in CI
   * - A5
     - The plan's rule for a sample that ends at step 41 gave the wrong cycle
       count at three, four and six columns (update 3 at four columns: 16,886
       cycles, not the 16,882 of the 1.0 rule).
     - low
     - The plan states the rule once: the slot then lasts max(pass end,
       ``RLS_START`` + 43) + 1 cycles.
     - adaptation unit bench at every ``COLUMNS``, exact cycle counts
   * - A6
     - The plan gave the die area as 34,495.9 um2; 208.764 x 165.240 um is
       34,496.16 um2.
     - low
     - Corrected in the plan, the specification and the goal (34,496.2).
     - sign-off ``goals``
   * - A7
     - The plan's note on the grid had the strap current backwards: at the
       same pitch a smaller die has fewer straps, each carrying more
       current.
     - low
     - Reworded; the drop is checked against 12.6 mV.
     - sign-off ``ir`` in run r13
   * - W1
     - The locked top-level testbench checks ``UPDATE_COUNT`` only against
       the commits it saw. With the counter stuck at 3 the workload still
       passed; an update longer than the wait before the read of
       ``UPDATE_CYCLES`` would also pass with too small a figure.
     - medium
     - The testbench is locked and stays as it is; this is a listed
       weakness. A probe bound into it prints the counter at the end of the
       workload and must read 4, and the unit bench holds an update at two
       columns to 23,000 cycles.
     - ``make -f tb/bench.mk bench-update-count`` (reads 4; failed on the
       stuck counter, as it must); adaptation unit bench window check

Review of the fourth area attempt
---------------------------------

The fourth area attempt (adaptation engine note, section Fourth attempt) was
reviewed in the same way, by a reviewer who had no part in it and worked from
the requirements and the plan alone. The reviewer worked the conjugate flag
through waits, claims and the passes with a real b, each register that now
loads in every cycle against the RLS schedule (an early end at step 41,
back-to-back samples, the 1/lambda run at the start of an update, a
four-state start), a capture in the other half, a reset in the middle of an
update and the timing of the changed paths, and found no fault there. The
findings, with the answer:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The plan gave no read cycles. If the reads were registered at the
       end of cycles 0 and 1, the read data would be valid in cycles 1 and 2,
       and a prefetch in cycles 3 and 4 would take x from the kit's macro
       model.
     - high
     - The plan now gives the read pipeline: request registered in cycle 0
       (TX: 1), enable and address registered by the capture unit, the macro
       read at the end of cycle 2 (TX: 3), the word valid in cycle 3 (TX: 4)
       only, where the prefetch takes it. The project's macro models held
       their output, so the top-level testbench could not tell the cycle
       (W2); they now return x as the kit's do.
     - top-level testbench with the corrected models: 12 of 12 pass; with
       the RX prefetch one cycle late, workload and adapt_edges fail
   * - B2
     - If the TX write-data register took the even pair in one cycle and the
       odd pair seven cycles later, loading in every cycle would lose every
       even pair.
     - medium
     - None needed in the RTL: the even pair waits in a register of its own
       and the write-data register takes both pairs in the write cycle. The
       plan now says so.
     - top-level testbench, every run that checks captured TX data
   * - B3
     - The trials' spread (units outside the engine between 37,745 and
       38,656 cells over t1 and t3 to t7, and t5 1,124 cells over the sum of
       its parts) is as large as the 902-cell margin.
     - medium
     - The goal is judged on the synthesis of the landed RTL (the same
       netlist at 4 and 8 threads); a later RTL change is counted again.
     - sign-off ``goals`` (``synth_cells``) and the cell count of each
       synthesis
   * - B4
     - The plan said the engine loses 756 flops and that a new outline
       would be 4% smaller; the changes named remove 390 flops net, and
       2.5% less cell area gives about 2.5 to 3%.
     - low
     - Corrected from the synthesis and the floorplan check: 16,426 flops
       against 16,816, placed utilization 54.4%, a new outline about 3%
       smaller.
     - floorplan check in CI
   * - W2
     - The project's buffer macro models held their read data while
       ``ce_in`` was low, where the kit's model returns x. With them the
       top-level testbench passed an RTL whose RX prefetch takes the read
       data one cycle late (workload and adapt_edges, seed 1).
     - medium
     - Both buffer models now return x in every cycle after an edge without
       an access, as the kit's model does; their pins are unchanged.
     - top-level testbench and sign-off's ``bench`` and ``gatesim`` with the
       corrected models

Review of the release 1.2 ECO
-----------------------------

The plan of the functional ECO (interface note, section Capture abort when
the kernel stops; specification, section Functional ECO for release 1.2) was
reviewed by a reviewer who had no part in it and worked from the
requirements and the plan alone. The reviewer worked stops in each phase of
a capture, stops and restarts one cycle apart, stops against updates,
commits, snapshots, start events and a core reset, the gate's latch, the
restart table, the edge bounds and the cone count through the plan. The
findings, with the answer:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A stop after the last pair of a capture but before its last RX
       sample: if release 1.1 went on pairing RX samples after the stop, RX
       sample m = kP/2 + 255 would complete the capture there, while the
       patch aborts it once the regressor is empty.
     - high
     - None needed in the RTL: in both releases the kernel pairs RX samples
       and takes pairs only while ``stream_q`` is high, and ``stream_q``
       falls at edge 1, so release 1.1 cannot complete such a capture
       either. The plan did not define ``stream_q``; the interface note and
       the specification now do.
     - ``make compare-stop``: 304 stops at every edge from 12 before to 132
       after a capture's last pair, both stop kinds; 196 completed and 108
       aborted alike in both RTLs (1.1 stalled where 1.2 aborted)
   * - C2
     - The last write races the abort: if the block counts rose only when a
       write reached the macro, a capture completed by the write in flight
       in the cycle of ``capture_stop`` would be aborted with a count of
       255.
     - medium
     - None needed in the RTL: a count rises at the edge that ends the
       write's own cycle, and a cycle with a regressor value or a paired RX
       sample holds ``capture_stop`` low, so the counts are final when it
       rises. The specification now says so.
     - ``make compare-stop`` (the same sweep: stops in the cycle of
       ``done`` and one edge either side all complete in both RTLs);
       ``make bench-capture-gate``
   * - C3
     - The edge bounds were not derived: with ``stream_q`` undefined and the
       kernel term counted, A could reach edge 26 and the enable edge 28.
     - medium
     - The specification now derives them: the last pair is taken in cycle
       0, ``r_valid`` is in cycle 16, the kernel takes no regressor value
       after cycle 0 and is empty by cycle 10, so A is at most 18 and the
       enable is low from edge 19 at the latest.
     - ``make bench-capture-gate`` and ``compare-stop``: A between 9 and 18
       edges after edge 0 over every stop, the enable low from A + 1
   * - C4
     - Nothing shown held the capture enable high in cycle c + 1 after a
       restart issued in its first cycle; had it fallen, capture 0 of the
       new grid would start later than in release 1.1.
     - medium
     - None needed in the RTL: the hold term is ``restart_pending`` or
       ``restart_q``, and the grid term (``adapt``, ``stream_q``, grid at
       its point) holds from c + 2. The restart table now names both.
     - ``make compare-resume`` (112 resume times after an abort, the same
       restart edge in both RTLs) and ``compare-stop`` (commit case)
   * - C5
     - The note said no adaptation commit can be pending during a capture,
       but the kernel switches about 25 cycles after the capture's first
       pair, so ``STATUS.commit pending`` is 1 at the start of every
       capture.
     - low
     - The row now gives the outcome: a ``CONTROL`` word taken while the
       kernel's switch is pending is written after it, so a stop never
       meets a pending commit, in both releases.
     - comparison run ``compare-stop``, stops aimed 1 to 30 edges after a
       capture's start with a commit pending (each landed after the switch)
   * - C6
     - The plan gave no hold figures after the ECO, and the enable's setup
       slack moved by 43.7 ps although its register and wire were said to be
       unchanged.
     - low
     - The hold figures at FF and the setup figures at SS of the final ECO
       layout are measured on every changed endpoint and on the gate enable
       (run record of the ECO). The enable register now also feeds cells of
       the new restart cone, whose load moves its arrival.
     - sign-off ``slack`` and ``clocks`` on the ECO layout; ``make
       eco-paths``; the clock report at SS and FF
   * - C7
     - The read register of ``STATUS[1]`` was not shown to be
       ``out_data[*][1]``; the frozen table's "only the removed cells
       differ" cannot hold with reconnected pins; the source of ``done``
       was not stated.
     - low
     - The specification now names the output queue's bit 1 registers,
       says that the frozen table keeps placement, pins, ports, outline and
       clock tree but not the netlist, and that ``done`` comes from the
       counts.
     - sign-off ``equiv`` (a missing register fails it) and ``frozen`` on
       the ECO layout
   * - C8
     - The note did not say what the gate does after a start event that
       leaves the kernel stopped.
     - low
     - The note now says that the gate opens for the restart pulse only,
       in both releases.
     - ``make compare-stop``, restart cases: the gate opens 2 edges before
       the restart and closes 2 edges after it. This run cannot tell a
       restart that waits for the capture gate, since the filter gates are
       closed too; ``compare-resume`` does

Review of the 1 GHz speed grade plan
------------------------------------

The plan of release 1.3 (specification, section Speed grade at 1 GHz for
release 1.3) was reviewed by a reviewer who had no part in it and worked from
the requirements and the plan alone. The reviewer worked the worst path of
each class at 1.000 ns, the message port in both directions, each regional
gate's enable at SS and FF, hold at FF after the threshold and size swaps,
the IR drop with the scaled macro powers and the swaps' leakage, the SLVT
count, the cell goal, and the RX latency and streaming budgets, and
recomputed every table. The 1.3 figures in the answers are sign-off's on the
layout of run r20 (the final grid) unless a row names another source.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan says the flow closes at 1 GHz but gives no slack of a 1.3
       layout. On 1.2's layout the worst logic path carries 881 ps of logic
       and wire against a budget of about 690 ps, so the repair would have
       to find 120 to 160 ps a path.
     - high
     - The plan now gives the 1.3 figures. The 1 GHz mapping shortens the
       paths themselves: the worst logic path of 1.3 has 13 cells and
       770 ps of logic and wire, and setup is +57.0 ps at 1 GHz and
       +164.7 ps at 900 MHz, with no endpoint failing.
     - sign-off ``slack`` at both grades (r19, r20); ``make
       layout-1g-paths``
   * - D2
     - The worst logic path's CRPR of 34.0 ps looks larger than 5% derate
       on a 297.6 ps clock can give, and the port row's terms add to
       -59.1 ps, not -59.4 ps.
     - medium
     - The terms are the timer's own. Sign-off's setup report of that path
       lists "clock reconvergence pessimism 0.0340" and a slack of -0.0597
       ns; the timer takes CRPR from the late and early arrivals at the last
       common pin, slews included. The port row's terms are rounded from the
       timer's path report, whose 0.3 ps rest is not broken out. The plan
       says so.
     - sign-off setup report of the plan run
   * - D3
     - The budget's LVT column assumes LVT flops, which the plan rejects;
       the derate term takes 220 ps branches where the target allows
       350 ps; the table's 106 ps of clock-to-Q is not the measured 83 ps.
     - medium
     - The table now has one column for the RVT flops that are placed, the
       derate on 350 ps branches (35 ps), and 106 ps as the clock-to-Q at a
       heavy load, with the measured figures beside it.
     - specification, section Budget of a ``clk_core`` cycle at 1 GHz
   * - D4
     - The message input has not 420 ps but about 328 ps: the setup was
       left out, and the ungated control registers are clocked 60 ps before
       the mean arrival that the input delay counts from. ``msg_in_tvalid``
       misses on 1.2 at 1 GHz with no fix given.
     - high
     - The plan now states 329 ps (437 ps at 900 MHz). The 1.3 layout meets
       it: the worst message input path (``msg_in_tvalid`` to
       ``u_control.in_data[1][18]``, 8 cells, 275 ps) keeps +66.6 ps at
       1 GHz, and every message input keeps at least that. No register
       slice and no smaller budget is needed.
     - ``make layout-1g-paths`` (message port lines); sign-off ``slack``
   * - D5
     - The output budget of 470 ps has no stated reference, and no
       register-to-port slack is given.
     - medium
     - Both message port delays count from the mean clock arrival
       (``at_mean_arrival`` in the constraints), which the plan now says.
       The worst message output keeps +181.4 ps at 1 GHz on the 1.3 layout.
     - ``make layout-1g-paths``; sign-off ``slack`` and ``clocks``
   * - D6
     - Hold at FF is given only for 1.2. The swaps shorten short paths in
       the same cones, hold and setup repair can undo each other, and the
       chip's hold at the ports depends on the block's minimum arcs.
     - high
     - The flow repairs hold at FF after every setup repair and in the
       timing ECO on the routed layout. Hold on 1.3 is +17.4 ps at FF in
       both modes (period-independent, so the same at both grades), with
       setup met. The fast timing view is written in a session of its own
       and read back against the block. ``make views-compare-1.2`` compares
       the fast views port by port, taking each table's extreme: 128 arcs
       take hold margin from the chip, the most 33.0 ps (``scan_out[7]``
       minimum clock-to-output 158.3 to 125.3 ps, ``msg_out_tvalid`` 258.8
       to 228.9 ps, ``tx_tdata[10]`` hold 6.0 to 28.7 ps). The chip must
       time hold at the ports again with the 1.3 views; the integration
       note says so.
     - sign-off ``slack`` (hold) at both grades; ``make views-check``;
       ``make views-compare-1.2``
   * - D7
     - At 1 GHz the VSS drop leaves 0.16 mV of the 2%, where 1.2 left the
       chip 1.32 mV, and drops add at the chip.
     - high
     - The macro grid's M5 straps now stand at 1.44 um instead of 2.16 um
       (made for D9). The 1 GHz VSS drop falls from 12.44 to 11.62 mV
       (1.85%), which leaves the chip 0.98 mV of the 2%; the figure goes to
       the chip team in the integration note.
     - sign-off ``ir`` at both grades; integration note
   * - D8
     - The macro power in the table (56.6 and 62.7 mW) is about twice the
       28 mW that the limits state, and 62.7 mW is not 56.6 x 1000/900.
     - medium
     - The figure is sign-off's own macro power, which holds the access
       power that it computes for each macro on the workload as well as
       their leakage (1.29 mW, which does not scale with the clock). We
       compare like with like across releases and grades and do not change
       sign-off's method.
     - sign-off ``power`` (``macro_power_mw``)
   * - D9
     - At 900 MHz the VDD drop is 8.24 mV against 1.2's 8.24 mV, equal only
       at the reported resolution.
     - medium
     - The check now reads each drop as its share of the 630 mV supply.
       With 1.2's grid (r19) VDD was 8.243 mV against 1.2's 8.241 mV, a
       miss of 0.002 mV that the rounded figure hid. The macro grid's M5
       pitch went from 2.16 to 1.44 um at the floorplan, and the 900 MHz
       drops are now VSS 10.530 mV and VDD 7.443 mV (r20).
     - ``make ir-rails``; sign-off goal ``ir_drop_mv``
   * - D10
     - The 1 GHz synthesis adds 6,064 cells for 450 um2, mostly small
       cells; the plan gives no count by unit or type, does not name the
       netlist that the goal counts, and does not try a 1 GHz synthesis of
       the failing groups alone or LVT launching flops.
     - medium
     - The plan now gives cells by unit and by type: buffers and inverters
       +2,411, other gates +4,135, adders -492, LVT +5,600. The goal counts
       sign-off's ``synth_cells``. A synthesis that relaxes some paths would
       need exceptions that no target allows, so one clock serves every
       path. LVT launching flops were not tried, since the layout closes
       without them.
     - specification, section Fixes and their cost; sign-off goal
       ``synth_cells``
   * - D11
     - The classes are first fit with logic ahead of wire, so a 71 um path
       counts as logic, and the classes that pass get no slack.
     - medium
     - 112 of 1.2's 372 failing logic paths also have their ends 60 um or
       more apart (none has 25% of wire delay); the plan now says so. On
       the 1.3 layout no path of any class comes within 57 ps of failing;
       the 344 endpoints within 100 ps are 260 logic and 84 message input
       paths, none in the other classes.
     - ``make plan-1g-paths``, ``make layout-1g-paths``
   * - D12
     - No utilization, overflow or DRC figure of the 1.3 layout is given.
     - medium
     - Utilization after routing is 60.06% (58.84% in 1.2), the router and
       the deck find no violation, and sign-off's ``routing`` and ``drc``
       pass. The floorplan check in CI reads the placed layout.
     - sign-off ``routing``, ``drc``; ``make final-utilization``; CI
   * - D13
     - ``u_kernel`` misses by 37.4 ps on 1.2 and may not be deepened, and
       nothing shows that the repair closes it.
     - medium
     - Synthesis is flat, so the kernel is mapped at 1 GHz like every unit.
       On the 1.3 layout the worst ``u_kernel`` endpoint keeps +65.2 ps
       (25 endpoints within 100 ps), with no added stage.
     - ``make layout-1g-paths``; ``bench_rx_latency_cycles``
   * - D14
     - 0.29 mW of added leakage leaves under 50 nW a SLVT cell, which is
       low.
     - low
     - The plan's SLVT count (3,241) was the placement's. After the tree's
       repair and the timing ECO the layout has 4,355 SLVT cells (4.20%).
       Leakage by threshold from sign-off's instance power at 1 GHz: SLVT
       0.300 mW (1.2: 0.209), LVT 0.179 mW (0.125), RVT 0.128 mW (0.134),
       macros 1.289 mW; 0.14 mW more in all.
     - ``make final-vt-share``; sign-off ``power`` (instances)
   * - D15
     - The crossing bounds tighten by 111 ps at 1 GHz, and neither they nor
       the raw reset paths are reported.
     - low
     - They are in sign-off's setup check at both grades (path group of
       the maximum delays), which passes; the worst of them keeps
       +619.5 ps at 1 GHz.
     - sign-off ``slack``, ``constrained``
   * - D16
     - Gate arrival, enable slack, insertion, skew and the gated share are
       quoted only from 1.2.
     - low
     - The clock report runs on the 1.3 layout at SS and FF at both grades
       and goes into the views as two gate reports.
     - ``make clock-report``, ``make clock-report-900``; views
   * - D17
     - RX latency and streaming were measured only at the 900 MHz clock
       ratios.
     - low
     - ``make bench-grades`` runs the locked testbench at both periods. At
       1.000 ns the figures are unchanged (streaming 6.01, update 45,066,
       RX latency 7), but the run ``fifo_faults`` fails with 18 misses at
       every seed tried (1 to 3), and at 1.150 ns with seed 3 too. ``make
       bench-start-events`` prints the RTL's start events beside the
       testbench's notes: a restart at 22,869 ns and a pairing that begins
       at RX 3960 at 22,945 ns, while the testbench opened its pairing 8 at
       22,880 ns with pairing 7's ``START_PAIR`` 2325 and ``START_RX`` 3816.
       Its poll reads ``STATUS`` (pairing still set) before ``RESTARTS`` in
       one burst, so a restart between the two words reopens the regime with
       stale start registers. The misses are RX 3956 to 3967, around RX
       3960, where the real pairing begins, so the miss lies in the
       testbench's record of the start event. The testbench is locked, so
       the run stays a listed miss and ``make signoff`` fails on
       ``bench-grades``. Corrected in the testbench (see Review of the
       testbench poll correction): the poll takes a pairing only from a read
       in which ``RESTARTS`` has not moved. One of the 18 misses was of
       another kind: the RX overflow drove RX every 1.0 ns, which is no
       faster than ``clk_core`` at 1 GHz, and now runs a tenth faster than
       ``clk_core``. ``fifo_faults`` passes at 1.000 ns with seeds 1 to 3
       and at 1.150 ns with seed 3.
     - ``make bench-grades`` (144 runs, all pass), ``make bench-poll-sweep``

Review of the testbench poll correction
---------------------------------------

The correction of the testbench's status poll (specification, section
Testbench poll of the status words) was reviewed by a reviewer who had no part
in it and worked from the requirements, the interface note with its rows
"READ of status words across a start event" and "commit against a start
event", and the diff of ``tb/im2c_tb.sv`` against release 1.2 as it stood at
commit 1b7043a. The reviewer worked each point of the poll's reads for a start
event, the first pair and the first RX sample, commits and start events in
both orders, and the stimulus changes. The answers name the change made after
the review (commit c9f1be6) and the run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A start event before the ``STATUS`` beat or between ``STATUS`` and
       ``RESTARTS``: the pairing is taken only from the read again of
       ``STATUS`` to ``RESTARTS`` when its ``RESTARTS`` agrees.
     - none
     - Right as reviewed.
     - ``make bench-poll-sweep`` parts A and E
   * - P2
     - A start event between ``RESTARTS`` and ``PAIR_INDEX``, or after the
       read: the ending pairing is recorded with its own words and closed at
       the next poll.
     - none
     - Right as reviewed. The branch that closes a pairing at a start event
       that the testbench did not cause is release 1.2's and unchanged.
     - sweep part A (point RESTARTS to PAIR_INDEX)
   * - P3
     - A start event during either read again defers the commit or the
       opening to the next poll.
     - none
     - Right as reviewed, see P10 for what follows a deferral.
     - sweep part E (commit read again)
   * - P4
     - First pair and first RX sample at each point: ``START_RX`` comes four
       beats after ``STATUS``, so a pairing seen in ``STATUS`` has its start
       words. This rests on one word a cycle.
     - none
     - Right as reviewed. The interface note states one word a cycle in
       address order, and the edge trace checks ``START_RX`` one edge after
       ``STATUS.pairing``.
     - sweep parts B and C; ``make bench-status-edges``
   * - P5
     - Adaptation commit at kP, then ``CONTROL`` turning cancelling on.
     - none
     - Right as reviewed. The commit is handled ahead of the opening in one
       poll, and that order stays.
     - sweep part D, order 0
   * - P6
     - Start event, then the commit of an update that spanned it.
     - none
     - Right as reviewed.
     - sweep part D, order 1; part E, last case
   * - P7
     - Commit and start event counted in consecutive polls, either order.
     - none
     - Right as reviewed. As in release 1.2, a commit after the last poll
       before a ``check_outputs`` is not yet in the model when the samples
       are checked. The runs call it clear of commits, and all pass.
     - sweep part E
   * - P8
     - Start event that the testbench did not cause, with a pairing open and
       adaptation on.
     - none
     - Right as reviewed. The branch that ends the pairing is release 1.2's.
     - sweep part E
   * - P9
     - A commit larger than ``PAIR_INDEX`` was given to the grid before the
       current one, which is wrong when two start events came between (a
       queue that overruns while RX is held).
     - medium
     - Fixed: such a commit goes to the last grid that a poll saw. A grid
       that reaches a grid point lives longer than any gap between polls.
     - ``make bench-grades``; sweep part E
   * - P10
     - A commit deferred by a start event during its read again, then a
       pairing opened in the same poll from the first read, whose model then
       never received the commit (release 1.2 got this right).
     - medium
     - Fixed: a commit is never placed in a grid after the one current when
       ``COMMIT_COUNT`` first showed it, so the next poll adds it to the
       pairing opened here.
     - sweep part E
   * - P11
     - Host commits and the ordering rule by ``COMMIT_INDEX``.
     - question
     - The host commit task records its own commit from ``COMMIT_INDEX`` read
       after the WRITE's response and counts it, so the poll never places a
       host commit. The runs make host commits with ``adapt`` = 0.
     - ``make bench-grades``
   * - P12
     - ``COMMAND.clear`` and core resets return the counters to 0.
     - question
     - ``clear_counters`` and the core reset set the testbench's counts to
       0 with the block's, so no negative step occurs. Every clear in the
       runs comes with cancelling off, so no pairing is open to be checked
       against cleared start words.
     - ``make bench-grades``
   * - P13
     - ``regime_epoch`` is a queue beside the scoreboard's pairings.
     - low
     - A poll now misses when the two differ in length.
     - ``make bench-grades``
   * - P14
     - Value faults of ``START_RX`` and ``START_PAIR``.
     - none
     - Right as reviewed, caught by the scoreboard.
     - ``make bench-planted``
   * - P15
     - Timing faults: a ``START_RX`` written late is masked when the first
       read after a start event is thrown away, and a ``RESTARTS`` counted
       late can pass.
     - medium
     - Added: a settled poll with a pairing open misses when ``START_PAIR``
       or ``START_RX`` differ from the record, and when ``STATUS.pairing``
       falls while ``RESTARTS`` stays. The sweep binds the edge trace, which
       fails on both timing faults. A ``RESTARTS`` counted less than ten
       edges late cannot be seen in one read of the status block, since
       ``RESTARTS`` follows ``STATUS`` by ten beats, so the twelve runs pass
       that fault (a listed miss).
     - sweep with the edge trace; ``make bench-planted``
   * - P16
     - RX overflow period.
     - none
     - Right as reviewed (1.0 ns at 900 MHz, 0.9 ns at 1 GHz).
     - ``make bench-grades``
   * - P17
     - The old-sample window after a core reset ended at the release for long
       resets, so an egress flush two edges late would pass. The note's
       sentence on short resets disagreed with the fourth edge.
     - low
     - Fixed: the window ends at the fourth ``clk_rx`` edge after the pin
       falls for every reset, and the note gives three RX periods.
     - ``make bench-grades``
   * - P18
     - The pause around a transmitter change counted ``DELAY`` in the last
       pair, and its RX hold could be set after the release.
     - medium
     - Fixed: ``DELAY`` is left out, since the delay line moves with the TX
       reads, and the release waits for the RX hold, with a miss when RX has
       not reached its sample within the pause.
     - ``make bench-grades``
   * - P19
     - The drift start event that the simultaneous pause caused is no longer
       exercised there.
     - low
     - That restart was a miss in release 1.2's testbench too, which never
       expected it. The drift check is exercised by ``fifo_faults`` (RX 2%
       fast, at least three restarts in 600 samples).
     - ``make bench-grades``

Review of the spare-cell plan
-----------------------------

The spare cells of release 1.4 (specification, section Spare cells, and the
placement rule of the floorplan note) were reviewed by a reviewer who had no
part in the plan. The review worked from the requirements, the plan, the
spare stage with its settings, the spare check, both spare sign-off
configurations and the 1.4 layout of the present build (final DEF, netlist
and SPEF of the spare flow variant). Slacks are setup at SS and 1.000 ns,
timed on that netlist with its SPEF and the functional constraints, and
distances are Manhattan between cell centres. Sign-off figures come from the
trial of the 1 GHz spare configuration on the same layout. Each change of the
plan's table was worked on the cells as placed, then the register farthest
from a spare, a spare flop behind a regional gate, the tie nets, the drop and
the frozen table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``STEP_SIZE`` bit 10 to reset to 1. ``spare_c5_or2_0`` lies 5.9 um
       from ``u_control.step_q[10]`` and its AO32 ``u_control._09373_``.
       ``net5473`` (BUFx4 ``rebuffer5489``, 18 loads, 407.0 ps) is the core
       reset, active high, three inversions after QN of
       ``u_rst_core_sync.reset_out``. D keeps 208.0 ps, about 157 ps after.
     - none
     - Right as reviewed.
     - the ECO's own sign-off; r23 for the slack before
   * - S2
     - Bit 8 to reset to 0. ``spare_c5_nor2_1`` is 7.5 um from the flop but
       11.0 um from the AO32 ``u_control._09370_`` whose output it takes, so
       the path gets about 20 um of wire in place of 5.3 um through
       ``u_control._09371_``. About 30 ps of the 176.2 ps go, as planned, but
       the distance column gives the register side only.
     - low
     - The plan gives both legs of each rewiring.
     - the ECO's own sign-off
   * - S3
     - Term added to the kernel gate's enable. ``spare_c4_nand2_0`` lies
       1.05 um from ``u_cg_kernel.u_icg``. ENA (``_2724_``) comes from INVx1
       ``_3591_`` on QN ``_1660_`` of ``u_control.enable_q[2]``, with
       ``u_control._06808_`` as second load. The NAND2 takes the ENA pin
       alone, and the 469.9 ps of enable slack stay near 465 ps.
     - none
     - Right as reviewed.
     - gate report of the ECO's sign-off, both corners
   * - S4
     - ``status_q[1]`` inverted or constant. Its QN net
       ``u_control._00707_`` (five loads) already reaches
       ``u_control._06233_``, 1.1 um from pin A3 of ``u_control._09008_``. A
       constant 1 comes from ``spare_c6_inv_0`` (6.1 um) and a 0 from
       ``spare_c6_buf_0`` (6.5 um), whose inputs stay tied.
     - none
     - Right as reviewed. S19 covers how the check counts such a spare.
     - the ECO's own sign-off
   * - S5
     - Flop in ``clk_core``. ``spare_c4_sdfh_1`` (2.1 um from the gate)
       joins ``clknet_leaf_22_clock_tap_centre_out``, the leaf of
       ``enable_q[2]`` (BUFx16f, 56 sinks, 27 to 34 fF), which slows by
       about 0.4 ps for the added fF.
     - none
     - Right as reviewed.
     - the ECO's own sign-off
   * - S6
     - Flops in ``clk_tx`` and ``clk_rx``. ``spare_c7_sdfh_1`` lies 0.7 um
       from ``u_rst_tx_sync.reset_out`` (three loads on ``_1727_``, leaf
       ``clknet_leaf_2_clk_tx``), and ``spare_c52_sdfh_1`` 6.1 um from
       ``u_rst_rx_sync.reset_out`` (eight loads on ``_1681_`` in ingress,
       egress and the top, leaf ``clknet_leaf_6_clk_rx``). Both synchronizers
       are fully synchronous, so a spare flop without reset serves.
     - none
     - Right as reviewed.
     - the ECO's own sign-off
   * - S7
     - The third stage moves assertion and release by one edge, and the
       clear state follows at edge 7 of the 8 required. The testbench's
       fixed edges (the last old sample at the fourth ``clk_rx`` edge) and
       the crossings note's derivation move too, but the plan names only the
       interface note. A used spare flop also has no reset, against section
       Resets (every flop resets synchronously).
     - low
     - The plan lists the testbench patch and the notes that change, and
       requires a used spare flop to be loaded from reset logic within the
       minimum reset length.
     - the ECO's bench runs and four-state reset simulation
   * - S8
     - Register farthest from a spare. ``u_adapt.next_tx[116]`` lies
       20.22 um from ``spare_c38_xor2_0``, and all of ``c38`` lies 15.9 to
       20.2 um away. Its XOR2 and AND2 in the D path cost about 120 ps and
       three gates about 165 ps, against 242.2 ps at D (704.8 ps at QN).
     - none
     - Right as reviewed.
     - ``make spare-check``
   * - S9
     - The check measures each kind alone. For ``u_adapt.next_tx[121]`` the
       nearest kinds lie in three clusters (``c103``, ``c15``, ``c38``),
       while a change of two or three gates takes them from one. Every
       register has a whole cluster within 21.65 um (``u_filter0.running``
       to ``c14``), which nothing reports.
     - low
     - The check also gives the distance to the nearest whole cluster and
       holds it to 22 um.
     - ``make spare-check``
   * - S10
     - Of the 736 registers with under 110 ps at D, 43 have their nearest
       NAND2 or XOR2 beyond 15 um. ``u_filter0.c_real[27]`` keeps 69.0 ps
       with a NAND2 at 16.0 um, so a NAND2 change there fails even with the
       BUFx4 (11.9 um) on the long leg. The plan leaves this case open.
     - low
     - The plan states that a change into these registers may need a
       base-layer ECO.
     - the ECO's own sign-off
   * - S11
     - Spare flop behind a regional gate. ``spare_c4_sdfh_0`` joins
       ``clknet_leaf_45__2108_`` (BUFx8, 23 sinks, 16 to 19 fF) 3.4 um away,
       and ``spare_c34_sdfh_0`` joins ``clknet_leaf_28__2108_`` (BUFx4, 15
       sinks, 7.6 to 9.5 fF) 1.6 um away. The timer gives 1.5 ps a fF for
       BUFx4, 0.8 for BUFx8 and 0.4 for BUFx16f, so a join at 22 um (3.6 fF)
       costs about 5 ps on a BUFx4 leaf. The plan's 20 to 35 fF and 1.5 ps
       hold for the BUFx12f and BUFx16f leaves and a few um only.
     - low
     - The plan gives the BUFx4 leaf load and the cost at 22 um against the
       80 ps skew limit (48.1 ps in the trial).
     - the ECO's clock check; r23
   * - S12
     - The gate's enable and the gated share with a spare flop below a gate.
       Leaf buffers sit below the gate's output net, so its ENA check does
       not change. The share is 87.95% (14,137 of 16,073), and one flop
       moves it by under 0.01%.
     - none
     - Right as reviewed.
     - the clock report of r23
   * - S13
     - Tie nets. ``spare_c31_const_lo_2`` (10 loads, 12.25 um) carries 8.2
       to 9.9 fF (pins 6.2 to 7.8, wire 2.0). Sign-off sees no slew on a tie
       output, the Liberty gives tie outputs no capacitance limit, and
       sign-off reports no fanout limit, so the spare check alone bounds
       them. The bound is safe, but the plan's "under 9 fF" does not hold
       (about 10.4 fF at 15 um), and its comparison should be with the
       23.04 fF that sign-off allows on an INVx1 output, not 46 fF.
     - low
     - The plan's figures are corrected.
     - ``make spare-check``
   * - S14
     - Drop at 1 GHz. The timer gives 28.8 nW for cluster ``c0``, 3.0 uW in
       all, with no clock. A used spare flop clocked at 1 GHz adds about
       0.9 uW (as ``enable_q[2]``) and 0.4 uW of leaf wire, so ten used
       cells add about 0.01% of 89.2 mW against 0.98 mV of headroom (8% of
       11.62 mV).
     - none
     - Right as reviewed.
     - r23 (drop by rail)
   * - S15
     - The stage's route changed the wire of 249 start nets besides the 416
       tie nets (``nets_rerouted`` 665 in the trial), nine of them clock
       leaves (``clknet_leaf_*__2109_``, ``clknet_leaf_101__2108_``,
       ``clknet_leaf_2__2110_``), by at most 0.9 um each and 6.6 um in all.
       The frozen table holds no wire below M8, so nothing bounds this.
     - low
     - The plan says so, and both spare configurations get a goal of at
       most 667 nets rerouted, the count of the stage's route with the grid
       mended (r23).
     - sign-off's goals; r23
   * - S16
     - Frozen checks at the next ECO. The 1.4 table rightly leaves out
       ``base_layers``. A metal-only ECO on 1.4 must keep them against
       ``build/spares/final.def``, add no cell and move none, and must not
       take the filler out and place it again as the stage does. The plan
       refers to the rules of the 1.2 ECO, which placed new cells.
     - medium
     - The plan gives the metal-only ECO's frozen table (start the 1.4 DEF,
       ``base_layers`` kept, goals of 0 cells added, removed and moved,
       except the used spares and the rewired start cells by name).
     - the next ECO's frozen check
   * - S17
     - ``spare_*`` letting a change slip. A start cell renamed
       ``spare_*`` counts as one removed and one added, which
       ``cells_removed`` and ``cells_added`` of exactly 2,080 fail. A spare
       with an input on a live net and its output open passes the frozen
       check (``logic`` allows 208 changes) and equivalence, and only the
       spare check's tie rule finds it.
     - none
     - Right as reviewed.
     - sign-off's frozen check and goals; ``make spare-check``
   * - S18
     - The stage sets dont-touch on every spare and tie net, and the
       database then refuses to disconnect a pin of one (tried on pin A of
       ``spare_c0_inv_0``). The plan does not say that an ECO must clear
       it first on the spares and tie nets that it uses.
     - low
     - The plan says so.
     - the next ECO's script
   * - S19
     - The spare list has only the roles spare and tie. A used spare left in
       the list fails the tie rule, and one taken out fails as unlisted and
       as cluster content. A spare used by its output alone passes and still
       counts for reach. The scan shift check drops every listed SDFH from
       the chain rule and stops on a listed flop that a chain names, so a
       stitched spare passes neither check and an unstitched one escapes
       scan silently.
     - medium
     - A role ``used`` in the list: the check leaves such spares out of the
       tie rule, reach and cluster content and flags any spare with a
       connected output that is not so marked, and the scan shift check
       requires a used flop on a chain. New cases in the selftest.
     - ``make spare-check-selftest``; scan shift check
   * - S20
     - Scan consequences. A stitched spare SDFH inverts its chain's parity,
       since SDFH shifts through QN, and an unstitched one is an unknown
       for the pattern generator.
     - none
     - Right as reviewed.
     - scan shift check of the next ECO
   * - S21
     - The plan gives 9.7 um to a spare flop and 11.3 um to every kind in
       ``clk_tx`` and ``clk_rx``. The layout gives 9.68 and 11.14 um in
       ``clk_tx`` and 9.37 and 11.25 um in ``clk_rx``, but the check holds
       only 22 um.
     - low
     - The check holds both figures in these domains, or the plan drops
       them.
     - ``make spare-check``

The plan was changed after the review as the fix column says: rows S2, S7,
S10, S11, S13, S16, S18 and S21 in the specification (section Spare cells)
and S15 in its text and in both spare configurations (commit 15d616d); rows
S9 and S19 in the spare check and the scan-shift check, with new bad cases
in their selftests (commit 88d8c6e). The record run r23 judged the 1.4
layout with the grid mended before the goal of S15 was added.
