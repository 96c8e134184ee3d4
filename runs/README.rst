Runs
====

Each run that decided something has a record beside this table. Times are in
ps at SS (0.63 V, 100 C) with the functional constraints; placed timing has
ideal clocks, and hold of a routed run is at FF. Routed figures are sign-off's
(setup of clk_tx and clk_rx from the flow's timing of the final SPEF). Cell
area is that of the placed standard cells with taps and buffers, macros,
fillers and decap excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - COLUMNS
     - Stage reached
     - Setup WNS clk_core / clk_tx / clk_rx
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_columns.rst>`_
     - 76b341c
     - 2 to 6
     - synthesis
     - +1 (2 columns, estimate)
     - 0
     - not timed
     - none
     - none
     - 13,396 (2 columns, synthesis)
   * - `r02 <r02_first_place.rst>`_
     - 76b341c
     - 2
     - detailed placement
     - +13.9 / +3023.7 / +8175.2
     - 0
     - +23.1
     - 0.0999
     - not routed
     - 15,182.5
   * - `r03 <r03_place_repair.rst>`_
     - befdb42
     - 2
     - detailed placement, setup repair
     - +21.7 / +3143.6 / +8398.3
     - 0
     - +16.4
     - 0.0993
     - not routed
     - 15,629.8
   * - `r04 <r04_first_route.rst>`_
     - 3aceb0c
     - 2
     - GDS, whole sign-off
     - +22.0 / not timed / not timed
     - 0
     - +7.2
     - 6 tracks (global route)
     - 0 router, 0 KLayout
     - 16,229
   * - `r05 <r05_signoff.rst>`_
     - a72ca43
     - 2
     - GDS, whole sign-off
     - +54.9 / +3295.5 / +8618.5
     - 0
     - +10.4
     - 6 tracks (global route)
     - 0 router, 0 KLayout
     - 16,450
   * - `r06 <r06_recorded.rst>`_
     - a72ca43
     - 2
     - GDS, whole sign-off, recorded
     - +54.9 / +3295.5 / +8618.5
     - 0
     - +10.4
     - 6 tracks (global route)
     - 0 router, 0 KLayout
     - 16,450
   * - `r07 <r07_frozen_signoff.rst>`_
     - b3da4d3
     - 2
     - GDS, whole sign-off of the frozen RTL, recorded
     - +52.0 (sign-off)
     - 0
     - +11.3
     - converged
     - 0 router, 0 KLayout
     - 16,439
   * - `r08, r09 <r07_frozen_signoff.rst>`_
     - c5e074e, 46eee49
     - 2
     - slew ECO, electrical, slack and routing checks
     - +42.4 (flow)
     - 0
     - +11.1 (flow)
     - converged
     - 0 router
     - about 16,440
   * - `r10 <r10_signoff_pass.rst>`_
     - 8c71279
     - 2
     - GDS, whole sign-off, recorded, SIGNOFF PASS
     - +63.6 (sign-off)
     - 0
     - +10.3
     - converged
     - 0 router, 0 KLayout
     - 16,456
   * - `r11 <r11_closure.rst>`_
     - 17eb9aa
     - 2
     - GDS, whole sign-off, recorded, SIGNOFF PASS
     - +76.2 (sign-off)
     - 0
     - +19.0
     - converged
     - 0 router, 0 KLayout
     - 16,588
   * - `r12 <r12_release.rst>`_
     - e4291fa
     - 2
     - release 1.0: clean checkout to GDS, whole sign-off at the release bars, SIGNOFF PASS
     - +76.2 (sign-off)
     - 0
     - +19.0
     - converged
     - 0 router, 0 KLayout
     - 16,588
   * - `r13 <r13_release_1_1_record.rst>`_
     - 0052551
     - 2
     - release 1.1 layout: GDS, whole sign-off, recorded, SIGNOFF OPEN (cell goal only)
     - +46.2 (sign-off)
     - 0
     - +19.7
     - converged
     - 0 router, 0 KLayout
     - 14,891
   * - `r14 <r14_release_1_1.rst>`_
     - 00c24d8
     - 2
     - release 1.1: clean checkout to GDS, whole sign-off at the release bars, SIGNOFF FAIL (cell goal only)
     - +46.2 (sign-off)
     - 0
     - +19.7
     - converged
     - 0 router, 0 KLayout
     - 14,891
   * - `r15 <r15_release_1_1_fourth_attempt.rst>`_
     - fd9c097
     - 2
     - release 1.1 with the fourth area attempt: GDS, whole sign-off, recorded, SIGNOFF PASS
     - +48.0 (sign-off)
     - 0
     - +15.9
     - converged
     - 0 router, 0 KLayout
     - 14,436
   * - `r16 <r16_release_1_1.rst>`_
     - 17148f4
     - 2
     - release 1.1: clean checkout to GDS, whole sign-off at the release bars, SIGNOFF PASS
     - +48.0 (sign-off)
     - 0
     - +15.9
     - converged
     - 0 router, 0 KLayout
     - 14,436
   * - `r17 <r17_release_1_2_eco.rst>`_
     - 7bcb25e
     - 2
     - release 1.2: functional ECO on the routed 1.1 database (155 cells added, 43 removed, 0 moved), whole sign-off of im2c-eco, recorded, SIGNOFF PASS
     - +48.0 (sign-off)
     - 0
     - +15.9
     - converged
     - 0 router, 0 KLayout
     - 14,445
   * - `r18 <r18_release_1_2.rst>`_
     - f2a93ee
     - 2
     - release 1.2: clean checkout, 1.1 layout and the ECO on it, whole sign-off of im2c-eco at the release bars, SIGNOFF PASS
     - +48.0 (sign-off)
     - 0
     - +15.9
     - converged
     - 0 router, 0 KLayout
     - 14,445
   * - `r19 <r19_speed_grade_1g.rst>`_
     - b14546a
     - 2
     - release 1.3 at 1 GHz: four trials (pins of 1.2, scan enable slew), whole sign-off of im2c_1g and im2c, recorded, SIGNOFF PASS at both grades
     - +45.5 at 1 GHz, +153.2 at 900 MHz (sign-off)
     - 0
     - +18.8
     - converged
     - 0 router, 0 KLayout
     - 14,878
   * - `r20 <r20_speed_grade_1g_grid.rst>`_
     - 738c596
     - 2
     - release 1.3 at 1 GHz with the macro grid at 1.44 um: whole sign-off of im2c_1g and im2c, recorded, SIGNOFF PASS at both grades
     - +57.0 at 1 GHz, +164.7 at 900 MHz (sign-off)
     - 0
     - +17.4
     - converged
     - 0 router, 0 KLayout
     - 14,858
   * - `r21 <r21_status_poll.rst>`_
     - fcac427
     - 2
     - release 1.3, r20's layout: testbench poll corrected, 1 GHz configuration on design_1g.json (bench, gate-level runs and mutants at 1.000 ns), whole sign-off of im2c_1g and im2c, recorded, SIGNOFF PASS at both grades
     - +57.0 at 1 GHz, +164.7 at 900 MHz (sign-off)
     - 0
     - +17.4
     - converged
     - 0 router, 0 KLayout
     - 14,858
   * - `r22 <r22_release_1_3.rst>`_
     - 51efdec
     - 2
     - release run of 1.3 from a clean checkout and an empty build folder: GDS, views, whole sign-off of im2c_1g and im2c under the release bars, SIGNOFF PASS at both grades, every own check passed; every figure equal to r21's
     - +57.0 at 1 GHz, +164.7 at 900 MHz (sign-off)
     - 0
     - +17.4
     - converged
     - 0 router, 0 KLayout
     - 14,858
   * - `r23 <r23_spares_record.rst>`_
     - cb7d607
     - 2
     - release 1.4, record run: 1.3 rebuilt, spare stage (104 clusters, 2,080 cells, grid closed at the stacked macros), views, whole sign-off of im2c_1g_spares and im2c_spares, recorded, SIGNOFF PASS at both grades, every own check passed
     - +57.0 at 1 GHz, +164.7 at 900 MHz (sign-off)
     - 0
     - +17.4
     - converged
     - 0 router, 0 KLayout
     - 15,083 (spares 224.4)
   * - `r24 <r24_release_1_4.rst>`_
     - 6d7d5a9
     - 2
     - release run of 1.4 from a clean checkout and an empty build folder: 1.3 database, spare stage, GDS, views, whole sign-off of im2c_1g_spares and im2c_spares under the release bars, SIGNOFF PASS at both grades, every own check passed
     - +57.0 at 1 GHz, +164.7 at 900 MHz (sign-off)
     - 0
     - +17.4
     - converged
     - 0 router, 0 KLayout
     - 15,083 (spares 224.4)
   * - `r25 <r25_repair_record.rst>`_
     - 609f118
     - 2
     - record run of the RTL repair (pairing after a late or resumed RX stream, no start event from overlapping resets): synthesis, layout and spare stage (99 clusters, 1,980 cells) from the new RTL, views, whole sign-off of im2c_1g_spares and im2c_spares, recorded, SIGNOFF PASS at both grades, every own check passed
     - +49.9 at 1 GHz, +157.6 at 900 MHz (sign-off)
     - 0
     - +19.9
     - converged
     - 0 router, 0 KLayout
     - 14,860 (spares included)
   * - `r26 <r26_release_1_5.rst>`_
     - 68f29b5
     - 2
     - release run of 1.5 from a clean checkout and an empty build folder: synthesis, layout, spare stage, GDS, views, whole sign-off of im2c_1g_spares and im2c_spares under the release bars, SIGNOFF PASS at both grades, every own check passed; every figure equal to r25's
     - +49.9 at 1 GHz, +157.6 at 900 MHz (sign-off)
     - 0
     - +19.9
     - converged
     - 0 router, 0 KLayout
     - 14,860 (spares included)

The layout databases of the latest run are listed in the floorplan note
(section Databases): the final DEF and GDS are ``build/spares/final.def``
and ``build/spares/final.gds``, and the routed database that the spare stage
starts from is ``build/flow/final.def``; those of earlier releases are rebuilt
from their commits by ``make release-1.0`` to ``make release-1.4``.
