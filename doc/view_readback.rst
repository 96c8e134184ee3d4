View read-back
==============

The block goes to chip integration as a set of views in ``build/flow/views/``,
and the transceiver places four instances of it. ``make views`` writes them,
and ``make views-check`` reads every one of them back once, the way a new
user would, with tools that did not write them. Since release 1.2 the views are
written from the layout of the functional ECO (``build/eco/final.def``).
``make views-check`` read back the views of run r17 (commit 7bcb25e, the ECO
layout) and of the release run r18 (commit f2a93ee), and both passed. Against release 1.1 the
netlist, parasitics, timing models and GDS carry the ECO's 155 new cells, the
abstract is unchanged, and the mode constraints refer the ``clk_core`` port
budgets to another register's clock pin, with the same budgets (integration
note, section Changes from release 1.1). The figures below were read from
the views of run r15 (commit fd9c097), the layout of release 1.1. The
release run of 1.1 is r16, built from a clean checkout of commit 17148f4.
Its final layout equals that of r15 byte for byte, and ``make views-check``
read its views back and passed as well. Figures of release 1.0 (run r12) are named as
such.

Views
-----

============================ ==================================================
File                         Content
============================ ==================================================
``im2c.gds``                 routed layout
``im2c.lef``                 abstract: outline, signal and supply pins, obstructions
``im2c.v``                   routed netlist
``im2c.spef``                extracted parasitics
``im2c_slow.lib``            timing model at SS (0.63 V, 100 C)
``im2c_fast.lib``            timing model at FF (0.77 V, 0 C)
``im2c_func.sdc``            functional constraints as written on the routed layout
``im2c_shift.sdc``           scan shift constraints, the same way
``im2c_clock_gates.csv``     regional gate report at SS and FF
============================ ==================================================

The folder holds these nine files and nothing else. Logs and the
intermediate SDC without ``set_driving_cell``, from which the timing models
are written, stay in ``build/flow/views_work/``, because that copy still
sources the sign-off command's SDC procedures. A mode SDC that sources or
reads another file is removed by ``make views`` and fails the read-back.

The gate report is the clock report of the final layout (own checks note,
section Clock report), run once at SS and once at FF. Each corner has 23 rows,
and among them is the enable hold slack of every regional gate, which must be
above 0. A missed row is written as ``MISS`` and fails ``make
clock-report``, but it does not stop ``make views``. A corner that cannot run
fails both.

How the views are read
----------------------

=================== ============ ====================================================
View                Tool         Read with
=================== ============ ====================================================
all files           tclsh        presence, size, no stray file, no ``source`` in an
                                 SDC, every row of the gate report at both corners
netlist, SPEF, SDC  OpenROAD     ``im2c.v`` linked with the kit's LEFs and libraries,
                                 ``im2c.spef`` and both SDC views read on it, at SS
                                 and at FF. Any warning fails the read, except the
                                 kit libraries' own STA-1212.
LEF                 OpenROAD     tech, cell and macro LEFs with ``im2c.lef``, held to
                                 the ports of ``rtl/im2c.sv``, the sides and layers
                                 of ``flow/pins.tcl`` and the die and pins of
                                 ``build/flow/final.def``
Liberty             OpenROAD     each model alone, around a top written from the LEF
                                 pins with one instance ``u_block``
GDS                 KLayout      top cell box, pin shapes and labels, supply straps,
                                 on the GDS layers of the kit's own layer map
=================== ============ ====================================================

The top around each model gets the constraints of the SDC view:
``clk_core`` at 1111 ps and propagated, 33.3 ps setup and 10 ps hold
uncertainty, 5% OCV derate, a ``BUFx4_ASAP7_75t_R`` on every input, 5 fF on
every output and 0 ps input delay on the message inputs. The block side is
timed from the netlist, SPEF and func SDC views at the same corner, with its
message inputs also set to 0 ps. The view's own input budgets refer to the
clock pin of an inner register (``-reference_pin``), which the model does not
have. The hold slacks of the inputs are therefore negative on both sides,
and they serve only for the comparison.

A model value must be within 5 ps or 3% of the block's. Beyond that it may
only lie on the safe side (a longer clock-to-output, a smaller slack), by at
most 20 ps, and every such value is listed as a ``NOTE``. The fast model must
also stay outside that tolerance of the slow model's clock-to-output on
``msg_out_tvalid``.

Results
-------

In r15 the read-back ran among the own checks of ``make signoff``, after the
whole sign-off had passed. It passes ("VIEWS CHECK PASS: every view read
back"). We saw these matches:

- All 224 port bits of the RTL top are LEF pins and pins of both models with
  the same direction, and there is no other signal pin. ``VDD`` and ``VSS``
  are on M8 and M9.
- The LEF macro is of class BLOCK at 208.764 x 165.240 um, which is the die of
  the final DEF, and so is the GDS top cell box at the origin (218.268 x
  172.530 um in r12).
- 72 pins are on M5 at the north edge, 17 on M5 at the south edge, 67 on M4
  at the west edge and 68 on M4 at the east edge, as the pin script places
  them. ``clk_core`` is at x = 104.364 um, the middle of the north edge
  (109.116 um in r12). Every LEF pin has the same shape and place as its pin
  in the final DEF.
- Each of the 224 signal pins has its pin shape and its text label in the GDS
  (135 on M4 at 40/251 and 40/2, 89 on M5 at 50/251 and 50/2). All 34 LEF
  rectangles of ``VDD`` and all 34 of ``VSS`` (19 straps on M9 and 15 on M8
  for each net) are drawn metal. In r12 there were 36 of each.
- Both SDC views have 963 lines and read no other file. The func view sets
  1111, 8138 and 16276 ps on ``clk_core``, ``clk_tx`` and ``clk_rx``, and the
  shift view 10000 ps on all three.
- The netlist, SPEF and both SDC views read together without a warning at
  both corners (97,512 instances). The 671 drivers that the SPEF leaves
  without parasitics are unused outputs, which drive nothing.
- The gate report has all 23 rows at SS and at FF, and none is missed.
- Each model has 105 arcs on the message port: clock-to-output on each of
  the 35 outputs and setup and hold on each of the 35 inputs.

======================================== ================ ================
Message port, model against block (r15)  slow view        fast view
======================================== ================ ================
``msg_out_tvalid`` clock-to-output min   413.2 / 413.3 ps 230.0 / 230.0 ps
``msg_out_tvalid`` clock-to-output max   594.1 / 593.5 ps 333.6 / 333.4 ps
``msg_in_tvalid`` setup slack at 0 ps    947.7 / 947.7 ps 1032.8 / 1039.6 ps
``msg_in_tvalid`` hold slack at 0 ps     -168.2 / -168.2  -122.9 / -122.8
worst output difference, 35 outputs      0.6 ps           0.3 ps
worst input difference, 35 inputs        6.4 ps           6.8 ps
======================================== ================ ================

The slow model has one value on the safe side beyond the tolerance, and the
fast model has none::

   NOTE msg_out_tready hold slack: model -165.4 ps, block -159.0 ps, pessimistic by 6.4 ps

The worst input difference of the fast model, 6.8 ps, is that of the setup
slack of ``msg_in_tvalid`` (1032.8 against 1039.6 ps), which is within 3%.

The fast model's 333.6 ps on ``msg_out_tvalid`` is well apart from the slow
model's 594.1 ps, so the fast view does not carry the slow values. These
figures carry the 5% OCV derate and the input driver. The model's arcs hold
underated delays. The same top without the derate was read only on the views
of r12 (463.0 to 626.3 ps slow, 261.8 to 353.5 ps fast on
``msg_out_tvalid``) and not on those of r15.

======================= ========== ========== ========== ========== ========== ==========
Regional gate (r15)     arrival SS setup SS   hold SS    arrival FF setup FF   hold FF
======================= ========== ========== ========== ========== ========== ==========
``u_cg_filter0``        97.6       714.0      280.0      66.2       884.9      146.2
``u_cg_filter1``        101.5      561.0      408.9      66.1       819.2      203.2
``u_cg_kernel``         102.2      666.5      316.4      66.8       862.7      158.7
``u_cg_capture``        101.8      629.5      342.0      66.4       848.4      175.3
``u_cg_adapt``          103.3      511.5      457.5      67.8       799.2      220.4
======================= ========== ========== ========== ========== ========== ==========

All values are in ps, with the enable setup and hold slack at each gate.
The spread of the arrivals is 5.7 ps at SS and 1.7 ps at FF, and 88.0% of the
``clk_core`` flops sit behind a gate. Insertion and skew are 303.3 and 42.2 ps
for ``clk_core``, 95.4 and 9.2 ps for ``clk_tx`` and 114.2 and 11.9 ps for
``clk_rx`` at SS. At FF they are 192.4 and 34.6 ps, 54.5 and 6.0 ps, and 66.3
and 6.4 ps. Every row of the report is met at both corners.

Integration hazards
-------------------

- The clock at the top must be propagated. With an ideal clock the timer
  takes the model's clock tree path as part of the ideal network and drops
  it from every arc. On the slow view of r12 that path was 293.2 ps, and
  ``msg_out_tvalid`` read 322 ps instead of 615 ps without driver and derate.
  We did not repeat this on the views of r15.
- The models hold no OCV derate, so the top applies its own.
- The SDC views refer their port budgets to inner register clock pins. They
  serve timing on the netlist and SPEF, not on the abstract.

Bad views
---------

``make views-check-selftest`` writes a copy of the view folder with planted
faults (``scripts/views_check_bad.py``) and requires each part of the
read-back to fail with the fault named. It was last run on the views of r12,
where every bad case failed, and was not run on the views of r15. The faults
and the lines that we saw on r12:

- ``msg_out_tvalid`` moved to the south edge and ``scan_en`` removed in the
  LEF: "RTL port scan_en is no pin of the LEF macro", "LEF pin
  msg_out_tvalid is on M5 at the bottom edge, the pin script puts it on M5 at
  the top edge", a mismatch against the final DEF, and in KLayout "no M5.PIN
  (50, 251) shape" and "no M5.LABEL (50, 2) text".
- A GDS with a 1 um box past the north-east corner: "GDS top cell box (0.000
  0.000) (219.268 173.530) um, LEF SIZE 218.268 x 172.530 um", and the same
  against the die.
- The slow model under the fast model's name: "im2c_fast carries the other
  corner's clock-to-output on msg_out_tvalid (651.1 against 657.6 ps)", and
  every message port value off the FF block timing (for example
  ``msg_in_tready`` clock-to-output min optimistic by 179.5 ps).
- ``source /opt/signoff/sdc.tcl`` appended to the func SDC, the shift SDC
  missing, the intermediate SDC left in the folder and the gate report without
  its hold rows: each fails the file check by name. An absent folder fails
  with all nine views missing.

The own-check self-test also has a hold case. The capture gate's enable
gets a 0 ps minimum input delay on the small bad layout, and the clock report
must give "MISS SS enable hold slack (ps) u_cg_capture" (-450.0 ps) while the
filter0 gate's hold is met.

Not checked
-----------

- Values of the model arcs other than the message port's. TX, RX, scan and
  reset pins are checked for presence and direction only.
- The hold arc of ``msg_out_tready`` is 6.4 ps more pessimistic than the
  block at SS (r15). It is listed as a note, and we have not found its
  cause. In r12 the same arc and that of ``msg_in_tdata[24]`` were noted.
- Shift mode timing. The shift SDC view is read on the netlist, but no figure
  of it is compared.
- The SDC views are not compared line by line with ``constraints/``. The
  netlist view is linked only, not simulated or proved equal here.
- GDS contents beyond the outline, pins and supply straps. DRC and LVS belong
  to the sign-off, and the kit's SRAM cells are empty in the GDS.
- The LEF obstructions, and the model's power and capacitance values.
- More than one instance at the top.
