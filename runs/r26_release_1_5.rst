r26: release 1.5 from a clean checkout, SIGNOFF PASS at both grades
===================================================================

This is the release run of release 1.5. It built commit 68f29b5 from a clean
clone of main, with ``build/`` linked to a new, empty folder, at r24's thread
count:

::

    make signoff THREADS=6 SIGNOFF_OPTIONS=--release

Commit 68f29b5 is the tree of the record run r25 with the rows that r25 wrote
to ``runs/signoff.csv``; its RTL, constraints, layout scripts, spare stage and
testbench are those of r25 (the testbench with the run order of bb84b91).

``make signoff`` checked its programs, synthesized the RTL, built the routed
database to GDS, ran the spare stage, wrote the hand-off views of both grades,
ran the whole sign-off of ``signoff/im2c_1g_spares.toml`` and of
``signoff/im2c_spares.toml`` under the release bars, and then every own check
of its list at both grades (15:02 to 17:40 UTC). The command took 2 h 37 min and
ended with exit status 0. The end of the record run r25, a CI run of commit
09dec09 and ``make views-compare-1.4`` ran beside it.

The clone lay in a cache folder with no locked files beside it, so sign-off
found the lock check not applicable there. ``signoff lock`` in a clone of the
same commit beside the locked files passed (25 files, no pending row), as did
``signoff run ... --only lock`` for both configurations.

Sign-off
--------

Both configurations ended in SIGNOFF PASS with nothing pending (report
excerpts in ``r26_report_excerpt.json``)::

    PASS  frozen       12 of 12 items passed    (0 changes in every kept kind and layer)
    PASS  slack        36 of 36 items passed    (setup +49.9 ps at SS, hold +19.9 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 10.558 mV, 1.68%; VDD 7.29 mV, 1.16%)
    PASS  goals        16 of 16 items passed    (1980 cells added, 0 moved, 0 removed, 600 nets rerouted)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c_1g_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed    (setup +157.6 ps at SS, hold +19.9 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 9.566 mV, VDD 6.60 mV)
    PASS  goals        17 of 17 items passed    (the same, and the drop at most 11.276 mV)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Against r25
-----------

Every figure of both sign-off reports equals r25's to the last digit written
(110 figures each) but ``rtl_simulation_s``, the wall time of the RTL
simulation (22.29 against 25.59 s at 1 GHz, 19.69 against 20.56 s at
900 MHz). The record check, not applicable in r25's ``--record`` run, passes
with each of its figures equal to the recorded one.

The routed database before the spare stage (``build/flow/final.def``), the
final DEF and every view but the GDS equal r25's byte for byte. The GDS
differs from r25's only in the date fields of its 309 library and structure
headers (the same SHA-256 with those fields zeroed).

Own checks
----------

All passed at both grades on the 1.5 layout and netlist, with the same figures
as in r25:

- utilization 60.07% (cells 14,995.0 um2 with taps); thresholds RVT 80,918,
  LVT 13,170, SLVT 7,426 (7.32%) of 101,514 cells;
- scan shift through the 8 chains, 256 bits each, 0 wrong, with the spare
  flops taken out by the stage's list; the four-state reset runs on the RTL
  and on the synthesized netlist;
- clock report at SS and FF at both grades, 0 misses (``clk_core`` insertion
  308.6 ps and skew 36.2 ps at SS);
- ``make ir-rails`` at 900 MHz: both rails under release 1.2's;
- the floorplan freeze against release 1.2 on the final DEF;
- ``make bench-grades`` 72 of 72 runs at each period; status edges 0 misses
  in 24 runs; poll sweep 155 right and 0 wrong at both periods, and release
  1.2's testbench 15 wrong, as it must; egress fill 16 rounds at both periods;
  the planted faults as in r25; capture-gate probe on the RTL and the final
  netlist; capture reset; the survivor proofs and their wrong properties;
- ``make views-check``: every view of both grades read back;
- ``make spare-check``: 99 clusters, reach 20.49 um to a whole cluster, 396
  tie nets with at most 10 loads and 12.85 um; with cluster c0 taken out the
  check fails on the count and the reach, as it must.

The layout picture ``r26_final.png`` marks one spare of each of the 99
clusters with a red ring.
