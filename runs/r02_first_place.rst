r02: first placement of the full RTL
====================================

Commit 76b341c with ``COLUMNS`` = 2 went through synthesis, the floorplan,
the scan swap, the stitch and timing-driven placement to detailed placement
(``make place``), in 1 minute 20 seconds on 8 threads: synthesis 55 s,
floorplan 7 s, global placement 15 s, repair and detailed placement 9 s.

Outline and placement
---------------------

- Core 212.004 x 167.130 um, die 214.164 x 169.290 um, from 19,840 um2 of
  cells, scan growth and macros at 56% (``doc/floorplan.rst``).
- 16,472 flops swapped to SDFH, 122 synchronizer flops kept, eight chains
  (six of 2,694 to 2,697 flops on clk_core, 100 on clk_tx, 193 on clk_rx).
- 1,587 taps and 3,156 end caps. Final global placement overflow 0.0999.
- Placed utilization 57.65% (cells 15,182.5 um2, macros 5,243.4 um2, core
  35,432.2 um2).
- Thresholds: 82,574 RVT, 16,909 LVT and 3,891 SLVT cells, so SLVT is 3.76%
  of 103,374 cells, against the limit of 32% and the plan of under 20%.

.. image:: r02_placed.png

Timing
------

The clocks are ideal, so the figures hold the SDC's uncertainty, the 5%
derates and the port budgets at SS, with no skew and no insertion delay.

::

    group         setup WNS    setup TNS  failing   hold WNS  failing
    clk_core          13.90          0.0        0      23.05        0
    clk_rx          8175.21          0.0        0      38.12        0
    clk_tx          3023.74          0.0        0      39.16        0

The goal at this stage is a WNS no worse than -56 ps on clk_core and met on
clk_tx and clk_rx, so every clock meets it and no path needs an RTL change
yet. The worst clk_core paths:

=========================================================== =================================================== ======
Start                                                       End                                                 Slack
=========================================================== =================================================== ======
``u_adapt.state[2]``                                        ``u_adapt.g_column[0].u_column.operand_b_q[4]``     13.9
``u_filter1.b_part[1][2][2][9]``                            ``u_filter1.c_imag[30]``                            22.2
``u_filter1.b_part[0][3][1][7]``                            ``u_filter1.c_imag[32]``                            22.5
``u_filter0.b_part[0][3][2][12]``                           ``u_filter0.c_imag[30]``                            30.4
``u_adapt.u_rls.g_multiplier[4].u_multiplier.product[23]``  ``u_adapt.u_rls.late_overflow``                     36.5
``u_filter0.b_part[1][0][2][9]``                            ``u_filter0.c_real[33]``                            36.8
=========================================================== =================================================== ======

The worst path has 18 logic levels: the state decode of the adaptation engine fans
out to 20 and then to 15 loads across the column before an AND5 chain
selects the operand. It is the first candidate to fail once the tree adds
skew, and registering the operand select one cycle earlier would remove it.

Checks
------

- ``signoff run signoff/im2c.toml --early build/flow/placed.def`` gave SIGNOFF
  PARTIAL with lock, placement (taps, on all 98,631 cells), constrained, sdc
  and exceptions passing, in 4 minutes 8 seconds.
- ``make equiv`` proved the netlist after global placement, with the chains
  stitched and ``scan_en`` held at 0, equivalent to the RTL in 50 seconds.
- ``scripts/check_floorplan.py`` on the placed DEF: FLOORPLAN CHECK PASS, 0
  misses in 162 items.
- The threshold check (``scripts/vt_share.tcl``) was seen to fail on this
  database with 40,000 RVT cells swapped to SLVT (42.46%).
- A clean clone with an empty ``build/`` reached global placement with
  ``make global_place`` in 1 minute 7 seconds, and a second call with the
  files touched but unchanged ran nothing.

Not checked
-----------

Hold at the fast corner, the clock tree, routing, DRC and the IR drop were not
run. The scan shift simulation through the chains does not exist yet.
