r15: release 1.1 with the fourth area attempt, recorded
=======================================================

The fourth area attempt (commit 05a40b1: the conjugate product formed in the
column combine, the buffer macros' read data taken straight into the
prefetch, and the RLS, reciprocal and capture registers that are read only
in the cycle after their write loading in every cycle) brought synthesis from
84,970 to 81,098 cells at two columns. The outline frozen in r13 stays. This
run rebuilt the layout from synthesis on commit fd9c097 with
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` (layout, views, sign-off,
own checks and view read-back) in 41 minutes on 8 cores.

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 98.99%, branches 98.47%)
    PASS  mutants      2 of 2 items passed      (29 of 30, 19 of 20 caught)
    PASS  rtl          7 of 7 items passed      (1264 of 50376 points on random runs)
    PASS  slack        36 of 36 items passed    (setup +48.0 ps at SS, hold +15.9 ps at FF)
    PASS  electrical   13 of 13 items passed    (worst slew 262.8 ps of 320)
    PASS  ir           2 of 2 items passed      (VSS 11.3 mV, 1.79%; VDD 8.24 mV)
    PASS  goals        11 of 11 items passed    (synth_cells 81088, at most 82000)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing is pending: ``tb/pending`` and ``signoff/pending`` are empty. Every
target of 1.0 and the goals of release 1.1 are met on this layout.

===================================== ============ ============ ============
Figure                                r12 (1.0)    r13          r15 (1.1)
===================================== ============ ============ ============
Synthesized cells (sign-off)          96,678       84,960       81,088
Registers                             17,753       16,816       16,426
Die area (um2)                        37,657.8     34,496.2     34,496.2
Cell area (um2)                       16,588.2     14,890.7     14,435.6
Utilization after routing             59.68%       60.16%       58.81%
Setup WNS at SS, func (ps)            +76.2        +46.2        +48.0
Hold WNS at FF, both modes (ps)       +19.0        +19.7        +15.9
``clk_core`` insertion at SS (ps)     319.9        311.6        303.3
``clk_core`` skew at SS (ps)          42.6         69.1         42.2
Gate arrival at SS (ps)               98.9-108.5   97.4-105.5   97.6-103.3
Gate spread at SS (ps)                9.6          8.1          5.7
Enable setup slack at SS (ps)         >= +519.2    >= +657.0    >= +511.5
Enable hold slack at FF (ps)          >= +141.0    >= +148.2    >= +146.2
``clk_core`` insertion at FF (ps)     203.0        197.8        192.4
``clk_core`` flops behind a gate      88.9%        88.2%        88.0%
SLVT share                            4.98%        8.29%        3.68%
Workload power at SS (mW)             80.0         81.9         81.6
VSS drop at SS (mV)                   11.5         11.3         11.3
VDD drop at SS (mV)                   7.4          8.25         8.24
Update at two columns (cycles)        16,760       22,533       22,533
===================================== ============ ============ ============

The clock figures come from ``scripts/clock_report.tcl`` on the final layout
(``clk_tx`` and ``clk_rx`` insertion 95.4 and 114.2 ps at SS), the SLVT
share from ``scripts/vt_share.tcl`` (3,590 of 97,502 cells). Before the
layout, the adaptation unit bench passed bit for bit at ``COLUMNS`` = 2 to 6
with the cycle counts of r13, the top-level testbench passed 12 of 12, and
the workload's ``UPDATE_COUNT`` read 4 at its end
(``make -f tb/bench.mk bench-update-count``).

Worst paths
-----------

The worst setup path at SS is now inside a filter half
(``u_filter1.b_part[1][216]`` to ``u_filter1.c_imag[33]``, +48.0 ps); the
kernel path that set r13's figure and the engine's changed paths (macro to
prefetch, the combine, the RLS registers) have more. The worst hold path at
FF enters at a port (``tx_tdata[20]`` to the TX FIFO's write-data register,
+15.9 ps, both modes), and the worst at SS is a scan shift path from a
column operand register into the RLS (+45.0 ps).

Against r13 the design lost 390 registers and 3,872 cells, the flow's repair
needed fewer SLVT cells (3.68% against 8.29%) and the ``clk_core`` tree came
out with 42.2 ps of skew instead of 69.1. Power and the drop on either rail
are as in r13: the registers that now load in every cycle toggle only while
the adaptation gate is open, and the landing registers that went toggled in
every cycle of an update.

Own checks: scan shift through all eight chains (256 bits each, no error),
the four-state reset run on the RTL and the synthesized netlist, the clock
report at SS and FF and the read-back of every view passed. Not checked in
this run: a flat timing of four instances. The mutants that survive are 0
(``capture_allowed``) and 97 (``store_valid`` held at 1 for ``back_new``), as
before; mutant 22 was set aside by sign-off's rule in this draw. The layout
picture is ``r15_final.png``, and ``r15_report_excerpt.json`` holds the
verdict, figures and item lines of the report, written by
``scripts/report_excerpt.py``.
