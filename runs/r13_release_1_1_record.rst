r13: release 1.1 layout on the smaller outline, recorded
========================================================

The area recovery of the adaptation engine (commit 91c5547: gradients in a
ring with one adder per column, RLS products on the column multipliers)
brought synthesis from 96,688 to 84,970 cells at two columns. The outline
was derived again from that synthesis at 56% utilization and frozen at
208.764 x 165.240 um (commit 0cf55f6, goal corrected in 0052551). This run
rebuilt the layout from synthesis on commit 0052551 with
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` (layout, views, sign-off
and own checks); sign-off alone took 31 minutes on 8 cores.

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 99.0%, branches 98.5%)
    PASS  mutants      2 of 2 items passed      (28 of 30, 19 of 20 caught)
    PASS  rtl          7 of 7 items passed      (1219 of 51546 points on random runs)
    PASS  slack        36 of 36 items passed    (setup +46.2 ps at SS, hold +19.7 ps at FF)
    PASS  electrical   13 of 13 items passed    (worst slew 299.5 ps of 320)
    PASS  ir           2 of 2 items passed      (VSS 11.3 mV, 1.79%; VDD 8.25 mV)
    OPEN  goals        10 of 11 items passed    (synth_cells 84960, at most 82000)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF OPEN im2c (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the release 1.1 cell goal is open, as listed in ``tb/pending``. Every
target of 1.0 is met on the new layout.

===================================== ============ ============
Figure                                r12 (1.0)    r13 (1.1)
===================================== ============ ============
Synthesized cells (sign-off)          96,678       84,960
Die area (um2)                        37,657.8     34,496.2
Die width x height (um)               218.268 x    208.764 x
                                      172.530      165.240
Cell area (um2)                       16,588.2     14,890.7
Utilization after routing             59.68%       60.16%
Setup WNS at SS, func (ps)            +76.2        +46.2
Hold WNS at FF, both modes (ps)       +19.0        +19.7
``clk_core`` insertion at SS (ps)     319.9        311.6
``clk_core`` skew at SS (ps)          42.6         69.1
Gate arrival at SS (ps)               98.9-108.5   97.4-105.5
Gate spread at SS (ps)                9.6          8.1
Enable setup slack at SS (ps)         >= +519.2    >= +657.0
Enable hold slack at FF (ps)          >= +141.0    >= +148.2
``clk_core`` insertion at FF (ps)     203.0        197.8
``clk_core`` flops behind a gate      88.9%        88.2%
SLVT share                            4.98%        8.29%
Workload power at SS (mW)             80.0         81.9
VSS drop at SS (mV)                   11.5         11.3
VDD drop at SS (mV)                   7.4          8.25
Update at two columns (cycles)        16,760       22,533
===================================== ============ ============

The clock figures come from ``scripts/clock_report.tcl`` on the final layout
at SS, the SLVT share from ``scripts/vt_share.tcl`` (8,477 of 102,246
cells). The workload's ``UPDATE_COUNT`` reads 4 at its end
(``make -f tb/bench.mk bench-update-count`` on commit f137177).

Worst paths
-----------

The worst setup path at SS in the functional mode is inside the kernel
(``u_kernel.a_r[10]`` to ``u_kernel.b_i_high[25]``, +46.2 ps), as in the
synthesis estimate; the path from the column multipliers into the RLS sums,
which the design review asked to be shown (finding A3), is therefore at
least +46.2 ps. The worst hold paths at FF are scan shift paths inside the
filter halves (``u_filter0.a_tap[0][19]`` to ``u_filter0.a_tap[1][19]``/SI,
+19.7 ps, in both modes), and the worst at SS is in the reciprocal's operand
register chain (+47.1 ps).

Setup fell by 30 ps from 1.0, and ``clk_core`` skew rose from 42.6 to
69.1 ps (limit 80): the smaller die crowds the same trunk, and the flow's
timing repair used more SLVT cells (8.29% against 4.98%, limit 32%). We did
not try to win the margin back in this run.

The whole ``make signoff`` took 48 minutes; its own checks (scan shift
through all eight chains, the four-state reset run on RTL and netlist, the
clock report at SS and FF) and the read-back of every view passed. Not
checked in this run: a flat timing of four instances. The layout
picture is ``r13_final.png``, and ``r13_report_excerpt.json`` holds the
verdict, figures and item lines of the report, written by
``scripts/report_excerpt.py``.
