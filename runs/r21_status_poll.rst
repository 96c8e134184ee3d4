r21: the testbench's status poll, and the 1 GHz grade judged at its own clock
=============================================================================

The layout is r20's (commit 738c596, rebuilt by make with its stamps
unchanged). The RTL, the constraints and the flow did not change. This run
corrects the testbench's record of start events and commits, gives the 1 GHz
configuration a design file of its own, and records both grades again.

Cause
-----

At ``clk_core`` 1.000 ns the run ``fifo_faults`` failed with 18 misses
(design review, row D17). The poll reads ``STATUS`` to ``PAIR_INDEX`` in one
READ. A start event between the ``STATUS`` beat and the ``RESTARTS`` beat left
``STATUS.pairing`` and the start words of the ending pairing beside a
``RESTARTS`` that had already counted the event, and the poll opened its
record of the new pairing from them (pairing 8 with pairing 7's registers).
The poll also kept a commit that it saw with no record open for the next
record, whatever start event came between, so an adaptation commit followed
by ``CONTROL`` turning cancelling on was modelled with the old set up to the
old grid's ``COMMIT_INDEX``. One of the 18 misses had another cause: the RX
overflow sent RX every 1.0 ns, which does not outrun ``clk_core`` at 1 GHz.

Sign-off ran every bench of both configurations at 1.111 ns, the first clock
period of ``design.json``, so it did not see the first fault.

The interface note's row
------------------------

The note (Where requests meet) gains two rows, read from the RTL
(``rtl/im2c_control.sv``, ``rtl/im2c_kernel.sv``) and confirmed by the edge
trace of ``make bench-status-edges`` in the twelve runs at both periods (0
rule misses in 24 runs):

- ``STATUS.pairing`` falls, ``RESTARTS`` counts and ``PAIR_INDEX`` reads 0
  together, at the edge that ends the restart's cycle. ``START_PAIR`` changes
  as ``PAIR_INDEX`` goes from 0 to 1, and ``START_RX`` one edge after
  ``STATUS.pairing`` rises. Words of one READ are read in address order, one
  a cycle at most. ``STATUS`` to ``RESTARTS`` of one READ belong to one
  pairing when ``RESTARTS`` reads as in the host's previous read.
- ``COMMIT_INDEX`` and ``COMMIT_COUNT`` change together. ``COMMIT_INDEX``
  counts in the grid of the last start event before the commit, so it never
  exceeds ``PAIR_INDEX`` in that grid. A ``COMMIT_INDEX`` above ``PAIR_INDEX``,
  read while ``RESTARTS`` stays, marks a commit before the start event.

The RTL agrees with the rows, so it is unchanged. Core reset gains one
sentence: old samples leave ``rx_out`` up to the fourth ``clk_rx`` edge after
``rst_core_n`` falls, and none after it.

Correction
----------

The diff against release 1.2's ``tb/im2c_tb.sv`` is ``r21_testbench.diff``
(123 lines added, 29 removed). Its core is the opening of a record, which now
needs a settled read::

    -    if (!regime_open && expected_restarts == 0 && wants_regime(control) && st[0][STATUS_PAIRING])
    +    if (!regime_open && expected_restarts == 0 && wants_regime(control) && !settled) begin
    +      logic [31:0] again [$];
    +      u_msg.read_words(A_STATUS, A_RESTARTS - A_STATUS + 1, ST_OK, again);
    +      if (again[A_RESTARTS - A_STATUS] == restarts) begin
    +        foreach (again[k])
    +          st[k] = again[k];
    +        settled = 1;
    +      end
    +    end
    +    if (!regime_open && expected_restarts == 0 && wants_regime(control) && settled && st[0][STATUS_PAIRING])

and the placing of a commit in its grid by ``COMMIT_INDEX`` against
``PAIR_INDEX``, read again up to ``RESTARTS``. The rest of the diff:

- two checks in every settled poll (start words equal to the open record, no
  fall of ``STATUS.pairing`` while ``RESTARTS`` stays);
- the RX overflow at a tenth of a period faster than ``clk_core`` (1.0 ns at
  900 MHz as before, 0.9 ns at 1 GHz);
- the old-sample window after a core reset, which ends at the fourth
  ``clk_rx`` edge after the pin falls (``reset_core`` at 1.000 ns, seeds 3 to
  5 with release 1.2's testbench, seed 1 after the poll changed);
- the pause around a transmitter change, in which RX now pauses after the
  sample before the last estimate of the held pairs, for as long as TX
  (``tx_switch`` at 1.111 ns, seed 6, restarted by drift).

The specification's section Testbench poll of the status words gives the
record at each point of the poll's reads. The other three findings came from
running six seeds at both periods, which ``make bench-grades`` now does.

Sweep, before and after
-----------------------

``make bench-poll-sweep`` and ``make bench-poll-sweep-1.2`` splice the sweep
into the testbench as a run of its own and place start events (part A), first
pairs (B), first RX samples (C), a commit and a start event in both orders
(D) and a start event across the poll and its reads again after an
adaptation commit (E). Seed 1:

.. list-table::
   :header-rows: 1

   * - part
     - trials
     - release 1.2's testbench, 1.000 / 1.111 ns
     - corrected, 1.000 / 1.111 ns
   * - A, start event
     - 30
     - 10 / 10 pairings wrong (every trial with the event between ``STATUS``
       and ``RESTARTS``)
     - 0 / 0
   * - B, first pair
     - 30
     - 0 / 0
     - 0 / 0
   * - C, first RX sample
     - 30
     - 0 / 0
     - 0 / 0
   * - D, commit then start event, and the reverse
     - 2
     - 81 and 6 misses / 83 and 6 misses
     - 0 / 0
   * - E, start event across the poll after a commit
     - 61
     - 5 / 5 pairings wrong, misses in 41 / 45 trials
     - 0 / 0
   * - total
     - 153
     - 140 right, 15 wrong, BENCH FAIL
     - 155 right, 0 wrong, 0 edge misses, BENCH PASS

Every point of the poll's reads was hit at 1.000 ns (part A: 4 before
``STATUS``, 3 between ``STATUS`` and ``START_PAIR``, 1 between ``START_PAIR``
and ``START_RX``, 5 between ``START_RX`` and ``RESTARTS``, 17 between
``RESTARTS`` and ``PAIR_INDEX``; part E: 12 within the read again of
``COMMIT_INDEX`` to ``RESTARTS``). At 1.111 ns neither the first pair nor the
first RX sample fell between ``START_PAIR`` and ``START_RX`` (one beat wide).

Planted faults
--------------

``make bench-planted`` (twelve runs at seed 1 on each patched copy of
``rtl/``, and the sweep):

.. list-table::
   :header-rows: 1

   * - fault (``tests/faults``)
     - runs, 1.000 ns
     - runs, 1.111 ns
     - sweep
   * - none
     - 12 pass
     - 12 pass
     - passes
   * - ``START_RX`` one sample late
     - 11 fail
     - 11 fail
     - fails
   * - ``START_PAIR`` one pair late
     - 11 fail
     - 11 fail
     - fails
   * - ``START_RX`` written 6 edges after ``STATUS.pairing``
     - 12 pass
     - 12 pass
     - fails (156 edge misses, 3 / 1 pairings wrong)
   * - ``RESTARTS`` counted 6 edges late
     - 12 pass
     - 12 pass
     - fails (312 edge misses)

A ``RESTARTS`` counted less than ten edges late cannot be seen in one read,
since its beat follows ``STATUS`` by ten, so the runs pass it (a listed miss).

Mutants and coverage
--------------------

``make bench-compare-1.2`` at 1.111 ns, sign-off's bench, coverage and
mutants: both testbenches cover 98.99% of lines and 98.47% of branches at the
same points and catch 29 of 30 mutants (19 of 20 control). None is caught by
one and not the other. Survivors in both: mutant 0 (``~capture_active``
stuck at 1 in ``capture_allowed``, partly proved by ``make formal``) and
mutant 97 (``store_valid`` stuck at 1 for ``back_new``, proved unread by
``make formal``).

At 1.000 ns, where release 1.2's testbench fails, sign-off's bars apply: 28
of 30 (93.3%, at least 85) and 19 of 20 control. Mutant 13 (bit 1 of the
egress FIFO write side's synchronized read pointer inverted) survives there,
while ``fifo_faults`` catches it at 1.111 ns. ``make bench-egress-fill``
repeats the RX overflow with bursts 0 to 15 RX beats longer, fails on the
mutant at both periods (round 2 at 1.000 ns) and passes the RTL.

Review
------

A reviewer with no part in the correction worked the sweep's cases through
the diff at commit 1b7043a. Rows P1 to P19 of the design review give the
findings and answers. Four were wrong or weak and were fixed in commit
c9f1be6: a commit placed in the wrong grid after two start events (P9) or
after a deferral (P10), the timing faults that the runs could miss (P15), and
the ``DELAY`` term and race of the transmitter pause (P18).

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_OPTIONS=--record`` on the working tree of
commit fcac427 (testbench of c9f1be6); the 1 GHz configuration now names
``design_1g.json``, so its bench, gate-level runs, mutants and power workload
run at 1.000 ns (excerpts in ``r21_report_excerpt.json``)::

    PASS  bench        17 of 17 items passed    (1 GHz configuration, runs at 1.000 ns)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      (28 of 30, control 19 of 20)
    PASS  power        5 of 5 items passed      (89.23 mW, workload at 1 ns)
    SIGNOFF PASS im2c_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed      (29 of 30, control 19 of 20)
    PASS  ir           2 of 2 items passed      (VSS 10.5 mV, VDD 7.44 mV)
    SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against r20 only three recorded figures moved: the 1 GHz streaming figure
(5.98 core cycles a pair at 1.000 ns against 6.01 at 1.111 ns) and the
workload power (89.23 against 89.23 mW at 1 GHz, 81.97 against 81.98 mW at
900 MHz, from the changed testbench timing). Timing, drop, area and cells are
r20's.

Own checks
----------

The same ``make signoff`` ran the own checks of its list at both grades, and
all passed: utilization, SLVT share (4,355 of 103,625 cells, 4.20%), scan
shift through 8 chains of 256 bits, the four-state reset runs on the RTL and
the final netlist, the clock report at SS and FF at 1 GHz and 900 MHz (gated
share 88.0%), ``make ir-rails``, the floorplan freeze, ``make bench-grades``
(72 of 72 runs at 1.000 ns and 72 of 72 at 1.111 ns, seeds 1 to 6), the
capture-gate probe on the RTL and the final netlist, the reset runs in the
abort window, the survivor proofs with their wrong properties failing, and
the views of both grades read back. The poll checks (``make
bench-status-edges``, ``bench-poll-sweep``, ``bench-poll-sweep-1.2``,
``bench-egress-fill`` and ``bench-planted``) joined the list after this run
started and passed when run alone on the same tree. The layout picture is
``r21_final.png``, drawn from r20's DEF.

A plain ``make signoff THREADS=6`` followed on the working tree of commit
09ae4ea, with the full list::

    SIGNOFF PASS im2c_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clk_core 1.000 ns, seeds 1 2 3 4 5 6: 72 runs passed, 0 failed
    clk_core 1.111 ns, seeds 1 2 3 4 5 6: 72 runs passed, 0 failed
    status edges (current): 0 of 24 runs failed
    === current testbench, clk_core 1.000 ns: SWEEP 155 pairings recorded right, 0 wrong, PROBE EDGES 0 rule misses, BENCH PASS
    === release_1_2 testbench, clk_core 1.000 ns: SWEEP 140 pairings recorded right, 15 wrong, PROBE EDGES 0 rule misses, BENCH FAIL
    === egress fill (current), clk_core 1.000 ns: 16 rounds, BENCH PASS
    restarts_delayed sweep bench-poll-sweep: caught (status 2)
    VIEWS CHECK PASS: every view read back

Every own check passed, and the command ended with status 0.
