r23: release 1.4, record run of the spare layout, SIGNOFF PASS at both grades
==============================================================================

This is the record run of release 1.4. It ran in the working tree of main at
commit cb7d607, whose build folder held the 1.3 database of the same RTL and
scripts, at 8 threads:

::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--record

``make signoff`` found the 1.3 database unchanged, ran the spare stage
(``make spares``) on its routed and repaired database, wrote the views of the
1.4 layout, ran the whole sign-off of ``signoff/im2c_1g_spares.toml`` (21:10 to
21:40 UTC) and of ``signoff/im2c_spares.toml`` (to 22:06) with ``--record``,
and then every own check of its list on the 1.4 layout and netlist (to 22:38).
It took 88 minutes and ended with exit status 0. The sign-off of both grades
read the configurations of cb7d607, so neither had the goal on rerouted nets
that commit 15d616d added after the review. The own checks ran from the
working tree while commits 88d8c6e (used spares and the whole-cluster reach in
the spare check) and b0ca3fb (the tools' notes) went in beside the run.

The stage
---------

From the stage's report (``build/spares/spares.txt``)::

    start: 108268 cells without filler
    registers: 16426, 354 of them in clk_tx and clk_rx
    clusters: 104
    largest distance of a spare from its cluster centre: 8.53 um
    grid: 45 M5 bridges at 4 stacked macro pairs, 1 left out for signal metal, 134 vias
    added: 2080 cells in 104 clusters, 0 start cells moved

The router reported 0 violations after routing the 416 tie nets. The layout
picture ``r23_final.png`` marks one spare of each cluster with a red ring.

Sign-off
--------

Both configurations ended in SIGNOFF PASS with nothing pending and wrote
their rows to ``runs/signoff.csv``::

    PASS  frozen       12 of 12 items passed    (ports, pins, pin order, outline, clock tree,
                                                 placement, logic and M8, M9, V7, V8: 0 changes)
    PASS  slack        36 of 36 items passed    (setup +57.0 ps at SS, hold +17.4 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 10.543 mV, 1.67%; VDD 7.283 mV, 1.16%)
    PASS  drc          3 of 3 items passed      (0 deck violations)
    figures: cells_added=2080 cells_removed=0 cells_moved=0 nets_rerouted=667
    SIGNOFF PASS im2c_1g_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed    (setup +164.7 ps at SS, hold +17.4 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 9.552 mV, VDD 6.598 mV)
    SIGNOFF PASS im2c_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.3 (r22)
-------------------------

=============================== ================= =================
Figure (SS unless stated)       1.3, r22          1.4, r23
=============================== ================= =================
Setup func, 1 GHz / 900 MHz     +57.0 / +164.7 ps +57.0 / +164.7 ps
Setup shift, 1 GHz              +619.5 ps         +619.6 ps
Hold at FF                      +17.4 ps          +17.4 ps
``clk_core`` insertion, skew    320.1, 54.3 ps    320.3, 54.5 ps
Workload power, 1 GHz / 900 MHz 89.227 / 81.972   89.233 / 81.977 mW
Leakage, 1 GHz                  1.896 mW          1.899 mW
Drop VSS, 1 GHz                 11.624 mV         10.543 mV
Drop VDD, 1 GHz                 8.217 mV          7.283 mV
Drop VSS, 900 MHz               10.530 mV         9.552 mV
Drop VDD, 900 MHz               7.443 mV          6.598 mV
Cell area (sign-off)            14,858.4 um2      15,082.8 um2
Wire length                     626,017 um        627,995 um
Utilization (own check)         60.06%            60.73%
SLVT share                      4.20%             4.12%
=============================== ================= =================

Timing and power moved by the expected amounts. The cell area grew by the
224.4 um2 of the spares, leakage by their 3 uW, and the wire by the 416 tie
nets and the start nets that the router moved beside them. The 0.2 ps on
``clk_core`` insertion and skew come from nine clock leaf nets among those
(design review, row S15). The drop fell by about 1 mV on each rail because the
stage closed the grid's gaps at the stacked macros, as the trial on a copy of
the 1.3 database had predicted to the last digit. VSS still peaks at the RX
ingress FIFO, and VDD now at the RX egress FIFO.

Own checks
----------

All passed at both grades on the 1.4 layout and netlist:

- utilization 60.73% (cells 15,217.9 um2 with taps, macros 5,243.4 um2, core
  33,693.0 um2); thresholds RVT 85,487, LVT 15,863, SLVT 4,355 (4.12%) of
  105,705 cells;
- scan shift through the 8 chains of the final netlist, 256 bits each, 0
  wrong, with the 208 spare flops taken out by the stage's list; the
  four-state reset runs on the RTL and on the final netlist;
- clock report at SS and FF at both grades, 0 misses: ``clk_core`` insertion
  320.3 / 202.7 ps and skew 54.5 / 34.0 ps, gate arrivals 94.9 to 109.4 ps at
  SS, least enable slack +469.8 ps (1 GHz) and +577.5 ps (900 MHz), gated
  share 88.0%;
- ``make ir-rails`` at 900 MHz: both rails under release 1.2's;
- the floorplan freeze against release 1.2 on the 1.4 DEF;
- ``make bench-grades`` 72 of 72 runs at 1.000 and 1.111 ns; status edges 0
  misses in 24 runs; poll sweep 155 right and 0 wrong at both periods, and
  release 1.2's testbench 15 wrong, as it must; egress fill 16 rounds at both
  periods; the planted faults as in r22 (value faults caught by the runs, all
  four by the sweep); capture-gate probe on the RTL and the final netlist;
  capture reset; the survivor proofs and their wrong properties;
- ``make views-check``: every view of both grades read back;
- ``make spare-check``: 104 clusters of the planned content, every unit and
  both small domains with clusters, reach 17.12 to 20.22 um by kind and
  21.65 um to a whole cluster, 416 tie nets with at most 10 loads and
  12.25 um of wire; with cluster c0 taken out it fails on the count and the
  reach, as it must.

``make views-compare-1.3`` on the views of this run: 75 of the 217 fast port
arcs take hold margin from the chip against release 1.3's, each by less than
0.05 ps.

Not checked in this run: the goal on rerouted nets (added after it, met by its
figure of 667), and the spare check's used roles, which no layout yet has.
