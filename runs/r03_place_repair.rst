r03: setup repair at placement
==============================

Commit befdb42 brought the RTL to 93,772 cells with two columns (17,409
registers, 18,859.4 um2 with macros), and the outline to a core of 214.056 x
168.750 um (die 216.216 x 170.910 um). Without any repair after global
placement, one clk_core endpoint failed:

::

    group         setup WNS    setup TNS  failing   hold WNS  failing
    clk_core         -12.05        -12.1        1      16.34        0

The path runs from ``u_regressor.s_q[16]`` to ``u_regressor.q_q_high[25]``
through the squarer, 19 stages deep. Its last full adder (FAx1, the only size
the kit has) drives 5.5 fF with a slew of 211 ps, which costs 145 ps in the
adder and raises the setup time of the flop to 74 ps. The logic itself fits
the stage. This is a sizing and buffering fault of the flow, not of the RTL.

Fix
---

``flow/place_repair.tcl`` now runs the setup repair (sizing, buffering,
threshold swaps, pin swaps) after the placer's design repair and before
legalization, as the resize step's hook. Hold still waits for the clock tree.

=================== ============ ============
Figure              Before       After
=================== ============ ============
clk_core setup WNS  -12.05 ps    +21.65 ps
clk_core setup TNS  -12.1 ps     0
clk_tx setup WNS    +3140.1 ps   +3143.6 ps
clk_rx setup WNS    +8398.2 ps   +8398.3 ps
clk_core hold WNS   +16.34 ps    +16.40 ps
Cells               105,189      105,418
Cell area           15,586.3 um2 15,629.8 um2
Utilization         57.66%       57.79%
SLVT share          3.76%        3.05%
=================== ============ ============

The repair resized 5,959 cells (772 up, 273 down, 4,914 threshold swaps) in
7 seconds, and ended with fewer SLVT cells than before, since it also swaps
back where slack allows. Global placement overflow was 0.0993, and the
floorplan check passed (0 misses in 162 items).

The worst clk_core paths after the repair:

=========================================================== =========================================================== ======
Start                                                       End                                                         Slack
=========================================================== =========================================================== ======
``u_adapt.g_column[1].u_column.operand_b[1][1]``            ``u_adapt.g_column[1].u_column.u_multiplier_bd.low_q[25]``  21.7
``u_filter0.b_part[1][0][1][16]``                           ``u_filter0.c_real[31]``                                    23.8
``u_filter1.a_sample[0][11]``                               ``u_filter1.b_part[0][3][2][20]``                           25.2
``u_kernel.a_r[10]``                                        ``u_kernel.b_i_high[25]``                                   26.7
=========================================================== =========================================================== ======

.. image:: r03_placed.png

Not checked
-----------

As in r02, the clocks are ideal; hold at the fast corner, the tree, routing
and the IR drop were not run.
