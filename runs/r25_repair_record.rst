r25: record run of the RTL repair, new layout, SIGNOFF PASS at both grades
==========================================================================

This is the record run of the RTL that mends the pairing after a late or
resumed RX stream and the start event counted after overlapping resets. It
ran in the working tree of main at commit 609f118, whose build folder held
the routed database of the same RTL and scripts, at 8 threads:

::

    make signoff THREADS=8 SIGNOFF_OPTIONS=--record

``make signoff`` found the routed database and the spare layout current, wrote
the views of both grades, ran the whole sign-off of
``signoff/im2c_1g_spares.toml`` (13:45 to 14:17 UTC) and of
``signoff/im2c_spares.toml`` (to 15:02) with ``--record``, and then every own
check of its list at both grades (to 15:58). It took 2 h 13 min, beside a CI run and the release run r26 for part of it, and ended with exit status 0. Commit bb84b91, which moves
the two new run names ahead of ``fifo_faults`` in the testbench's run list
(where the poll sweep splices its run in), went in at 14:22, so the 900 MHz
sign-off and the own checks read that order; the runs are the same.

Cause and fix
-------------

Two faults were found at the ports of release 1.4. After a gap in
``rx_in_tvalid`` with TX running, the estimate queue overran and restarted,
the last restart refilled it with no RX sample arriving, and the first RX
sample after the gap became m = 0 with up to seven or eight estimates queued:
its lag from TX pair ``START_PAIR`` + 1 reached 9 RX periods against 2.4 to
3.1 after a start event with RX running. The kernel now counts the queue as
full at three estimates before m = 0, so a fourth is an overrun, the start
event repeats, and m = 0 meets two or three estimates.

A TX or RX reset asserted near the end of a core reset, whose side had
acknowledged the core's flush request before its own reset took effect, ran
a second flush handshake after its release, and the core counted its flush
event as a start event (``RESTARTS`` 1 after the core reset). The clk_tx and
clk_rx sides of the three FIFOs now make no request of their own while their
reset finds the core's request, for the rest of that reset, and answer the
core's request after their release, so the core side sees exactly one flush
per core reset. The change adds four flops (one in the kernel, three in the
FIFOs' stream sides).

The testbench's fifo_faults and reset_all go on with a part for each fault.
On the RTL of 1.4 both fail at seeds 1 to 6 at 1.000 and 1.111 ns; on this
RTL all twelve runs pass at seeds 1 to 10 at both periods.

The layout
----------

The RTL change moved synthesis: 82,935 cells against 87,346 for 1.4's RTL
with the same tools and settings (``make release-1.4`` synthesized 87,356 in
this session), spread over every unit (``u_adapt`` 43,969 against 47,046),
with 16,430 registers against 16,426. The routed database has the same
outline, pins, macros and grid. From the spare stage's report
(``build/spares/spares.txt``)::

    start: 104177 cells without filler
    registers: 16430, 357 of them in clk_tx and clk_rx
    clusters: 99
    largest distance of a spare from its cluster centre: 8.26 um
    grid: 45 M5 bridges at 4 stacked macro pairs, 1 left out for signal metal, 134 vias
    added: 1980 cells in 99 clusters, 0 start cells moved

The layout picture ``r25_final.png`` marks one spare of each cluster with a
red ring.

Sign-off
--------

Both configurations ended in SIGNOFF PASS with nothing pending and wrote
their rows to ``runs/signoff.csv`` (report excerpts in
``r25_report_excerpt.json``)::

    PASS  frozen       12 of 12 items passed    (0 changes in every kept kind and layer)
    PASS  slack        36 of 36 items passed    (setup +49.9 ps at SS, hold +19.9 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 10.558 mV, 1.68%; VDD 7.29 mV, 1.16%)
    PASS  goals        16 of 16 items passed    (1980 cells added, 0 moved, 0 removed, 600 nets rerouted)
    SIGNOFF PASS im2c_1g_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed    (setup +157.6 ps at SS, hold +19.9 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 9.566 mV, VDD 6.60 mV)
    PASS  goals        17 of 17 items passed    (the same, and the drop at most 11.276 mV)
    SIGNOFF PASS im2c_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.4 (r24)
-------------------------

=============================== ================= =================
Figure (SS unless stated)       1.4, r24          1.5, r25
=============================== ================= =================
Setup func, 1 GHz / 900 MHz     +57.0 / +164.7 ps +49.9 / +157.6 ps
Setup shift, 1 GHz              +619.6 ps         +649.5 ps
Hold at FF                      +17.4 ps          +19.9 ps
``clk_core`` insertion, skew    320.3, 54.5 ps    308.6, 36.2 ps
Workload power, 1 GHz / 900 MHz 89.233 / 81.977   89.851 / 82.585 mW
Leakage, 1 GHz                  1.899 mW          2.114 mW
Drop VSS, 1 GHz                 10.543 mV         10.558 mV
Drop VDD, 1 GHz                 7.283 mV          7.29 mV
Drop VSS, 900 MHz               9.552 mV          9.566 mV
Drop VDD, 900 MHz               6.598 mV          6.60 mV
Synthesized cells               87,346            82,935
Cell area (sign-off)            15,082.8 um2      14,859.9 um2
Wire length                     627,995 um        606,604 um
Utilization (own check)         60.73%            60.07%
SLVT share                      4.12%             7.32%
Spare clusters, cells           104, 2,080        99, 1,980
Nets rerouted by the stage      667               600
=============================== ================= =================

The worst setup path at 1 GHz is now the message port input
(``msg_in_tvalid`` to ``u_control.tready_q``, +49.9 ps against its 550 ps
budget), where 1.4's was a logic path. The repair took more SLVT cells
(7,426 against 4,355) and so more leakage (+0.215 mW), for a smaller netlist
and a shorter, better balanced clock tree. The drop moved by 0.015 mV; the
worst points are still the RX ingress FIFO (VSS) and the RX egress FIFO
(VDD).

Own checks
----------

All passed at both grades on the new layout and netlist:

- utilization 60.07% (cells 14,995.0 um2 with taps, macros 5,243.4 um2, core
  33,693.0 um2); thresholds RVT 80,918, LVT 13,170, SLVT 7,426 (7.32%) of
  101,514 cells;
- scan shift through the 8 chains of the final netlist, 256 bits each, 0
  wrong, with the spare flops taken out by the stage's list; the four-state
  reset runs on the RTL and on the synthesized netlist;
- clock report at SS and FF at both grades, 0 misses: ``clk_core`` insertion
  308.6 / 193.5 ps and skew 36.2 / 27.6 ps, gate arrivals 95.6 to 102.6 ps at
  SS and 64.6 to 67.3 ps at FF, spread 6.9 and 2.8 ps, least enable slack
  +506.3 ps (1 GHz) and +614.0 ps (900 MHz), least enable hold slack
  +145.9 ps, gated share 88.0%;
- ``make ir-rails`` at 900 MHz: both rails under release 1.2's (VSS 9.566 mV,
  VDD 6.60 mV);
- the floorplan freeze against release 1.2: die area, 224 signal pins and
  their order, 68 supply pin shapes, 68 straps and 1,725 strap vias on M8 and
  M9 unchanged;
- ``make bench-grades`` 72 of 72 runs at 1.000 and 1.111 ns; status edges 0
  misses in 24 runs; poll sweep 155 right and 0 wrong at both periods, and
  release 1.2's testbench 15 wrong, as it must; egress fill 16 rounds at both
  periods; the planted faults as in r22 to r24 (both value faults caught by
  every run but burst, all four by the sweep); capture-gate probe on the RTL
  and the final netlist; capture reset; the survivor proofs and their wrong
  properties (both fail, as they must);
- ``make views-check``: every view of both grades read back;
- ``make spare-check``: 99 clusters of the planned content, every unit and
  both small domains with clusters, reach 17.85 to 18.98 um by kind and
  20.49 um to a whole cluster, 396 tie nets with at most 10 loads and
  12.85 um of wire; with cluster c0 taken out it fails on the count and the
  reach, as it must.

``make views-compare-1.4`` (run after this one, against the views of
``make release-1.4``): 77 of the 217 fast port arcs take hold margin from the
chip against 1.4's, the most 40.6 ps (``scan_out[0]`` minimum clock-to-output,
283.0 to 242.4 ps), so a chip that timed 1.4 must time port hold again.

Not checked in this run: ``signoff/im2c_1g.toml`` and ``signoff/im2c.toml``
on the routed database before the spare stage (their rows in
``runs/signoff.csv`` stay r22's).
