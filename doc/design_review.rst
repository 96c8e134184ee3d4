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
