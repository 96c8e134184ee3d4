r20: release 1.3 with the final grid, signed off at both grades
===============================================================

Run r19 ended with a layout that passed sign-off at 1 GHz and at 900 MHz
with release 1.2's grid. Its 900 MHz drop was 1.2's to within 0.01 mV, but
VDD came out 0.002 mV over (8.243 against 8.241 mV), which ``make ir-rails``
missed at the report's rounding until it took each drop as its share of the
630 mV supply. Both rails drop most at the RX ingress buffer macro at the
east edge, ``u_ingress.u_rx_fifo.u_ram.u_macro`` at (203.404, 150) um, whose
supply pins are on M4 and whose current comes up through the macro grid's M5
straps to the M6 mesh.

Fix
---

The macro grid's M5 straps stand at 1.44 um instead of 2.16 um over every
macro (``flow/pdn.tcl``), so that each macro's M4 pins have at least five
straps of each net over them. The change is made at the floorplan, and the
flow reran from there (commit 738c596, ``make gds THREADS=8``). The outline,
pins and M8 and M9 grid are unchanged (``make check-frozen``), and the router
and the deck find no violation.

Sign-off
--------

``signoff run signoff/im2c_1g.toml --record`` and ``signoff run
signoff/im2c.toml --record`` on the layout of commit 738c596 (excerpts in
``r20_report_excerpt.json``)::

    PASS  slack        36 of 36 items passed    (1 GHz: setup +57.0 ps at SS, hold +17.4 ps at FF)
    PASS  electrical   13 of 13 items passed    (worst slew 217.1 ps of 320)
    PASS  power        5 of 5 items passed      (89.2 mW at 1 GHz)
    PASS  ir           2 of 2 items passed      (1 GHz: VSS 11.6 mV, 1.85%; VDD 8.22 mV, 1.30%)
    SIGNOFF PASS im2c_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed    (900 MHz: setup +164.7 ps at SS, shift +730.5 ps, hold +17.4 ps at FF)
    PASS  power        5 of 5 items passed      (82.0 mW at 900 MHz)
    PASS  ir           2 of 2 items passed      (900 MHz: VSS 10.5 mV, 1.67%; VDD 7.44 mV, 1.18%)
    PASS  goals        12 of 12 items passed    (synth_cells 87,346 of 88,000; ir_drop_mv 10.53 of 11.276)
    SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (1.2's grid)
     - r20 (final grid)
   * - setup WNS at SS, 1 GHz / 900 MHz
     - +45.5 / +153.2 ps
     - +57.0 / +164.7 ps
   * - hold WNS at FF
     - +18.8 ps
     - +17.4 ps
   * - drop at 900 MHz, VSS / VDD
     - 11.267 / 8.243 mV
     - 10.530 / 7.443 mV
   * - drop at 1 GHz, VSS / VDD
     - 12.438 / 9.100 mV
     - 11.624 / 8.217 mV
   * - workload power, 900 MHz / 1 GHz
     - 82.2 / 89.5 mW
     - 82.0 / 89.2 mW
   * - SLVT cells
     - 6,508 (6.29%)
     - 4,355 (4.20%)
   * - utilization after routing
     - 60.12%
     - 60.06%
   * - ``clk_core`` insertion, skew at SS
     - 316.9, 56.4 ps
     - 320.1, 54.3 ps
   * - gate arrivals, spread at SS
     - 93.4 to 106.3, 12.9 ps
     - 94.9 to 109.4, 14.5 ps
   * - least gate enable slack, setup at SS (1 GHz) / hold at FF
     - +488.2 / +130.2 ps
     - +469.9 / +148.0 ps

The placement changed with the grid, and the repair found fewer paths to swap
to SLVT.

Own checks
----------

On this layout, at both grades: the views of both grades read back (``make
views-check``); scan shift through 8 chains; the four-state reset runs on the
RTL and the final netlist; the clock report at SS and FF at 1 GHz and at
900 MHz (gated share 88.0%); the floorplan freeze; the capture-gate probe on
the final netlist and the reset runs in the abort window; ``make ir-rails``;
SLVT share and utilization. All passed. ``make bench-grades`` fails on
``fifo_faults`` at 1.000 ns, as in r19 (design review, row D17). The
survivor proofs ran on the same RTL in r19 and passed.

At 1 GHz the worst logic path is ``u_filter1.b_part[1][235]`` to
``c_imag[29]``, 13 cells and 770 ps of logic and wire (+57.0 ps), the worst
message input ``msg_in_tvalid`` to ``u_control.in_data[1][18]`` (+66.6 ps)
and the worst message output +181.4 ps (``make layout-1g-paths``). The layout
picture is ``r20_final.png``.
