r16: release 1.1 from a clean checkout, SIGNOFF PASS
====================================================

This run built commit 17148f4 (the RTL of the fourth area attempt, the
outline and settings of r15, with r15's record committed) from a clean clone
of main, with ``build/`` linked to a new, empty folder:

::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make views views-check THREADS=8

``make signoff`` synthesized the RTL, built the layout to GDS, wrote the
views, ran the whole sign-off at the release bars and then our own checks;
with the views and their read-back the two commands took 49 minutes on 8
cores. The synthesized netlist and the final DEF equal those of run r15 byte
for byte, so the layout picture is that of r15 (``r15_final.png``), and the
record check compared every figure with those that r15 wrote to
``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed    (setup +48.0 ps at SS, hold +15.9 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 11.3 mV, 1.79%)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed      (29 of 30, 19 of 20 caught)
    PASS  goals        11 of 11 items passed    (synth_cells 81088, at most 82000)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, so the release bars let nothing through that r15 did
not pass. Our own checks passed after the sign-off: scan shift through all
eight chains (256 bits each), the four-state reset run on the RTL and the
synthesized netlist, and the clock report at SS and FF. ``make views
views-check`` then read every view back: VIEWS CHECK PASS (netlist, SPEF and
both SDC views at SS and FF, LEF, both Liberty views, GDS). Release 1.1 is
signed off on this run. ``r16_report_excerpt.json`` holds the verdict,
figures and item lines of the report, written by
``scripts/report_excerpt.py``.
