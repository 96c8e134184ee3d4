r11: clock-tree balance, hold margin after routing, SIGNOFF PASS
================================================================

Run r10 passed sign-off with 16 ps of insertion delay and 10 ps of hold in
hand. This run rebuilds the layout from commit 17eb9aa, which changes the
branch balance after the tree and the timing ECO after routing, and adds
the frozen outline to the locked limits. The RTL, the constraints and the
bench are those of r10. The layout was rebuilt from synthesis with
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``; the whole run, views
and own checks included, took 45 minutes on 8 cores, of which sign-off took
31.

::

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
    SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================== ============ ============
Figure                                r10          r11
===================================== ============ ============
Setup WNS at SS, func (ps)            +63.6        +76.2
Hold WNS at FF, both modes (ps)       +10.3        +19.0
``clk_core`` insertion at SS (ps)     334.2        319.9
``clk_core`` skew at SS (ps)          33.2         42.6
Branch balance buffers                14           10
Hold buffers                          4,014        7,614
Placed cells                          108,262      111,629
Cell area (um2)                       16,456.2     16,588.2
Utilization after routing             59.32%       59.68%
SLVT share                            7.02%        4.98%
Wire length (um)                      652,697      652,696
Workload power at SS (mW)             80.5         80.0
VSS drop at SS (mV)                   11.5         11.5
===================================== ============ ============

The layout picture is ``r11_final.png``, and ``r11_report_excerpt.json``
holds the verdict, figures and item lines of the report, written from it by
``scripts/report_excerpt.py`` with paths relative to the project.

Shift-mode crossings
--------------------

The sign-off configuration had a ``[[crossing]]`` entry of scheme ``other``
for every source (``*``) in shift mode. Its crossing check with ``-v`` on
the r10 layout listed ``other/*: 0 crossings`` and the note that shift mode
only shifts scan chains and was not searched. The entry covered nothing, so
it is removed. The four remaining entries cover the 61 crossings of the
functional mode, and each scan chain stays on one clock.

Hold after routing
------------------

The repair after the tree leaves 15 ps of hold at FF on estimated wires.
After routing, the flow's own extraction read +9.3 ps, and sign-off read
+10.3 ps on r10, because the ECO stage mended hold only below 0. The worst
paths of r10 were inputs from ``rx_in_tdata`` into the RX FIFO's write data
registers, whose clock arrives late against the mean of the port registers.
The ECO stage now mends hold up to ``ECO_HOLD_SLACK_MARGIN`` (20 ps) on the
extracted layout. The flow's report of the stage reads::

    before: setup WNS 67.2 ps, TNS 0.0 ps, hold WNS 9.3 ps, 0 slew misses
    edited: 9798 nets rerouted
    after: setup WNS 67.1 ps, TNS 0.0 ps, hold WNS 19.9 ps, 0 slew misses

Sign-off reads +19.0 ps at FF in both modes, 1 ps under the flow. It took
3,600 more hold buffers, 0.36 points of utilization and no setup. The
incremental route of the 9,798 nets ended with no violation.

Clock insertion delay
---------------------

On r10 the latest ``clk_core`` sinks were the capture macros' clock pins
(330.2 to 334.2 ps at SS) and the registers of the centre tap (up to
326.5 ps). Their clock path ran through four balancing buffers (108 ps) and
a first-level buffer of the centre tap that drove 49 fF with 51 ps of slew,
because the six macro clock buffers were hung on it after the balance had
been measured. The branch of ``u_cg_filter0`` was 15 ps short of the target
and took one buffer of about 25 ps, which put it 13 ps beyond the others
(321.3 ps). The adaptation branch, which set the target, ended at 315.9 ps.

The post-tree step now hangs the macro clock pins first and balances each
branch by its latest sink, macros included, with one buffer for each 28 ps
of gap and one for a gap of 20 to 28 ps, so that no branch overshoots by
more than about 10 ps. Judged at the tree stage on the placement of r10, the
flow's latest sink moved from 306.5 to 290.2 ps, and the routed layout reads:

=============================== ============ ============ ============
Figure, own clock report        r10 SS       r11 SS       r11 FF
=============================== ============ ============ ============
``clk_core`` insertion (ps)     334.2        319.9        203.0
``clk_core`` skew (ps)          33.2         42.6         28.1
Latest sink                     RX buffer 0  ``u_adapt``  ``u_adapt``
Gate arrival (ps)               97.6-107.0   98.9-108.5   68.1-75.7
Gate spread (ps)                9.4          9.6          7.7
Enable setup slack, worst (ps)  521.3        519.2        800.6
Enable hold slack, worst (ps)   not reported 271.0        141.0
=============================== ============ ============ ============

The latest sink is now the adaptation branch's own (``u_adapt.u_rls.p``),
which no balancing buffer delays. It is bound by the trunk, which reaches
the gates at 99 to 109 ps from the ``clk_core`` pin at the middle of the
north edge (the wire from the root buffer to the centre repeater arrives
with 87 ps of slew), and by the four tree levels below the gate for its
9,387 registers, of 30 to 56 ps each. Three other settings were tried.
Slew aims of 35 and 55 ps for the tree builder instead of 45 ps, judged at
the tree stage, put the adaptation branch's latest sink at 298.0 and
290.6 ps in the flow, against 288.3 ps. Trunk wires of four times the width
instead of two, routed, read 321.3 ps and cost 23 ps of the flow's setup.
None was taken.

Worst paths
-----------

Setup at SS, functional mode, from sign-off's timing of the final layout:

====== =================================================== =================================================== ====================
Slack  Start                                               End                                                 Unit
====== =================================================== =================================================== ====================
+76.2  ``u_adapt.g_column[1].u_column.operand_a[2][5]``    ``...u_multiplier_ad.sum_q[20]``                    adaptation column 1
+79.9  ``u_adapt.g_column[0].u_column.operand_b[2][16]``   ``...u_multiplier_ad.sum_q[19]``                    adaptation column 0
+80.9  ``u_filter1.a_sample[1][26]``                      ``u_filter1.b_part[1][196]``                        filter half 1
+85.2  ``u_adapt.g_column[1].u_column.operand_a[2][5]``    ``...u_multiplier_ad.carry_q[21]``                  adaptation column 1
+88.7  ``u_filter1.b_part[0][28]``                         ``u_filter1.c_real[29]``                            filter half 1
====== =================================================== =================================================== ====================

The column paths are the first stage of the multiplier: a partial product
and eleven full adders of the carry-save tree to the sum and carry
registers. Launch and capture lie in the same tree (308 and 1374 ps), so
the adder depth in one 1111 ps cycle bounds them. The filter paths are the
partial products of a tap and their final sum, bound in the same way by
about twenty adder and select levels.

Hold at FF, both modes:

====== =================================================== =================================================== ====================
Slack  Start                                               End                                                 Unit
====== =================================================== =================================================== ====================
+19.0  ``u_ingress.u_delay.ram_wdata_q[6]``                ``u_ingress.u_delay.ram_wdata_q[24]`` (SI)          ingress delay line
+19.4  ``u_ingress.u_delay.ram_wdata_q[41]``               ``u_ingress.u_delay.ram_wdata_q[44]`` (SI)          ingress delay line
+19.7  ``u_ingress.u_delay.ram_wdata_q[29]``               ``u_ingress.u_delay.ram_wdata_q[37]`` (SI)          ingress delay line
+19.8  ``u_filter1.shadow[10][29]``                        ``u_filter1.shadow[0][29]`` (SI)                    filter half 1
+20.0  ``u_ingress.u_delay.ram_wdata_q[44]``               ``u_ingress.u_delay.ram_wdata_q[55]`` (SI)          ingress delay line
====== =================================================== =================================================== ====================

All five are scan paths from one flop's output to the next flop's scan
input, which exist in both modes because ``scan_en`` is only held by case
analysis. The ECO's margin of 20 ps bounds them, and sign-off reads them
about 1 ps lower than the flow's extraction.

Mutants
-------

Mutants 0, 22 and 97 survive again. Each was run on a mutated copy of the
RTL through all 12 bench runs, from zeros and from random start values, with
a trace of every output port and checkers that compare the mutated value
with the real one wherever the design reads it. The port traces equal the
real design's cycle by cycle in every run, so none of them can be killed by
a test at the ports or through a register read. We keep them listed, with
these reasons:

- 0, ``~capture_active`` stuck at 1 in ``capture_allowed``. A capture stalls
  only when the kernel stops streaming. Streaming resumes only with a start
  event, whose restart pulse follows within 3 cycles and clears the capture
  in both designs. The designs differ only if a grid point falls in those
  cycles, and the state then left different (``capture_half_q`` in control,
  ``write_half``, ``base_index`` and ``even_pair`` in capture) is reloaded
  by the next capture before any use. A directed sweep of the ``CONTROL``
  write against the grid point in 1 ns steps fired the extra start at two
  offsets, and the port traces stayed equal.
- 22, chip enable of TX buffer 1 stuck at 1. The extra reads change the
  macro's read data (up to 57,017 cycles a run), but the data is used only
  when the update's read request of slot cycle 2 lands at cycle 5, and the
  read of cycle 3 has the same address in both designs. The checker
  compared all 512 and 541 uses in ``workload`` and ``adapt_edges`` with no
  difference.
- 97, ``store_valid`` stuck at 1 for ``back_new``. With two columns the
  back-propagation sum takes three passes, and the mutant loads the partial
  sums in slot cycles 10 and 11. The full sum is written at the end of
  cycle 11 in both designs, and ``back_new`` is read only at cycle 36 (for
  ``Q1_AT`` = 37) and at the end of the slot. ``Q1_AT`` is never earlier than
  the first cycle that holds the full sum, for every ``COLUMNS``. Up to
  2,899 reads a run showed no difference.

The same reading found that a capture stalls with the capture clock gate
open while the kernel does not stream. The interface note, section Capture
and update schedule, now states it; it is listed as open in the README.

Own checks on this layout
-------------------------

- Clock report: PASS at SS and FF (figures above), gated share 88.9%
  (15,464 of 17,400 ``clk_core`` flops); ``clk_tx`` 95.8 and 8.0 ps, ``clk_rx``
  101.7 and 8.4 ps at SS.
- Scan shift through all eight chains, 256 bits each: PASS.
- Four-state reset run on the RTL and the synthesized netlist: PASS.
- View read-back (``make views-check``): every view read back, the timing
  models within 0.7 ps of the block's own timing on the message outputs.
- Utilization 59.68% (16,728.7 um2 of standard cells and taps, 5,243.4 um2
  of macros, 36,818.3 um2 of core). SLVT share 4.98% (5,558 of 111,629).

Not checked
-----------

- The mutant survivors have no formal proof of equivalence.
- 1,218 of the ``rtl`` check's 54,357 compare points rest on its random runs.
- Hold was not timed flat with four instances; the margin of 19 ps is meant
  to cover the few ps that such a top reads less.
