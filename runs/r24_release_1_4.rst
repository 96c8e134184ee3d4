r24: release 1.4 from a clean checkout, SIGNOFF PASS at both grades
===================================================================

This is the release run of release 1.4. It built commit 6d7d5a9 from a clean
clone of main, with ``build/`` linked to a new, empty folder (0 entries at the
start; ``signoff lock`` passed with 36 locked files and no pending row, and
``tb/pending`` was empty), at r22's thread count:

::

    make signoff THREADS=6 SIGNOFF_OPTIONS=--release

Commit 6d7d5a9 is the tree of the record run r23 with the rows that r23 wrote
to ``runs/signoff.csv``, the goal on rerouted nets of the design review's row
S15, the used roles and the whole-cluster reach of the spare check, and
documents. The RTL, constraints, 1.3 layout scripts, spare stage and
testbench are those of r23.

``make signoff`` checked its programs, synthesized the RTL, built the 1.3
layout to GDS, ran the spare stage and finished the 1.4 layout (22:07 to
22:10 UTC), wrote the hand-off views of both grades (to 22:16), ran the whole
sign-off of ``signoff/im2c_1g_spares.toml`` (to 22:48) and of
``signoff/im2c_spares.toml`` (to 23:20) under the release bars, and then
every own check of its list at both grades (to 00:03). The command took
1 h 56 min and ended with exit status 0. A CI run of commit 3093b4c and ``make
release-1.4`` ran beside it.

Sign-off
--------

Both configurations ended in SIGNOFF PASS with nothing pending (report
excerpts in ``r24_report_excerpt.json``)::

    PASS  frozen       12 of 12 items passed    (0 changes in every kept kind and layer)
    PASS  slack        36 of 36 items passed    (setup +57.0 ps at SS, hold +17.4 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 10.543 mV, 1.67%; VDD 7.283 mV, 1.16%)
    PASS  goals        16 of 16 items passed    (2080 cells added, 0 moved, 0 removed, 667 nets rerouted)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c_1g_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed    (setup +164.7 ps at SS, hold +17.4 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 9.552 mV, VDD 6.598 mV)
    PASS  goals        17 of 17 items passed    (the same, and the drop at most 11.276 mV)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against r23
-----------

Every figure of both sign-off reports equals r23's to the last digit
written (110 figures each) but ``rtl_simulation_s``, the wall time of the
RTL simulation (11.53 against 12.15 s at 1 GHz, 9.84 against 13.87 s
at 900 MHz), which is a run time, not a result of the
design. Every check item reads as in r23 but two: the record check, not
applicable in r23's ``--record`` run, passes here with each of its figures
equal to the recorded one, and the goals check holds the new goal on
rerouted nets (667, at most 667). ``runs/signoff.csv`` is unchanged: sign-off
writes it only with ``--record``.

The 1.3 database (``build/flow/final.def``) that the spare stage started
from equals r22's byte for byte, and the 1.4 DEF and every view but the GDS
equal those of r23. The GDS differs from r23's only in the date fields of
its 299 library and structure headers (the same SHA-256 with those fields
zeroed).

Own checks
----------

All passed at both grades on the 1.4 layout and netlist, with the same
figures as in r23:

- utilization 60.73% (cells 15,217.9 um2 with taps); thresholds RVT 85,487,
  LVT 15,863, SLVT 4,355 (4.12%) of 105,705 cells;
- scan shift through the 8 chains, 256 bits each, 0 wrong, with the 208
  spare flops taken out by the stage's list; the four-state reset runs on the
  RTL and on the final netlist;
- clock report at SS and FF at both grades, 0 misses (``clk_core`` insertion
  320.3 ps and skew 54.5 ps at SS);
- ``make ir-rails`` at 900 MHz: both rails under release 1.2's (VSS 9.552 mV,
  VDD 6.598 mV);
- the floorplan freeze against release 1.2 on the 1.4 DEF;
- ``make bench-grades`` 72 of 72 runs; status edges 0 misses in 24 runs;
  poll sweep 155 right and 0 wrong at both periods, and release 1.2's
  testbench 15 wrong, as it must; egress fill 16 rounds at both periods; the
  planted faults as in r22 and r23; capture-gate probe on the RTL and the
  final netlist; capture reset; the survivor proofs and their wrong
  properties;
- ``make views-check``: every view of both grades read back;
- ``make spare-check``: 104 clusters, reach 20.22 um by kind and 21.65 um to
  a whole cluster, 416 tie nets with at most 10 loads and 12.25 um; with
  cluster c0 taken out the check fails on the count and the reach, as it
  must.

``make release-1.4``, added after this run, rebuilt commit 6d7d5a9 in 8.6
minutes at 6 threads beside it: its 1.4 DEF and every view but the GDS equal
r24's byte for byte, and the GDS differs only in its header dates.

The layout picture ``r24_final.png`` marks one spare of each of the 104
clusters with a red ring.
