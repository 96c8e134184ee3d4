r19: the first layouts of release 1.3 at 1 GHz, four trials
===========================================================

Release 1.3 is release 1.2's function on a new layout that closes at
``clk_core`` 1.000 ns and is signed off at 1 GHz and at 900 MHz
(specification, section Speed grade at 1 GHz for release 1.3). The plan
timed release 1.2's layout at 1 GHz first: 481 endpoints missed by up to
59.7 ps, all of them logic paths of about 20 cells in the filter halves, the
adaptation columns, the regressor and the kernel, and the message port's
``msg_out_tready`` into the response registers. The plan's fix was to run
the flow as it stands with the 1 GHz constraints: synthesis at 1.000 ns
(87,346 cells against 81,292), then the flow's own sizing and threshold
repair. Each trial below was built with ``make gds THREADS=8`` and judged by
sign-off's own checks.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup at SS, 1 GHz
     - hold at FF
     - what failed
   * - a
     - the flow with the 1 GHz constraints
     - +37.6 ps
     - +15.7 ps
     - ``electrical``: 19 scan enable pins at up to 346 ps (limit 320);
       ``make check-frozen``: 103 signal pins moved from 1.2
   * - b
     - scan enable drivers upsized to x4 in the timing ECO
     - not judged
     - not judged
     - replaced by c before its run
   * - c
     - b, and every pin placed at its 1.2 position from
       ``flow/floorplan_1_2.txt``
     - +45.4 ps
     - +17.2 ps
     - ``electrical``: 46 pins at up to 512 ps, the rebuffers ahead of the
       upsized drivers
   * - d
     - c without the x4 upsizing; the timing ECO repairs slew with scan_en
       free
     - +45.5 ps
     - +18.8 ps
     - nothing: SIGNOFF PASS at 1 GHz, recorded

The pin placer places anew whenever the netlist changes, so the 1 GHz
synthesis moved the message port pins by up to 41.6 um along the north edge,
22 RX pins by a track or two, ``clk_rx`` by 2.2 um and the scan outputs by
about 17 um. The pin script now places each pin from the table extracted
from 1.2's routed DEF, and the freeze check passes on the placed and the
routed layout of c and d (224 signal pins and their order, 68 supply pin
shapes, 68 straps and 1,725 strap vias on M8 and M9).

The scan enable misses were not seen by the flow. Both modes hold
``scan_en`` constant, and the timer gives a constant net no slew, so the
repair read the scan enable tree as met: in a, an INVx2 (``rebuffer1312``)
drove 17 pins across 130 um at 346 ps. Upsizing the drivers (b, c) only
loaded the rebuffers ahead of them, up to 512 ps. In d the timing ECO lifts
the case analysis on ``scan_en`` for its slew repair and sets it again
after, and sign-off's ``electrical`` passes with nothing over the limit.

Sign-off of trial d
-------------------

``signoff run signoff/im2c_1g.toml --record`` on the layout of commit
b14546a (report excerpt ``r19_report_excerpt.json``)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 98.99%, branches 98.47%)
    PASS  mutants      2 of 2 items passed      (29 of 30, 19 of 20 caught)
    PASS  slack        36 of 36 items passed    (setup +45.5 ps at SS, hold +18.8 ps at FF)
    PASS  electrical   13 of 13 items passed
    PASS  power        5 of 5 items passed      (89.5 mW at 1 GHz)
    PASS  ir           2 of 2 items passed      (VSS 12.4 mV, 1.97%; VDD 9.1 mV, 1.44%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS im2c_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/im2c.toml --record`` on the same layout, at 900 MHz::

    PASS  slack        36 of 36 items passed    (setup +153.2 ps at SS, shift +735.7 ps, hold +18.8 ps at FF)
    PASS  power        5 of 5 items passed      (82.2 mW at 900 MHz)
    PASS  ir           2 of 2 items passed      (VSS 11.3 mV, 1.79%; VDD 8.24 mV, 1.31%)
    PASS  goals        12 of 12 items passed    (synth_cells 87,346 of 88,000; ir_drop_mv 11.267 of 11.3)
    SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Unrounded, the 900 MHz drops are VSS 11.267 mV (1.2: 11.276 mV) and VDD
8.243 mV (1.2: 8.241 mV). VDD is 0.002 mV over release 1.2's, which
``make ir-rails`` did not see, since it read the figures at the report's
resolution (8.24 mV).

The own checks of ``make signoff`` passed on this layout at both grades but
two: ``bench-grades`` (below) and ``ir-rails``, which had not yet run.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 1 GHz (plan run)
     - 1.3 at 1 GHz (d)
   * - setup WNS at SS
     - -59.7 ps, 481 endpoints
     - +45.5 ps, none
   * - hold WNS at FF
     - +15.9 ps
     - +18.8 ps
   * - workload power at SS
     - 88.9 mW
     - 89.5 mW
   * - static drop VSS, VDD
     - 12.45, 9.10 mV
     - 12.44, 9.10 mV
   * - synthesized cells
     - 81,292
     - 87,346
   * - SLVT cells
     - 3,590 (3.68%)
     - 6,508 (6.29%)
   * - utilization after routing
     - 58.84%
     - 60.12%
   * - ``clk_core`` insertion, skew at SS
     - 304.4, 42.8 ps
     - 316.9, 56.4 ps
   * - gate arrivals, spread at SS
     - 98.1 to 103.9, 5.8 ps
     - 93.4 to 106.3, 12.9 ps
   * - least gate enable setup slack at SS
     - about +402 ps (r18's +510.3 less 107.8)
     - +488.2 ps (+595.8 at 900 MHz)

The clock figures of 1.3 are the clock report's at SS on the final layout
(``make clock-report``, ``make clock-report-900``); at FF the least enable
hold slack is +130.2 ps and the gated share 88.0%. The layout picture is
``r19_final.png``.

Unchecked or failed
-------------------

- The locked testbench at the 1 GHz period (``make bench-grades``): 11 of 12
  runs pass with the goal figures unchanged, and ``fifo_faults`` fails with
  18 misses on the testbench's record of one start event (design review row
  D17, ``make bench-start-events``).
- Hold was not timed with four instances flat, as in 1.2.
