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

The figures below are of run r12, the release run of release 1.0 (commit
e4291fa), a whole sign-off at the release bars in both modes at SS, TT and FF
on a layout rebuilt from a clean checkout, which ended in SIGNOFF PASS. Its
layout equals that of run r11 (commit 17eb9aa) byte for byte in the final
DEF, and r11 gave the same figures. Against run r10 (layout of commit
8c71279), the clock tree of r11 hangs the macro clock pins first and
balances each branch by its latest sink, and the ECO on the routed layout
mends hold to 20 ps. The outline, the pins and the supply straps did not
change. Every figure names the run that it comes from.

Release 1.1, in progress
------------------------

Release 1.1 is not signed off: its release run r14 (commit 00c24d8) failed
at the release bars on the open cell goal alone, and its views have not been
handed off. Its record run r13 (commit 0052551, the same layout byte for
byte) gives what will change for the chip team, against release 1.0 (run
r12):

- Outline: 208.764 x 165.240 um (34,496.2 um2) instead of 218.268 x
  172.530 um, aspect 1.263, core margin 1.08 um as before.
- Pins: the same sides, layers and shapes. Their positions move with the
  edges: ``clk_core`` at 104.364 um on the north edge (109.116 in 1.0), TX
  pins on the west edge at 87.372 to 93.708 um, RX pins on the east edge at
  98.508 to 104.940 um, and ``scan_in[6]`` and ``scan_in[7]`` at the east end
  of the south edge (floorplan note, section Release 1.1 layout).
- Power: 81.9 mW at SS on the workload (80.0 mW), because an update takes
  22,533 core cycles instead of 16,760 and keeps the adaptation gate open
  longer. The block's own drop is 11.3 mV on VSS (11.5 mV) and 8.25 mV on
  VDD (7.4 mV), which leaves the chip's grid 1.3 mV on VSS and 4.35 mV on VDD
  at each instance of the 12.6 mV a rail.
- Clocks: ``clk_core`` insertion 311.6 ps at SS and 197.8 ps at FF (319.9
  and 203.0), skew 69.1 ps at SS (42.6), gate arrivals 97.4 to 105.5 ps at
  SS, spread 8.1 ps; ``clk_tx`` and ``clk_rx`` insertion 101.8 and 100.2 ps
  at SS.
- Function and ports: unchanged. ``UPDATE_CYCLES`` reads about 22,533 for an
  update instead of 16,760, so a host that polls for the end of an update
  waits longer.

Until 1.1 is released, the rest of this note describes release 1.0.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/flow/views/``, and ``make signoff`` writes them before it runs the
sign-off. The views of release 1.0 were written in run r12 from the layout
of commit e4291fa.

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
       in a session of its own from the functional SDC without its
       ``set_driving_cell`` line, with the SPEF and propagated clocks
   * - ``im2c_func.sdc``, ``im2c_shift.sdc``
     - the constraints of each mode as they read on the routed layout, with
       each port budget referred to the clock pin of one register
       (``-reference_pin``)
   * - ``im2c_clock_gates.csv``
     - the gate report, the clock report of the final layout at SS and FF
       (own checks note, section Clock report)

The gate report gives the insertion delay and skew of each domain, the
arrival, enable setup slack and enable hold slack of every regional gate, the
spread of the gate arrivals and the gated share, all quoted under Clocks
below. ``make views-check`` read every view of r12 back and passed (note View
read-back).

The kit's SRAMs exist only as abstracts with typical timing and power views.
Their cells are empty in ``im2c.gds``, and every figure that rests on their
views is an estimate: the clock arrival at their clock pins, their timing
arcs and their share of the power and the IR drop.

Outline, pins and layers
------------------------

The outline has been fixed since RTL freeze (specification, section RTL freeze).

======================== =======================================
Item (r12)               Value
======================== =======================================
Die, width x height      218.268 x 172.530 um (37,657.8 um2)
Core                     216.108 x 170.370 um, 1.08 um margin
Aspect ratio             1.27
Utilization after route  59.7%
======================== =======================================

Pins follow the data flow. All signal pins are 0.024 x 0.084 um shapes on the
outline, placed as below in the abstract of r12 (positions are the lower
left corners of the pin shapes along their edge).

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 8 24

   * - edge
     - ports
     - pins
     - layer
     - position (um, r12)
   * - west
     - ``tx_tvalid``, ``tx_tdata[63:0]``, ``clk_tx``, ``rst_tx_n``
     - 67
     - M4
     - y 94.656 to 100.992
   * - east
     - ``rx_in_*``, ``rx_out_*``, ``clk_rx``, ``rst_rx_n``
     - 68
     - M4
     - y 105.792 to 112.224
   * - north
     - ``clk_core``
     - 1
     - M5
     - x 109.104, the middle
   * - north
     - ``msg_in_*``, ``msg_out_*``, ``rst_core_n``
     - 71
     - M5
     - x 147.072 to 160.992
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - M5
     - x 120.288 to 130.272

The block owns every layer over its outline. Signals route on M1 to M7 (the
router used M2 to M7 in r12), and the top supply straps on M8 and M9 are also
the VDD and VSS pins. The abstract obstructs M1 to M9 and the threshold implant
layers over the whole outline, so no wire of the chip may cross the block
except to reach the supply pins. It states no halo beyond the outline.

Supplies
--------

The block has one supply pair, VDD and VSS, and its pins are the top straps
of its grid (floorplan note, section Power grid). VDD and VSS alternate
within each pitch.

======== ========== ===== ======= ===== =========================
Layer    Direction  Width Spacing Pitch Use (straps of r12)
======== ========== ===== ======= ===== =========================
M1, M2   rows       0.018         row   rails on every row
M5       vertical   0.120 0.072   1.8   mesh, 2.16 over macros
M6       horizontal 0.288 0.096   5.4   mesh
M7       vertical   0.288 0.224   5.4   feeds M6 from M8
M8       horizontal 1.6   1.6     10.8  pins, 16 straps a net
M9       vertical   1.6   1.6     10.8  pins, 20 straps a net
======== ========== ===== ======= ===== =========================

Sizes are in um. In the abstract of r12 the first VSS strap lies at 2.28 um
and the first VDD strap at 5.48 um, on M9 from the west edge and on M8 from
the south edge. The M9 straps run from y 1.071 to 171.459 um and the M8
straps from x 1.08 to 217.188 um (r12). The chip's grid should join the block
on the M9 straps, because sign-off feeds each net over every M9 strap along
its whole length. The drop below therefore assumes that the chip keeps all 20
straps of each net at the supply voltage.

Sign-off analyses the static drop at SS at the power of the workload run, with
the specification's macro powers added to each macro (5 mW per 256x128, 2.5
mW per 256x32, 2 mW per two-clock macro, 28 mW in all). The limit is 2% of
0.63 V, 12.6 mV a rail.

========================== =============================================
Figure (r12, SS, workload) Value
========================== =============================================
Total power                80.0 mW, about 127 mA a rail at 0.63 V
Macros                     56.6 mW (the stated 28.0 mW on top of 28.6 mW
                           from their typical views), an estimate
Sequential, combinational  12.1 mW, 6.4 mW
Clock tree                 5.0 mW
Leakage, included above    2.0 mW
VDD drop                   7.42 mV (1.18%), at the RX egress FIFO
VSS drop                   11.5 mV (1.83%), at the RX ingress FIFO
========================== =============================================

Both worst points lie at the RX FIFOs on the east edge (r12), where they
also lay in r10. The block is flat, so its own grid was given the whole 2%
(specification, section IR drop). The drop of the chip's grid up to the M9
straps adds to the block's own, so the chip's share must leave the block's in
hand. If the chip holds the 2% from its supply to the cells, only 1.1 mV on
VSS and 5.2 mV on VDD are left for the chip's grid at each instance (r12).
Four instances take about 320 mW at SS on this workload (four times the r12
figure).

Clocks
------

The three clocks are asynchronous to each other, and every crossing between
them goes through the two-clock FIFOs inside the block (clock-domain
crossings note, section Two-clock FIFOs). Both modes are timed on the one
layout.

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 12 26

   * - clock
     - source
     - func period
     - shift
     - pin load (r12)
   * - ``clk_core``
     - the transceiver's digital PLL
     - 1111 ps (900 MHz)
     - 10 ns
     - 2.79 fF slow view, 3.25 fF fast view
   * - ``clk_tx``
     - the TX DFE, with its stream
     - 8138 ps (122.88 MHz)
     - 10 ns
     - 7.39 fF slow, 7.85 fF fast
   * - ``clk_rx``
     - the RX DFE
     - 16276 ps (61.44 MHz)
     - 10 ns
     - 7.27 fF slow, 7.73 fF fast

Setup uncertainty is 3% of each period in function and 300 ps in shift, hold
uncertainty 10 ps, with 5% OCV on cells and wires. ``clk_core`` drives a root
buffer 4 um inside the north edge, which feeds the planned trunk to the five
regional gates and to the taps of the ungated registers (specification,
section Clocking and regional gates). ``clk_tx`` and ``clk_rx`` drive ordinary
trees from their pins.

For the chip's balancing we give each domain's insertion delay (the latest
rising arrival at any register or SRAM clock pin), its skew, and the mean
arrival at the registers behind the ports, from which the port budgets count.
Arrivals are measured from the block's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - domain (r12)
     - insertion SS
     - insertion FF
     - skew SS
     - skew FF
     - port registers SS
     - port registers FF
   * - ``clk_core``
     - 319.9 ps
     - 203.0 ps
     - 42.6 ps
     - 28.1 ps
     - 283.0 ps
     - 180.5 ps
   * - ``clk_tx``
     - 95.8 ps
     - 56.2 ps
     - 8.0 ps
     - 5.9 ps
     - 81.3 ps
     - 47.8 ps
   * - ``clk_rx``
     - 101.7 ps
     - 58.9 ps
     - 8.4 ps
     - 5.2 ps
     - 88.0 ps
     - 51.0 ps

Insertion and skew come from the gate report, the port register arrivals
from sign-off's clocks check, which also found every port register of
``clk_core`` within 15.7 ps of the mean at SS (r12). In r10 the ``clk_core``
insertion at SS was 334.2 ps and its skew 33.2 ps, so a chip that was
balanced to r10 should be balanced again to the figures above. The latest
``clk_core`` sink at both corners is the clock pin of a register of the RLS
engine in the adaptation unit (``u_adapt.u_rls.p[17][9]``, r12). The
register clock pins had at most 35.6 ps of slew at TT (r12, limit 60 ps).
The SDC sets no clock-path transition limit, so the slew at the other pins
of the trees is not reported.

The five regional gates sit inside the block and need nothing of the chip
beyond ``scan_en`` held low in function. Their figures are part of the
hand-off (own checks note, section Clock report). The enable setup and hold
slacks are the setup and hold slacks at each gate's enable pin.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 10 10 10 10 10

   * - gate (r12)
     - clock and loads
     - arrival SS
     - arrival FF
     - enable setup SS
     - enable setup FF
     - enable hold SS
     - enable hold FF
   * - ``u_cg_filter0``
     - ``gclk_filter0``, filter half 0
     - 108.5 ps
     - 75.7 ps
     - 730.0 ps
     - 890.6 ps
     - 271.0 ps
     - 141.0 ps
   * - ``u_cg_filter1``
     - ``gclk_filter1``, filter half 1
     - 107.9 ps
     - 74.1 ps
     - 610.7 ps
     - 835.8 ps
     - 372.2 ps
     - 188.8 ps
   * - ``u_cg_kernel``
     - ``gclk_kernel``, regressor and kernel
     - 98.9 ps
     - 68.1 ps
     - 644.4 ps
     - 855.5 ps
     - 337.5 ps
     - 172.3 ps
   * - ``u_cg_capture``
     - ``gclk_capture``, capture write side
     - 106.0 ps
     - 72.4 ps
     - 712.7 ps
     - 879.3 ps
     - 277.6 ps
     - 149.1 ps
   * - ``u_cg_adapt``
     - ``gclk_adapt``, adaptation engine
     - 105.9 ps
     - 72.3 ps
     - 519.2 ps
     - 800.6 ps
     - 450.3 ps
     - 218.8 ps

The five gates lie within 9.6 ps of each other at SS and 7.7 ps at FF, and
88.9% of the ``clk_core`` flops (15,464 of 17,400) sit behind a gate (r12,
limits 180 ps, 40 ps and 70%). The smallest enable hold slack is 141.0 ps,
at ``u_cg_filter0`` at FF (r12, limit above 0).

The SDC drives every input, the three clock ports included, from the output
of a ``BUFx4_ASAP7_75t_R`` with no wire, and loads every output with 5 fF.
Sign-off's port entry for all ports assumes the same driver and load. Timed
with that driver, the views of r12 see an edge of 20.8 ps at ``clk_core``,
36.4 ps at ``clk_tx`` and 36.0 ps at ``clk_rx`` at SS (10.4 ps, 17.1 ps and
17.0 ps at FF). A slower edge at the pin lengthens the insertion delay. In
the slow view of r12 the rising clock-tree path of ``clk_core`` is 299.1 ps
at a 20 ps edge and 319.3 ps at 160 ps, while the gate report of r12 leaves
30.1 ps to the 350 ps limit. The chip should still deliver ``clk_core`` with
an edge close to that of a ``BUFx4`` at the pin, because the insertion delay
above and the port budgets were measured with it.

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
     - 64 ``clk_core`` cycles (71.1 ns)
     - The message port stops from the assertion edge. Every core register,
       the gate enables, the live and shadow tap and weight sets included,
       returns to its reset value, and all three FIFOs are flushed. TX and RX
       beats that arrive during the flush are lost. ``msg_in_tready`` rises
       one cycle after the release edge.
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
for its own reset, the flushes finish once every domain involved is out of
reset, and a TX or RX reset that overlaps a core reset adds no start event. A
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
budgets in shift mode.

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
     - 550 ps of 1111
     -
   * - ``msg_in_tready``, ``msg_out_tvalid``, ``msg_out_tdata``,
       ``msg_out_tlast``
     - ``clk_core``
     -
     - 500 ps of 1111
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

The Liberty views give the block's own side. We read the figures below from
the views of r12 by timing each one with a ``BUFx4_ASAP7_75t_R`` on every
input, 5 fF on every output and propagated clocks, with no OCV derate. Times
count from the edge at the block's clock pin, and each row gives the worst
bit. The early and late clock-to-output values come from the two arcs that
each view holds per output. The view read-back times the same views with 5%
OCV and counts from the clock port of its top, before the input buffer, so
it reads a wider range on ``msg_out_tvalid`` (440 to 658 ps slow, 249 to 371
ps fast, r12) than the table below, which keeps the method stated here.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - output (r12)
     - clock-to-output, slow view
     - clock-to-output, fast view
   * - ``msg_in_tready``
     - 445 to 601 ps
     - 253 to 343 ps
   * - ``msg_out_tvalid``
     - 459 to 621 ps
     - 259 to 351 ps
   * - ``msg_out_tdata``
     - 414 to 495 ps
     - 238 to 270 ps
   * - ``msg_out_tlast``
     - 453 to 492 ps
     - 256 to 268 ps
   * - ``rx_out_tvalid``
     - 230 to 273 ps
     - 117 to 137 ps
   * - ``rx_out_tdata``
     - 208 to 254 ps
     - 109 to 127 ps
   * - ``scan_out[5:0]``
     - 451 to 573 ps
     - 258 to 312 ps
   * - ``scan_out[6]``
     - 480 to 507 ps
     - 238 to 248 ps
   * - ``scan_out[7]``
     - 248 to 266 ps
     - 137 to 144 ps

A negative setup time below means the data may arrive after the clock edge
at the pin, and a negative hold time that it may change before it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - input (r12)
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``msg_in_tvalid``
     - 114 ps
     - 34 ps
     - 190 ps
     - 130 ps
   * - ``msg_in_tdata``
     - 5 ps
     - -37 ps
     - 171 ps
     - 127 ps
   * - ``msg_in_tlast``
     - 8 ps
     - -30 ps
     - 148 ps
     - 117 ps
   * - ``msg_out_tready``
     - 131 ps
     - 44 ps
     - 154 ps
     - 115 ps
   * - ``tx_tvalid``
     - 1036 ps
     - 493 ps
     - -19 ps
     - 1 ps
   * - ``tx_tdata``
     - 151 ps
     - 57 ps
     - -1 ps
     - 11 ps
   * - ``rx_in_tvalid``
     - 781 ps
     - 365 ps
     - -40 ps
     - -9 ps
   * - ``rx_in_tdata``
     - 115 ps
     - 43 ps
     - 4 ps
     - 12 ps
   * - ``scan_in[5:0]``
     - -9 ps
     - -51 ps
     - 150 ps
     - 122 ps
   * - ``scan_in[6]``
     - 116 ps
     - 56 ps
     - -40 ps
     - -18 ps
   * - ``scan_in[7]``
     - 85 ps
     - 35 ps
     - -14 ps
     - 0 ps

Sign-off timed the ports against the budgets on the extracted layout. Its
worst port slacks in function were these:

.. list-table::
   :header-rows: 1
   :widths: 18 13 13 13 43

   * - check (r12)
     - SS
     - TT
     - FF
     - worst path
   * - output setup
     - +228.3 ps
     - +338.1 ps
     - +400.6 ps
     - ``msg_out_tvalid``, from the core reset synchronizer
   * - output hold
     - +119.7 ps
     - +76.7 ps
     - +51.1 ps
     - ``rx_out_tdata[15]`` at SS and TT, ``msg_out_tdata[23]`` at FF
   * - input hold
     - not reported apart
     - not reported apart
     - not reported apart
     - an internal path is worse at every corner

The worst hold path of the block is internal at every corner in r12 (+45.2
ps at SS, +30.7 ps at TT and +19.0 ps at FF, each into the scan input of a
register), so the input paths were not reported apart, and each of them has
at least that slack. The hold margins rest on the minimum delays of 0, so the
chip must not change an input before the block's port registers of that
clock are clocked. For ``rx_in`` that is 51.0 ps after the ``clk_rx`` pin at
FF, and the block keeps at least 19.0 ps beyond it (r12).

Scan
----

Every flop except the 122 synchronizer flops is an SDFH scan flop (17,631 in
r12, mostly ``SDFHx1``) on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``, and each chain stays on one clock (floorplan note, section
Scan). SDFH has only a QN output, so every stage inverts, and a chain of odd
length returns its bits inverted.

======= ========== ================ ==================
Chain   Clock      Flops (r12)      At ``scan_out``
======= ========== ================ ==================
0 to 4  clk_core   2,890 each       as shifted in
5       clk_core   2,888            as shifted in
6       clk_tx     100              as shifted in
7       clk_rx     193              inverted
======= ========== ================ ==================

The chain order is in ``scan_chains.tsv`` in the flow's results folder, and
the lengths and parities in ``scan_chains.txt`` in its reports. In shift mode
``scan_en`` is high, which holds the five regional gates open through their
test enables and selects the scan input of every chain flop. All three clocks
run at 10 ns (100 MHz), and the tester drives ``scan_in`` and strobes
``scan_out`` within 3 ns of each cycle. In r12 shift mode closed with +748.9
ps of setup slack at SS and +19.0 ps of hold at FF, and the shift simulation
passed 256 bits through each of the eight chains of the routed netlist. In
function ``scan_en`` must be held low. It is constant in both modes, so
neither its own switching nor a capture cycle between shifts was timed.

Margins and open items
----------------------

Sign-off of r12 passed every check. The items below have little margin or
were not checked in full, as of r12.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - item
     - figure
     - limit or source
   * - VSS static drop at SS
     - 11.5 mV (r12)
     - 12.6 mV
   * - hold at FF, scan input of ``u_ingress.u_delay.ram_wdata_q[24]``
     - +19.0 ps (r12)
     - above 0, with 10 ps uncertainty
   * - ``clk_core`` insertion delay at SS
     - 319.9 ps (r12)
     - 350 ps
   * - mutant survivors 0, 22 and 97
     - judged equivalent by reasoning and by the port traces of every bench
       run on a mutated copy, not proved (r12)
     - run record of r11, section Mutants
   * - netlist against RTL
     - 16,535 of 17,753 register next states proved, the other 1,218 rest
       on 64 random runs (r12)
     - sign-off of r12
   * - capture stopped by the kernel
     - if the kernel stops streaming during a capture, the capture stalls
       and the capture clock gate stays open until the next start event
     - interface note, section Capture and update schedule
   * - reset value of ``STEP_SIZE`` (0x0100)
     - about 5.5 dB of cancellation after 40 updates, 19 dB with 0x0800
       (reference model, synthetic scene)
     - set by the host, reset value unchanged
   * - SRAM views
     - typical only and empty in the GDS, so the macro power and the macro
       clock arrivals are estimates (r12)
     - the kit's abstracts
