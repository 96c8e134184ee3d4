Clock-domain crossings
======================

The block has three asynchronous clocks: ``clk_core`` (1111 ps), ``clk_tx``
(8138 ps) and ``clk_rx`` (16276 ps). Data crosses between them only through
three two-clock FIFOs, each built on a two-clock register-file macro. Every
other signal that crosses is a bit of a Gray-coded pointer, a flush flag, a
flush acknowledgment or a drop toggle, and each passes a two-flop
synchronizer (``im2c_sync``). The raw reset pins pass ``im2c_reset_sync``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - ``rst_core_n``, ``rst_tx_n``, ``rst_rx_n``
     - pin
     - own clock
     - two-flop reset synchronizer, assertion and release both synchronous
   * - TX FIFO write pointer (8 bits)
     - ``clk_tx``
     - ``clk_core``
     - Gray code, two-flop synchronizer
   * - TX FIFO read pointer (8 bits)
     - ``clk_core``
     - ``clk_tx``
     - Gray code, two-flop synchronizer
   * - RX FIFO write pointer (7 bits)
     - ``clk_rx``
     - ``clk_core``
     - Gray code, two-flop synchronizer
   * - RX FIFO read pointer (7 bits)
     - ``clk_core``
     - ``clk_rx``
     - Gray code, two-flop synchronizer
   * - egress FIFO write pointer (7 bits)
     - ``clk_core``
     - ``clk_rx``
     - Gray code, two-flop synchronizer
   * - egress FIFO read pointer (7 bits)
     - ``clk_rx``
     - ``clk_core``
     - Gray code, two-flop synchronizer
   * - flush flag and acknowledgment, each side of each FIFO
     - either
     - the other
     - level, two-flop synchronizer, four-phase handshake
   * - TX and RX FIFO drop toggles
     - ``clk_tx``, ``clk_rx``
     - ``clk_core``
     - toggle, two-flop synchronizer, edge detected in ``clk_core``
   * - FIFO words
     - write clock
     - read clock
     - held in the macro, read only after the write pointer that covers
       them has been synchronized

The delay line (``u_ingress/u_delay/u_ram``) uses a two-clock macro with both
ports on ``clk_core`` and is not a crossing.

In shift mode no functional data crosses. Each of the eight scan chains
stays on one clock (six on ``clk_core``, one on ``clk_tx``, one on
``clk_rx``), and sign-off's crossing check searches only the functional mode.
The synchronizer and reset entries of the sign-off configuration therefore
cover every crossing, and no entry names shift mode alone.

Every synchronizer output is a flop, and no synchronizer has a reset in the
FIFOs (they are built with ``RESETTABLE`` = 0). The first stage of each feeds only
the second. The sources of the crossing bits are registers:

.. list-table::
   :header-rows: 1

   * - source register (in each FIFO)
     - synchronizer
   * - ``u_write.write_gray``
     - ``u_read.u_sync_write`` (with the drop toggle)
   * - ``u_write.drop_toggle``
     - ``u_read.u_sync_write``
   * - ``u_read.read_gray``
     - ``u_write.u_sync_read_gray``
   * - ``u_write.u_flush.flag``, ``u_write.u_flush.ack``
     - ``u_read.u_flush.u_sync``
   * - ``u_read.u_flush.flag``, ``u_read.u_flush.ack``
     - ``u_write.u_flush.u_sync``

The FIFOs are ``u_ingress.u_tx_fifo``, ``u_ingress.u_rx_fifo`` and
``u_egress.u_rx_fifo``. The drop toggle of the egress FIFO has no reader and
is removed by synthesis.

Each crossing path must be bounded by ``set_max_delay -ignore_clock_latency``
of one ``clk_core`` period (1111 ps), with its hold check cut. The bound keeps
the skew between the bits of a Gray pointer within one ``clk_core`` period,
and it keeps a pointer that was cleared one source cycle before its flag
changed from arriving more than one receiving edge after the flag. The flush
argument below leaves one more receiving edge of margin for that case.

Two-clock FIFOs
---------------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - write clock
     - read clock
     - word
   * - ``u_ingress/u_tx_fifo``
     - fakeregfile_128x64
     - ``clk_tx``
     - ``clk_core``
     - TX pair
   * - ``u_ingress/u_rx_fifo``
     - fakeregfile_64x64
     - ``clk_rx``
     - ``clk_core``
     - RX sample [31:0], RX port index [63:32]
   * - ``u_egress/u_rx_fifo``
     - fakeregfile_64x64
     - ``clk_core``
     - ``clk_rx``
     - RX out sample [31:0], upper half written 0

A FIFO (``im2c_dual_clock_fifo_128x64`` or ``_64x64``) holds a write side
(``u_write``), a read side (``u_read``) and the RAM wrapper (``u_ram``). Each
side has its own flush controller (``u_flush``). The pointers have one bit
more than the address, so a FIFO holds exactly its depth.

Write side. A push that is accepted goes straight into the macro's write
registers (``wen``, ``waddr``, ``wdata``). These are the input registers of
the TX and RX ports. The macro writes on the next edge, and on that same edge
the Gray write pointer that the read side sees (``write_gray``) moves on. A
lead pointer that counts the word still in the write registers gives the
full flag against the synchronized read pointer. A push that finds the FIFO
full is dropped and counted (``drop`` pulse on the write side, and a toggle
that the read side turns back into a pulse).

Read side. The read side pops when its user allows it and the lead read
pointer differs from the synchronized write pointer. The pop sets the macro's
read registers (``ren``, ``raddr``), the macro reads on the next edge, and the
word lands in a register one edge later (``read_valid``, ``read_data``). The
Gray read pointer that frees the word for the write side moves on the edge at
which the macro reads it. Pops can follow each other in every cycle.

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - push to macro write registers
     - 1 (write clock)
   * - macro write and ``write_gray``
     - 1 (write clock)
   * - pointer synchronizer
     - 2, plus up to 1 for the phase (read clock)
   * - pop to macro read registers
     - 1 (read clock)
   * - macro read
     - 1 (read clock)
   * - landing register
     - 1 (read clock)

Flush protocol
--------------

A reset of either clock flushes the FIFO. Both sides run the same
controller, which owns a flag (our request) and an acknowledgment (our answer
to the far request). The steps for a reset of one side are:

1. The side in reset raises its flag on the first edge at which it sees its
   synchronized reset. It starts no transfer from then on, and it keeps its
   own pointers as they are, because the far side may still be using them.
2. The far side sees the flag through its synchronizer. From that cycle it
   starts no transfer and drops the reads it has in flight. On the next edge
   it clears its pointers and raises its acknowledgment.
3. The side in reset sees the acknowledgment through its synchronizer and
   clears its own pointers. It holds them at 0 while its reset lasts.
4. When its reset has been released, it drops its flag. Transfers may start
   on this side in the first cycle after the release edge, because its
   pointers are already 0.
5. The far side sees the flag drop, drops its acknowledgment one edge later
   and starts transferring again. The first side raises no new flag before
   it has seen that acknowledgment low.

The requesting side clears its pointers at least one cycle before its flag
drops, and the far side looks at them again only after the drop has passed
its synchronizer. The far side clears its pointers on the edge that raises
its acknowledgment, and the requesting side looks at them one edge after the
acknowledgment has passed its synchronizer. Neither side therefore reads a
pointer in the middle of its jump to 0, and no stale entry can be replayed. A side in reset answers no request, and each
side returns to a legal state from any power-up value once its reset has been
asserted with the far acknowledgment low.

Words that were read before the flag reached the read side leave normally.
Words taken on the write side from the assertion edge on are never published,
and words still in the FIFO or in the read pipeline are lost. Pushes that
arrive while a side is stopped for a flush are lost without a drop count.
When a side can transfer again after a flush, its controller gives one
``flush_event`` pulse in its own clock. The ingress passes the core-side pulses of
its FIFOs out as ``tx_flush_event`` and ``rx_flush_event``, and the egress
passes the core-side (write) pulse out as ``egress_flush_event``.

Resets
------

The synchronized resets are ``core_reset``, ``tx_reset`` and ``rx_reset``. A
change of a raw pin reaches its synchronized reset on the second rising edge
at which the pin is seen at its new level (the assertion or release edge).
The same signal gates the ports and resets the logic. A port input beat taken
on the assertion edge is discarded, and from the next edge on no beat is
taken. ``rx_out_tvalid`` is gated by ``rx_reset`` and is low from the
assertion edge on.

Core reset alone
  The ingress and egress outputs are idle. The core sides of the TX, RX and
  egress FIFOs request a flush. The TX and RX sides stop when they see it,
  so TX and RX beats that arrive from then on are lost, and so are those
  taken in the first four cycles of their clock after the core release edge
  (the unit bench measured 3 TX and 4 RX beats at the full rates).
  ``rx_out`` stops after the words already read have left.

TX reset alone
  The TX FIFO is flushed. The core side drops the pairs in flight and gives
  ``tx_flush_event`` when the TX side drops its flag after the release.

RX reset alone
  The RX and egress FIFOs are flushed, the RX port index restarts from 0
  and ``rx_out_tvalid`` is low. The core gives ``rx_flush_event`` and
  ``egress_flush_event`` when the RX side drops its flags after the release.

Resets together
  Every FIFO involved is flushed once. Because a side in reset does not
  acknowledge, the flushes finish only after the last of the overlapping
  resets has been released, and TX and RX beats offered at the first four
  rising edges of their clock after that release edge can be lost. A TX or
  RX side whose reset finds the core's flush request makes no request of its
  own and answers the core's after its release, so the core side sees one
  flush and a TX or RX reset that overlaps a core reset raises no start
  event. At power-up all three resets must be
  asserted together, each for at least its minimum length.

Minimum reset lengths
---------------------

We count the cycles of the reset's own clock in which the raw pin is low.
The length must cover the synchronizer, the regional gates (core only) and
the flush handshake with the slowest far side, so that the FIFOs transfer in
the first cycle after the release edge. Let the pin be low at edges 1 to N.
The assertion edge is edge 2, and the release edge is edge N + 2.

Core. The flush controllers raise their flags at edge 3. The slowest far
side is ``clk_rx``. It acknowledges at most three of its periods later (two
synchronizer stages and the acknowledgment register, with the first stage
possibly missing the flag by one edge): 3 x 16.276 = 48.8 ns, which is 44
core cycles. The core then needs up to three cycles to see the
acknowledgment through its synchronizer and one more to enter the clear
state: 3 + 44 + 4 = 51. The clear state must be reached by the release edge,
so N + 2 >= 51 and N >= 49. The enable registers of the five gates reset to
1 at edge 3, the gates pass the clock from edge 4, and the gated registers
are reset there, which needs N >= 2. We set 64 cycles (71.1 ns), which
leaves 15 cycles of margin.

TX and RX. The far side is ``clk_core``, which acknowledges within four core
cycles (4.4 ns), less than one TX or RX period. The controller raises its
flag at edge 3, the acknowledgment is taken by the first synchronizer stage
at edge 4 and by the second at edge 5, and the clear state is entered at
edge 6. So N + 2 >= 6 and N >= 4. We set 8 cycles, which also leaves room for
one edge lost to metastability at the raw pin.

.. list-table::
   :header-rows: 1

   * - reset
     - needed
     - minimum
   * - ``rst_core_n``
     - 49 ``clk_core`` cycles
     - 64 ``clk_core`` cycles (71.1 ns)
   * - ``rst_tx_n``
     - 4 ``clk_tx`` cycles
     - 8 ``clk_tx`` cycles (65.1 ns)
   * - ``rst_rx_n``
     - 4 ``clk_rx`` cycles
     - 8 ``clk_rx`` cycles (130.2 ns)

A shorter reset still flushes every FIFO completely, because each step waits
for the one before it. It only delays the first transfer after the release.

RX latency
----------

The latency is counted in ``clk_rx`` cycles from the edge that takes a beat
at ``rx_in`` to the edge at which the receiver takes it from ``rx_out``.

.. list-table::
   :header-rows: 1

   * - ``clk_rx`` edge
     - what happens
   * - 0
     - the beat is taken into the write registers of the RX FIFO
   * - 1
     - macro write and ``write_gray`` of the RX FIFO
   * - between 1 and 2
     - in ``clk_core``: synchronizer, pop, macro read and landing (5 or 6
       cycles), bypass delay or kernel (3), select into the egress write
       registers (1), macro write and ``write_gray`` (1)
   * - 2 and 3
     - egress pointer synchronizer
   * - 4
     - pop into the macro read registers
   * - 5
     - macro read
   * - 6
     - landing register, ``rx_out_tvalid`` rises
   * - 7
     - the receiver takes the beat

The core part takes at most 11 core cycles (12.2 ns), which is less than one
RX period minus the setup time and the crossing delay bound. The egress
pointer is therefore always taken at edge 2, and the latency is 7 cycles at
every phase of the three clocks, against the limit of 10.

Verification
------------

The unit benches are ``tb/unit/fifo_unit_tb.sv`` (with
``tb/unit/fifo_unit_lane.sv``) and ``tb/unit/ingress_egress_unit_tb.sv``.
``tb/unit/fifo_ingress_egress_unit.py`` builds them in Verilator under
``build/cdc/unit`` and runs them. Every run ends with ``UNIT PASS`` or
``UNIT FAIL``.

The FIFO bench holds three FIFOs at the clock ratios of the design. The TX
case is written on ``clk_tx`` and read on ``clk_core`` with the pacing of the
ingress, the RX case is written on ``clk_rx`` and the egress case on
``clk_core``. Every word carries a serial number, and the lanes check that
words arrive uncorrupted, in order and without repeats, that no word arrives
that was reported dropped or that was taken while the write side was in
reset, that no word is delivered while the read side is in reset, and that
no word from before a flush arrives after the read side has reported its
end. Without resets every accepted word must arrive.

The ingress and egress bench joins both units as the top does, with a
stand-in kernel that answers some RX samples three cycles later. It checks
every pair against u[j] = tx[j - delay] and the read count against the pair
index, the zero pairs after each restart, the RX port indices, the select
rule of the egress for every sample, the spacing of the pairs, the drops, the
outputs during each reset, and the RX latency at the ports.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``traffic``
     - 200 us at the full TX and RX rates, egress at 6% of the core cycles
   * - ``overflow``
     - each FIFO filled with reads held, then drained and refilled
   * - ``reset_core``, ``reset_tx``, ``reset_rx``
     - the reset alone at its minimum length, 40 to 60 times in traffic, with
       a word in the first write cycle after the release edge
   * - ``sweep_core``, ``sweep_tx``, ``sweep_rx``
     - the reset asserted at every 250 ps from 3 cycles before to 3 periods
       after the push of a lone word, on each FIFO that the reset touches
   * - ``together``
     - the three resets with random lengths, order and overlap, 40 times
   * - ``power_up``
     - traffic after the first reset, from random and all-ones flops
   * - ``stream``
     - delays 0, 127, 1, 64, 127 and 0, cancel switched at random
   * - ``tx_overflow``
     - ``clk_tx`` at 5 ns, faster than the pacing, so the TX FIFO drops
   * - ``reset_core``, ``reset_tx``, ``reset_rx`` (ingress and egress)
     - 30 resets at the minimum length in traffic, restarts with random delays
   * - ``together`` (ingress and egress)
     - 20 rounds of the three resets, overlapping, each at its minimum length
       or up to twice it

Each run has a second build in which the synchronizer is replaced by
``tb/unit/fifo_unit_sync_model.sv``. There, a bit that changed less than 300 ps
before an edge is taken one edge late at random, bit by bit, as a metastable
first stage may resolve. The benches also pass in the four-state simulator,
where they check that no control output is unknown after reset.

Results (28 runs, all passed):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - RX latency, every sample of every run
     - 7 ``clk_rx`` cycles (limit 10)
   * - closest pairs at the filter input, TX at 5 ns
     - 6 ``clk_core`` cycles
   * - FIFO depth seen by the overflow run
     - 128, 64 and 64 words
   * - reset positions swept
     - 875 (core), 231 (TX) and 1092 (RX) for one seed

``fifo_ingress_egress_unit.py --faults`` plants 37 faults, each in a copy of
the RTL, and every one is caught by the check that it was aimed at. Examples
are a pointer published before the macro write, a read side that keeps its
pointer at a flush, a side that never acknowledges, drop toggles that stick,
a write side that ignores its reset, reads swapped in order, a delay line off
by one pair, a missing zero fill, a select that ignores the kernel, a bypass
one cycle short and synchronizers four stages longer (latency 11). One more
fault was run by hand in the four-state simulator: an acknowledgment register
that is never reset, which the checks for unknown control outputs catch.

Two faults that change only the order of events on one edge (pointers
cleared on the same edge that raises the flag, and the word of the assertion
edge published) were not caught, even with the synchronizer model. The read
side drops its reads in flight when it sees a flag, so a pointer seen one
edge early does no harm, and the benches cannot tell these designs from the
correct one.

Not covered here: the top-level interaction with the control unit's restarts,
which the top-level bench checks, and timing of the crossing paths, which
needs the constraints above and the layout.

