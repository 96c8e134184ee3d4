r12: release 1.0 from a clean checkout, SIGNOFF PASS
=====================================================

Release 1.0 is commit e4291fa. This run built it from a clean clone of main
into a new folder, with ``build/`` linked to a new, empty folder, so that
every result came from committed files:

::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release
    make views THREADS=8
    make final-image

``make signoff`` synthesized the RTL, built the layout to GDS, wrote the
views, ran the whole sign-off at the release bars and then our own checks.
``make views`` afterwards found every view up to date. The final DEF equals
that of run r11 byte for byte, so every figure of the layout is the same as
in r11, and the record check compared this run's figures with those that
r11 wrote to ``runs/signoff.csv``.

A first attempt at commit d5cfae7 ran with ``--release --record``. Sign-off
refused the pair before running any check (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the
figures are recorded by r11, and the release run runs with ``--release``
alone. ``make signoff`` now says so.

The sign-off of this run, at the release bars in both modes at SS, TT and
FF::

    PASS  crossings    6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 99.0%, branches 98.5%)
    PASS  mutants      2 of 2 items passed      (28 of 30, 19 of 20 caught)
    PASS  rtl          7 of 7 items passed      (1218 of 54357 points on random runs)
    PASS  slack        36 of 36 items passed    (setup +76.2 ps at SS, hold +19.0 ps at FF)
    PASS  electrical   13 of 13 items passed    (worst slew 278.3 ps of 320)
    PASS  ir           2 of 2 items passed      (VSS 11.5 mV, 1.83%)
    PASS  goals        7 of 7 items passed      (die 37,658 um2, aspect 1.265)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       19 of 19 items passed    (every figure within its bound of r11's)
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the report equals r11's, except the simulator's time for
the bench (10.2 s against 11.3 s).

Wall time
---------

On 8 threads, from the time stamps of the ``make signoff`` log:

=============================== ======== ==========
Stage                           Start    Wall time
=============================== ======== ==========
Synthesis                       07:21:55 31 s
Floorplan, grid, scan swap      07:22:26 11 s
Global placement, scan stitch   07:22:37 16 s
Repair and detailed placement   07:22:53 19 s
Clock tree and repair           07:23:12 57 s
Global route                    07:24:09 14 s
Detailed route                  07:24:23 12 s
Timing ECO and filler cells     07:24:35 16 s
Final report and GDS            07:24:51 25 s
Views, gate report included     07:25:16 220 s
Sign-off, release bars          07:28:56 1,691 s
Own checks and view read-back   07:57:07 325 s
Whole ``make signoff``                   40 min 36 s
=============================== ======== ==========

``make views`` and ``make final-image`` then took 1 and 9 s.

Own checks on this layout
-------------------------

The own checks ran inside ``make signoff`` and all passed:

- Clock report at SS and FF: ``clk_core`` insertion 319.9 ps at SS (203.0 at
  FF), skew 42.6 ps (28.1); ``clk_tx`` 95.8 and 8.0 ps, ``clk_rx`` 101.7 and
  8.4 ps at SS. Gates arrive at 98.9 to 108.5 ps at SS (spread 9.6 ps), with
  enable setup slack at least +519.2 ps and enable hold slack at least
  +141.0 ps (FF). 88.9% of the ``clk_core`` flops are gated. The report
  equals r11's.
- Scan shift through all eight chains, 256 bits each: PASS.
- Four-state reset run on the RTL and the synthesized netlist: PASS.
- View read-back: every view read back (view read-back note). The slow
  model lies within 0.7 ps of the block's own timing on the message outputs
  and within 8.9 ps on the inputs, on the safe side.
- Utilization 59.68%; SLVT share 4.98% (5,558 of 111,629 cells).

The layout picture is ``r12_final.png``, and ``r12_report_excerpt.json``
holds the verdict, figures and item lines of the report, written from it by
``scripts/report_excerpt.py``.

Not checked
-----------

- The mutant survivors 0, 22 and 97 have no formal proof of equivalence
  (run record of r11, section Mutants).
- 1,218 of the ``rtl`` check's 54,357 compare points rest on its random runs.
- Hold was not timed flat with four instances.
