r14: release 1.1 from a clean checkout, the cell goal open
==========================================================

This run built commit 00c24d8 (the RTL, outline and settings of r13, with
r13's record committed) from a clean clone of main, with ``build/`` linked to
a new, empty folder:

::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make views views-check THREADS=8

``make signoff`` synthesized the RTL, built the layout to GDS, wrote the
views and ran the whole sign-off at the release bars in 42 minutes on 8
cores. The final DEF equals that of run r13 byte for byte, so the layout
picture is that of r13 (``r13_final.png``), and the record check compared
every figure with those that r13 wrote to ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed    (setup +46.2 ps at SS, hold +19.7 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 11.3 mV, 1.79%)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed      (28 of 30, 19 of 20 caught)
    FAIL  goals        10 of 11 items passed    (synth_cells 84960, at most 82000)
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL im2c (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars nothing may be open, so the cell goal of release 1.1,
which ``tb/pending`` lists, fails the run; every other check passes, the
same 28 as in r13 plus the record. Release 1.1 is therefore not signed off,
and release 1.0 (commit e4291fa, run r12) remains the signed-off release.
Because the sign-off failed, ``make signoff`` stopped before its own checks;
they passed in r13 on the same layout. ``make views views-check`` then found
the views written and read every one back: VIEWS CHECK PASS (netlist, SPEF
and both SDC views at SS and FF, LEF, both Liberty views, GDS). ``r14_report_excerpt.json`` holds the
verdict, figures and item lines of the report, written by
``scripts/report_excerpt.py``.
