r18: release 1.2 from a clean checkout, SIGNOFF PASS
====================================================

This run built commit f2a93ee (the ECO stage of 50d084f, with the comparison
and probe runs of the design review and r17's record committed) from a clean
clone of main, with ``build/`` linked to a new, empty folder:

::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--release

``make signoff`` synthesized the RTL of 1.1, built its layout to GDS,
applied the patch ``eco/capture_abort.patch`` to a copy of the RTL,
synthesized it, ran the ECO stage on the routed 1.1 database, wrote the
views of the ECO layout, ran the ECO's whole sign-off at the release bars
and then our own checks and the view read-back. The whole command took 86
minutes on 8 threads, with a CI run and the power runs below beside it
(layout to views in 6 minutes, sign-off 31.5 minutes, own checks 48
minutes). The layout picture marks the cells that the ECO added with red
rings (``r18_final.png``; the same layout as r17's picture).

::

    PASS  frozen       7 of 7 items passed      (43 frozen.except names, each matching a removed cell)
    PASS  equiv        6 of 6 items passed      (against the synthesis of the patched RTL)
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed      (lines 98.99%, branches 98.47%)
    PASS  mutants      2 of 2 items passed      (29 of 30, 19 of 20 caught)
    PASS  slack        36 of 36 items passed    (setup +48.0 ps at SS, hold +15.9 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 11.3 mV, 1.79%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        14 of 14 items passed    (cells_added 155, cells_removed 43, cells_moved 0)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was pending, so the release bars let nothing through that r17 did
not pass, and the record check compared every figure with those that r17
wrote to ``runs/signoff.csv``. Every figure of the sign-off report equals
r17's: 81,292 synthesized cells, 155 added, 43 removed, 0 moved, 620 nets
rerouted, setup +48.0 ps (func, SS) and +759.9 ps (shift, SS), hold +15.9 ps
(FF), workload power 81.6 mW, VSS drop 11.3 mV, utilization 58.84%.
``r18_report_excerpt.json`` holds the verdict, figures and item lines of the
report, written by ``scripts/report_excerpt.py``.

Own checks
----------

All passed on the ECO layout and netlist:

- clock report at SS and FF: ``clk_core`` insertion 304.4 / 193.5 ps, skew
  42.8 / 35.3 ps, gate spread 1.7 ps at FF, 88.0% of the ``clk_core`` flops
  behind a gate (14,137 of 16,073), as in r17;
- scan shift through the 8 chains of 256 bits, and the four-state reset runs
  on the patched RTL and on the ECO's final netlist;
- threshold share 3.68% SLVT (3,590 of 97,614 cells), and the except list
  (43 cells listed, each removed by the ECO);
- paths of the changed registers (``make eco-paths``), as in the
  specification's table;
- the capture-gate probe: 4 runs pass on the patched RTL, the same 4 fail
  on the 1.1 RTL, as they must, and 4 pass on the ECO's final netlist
  (about 105 s each); the core reset at the 28 points of the abort window;
  the comparison of the two RTLs over the twelve locked runs (only
  ``tx_switch`` differs, in one ``STATUS`` word and one gate interval during
  its abort), the resume sweep and the stop sweep (``end``, ``commit``,
  ``restart``, ``keep``), each with only the expected differences; the
  comparison's bad cases and the stop sweep's four planted faults fail, as
  they must;
- the unit proofs of the two mutant survivors on the patched RTL (``make
  eco-formal``): ``adapt_back_new`` and ``control_capture_start`` prove and
  cover, and both wrong properties fail, as they must. The second proves
  only the restart part of mutant 0's equality (specification, section
  Functional ECO for release 1.2; README, Open);
- ``make views-check`` read every view of the ECO layout back: VIEWS CHECK
  PASS (netlist, SPEF and both SDC views at SS and FF, LEF, both Liberty
  views, GDS).

Release 1.2 is signed off on this run.

Clock power while both transmitters are off
-------------------------------------------

``make eco-power`` (commit after this run, on this run's two layouts) ran
the capture-gate probe's stop of both transmitters (``CONTROL`` 0xF to 0xC
in a capture) on the final netlist of 1.1 and on that of the ECO, dumped the
block's activity over the 1,000 ``clk_core`` edges from edge 100 to edge
1,100 after the stop, and read each layout at SS with its extracted SPEF
and that activity (every pin annotated from the dump; 671 drivers without
parasitics, none with a load). In the window the capture gate passed 1,000
pulses in 1.1 and none after the ECO. Power at SS in mW:

====================================== ========= ========= ==========
Group                                  1.1       1.2 ECO   difference
====================================== ========= ========= ==========
Capture gate and its 28 tree buffers   0.193     0.002     -0.191
The 319 flops below them               0.274     0.003     -0.271
Clock (all trees)                      1.310     1.120     -0.190
Sequential                             2.090     1.819     -0.271
Combinational                          0.677     0.634     -0.043
Macros (typical views)                 28.600    28.597    -0.003
Block total                            32.68     32.17     -0.51
====================================== ========= ========= ==========

The closed gate saves about 0.46 mW at SS on the capture region's tree and
flops, and 0.51 mW for the block, while both transmitters stay off. The
saving itself lies in standard cells with SS views; the block totals are an
estimate, since 28.6 mW of them are the macros', whose models are typical
only.
