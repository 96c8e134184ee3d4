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

The block was signed off in run r10, a whole sign-off of the layout of commit
8c71279 in both modes at SS, TT and FF, which ended in SIGNOFF PASS and was
recorded in commit b59542f (run record of r10). Every figure below names the
run that it comes from. All of them are of r10 for now, and they will be
brought to the release run.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/flow/views/``, and ``make signoff`` writes them before it runs the
sign-off. The views there now were written in run r10 from the layout of
commit 8c71279.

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

The gate report ``im2c_clock_gates.csv`` of ``make views`` carries the enable
hold slack of every regional gate, and ``make views-check`` reads the views
back (note View read-back). For r10 the gate figures are those of the clock
report (own checks note, section Clock report), given under Clocks below.

The kit's SRAMs exist only as abstracts with typical timing and power views.
Their cells are empty in ``im2c.gds``, and every figure that rests on their
views is an estimate: the clock arrival at their clock pins, their timing
arcs and their share of the power and the IR drop.

Outline, pins and layers
------------------------

The outline has been fixed since RTL freeze (specification, section RTL freeze).

======================== =======================================
Item (r10)               Value
======================== =======================================
Die, width x height      218.268 x 172.530 um (37,657.8 um2)
Core                     216.108 x 170.370 um, 1.08 um margin
Aspect ratio             1.27
Utilization after route  59.3%
======================== =======================================

Pins follow the data flow. All signal pins are 0.024 x 0.084 um shapes on the
outline, placed as below in the abstract of r10 (positions are the lower
left corners of the pin shapes along their edge).

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 8 24

   * - edge
     - ports
     - pins
     - layer
     - position (um, r10)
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
router used M2 to M7 in r10), and the top supply straps on M8 and M9 are also
the VDD and VSS pins. The abstract obstructs M1 to M9 and the threshold implant
layers over the whole outline, so no wire of the chip may cross the block
except to reach the supply pins. It states no halo beyond the outline.

Supplies
--------

The block has one supply pair, VDD and VSS, and its pins are the top straps
of its grid (floorplan note, section Power grid). VDD and VSS alternate
within each pitch.

======== ========== ===== ======= ===== =========================
Layer    Direction  Width Spacing Pitch Use (straps of r10)
======== ========== ===== ======= ===== =========================
M1, M2   rows       0.018         row   rails on every row
M5       vertical   0.120 0.072   1.8   mesh, 2.16 over macros
M6       horizontal 0.288 0.096   5.4   mesh
M7       vertical   0.288 0.224   5.4   feeds M6 from M8
M8       horizontal 1.6   1.6     10.8  pins, 16 straps a net
M9       vertical   1.6   1.6     10.8  pins, 20 straps a net
======== ========== ===== ======= ===== =========================

Sizes are in um. In the abstract of r10 the first VSS strap lies at 2.28 um
and the first VDD strap at 5.48 um, on M9 from the west edge and on M8 from
the south edge. The M9 straps run from y 1.071 to 171.459 um and the M8
straps from x 1.08 to 217.188 um (r10). The chip's grid should join the block on
the M9 straps, because sign-off feeds each net over every M9 strap along its
whole length. The drop below therefore assumes that the chip keeps all 20
straps of each net at the supply voltage.

Sign-off analyses the static drop at SS at the power of the workload run, with
the specification's macro powers added to each macro (5 mW per 256x128, 2.5
mW per 256x32, 2 mW per two-clock macro, 28 mW in all). The limit is 2% of
0.63 V, 12.6 mV a rail.

========================== =============================================
Figure (r10, SS, workload) Value
========================== =============================================
Total power                80.5 mW, about 128 mA a rail at 0.63 V
Macros                     56.6 mW (the stated 28.0 mW on top of 28.6 mW
                           from their typical views), an estimate
Sequential, combinational  12.3 mW, 6.7 mW
Clock tree                 5.0 mW
Leakage, included above    2.2 mW
VDD drop                   7.42 mV (1.18%), at the RX egress FIFO
VSS drop                   11.5 mV (1.83%), at the RX ingress FIFO
========================== =============================================

Both worst points lie at the RX FIFOs on the east edge (r10). The block is
flat, so its own grid was given the whole 2% (specification, section IR
drop). The drop of the chip's grid up to the M9 straps adds to the block's
own, so the chip's share must leave the block's in hand. If the chip holds
the 2% from its supply to the cells, only 1.1 mV on VSS and 5.2 mV on VDD are
left for the chip's grid at each instance (r10). Four instances take about
322 mW at SS on this workload (four times the r10 figure).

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
     - pin load (r10)
   * - ``clk_core``
     - the transceiver's digital PLL
     - 1111 ps (900 MHz)
     - 10 ns
     - 2.79 fF slow view, 3.25 fF fast view
   * - ``clk_tx``
     - the TX DFE, with its stream
     - 8138 ps (122.88 MHz)
     - 10 ns
     - 7.36 fF slow, 7.82 fF fast
   * - ``clk_rx``
     - the RX DFE
     - 16276 ps (61.44 MHz)
     - 10 ns
     - 7.37 fF slow, 7.83 fF fast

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

   * - domain (r10)
     - insertion SS
     - insertion FF
     - skew SS
     - skew FF
     - port registers SS
     - port registers FF
   * - ``clk_core``
     - 334.2 ps
     - 206.7 ps
     - 33.2 ps
     - 23.7 ps
     - 286.3 ps
     - 181.9 ps
   * - ``clk_tx``
     - 95.8 ps
     - 56.2 ps
     - 8.0 ps
     - 6.0 ps
     - 81.0 ps
     - 47.7 ps
   * - ``clk_rx``
     - 102.0 ps
     - 59.0 ps
     - 8.4 ps
     - 5.2 ps
     - 89.2 ps
     - 51.5 ps

Insertion and skew come from the clock report, the port register arrivals
from sign-off's clocks check, which also found every port register of
``clk_core`` within 8.6 ps of the mean at SS (r10). The latest ``clk_core``
sink is the clock pin of RX buffer 0 in capture (r10). The register clock
pins had at most 35.6 ps of slew at TT (r10, limit 60 ps). The SDC sets no
clock-path transition limit, so the slew at the other pins of the trees is
not reported.

The five regional gates sit inside the block and need nothing of the chip
beyond ``scan_en`` held low in function. Their figures are part of the
hand-off (own checks note, section Clock report), and the enable slack is
the setup slack at each gate's enable pin.

.. list-table::
   :header-rows: 1
   :widths: 18 30 13 13 13 13

   * - gate (r10)
     - clock and loads
     - arrival SS
     - arrival FF
     - enable slack SS
     - enable slack FF
   * - ``u_cg_filter0``
     - ``gclk_filter0``, filter half 0
     - 107.0 ps
     - 74.5 ps
     - 701.3 ps
     - 874.4 ps
   * - ``u_cg_filter1``
     - ``gclk_filter1``, filter half 1
     - 106.4 ps
     - 73.0 ps
     - 592.9 ps
     - 824.3 ps
   * - ``u_cg_kernel``
     - ``gclk_kernel``, regressor and kernel
     - 97.6 ps
     - 67.1 ps
     - 627.4 ps
     - 843.4 ps
   * - ``u_cg_capture``
     - ``gclk_capture``, capture write side
     - 104.1 ps
     - 70.8 ps
     - 686.5 ps
     - 864.2 ps
   * - ``u_cg_adapt``
     - ``gclk_adapt``, adaptation engine
     - 104.3 ps
     - 71.1 ps
     - 521.3 ps
     - 798.9 ps

The five gates lie within 9.4 ps of each other at SS and 7.5 ps at FF, and
88.9% of the ``clk_core`` flops (15,464 of 17,400) sit behind a gate (r10,
limits 180 ps, 40 ps and 70%). The enable hold slack was not measured in r10.
It was 153.9 ps in r04 (floorplan note, section Clock trees), and the gate
report ``im2c_clock_gates.csv`` will carry it.

The SDC drives every input, the three clock ports included, from the output
of a ``BUFx4_ASAP7_75t_R`` with no wire, and loads every output with 5 fF.
Sign-off's port entry for all ports assumes the same driver and load. Timed
with that driver, the views of r10 see an edge of 20.8 ps at ``clk_core`` and
36.3 ps at ``clk_tx`` and ``clk_rx`` at SS (10.4 ps and 17.1 ps at FF). A
slower edge at the pin lengthens the insertion delay. In the slow view of r10
the rising clock-tree path of ``clk_core`` is 312.6 ps at a 20 ps edge and
332.9 ps at 160 ps, while the clock report of r10 leaves 15.8 ps to the
350 ps limit. The chip should therefore deliver ``clk_core`` with an edge
close to that of a ``BUFx4`` at the pin.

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
the views of r10 by timing each one with a ``BUFx4_ASAP7_75t_R`` on every
input, 5 fF on every output and propagated clocks. Times count from the
edge at the block's clock pin, and each row gives the worst bit. The early
and late clock-to-output values come from the two arcs that each view holds
per output.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - output (r10)
     - clock-to-output, slow view
     - clock-to-output, fast view
   * - ``msg_in_tready``
     - 467 to 594 ps
     - 265 to 340 ps
   * - ``msg_out_tvalid``
     - 477 to 607 ps
     - 270 to 345 ps
   * - ``msg_out_tdata``
     - 430 to 509 ps
     - 248 to 279 ps
   * - ``msg_out_tlast``
     - 473 to 513 ps
     - 268 to 280 ps
   * - ``rx_out_tvalid``
     - 231 to 276 ps
     - 118 to 138 ps
   * - ``rx_out_tdata``
     - 212 to 254 ps
     - 111 to 127 ps
   * - ``scan_out[5:0]``
     - 446 to 573 ps
     - 256 to 312 ps
   * - ``scan_out[6]``
     - 497 to 522 ps
     - 245 to 255 ps
   * - ``scan_out[7]``
     - 254 to 272 ps
     - 142 to 150 ps

A negative setup time below means the data may arrive after the clock edge
at the pin, and a negative hold time that it may change before it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - input (r10)
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``msg_in_tvalid``
     - 93 ps
     - 23 ps
     - 187 ps
     - 132 ps
   * - ``msg_in_tdata``
     - -55 ps
     - -62 ps
     - 194 ps
     - 142 ps
   * - ``msg_in_tlast``
     - -26 ps
     - -47 ps
     - 178 ps
     - 133 ps
   * - ``msg_out_tready``
     - 101 ps
     - 24 ps
     - 198 ps
     - 139 ps
   * - ``tx_tvalid``
     - 1031 ps
     - 489 ps
     - -20 ps
     - 0 ps
   * - ``tx_tdata``
     - 91 ps
     - 38 ps
     - 22 ps
     - 22 ps
   * - ``rx_in_tvalid``
     - 779 ps
     - 365 ps
     - -40 ps
     - -9 ps
   * - ``rx_in_tdata``
     - 88 ps
     - 34 ps
     - 27 ps
     - 24 ps
   * - ``scan_in[5:0]``
     - -37 ps
     - -62 ps
     - 184 ps
     - 140 ps
   * - ``scan_in[6]``
     - 119 ps
     - 57 ps
     - -42 ps
     - -19 ps
   * - ``scan_in[7]``
     - 96 ps
     - 41 ps
     - -25 ps
     - -5 ps

Sign-off timed the ports against the budgets on the extracted layout. Its
worst port slacks in function were these:

.. list-table::
   :header-rows: 1
   :widths: 18 13 13 13 43

   * - check (r10)
     - SS
     - TT
     - FF
     - worst path
   * - output setup
     - +246.4 ps
     - +349.0 ps
     - +408.9 ps
     - ``msg_out_tvalid``, from the core reset synchronizer
   * - output hold
     - +123.5 ps
     - +79.4 ps
     - +54.1 ps
     - ``rx_out_tdata[20]``
   * - input hold
     - not reported apart
     - +18.5 ps
     - +10.3 ps
     - ``rx_in_tdata[2]`` into the RX FIFO's write register

At SS the worst hold path of the block is internal (+26.7 ps, r10), so the
port paths were not reported there. The hold margins rest on the minimum
delays of 0, so the chip must not change an input before the block's port
registers of that clock are clocked. For ``rx_in`` that is 51.5 ps after the
``clk_rx`` pin at FF, and the block keeps 10.3 ps beyond it (r10).

Scan
----

Every flop except the 122 synchronizer flops is an SDFH scan flop (17,631 in
r10, mostly ``SDFHx1``) on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``, and each chain stays on one clock (floorplan note, section
Scan). SDFH has only a QN output, so every stage inverts, and a chain of odd
length returns its bits inverted.

======= ========== ================ ==================
Chain   Clock      Flops (r10)      At ``scan_out``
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
``scan_out`` within 3 ns of each cycle. In r10 shift mode closed with +745.3
ps of setup slack at SS and +10.3 ps of hold at FF, and the shift simulation
passed 256 bits through each of the eight chains. In function ``scan_en``
must be held low. It is constant in both modes, so neither its own switching
nor a capture cycle between shifts was timed.

Margins and open items
----------------------

The block passed every check in r10. The items below have little margin or
were not checked in full, as of r10.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - item
     - figure
     - limit or source
   * - VSS static drop at SS
     - 11.5 mV (r10)
     - 12.6 mV
   * - hold at FF, ``rx_in_tdata[2]``
     - +10.3 ps (r10)
     - above 0, with 10 ps uncertainty
   * - ``clk_core`` insertion delay at SS
     - 334.2 ps (r10)
     - 350 ps
   * - mutant survivors 0, 22 and 97
     - judged equivalent by reasoning and by every bench run on a mutated
       copy, not proved (r10)
     - run record of r10
   * - netlist against RTL
     - 16,536 of 17,753 register next states proved, the other 1,217 rest
       on 64 random runs (r10)
     - run record of r10
   * - enable hold slack of the gates
     - not measured in r10, 153.9 ps in r04
     - above 0
   * - reset value of ``STEP_SIZE`` (0x0100)
     - about 5.5 dB of cancellation after 40 updates, 19 dB with 0x0800
       (reference model, synthetic scene)
     - set by the host, reset value unchanged
   * - SRAM views
     - typical only and empty in the GDS, so the macro power and the macro
       clock arrivals are estimates (r10)
     - the kit's abstracts
