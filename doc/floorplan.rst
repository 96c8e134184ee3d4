Floorplan and power grid
========================

The block is one flat level with ten macros. TX samples enter on the west
edge, pass the TX FIFO and the delay line, and flow east through the filter
halves, the regressor and the kernel to the RX egress FIFO on the east edge.
The capture buffers stand along the south edge, where capture writes them and
the adaptation columns read them, and control sits under the message port on
the north edge. The scripts in ``flow/`` build this floorplan and find every
object by query, so the figures below follow from the netlist. Figures of
the final layout are from run r11. The release run r12 rebuilt the same
layout from a clean checkout, with a final DEF equal to r11's byte for byte.

Release 1.1 layout
------------------

Release 1.1 (RTL of commit 91c5547, 84,970 synthesized cells against
96,688) has a smaller outline, derived again at 56% utilization: a die of
208.764 x 165.240 um (34,496.2 um2, 8.4% under 1.0's 37,657.8 um2, aspect
1.263) with a core of 206.604 x 163.080 um. The scripts place every macro,
pin, tap and trunk buffer by query from the die and core edges and from the
netlist, so the new layout (run r13) keeps the floorplan of 1.0 and only
the distances change:

- The capture band keeps its place on the south edge, measured from the
  south-west corner, so the six capture macros stand where they stood in 1.0
  (table Macros below). The adaptation engine reads them over the same
  128-bit buses, and its RLS engine, which now uses the multipliers of
  columns 0 and 1, is placed with them by the placer.
- The TX FIFO and delay line macros stay flush with the west edge and the RX
  FIFOs flush with the east edge, each at the same distance below the north
  edge as before, so they move down by 7.29 um, and the east pair moves
  9.504 um west with the east edge: TX FIFO 1.080, 130.464; delay line
  1.080, 96.768; RX ingress FIFO 199.224, 136.080; RX egress FIFO 199.224,
  108.000 (lower left corners in um, orientations as in 1.0).
- The pins keep their sides and layers. ``clk_core`` stays at the middle of
  the north edge (104.364 um), and each side's other pins lie in the longest
  stretch that no flush macro covers: west 87.372 to 93.708 um (``clk_tx``
  93.708), east 98.508 to 104.940 um (``clk_rx`` 103.116), north 103.212 to
  128.268 um, south 120.300 to 130.956 um with ``scan_in[6]`` and
  ``scan_in[7]`` at 206.604 and 206.700 um, where the pin placer put them in
  run r13 (in run r11 all south pins lay between 120.300 and 130.284 um).
- The trunk, the taps and the five regional gates are placed by the clock
  scripts from the new core, as in 1.0.

Run r15 built the RTL of the fourth area attempt (commit 05a40b1, 81,098
synthesized cells) on the same outline with the same scripts, so macros,
trunk and gates stand as in r13. The floorplan check reads 54.4% placed
utilization. The pin placer moved some pins within their stretches: west
87.372 to 93.708 um (``clk_tx`` 93.708), east 98.508 to 104.940 um
(``clk_rx`` 104.076), north 104.364 (``clk_core``) to 136.524 um, south
120.300 to 127.212 um with ``scan_in[6]`` and ``scan_in[7]`` again at
206.604 and 206.700 um.

The other figures of this note (pins, taps, grid, clock trunk) describe the
layout of release 1.0 (run r11) unless they name run r13 or r15.

Outline
-------

The outline was sized from the synthesized netlist at 56% utilization, with
an aspect ratio of at most 1.3, and fixed at RTL freeze. Every flop that the scan swap will replace is
counted at the size of its SDFH twin (SDFHx1 is 1.350 um wide against 1.080
um for DFFHQNx1, so each flop grows by 0.0729 um2). Taps, the clock tree and
repair buffers come on top of the 56%.

The frozen outline, and the first one (``COLUMNS`` = 2, synthesized from
commit 76b341c, 92,201 cells) for comparison:

===================================== ====================== ======================
Item                                  Frozen                 First outline
===================================== ====================== ======================
Die, width x height                   218.268 x 172.530 um   214.164 x 169.290 um
Die area                              37,657.8 um2           36,255.8 um2
Die aspect ratio (width / height)     1.265                  1.265
Core, width x height                  216.108 x 170.370 um   212.004 x 167.130 um
Core margin on every side             1.08 um                1.08 um
Macros (ten)                          5,243.4 um2            5,243.4 um2
===================================== ====================== ======================

The locked limits hold the frozen outline as goals: a die area of at most
37,658 um2 and a die aspect ratio between 0.769 and 1.3.

We keep the plan's aspect ratio of about 1.27. The height must hold the
84 um capture band on the south edge with the streaming units above it, and
the width carries the TX to RX flow across the die. The height is rounded up
to whole rows (0.270 um) and the width to whole sites (0.054 um). The outline
is about 51% larger than the planned 178 x 140 um, because the netlist at
freeze has 96,678 cells against the 59,500 of the plan's estimate.

Once the outline is frozen, ``FLOORPLAN_DIE_SIZE`` in ``flow/config.mk``
holds it and the script no longer derives it.

Pins
----

======== ================================================= =====
Side     Ports                                             Layer
======== ================================================= =====
West     ``tx_*``, ``clk_tx``, ``rst_tx_n``                M4
East     ``rx_*``, ``clk_rx``, ``rst_rx_n``                M4
North    ``msg_*``, ``clk_core``, ``rst_core_n``           M5
South    ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  M5
======== ================================================= =====

``clk_core`` is fixed at the middle of the north edge, where the trunk will
start. In releases 1.0 to 1.2 each side's other pins were placed by the pin
placer within the longest stretch of that edge that no flush macro covers,
with 3 um of clearance to the macro. From release 1.3 the flow places every
signal pin at its release 1.2 position, layer and size from
``flow/floorplan_1_2.txt``, because the placer moved 103 pins when the
netlist changed, and ``make check-frozen`` holds the outline, the pins and
the M8 and M9 grid to 1.2's. All pins are fixed before placement. On the final
layout of run r11 the pins (0.024 x 0.084 um shapes) lie within these
stretches, given as pin positions along the edge:

======== ===== ==================== ======================================
Side     Pins  Range (um)           Clock and reset
======== ===== ==================== ======================================
West     67    94.668 to 101.004    ``rst_tx_n`` 97.356, ``clk_tx`` 100.140
East     68    105.804 to 112.236   ``clk_rx`` 109.068, ``rst_rx_n`` 110.124
North    72    147.084 to 161.004   ``clk_core`` 109.116, ``rst_core_n`` 147.084
South    17    120.300 to 130.284   none
======== ===== ==================== ======================================


Macros
------

Every macro is upright, in R0 or MY. The kit's macros have all their signal
pins on the left edge, on M4, so MY turns the pins east.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Position (um)
     - Pins face
   * - ``u_ingress/u_tx_fifo/u_ram``
     - fakeregfile_128x64
     - MY
     - 1.080, 137.760
     - east
   * - ``u_ingress/u_delay/u_ram``
     - fakeregfile_128x64
     - MY
     - 1.080, 104.064
     - east
   * - ``u_ingress/u_rx_fifo/u_ram``
     - fakeregfile_64x64
     - R0
     - 208.728, 143.376
     - west
   * - ``u_egress/u_rx_fifo/u_ram``
     - fakeregfile_64x64
     - R0
     - 208.728, 115.296
     - west
   * - ``u_capture/u_tx_buf_0``
     - fakeram_256x128
     - MY
     - 28.040, 1.104
     - east
   * - ``u_capture/u_tx_buf_1``
     - fakeram_256x128
     - R0
     - 64.760, 1.104
     - west
   * - ``u_capture/u_rx_buf_0``
     - fakeram7_256x32
     - MY
     - 81.580, 1.104
     - east
   * - ``u_capture/u_rx_buf_1``
     - fakeram7_256x32
     - MY
     - 81.580, 43.248
     - east
   * - ``u_capture/u_reg_buf_0``
     - fakeram7_256x32
     - MY
     - 108.940, 1.104
     - east
   * - ``u_capture/u_reg_buf_1``
     - fakeram7_256x32
     - MY
     - 108.940, 43.248
     - east

Positions are the lower left corners on the final layout of run r11. The
rules behind them:

- The TX FIFO and the delay line stand flush with the west edge, the TX FIFO
  in the north-west corner, so that the TX pins and ingress reach both.
- The RX ingress and egress FIFOs stand flush with the east edge in the
  north-east corner, beside the RX pins.
- The two TX buffers stand flush with the south edge and face each other
  across a 20 um capture channel. The channel holds capture's write register
  and the 128-bit read select, so that only one registered bus leaves for
  the columns.
- The RX and regressor buffers form two columns of two east of TX buffer 1,
  pins east. The RX column abuts TX buffer 1, whose east side has no pins.
  Each column is followed by a channel, and adaptation takes the area north
  and east of them.
- A macro is flush with the core edge or well clear of it. Where a macro
  stands beside another one or beside the edge, the rows between them are
  either none or at least 14 um long after the 2 um row halos, because
  shorter rows beside a macro get no tap. That sets TX buffer 0 at 27 um
  from the west edge (8.36 um of delay line, two halos and 14 um of row) and
  the regressor column 19 um east of the RX column.
- Stacked macros are placed from the box of the one below, 0.1 um apart,
  because the macro placer moves a macro by part of a track pitch to put its
  pins on tracks.

Rows and taps
-------------

Rows are cut 2 um around each macro, and tap cells (TAPCELL_ASAP7_75t_R) are
placed every 25 um in each row, with one at each row end. The final layout
of run r11 has 1,635 taps and 3,180 end caps. The tap rule of sign-off
(every cell within 30 um of a tap on both wells) passed on it.

Power grid
----------

======== ========== ======= ======= ===============================
Layer    Direction  Width   Pitch   Use
======== ========== ======= ======= ===============================
M1, M2   rows       0.018   row     rails on every row
M5       vertical   0.120   1.8     mesh, and 1.44 over each macro
M6       horizontal 0.288   5.4     mesh
M7       vertical   0.288   5.4     feeds M6 from M8
M8       horizontal 1.600   10.8    block supply pins
M9       vertical   1.600   10.8    block supply pins
======== ========== ======= ======= ===============================

Widths and pitches are in um. VDD and VSS alternate within each pitch.

- Every macro has its VDD and VSS pins on M4, running across its full width.
  A macro grid adds M5 straps at a pitch of 1.44 um over each macro (2.16 um
  in releases 1.0 to 1.2), so that even the 8.36 um wide macros are crossed
  by at least five straps of each net, and joins them to M4 below and to the M6 mesh
  above. The closer pitch came with release 1.3, whose 900 MHz drop must not
  exceed 1.2's (specification, section Speed grade at 1 GHz for release 1.3).
- Vias between M6 and M7 use a cut pitch of 0.078 um, because the stock
  arrays leave 34 nm between cuts where the rules want 45. Vias between M8
  and M9 use a cut pitch of 0.114 um, because the stock arrays break the GDS
  wires there.
- The platform gives M8 and M9 no resistance, so ``flow/setrc.tcl`` sets the
  extraction rules' values (8.4e-3 and 8.9e-3 kohm/um) for every stage.
- Signals stay on M1 to M7 (``MAX_ROUTING_LAYER`` M7).

The drop limit is 2% of 0.63 V at SS, 12.6 mV a rail. We sized the grid
with the flow's own static analysis on the routed layout: SS libraries,
vectorless activity (167 mW of logic, far more than a workload gives), the
specification's macro powers added to each macro, and the supply fed over
the M8 and M9 straps. The first grid (M5 at 5.4 um, M7 at 10.8 um, M8 and M9
at 21.6 um) dropped 27.6 mV on VDD, at the filter halves.

================================== ===============
Change to the first grid           Worst VDD drop
================================== ===============
none                               27.6 mV
M7 5.4, M8 and M9 10.8             18.3 mV
and M6 0.576 wide                  17.1 mV
and M5 2.7                         11.5 mV
and M5 1.8                         9.2 mV
M5 2.7 alone                       18.6 mV
================================== ===============

The M5 pitch counts most, because every crossing of a row rail and an M5
strap is a stack of three single vias (about 46 ohm), and the number of
crossings sets the resistance from the rails to the mesh. We took M5 at
1.8 um with M7 at 5.4 um and M8 and M9 at 10.8 um. The straps then block
about a fifth of the M5 tracks, where global routing had used 18%. On the
rebuilt layout the same analysis gives 8.1 mV on VDD and 8.8 mV on VSS (178 mW).
Sign-off's ir check, at the workload's power, decides: on run r11 it reads
11.5 mV (1.83%) on VSS and 7.4 mV (1.18%) on VDD, both at the RX FIFO macros
on the east edge, at 80.0 mW.

Scan
----

Every flop but the synchronizer stages (the flops of ``im2c_sync`` and
``im2c_reset_sync``, whose paths synthesis lists) becomes its SDFH twin after
the floorplan, with SE on ``scan_en``. The chains are stitched by location
after a first global placement: the ``clk_core`` flops are split into six
strips of equal count from west to east, and each strip is walked up its
west half and down its east half, so that both ends lie near the south edge.
Chain 6 takes the ``clk_tx`` flops and chain 7 the ``clk_rx`` flops, so no
chain crosses a clock and none touches a synchronizer. ``scan_out`` is tied
low in the RTL; the stitch removes the tie cell and drives the port from the
last flop. The placer's repair then buffers ``scan_en`` into a tree.

SDFH has only a QN output, so each stage inverts. A bit shifted in at
``scan_in[i]`` leaves ``scan_out[i]`` inverted when the chain is odd in
length. The stitch writes ``scan_chains.tsv`` (chain, position, instance)
into the flow's results and the lengths and parities below into its reports.

===== ========== ====== ======
Chain Clock      Flops  Parity
===== ========== ====== ======
0-4   clk_core   2,890  0
5     clk_core   2,888  0
6     clk_tx     100    0
7     clk_rx     193    1
===== ========== ====== ======

The lengths are those of run r11.

Placement
---------

Global placement is timing-driven and routability-driven at a target
density of 0.64, with the functional SDC. After the placer's design repair,
a setup repair sizes, buffers and swaps thresholds on the short paths before
the cells are legalized; SLVT cells come only from these swaps, since
synthesis uses RVT and LVT alone. The clocks are still ideal at this
stage, so the placed timing has the SDC's uncertainty, the 5% derates and the
port budgets, but no clock skew or insertion delay. The placed figures are in
``runs/``.

Clock trees
-----------

``clk_core`` is built as a planned trunk, and the tree builder works only
below it. ``flow/clock_trunk.tcl`` runs before the tree builder and does the
following:

- Each regional gate is swapped from the wrapper's ICGx1 to ICGx4 (LVT) and
  placed at the centroid of the registers that it clocks. Its enable register
  and the inverter behind it are placed beside it.
- A root buffer (BUFx16f, LVT) is placed 4 um below the ``clk_core`` pin.
- The ungated registers are split into thirds of the die width, and each
  third gets a tap buffer (BUFx4) at the centroid of its registers.
- One repeater (BUFx16f) a third, at the centroid of the gates and taps of
  that third, drives them from the root.
- The trunk nets (``clk_core`` and the outputs of the root buffer and the
  repeaters, ``clock_trunk_root_out``, ``clock_trunk_west_out``,
  ``clock_trunk_centre_out`` and ``clock_trunk_east_out``) get a
  non-default rule of double width and spacing on M6 and M7, and the router
  keeps them on those layers. The trunk cells are fixed and kept from
  repair.
- The macro clock pins are taken off their clock nets.

The tree builder then builds a tree below each gate, each tap, ``clk_tx``
and ``clk_rx``, with LVT buffers and no inverters. ``flow/clock_post.tcl``
runs after it:

- Each macro clock pin gets a buffer of its own beside it, of the same cell
  as the nearest leaf buffer of its clock (not behind a gate), and driven
  from the same net. The macro is then clocked with the registers around
  it, and its 25 fF pin slows no leaf.
- The tree below each gate or tap is balanced alone, so the shallow trees end
  early. Each branch whose latest sink at SS (macro clock pins included) lies
  20 ps or more short of the latest sink of all gets BUFx4 buffers in series
  at its root: one for every 28 ps of the gap, and one for a gap of 20 to
  28 ps. A buffer adds 18 to 28 ps there, so no branch ends more than 10 ps
  after the branch that sets the insertion delay. On the layout of run r11
  this took 10 buffers in two rounds.
- The SDC is read again with the tree built, so that the port budgets count
  from the mean clock arrival, and setup and hold are repaired at both
  corners (hold margin 15 ps).
- After routing, the timing ECO mends hold to 20 ps on the extracted layout
  (see the run record of r11).

Up to run r10 the macro clock pins were hung after the balance and each
branch was balanced by its mean latency. The buffers that the macros added
then slowed the small centre tap branch after it had been balanced, and a
one-buffer step of about 25 ps for a 15 ps gap put the ``u_cg_filter0``
branch 13 ps beyond the others. With both fixed, the insertion delay of
``clk_core`` at SS fell from 334.2 ps (r10) to 319.9 ps (r11).

The figures below are those of the routed and extracted layout of run r11,
from the clock report (latency is the rising edge, midway between early and
late arrival):

============================= ========== ========== ==========
Figure                        SS         FF         Target
============================= ========== ========== ==========
clk_core insertion delay      319.9 ps   203.0 ps   350 ps
clk_core skew, macros in      42.6 ps    28.1 ps    80 ps
clk_tx insertion delay        95.8 ps    56.2 ps    350 ps
clk_tx skew                   8.0 ps     5.9 ps     80 ps
clk_rx insertion delay        101.7 ps   58.9 ps    350 ps
clk_rx skew, macros in        8.4 ps     5.2 ps     80 ps
Gate clock pins               98.9-108.5 68.1-75.7  180 ps
Spread of the five gates      9.6 ps     7.7 ps     40 ps
Worst enable setup slack      519.2 ps   800.6 ps   positive
Worst enable hold slack       271.0 ps   141.0 ps   positive
============================= ========== ========== ==========

The latest ``clk_core`` sink lies in the adaptation branch, which no
balancing buffer delays. Sign-off reads a clock-pin slew of at most 35.6 ps
at TT on the registers (limit 60 ps).

Databases
---------

The flow writes its databases under ``build/flow/orfs/results/asap7/im2c/base/``
and a DEF beside each, since OpenROAD and sign-off read the layout only as
DEF:

================================= =======================================
Stage                             Files
================================= =======================================
Detailed placement                ``3_place.odb``, ``build/flow/placed.def``
Clock tree and repair             ``4_cts.odb``, ``4_cts.def``, ``4_cts.sdc``
Detailed routing                  ``5_2_route.odb``, ``5_2_route.def``
Timing ECO and filler cells       ``5_route.odb``, ``5_route.def``
Final, before spares              ``6_final.odb``, ``6_final.v``, ``6_final.spef``,
                                  ``build/flow/final.def``, ``build/flow/final.gds``
Spare stage, final (hand-off)     ``spares/6_final.odb``, ``spares/6_final.v``,
                                  ``spares/6_final.spef``, ``build/spares/final.def``,
                                  ``build/spares/final.gds``, ``build/spares/spares.csv``
Hand-off views                    ``build/flow/views/``
================================= =======================================

The spare stage's files stand in the ``spares`` folder beside ``base``. The
scan chain order is in ``scan_chains.tsv`` in the ``base`` folder, and the
macro clock buffers in ``macro_clock_pins.tsv``.

Spare cells
-----------

Release 1.4 adds 104 clusters of spare cells to the routed layout of release
1.3 (specification, section Spare cells). A cluster holds 16 spare gates and
flops and 4 tie cells, 2.158 um2 in all. The cells go into free sites of the
rows once the filler is taken out, so no cell of 1.3 moves, and the filler is
placed again around them.

The cluster centres are chosen in two passes:

- One cluster stands beside each of ten anchors, at the mean position of the
  anchor's cells. The anchors are the five regional gates
  (``u_cg_*.u_icg``), ``STEP_SIZE`` (``u_control.step_q``), the response
  status (``u_control.status_q``), the ``clk_tx`` write side of the TX FIFO,
  the ``clk_rx`` write side of the RX ingress FIFO and the ``clk_rx`` read
  side of the egress FIFO.
- Then, the farthest first, one cluster is placed beside each register that
  lies more than 18 um from every centre, or more than 10 um in ``clk_tx`` and
  ``clk_rx``. The shorter reach gives both small domains clusters among their
  own registers. This pass adds 94 clusters.

A centre that falls into a keep-out is moved in steps of 1 or 2 um until it
is clear. The keep-outs are each macro with a 4 um margin and each trunk
buffer and tap (``clock_trunk_*``, ``clock_tap_*``) with 5 um, so that no
cluster narrows a macro's pin channel or sits under the trunk's wide wires.
The cells of a cluster are set in two rows around its centre and legalized
with every 1.3 cell locked, which spreads them up to 8.53 um from the centre.
The margins therefore hold for the centres only. 166 spares lie within 4 um
of a macro (the closest 2.1 um, outside the 2 um row halo) and 34 within 5 um
of a trunk cell (the closest 2.5 um).

The spare check gives each cluster the unit and clock of the register
nearest its centre:

====================== ========== ==========
Region                 Registers  Clusters
====================== ========== ==========
``u_adapt``            8,060      44
``u_filter0``          2,010      14
``u_filter1``          2,010      13
``u_control``          1,137      8
``u_kernel``           1,299      6
``u_regressor``        439        4
``u_capture``          379        3
``u_ingress``          551        2
``u_egress``           186        1
``u_ingress``, clk_tx  120        3
``u_rst_tx_sync``      2          1
``u_ingress``, clk_rx  146        3
``u_egress``, clk_rx   83         2
====================== ========== ==========

Regions without a clock named are in ``clk_core``. The reset synchronizers of
``clk_core`` and ``clk_rx`` (two registers each) have no cluster of their
own, but lie within reach of their neighbours'.

Every register lies within 22 um (Manhattan) of a spare of each kind. The
largest distances on the 1.4 layout:

=================== ===========
Spare               Worst (um)
=================== ===========
SDFHx1              17.12
NOR2xp67            17.74
NAND2xp67           17.79
AND2x2              18.01
OR2x2               18.71
AO21x1              18.77
OA21x2              18.90
BUFx4               19.06
INVx1               19.33
AO22x1              19.76
XOR2x1              20.22
=================== ===========

In ``clk_tx`` and ``clk_rx`` every register lies within 9.7 um of a spare
flop. The 416 tie nets carry at most 10 loads each, and the longest has
12.25 um of wire against the limit of 15 um.

Grid at the east RX macros
--------------------------

The RX ingress FIFO stands 0.080 um above the RX egress FIFO (lower edge at
136.080 um, against the egress FIFO's upper edge at 136.000 um), so the 1 um
halos of their macro grids overlap. The grid generator keeps the M5 straps
of each macro out of the other macro's halo, one strap spacing (0.072 um)
clear, and then cuts every strap back to its last via. On the layout of
release 1.3 the straps therefore stop short of the gap:

============================ ============== ==============
Straps                       VDD            VSS
============================ ============== ==============
RX egress FIFO, upper end    135.008 um     134.256 um
RX ingress FIFO, lower end   137.072 um     137.664 um
============================ ============== ==============

Both warnings of the 1.3 layout come from this gap:

- The VDD strap of the M6 mesh at y = 136.977 um (136.833 to 137.121 um)
  overlaps the six VDD straps of the RX ingress FIFO by only 48 nm, while an
  M5-M6 via needs the full 0.288 um of its cuts. The grid generator's
  warning that no via was inserted between M5 and M6 names exactly these six
  crossings, at x = 199.956 to 207.276 um. The VSS strap of the mesh at
  136.593 um is crossed by no VSS strap at all, so no via is attempted there
  and nothing is reported.
- The rails of either macro that lie in the gap are crossed by no strap.
  The flow's power analysis warns that these pins have metal which no wire
  or via joins to a source, and counts that metal as joined to the rest of
  the pin inside the macro.

The other three stacked pairs lose rails in the same way: the TX FIFO over
the delay line (0.096 um apart) and the two capture columns (0.144 um apart).
Together they make up the 7 VDD pins and 8 VSS pins of the warning. All
rails of a pin have the same length, so the share of the pin's area that is
not reached is the share of its rails (5.6% of the RX ingress FIFO's VDD pin
and 5.3% of either RX FIFO's VSS pin at most).

=========================================== ============ ============
Macro                                       VDD rails    VSS rails
                                            not reached  not reached
=========================================== ============ ============
``u_ingress/u_rx_fifo/u_ram``               1 of 18      1 of 19
``u_egress/u_rx_fifo/u_ram``                none         1 of 19
``u_ingress/u_tx_fifo/u_ram``               1 of 44      2 of 44
``u_ingress/u_delay/u_ram``                 2 of 44      1 of 44
``u_capture/u_rx_buf_0``, ``u_reg_buf_0``   2 of 55      1 of 55
``u_capture/u_rx_buf_1``, ``u_reg_buf_1``   1 of 55      2 of 55
=========================================== ============ ============

At the east pair the rails not reached lie at y = 136.896 um (RX ingress
VDD), 136.128 um (RX ingress VSS) and 135.696 um (RX egress VSS). The top
VDD rail of the RX egress FIFO (134.928 to 135.024 um) is reached, because
its straps end on it.

Effect on the drop
~~~~~~~~~~~~~~~~~~

The drop does rest on metal that the grid does not reach. Sign-off finds the
worst drop of both rails at the RX ingress FIFO, and that figure falls by
about 1 mV on each rail once the grid reaches every rail. We closed the gaps
on a copy of the routed 1.3 database (see below) and ran sign-off's drop
check on it at the workload's power, as for the release:

======== ===== ======================== ========================
Grade    Rail  Release 1.3              Gaps closed
======== ===== ======================== ========================
1 GHz    VDD   8.217 mV (1.304%)        7.283 mV (1.156%)
1 GHz    VSS   11.624 mV (1.845%)       10.543 mV (1.673%)
900 MHz  VDD   7.443 mV (1.181%)        6.598 mV (1.047%)
900 MHz  VSS   10.530 mV (1.671%)       9.552 mV (1.516%)
======== ===== ======================== ========================

Percentages are of 630 mV. Before the change both rails peak at the RX
ingress FIFO. Afterwards VSS still peaks there, and VDD peaks at the RX
egress FIFO (7.283 mV at 1 GHz, against 7.702 mV before), while the RX
ingress FIFO's VDD falls to 7.055 mV. The RX egress FIFO's VSS rises
slightly (8.810 to 9.012 mV at 1 GHz), because the bridges join its straps
to those of the busier ingress FIFO.

Most of the VDD gain comes from the six missing M5-M6 vias. With the gaps
bridged and the rails joined, but with no M5-M6 via in the gaps, sign-off
reads 8.064 mV on VDD and 10.947 mV on VSS at the RX ingress FIFO at 1 GHz.
Reaching the rails alone is therefore worth 0.15 mV on VDD and 0.68 mV on
VSS there, and the vias to the M6 mesh straps in the gap another 1.01 mV
on VDD (the six crossings at 136.977 um) and 0.40 mV on VSS (the crossings
at 136.593 um).

The flow's own analysis at SS (vectorless activity, no macro power) shows
the same dependence more strongly. Its worst points lie in the filter halves
and do not change (12.7 mV on VDD, 12.9 mV on VSS), but its drop at the RX
ingress FIFO falls from 8.17 to 3.46 mV on VDD and from 6.12 to 3.44 mV on
VSS. Without the M5-M6 vias its VDD figure there is 5.51 mV.

Closing the gaps
~~~~~~~~~~~~~~~~

``flow/spare_grid.tcl`` closes the gaps on the routed database. The
spare-cell stage sources it before its incremental routing, so that new
signal routes keep clear of the new shapes. It finds every pair of macros
stacked closer than two halos and, for each pair and net:

- bridges each gap on M5 between strap ends that face each other, on the
  straps' own tracks and at their width (0.120 um);
- adds an M4-M5 via on every rail under a bridge;
- adds an M5-M6 via where a bridge crosses a mesh strap of its own net,
  which includes the six VDD crossings at 136.977 um.

No cell moves, and M7 to M9 with their vias stay as they are. On the 1.3
database the script adds 45 bridges, 117 M4-M5 vias and 17 M5-M6 vias. Every
rail of every macro pin is then reached, and the flow's analysis no longer
warns.

The router had used M5 in some gaps. The script collects every signal wire
and via with metal on M5 near a gap, and leaves out a bridge that would come
within the wide-metal spacing of M5 (0.072 um). On the 1.3 database this
leaves out one bridge, the VSS one at x = 116.740 um between the regressor
buffers, where a signal jog uses M5 in the gap. The rails there are reached
by the bridges beside it. We checked the result in three ways:

- The DEF written after the script differs from the release DEF only in the
  special nets, which gain the shapes listed above and lose none.
- The router's checker, run over the four gaps (12 to 13 um wide, 7 to 8 um
  high), reports no marker on the release layout and none after the
  script. Without the signal check the VSS bridge above shorted to the
  signal jog, and the checker reported it.
- Sign-off's routing check on the DEF written after the script passes
  (0 rule violations, 0 shorts, 0 open signal nets of 111,848).
