Deggendorf-IM2C integration
===========================

The transceiver carries four instances of Deggendorf-IM2C, one in each
primary receive path. Every instance is the same hard block, one flat ASAP7
layout with ten SRAM macros inside, three asynchronous clocks and one supply
pair. It takes the samples of both transmitters on ``clk_tx`` and those of
its receive path on ``clk_rx``, returns the receive path with the IM2 term
subtracted, also on ``clk_rx``, and is configured and read over a message
port on ``clk_core``. What is seen at the ports and registers is specified in
the Deggendorf-IM2C interface note. ``ID`` reads 0x494D3243 in all four
instances, so the chip tells them apart by the message port that it drives.

This note describes release 1.5, commit 68f29b5, signed off by its release
run r26 (``make signoff THREADS=6 SIGNOFF_OPTIONS=--release`` on a clean clone
with an empty build folder): the RTL of release 1.4 with two faults mended,
on a new layout with its own spare cells (section Release 1.5 below).
Release 1.4 (commit 6d7d5a9, release run r24) is the layout of release 1.3
with spare cells for changes in metal only and its grid mended at the stacked
macros (section Release 1.4). Release 1.3 (commit 51efdec, release run r22)
is release 1.2's function on a new layout that is signed off at ``clk_core``
1 GHz and at 900 MHz (section Release 1.3). The sections after them describe
what 1.3 keeps, and each figure there names its run. Release 1.2 stays
commit f2a93ee (release run r18), release 1.1 commit 17148f4 (release run
r16), and release 1.0 commit e4291fa (run r12); their figures are given only
for comparison.

Release 1.5
-----------

Release 1.5 mends two faults of the RTL, so its function differs from 1.4's
in two rules of the interface note. Before m = 0 the estimate queue takes at
most three estimates and a fourth is an overrun, so an RX stream that starts
after TX or resumes after a gap is paired at most one estimate later than
one that runs from the start event (section Streaming, pairing and start
events). A TX or RX reset whose assertion edge comes no later than the first
edge of its clock after the core release edge adds no start event (section
Clocks and resets, Resets together). Registers, ports, constraints, outline,
pins and M8 and M9 grid are 1.4's (``make check-frozen`` against 1.2 passes).
The change adds four flops, so the block was synthesized, placed and routed
again, and the spare stage placed 99 clusters on the new layout. Figures of
the record run r25, which the release run r26 repeats:

============================= ======================= ======================= ==================
Item                          1.5 at 1 GHz (r25)      1.5 at 900 MHz (r25)    1.4 (r24)
============================= ======================= ======================= ==================
Spare cells added             1,980 in 99 clusters    same layout             2,080 in 104
Setup func at SS, shift       +49.9, +649.5 ps        +157.6, +760.5 ps       +57.0, +619.6 ps
Hold at FF                    +19.9 ps                +19.9 ps                +17.4 ps
``clk_core`` insertion, skew  308.6, 36.2 ps (SS)     same layout             320.3, 54.5 ps
Workload power at SS          89.9 mW                 82.6 mW                 89.2, 82.0 mW
Leakage at SS                 2.114 mW                2.106 mW                1.899, 1.893 mW
Static drop VSS, VDD          10.56, 7.29 mV          9.57, 6.60 mV           10.54, 7.28 mV at 1 GHz
Synthesized cells             82,935                  same netlist            87,346
Cell area                     14,860 um2              same layout             15,083 um2
============================= ======================= ======================= ==================

**What the chip must do again.** Every view is new: netlist, SPEF, GDS,
abstract and timing views. The pins and their shapes are 1.4's. ``make
views-compare-1.4`` compares the fast view with that of 1.4 port by port: 77
of the 217 arcs take hold margin from the chip, the most 40.6 ps
(``scan_out[0]`` minimum clock-to-output), so the chip must time port hold
again with the 1.5 views. The host software must allow for the two rules
above: after a gap in the RX stream ``OVERRUNS`` and ``RESTARTS`` count about
every 12 pairs until RX returns, and a TX or RX reset asserted close to the
end of a core reset counts as a start event only from the third edge of its
clock after the core release edge. At 1 GHz the VSS drop leaves the chip
2.04 mV of the 2% share.

**Spare cells.** The clusters have 1.4's content and bounds (section Release
1.4 below). A metal-only change planned on the 1.4 database must be worked
again on the 1.5 database, since the cells and spares stand elsewhere.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells. Its function, RTL, constraints,
outline, pins and M8 and M9 grid are those of 1.3, and so is every cell of
1.3, each in its place. A stage on the routed database of 1.3 added 104
clusters of spare gates and flops, 2,080 cells in all, into free sites
(specification, section Spare cells, and floorplan note, section Spare
cells), and closed the grid's gaps between stacked macros below M8
(floorplan note, section Grid at the east RX macros). Sign-off's frozen
check holds the ports, pins and their order, outline, clock tree, placement
and logic of 1.3, with the spares excepted, and the wires and vias of M8 and
M9. Figures of the release run r24:

============================= ======================= ======================= ==================
Item                          1.4 at 1 GHz (r24)      1.4 at 900 MHz (r24)    1.3 (r22)
============================= ======================= ======================= ==================
Spare cells added             2,080 in 104 clusters   same layout             none
Cells of 1.3 moved, removed   0, 0                    same layout             the start
Nets rerouted by the stage    667 (416 tie nets)      same layout             the start
Setup func at SS, shift       +57.0, +619.6 ps        +164.7, +730.6 ps       +57.0, +619.5 ps
Hold at FF                    +17.4 ps                +17.4 ps                +17.4 ps
``clk_core`` insertion, skew  320.3, 54.5 ps (SS)     same layout             320.1, 54.3 ps
Workload power at SS          89.2 mW                 82.0 mW                 89.2, 82.0 mW
Leakage at SS                 1.899 mW                1.893 mW                1.896, 1.890 mW
Static drop VSS, VDD          10.54, 7.28 mV          9.55, 6.60 mV           11.62, 8.22 mV at 1 GHz
Cell area, utilization        15,083 um2, 60.7%       same layout             14,858 um2, 60.1%
============================= ======================= ======================= ==================

**What a change in metal only can do.** Each cluster holds three INVx1, a
BUFx4, two NAND2xp67, two NOR2xp67, an AND2x2, an OR2x2, an AO21x1, an
OA21x2, an AO22x1, an XOR2x1 and two SDFHx1 scan flops, all RVT, with their
inputs on one TIEHIx1 and three TIELOx1 of the cluster and their outputs
open. Every register of the block lies within 22 um of a spare of each kind
and of a whole cluster. A later ECO can so change a register's reset value,
add a term to a regional gate's enable, invert or fix a status bit, or add a
flop to a path in any of the three clock domains (the specification works
each through). It cannot change a whole bus (``clk_tx`` holds 8 spare flops
and ``clk_rx`` 10), and a spare flop that it uses is not on a scan chain
unless the change stitches it in, which changes that chain's length and the
test patterns.

**Layers of such a change.** A metal-only change keeps every base layer and
cell, and the block's pins and top grid. It rewires signal wires on M2 to M7
with the vias V1 to V6, V1 landing on the cells' own M1 pins, and leaves the
supply grid, M8, M9 and the vias V7 and V8, which carry the block's supply
pins, as they are. The chip's masks for the block then change only in the
layers M2 to M7 and V1 to V6.

**What moved in the views.** The pins, their shapes and the abstract's
obstructions are 1.3's. The netlist gains the 2,080 spare cells and their
416 tie nets, and the SPEF and GDS change with them. The timing views move by
less than 0.05 ps at the ports. ``make views-compare-1.3`` compares the fast
view of 1.4 with that of 1.3 port by port, and 75 of the 217 arcs take hold
margin from the chip, each by less than 0.05 ps (views of r24). The chip
that has timed port hold with the 1.3 views need not time it again for 1.4.
Against release 1.2 the findings of section Release 1.3 stand (128 arcs, up
to 33.0 ps).

**Drop.** The grid below M8 now reaches every rail of the stacked SRAM
macros, and six M5-M6 vias on VDD beside the RX ingress FIFO that the grid
generator had left out are in. The drop at that FIFO, the block's worst
point, fell by about 1 mV on both rails: at 1 GHz VSS falls from
11.62 to 10.54 mV and VDD from 8.22 to 7.28 mV, so the block now leaves the
chip 2.06 mV of the 2% share on VSS, where 1.3 left 0.98 mV. At 900 MHz
the drop is 9.55 and 6.60 mV, under release 1.2's on both rails. The worst
VDD point moved to the RX egress FIFO. The spares add 3 uW of leakage and
no switching power.

Release 1.3
-----------

Release 1.3 is release 1.2's function (the ECO folded into the RTL) on a new
layout that closes at ``clk_core`` 1.000 ns. The one layout is signed off at
two speed grades, 1 GHz (``signoff/im2c_1g.toml``) and 900 MHz
(``signoff/im2c.toml``), which differ only in the ``clk_core`` period of the
constraints (specification, section Speed grade at 1 GHz for release 1.3).
It keeps 1.2's outline, every signal pin with its position, layer and order,
and the supply pins and straps on M8 and M9, so the chip's floorplan takes it
in the place of 1.2 (``make check-frozen``). Figures of the release run r22:

============================= ======================= ======================= ==================
Item                          1.3 at 1 GHz (r22)      1.3 at 900 MHz (r22)    1.2 (r18)
============================= ======================= ======================= ==================
``clk_core`` period           1.000 ns                1.111 ns                1.111 ns
Setup func at SS, shift       +57.0, +619.5 ps        +164.7, +730.5 ps       +48.0, +759.9 ps
Hold at FF                    +17.4 ps                +17.4 ps                +15.9 ps
``clk_core`` insertion, skew  320.1, 54.3 ps (SS)     same layout             304.4, 42.8 ps
Workload power at SS          89.2 mW                 82.0 mW                 81.6 mW
Static drop VSS, VDD          11.62, 8.22 mV          10.53, 7.44 mV          11.28, 8.24 mV
Burst run, core cycles a pair 5.98                    6.01                    6.01
RX in to RX out               7 ``clk_rx`` cycles     7                       7
Mutants caught                28 of 30                29 of 30                29 of 30
Synthesized cells             87,346                  same netlist            81,292
Utilization after routing     60.1%                   same layout             58.8%
============================= ======================= ======================= ==================

At 1 GHz the block's VSS drop is 1.85% of the SS supply, against the
limit of 2%, so it leaves the chip 0.98 mV of that share where 1.2 left
1.32 mV. A chip that runs the block at 1 GHz must plan its grid for that
drop. At 900 MHz the drop is below 1.2's on both rails. The macro grid below
M8 is denser than in 1.2 (M5 straps at 1.44 um over each macro); M8, M9 and
the supply pins are 1.2's.

The ports keep their budgets, but their fast-corner arcs move. ``make
views-compare-1.2`` compares the fast timing views of 1.3 and 1.2 port by
port at each table's extreme (run on the views of r20, to which r22's are
equal byte for byte): 128 arcs take hold margin from the chip, the
most 33.0 ps (``scan_out[7]`` minimum clock-to-output 158.3 to 125.3 ps,
``msg_out_tvalid`` 258.8 to 228.9 ps, ``tx_tdata[10]`` hold 6.0 to
28.7 ps). The chip must time hold at the block's ports again with the 1.3
views before it takes them in place of 1.2's. Each timing view is written
in a session of its own, one corner loaded, from constraints without a
driving cell on the ports.

The RTL's function is 1.2's, but the interface note now states how status
words read across a start event or a commit belong together (section Where
requests meet). A host driver that polls ``STATUS`` to ``PAIR_INDEX`` takes
``STATUS.pairing``, ``START_PAIR`` and ``START_RX`` as one pairing only from
a read whose ``RESTARTS`` equals that of its previous read, and reads the
block again when ``RESTARTS`` has moved, as the testbench does since run
r21. Samples from before a core reset can leave ``rx_out`` up to the fourth
``clk_rx`` edge after ``rst_core_n`` falls.

Changes from release 1.1
------------------------

Ports, pins, pin order, outline, layers, clocks, resets, port budgets and
the clock tree are those of release 1.1; sign-off's ``frozen`` check held
them, with the placement of every cell of 1.1, against the routed database
of 1.1 in r17. The function differs in one case only (interface note,
section Capture abort when the kernel stops):

* When a ``CONTROL`` write stops the kernel during a capture, the capture is
  aborted once the values in flight are written. ``STATUS.capture busy``
  then reads 0 (1.1: 1 until the next start event), and the capture clock
  gate's enable is low from at most 19 ``clk_core`` edges after the edge at
  which ``CONTROL`` takes the value (1.1: open until the next start event).
  Everything else at the ports and registers, the restart after the stop
  included, is as in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.1 (r15)
     - 1.2 (r17)
   * - cells of the layout
     - start of the ECO
     - 155 added, 43 removed, 0 moved
   * - capture gate enable slack, setup SS / hold FF
     - +629.5 / +175.3 ps
     - +567.2 / +201.3 ps
   * - ``clk_core`` insertion at SS / FF
     - 303.3 / 192.4 ps
     - 304.4 / 193.5 ps
   * - ``clk_core`` skew at SS / FF
     - 42.2 / 34.6 ps
     - 42.8 / 35.3 ps
   * - gate arrival at SS
     - 97.6 to 103.3 ps
     - 98.1 to 103.9 ps
   * - least enable setup slack of the five gates at SS
     - +511.5 ps
     - +510.3 ps
   * - setup WNS SS, hold WNS FF
     - +48.0, +15.9 ps
     - +48.0, +15.9 ps
   * - workload power at SS, VSS and VDD drop
     - 81.6 mW, 11.3 mV, 8.24 mV
     - 81.6 mW, 11.3 mV, 8.24 mV

The router moved some clock wires around the nets that the ECO rerouted,
which accounts for the small changes of insertion and skew; the tree's
cells and sinks are unchanged. In the views, ``im2c.v`` and ``im2c.spef``
carry the new cells and nets, and the timing models and the GDS follow them.
``im2c.lef`` is unchanged. The mode constraints refer the ``clk_core`` ports'
budgets to another register's clock pin (``u_adapt.u_i[1][65]`` in place of
a multiplier register of column 1), because the register whose clock
arrival lies nearest the mean moved with the clock wires; the budgets
themselves are unchanged.

While both transmitters are off after such a stop, the capture region's
clock no longer toggles. At SS the gate's tree and its 319 flops then draw
about 0.46 mW less than in 1.1, and the block 0.51 mW less (32.17 against
32.68 mW while stopped, an estimate, since the macros' share rests on their
typical models; ``make eco-power`` on the layouts of r18, specification,
section Functional ECO for release 1.2). The workload's power is unchanged.

Changes from release 1.0
------------------------

Function, ports, clocks, resets and port budgets are the same as in 1.0.
The adaptation engine was made smaller, so an update takes 22,533 core
cycles instead of 16,760, and ``UPDATE_CYCLES`` reads about 22,533. A host
that polls for the end of an update waits longer. The outline shrank, and
the pins kept their sides, layers and shapes while their positions moved
with the edges (floorplan note, section Release 1.1 layout). Positions are
the lower left corners of the pin shapes along their edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.0 (r12)
     - 1.1 (r15)
   * - die, width x height
     - 218.268 x 172.530 um (37,657.8 um2)
     - 208.764 x 165.240 um (34,496.2 um2)
   * - ``clk_core`` pin, north edge
     - x 109.104 um
     - x 104.352 um
   * - message port and ``rst_core_n``, north edge
     - x 147.072 to 160.992 um
     - x 112.032 to 136.512 um
   * - TX pins, west edge
     - y 94.656 to 100.992 um
     - y 87.360 to 93.696 um
   * - RX pins, east edge
     - y 105.792 to 112.224 um
     - y 98.496 to 104.928 um
   * - scan pins, south edge
     - x 120.288 to 130.272 um
     - x 120.288 to 127.200 um, with ``scan_in[6]`` and ``scan_in[7]`` at
       206.592 and 206.688 um, the east end
   * - M9 and M8 supply straps
     - 20 and 16 a net
     - 19 and 15 a net
   * - workload power at SS
     - 80.0 mW
     - 81.6 mW
   * - block's own drop, VDD
     - 7.42 mV, at the RX egress FIFO
     - 8.24 mV, at the RX ingress FIFO
   * - block's own drop, VSS
     - 11.5 mV, at the RX ingress FIFO
     - 11.3 mV, at the RX ingress FIFO
   * - chip's share of 12.6 mV, VDD and VSS
     - 5.2 mV and 1.1 mV
     - 4.36 mV and 1.3 mV
   * - ``clk_core`` insertion, SS and FF
     - 319.9 ps and 203.0 ps
     - 303.3 ps and 192.4 ps
   * - ``clk_core`` skew at SS
     - 42.6 ps
     - 42.2 ps
   * - ``clk_tx`` and ``clk_rx`` insertion at SS
     - 95.8 ps and 101.7 ps
     - 95.4 ps and 114.2 ps
   * - regional gate arrivals at SS
     - 98.9 to 108.5 ps
     - 97.6 to 103.3 ps
   * - scan chains 0 to 4
     - 2,890 flops each, returned as shifted in
     - 2,669 flops each, returned inverted
   * - hold at FF, worst path
     - +19.0 ps, internal
     - +15.9 ps, from ``tx_tdata[20]``
   * - update of both loops
     - 16,760 core cycles
     - 22,533 core cycles

Note that chains 0 to 4 now have an odd length, so a tester pattern written
for 1.0 must expect their bits inverted at ``scan_out``. The worst hold path
of the block now starts at a port (see Port timing).

Views
-----

``make views`` writes the hand-off views of the final layout, since release
1.4 that of the spare stage (``build/spares/final.def``), into
``build/flow/views/``, and ``make signoff`` writes them before it runs the
sign-off. One layout serves both speed grades, so only the mode constraints
and the gate report are written once for each grade. The list below is that
of the release runs r22 and r24, which wrote the same files. The views of
releases 1.2 and 1.3 are rebuilt from their own commits by ``make
release-1.2`` and ``make release-1.3``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - ``im2c.gds``
     - the final layout
   * - ``im2c.lef``
     - abstract with the outline, the signal and supply pins and the
       obstructions, written with the SS libraries
   * - ``im2c.v``
     - routed netlist with the scan chains stitched
   * - ``im2c.spef``
     - parasitics extracted from the routed layout
   * - ``im2c_slow.lib``, ``im2c_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written
       in a session of its own from the functional SDC of the 1 GHz grade
       without its ``set_driving_cell`` line, with the SPEF and propagated
       clocks
   * - ``im2c_func.sdc``, ``im2c_shift.sdc``
     - the constraints of each mode at 1 GHz as they read on the routed
       layout, with each port budget referred to the clock pin of one
       register (``-reference_pin``)
   * - ``im2c_func_900.sdc``, ``im2c_shift_900.sdc``
     - the same at 900 MHz. They differ from the 1 GHz files only in the
       ``clk_core`` period, its setup uncertainty and the bounds of one
       ``clk_core`` period on the reset and crossing paths
   * - ``im2c_clock_gates.csv``, ``im2c_clock_gates_900.csv``
     - the gate report, the clock report of the final layout at SS and FF
       (own checks note, section Clock report), at each grade. The two differ
       only in the enable setup slacks

The gate report gives the insertion delay and skew of each domain, the
arrival, enable setup slack and enable hold slack of every regional gate, the
spread of the gate arrivals and the gated share, all quoted under Clocks
below. In r22 and r24 ``make views-check`` read every view of both grades
back and passed (view read-back note).

The kit's SRAMs exist only as abstracts with typical timing and power views.
Their cells are empty in ``im2c.gds``, and every figure that rests on their
views is an estimate: the clock arrival at their clock pins, their timing
arcs and their share of the power and the IR drop.

Outline, pins and layers
------------------------

The outline is that of 1.1, derived again from its synthesis at 56%
utilization and frozen before the layout of 1.1 (floorplan note, section
Release 1.1 layout). Releases 1.2 and 1.3 keep it. In r22 ``make
check-frozen`` found the die, the 224 signal pins with their order and the
M8 and M9 supply grid of 1.3 equal to those of 1.2.

======================== =======================================
Item (r22)               Value
======================== =======================================
Die, width x height      208.764 x 165.240 um (34,496.2 um2)
Core                     206.604 x 163.080 um, 1.08 um margin
Aspect ratio             1.263
Utilization after route  60.1% (58.8% in 1.2, r17)
======================== =======================================

Pins follow the data flow. All signal pins are 0.024 x 0.084 um shapes on the
outline, placed as below in the abstract of r22 (positions are the lower
left corners of the pin shapes along their edge).

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 8 24

   * - edge
     - ports
     - pins
     - layer
     - position (um, r22)
   * - west
     - ``tx_tvalid``, ``tx_tdata[63:0]``, ``clk_tx``, ``rst_tx_n``
     - 67
     - M4
     - y 87.360 to 93.696
   * - east
     - ``rx_in_*``, ``rx_out_*``, ``clk_rx``, ``rst_rx_n``
     - 68
     - M4
     - y 98.496 to 104.928
   * - north
     - ``clk_core``
     - 1
     - M5
     - x 104.352, the middle
   * - north
     - ``msg_in_*``, ``msg_out_*``, ``rst_core_n``
     - 71
     - M5
     - x 112.032 to 136.512
   * - south
     - ``scan_en``, ``scan_in[5:0]``, ``scan_out[7:0]``
     - 15
     - M5
     - x 120.288 to 127.200
   * - south
     - ``scan_in[6]``, ``scan_in[7]``
     - 2
     - M5
     - x 206.592 and 206.688, the east end

The block owns every layer over its outline. Signals route on M1 to M7 (the
router used M2 to M7 in r22), and the top supply straps on M8 and M9 are also
the VDD and VSS pins. The abstract obstructs M1 to M9 and the threshold implant
layers over the whole outline, so no wire of the chip may cross the block
except to reach the supply pins. It states no halo beyond the outline.

Supplies
--------

The block has one supply pair, VDD and VSS, and its pins are the top straps
of its grid (floorplan note, section Power grid). VDD and VSS alternate
within each pitch. The core grid is that of 1.0, so only the strap counts
follow the smaller outline of 1.1. Since 1.3 the macro grid's M5 straps
stand at 1.44 um instead of 2.16 um over every macro (run r20).

======== ========== ===== ======= ===== =========================
Layer    Direction  Width Spacing Pitch Use (straps of r22)
======== ========== ===== ======= ===== =========================
M1, M2   rows       0.018         row   rails on every row
M5       vertical   0.120 0.072   1.8   mesh, 1.44 over macros
M6       horizontal 0.288 0.096   5.4   mesh
M7       vertical   0.288 0.224   5.4   feeds M6 from M8
M8       horizontal 1.6   1.6     10.8  pins, 15 straps a net
M9       vertical   1.6   1.6     10.8  pins, 19 straps a net
======== ========== ===== ======= ===== =========================

Sizes are in um. In the abstract of r22 the first VSS strap lies at 2.28 um
and the first VDD strap at 5.48 um, on M9 from the west edge and on M8 from
the south edge. The M9 straps run from y 1.071 to 164.169 um and the M8
straps from x 1.08 to 207.684 um (r22). The chip's grid should join the block
on the M9 straps, because sign-off feeds each net over every M9 strap along
its whole length. The drop below therefore assumes that the chip keeps all 19
straps of each net at the supply voltage.

Sign-off analyses the static drop at SS at the power of the workload run, with
the specification's macro powers added to each macro (5 mW per 256x128, 2.5
mW per 256x32, 2 mW per two-clock macro, 28 mW in all at 900 MHz, scaled by
1000/900 at 1 GHz). The limit is 2% of 0.63 V, 12.6 mV a rail.

============================ ========================== ==========================
Figure (r22, SS, workload)   900 MHz                    1 GHz
============================ ========================== ==========================
Total power                  82.0 mW, about 130 mA a    89.2 mW, about 142 mA a
                             rail at 0.63 V             rail at 0.63 V
Macros, an estimate          56.6 mW (the stated 28.0   62.7 mW (the stated 31.1
                             mW on top of 28.6 mW from  mW on top of 31.6 mW from
                             their typical views)       their typical views)
Sequential, combinational    13.2 mW, 6.9 mW            13.9 mW, 7.0 mW
Clock tree                   5.3 mW                     5.7 mW
Leakage, included above      1.9 mW                     1.9 mW
VDD drop                     7.44 mV (1.18%)            8.22 mV (1.30%)
VSS drop                     10.53 mV (1.67%)           11.62 mV (1.85%)
============================ ========================== ==========================

At both grades both worst points lie at the RX ingress FIFO macro on the east
edge, at (203.404, 150) um (r22), as in 1.2. The block is flat, so its own
grid was given the whole 2% (specification, section IR drop). The drop of the
chip's grid up to the M9 straps adds to the block's own, so the chip's share
must leave the block's in hand. If the chip holds the 2% from its supply to
the cells, 12.6 mV less the block's own drop is left for the chip's grid at
each instance (r22):

* 5.16 mV on VDD and 2.07 mV on VSS at 900 MHz
* 4.38 mV on VDD and 0.98 mV on VSS at 1 GHz

Release 1.2 left 4.36 mV and 1.32 mV (r17). Four instances take about 328 mW
at SS on this workload at 900 MHz and 357 mW at 1 GHz (four times the r22
figures).

Clocks
------

The three clocks are asynchronous to each other, and every crossing between
them goes through the two-clock FIFOs inside the block (clock-domain
crossings note, section Two-clock FIFOs). Both modes and both grades are
timed on the one layout.

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 12 26

   * - clock
     - source
     - func period
     - shift
     - pin load (r22)
   * - ``clk_core``
     - the transceiver's digital PLL
     - 1000 ps (1 GHz) or 1111 ps (900 MHz)
     - 10 ns
     - 2.80 fF slow view, 3.25 fF fast view
   * - ``clk_tx``
     - the TX DFE, with its stream
     - 8138 ps (122.88 MHz)
     - 10 ns
     - 8.99 fF slow, 9.44 fF fast
   * - ``clk_rx``
     - the RX DFE
     - 16276 ps (61.44 MHz)
     - 10 ns
     - 6.51 fF slow, 6.97 fF fast

Setup uncertainty is 3% of each period in function and 300 ps in shift, hold
uncertainty 10 ps, with 5% OCV on cells and wires. ``clk_core`` drives a root
buffer 4 um inside the north edge, which feeds the planned trunk to the five
regional gates and to the taps of the ungated registers (specification,
section Clocking and regional gates). ``clk_tx`` and ``clk_rx`` drive ordinary
trees from their pins.

For the chip's balancing we give each domain's insertion delay (the latest
rising arrival at any register or SRAM clock pin), its skew, and the mean
arrival at the registers behind the ports, from which the port budgets count.
Arrivals are measured from the block's clock pin. They are the same at both
grades.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - domain (r22)
     - insertion SS
     - insertion FF
     - skew SS
     - skew FF
     - port registers SS
     - port registers FF
   * - ``clk_core``
     - 320.1 ps
     - 202.7 ps
     - 54.3 ps
     - 34.0 ps
     - 282.5 ps
     - 178.5 ps
   * - ``clk_tx``
     - 98.4 ps
     - 57.1 ps
     - 7.8 ps
     - 5.5 ps
     - 85.8 ps
     - 49.5 ps
   * - ``clk_rx``
     - 98.9 ps
     - 57.8 ps
     - 7.3 ps
     - 5.3 ps
     - 86.5 ps
     - 50.4 ps

Insertion and skew come from the gate report, the port register arrivals
from sign-off's clocks check, which also found every port register of
``clk_core`` within 16.7 ps of the mean at SS (r22). A chip that was balanced
to release 1.2 (``clk_core`` insertion 304.4 ps at SS, ``clk_rx`` 114.2 ps,
r17) must be balanced again to the figures above. The latest ``clk_core``
sink is a register of the RLS unit at both corners
(``u_adapt.u_rls.term[5][20]`` at SS, ``u_adapt.u_rls.p[20][31]`` at FF,
r22), so the ``clk_core`` insertion delay does not rest on the SRAM views.
The latest ``clk_tx`` and ``clk_rx`` sinks are the write clock pins of the TX
and RX ingress FIFO macros, so their insertion delays rest on the SRAM views
and are estimates. The register clock pins had at most 33.7 ps of slew at TT
(r22, limit 60 ps). The SDC sets no clock-path transition limit, so the slew
at the other pins of the trees is not reported.

The five regional gates sit inside the block and need nothing of the chip
beyond ``scan_en`` held low in function. Their figures are part of the
hand-off (own checks note, section Clock report). The enable setup and hold
slacks are the setup and hold slacks at each gate's enable pin. The enable
setup slacks are given at 1 GHz and at 900 MHz, and every other figure holds
at both grades.

.. list-table::
   :header-rows: 1
   :widths: 16 20 9 9 14 14 9 9

   * - gate (r22)
     - clock and loads
     - arrival SS
     - arrival FF
     - enable setup SS, 1 GHz / 900 MHz
     - enable setup FF, 1 GHz / 900 MHz
     - enable hold SS
     - enable hold FF
   * - ``u_cg_filter0``
     - ``gclk_filter0``, filter half 0
     - 103.8 ps
     - 71.4 ps
     - 580.0 / 687.6 ps
     - 763.0 / 870.6 ps
     - 302.9 ps
     - 155.8 ps
   * - ``u_cg_filter1``
     - ``gclk_filter1``, filter half 1
     - 104.6 ps
     - 72.2 ps
     - 504.1 / 611.7 ps
     - 730.3 / 838.0 ps
     - 361.3 ps
     - 186.1 ps
   * - ``u_cg_kernel``
     - ``gclk_kernel``, regressor and kernel
     - 94.9 ps
     - 62.5 ps
     - 469.9 / 577.6 ps
     - 713.7 / 821.4 ps
     - 393.5 ps
     - 197.8 ps
   * - ``u_cg_capture``
     - ``gclk_capture``, capture write side
     - 96.7 ps
     - 64.2 ps
     - 518.7 / 626.4 ps
     - 728.4 / 836.1 ps
     - 355.3 ps
     - 188.4 ps
   * - ``u_cg_adapt``
     - ``gclk_adapt``, adaptation engine
     - 109.4 ps
     - 75.9 ps
     - 613.7 / 721.4 ps
     - 774.5 / 882.2 ps
     - 279.0 ps
     - 148.0 ps

The gates are reached within 109.4 ps at SS and lie within 14.5 ps of each
other at SS and 13.4 ps at FF, and 88.0% of the ``clk_core`` flops (14,137 of
16,073) sit behind a gate (r22, limits 180 ps, 40 ps and 70%). The smallest
enable setup slack is 469.9 ps at 1 GHz and 577.6 ps at 900 MHz, at
``u_cg_kernel`` at SS, and the smallest enable hold slack is 148.0 ps, at
``u_cg_adapt`` at FF (r22, limit above 0).

The SDC drives every input, the three clock ports included, from the output
of a ``BUFx4_ASAP7_75t_R`` with no wire, and loads every output with 5 fF.
Sign-off's port entry for all ports assumes the same driver and load. A
slower edge at a clock pin lengthens the insertion delay. We did not time
the views of r22 for the edge at the clock pins or for the insertion delay at
a slower edge. On the views of r12 the rising clock-tree path of
``clk_core`` grew by 20.2 ps from a 20 ps to a 160 ps edge, and r22 leaves
29.9 ps to the 350 ps limit at SS (46.7 ps in r15). The chip should still
deliver ``clk_core`` with an edge close to that of a ``BUFx4`` at the pin,
because the insertion delay above and the port budgets were measured with it.

Resets
------

Each reset pin is asynchronous and active low and belongs to one clock. It
passes a two-flop synchronizer, so its assertion and its release both take
effect on the second rising edge of that clock at which the pin is seen at
its new level. Every flop resets synchronously, so each clock must run while
its reset is low. The SDC bounds the path from each pin to its synchronizer
to one period of its clock and cuts its hold check.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum low time
     - reset of this domain alone
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (64.0 ns at 1 GHz, 71.1 ns at 900 MHz)
     - The message port stops from the assertion edge. Every core register,
       the gate enables, the live and shadow tap and weight sets included,
       returns to its reset value, and all three FIFOs are flushed. TX and RX
       beats that arrive during the flush are lost. ``msg_in_tready`` rises
       one cycle after the release edge, so the first word of a request is
       taken at the second rising edge after the release edge.
   * - ``rst_tx_n``
     - 8 ``clk_tx`` cycles (65.1 ns)
     - ``tx_tvalid`` is ignored and the TX FIFO is flushed, which restarts
       the pairing. Registers keep their values, and the message port and the
       RX path run on, with ``rx_out`` on bypass until pairing has begun
       again.
   * - ``rst_rx_n``
     - 8 ``clk_rx`` cycles (130.2 ns)
     - ``rx_in_tvalid`` is ignored and ``rx_out_tvalid`` is low. Both RX
       FIFOs are flushed, the samples in them are lost, and the RX index
       starts again from 0. Registers keep their values.

The lengths are derived in the clock-domain crossings note (section Minimum
reset lengths), and the full behaviour is in the interface note (section
Clocks and resets). At power-up all three resets must be asserted together,
each for at least its minimum length. After that the chip may assert and
release them in any order and with any overlap. Each domain then behaves as
for its own reset, the flushes finish after the last release edge (TX and
RX beats offered at the first four rising edges of their clock after it can
be lost), and a TX or RX reset that overlaps a core reset adds no start event
(the interface note gives the overlap in edges). A
shorter reset still flushes every FIFO and resets every register, but it
delays the first transfer after the release, and beats offered in that delay
are lost without a count (up to 4 - n TX beats after a TX reset of n cycles,
n below 4).

Port timing
-----------

The block was closed to the budgets below. Each is the external delay of the
port, counted from the mean clock arrival at the block's port registers (see
Clocks), so the chip has that share of the period for its own side of the
path. Minimum delays are 0 everywhere. The functional ports keep their
budgets in shift mode, and both grades have the same budgets.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - ports
     - clock
     - input delay
     - output delay
   * - ``msg_in_tvalid``, ``msg_in_tdata``, ``msg_in_tlast``,
       ``msg_out_tready``
     - ``clk_core``
     - 550 ps of 1000 or 1111
     -
   * - ``msg_in_tready``, ``msg_out_tvalid``, ``msg_out_tdata``,
       ``msg_out_tlast``
     - ``clk_core``
     -
     - 500 ps of 1000 or 1111
   * - ``tx_tvalid``, ``tx_tdata``
     - ``clk_tx``
     - 3.7 ns of 8.138
     -
   * - ``rx_in_tvalid``, ``rx_in_tdata``
     - ``clk_rx``
     - 6.5 ns of 16.276
     -
   * - ``rx_out_tvalid``, ``rx_out_tdata``
     - ``clk_rx``
     -
     - 6.5 ns of 16.276
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk_core``
     - 550 ps, 3 ns in shift
     - 500 ps, 3 ns in shift
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_tx``
     - as above
     - as above
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_rx``
     - as above
     - as above

In the SDC views of r22 the budgets refer to the clock pins of
``u_kernel.k1_rx[30]`` (``clk_core``), ``u_ingress.u_tx_fifo.u_write.ram_wdata[2]``
(``clk_tx``) and ``u_ingress.u_rx_fifo.u_write.ram_wdata[4]`` (``clk_rx``).
Each is the register whose clock arrival lies nearest the mean, so the
registers differ from those of 1.2 (``u_adapt.u_i[1][65]`` for ``clk_core``,
r17).

The Liberty views give the block's own side. For release 1.0 we timed the
views of r12 with a ``BUFx4_ASAP7_75t_R`` on every input, 5 fF on every
output and propagated clocks, and listed the clock-to-output of every output
and the setup and hold of every input. That timing was not repeated on later
views, so those tables are not given here. For 1.3 the fast view was compared
with that of 1.2 arc by arc (section Release 1.3). The view read-back of r22
times the message port on both views with 5% OCV, counted from the clock
port of its top before the input buffer (view read-back note, section
Results). It reads a clock-to-output of 397.2 to 589.9 ps on
``msg_out_tvalid`` in the slow view and 228.5 to 351.3 ps in the fast view
(r22, 413.2 to 594.1 ps and 230.0 to 333.6 ps in r15).

Sign-off timed the ports against the budgets on the extracted layout. Its
worst port slacks in function were these, where two figures stand for 1 GHz
and 900 MHz:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - check (r22)
     - SS
     - TT
     - FF
     - worst path
   * - output setup
     - +173.4 / +281.1 ps
     - +269.9 / +377.6 ps
     - +313.7 / +421.4 ps
     - ``scan_out[0]`` from an adaptation register (``u_adapt.error_q``) at
       SS, ``msg_out_tvalid`` from the core reset synchronizer at TT and FF
   * - output hold
     - +115.4 ps
     - +75.7 ps
     - +51.0 ps
     - ``rx_out_tdata[31]`` from the RX egress FIFO's read data register at
       TT and FF, ``scan_out[3]`` at SS
   * - input setup
     - not reported apart
     - +164.5 / +272.2 ps
     - +215.7 / +323.4 ps
     - ``msg_out_tready``, into the message output register. At SS an
       internal path is worse
   * - input hold
     - not reported apart
     - +27.4 ps
     - +17.4 ps
     - ``tx_tdata[62]``, into the TX FIFO's write data register. At SS an
       internal path is worse

At SS the worst setup path (+57.0 ps at 1 GHz and +164.7 ps at 900 MHz,
inside filter half 1) and the worst hold path (+44.2 ps, into an RLS
register) are internal (r22), so the input paths were not reported apart
there, and each of them has at least that slack. At 1 GHz the worst message
input at SS is ``msg_in_tvalid`` into the control unit's input register, at
+66.6 ps (``make layout-1g-paths`` on the same layout in r20). At TT and FF
the worst hold path of the whole block is an input, and the same path is the
worst in shift mode. The hold margins rest on the minimum delays of 0, so the
chip must not change an input before the block's port registers of that
clock are clocked. For ``tx_tdata`` that is 49.5 ps after the ``clk_tx`` pin
at FF, and the block keeps 17.4 ps beyond it. For ``rx_in`` it is 50.4 ps
after the ``clk_rx`` pin at FF, and the block keeps at least 17.4 ps beyond
it (r22).

Scan
----

Every flop except the 122 synchronizer flops is an SDFH scan flop (16,304 in
r22, 15,714 of them ``SDFHx1``) on one of eight chains, from ``scan_in[i]``
to ``scan_out[i]``, and each chain stays on one clock (floorplan note,
section Scan). SDFH has only a QN output, so every stage inverts, and a chain
of odd length returns its bits inverted.

======= ========== ================ ==================
Chain   Clock      Flops (r22)      At ``scan_out``
======= ========== ================ ==================
0 to 4  clk_core   2,669 each       inverted
5       clk_core   2,666            as shifted in
6       clk_tx     100              as shifted in
7       clk_rx     193              inverted
======= ========== ================ ==================

The chain order is in ``scan_chains.tsv`` in the flow's results folder, and
the lengths and parities in ``scan_chains.txt`` in its reports. In shift mode
``scan_en`` is high, which holds the five regional gates open through their
test enables and selects the scan input of every chain flop. All three clocks
run at 10 ns (100 MHz), and the tester drives ``scan_in`` and strobes
``scan_out`` within 3 ns of each cycle. In r22 shift mode closed at SS with
+619.5 ps of setup slack at the 1 GHz grade and +730.5 ps at the 900 MHz
grade, and with +17.4 ps of hold at FF. The worst shift setup path runs from ``rst_core_n`` to its
synchronizer, which is bounded by one functional ``clk_core`` period, so it
depends on the grade. The shift simulation passed 256 bits through each of
the eight chains of the routed netlist (r22). In function ``scan_en`` must be
held low. It is constant in both modes, so neither its own switching nor a
capture cycle between shifts was timed.

Margins and open items
----------------------

Sign-off of r22 passed every check at both grades, and nothing is pending.
The items below have little margin or were not checked in full, as of r22.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - item
     - figure
     - limit or source
   * - VSS static drop at SS
     - 11.62 mV at 1 GHz, which leaves the chip 0.98 mV, and 10.53 mV at
       900 MHz, which leaves 2.07 mV (r22)
     - 12.6 mV
   * - ``clk_core`` insertion at SS
     - 320.1 ps (r22), 29.9 ps under the limit at the edge of a ``BUFx4``
     - 350 ps
   * - hold at FF, ``tx_tdata[62]`` into the TX FIFO's write data register
     - +17.4 ps (r22)
     - above 0, with 10 ps uncertainty
   * - setup at SS, inside filter half 1
     - +57.0 ps at 1 GHz, +164.7 ps at 900 MHz (r22)
     - above 0
   * - mutant survivors 0, 13 and 97
     - 0 and 97 survive at both grades, 13 at 1 GHz only (r22). Mutants 0
       and 97 are the survivors of 1.0, judged equivalent on the 1.0 RTL by
       reasoning and by port traces, not proved (r11). Mutant 97 is proved
       unread by a unit proof (``make formal``, first in r18, again in r22),
       and mutant 0 is proved only in part (its extra start reaches neither
       ``STATUS``, the gate enable nor the restart sequencer during a
       restart, but the rest of its equality is not proved). Mutant 13 escapes
       the twelve runs at 1.000 ns, but ``fifo_faults`` catches it at
       1.111 ns and ``make bench-egress-fill`` at both periods (r21).
       Mutants 21 and 22 were set aside by sign-off's rule (r22).
     - run records of r11 (section Mutants) and r21 (section Mutants and
       coverage)
   * - netlist against RTL
     - 15,175 of 16,426 register next states proved, the other 1,251 compare
       points rest on 64 random runs of 20,000 cycles (r22, 1,260 in 1.2, r17)
     - sign-off of r22
   * - Liberty views
     - the clock-to-output, setup and hold of every port were timed on the
       views of r12 only. The fast view of 1.3 was compared with that of 1.2
       at each table's extreme (views of r20, equal to those of r22)
     - this note, sections Port timing and Release 1.3
   * - reset value of ``STEP_SIZE`` (0x0100)
     - about 5.5 dB of cancellation after 40 updates, 19 dB with 0x0800
       (reference model, synthetic scene)
     - specification, section Reference model and vectors. Set by the
       host, reset value unchanged
   * - SRAM views
     - typical only and empty in the GDS, so the macro power and the macro
       clock arrivals are estimates (r22)
     - the kit's abstracts
   * - four instances
     - no flat timing of four instances at the top was run (r22, as for 1.2)
     - run record of r19, section Unchecked or failed
