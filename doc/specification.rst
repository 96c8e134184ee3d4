Deggendorf-IM2C specification
=============================

Deggendorf-IM2C removes the second-order intermodulation (IM2) term that two
transmitters leak into one receive path of an FDD transceiver. The leakage of
each transmitter passes a 12-tap complex filter, the two filter outputs are
added, and the squared magnitude of the sum, decimated to the receive rate, is
the regressor. A 6-tap real kernel turns the regressor into an I and a Q
estimate of the IM2 term, which is subtracted from every RX sample. Two
adaptive loops fit the model to the received signal from captured blocks:
complex LMS on the 24 leakage taps through the squarer, then RLS with a
forgetting factor on the 12 kernel weights.

The block is one flat ASAP7 level with ten SRAM macros and three asynchronous
clocks (``clk_core`` at 900 MHz, ``clk_tx`` at 122.88 MHz, ``clk_rx`` at
61.44 MHz). What is seen at the ports and in the registers is specified in the
Deggendorf-IM2C interface note. This document gives the arithmetic, the
pipelines, the clocking and the budgets behind it.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - unit
     - instance (module)
     - clock
     - content
   * - ingress
     - ``u_ingress`` (``im2c_ingress``)
     - ungated
     - TX FIFO from ``clk_tx``, RX FIFO from ``clk_rx``, TX pacing, delay line
       of 0 to 127 pairs
   * - filter halves
     - ``u_filter0``, ``u_filter1`` (``im2c_filter_half``)
     - ``gclk_filter0``, ``gclk_filter1``
     - 12-tap complex FIR per transmitter, live and shadow taps
   * - regressor
     - ``u_regressor`` (``im2c_regressor``)
     - ``gclk_kernel``
     - sum of the halves, squared magnitude, half-band decimation by two
   * - kernel and cancel
     - ``u_kernel`` (``im2c_kernel``)
     - ``gclk_kernel``
     - 6-tap kernel for I and Q, estimate queue, pairing, subtraction
   * - egress
     - ``u_egress`` (``im2c_egress``)
     - ungated
     - bypass select with equal latency, RX FIFO to ``clk_rx``
   * - capture
     - ``u_capture`` (``im2c_capture``)
     - ``gclk_capture`` (write side)
     - ping-pong blocks of 512 pairs, 256 RX samples and 256 regressor values
   * - adaptation
     - ``u_adapt`` (``im2c_adapt``), ``u_column_0`` to ``u_column_{COLUMNS-1}``
     - ``gclk_adapt``
     - LMS on the taps, RLS on the weights, ``COLUMNS`` complex MAC columns
   * - control
     - ``u_control`` (``im2c_control``)
     - ungated
     - message port, registers, counters, update scheduler, restart
       sequencer, the five enable registers

TX pairs leave the TX FIFO at most once every 6 core cycles and pass the
delay line, which makes the TX stream lead the RX stream by the processing
latency of the filter path. Each filter half gives one complex output per
pair. The regressor adds the two outputs, forms the squared magnitude and
decimates to one value per two pairs. The kernel turns each regressor value
into an estimate and queues it. When an RX sample leaves the RX FIFO it is
paired with the head of the queue, the estimate is subtracted, and the result
goes to the egress FIFO. The capture unit records aligned blocks for the
adaptation engine, which writes new taps and weights into the shadow sets.
Control commits them on the pair grid.

The two sample rates are nominally locked (one RX sample per two TX pairs)
with an unknown phase. Pairing starts from a common start event in
``clk_core``, so the residual offset is at most one RX sample, which lies
inside the 12-tap span that the LMS loop absorbs. An RX stream that starts
late or resumes after a gap is paired at most one estimate later than one
that runs from the start event, because the queue overruns and repeats the
start event once it holds a fourth estimate before m = 0. A drift of the
queue occupancy by more than one sample repeats the start event.

Number formats
--------------

All values are two's complement integers, and every shift right is
arithmetic (floor). ``sat_n`` clamps to the range of an n-bit signed value.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - value
     - width
     - format
   * - TX sample x, RX sample
     - 16 + 16
     - I and Q signed, full scale 32767
   * - tap h_t[k], t = 0, 1, k = 0 to 11
     - 16 + 16
     - Q1.15 (value / 2^15), I in [15:0] and Q in [31:16] of a tap word
   * - filter accumulator
     - 36 + 36
     - full precision sum of 12 complex products
   * - filter output y_t[j]
     - 18 + 18
     - sat18(acc >>> 15), in TX sample LSBs
   * - sum s[j]
     - 19 + 19
     - y_0[j] + y_1[j], never saturates
   * - power p[j]
     - 18, unsigned
     - (sI^2 + sQ^2) >> 20, at most 2^17
   * - half-band accumulator
     - 24
     - at most 34 x 2^17, never overflows
   * - regressor r[m]
     - 18
     - sat18(acc >>> 5), signed
   * - weight wI[k], wQ[k], k = 0 to 5
     - 18
     - value / 2^16, range -2 to just under 2
   * - kernel accumulator
     - 40
     - full precision sum of 6 products
   * - estimate e[m]
     - 16 + 16
     - sat16(acc >>> 16) for I and Q
   * - output
     - 16 + 16
     - sat16(rx - e) per component

The adaptation engine has its own internal formats (19-bit operands, 37-bit
gradient sums, the 36-bit terms of P in units of 2^-44). They are listed in
the section Adaptation engine below.

Streaming arithmetic
--------------------

Pair index j counts the pairs at the filter input since the last start event,
and RX index m counts the RX samples paired since then. Values of negative
index are zero.

- Delay line. Pair j is u[j] = tx[j - DELAY], where tx[i] is the i-th pair
  read from the TX FIFO after the start event. Pairs j < ``DELAY`` are zero.
  Pair j leaves the delay line in the slot in which tx[j] enters it.
- Filter half t. acc = sum over k of h_t[k] u_t[j - k] as a complex product,
  and y_t[j] = sat18(acc >>> 15) per component.
- A half whose transmitter is off gives y = 0. A half that is switched on
  while the kernel keeps streaming gives y = 0 until it has taken 12 fresh
  pairs, so pair n after the switch (n = 1 for the first) counts from n = 12.
  After a start event every half that is on counts from pair 0, because its
  cleared history equals the zero pairs before the event.
- Regressor. s[j] = y_0[j] + y_1[j], p[j] = (sI^2 + sQ^2) >> 20, and with
  c = (-1, 0, 9, 16, 9, 0, -1), r[m] = sat18((sum over i of c[i] p[2m + 1 - i])
  >>> 5). r[m] is formed when pair 2m + 1 arrives.
- Kernel. eI[m] = sat16((sum over k of wI[k] r[m - k]) >>> 16), and eQ[m]
  likewise with wQ.
- Cancel. out[m] = (sat16(rxI[m] - eI[m]), sat16(rxQ[m] - eQ[m])) when
  cancelling is on and pairing has begun. Otherwise out[m] = rx[m].

Every tap set and its weights carry one set tag. y[j] uses the taps live at
pair j, with all 12 taps of a half from one set. r[m] carries the tag of
y[2m + 1], and e[m] uses the weights of the set that r[m]'s tag names. A
commit at pair C thus changes the filters from pair C on and the kernel from
the first m with 2m + 1 >= C, and no estimate mixes two weight sets. Note that
r[m - 1] to r[m - 5] in the kernel history may still come from the old taps.
This is the intended behaviour, and the reference model does the same.

Start events, pairing and the estimate queue follow the rules of the
interface note (section Streaming, pairing and start events). The queue holds
8 estimates, and pairing begins with the first RX sample that finds at least 2
estimates queued. Before m = 0 it overruns at a fourth estimate.

Unit pipelines and cycle schedules
----------------------------------

Cycles below are ``clk_core`` cycles, and cycle 0 is the cycle in which a
strobe is high. Every multiplier of 16 x 16 or more is split over two stages,
a stage of partial products and a stage that adds them.

Ingress
~~~~~~~

The TX FIFO (``u_ingress/u_tx_fifo/u_ram``, 128 x 64) is written on
``clk_tx`` and read on ``clk_core``. A pop is allowed only when the pacing
counter has run down, so pops are at least 6 cycles apart. A popped word is
in the landing register three cycles later (read register, macro read,
landing) and enters the delay line, which writes it into
``u_ingress/u_delay/u_ram`` and reads the word written ``DELAY`` pairs
earlier. The delay line takes five stages (write registers, read registers,
macro read, landing, zero fill), and its output ``pair_data`` is registered.
For the first ``DELAY`` pairs after a start event the zero fill replaces the
read word by zero, so the macro needs no clearing.

The RX FIFO (``u_ingress/u_rx_fifo/u_ram``, 64 x 64) holds each RX sample in
[31:0] and its RX port index in [63:32]. It is read whenever it holds a word,
and ``rx_valid`` is one cycle per sample.

Both FIFOs use Gray pointers through two-flop synchronizers. The write pointer
that the far side sees moves on the edge at which the macro takes the word.
The flush handshake is described under Resets.

Filter half
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - step
   * - 0
     - ``pair_valid``: the pair enters the sample history, the phase
       sequencer starts
   * - 1 to 6
     - phases 0 to 5, two taps each (k = 2 x phase and 2 x phase + 1)
   * - 2 to 7
     - operand registers: two taps and two history samples
   * - 3 to 8
     - partial products, 24 per cycle (each tap part times three slices of
       the sample, bits 15:10, 9:5 and 4:0)
   * - 4 to 9
     - complex sums of the two taps of the phase
   * - 5 to 10
     - accumulation over the six phases
   * - 11
     - ``y_valid`` with y_I, y_Q after scale and saturation

The initiation interval is 6 cycles (two complex MACs per cycle for 12 taps)
and the latency 11 cycles. A commit copies the shadow taps into the live set
in one cycle, at a pair boundary chosen by control. ``busy`` is high while
any stage holds a pair, which gives ``FILTER_BUSY_CYCLES``.

Regressor
~~~~~~~~~

The regressor receives the pair strobe together with the flags of the two
halves and the set tag, and delays them by the 11 cycles of the filter so
that they meet the filter outputs. Cycle 11 adds the halves that are on and
fresh, cycle 12 forms the partial squares, cycle 13 the power p, cycle 14 the
half-band sum on an odd pair, and cycle 15 the saturated r[m] with its tag
and index m. The decimation phase restarts at every start event, so the pair
j = 0 is always even.

Kernel and cancel
~~~~~~~~~~~~~~~~~

The kernel takes r[m] in cycle 16 after the strobe of pair 2m + 1. When r[m]
carries a tag that differs from the kernel's live tag, the shadow weights
become live in that cycle. The six taps are worked in six phases, with two
18 x 18 products per cycle (wI and wQ against one regressor value), and the
estimate is pushed into the queue 9 cycles after the regressor value arrives,
25 cycles after the strobe of pair 2m + 1. The kernel thus needs 6 of the
14.65 cycles that one RX sample period holds.

An RX sample that leaves the RX FIFO in cycle t is paired with the head of the
queue in the same cycle. The subtraction takes two register stages, and
``cancel_data`` is valid in cycle t + 3, which egress matches with a 3-cycle
delay on its bypass path.

Egress
~~~~~~

Egress delays every raw RX sample by three cycles and writes the FIFO
(``u_egress/u_rx_fifo/u_ram``, 64 x 64) with ``cancel_data`` when
``use_cancel`` was high with the sample and ``cancel_valid`` arrives, else
with the delayed raw sample. The switch between bypass and cancel therefore
falls on a sample boundary with no gap or repeat. The ``clk_rx`` side reads
whenever the FIFO holds a word and drives ``rx_out_tdata`` from its landing
register.

Capture
~~~~~~~

Capture k starts with the strobe of pair kP, where P is ``CAPTURE_PERIOD``,
and writes half k mod 2 of each ping-pong pair. The TX buffer takes one
128-bit word per two pairs (even pair in [63:0]), and the RX and regressor
buffers take the values of m = kP/2 to kP/2 + 255 by their index m, so the
order in which RX samples and regressor values arrive does not matter. A
capture is complete when all three buffers hold 256 words. That is about
3,750 cycles after it starts (512 pairs of 7.32 cycles) plus the queue delay
of the last RX sample.

The macros' clock pins and their address, chip-enable and write-enable
registers run on ungated ``clk_core``, selected by the half that a capture
owns. A half is written while a capture owns it and is otherwise read by the
update. Write data registers are on ``gclk_capture``.

Adaptation
~~~~~~~~~~

Read requests of the adaptation engine reach the macros through the ungated
registers of capture. Data requested in cycle c is in the engine's landing
registers after the edge that ends cycle c + 2. The slot schedule of the
columns and the RLS sample schedule with its reciprocal are given cycle by
cycle in the section Adaptation engine below.

Control
~~~~~~~

Control decodes one request at a time and answers each with one response
packet. Register reads pass one register stage and a four-word output queue.
A write to a tap or weight of a unit whose gate is closed raises that unit's
enable and waits two cycles for the gate to open before it is written. The
update scheduler, the restart sequencer and the enable registers are
described below.

.. include:: adaptation.rst

Off transmitter in a block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture holds the pairs as they leave the delay line, so with one
transmitter off the block still holds that transmitter's port samples. The
update then includes them in its recomputed filter sum, although the live
regressor counts that half as zero. This adds noise to the gradient of the
half that is on and moves the taps of the half that is off. In the reference
model (TX1 off with its samples present, against the same scene with them
zero, ``STEP_SIZE`` = 0x0800) the cancellation after 12 updates differs by
less than 0.2 dB (21.6 against 21.7 dB), so we accept it.

Update scheduler
----------------

Control counts the pair grid from each start event. At a grid point (pair
j = kP) with ``CONTROL.adapt`` set and the kernel streaming, capture k starts
unless an update is busy or its commit is still pending, in which case the
grid point is skipped and counts in ``LATE_UPDATES``. The update starts when
the capture is complete, as soon as the adaptation gate is open. When it has
written its last result the commit is pending, and it takes place with the
strobe of the next grid point, where capture k + 1 starts with the new taps.

One grid period of 4096 pairs is 30,000 cycles. It holds the capture (about
3,800 cycles), the update (22,533 cycles at two columns, the longest) and the
commit, with about 3,600 cycles to spare, so at the reset period every update
commits on time for every ``COLUMNS`` from 2 to 6. An update of more than
about 26,100 cycles would skip the next capture and move its commit one
period later. The outcomes where requests meet (snapshot against commit,
host writes against commit, start event against a pending update) are those
of the interface note, section Where requests meet.

Clocking and regional gates
---------------------------

``clk_core`` enters at the middle of the north edge and runs as a planned
trunk on M6 and M7 (double width and spacing) through a root buffer and one
repeater level to the five regional gates. Each gate is placed at the
centroid of its region. Ingress, egress, control and the ten macros are fed
from trunk taps and buffered to the same leaf latency as the gated flops.
``clk_tx`` and ``clk_rx`` get ordinary trees from their west and east pins.
Clock buffers and gates are LVT.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - gate
     - clock and loads
     - open while
   * - ``u_cg_filter0``
     - ``gclk_filter0``, ``u_filter0``
     - ``tx0_on``, the half busy, a tap write or commit, an update running,
       a restart
   * - ``u_cg_filter1``
     - ``gclk_filter1``, ``u_filter1``
     - as filter 0 with ``tx1_on``
   * - ``u_cg_kernel``
     - ``gclk_kernel``, ``u_regressor`` and ``u_kernel``
     - the kernel streams ((``tx0_on`` or ``tx1_on``) and (``cancel`` or
       ``adapt``)), cancelling is used, a unit busy, a weight write, a
       commit or kernel swap, an update running, a restart
   * - ``u_cg_capture``
     - ``gclk_capture``, capture write side
     - a capture busy, and from one pair before each grid point while
       adaptation is on, a restart
   * - ``u_cg_adapt``
     - ``gclk_adapt``, ``u_adapt`` and its columns
     - an update requested, running or busy

The rules that every gate follows:

- The five enable registers (``en_filter0_q``, ``en_filter1_q``,
  ``en_kernel_q``, ``en_capture_q``, ``en_adapt_q``) sit in control and reset
  to 1, so every gated flop is clocked during reset.
- An enable reaches its gate in one cycle. A unit takes a strobe only two
  cycles after its enable rose (enable register, then the latch of the gate).
- A gate closes only between pairs or samples, because the units sample the
  flags of control with their strobes.
- ``scan_en`` drives the test enable of every gate, which holds them open in
  shift mode.

The gate targets are 180 ps from the ``clk_core`` port to every gate's clock
pin, 40 ps between the five, and positive enable slack at both corners. We
plan the gates at about 120 ps. Below a gate, the ICG and three buffer levels
take about 42 + 3 x 51 = 195 ps in RVT at SS, so the leaves land near 315 ps
against the 350 ps insertion limit. The adaptation region holds 8,231 flops
at two columns, and a fourth buffer level there would reach 366 ps in RVT,
so its tree must be built from LVT buffers or kept to three levels.

The enable path starts at an ungated leaf (about 330 ps) and ends at the
gate's latch, which is clocked at about 120 ps, so it loses that difference.
With the enable register placed beside its gate the setup slack at SS is

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - period plus gate clock arrival (1111 + 120, less 5% early derate)
     - 1225
   * - enable register clock arrival (330, plus 5% late derate)
     - -347
   * - clock-to-Q (RVT, derated)
     - -111
   * - wire and enable setup of the ICG
     - -90
   * - setup uncertainty
     - -33
   * - slack
     - about 640

Hold on the same path at the fast corner is positive by the full difference
of the two clock arrivals less the ICG hold time. ``scripts/clock_report``
measures the arrival, the spread and the enable slack of every gate on the
final layout at SS and FF. On the routed layout of run r04 (floorplan note,
section Clock trees) the gates were reached at 88.5 to 97.9 ps at SS, within
9.4 ps of each other, the ``clk_core`` insertion delay was 307.4 ps with
37.3 ps of skew, and the worst enable slack was 524.1 ps for setup and
153.9 ps for hold.

Resets
------

Each reset pin passes its own two-flop synchronizer (``u_rst_core_sync``,
``u_rst_tx_sync``, ``u_rst_rx_sync``), so a change of the pin reaches
``core_reset``, ``tx_reset`` or ``rx_reset`` on the second rising edge of its
clock. Assertion and release are both synchronous, so no path runs from an
asynchronous pin into live logic. The synchronized reset resets the logic of
its domain and gates its ports from the same edge: ``msg_in_tready`` and
``msg_out_tvalid`` low for the core, ``tx_tvalid`` ignored for TX,
``rx_in_tvalid`` ignored and ``rx_out_tvalid`` low for RX. A port beat taken
on the assertion edge is discarded. Every flop resets synchronously, and the
gated units see the core reset because the enables reset to 1.

A two-clock FIFO is flushed when either of its sides is reset. The side in
reset raises its flush flag and stops. The far side sees the flag through a
synchronizer, stops, drops its reads in flight, clears its pointers and
acknowledges, and the side in reset clears its own pointers when the
acknowledgment arrives. A side in reset answers no request, so transfers
resume once both sides are out of reset and the flags have dropped. No word
from before a flush is delivered after it, and a flush of the TX FIFO or of
either RX FIFO is a start event.

The minimum lengths count the cycles of the reset's own clock in which the
pin is low. They cover the synchronizer, the regional gates (core only) and
the flush handshake with the slowest far side, so that every FIFO can
transfer in the first cycle after the release edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - reset
     - needed
     - minimum
     - what sets it
   * - ``rst_core_n``
     - 49 ``clk_core`` cycles
     - 64 ``clk_core`` cycles (71.1 ns)
     - flag at edge 3, acknowledgment from ``clk_rx`` within three of its
       periods (44 core cycles), then 4 cycles to see it and clear
   * - ``rst_tx_n``
     - 4 ``clk_tx`` cycles
     - 8 ``clk_tx`` cycles (65.1 ns)
     - the core acknowledges within 4.4 ns, under one period, and the clear
       state follows at edge 6
   * - ``rst_rx_n``
     - 4 ``clk_rx`` cycles
     - 8 ``clk_rx`` cycles (130.2 ns)
     - as ``rst_tx_n``, for both RX FIFOs

The derivation cycle by cycle is in the clock-domain crossings note, section
Minimum reset lengths. A shorter reset still flushes every FIFO completely
and only delays the first transfer after the release.

- Core reset alone returns every core register, the live and shadow sets and
  P to their reset values and flushes all three FIFOs. TX and RX beats that
  arrive from the flush request until two or three cycles after the core
  release edge are lost. The message port takes the first word of a request
  at the second rising edge after the release edge.
- TX reset alone flushes the TX FIFO. Registers keep their values, and the RX
  output stays on bypass until the start event that the flush raises has
  paired again.
- RX reset alone flushes both RX FIFOs. Samples in flight are lost, the RX
  port index starts again from 0, and ``rx_out_tvalid`` is low during the
  reset.
- Resets together, in any order and overlap, behave as each alone. Every
  FIFO involved is flushed once, and the start events they raise merge into
  one restart. The flushes end after the last release edge, and TX and RX
  beats offered at the first four rising edges of their clock after it can
  be lost. A TX or RX reset that overlaps a core reset adds no start event
  (interface note, section Clocks and resets, Resets together, which gives
  the overlap in edges). At
  power-up all three resets must be asserted together, each for at least its
  minimum length.

Floorplan
---------

The outline is a rectangle of aspect ratio at most 1.3 at a starting
utilization of 56%, counting the cells, the growth of every flop to its scan
twin and the macros over the core area, so the core area is
(A_cells + A_scan + A_macros) / 0.56. The first synthesis at two columns
gives the figures below, which the floorplan note (section Outline) derives
from the netlist. The outline is fixed at RTL freeze (section RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard cells (92,201)
     - 13,395.6 um2
   * - scan growth (16,472 flops, 0.0729 um2 each)
     - 1,200.8 um2
   * - macros (ten)
     - 5,243.4 um2
   * - core at 56%
     - 35,432.2 um2
   * - core, width x height (aspect 1.268)
     - 212.004 x 167.130 um
   * - die, with 1.08 um margin
     - 214.164 x 169.290 um

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - 2,809.0
   * - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - 1,404.5
   * - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - 561.8
   * - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - 468.2
   * - total
     - 10
     -
     - 5,243.4

Pins follow the data flow:

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 14

   * - edge
     - pins
     - count
     - layer
   * - west
     - ``tx_tvalid``, ``tx_tdata[63:0]``, ``clk_tx``, ``rst_tx_n``
     - 67
     - M4
   * - east
     - ``rx_in_*``, ``rx_out_*``, ``clk_rx``, ``rst_rx_n``
     - 68
     - M4
   * - north
     - ``msg_in_*``, ``msg_out_*``, ``clk_core`` (middle), ``rst_core_n``
     - 72
     - M5
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - M5

Macros stay upright (R0 or MY) so that the M4 pin edge of each faces the
logic it talks to. The TX FIFO and the delay line stand flush with the west
edge with pins east, the two RX FIFOs flush with the east edge with pins
west. The two TX buffers stand on the south edge and face each other across
a 20 um capture channel, which holds the write register and the 128-bit read
select, so that one registered 128-bit bus leaves for the columns. The RX and
regressor buffers stand in two columns of two east of the second TX buffer,
pins east. A macro is flush with the core edge or leaves at least 14 um of
row beside it after its 2 um halo, because shorter rows get no tap.

The power grid has M1 and M2 rails, an M5 and M6 mesh, M7 straps feeding M6
from M8, and M8 and M9 top straps that are the block's supply pins. Extra M5
straps cross every macro's M4 supply pins. Signals route on M1 to M7. The
floorplan note gives the positions, pitches and widths.

Budgets
-------

Stage timing
~~~~~~~~~~~~

At SS (0.63 V, 100 C) with 5% OCV on data and clock paths, one clk_core stage
leaves about 790 ps of logic with RVT scan flops:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - term
     - RVT ps
     - LVT ps
   * - period
     - 1111
     - 1111
   * - setup uncertainty (3%)
     - -33
     - -33
   * - clock skew
     - -80
     - -80
   * - clock derate on the non-common branches (5% of 2 x 220 ps)
     - -22
     - -22
   * - setup of SDFHx1
     - -33
     - -25
   * - left for clock-to-Q and logic, divided by 1.05 for the data derate
     - 898
     - 906
   * - clock-to-Q of SDFHx1
     - -106
     - -78
   * - logic
     - 792
     - 828

A 16 x 16 or 19 x 19 multiplier with its final adder therefore takes two
stages, and a 48-bit add one. SLVT is used only on the worst paths, planned
under 20% of the cells against the limit of 32%.

Streaming
~~~~~~~~~

A TX pair arrives every 8138 / 1111 = 7.32 core cycles (8.14 at 1000 ps).
The filter halves take one pair every 6 cycles, and a pair stays 11 cycles
in a half, so at the rated ``clk_tx`` every cycle counts as busy and
``FILTER_BUSY_CYCLES`` / ``FILTER_PAIRS`` equals the arrival interval. The
limit of 7 cycles a pair is therefore measured in the testbench's burst run,
which drives ``clk_tx`` at 5.2 ns for 400 pairs, faster than the halves take
them, and prints the ratio over 300 of them as ``FIGURE
stream_cycles_per_pair``. An RX sample arrives every 14.65 cycles, of which
the regressor and the kernel use 6.

Update cycles
~~~~~~~~~~~~~

The RLS chain runs beside the columns, one sample per slot, so an update
takes N = 17 + 14 S + 251 L + 48 cycles, with S the slot length of the column
schedule and L the slot length with an RLS sample (adaptation engine note,
section Update cycles). The limit is 24,576 x 4 / ``COLUMNS`` cycles, and the
update must also fit the grid period behind its capture to commit on time.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - S
     - L
     - N
     - limit
     - N x ``COLUMNS`` (limit 98,304)
     - left in a 4096-pair period
   * - 2
     - 63
     - 86
     - 22,533
     - 49,152
     - 45,066
     - 3,660
   * - 3
     - 45
     - 73
     - 19,018
     - 32,768
     - 57,054
     - 7,175
   * - 4
     - 37
     - 65
     - 16,898
     - 24,576
     - 67,592
     - 9,295
   * - 6
     - 29
     - 60
     - 15,531
     - 16,384
     - 93,186
     - 10,662

The last column is 30,003 cycles less the capture (3,750 cycles and the queue
delay of its last RX sample, about 60) and N. Five columns have the schedule
of four. The bench prints ``FIGURE update_column_cycles`` as
``UPDATE_CYCLES`` x ``COLUMNS``, and ``UPDATE_CYCLES`` reads N.

RX latency
~~~~~~~~~~

Counted in ``clk_rx`` cycles (16.28 ns) from the edge that takes a beat at
``rx_in`` to the edge at which the receiver takes it from ``rx_out``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - clk_rx cycles
   * - write registers of the RX FIFO, then macro write and write pointer
     - 1
   * - crossing into the core, read and landing (6.7 ns at most), bypass
       delay or cancel, egress write and pointer (5.6 ns)
     - under 1
   * - egress pointer synchronizer
     - 2
   * - pop, macro read, landing and output register
     - 3
   * - receiver takes the beat
     - 1
   * - total
     - 7, limit 10

The core part takes at most 11 core cycles (12.2 ns), less than one RX
period less the setup time and the crossing bound, so the egress pointer is
always taken at the second RX edge after the beat and the latency is 7 at
every phase of the clocks. The cancel path is not deepened, because the
kernel runs ahead on the TX side and its estimate is queued before the RX
sample arrives. The bench measures the figure at the ports (``FIGURE
rx_latency_cycles``).

Cells and COLUMNS
~~~~~~~~~~~~~~~~~

``COLUMNS`` is set from the first synthesis: of the values 2 to 6 it is the
one whose cell count comes nearest 50,000. The first synthesis (before scan,
every register kept) counted:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 2 columns
     - flops
     - each further column
   * - adaptation
     - 54,279
     - 8,231
     - about 4,100 cells, 558 flops
   * - filter halves (two)
     - 19,543
     - 4,020
     -
   * - kernel and cancel
     - 5,350
     - 1,299
     -
   * - control
     - 5,184
     - 1,134
     -
   * - regressor
     - 2,704
     - 439
     -
   * - ingress
     - 2,357
     - 817
     -
   * - capture
     - 1,411
     - 379
     -
   * - egress
     - 715
     - 269
     -
   * - top (gates, reset synchronizers, ties)
     - 658
     - 6
     -
   * - total
     - 92,201
     - 16,594
     -

The counts run from 92,201 cells at two columns to 108,437 at six, so two
columns come nearest, and ``COLUMNS`` = 2. The count is 84% over the
50,000 of the requirements. Most of the excess is the adaptation engine
outside its columns (the RLS engine with six multipliers, the reciprocal
and the sequencing, about 46,000 cells against 8,000 planned), which does
not scale with ``COLUMNS``. Nothing was padded or cut to move the count. The
figure at RTL freeze is given in section RTL freeze.

Gated share
~~~~~~~~~~~

The share counts ``clk_core`` flops only. From the flop counts above, the
gated flops are those of the adaptation engine (8,231), the filter halves
(4,020), the kernel (1,299), the regressor (439) and the capture write side
(about 320 of 379), 14,309 in all. The ungated ``clk_core`` flops are those
of control (1,134), the core sides of ingress and egress (about 720 of
1,086), the capture macro address and enable registers (about 60) and the
core reset synchronizer (2), about 1,920. The share is about 88%, and at
least 86% if every ingress and egress flop is counted as ungated, against
the target of 70%. On the first routed layout ``scripts/clock_report``
counted 88.9% (15,464 of 17,400 flops).

IR drop
~~~~~~~

The limit is 2% of the SS supply, 0.02 x 0.63 V = 12.6 mV per rail, and the
block is flat, so the whole figure belongs to this level. The macros take
2 x 5 + 4 x 2.5 + 4 x 2 = 28 mW, 44.4 mA at 0.63 V. A vectorless estimate of
the placed design adds 17 mW of logic before the clock tree, so the grid is
planned for about 46 mW, 73 mA per rail. The largest local load is a 256x128
buffer at 7.9 mA, spread over the M5 straps that cross it. The floorplan
note (section Power grid) estimates the drop of each part of the grid, and
sign-off's ir check gives the measured figure on the routed design.

Reference model and vectors
---------------------------

The reference model (``model/im2c_model.py``) is integer-only and bit-exact
at sample level. It covers the delay line, both filter halves with the
on/off and fresh-pair rules, the regressor, the kernel with the tag rule,
cancel with saturation, pairing from a start event, the captures on the pair
grid and the commits, and it calls the adaptation model for every completed
capture. Its generator (``model/gen_cases.py``) writes the vectors of the
sustained workload into ``tests/cases``, whose README gives the formats. The
model starts from the reset values of every register.

The workload scene has two band-limited transmitters at -12 dBFS, a fixed
leakage filter per transmitter and a fixed kernel, and RX made of the IM2
term (about -57 dBFS), a wanted signal and noise (together -71 dBFS). We
measure the cancellation per capture period as the power of the IM2 term over
the power of the residual (output less wanted signal and noise).

.. list-table::
   :header-rows: 1

   * - period after start
     - cancellation, reset registers (dB)
     - cancellation, ``STEP_SIZE`` = 0x0800 (dB)
   * - 0 (before the first commit)
     - 0.0
     - 0.0
   * - 1
     - 2.9
     - 2.9
   * - 2
     - 3.4
     - 3.5
   * - 5
     - 3.7
     - 4.8
   * - 10
     - 3.0
     - 7.5
   * - 20
     - 3.8
     - 14.5
   * - 30
     - 4.8
     - 18.1
   * - 39
     - 5.5
     - 19.0

With the taps held at the true leakage filter, the RLS loop alone reaches 27
to 32 dB from the second update on, which is the limit that the fixed-point
path sets on this scene. The kernel loop thus works from the first update,
and the reset ``STEP_SIZE`` of 0x0100 moves the taps too slowly for this
scene to matter within 40 updates. The gradient grows with the fourth power
of the TX level, so ``STEP_SIZE`` must be set for the level in use. With 0x0800 the LMS loop gains about 16 dB
over 40 updates (1.3 ms). The model counted 8 and 3 reloads of P in the two
runs. The figures come from ``python3 model/gen_cases.py --blocks 40``, with
``--step-size 0x0800`` for the second column.

The workload run of the testbench checks the RTL against these vectors. It
passes in Verilator and in the simulator: all 7,930 RX out samples, the three
commit indices and the 36 live values after each commit agree bit for bit,
with no restart after the start event.

Testbench poll of the status words
----------------------------------

The testbench follows start events, commits and pairings through one poll,
which reads ``STATUS`` to ``PAIR_INDEX`` (19 words) in one READ every 400 ns,
or every 100 ns while it waits for a pairing. From ``RESTARTS`` it counts
start events, closing its open pairing record at one that it did not cause.
From ``COMMIT_COUNT`` and ``COMMIT_INDEX`` it records commits into the model
of the pairing whose grid they belong to. From ``STATUS.pairing``,
``START_PAIR`` and ``START_RX`` it opens the record of a new pairing, which
the scoreboard then checks sample by sample. The poll relies on the rows
"READ of status words across a start event" and "commit against a start
event" of the interface note (Where requests meet), and it keeps to two
rules:

- A pairing is taken from ``STATUS`` to ``START_RX`` only from a READ in
  which ``RESTARTS`` reads as in the previous poll. After a poll that counted
  a start event, ``STATUS`` to ``RESTARTS`` is read again, and the record is
  opened from that read if ``RESTARTS`` has not moved again, otherwise at a
  later poll.
- After a commit, ``COMMIT_INDEX`` to ``RESTARTS`` is read again. If
  ``RESTARTS`` has moved, the commit is left for the next poll. Otherwise
  ``PAIR_INDEX`` of the poll counts pairs in the grid of the last start event
  counted, and a ``COMMIT_INDEX`` above it places the commit in an earlier
  grid, the last one that a poll saw (a grid that reaches a grid point lives
  longer than any gap between polls). A commit is never placed in a grid
  after the one current when ``COMMIT_COUNT`` first showed it. It is added at
  ``COMMIT_INDEX`` to the record of its own grid, and from pair 0 to a record
  of a later grid. A commit seen before the first record of the current grid
  waits for that record, and a counted start event drops it, since the new
  grid then starts with the committed set.

Two checks come with the rules. In a poll whose words follow the last start
event, with a pairing open, ``START_PAIR`` and ``START_RX`` must equal the
record, and ``STATUS.pairing`` must not have fallen since such a poll while
``RESTARTS`` stays.

Release 1.2's poll took the pairing from any READ that showed
``STATUS.pairing``, and kept a commit seen without an open record for the
next record whatever came between. Runs at 1.000 ns showed both faults
(design review, row D17).

A start event at each point of the poll
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge R moves ``STATUS.pairing``, ``RESTARTS`` and ``PAIR_INDEX`` together.
The table gives what the poll reads when edge R falls before the beat of the
word named, and what it records.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - edge R falls
     - what the READ shows
     - what the testbench records
   * - before the ``STATUS`` beat
     - every word after the start event, ``RESTARTS`` counted,
       ``STATUS.pairing`` 0 (the new pairing needs two estimates first)
     - the start event. The record is closed if open. The read again of
       ``STATUS`` to ``RESTARTS`` shows no pairing yet, so nothing is opened
   * - between ``STATUS`` and ``START_PAIR``, ``START_PAIR`` and
       ``START_RX``, or ``START_RX`` and ``RESTARTS``
     - ``STATUS.pairing`` 1 and the start words of the pairing before,
       ``RESTARTS`` counted
     - the start event, as above. Release 1.2 opened a record from the
       stale words here. The read again shows the new state, so nothing is
       opened
   * - between ``RESTARTS`` and ``PAIR_INDEX``
     - the pairing before, ``RESTARTS`` not yet counted, ``PAIR_INDEX`` 0
       or small
     - nothing new. The next poll counts the start event. A commit seen in
       this poll is left for the next one, since the read again shows
       ``RESTARTS`` moved
   * - during the read again of ``COMMIT_INDEX`` to ``RESTARTS``
     - a ``RESTARTS`` that differs from the poll's
     - the commit is left for the next poll, which places it by its
       ``COMMIT_INDEX`` against the new ``PAIR_INDEX``
   * - after ``PAIR_INDEX``
     - the pairing before, complete
     - nothing new. The next poll reads it as the first row

The first pair of the new pairing moves ``START_PAIR`` only, at least one
edge after R and long before ``STATUS.pairing`` can rise. Wherever it falls,
a READ with ``STATUS.pairing`` 1 after the start event already shows the new
``START_PAIR``. The first RX sample raises ``STATUS.pairing`` at edge F and
writes ``START_RX`` at F + 1. If F falls before the ``STATUS`` beat, the
``START_RX`` beat comes four or more edges later and shows the new value, so
the record opens right. If F falls after the ``STATUS`` beat, the READ shows
no pairing and the next poll opens the record.

Commits and start events between two polls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Adaptation commit, then a start event (for example ``CONTROL`` turning
  cancelling on while ``adapt`` runs): ``COMMIT_INDEX`` is a grid point kP of
  the old grid, at least 4096, and ``PAIR_INDEX`` counts fewer pairs than a
  capture period since the start event. The commit goes to the old grid and
  the new record starts with the committed set, as the filters do.
- Start event, then the commit of an update that spans it: the commit takes
  place at j = 0 of the new grid, ``COMMIT_INDEX`` 0. It goes to the new
  record from pair 0, the same set in either order.
- Commit in one poll and the start event counted in the next, or the
  reverse: the windows of ``COMMIT_COUNT`` (beat 2) and ``RESTARTS`` (beat
  10) overlap by eight beats, so the order is again taken from
  ``COMMIT_INDEX`` against ``PAIR_INDEX``, and a commit found to lie before a
  record's start event is added to that record from pair 0.
- Host commits are recorded by the task that asks for them, from
  ``COMMIT_INDEX`` read after the WRITE's response. The runs make them only
  with ``adapt`` = 0 and with the kernel stopped or no start event possible,
  so no adaptation commit or start event comes between.

Other places where two words are taken as one state:

- ``reset_in_traffic`` compares ``UNDERRUNS``, ``OVERRUNS`` and ``RESTARTS``
  of one READ 1.5 us after the resets with those of a poll before them. The
  counters have settled by then, and a fault counted a beat or two before
  its restart only lowers the count against a lower bound of 1.
- The workload run checks ``START_PAIR``, ``START_RX`` and ``RESTARTS`` from
  one READ at its end, where exactly one start event has occurred.
- ``snapshot_commit`` and ``tx_switch`` take ``PAIR_INDEX`` and ``STATUS``
  from one poll in runs that allow no start event (any one is a miss).

Limits of the record. An adaptation commit delayed by a snapshot past pair 0
of a new grid has a small ``COMMIT_INDEX`` and would be taken as after a start
event that follows within the same poll. It does not occur in the runs. A
``RESTARTS`` counted up to ten edges late cannot be seen in one read, since
its beat follows ``STATUS`` by ten, so the runs pass that fault and only the
edge trace of the sweep catches it.

Stimulus corrections found at six seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-grades`` runs the twelve runs at seeds 1 to 6 at both periods.
Three more faults of the testbench showed there, none of them in the poll:

- The RX overflow of ``fifo_faults`` sent RX beats every 1.0 ns, which
  overfills the RX FIFO only while ``clk_core`` is slower. RX now runs a
  tenth of a period faster than ``clk_core`` (1.0 ns at 900 MHz, as before,
  and 0.9 ns at 1 GHz).
- After a core reset the testbench took outputs up to two ``clk_rx`` edges
  past the release as old samples. The egress FIFO's RX side sees the flush
  through its synchronizer, so old samples leave up to the fourth edge after
  the pin falls (interface note, Core reset), which lies past the release
  for the 16-cycle reset of ``reset_core`` at 1 GHz (seeds 3 to 5 with release 1.2's testbench, seed 1 once the poll had changed).
  The window now ends at the fourth edge after the fall for every reset.
- A transmitter change held both streams at one instant. The estimates in
  flight then filled the queue during the pause, and at some phases the
  first sample after it found two more than at m = 0, which is a start event
  by drift (``tx_switch`` at 1.111 ns, seed 6, and every seed once the first
  fix moved the timing). RX now pauses after the sample that precedes the
  last estimate of the held pairs, and for as long as TX, so the queue sees
  the same occupancy before and after the pause (2 at the samples of the
  traced run). ``DELAY`` does not count, since the delay line moves with the
  TX reads. This keeps the queue within one of its value at m = 0 for values
  of 1 to 3.

Area recovery for release 1.1
-----------------------------

Release 1.1 keeps the function and the arithmetic of 1.0 bit for bit and
aims at 82,000 synthesized cells at two columns (1.0: 96,678 by sign-off's
count). The plan changes only the adaptation engine: its columns keep their
gradients in a ring with one adder, and the RLS engine issues its products on
the column multipliers instead of six of its own. The plan, its cell counts
by part, the update cycles at every ``COLUMNS``, the timing of the operand
selection and the effects on the gated share, power, IR drop and outline are
in the Deggendorf-IM2C adaptation engine note, section Area recovery plan.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 cells
     - three attempts (trial t1)
     - fourth attempt (trial t7, the RTL)
   * - adaptation
     - 58,821
     - 46,871
     - 43,353
   * - other units
     - 37,867
     - 38,099
     - 37,745
   * - block
     - 96,688
     - 84,970
     - 81,098

The first three attempts (the gradient ring, the RLS products on the column
multipliers, the reciprocal judged on a column multiplier) ended 2,970 cells
over the goal. The fourth takes out selections and registers that the
function does not need: the column combine forms the conjugate product, so
no b operand is negated in front of the operand registers; the prefetch
registers take the buffer macros' read data directly; and registers that are
read only in the cycle after they are written load in every cycle. It ends
902 cells under the goal, with the schedule and the arithmetic unchanged
(adaptation engine note, section Fourth attempt). The update at two columns
grows from 16,760 to 22,533 cycles, inside the 23,000 that the locked
testbench leaves.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The last changes
before freeze came from the four-state reset run (the response queue's last
flags now reset, so ``msg_out_tlast`` is known after reset) and from the
``tx_switch`` bench run (``use_cancel`` rises only with the restart pulse, so
a sample in flight when cancelling is switched on leaves raw). Later RTL
changes need a reason from a report, a review finding or a failing test.

The outline was recomputed from the synthesis of the frozen RTL at two
columns (14,089.4 um2 of cells, 1,285.3 um2 of scan growth on 17,631 flops,
5,243.4 um2 of macros, 56% utilization, aspect 1.27) and is now fixed in the
flow settings (``FLOORPLAN_DIE_SIZE``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - die, width x height
     - 218.268 x 172.530 um
   * - die area
     - 37,657.8 um2
   * - core, width x height (1.08 um margin)
     - 216.108 x 170.370 um
   * - core area
     - 36,818.3 um2
   * - aspect ratio
     - 1.268
   * - ``COLUMNS``
     - 2


Release 1.1 freeze
~~~~~~~~~~~~~~~~~~

The outline of release 1.1 was derived from the synthesis of the RTL of the
first three area attempts (commit 91c5547) at two columns (12,403.1 um2 of
cells, 1,217.0 um2 of scan growth on 16,694 flops, 5,243.4 um2 of macros, 56%
utilization, aspect about 1.27). The outline stands in the flow settings and,
beside the locked goals, as goals of the project's sign-off configuration.
The RTL was frozen again after the fourth attempt (see Changes after freeze
below) with the outline kept: its cells take about 2.5% less area, so the
placed utilization at this outline is about 55%.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.0
   * - die, width x height
     - 208.764 x 165.240 um
     - 218.268 x 172.530 um
   * - die area
     - 34,496.2 um2
     - 37,657.8 um2
   * - core, width x height (1.08 um margin)
     - 206.604 x 163.080 um
     - 216.108 x 170.370 um
   * - core area
     - 33,693.0 um2
     - 36,818.3 um2
   * - die aspect ratio (width / height)
     - 1.2634
     - 1.2651
   * - synthesized cells (``COLUMNS`` = 2)
     - 81,098 (84,970 at the outline's derivation)
     - 96,688

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - change
     - reason
     - effect
   * - ``b_part`` in the filter halves and ``u_i``, ``u_q``, ``y_i`` and
       ``y_q`` in the adaptation engine are declared as packed vectors of
       signed words in place of two-level unpacked arrays
     - sign-off's ``rtl`` check could not pair 2032 of these registers by
       name, because synthesis named their bits by element and the RTL
       reader counted over each row
     - none on function (all bench runs match the model bit for bit),
       96,678 cells after synthesis against 96,687 (sign-off's count, run
       r10), every register named alike by both readers
   * - release 1.1, fourth area attempt: the conjugate product formed in the
       column combine, the buffer macros' read data taken directly into the
       prefetch registers, RLS, reciprocal and capture write-data registers
       that load in every cycle (the commit that adds this row)
     - the 82,000-cell goal of release 1.1 was missed by 2,970 cells after
       three attempts
     - 81,098 cells (was 84,970); update cycles at every ``COLUMNS`` and all
       results bit for bit as before (adaptation unit bench at ``COLUMNS`` =
       2 to 6, the locked testbench 12 of 12, ``UPDATE_COUNT`` 4 at the end
       of the workload); the outline is kept

Functional ECO for release 1.2
-------------------------------

Release 1.2 changes one behaviour of release 1.1 as a functional ECO on its
routed database. When the kernel stops streaming while a capture is in
progress, the capture is aborted once the values in flight have been
written, and the capture clock gate closes. In release 1.1 the capture
stalled with its gate open until the next start event. The behaviour at the
ports and registers is given in the interface note, section Capture abort
when the kernel stops. In release 1.2 the RTL of release 1.1 stayed in
``rtl/`` and the change was the patch ``eco/capture_abort.patch``; the make
targets named below are those of commit f2a93ee. Release 1.3 folds the patch
into ``rtl/`` (section Speed grade at 1 GHz for release 1.3).

Logic
~~~~~

The patch adds no register and removes none. Control forms two signals from
registers that exist already:

* ``capture_stop`` is high while the kernel is stopped and drained: the
  kernel condition of ``CONTROL`` is false, ``stream_q`` is low, and neither
  the regressor nor the kernel holds a value in its pipeline. ``stream_q``
  follows the kernel condition one edge later (it rises only once the
  kernel gate is ready), and the regressor takes a pair and the kernel pairs
  an RX sample only while it is high, so after the stop nothing enters
  either pipeline.
* ``capture_aborted`` is ``capture_active`` and not ``capture_busy``. It
  is high from the abort to the next restart.

``capture_active`` keeps its release 1.1 function and stays set until the
next restart, as for a stalled capture. Because of this, no capture can
start between the stop and the restart, and the grid point that follows the
restart finds the same state in both releases. The regressor's line of 11
stages and its five stages after it are the longest pipeline. A pair taken
in cycle 0 (the cycle after edge 0, the last in which ``stream_q`` is high)
gives ``r_valid`` in cycle 16, so ``capture_stop`` is high in cycle 17 at the
latest and the abort edge A is at most 18. The kernel drains earlier: it
takes no regressor value after cycle 0 and its estimate and cancel stages
are empty by cycle 10. The capture counts a write at the edge that ends the
write's own cycle, the same edge that loads the macro's enable and data
registers, and a cycle with a regressor value or a paired RX sample holds
``capture_stop`` low. When ``capture_stop`` first rises, the block counts are
therefore final, and a capture whose counts are all complete raises
``done`` at the next edge from the counts, not from ``active``. Such a
capture is not aborted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - change of its next state
   * - ``u_capture.active``
     - also clears when ``capture_stop`` is high and not all three blocks
       are complete
   * - ``u_control.enable_q[3]`` (capture gate enable)
     - the need term no longer reads ``capture_active``, only
       ``capture_busy`` and the grid term. While no capture is aborted the
       two are equal, since both are set at the same edge by the start and
       cleared at the same edge by ``done`` or the restart
   * - ``u_control.restart_pending``, ``u_control.restart_q``
     - the restart is issued with the capture gate closed when
       ``capture_aborted`` is high
   * - ``u_control.out_data[0..3][1]``
     - ``STATUS[1]`` reads ``capture_busy`` in place of ``capture_active``.
       The response stage holds the read address, and the data is selected
       on the way into the four-word output queue, whose bit 1 registers
       are these

Restart timing
~~~~~~~~~~~~~~

After an abort the capture unit already holds the state that a restart
gives it, so the restart need not wait for its gate. It is then issued in
the cycle in which release 1.1 issues it, because release 1.1 found the
capture gate ready throughout the stall. The first grid point still finds
the gate open:

.. list-table::
   :header-rows: 1

   * - cycle
     - restart
     - capture gate
   * - c
     - ``restart_pending`` set, restart issued at the earliest
     - hold term raises the enable's next state
   * - c + 1
     - ``restart_q`` high, no strobe
     - enable high; the hold term (``restart_pending`` or ``restart_q``)
       keeps its next state high. The gate passes the edge that ends this
       cycle, at which the capture unit also sees ``restart_q``
   * - c + 2
     - first possible strobe, grid point j = 0
     - enable and its delayed copy high, so ``ready`` is high and the
       capture can start. The grid term (``adapt``, ``stream_q`` and the
       grid at its point, which the restart has reset) keeps the enable up

Cells
~~~~~

Synthesis of the patched RTL gives 81,302 cells against 81,098 for release
1.1. The difference is spread over units that the patch does not touch (the
adaptation engine alone has 274 more), because synthesis maps the whole
block again. The ECO therefore carries only the cones of the changed
registers into the database.

The script ``flow/eco_cones.py`` finds them. It gives every net of both
netlists a structural key (the cell's function, its output pin and the keys
of its inputs, back to register outputs, ports and macro pins), in which
buffers and inverter pairs are transparent and inputs that a cell treats
alike are sorted. For each changed register it walks the cone of the new
netlist from the D pin and stops at every net whose key the database has
already; only the cells above such nets are new. The old cone's cells that
then drive nothing are removed. Against the netlist of the routed database
of release 1.1 it adds 155 cells and removes 43; the synthesized netlist of
1.1 gives 154 and 43. The repair after placement may buffer only the nets
that new cells drive, and found nothing to mend. A first trial let it buffer
start nets too: it put 23 buffers on nets of release 1.1 whose slew it
estimated near the limit, and one of them took the fast-corner hold of an
unchanged path (``u_ingress.u_delay.out_data[4]`` to
``u_filter0.history[0][4]``) from +34.9 to +4.5 ps. The ECO goals are
therefore at most 155 cells added, at most 43 removed and no start cell
moved.

The cones are checked in three ways. The register list of the patch,
``flow/eco_registers.txt``, follows from the assignments that the patch
changes and the registers whose next state reads them. Sign-off's ``equiv``
check compares every register of the final netlist with the synthesis of
the patched RTL, so a changed register missing from the list fails it, and
``rtl`` compares the final netlist with the patched RTL. The ``[frozen]``
table of the ECO's sign-off configuration keeps the ports, pins, pin order,
outline, clock tree and placement of release 1.1 and lists exactly the
removed cells as exceptions. The netlist is not kept, since the new cones
and buffers reconnect existing nets.

Timing
~~~~~~

Worst slack at 1111 ps into the changed registers and into the enable pin
of the capture gate, on the release 1.1 layout of run r15 (before) and on the
ECO layout built from it (after), with extracted parasitics (``make
eco-paths``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``u_capture.active``
     - +399.0 ps
     - +395.6 ps
     - +50.4 ps
     - +68.2 ps
   * - ``u_control.restart_pending``
     - +398.3 ps
     - +154.0 ps
     - +75.3 ps
     - +38.8 ps
   * - ``u_control.restart_q``
     - +582.2 ps
     - +608.7 ps
     - +59.7 ps
     - +52.8 ps
   * - ``u_control.enable_q[3]``
     - +597.6 ps
     - +552.4 ps
     - +95.6 ps
     - +107.6 ps
   * - ``u_control.out_data[*][1]``, worst
     - +81.7 ps
     - +86.3 ps
     - +33.4 ps
     - +39.0 ps
   * - capture gate enable (``u_cg_capture``)
     - +629.5 ps
     - +567.2 ps
     - +175.3 ps
     - +201.3 ps

The new path into the capture logic runs from the regressor's and the
kernel's pipeline flags through ``capture_stop`` to ``u_capture.active``,
and from there to the gate enable one cycle later. The enable register and
its wire to the gate are those of release 1.1, but the new restart cone reads
the register too (one more load on its output net), which takes 62.3 ps from
its setup slack at the gate. The 567.2 ps left at SS stay above the 511.5 ps
that the gate report of r15 gives as the least over the five gates. The
worst new path, into ``restart_pending`` from the decoder's address register,
keeps 154.0 ps.

Power
~~~~~

The workload streams throughout, so its power is that of release 1.1
(81.6 mW at SS, runs r17 and r18). The closed gate saves clock power only
while the kernel stays stopped. ``make eco-power`` measures it: the
capture-gate probe stops both transmitters in a capture on the final netlist
of each release, the block's activity is dumped over the 1,000 ``clk_core``
edges from edge 100 to edge 1,100 after the stop, and each layout is read at
SS with its extracted parasitics and that activity. On the layouts of the
release run r18, the capture gate's tree (the gate and 28 buffers) and its
319 flops draw 0.467 mW in 1.1, whose gate stays open, and 0.005 mW after the
ECO: about 0.46 mW saved, and 0.51 mW for the whole block (32.68 against
32.17 mW, an estimate, since 28.6 mW of it are the macros' and their models
are typical only). The run fails unless every pin takes its activity from
the dump and every driver with a load has parasitics; read under a scope that
the dump does not have, it fails (``make eco-power-selftest``).

Speed grade at 1 GHz for release 1.3
------------------------------------

Release 1.3 is release 1.2's function on one new layout that is signed off
at two speed grades: ``clk_core`` at 1 GHz (1.000 ns, 30 ps setup and 10 ps
hold uncertainty, macro powers scaled by 1000/900) and at 900 MHz as before.
``clk_tx``, ``clk_rx``, shift mode, the port budgets in ns and the goals are
the same at both grades. The flow closes at 1 GHz. The constraints hold the
grade as one variable, the ``clk_core`` period (``::core_period_ps``, 1000
by default), and the 900 MHz configuration reads
``constraints/grade_900mhz.sdc`` ahead of them. The 1 GHz grade's setup
uncertainty is 3% of the period, as at 900 MHz, and the bounds of the
crossings and the raw resets follow the period.

``rtl/`` holds release 1.2's function: the capture-abort patch is folded in,
and the result equals the copy that the ECO stage of 1.2 patched, file for
file. The ECO stage, its configuration and the checks that only served it
leave the build, and release 1.2 is rebuilt from its commit (``make
release-1.2``).

Release 1.2 at 1 GHz
~~~~~~~~~~~~~~~~~~~~

We timed the routed layout of release 1.2 (the r18 database) at 1.000 ns with
sign-off's own extraction, OCV and corners (``make plan-1g-timing``, which
runs sign-off's ``slack``, ``power`` and ``ir`` checks on it with the 1 GHz
limits and release 1.2's constraints at the new period). Setup at SS misses
by 59.7 ps at 481 of 33,387 endpoints, 8.33 ns in all. Hold at FF is
+15.9 ps, as at 900 MHz, since it does not depend on the period. Shift mode
and the ``clk_tx`` and ``clk_rx`` paths keep their slack.

``make plan-1g-paths`` takes the worst path of each failing ``clk_core``
endpoint from the same layout and parasitics and sorts it into one class, the
first that fits: port (starts or ends at a port), macro (starts, ends or
passes at an SRAM), gate (ends at a regional gate's enable), logic (12 or
more cells, or logic over 60% of the period), wire (wires carry 25% of the
path, or its ends lie 60 um apart) and flop (the rest, where clock-to-Q,
setup and skew take the cycle). It counts 485 endpoints, four more than
sign-off within a fraction of a ps. The order puts logic ahead of wire: 112
of the 372 logic paths also have their ends 60 um or more apart, while none
has a quarter of its delay in wires.

.. list-table::
   :header-rows: 1

   * - unit
     - logic
     - port
     - worst
   * - ``u_adapt``
     - 152
     - 0
     - -39.9 ps
   * - ``u_filter0``
     - 88
     - 0
     - -49.8 ps
   * - ``u_filter1``
     - 73
     - 0
     - -59.7 ps
   * - ``u_regressor``
     - 24
     - 0
     - -45.9 ps
   * - ``u_kernel``
     - 19
     - 0
     - -37.4 ps
   * - ``u_capture``
     - 15
     - 0
     - -41.1 ps
   * - ``u_control``
     - 1
     - 113
     - -59.4 ps
   * - block
     - 372
     - 113
     - -59.7 ps

No path misses in the flop, wire, macro or gate classes. The worst path of
each failing class, in ps at SS:

.. list-table::
   :header-rows: 1

   * - class
     - path
     - launch clock
     - capture clock
     - clock-to-Q or input
     - logic and wire
     - setup
     - slack
   * - logic
     - ``u_filter1.b_part[1][216]`` to ``c_imag[33]``, 19 cells, 24 um
     - 297.6
     - 254.1 (CRPR 34.0)
     - 118.3
     - 881.1
     - 20.8
     - -59.7
   * - logic (across the die)
     - ``u_regressor.r_index[0]`` to ``u_capture.reg_count[2]``, 24 cells, 71 um
     - 277.8
     - 233.8 (CRPR 13.0)
     - 98.9
     - 843.3
     - 37.9
     - -41.1
   * - port
     - ``msg_out_tready`` to ``u_control.out_data[2][7]``, 8 cells
     - 849.4 (550 after the mean arrival)
     - 239.2
     - input
     - 387.6
     - 31.3
     - -59.4 (the rounded terms add to -59.1)

The logic paths are the filter halves' partial products (``b_part``) and
sums (``c_real``, ``c_imag``), the adaptation columns' multipliers and the
RLS engine, about 20 cells each. On average they lose 43.7 ps to a capture
clock earlier than the launch clock, and 83.0 ps to clock-to-Q. The port
paths are the message output's ``tready`` into the enables of the response
registers (``out_data``), through an AND gate with 46 loads and an inverter
with 38. At 900 MHz they met because the period was 111 ps longer. The
message input paths were never reported apart at 900 MHz: at 1 GHz only one
of them (``msg_in_tvalid``) misses.

Gate enables keep about 400 ps at 1 GHz: the 1.2 gate report gives at least
+510.3 ps at 900 MHz, and the period takes 111 ps of it and the smaller
uncertainty gives 3.3 ps back. No enable misses.

Budget of a ``clk_core`` cycle at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the form of section Stage timing, at SS with 5% OCV, for the RVT scan
flops that the layout places. The clock derate is taken on branches of the
350 ps insertion target, where section Stage timing took 220 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - term
     - 1 GHz ps
     - 900 MHz ps
   * - period
     - 1000
     - 1111
   * - setup uncertainty (3%)
     - -30
     - -33
   * - clock skew
     - -80
     - -80
   * - clock derate on the non-common branches (5% of 2 x 350 ps)
     - -35
     - -35
   * - setup of SDFHx1
     - -33
     - -33
   * - left for clock-to-Q and logic, divided by 1.05 for the data derate
     - 783
     - 886
   * - clock-to-Q of SDFHx1 at a heavy load
     - -106
     - -106
   * - logic
     - 677
     - 780

The budget takes the targets. The 1.2 tree has 42.8 ps of skew at SS and
304 ps of insertion, which leaves the logic about 45 ps more, and the failing
paths of 1.2 show 83.0 ps of clock-to-Q on average (118.3 ps on the worst,
whose flop drives 26 loads).

The message port's delays count from the mean clock arrival of the
registers (the SDC's ``at_mean_arrival``). The registers behind the port in
``u_control`` are ungated and clocked about 60 ps before that mean at SS, so
an input has 1000 - 550 - 30 - 60 - 31 (setup) = 329 ps from the port to its
first register, against 437 ps at 900 MHz. An output has 1000 - 500 - 30 =
470 ps from the mean arrival, of which the early launch gives back the same
60 ps.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

The logic of the failing paths (846 ps on average) exceeds the budget as
release 1.2 mapped it for 1111 ps, but not as a mapping for 1000 ps gives
it. Synthesis at 1.000 ns restructures the adders and multipliers of the
filter halves and the adaptation columns: its estimate of the worst logic
path misses by 6.7 ps before placement, sizing and threshold swaps, against
about 60 ps on the routed 1.2 layout. So every class is fixed without an RTL
change:

- Logic depth: synthesis at 1.000 ns, then the flow's setup repair by sizing
  and threshold swaps in placement and after the clock tree. Flops stay RVT,
  since LVT flops (28 ps less clock-to-Q) would raise the leakage of all
  16,426 flops. Logic takes RVT and LVT from synthesis, and SLVT only by the
  repair's swaps on the worst paths.
- Port budget: the same repair buffers and sizes the ``msg_out_tready``
  fan-out. No port budget changes.
- Wire, macro and gate enable: nothing fails. The macros, the regional gates
  and the trunk stay where they are. The grid changes below M8 for the drop
  alone (section Power and IR drop).
- Useful skew: not used. The tree keeps its 1.2 construction, and the
  insertion and skew targets hold at both grades.
- RTL retiming or an added stage: none, so the kernel path, the RX latency
  and the streaming budget keep their 1.2 figures.

Synthesis at 1.000 ns gives 87,346 cells by sign-off's count against 81,292
at 1.111 ns, 6,054 more (7.4%), with 2.6% more area (17,556 against
17,106 um2). By unit and by type, from the synthesis report (which counts ten
cells more than sign-off in both):

.. list-table::
   :header-rows: 1

   * - cells
     - 1.111 ns
     - 1.000 ns
     - change
   * - ``u_adapt``
     - 43,627
     - 47,046
     - +3,419
   * - ``u_filter0`` and ``u_filter1``
     - 19,339
     - 20,905
     - +1,566
   * - ``u_control``
     - 5,180
     - 5,600
     - +420
   * - ``u_regressor``
     - 2,735
     - 3,123
     - +388
   * - other units and top
     - 10,421
     - 10,682
     - +261
   * - of all: buffers and inverters
     - 16,588
     - 18,999
     - +2,411
   * - of all: full and half adders
     - 8,414
     - 7,922
     - -492
   * - of all: other logic
     - 39,864
     - 43,999
     - +4,135
   * - of all: LVT
     - 8,982
     - 14,582
     - +5,600

The adders are split into faster gate trees and their wide nets buffered, so
the growth is in small cells. The goal counts sign-off's ``synth_cells``, the
synthesized netlist. The 82,000-cell goal of the common configuration cannot
stay: it was set by the area recovery of 1.1 at 900 MHz, and the constraints
that the flow closes at give one clock to every path. The new goal is 88,000
cells, the 1 GHz synthesis with 0.7% in hand.

The RTL stays as it is, so the capture-gate probe, the survivor proofs and the
comparison runs of release 1.2 stand, and no stage is added to the kernel
path.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.2's layout draws 88.9 mW at 1 GHz (81.6 mW at 900 MHz) on the
workload at SS, with the scaled macro powers. Its static drop at 1 GHz is
12.45 mV on VSS (1.98%, against 2%) and 9.10 mV on VDD. Both rails drop most
at the RX ingress buffer macro at the east edge, whose own current comes up
through the macro grid's M5 straps. The new layout adds the leakage of its
threshold swaps and of the cells that the 1 GHz synthesis adds. Its figures
come from sign-off's ``power`` and ``ir`` checks: first with 1.2's grid (run
r19), then with the grid change below (run r20).

.. list-table::
   :header-rows: 1

   * - at SS
     - 1.2 at 900 MHz (r18)
     - 1.2 at 1 GHz (plan run)
     - 1.3, 1.2's grid, 900 MHz / 1 GHz (r19)
     - 1.3, final grid, 900 MHz / 1 GHz (r20)
   * - workload power
     - 81.6 mW
     - 88.9 mW
     - 82.2 / 89.5 mW
     - 82.0 / 89.2 mW
   * - of it leakage
     - 1.75 mW
     - 1.76 mW
     - 2.04 / 2.05 mW
     - 1.90 mW
   * - static drop, VSS
     - 11.276 mV
     - 12.448 mV
     - 11.267 / 12.438 mV
     - 10.530 / 11.624 mV
   * - static drop, VDD
     - 8.241 mV
     - 9.098 mV
     - 8.243 / 9.100 mV
     - 7.443 / 8.217 mV

With 1.2's grid the 900 MHz VDD drop came out 0.002 mV over 1.2's, so the
grid needed more below M8. The macro grid's M5 straps now stand at 1.44 um
instead of 2.16 um over every macro (floorplan note, section Power grid), a
change made at the floorplan before placement. With it the 900 MHz drops
fall well under 1.2's, and the 1 GHz VSS drop is 11.62 mV, 1.85% of the SS
supply, which leaves the chip 0.98 mV of the block's 2%. The drops are
sign-off's shares of the 630 mV supply, to the mV's third decimal.

Sign-off's macro power is its own figure for the macros on the workload, with
their leakage (1.29 mW, which does not scale with the clock), so it is larger
than the 28 mW that the limits give for the IR analysis. We compare it like
for like across releases and grades.

The threshold swaps and the larger synthesis add 0.14 mW of leakage at SS on
the final layout. By threshold, at 1 GHz: SLVT 0.300 mW (1.2: 0.209), LVT
0.179 mW (0.125), RVT 0.128 mW (0.134), macros 1.289 mW. The layout holds
4,355 SLVT cells after the repairs of the tree and the timing ECO (4.2% of
103,625, against 3,590 in 1.2 and the limit of 32%). At 900 MHz the new
layout draws 0.4 mW more than 1.2, which is the cost of the grade.

Results on the 1.3 layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout at 1 GHz met setup but moved 103 signal pins and left scan
enable nets over the slew limit; run r19 gives its four trials, the last of
which passed sign-off at both grades with 1.2's grid. Run r20 is the layout
with the final grid. At 1 GHz its worst path is a logic path of 13 cells in
a filter half (+57.0 ps), the worst message input keeps +66.6 ps and the
worst message output +181.4 ps (``make layout-1g-paths``), and the worst
``u_kernel`` endpoint +65.2 ps.

The testbench keeps its figures at both periods (streaming 6.01 core cycles
a pair at 1.111 ns and 5.98 at 1.000 ns, update 45,066 column cycles, RX
latency 7 ``clk_rx`` cycles). Its run ``fifo_faults`` failed at 1.000 ns on
its own record of one start event (design review, row D17) until the poll was
corrected in run r21 (section Testbench poll of the status words).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.3 at 1 GHz (r20)
     - 1.3 at 900 MHz (r20)
     - 1.2 at 900 MHz (r18)
   * - setup WNS at SS, func
     - +57.0 ps
     - +164.7 ps
     - +48.0 ps
   * - hold WNS at FF
     - +17.4 ps
     - +17.4 ps
     - +15.9 ps
   * - SLVT share
     - 4.20%
     - 4.20%
     - 3.68%
   * - utilization after routing
     - 60.06%
     - 60.06%
     - 58.84%

The outline of 1.1 and 1.2 (208.764 x 165.240 um), every signal pin with its
position, layer and order, and the supply pins and straps on M8 and M9 stay
as in 1.2, so the chip's floorplan takes 1.3 in place of 1.2. The flow
places each pin at its 1.2 position from ``flow/floorplan_1_2.txt``, which is
extracted from 1.2's routed DEF, and ``make check-frozen`` compares the
outline, pins, pin order, supply pins, straps and their vias on M8 and M9
with it. The macros stay where they are.

Spare cells
-----------

Release 1.4 is release 1.3 with spare cells added to its routed database, so
that a fault found late can be fixed in metal only. The RTL, constraints and
layout scripts of 1.3 stay as they are, and make rebuilds the 1.3 database
first. The spare stage (``flow/spares.tcl``, ``make spares``) then runs on the
routed and repaired database before filler, in a flow variant of its own. It
adds 104 clusters of 20 cells and moves no cell of 1.3. The next change to the
block is expected to be a functional ECO in metal only on this database, so
we chose the set from the changes that such an ECO is likely to make. The
stage places as many clusters as the placement needs for the reach below:
104 on the layout of 1.4, and 99 (1,980 cells, 396 tie nets) on the present
layout, which carries the RTL repair of the pairing and reset rules (run
r25).

Changes the set serves
~~~~~~~~~~~~~~~~~~~~~~

We worked four kinds of change through the 1.3 netlist and the 1.4 layout.
Distances are Manhattan, between cell centres. Slacks are setup at SS and
1.000 ns on the 1.3 layout, timed by OpenSTA with the flow's extracted
parasitics and the functional constraints (worst endpoint +48.5 ps). The
slack after a change is our estimate from the Liberty tables and the wire RC.

.. list-table::
   :header-rows: 1
   :widths: 22 16 9 35 18

   * - change
     - spares taken
     - distance
     - rewiring
     - slack before, after
   * - ``STEP_SIZE`` resets to 0x0400, bit 10 from 0 to 1
     - OR2x2 of c5
     - 5.9 um
     - AO32 output and core reset into the OR2, the OR2 into D
     - 208.6, about 157 ps
   * - the same, bit 8 from 1 to 0
     - NOR2xp67 of c5
     - 7.5 um
     - AO32 output and core reset into the NOR2, which drives D in place of
       INVx1 ``u_control._09371_``
     - 176.7, about 146 ps
   * - a term added to the kernel gate's enable
     - NAND2xp67 of c4
     - 1.1 um
     - QN of ``enable_q[2]`` and QN of the term's register into the NAND2,
       which alone drives ENA of ``u_cg_kernel.u_icg``
     - 469.9, about 470 ps
   * - ``status_q[1]`` inverted in the response
     - none
     - 1.1 um
     - pin A3 of AO32 ``u_control._09008_`` moves from INVxp33
       ``u_control._06233_`` to the flop's QN net
     - 331.8 ps, more after
   * - a flop in ``clk_core`` registering the term above
     - SDFHx1 of c4
     - 2.1 um
     - D from the term, QN to the NAND2, CLK to
       ``clknet_leaf_22_clock_tap_centre_out``
     - new path, over 500 ps
   * - a flop in ``clk_tx``, a third stage after ``u_rst_tx_sync``
     - SDFHx1 and INVx1 of c7
     - 0.7 um
     - INVx1 from the QN of ``reset_out`` into D, QN to the three loads of
       that net, CLK to ``clknet_leaf_2_clk_tx``
     - 6681 ps, about the same
   * - a flop in ``clk_rx``, a third stage after ``u_rst_rx_sync``
     - SDFHx1 and INVx1 of c52
     - 6.0 um
     - as for ``clk_tx``, with eight loads and CLK to
       ``clknet_leaf_6_clk_rx``
     - 8913 ps, about the same

Synthesis builds each bit of ``u_control.step_q`` as an SDFHx1 whose
synchronous reset sits in an AO32x1 in front of D. One product holds the old
value while the core reset and the write select are low, and the other loads
the message word when the select is high and the reset low. A bit that resets
to 0 (bit 10) takes the AO32 output directly, so the reset forces D low. Bit 8
resets to 1 and is built inverted, with an inverter after the AO32. A 0
becomes a 1 through an OR with the core reset, and a 1 becomes a 0 through a
NOR of the AO32 output and the reset in place of the inverter. The core reset
(active high) is on ``net5473``, whose BUFx4 stands within 0.7 um of c5's
NOR2 cells and keeps 410.9 ps. A cluster also makes an OR from its AO21 (A1
and A2 joined), its OA21 (B moved to the TIEHI) and its AO22, so c5 alone can
raise four bits and lower two, and c6 and c101 lie within 15 um for more.

Each gate's ENA is driven through an inverter from the QN of its enable
register, which stands beside the gate. A NAND2 of that QN and the term's
QN gives the enable or the term, and a NOR2 of the two the enable and the
term. The
enables stay registered and reach their gates in one cycle, so the term must
be a ``clk_core`` register output (``u_control.snapshot_busy`` lies 13.9 um
from the kernel gate) or be registered beside the gate by a spare flop. Note
that the ENA net has a second load, the ready logic of control
(``u_control._06808_`` for the kernel), which keeps the old enable. A term
after which the unit must also take strobes therefore goes into the D of
``enable_q[2]`` through an OR2 (328.3 ps of slack) and needs no flop. Each of
the five gates has an OR2 and an AND2 of its anchor cluster within 3.8 um.

``status_q[1]`` reaches bit 17 of the response header through
``u_control._06233_`` and ``u_control._09008_``. The flop's QN net already
reaches that inverter, 1.1 um from the AO32, so the inverted bit costs one
wire. Where no complement exists, the INVx1 of c6 serves at 6.1 um. A
constant bit takes pin A3 to a spare's output rather than to a tie net. With
the inputs tied, the INVx1, NOR2 and AND2 outputs of a cluster are high and
the BUFx4, NAND2, OR2, XOR2, AO and OA outputs low, so c6 gives a 1 at 6.1 um
and a 0 at 6.5 um. The tie nets stay as they are, because each TIELO net
already holds ten spare loads and the spare check takes any other load on a
tie net as a fault.

SDFH has a QN output only, so a flop added in series needs an inverter to
keep its polarity. At a reset synchronizer the INVx1 takes the QN of
``reset_out``, the spare flop takes the inverter, and its QN drives the old
loads. The spare flop joins the leaf that clocks the synchronizer, so that
the hold check between the stages sees the skew of one leaf. The domain's
reset then reaches its logic on the third edge, which stays inside the
minimum lengths of section Resets (5 cycles needed, 8 required), but the
interface note's reset timing moves by one edge.

The distance column gives the spare's distance from the register that it
serves. The other leg counts too: for bit 8 the NOR2 lies 11.0 um from the
AO32 whose output it takes, so the path gains about 20 um of wire in place of
5.3 um, which the estimate above includes.

The third synchronizer stage also moves the testbench's fixed edges (the last
old sample at the fourth ``clk_rx`` edge after a core reset) and the
derivation of the crossing note, and the change patches them with the
interface note. A spare flop has no reset, so a used one that holds state
must be loaded from reset logic within the minimum reset length (section
Resets).

A change keeps the rules of section Functional ECO for release 1.2, with its
RTL patch in ``eco/`` and the equivalence proof against it, but it adds and
moves no cell (section Holding the spares).

Kinds and count
~~~~~~~~~~~~~~~

====================== ====== ========= ============================================
Cell (RVT)             Count  Inputs    Serves
====================== ====== ========= ============================================
INVx1                  3      low       the polarity behind a flop, an inverted bit,
                                        a constant 1
BUFx4                  1      low       a long leg or a heavy load, a constant 0
NAND2xp67              2      high      the OR of two QN nets
NOR2xp67               2      low       a reset value from 1 to 0, the AND of two
                                        QN nets
AND2x2, OR2x2          1 each high, low a term or a reset in true polarity
AO21x1, OA21x2, AO22x1 1 each low       select and hold logic, one more OR
XOR2x1                 1      low       a bit inverted under a condition
SDFHx1                 2      low       a registered term, a pipeline or
                                        synchronizer stage
TIEHIx1                1                the 6 NAND2 and AND2 inputs
TIELOx1                3                the other 30 inputs, 10 on each
====================== ====== ========= ============================================

A cluster holds 20 cells and 2.158 um2. Every kind is one that the 1.3
netlist already uses in RVT (from 273 AO22x1 to 14,051 SDFHx1), in a small
size, x1 or xp67, and x2 where the kit has no smaller AND2, OR2 or OA21.

We take SDFHx1 rather than DFFHQNx1, the plain flop of the synchronizers.
16,304 of the 16,426 registers are SDFH scan flops, so an added flop that
extends or replaces one of them has its clock-to-Q and setup. With SE low the
SDFHx1 is a plain D flop and also serves as a synchronizer stage, and its SE
and SI let a later change stitch it into a chain, which a DFFHQNx1 does not.
It costs 0.073 um2 and 0.56 nW of leakage more a flop.

The spares are RVT because a metal-only change keeps the base layers, so
their threshold cannot be swapped later, and because they sit idle on most
dies. A cluster leaks 28.8 nW at SS in RVT against 197 nW in LVT and
1,255 nW in SLVT. The reach below is derived for RVT delays.

Placement and reach
~~~~~~~~~~~~~~~~~~~

The clusters are spread over the standard-cell area of every unit and of both
small clock domains, denser where the likely changes lie, by the rule of the
floorplan note (section Spare cells). A spare at distance D from the register
whose path it joins adds about 2D of wire to that path. With the flow's
signal wire (0.0323 kohm and 0.173 fF a um), 44 um is 1.42 kohm and 7.6 fF.
From the Liberty tables at SS, with a 30 ps input slew:

=================== ========= ============== ===============
Driver (RVT)        Own delay Added by 44 um With 5% derate
=================== ========= ============== ===============
NAND2xp67           26.0 ps   80.2 ps        111.5 ps
AO22x1              43.8 ps   52.1 ps        100.7 ps
XOR2x1              40.5 ps   47.8 ps        92.7 ps
INVx1               16.7 ps   56.8 ps        77.2 ps
OR2x2               38.9 ps   29.6 ps        71.9 ps
BUFx4               44.2 ps   20.0 ps        67.4 ps
=================== ========= ============== ===============

At 1.000 ns 746 of the 17,528 data endpoints of 1.3 keep less than 110 ps and
148 less than 80 ps. We set the bound at 22 um, so that a change through any
kind costs at most about 110 ps, which more than 95% of the endpoints keep.
On a path in the tail, the cluster's BUFx4 drives the long leg. At 30 um the
NAND2 case would cost about 145 ps, and halving the bound would take about
four times the clusters. The tail stays open: of the 736 registers with less
than 110 ps at D, 43 have their nearest NAND2 or XOR2 beyond 15 um
(``u_filter0.c_real[27]`` keeps 69.0 ps with a NAND2 at 16.0 um), and a
change into such a register may not close in metal. It then needs a
base-layer ECO.

Every register lies within 22 um of a spare of each kind, and within 22 um of
a whole cluster, measured to its farthest spare, because a change of two or
three gates takes them from one cluster. On the 1.4 layout the largest
distance is 17.12 um for SDFHx1 and 20.22 um for XOR2x1, and 21.65 um to a
whole cluster (``u_filter0.running`` to c14, ``make spare-check``). In ``clk_tx`` and ``clk_rx`` each register lies
within 9.7 um of a spare flop and 11.3 um of a spare of each kind, figures
of the layout that the check does not hold. The stage
places every register within 18 um of a cluster centre and spreads a cluster
up to 8.53 um from it, which alone gives 26.5 um, so the bound rests on the
check of the final layout.

Connections
~~~~~~~~~~~

A cluster has 36 spare inputs, each tied through a tie cell of its cluster.
NAND2 and AND2 inputs go high and all others low, so each cluster offers both
constants. Outputs are left open. The flops' D, SI, SE and CLK are tied low,
so no spare switches and none is clocked.

Neither the Liberty (no capacitance limit or arc on the tie outputs) nor our
constraints limit a tie net, and the timer gives a constant net no slew, so
we set the limits at 10 loads and 15 um of wire. Ten pins and 15 um load a
tie cell with about 10.4 fF at most (the layout's longest tie net carries
9.9 fF), under half of the 23.04 fF that sign-off allows on an INVx1 output,
and keep the tie cells at four a cluster. The length
keeps a tie net inside its cluster, so that an ECO that moves a spare input
touches local wire only, and it bounds the coupling on a net that can become
a live input (an OA21 used as an OR2 keeps B on the TIEHI). The layout's 416
tie nets carry at most 10 loads and 12.25 um of wire.

An ECO that uses a spare flop joins its CLK to the nearest leaf net of its
domain (``clknet_leaf_*``, driven by a BUFx12f or BUFx16f ``clkbuf_leaf_*``,
and by BUFx4 in the kernel and capture trees). A gated register takes a leaf
below its gate, and an ungated one a leaf of a trunk tap. The CLK pin
(0.45 fF) and a few um of wire (0.145 fF a um) add about 1 fF to a leaf. A
BUFx12f or BUFx16f leaf drives 20 to 35 fF and slows by 0.3 to 0.4 ps a fF.
The BUFx4 leaves of the kernel and capture trees drive 7.6 to 9.5 fF and slow
by 1.5 ps a fF, so a join at the full 22 um (3.6 fF) costs their sinks about
5 ps. The skew of 1.3 (54.3 ps in ``clk_core``, 7.8 in ``clk_tx`` and 7.3 in
``clk_rx`` at SS, against 80 ps) changes by no more than that.

Spare flops join no scan chain. An added flop left so is neither set nor read
by scan. In shift mode it loads D, the pattern generator takes it as an
unknown, faults in its input cone go unobserved, and its output masks part of
the cone after it. Stitching it in (SE on ``scan_en``, SI from a neighbour)
lengthens that chain by one flop and inverts the chain's parity, because SDFH
shifts through QN, so the chain table, the scan shift check and the tester's
patterns change with it. An ECO marks each spare that it uses in the stage's
list, as ``used``, or as ``used_unscanned`` for a flop that it leaves off the
chains. The spare check then takes the cell off its tie rule and its reach,
and the scan shift check requires a used flop on a chain and names each
unscanned one.

Holding the spares
~~~~~~~~~~~~~~~~~~

The stage takes the filler out, creates the clusters and legalizes them with
every start cell locked, so the spares go into free sites only. It then sets
each spare LOCKED and dont-touch in the database, so that no later repair
resizes, moves or removes one, routes the tie nets incrementally and puts the
filler back. It stops if a start cell has changed master or location. The
sign-off configurations of 1.4 freeze the placement, logic and clock tree of
1.3 with the ``spare_*`` cells excepted, and require the stage's count of
cells added (1,980 on the present layout) and none moved or removed. The router that routes the tie nets also moves the
wires of some start nets nearby, clock leaves among them: 251 nets in r23,
and on the first spare layout each by 0.9 um at most. No frozen kind holds
wires below M8, so a goal bounds their count at that of the stage's route
(``nets_rerouted`` at most 600 on the present layout, tie nets included; 667
in r23).

The dont-touch mark makes the database refuse to disconnect a spare's pin,
so an ECO clears it first on the spares and tie nets that it uses. A
metal-only ECO on the 1.4 database then keeps the base layers. Its sign-off
configuration starts its frozen table from the 1.4 layout
(``build/spares/final.def``), keeps ``base_layers`` with the kinds of 1.4,
excepts the used spares and the rewired start cells by name, and sets goals
of 0 cells added, removed and moved. It must not take the filler out and
place it again, as the spare stage does.

Area and power
~~~~~~~~~~~~~~

The set adds 2,080 cells (1,664 gates and flops, 416 tie cells) and
224.4 um2, 1.51% of the 14,858 um2 of logic of 1.3 (taps excluded). Its
leakage at SS is 28.8 nW a cluster from the RVT Liberty, 3.0 uW in all,
0.16% of the block's 1.896 mW.

No spare switches and none is clocked, so workload power rises by the leakage
alone. The 3.0 uW spread over 104 clusters is 0.003% of the 89.2 mW workload,
so we expect either rail's static drop to move by well under 0.001 mV, the
last digit that sign-off reports. The headroom is 0.98 mV on VSS at 1 GHz
(11.62 mV against the 2% limit), and 0.75 mV on VSS and 0.80 mV on VDD at
900 MHz against the goal of no more drop than release 1.2. The last column
takes the sign-off figures of run r23.

=================================== ============= ============= =============
At SS                               1.3 (r22)     1.4 expected  1.4 (r23)
=================================== ============= ============= =============
Cell area                           14,858 um2    15,083 um2    15,083 um2
Leakage, 1 GHz                      1.896 mW      1.899 mW      1.899 mW
Workload power, 1 GHz               89.23 mW      89.23 mW      89.23 mW
Workload power, 900 MHz             81.97 mW      81.97 mW      81.98 mW
Static drop VSS, 1 GHz              11.624 mV     11.624 mV     10.543 mV
Static drop VDD, 1 GHz              8.217 mV      8.217 mV      7.283 mV
Static drop VSS, 900 MHz            10.530 mV     10.530 mV     9.552 mV
Static drop VDD, 900 MHz            7.443 mV      7.443 mV      6.598 mV
=================================== ============= ============= =============

The spares themselves moved power and drop as expected, by the leakage
alone. The drop fell by about 1 mV on each rail because the same stage
closed the grid's gaps at the stacked macros (floorplan note, section Grid
at the east RX macros), which the expected column leaves out. At 1 GHz the
VSS drop now leaves 2.06 mV of the 2%, and at 900 MHz the drop stays under
release 1.2's by 1.72 mV on VSS and 1.64 mV on VDD.

The set cannot serve a change to a whole bus. ``clk_tx`` holds 8 spare flops
in 4 clusters and ``clk_rx`` 10 in 5, so a stage on the 64-bit TX word or the
33-bit RX output is out of reach, as is a change that needs more than the
four OR and two NOR cells of one cluster in one place.
