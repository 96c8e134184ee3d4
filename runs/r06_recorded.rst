r06: recorded sign-off with the pending list trimmed
====================================================

The layout of r05 (unchanged, commit a72ca43, RTL of 3c6f11e) ran the whole
sign-off again with ``--record``, after the pending list lost the rows of
the checks that passed in r05. The testbench files in the working tree were
newer than their last commit, and six of the twelve runs passed. The run
took 30.7 minutes and wrote ``runs/signoff.csv``.

::

    SIGNOFF FAIL im2c (not signed off): 23 passed; failed: goals, record;
      open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row im2c:goals: remove the row
    fail pending/*: nothing fails under the pending row im2c:record: remove the row
    figures: setup_slack_ns 0.0549, hold_slack_ns 0.0104, clock_skew_ns 0.0282, clock_slew_ps 33.1,
      power_mw 80.06, ir_drop_mv 11.47, drc_violations 0, router_violations 0,
      bench_rx_latency_cycles 7, bench_stream_cycles_per_pair 6.01, bench_update_column_cycles 33520

Every layout, timing and logic check passed, and the goals met their bounds
once the burst and latency runs printed their figures. The goals and record
rows are dropped from the pending list. What stays open is the testbench:
the four reset runs, fifo_faults and one start of snapshot_commit fail on
the RTL and on both netlists, so coverage and mutants cannot run.

The layout figures are those of r05; the power and drop moved by under 0.1%.
