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
inside the 12-tap span that the LMS loop absorbs. A drift of the queue
occupancy by more than one sample repeats the start event.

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

The adaptation engine has its own internal formats (19-bit operands, 45-bit
gradient accumulators, the 36-bit terms of P in units of 2^-44). They are
listed under Adaptation below.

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
estimates queued.

Unit pipelines and cycle schedules
----------------------------------

Cycles below are ``clk_core`` cycles, and cycle 0 is the cycle in which a
strobe is high. Every multiplier of 16 x 16 or more is split over two stages,
each product into two partial products that the next stage adds.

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
     - partial products, 16 per cycle (tap x upper and lower byte of the
       sample)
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
registers after the edge that ends cycle c + 2. The LMS and RLS arithmetic,
and the cycle schedule of the columns and of the serial RLS chain with its
reciprocal, are given in the Deggendorf-IM2C adaptation note. The cycle
detail of the RLS sample schedule is filled in at integration from that note.

Control
~~~~~~~

Control decodes one request at a time and answers each with one response
packet. Register reads pass one register stage and a four-word output queue.
A write to a tap or weight of a unit whose gate is closed raises that unit's
enable and waits two cycles for the gate to open before it is written. The
update scheduler, the restart sequencer and the enable registers are
described below.

Adaptation
----------

An update reads one captured block and the live taps and weights, and writes
24 taps and 12 weights into the shadow sets. Its arithmetic is fixed by the
bit-exact adaptation model, which the reference model calls for every
completed capture. In outline:

- LMS. The errors of samples 5 to 255 are formed with the live weights. They
  are propagated back through the kernel and the transposed half-band filter,
  multiplied by the filter outputs recomputed for pairs 11 to 511, and
  correlated with the conjugate samples into 24 complex gradient sums. One
  step h += ``STEP_SIZE`` x g follows, with g each sum scaled to 19 bits and
  the tap saturated to 16 bits.
- RLS. For samples 5 to 255, pi = P x (19 bits), alpha = ``FORGET`` + x^T pi,
  a reciprocal of alpha by a 32-entry table and two Newton steps, the gain
  k = pi / alpha (19 bits), the weights w += k e for I and Q, and
  P = (P - k pi^T) / ``FORGET``. P is the 6 x 6 symmetric matrix shared by the
  I and Q weights, held as 21 terms of 36 bits in units of 2^-44.
- Overflow. A value of pi or k outside 19 bits, a negative x^T pi, or a term
  of P outside 36 bits reloads P with ``INIT_DIAG`` x I (``INIT_DIAG`` in
  units of 2^-36) and counts in ``RLS_RESETS``. An overflow of pi or the gain
  skips the weight step of that sample, and one in the P update keeps it.

The shifts and word widths of every step are those of the adaptation note.
Each column is one complex MAC per cycle on 19 x 19 signed multipliers. The
update must finish within 24,576 x 4 / ``COLUMNS`` cycles, measured in
``UPDATE_CYCLES`` from its start to its last result written.

Update scheduler
----------------

Control counts the pair grid from each start event. At a grid point (pair
j = kP) with ``CONTROL.adapt`` set and the kernel streaming, capture k starts
unless an update is busy or its commit is still pending, in which case the
grid point is skipped and counts in ``LATE_UPDATES``. The update starts when
the capture is complete, as soon as the adaptation gate is open. When it has
written its last result the commit is pending, and it takes place with the
strobe of the next grid point, where capture k + 1 starts with the new taps.

On time, one grid period of 4096 pairs (30,000 cycles) holds the capture
(about 3,800 cycles), the update and the commit. An update of more than about
26,000 cycles therefore skips the next capture and moves its commit one
period later. The outcomes where
requests meet (snapshot against commit, host writes against commit, start
event against a pending update) are those of the interface note, section
Where requests meet.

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

Gate timing targets are: every gate's clock pin within 180 ps of the
``clk_core`` port, all five within 40 ps of each other, and positive enable
slack at both corners. We plan the gates at about 120 ps, because the largest
region (adaptation) needs the gate and three buffer levels below it, about
42 + 3 x 51 = 195 ps in RVT at SS, so the leaves land near 315 ps against the
350 ps insertion limit.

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
final layout at SS and FF.

Resets
------

Each reset pin passes its own two-flop synchronizer (``u_rst_core_sync``,
``u_rst_tx_sync``, ``u_rst_rx_sync``), so a change of the pin reaches
``core_reset``, ``tx_reset`` or ``rx_reset`` on the second rising edge of its
clock. Assertion and release are both synchronous, so no path runs from an
asynchronous pin into live logic. The synchronized reset resets the logic of
its domain and gates its ports from the same edge: ``msg_in_tready`` and
``msg_out_tvalid`` low for the core, ``tx_tvalid`` ignored for TX,
``rx_in_tvalid`` ignored and ``rx_out_tvalid`` low for RX. Every flop resets
synchronously. The gated units see the core reset because the enables reset
to 1, two cycles after the reset is asserted.

A two-clock FIFO is flushed when either of its sides is reset. The side in
reset raises its flush flag. The far side sees it through a synchronizer,
stops reading or writing, clears its own pointers and acknowledges, and the
side in reset clears its pointers when the acknowledgment arrives. A side in
reset answers no request, so transfers resume once both sides are out of
reset and the flags have dropped. Reads in flight at a flush are dropped,
so no word from before a flush is delivered after it. A flush of the TX FIFO
or of either RX FIFO is a start event.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - what it covers
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - synchronizer (2 cycles), the gates opening so that gated flops see the
       reset (2), and the core side of the three FIFO flushes
   * - ``rst_tx_n``
     - 8 ``clk_tx`` cycles
     - synchronizer (2) and the TX side of the TX FIFO flush
   * - ``rst_rx_n``
     - 8 ``clk_rx`` cycles
     - synchronizer (2) and the RX side of both RX FIFO flushes

The lengths are those of the interface note. The derivation of the flush
handshake cycle by cycle is given in the Deggendorf-IM2C clock crossing note
and is filled in at integration.

- Core reset alone returns every core register, the live and shadow sets and
  P to their reset values and flushes all three FIFOs. The message port takes
  requests again one cycle after the release edge.
- TX reset alone flushes the TX FIFO. Registers keep their values, and the RX
  output stays on bypass until the start event that the flush raises has
  paired again.
- RX reset alone flushes both RX FIFOs. Samples in flight are lost, and the RX
  port index starts again from 0.
- Resets together, in any order and overlap, behave as each alone, and the
  start events that the flushes raise merge into one restart once the core is
  out of reset.

Floorplan
---------

The outline is a rectangle of aspect ratio at most 1.3 at a starting
utilization of 56%, counting the cells and the macros over the core area.
With A_cells the synthesized cell area including scan flops and A_macros =
5,243 um2 for the ten macros, the core area is (A_cells + A_macros) / 0.56.
At the plan's estimate of about 7,700 um2 of cells the core is about
23,100 um2, for example 172 x 135 um (aspect 1.27). The flow fixes the final
outline from the first synthesis at RTL freeze.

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
   :widths: 14 66 20

   * - edge
     - pins
     - count
   * - west
     - ``tx_tvalid``, ``tx_tdata[63:0]``, ``clk_tx``, ``rst_tx_n``
     - 67
   * - east
     - ``rx_in_*``, ``rx_out_*``, ``clk_rx``, ``rst_rx_n``
     - 68
   * - north
     - ``msg_in_*``, ``msg_out_*``, ``clk_core`` (middle), ``rst_core_n``
     - 72
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17

Macros stay upright (R0 or MY) so that the M4 pin edge of each faces the
logic it talks to. The TX FIFO and the delay line sit on the west edge with
pins east, the two RX FIFOs on the east edge with pins west. The two TX
buffers face each other across the capture channel, which holds the write
register and the 128-bit read select, so that one registered 128-bit bus
leaves for the columns. The RX and regressor buffers stand in two columns of
two east of the second TX buffer. Macros sit flush with the core edge or at
least 14 um from it, with halos that keep the rows tappable.

The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 top
straps that are the block's supply pins. Every macro's M4 supply pins are
crossed by M5 straps. Signals route on M1 to M7. The flow's floorplan scripts
give the final figures.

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

A TX pair arrives every 8138 / 1111 = 7.32 core cycles. The filter halves
take one pair every 6 cycles, so a burst faster than the port rate is taken
at 6 cycles a pair against the limit of 7. The bench measures it as
``FILTER_BUSY_CYCLES`` / ``FILTER_PAIRS`` (``FIGURE
stream_cycles_per_pair``). An RX sample arrives every 14.65 cycles, of which
the regressor and the kernel use 6.

Update cycles
~~~~~~~~~~~~~

The parallel phases (filter outputs recomputed, back-propagation and the LMS
gradient, 512 pairs x 24 complex taps twice plus about 2,500) take about
27,100 column-cycles. The RLS chain is serial, about 57 cycles a sample
(P x, gain, reciprocal by table and two Newton steps, weights, update of 21
terms), about 14,600 cycles a block. With cycles = 27,100 / ``COLUMNS`` +
14,600:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - cycles (estimate)
     - limit 98,304 / ``COLUMNS``
     - cycles x ``COLUMNS``
     - on time at P = 4096
   * - 2
     - 28,150
     - 49,152
     - 56,300
     - no, every commit one period late
   * - 3
     - 23,630
     - 32,768
     - 70,900
     - yes
   * - 4
     - 21,380
     - 24,576
     - 85,500
     - yes
   * - 5
     - 20,020
     - 19,661
     - 100,100
     - over the limit unless the RLS chain is shortened
   * - 6
     - 19,120
     - 16,384
     - 114,700
     - over the limit unless the RLS chain is shortened

The bench prints ``FIGURE update_column_cycles`` as ``UPDATE_CYCLES`` x
``COLUMNS``, held to 98,304. The adaptation note gives the measured schedule,
which replaces these estimates at integration.

RX latency
~~~~~~~~~~

Counted in ``clk_rx`` cycles (16.28 ns) from the edge that takes a beat at
``rx_in`` to the edge that puts it on ``rx_out``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - clk_rx cycles
   * - write registers of the RX FIFO, then macro write and write pointer
     - 1
   * - crossing into the core, read, pairing, cancel, egress write and
       pointer (about 11 core cycles, 12.2 ns)
     - under 1
   * - egress pointer synchronizer
     - 2
   * - read register, macro read and landing register that drives
       ``rx_out``
     - 3
   * - total
     - 6, limit 10

The core part ends about 4 ns before the next ``clk_rx`` edge, so it adds no
cycle unless the core path grows by more than three core cycles. The cancel
path is not deepened, because the kernel runs ahead on the TX
side and its estimate is queued before the RX sample arrives. The bench
measures the figure at the ports (``FIGURE rx_latency_cycles``).

Cells and COLUMNS
~~~~~~~~~~~~~~~~~

Estimated cell counts before scan:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ingress
     - 2,500
   * - filter halves (two)
     - 18,000
   * - regressor
     - 3,000
   * - kernel and cancel
     - 4,000
   * - capture
     - 2,000
   * - adaptation, without columns
     - 8,000
   * - adaptation column
     - 4,500 each
   * - control
     - 3,000
   * - egress
     - 1,000
   * - total with four columns
     - 59,500

``COLUMNS`` is set from the first synthesis: with N_4 the cell count at four
columns and N_c the count of one column, the count at C columns is
N_4 + (C - 4) N_c, and ``COLUMNS`` is the C in 2 to 6 that comes nearest
50,000 cells. On the estimates that is C = 2 (50,500 cells). Note that at two
columns every update of a 4096-pair period is late (see Update cycles), which
the requirements allow but which halves the commit rate. The final count and
the chosen value are recorded from the first synthesis.

Gated share
~~~~~~~~~~~

The share counts ``clk_core`` flops only.

.. list-table::
   :header-rows: 1

   * - group
     - clk_core flops (estimate)
     - gated
   * - filter halves (taps live and shadow, history, pipeline)
     - 3,700
     - yes
   * - regressor
     - 450
     - yes
   * - kernel (weights, history, queue, cancel)
     - 1,300
     - yes
   * - capture write side
     - 330
     - yes
   * - adaptation
     - 4,600
     - yes
   * - control (registers, counters, scheduler, enables)
     - 900
     - no
   * - ingress and egress core sides
     - 450
     - no
   * - capture macro address and enable registers
     - 60
     - no

That gives about 10,400 gated of 11,800 flops, 88% against the target of at
least 70%. ``scripts/clock_report`` counts the share on the final layout.

IR drop
~~~~~~~

The limit is 2% of the SS supply, 0.02 x 0.63 V = 12.6 mV per rail, and the
block is flat, so the whole figure is this level's. The macros take
2 x 5 + 4 x 2.5 + 4 x 2 = 28 mW, 44.4 mA at 0.63 V, and the logic adds an
estimated 10 mW (clock tree and about 12,000 flops at 900 MHz with the gates
mostly open, and 15% data activity), so about 60 mA per rail in all. The
largest local load is a 256x128 macro at 7.9 mA, which is why every macro's
supply pins are crossed by M5 straps. The drop is analysed at SS with these
macro powers, and sign-off's power checks give the measured figure.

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
scene to matter within 40 updates. With 0x0800 the LMS loop gains about 16 dB
over 40 updates (1.3 ms). The model counted 8 and 3 reloads of P in the two
runs. The figures come from ``python3 model/gen_cases.py --blocks 40``, with
``--step-size 0x0800`` for the second column.
