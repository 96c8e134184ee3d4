Deggendorf-IM2C interface
=========================

The block takes the samples of two transmitters on ``clk_tx`` and the samples
of one receive path on ``clk_rx``, and returns the receive path with the
estimated IM2 term subtracted, also on ``clk_rx``. It is configured and read
through a message port on ``clk_core``. This note gives what is seen at the
ports and in the registers. The arithmetic of the streaming path and of the
adaptation is given in the specification.

Ports
-----

All three sample streams are valid-only: a beat is taken on every rising edge
of its clock at which ``tvalid`` is high, and there is no ``tready``. The
message port is a valid/ready stream in both directions. All samples are
signed two's complement integers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk_core``
     - in
     -
     - core clock, 1111 ps (900 MHz grade) or 1000 ps (1 GHz grade, from release 1.3)
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_tx``
     - in
     -
     - TX stream clock, 8138 ps
   * - ``rst_tx_n``
     - in
     - async
     - TX domain reset, active low
   * - ``clk_rx``
     - in
     -
     - RX stream clock, 16276 ps
   * - ``rst_rx_n``
     - in
     - async
     - RX domain reset, active low
   * - ``tx_tvalid``
     - in
     - ``clk_tx``
     - one TX sample pair per beat
   * - ``tx_tdata[63:0]``
     - in
     - ``clk_tx``
     - TX0 I [15:0], TX0 Q [31:16], TX1 I [47:32], TX1 Q [63:48]
   * - ``rx_in_tvalid``
     - in
     - ``clk_rx``
     - one RX sample per beat
   * - ``rx_in_tdata[31:0]``
     - in
     - ``clk_rx``
     - I [15:0], Q [31:16]
   * - ``rx_out_tvalid``
     - out
     - ``clk_rx``
     - one output sample per beat, driven from a register
   * - ``rx_out_tdata[31:0]``
     - out
     - ``clk_rx``
     - I [15:0], Q [31:16], cancelled or bypassed
   * - ``msg_in_tvalid``
     - in
     - ``clk_core``
     - request word valid
   * - ``msg_in_tready``
     - out
     - ``clk_core``
     - request word accepted when high with ``msg_in_tvalid``
   * - ``msg_in_tdata[31:0]``
     - in
     - ``clk_core``
     - request word
   * - ``msg_in_tlast``
     - in
     - ``clk_core``
     - last word of a request packet
   * - ``msg_out_tvalid``
     - out
     - ``clk_core``
     - response word valid
   * - ``msg_out_tready``
     - in
     - ``clk_core``
     - response word taken when high with ``msg_out_tvalid``
   * - ``msg_out_tdata[31:0]``
     - out
     - ``clk_core``
     - response word
   * - ``msg_out_tlast``
     - out
     - ``clk_core``
     - last word of a response packet
   * - ``scan_en``
     - in
     -
     - scan shift enable, holds the five clock gates open; 0 in function
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs, unused in the RTL
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs, 0 in the RTL

A TX beat is one pair (TX0 and TX1 at the same instant). The receive path
runs at half the TX rate, so one RX sample belongs to two TX pairs. The two
indices that ``START_PAIR`` and ``START_RX`` report are counted as follows:

- A TX pair is counted when it is read from the TX FIFO, from 0 after every
  flush of that FIFO. A beat dropped by a full FIFO never enters it and is not
  counted (``TX_FIFO_DROPS`` counts it).
- An RX sample is counted when it is taken at ``rx_in``, from 0 after every RX
  reset. A flush of the RX FIFO by a core reset does not restart the count,
  and dropped samples are counted.

Every RX beat taken at ``rx_in`` leaves at ``rx_out`` exactly once, in order,
unless a FIFO overflows or a reset flushes it. Whether a sample leaves
cancelled or unchanged (bypass) is decided per sample, and both paths have the
same latency, so the output stream has no gaps or repeats at a switch. The
latency from ``rx_in`` to ``rx_out`` is at most 10 ``clk_rx`` cycles.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each reset pin belongs to
its own clock. A pin is passed through a two-flop synchronizer in its domain,
so both its assertion and its release take effect on the second rising edge
of that clock at which the pin is seen at its new level. We call that edge
the assertion edge (or release edge) below. The synchronized reset stops the
ports and resets the logic of its domain from the same edge.

Minimum lengths, in cycles of the reset's own clock:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - synchronizer (2), opening every regional gate so that gated registers
       see the reset (2), and the core side of the three FIFO flushes, whose
       slowest far side (``clk_rx``) acknowledges within 44 core cycles
   * - ``rst_tx_n``
     - 8 ``clk_tx`` cycles
     - synchronizer (2) and the TX side of the TX FIFO flush
   * - ``rst_rx_n``
     - 8 ``clk_rx`` cycles
     - synchronizer (2) and the RX side of both RX FIFO flushes

At these lengths a reset alone lets its FIFOs transfer from the first cycle
after its release edge (see Resets together for overlapping resets). A shorter reset still flushes every FIFO completely and resets
every register, but it delays the first transfer after the release. Beats
offered during that delay are lost and are not counted in ``TX_FIFO_DROPS``
(after a TX reset of n cycles with n below 4, up to 4 - n TX beats). At
power-up all three resets must be asserted together, each for at least its
minimum length.

Core reset (``rst_core_n``)
  From the assertion edge on, ``msg_in_tready`` and ``msg_out_tvalid`` are
  low, so no message word is taken or sent at any later edge. A word taken at
  the assertion edge itself is discarded. Every register of the core, the
  enables of the gates included, returns to its reset value, and the gated
  units are reset once their gates have opened (two cycles later). The TX
  FIFO, the RX ingress FIFO and the RX egress FIFO are flushed. TX beats and
  RX beats taken while the flush is in progress are lost, and ``rx_out`` sends
  nothing until the flush has finished. The RX side of the egress FIFO sees the
  flush through a two-flop synchronizer, so samples from before the reset can
  still leave ``rx_out`` up to the fourth ``clk_rx`` edge after ``rst_core_n``
  falls, and none after it. A reset shorter than about three RX periods (49
  cycles at 1 GHz, 44 at 900 MHz) is released before that edge, so old samples
  can follow its release. ``msg_in_tready`` rises one cycle after the release
  edge, so the first word of a request is taken at the second rising edge of
  ``clk_core`` after the release edge.

TX reset (``rst_tx_n``) alone
  From the assertion edge on, ``tx_tvalid`` is ignored. The TX FIFO is
  flushed, which is a start event in the core. Registers keep their values,
  and the message port and the RX path keep running. The RX path stays on
  bypass until the start event has completed pairing.

RX reset (``rst_rx_n``) alone
  From the assertion edge on, ``rx_in_tvalid`` is ignored and
  ``rx_out_tvalid`` is low. Both RX FIFOs are flushed, which is a start event
  in the core. RX samples still in the FIFOs are lost, and the RX port index
  starts again from 0. The message port keeps running and registers keep
  their values.

Resets together
  Any two or all three resets may be asserted together, in any order and
  with any overlap. Each domain behaves as for its reset alone. A core reset
  leaves the core at its reset values whatever else is in reset. A side in
  reset answers no flush request, so the flushes finish only after the last
  release edge of the resets involved. TX beats offered at the first four
  rising edges of ``clk_tx`` after that edge, and RX beats offered at the
  first four rising edges of ``clk_rx``, can be lost (``make
  bench-reset-loss``, 600 power-ups of the RTL at both periods with random
  phases and lengths). At power-up with every
  reset at its minimum length, RX is released last and up to its first four
  beats are lost. Lost RX beats still count in the RX index that
  ``START_RX`` reports, which counts every beat offered from the RX release
  edge on.

  A TX or RX reset that overlaps a core reset adds no start event, so
  ``RESTARTS`` reads 0 after a core reset until the first start event that
  the host causes (a CONTROL write, a command) or a later TX or RX reset.
  With the core reset at least its minimum length, the overlap is decided by
  the assertion edge of the TX or RX reset, counted in rising edges of its
  own clock after the core release edge. At the first edge or earlier
  (whether it began before or during the core reset) the reset overlaps and
  adds no start event. At the third edge or later it is a later reset and
  adds one. At the second edge either can happen, as the synchronizers
  decide.

Streaming, pairing and start events
-----------------------------------

TX pairs pass a delay line of ``DELAY`` pairs and then the two filter halves.
Pair index j counts the pairs at the filter input since the last start event
(j = 0 is the first pair after it). RX index m counts the RX samples paired
since the start event. Estimate m is formed from the filter outputs of pairs
up to 2m + 1.

A start event flushes the estimate queue, clears the filter and half-band
histories, resets the decimation phase, refills the delay line with ``DELAY``
zero pairs, aborts a capture in progress and puts the RX output on bypass.
Pairing then begins: RX samples pass on bypass (not counted) until the queue
holds at least two estimates. The next RX sample to arrive is m = 0, paired
with estimate 0, and so on. Before m = 0 the queue takes at most three
estimates, and a fourth is an overrun. An RX stream that runs from the start
event meets two estimates at m = 0, and one that starts late or resumes after
a gap meets two or three, so its m = 0 is paired at most one estimate later.
Start events are:

* ``CONTROL.cancel`` written from 0 to 1,
* the kernel starting to stream, which is whenever the condition
  (``tx0_on`` or ``tx1_on``) and (``cancel`` or ``adapt``) goes from false to
  true, for example a transmitter switched on after both were off,
* a flush of the TX FIFO or of either RX FIFO caused by a reset of
  ``clk_tx`` or ``clk_rx`` (the flushes of a core reset belong to that reset
  and start nothing, because the reset has cleared the core already),
* an underrun or an overrun of the estimate queue,
* a drift of the queue occupancy at pairing time by more than one from its
  value at m = 0,
* ``COMMAND.restart``.

Events that arrive while a restart is being prepared, or in the same cycle,
are merged into one restart, which counts once in ``RESTARTS``.

The estimate queue holds 8 estimates. An underrun (an RX sample at pairing
time finds the queue empty) lets the sample pass uncancelled, counts in
``UNDERRUNS`` and restarts. An overrun (an estimate arrives at a full queue)
counts in ``OVERRUNS`` and restarts. Before m = 0 the queue counts as full
at three estimates. An RX sample at which a drift is found
is still cancelled with its own estimate, and the restart follows. Note that
with the TX stream running and no RX samples arriving, the queue overruns
about every 12 pairs, so ``OVERRUNS`` and ``RESTARTS`` count up steadily.

The RX output is cancelled when ``CONTROL.cancel`` = 1, at least one
transmitter is on, and the sample has been paired with an estimate.
Otherwise the sample leaves unchanged. ``STATUS.bypass`` is 1 while the
output is unchanged.

A transmitter bit of ``CONTROL`` switches its filter half at a pair
boundary. A half that is off contributes zero to the regressor. A half that
is switched on while the other half keeps streaming (no start event)
contributes zero until it has taken 12 fresh pairs, so its history is clean.
After a start event every half that is on contributes from pair 0, because
its cleared history equals the zero samples before the start event.

Message packets
---------------

Requests arrive on ``msg_in`` and responses leave on ``msg_out``, as packets
of 32-bit words with ``tlast`` on the last word. Every request gets exactly
one response packet. A request is not started until the response to the
previous one has been taken in full, so ``msg_in_tready`` is low from the
cycle after the last word of a request is taken until the second cycle after
the last word of its response is taken. Inside a request ``msg_in_tready`` can
also drop for a few cycles (a write into a closed gate, a command that must
wait for a pair boundary).

Request header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - opcode: 1 WRITE, 2 READ, 3 SNAPSHOT
   * - [27:20]
     - count of words (0 to 255)
   * - [19:16]
     - zero (ignored)
   * - [15:0]
     - word address

WRITE is the header and ``count`` data words, written to ``address``,
``address + 1`` and so on (the address wraps at 16 bits). READ is the header
alone and reads ``count`` registers from ``address``. SNAPSHOT is the header
alone, and its count and address are ignored.

Responses:

.. list-table::
   :header-rows: 1

   * - request
     - response
   * - WRITE
     - one word: [31:28] 1, [27:20] words written, [19:16] status, [15:0]
       address
   * - READ
     - header [31:28] 2, [27:20] count, [19:16] status, [15:0] address, then
       ``count`` data words
   * - SNAPSHOT
     - header [31:28] 3, [27:20] 36, [19:16] status, [15:0] 0x0100, then 36
       data words: TAP0[0..11], TAP1[0..11], WEIGHT_I[0..5], WEIGHT_Q[0..5]
   * - bad opcode (0, 4 to 15)
     - one word: [31:28] opcode as received, [27:20] 0, [19:16] 4, [15:0]
       address

Status values. A packet's status is the first non-zero status met.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - ok
   * - 1
     - refused: write to a read-only register, tap or weight write while
       refused (see Shadow registers), COMMAND with commit while refused
   * - 2
     - bad address: no register at the address. Reads return 0, writes are
       refused
   * - 3
     - bad length: ``tlast`` earlier or later than the count says
   * - 4
     - bad opcode: the packet is dropped up to ``tlast``

Rules for the words of a packet:

* WRITE data words are written as they arrive. "Words written" counts the
  data words that were written (status 0 words). Refused words (status 1 or
  2) are not written and each counts once in ``WRITE_ERRORS``.
* If ``tlast`` comes before ``count`` data words, the packet ends there with
  status 3, and the words received, the one with ``tlast`` included, are
  written. If the last counted word has no ``tlast``, status is 3 and the
  words that follow are dropped up to and including the one with ``tlast``. A WRITE with count 0 must have ``tlast``
  on its header.
* A READ or SNAPSHOT header without ``tlast`` gives status 3. The words that
  follow are dropped up to ``tlast``, and the read or snapshot is still
  carried out and answered in full. A READ whose range does not lie inside one
  block of registers (0x0000 to 0x0007, 0x0010 to 0x0022, TAP0, TAP1,
  WEIGHT_I, WEIGHT_Q) has status 2, which comes before status 3. A READ of
  count 0 has status 0 at every address, one with no register included.
* Every READ data word is read when its beat is formed. Bits of a register
  that have no field read 0. Weights read sign-extended to 32 bits.
* The response to a WRITE is sent after the last word of the request has
  been taken and every action of the request has taken place. For COMMAND
  this means that a commit has been applied to both filter halves and the
  kernel, and a restart has been issued, before the response leaves.

Registers
---------

Word addresses. RW registers read back what was stored. RO registers refuse
writes with status 1. Every address not listed reads 0 and refuses writes
with status 2. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x494D3243
     -
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - [0] tx0_on, [1] tx1_on, [2] cancel, [3] adapt
   * - 0x0002
     - DELAY
     - RW
     - 0
     - [6:0] delay line length in pairs, taken at each start event
   * - 0x0003
     - STEP_SIZE
     - RW
     - 0x0100
     - [15:0] LMS step
   * - 0x0004
     - FORGET
     - RW
     - 0x3F5C3
     - [17:0] RLS forgetting factor, unsigned, value / 2^18
   * - 0x0005
     - INIT_DIAG
     - RW
     - 0x00010000
     - [31:0] initial diagonal of the RLS matrix P
   * - 0x0006
     - CAPTURE_PERIOD
     - RW
     - 4096
     - [15:0] pairs between captures. A write stores the value with bit 0
       cleared, and values below 4096 store 4096
   * - 0x0007
     - COMMAND
     - WO, reads 0
     -
     - [0] commit shadow set, [1] restart, [2] clear status counters
   * - 0x0010
     - STATUS
     - RO
     -
     - [0] pairing active, [1] capture busy, [2] update busy, [3] commit
       pending, [4] snapshot busy, [5] bypass
   * - 0x0011
     - COMMIT_INDEX
     - RO
     - 0
     - pair index j of the first pair that used the last committed set
   * - 0x0012
     - COMMIT_COUNT
     - RO
     - 0
     - commits applied
   * - 0x0013
     - START_PAIR
     - RO
     - 0
     - TX index (read count since the TX FIFO's last flush) of the pair read
       in the slot that delivered pair j = 0
   * - 0x0014
     - START_RX
     - RO
     - 0
     - RX index (count since the RX reset) of sample m = 0
   * - 0x0015
     - UPDATE_COUNT
     - RO
     - 0
     - updates completed
   * - 0x0016
     - UPDATE_CYCLES
     - RO
     - 0
     - ``clk_core`` cycles of the last update, from its start to its last
       result written. It counts up from 1 while an update runs
   * - 0x0017
     - RLS_RESETS
     - RO
     - 0
     - reinitializations of P after an overflow
   * - 0x0018
     - UNDERRUNS
     - RO
     - 0
     - RX samples that found the estimate queue empty
   * - 0x0019
     - OVERRUNS
     - RO
     - 0
     - estimates that found the queue full
   * - 0x001A
     - RESTARTS
     - RO
     - 0
     - restarts issued (merged start events count once)
   * - 0x001B
     - FILTER_PAIRS
     - RO
     - 0
     - pairs taken by the filter with at least one half on
   * - 0x001C
     - FILTER_BUSY_CYCLES
     - RO
     - 0
     - cycles in which at least one filter half holds a pair
   * - 0x001D
     - LATE_UPDATES
     - RO
     - 0
     - captures skipped because the previous update or its commit was late
   * - 0x001E
     - TX_FIFO_DROPS
     - RO
     - 0
     - TX beats lost to a full TX FIFO
   * - 0x001F
     - RX_FIFO_DROPS
     - RO
     - 0
     - RX beats lost to a full RX ingress or egress FIFO
   * - 0x0020
     - WRITE_ERRORS
     - RO
     - 0
     - refused data words (status 1 or 2)
   * - 0x0021
     - CAPTURE_COUNT
     - RO
     - 0
     - captures completed
   * - 0x0022
     - PAIR_INDEX
     - RO
     - 0
     - pairs taken since the last start event, which is the index j of the
       next pair
   * - 0x0100 to 0x010B
     - TAP0[k]
     - RW
     - k = 5: 0x00004000, else 0
     - filter half 0, tap k: I [15:0], Q [31:16]. Reads the live set,
       writes the shadow set
   * - 0x0110 to 0x011B
     - TAP1[k]
     - RW
     - as TAP0
     - filter half 1, as TAP0
   * - 0x0120 to 0x0125
     - WEIGHT_I[k]
     - RW
     - 0
     - kernel weight for I: [17:0], read sign-extended. Reads live, writes
       shadow
   * - 0x0128 to 0x012D
     - WEIGHT_Q[k]
     - RW
     - 0
     - kernel weight for Q, as WEIGHT_I

``START_PAIR`` and ``START_RX`` are latched at every start event, when pair
j = 0 and sample m = 0 arrive. With ``DELAY`` = d, pair j = d is the TX pair
whose TX index ``START_PAIR`` gives, and pair j < d is a zero pair.

``COMMAND`` bits act in the order clear, restart, commit when several are
set in one word. A COMMAND word that asks for a commit while a host commit
is refused (see below) is refused as a whole, and none of its bits act.

``COMMAND.clear`` sets every register from 0x0011 to 0x0021 to 0, the
indices (``COMMIT_INDEX``, ``START_PAIR``, ``START_RX``) and
``UPDATE_CYCLES`` included. ``START_PAIR`` and ``START_RX`` then read 0 until
the next start event, and an update that runs across a clear counts
``UPDATE_CYCLES`` on from 0. An event in the same cycle as the clear is
counted after it, so the counter reads 1. ``PAIR_INDEX`` is not cleared by
it.

``STATUS.pairing`` rises with m = 0 and falls only at a start event or a
core reset. After
the kernel stops it stays 1, with ``STATUS.bypass`` at 1 and no sample
paired, until the next start event.

``STATUS.update busy`` is 1 from the end of a capture until the update has
written its last result. ``STATUS.commit pending`` is 1 from the end of an
update, or from a host commit, until both filter halves and the kernel use
the new set.

Writing ``CONTROL``:

* ``tx0_on`` and ``tx1_on`` switch their filter half at the next pair
  boundary that finds the half's clock gate open (at most two pairs later).
* ``cancel`` from 0 to 1 is a start event. From 1 to 0 the RX output returns
  to bypass from the next RX sample on.
* ``adapt`` = 1 lets captures start on the pair grid. Clearing it stops new
  captures. An update or commit already under way completes. A capture
  under way completes if the kernel keeps streaming (``cancel`` = 1 and a
  transmitter on). If clearing ``adapt`` stops the kernel (``cancel`` = 0,
  for example 0x9 and then 0x1), the capture is aborted, see Capture abort
  when the kernel stops.

Writing ``DELAY`` takes effect at the next start event (use
``COMMAND.restart``). ``CAPTURE_PERIOD`` is taken at each grid point for the
period that follows it, so a new value applies from the grid point after the
write. ``STEP_SIZE``, ``FORGET`` and ``INIT_DIAG`` are taken at the start of
each update.

Shadow registers and commits
----------------------------

Each filter half holds a live and a shadow set of its 12 taps, and the kernel
a live and a shadow set of its 12 weights. Host writes to tap and weight
addresses go to the shadow set, and reads return the live set. An update
writes its 36 results into the shadow sets. A commit copies every shadow set
into its live set. The shadow sets keep their contents, so a commit after a
partial write updates the written values and keeps the rest.

The filter halves switch at one pair boundary, both together, even when a
transmitter is off. The kernel switches at the first estimate computed from
filter outputs of the new set, so no estimate mixes two sets.
``COMMIT_INDEX`` reports the pair index j of the first pair filtered with the
new taps, and ``COMMIT_COUNT`` counts once per commit.

A host commit (``COMMAND.commit``) is applied at the next pair boundary, or
at once when no pair is in the filter, regressor or kernel. Its response is
sent when the kernel uses the new weights as well.

Host writes to tap and weight addresses, and ``COMMAND.commit``, are refused
with status 1 (and count in ``WRITE_ERRORS``) while ``CONTROL.adapt`` = 1,
while an update is busy, or while a commit is pending.

Capture and update schedule
---------------------------

All captures and commits of adaptation sit on the pair grid, which counts
from the start event. With P = ``CAPTURE_PERIOD`` and ``CONTROL.adapt`` = 1,
capture k starts at pair j = kP into ping-pong half k mod 2. It holds pairs
u[kP .. kP + 511] (two pairs a 128-bit word, the even pair in [63:0] and the
odd pair in [127:64], each as TX0 [31:0] and TX1 [63:32]), the raw RX
samples m = kP/2 .. kP/2 + 255 before cancelling, and the regressor values
r[kP/2 .. kP/2 + 255] sign-extended to 32 bits. A capture starts only while
the kernel streams, and it completes when all three blocks are written
(``CAPTURE_COUNT``).

Update k starts when capture k is complete. It reads that half and writes its
results into the shadow sets. Its commit takes place at the grid point
j = (k + 1)P, and capture k + 1 starts at that same pair with the new taps.

If update k is not done by (k + 1)P, capture k + 1 is skipped and counts in
``LATE_UPDATES``. The commit then takes place at the next grid point after
the update is done, and the capture of that grid point starts with it. A
grid point that finds an update busy skips its capture in the same way,
every time.

A start event aborts a capture in progress and starts the grid again at
j = 0. An update in progress is not stopped by a start event; it completes,
and its commit takes place at the first grid point of the new grid.

Capture abort when the kernel stops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel stops streaming when a ``CONTROL`` write clears both
transmitters, or clears both ``cancel`` and ``adapt``. Edge 0 is the
``clk_core`` edge at which ``CONTROL`` takes the written value. That is
normally the edge after the one at which ``msg_in`` takes the data word. A
word taken while a commit's kernel swap or a restart is pending is written
once it has finished, so edge 0 can then come up to about 25 edges later. From edge 1
on the kernel takes no pair and pairs no RX sample, in both releases, so RX
samples that arrive later pass uncancelled and are not captured. A capture in
progress is aborted as soon as the values that the kernel had already taken
have been written:

* The regressor values and RX samples in flight are still written, the last
  of them (a regressor value of the pair taken in the cycle after edge 0)
  with the edge 17. If they complete the capture, it completes normally,
  counts in ``CAPTURE_COUNT`` and its update starts, as for any complete
  capture.
* Otherwise the capture is aborted at an edge A between edge 2 and edge 18.
  A comes at most 18 edges after the last pair that the kernel took before
  the stop, once the regressor and the kernel are empty.
  ``STATUS.capture busy`` reads 0 from edge A on, the aborted capture does
  not count in ``CAPTURE_COUNT``, and no update starts from its partial half.
* The enable of the capture clock gate is low from edge A + 1 on, so at the
  latest from edge 19. The last edge that the gate passes is edge A + 1, and
  the capture logic has seen the abort at edge A.
* The gate stays closed, and no capture starts, until the next start event.
  That start event (usually the ``CONTROL`` write that makes the kernel
  stream again) starts the grid again at j = 0, in the same cycle as release
  1.1 does after a stalled capture. ``START_PAIR``, ``COMMIT_INDEX``, the
  grid and the RX output are therefore those of release 1.1.

A stop while no capture is in progress changes nothing: the gate is already
closed between captures. A start event while the kernel stays stopped (for
example ``COMMAND.restart``) opens the gate for the restart pulse only, in
both releases.

Release 1.1 differs in this case only. There the capture stalls, so
``STATUS.capture busy`` stays 1 and the capture clock gate stays open until
the next start event, which aborts the capture. Everything else that is seen
at the ports and registers is the same in both releases, for every stop and
resume time.

Outcomes where the stop meets other events:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event at the stop
     - outcome
   * - the capture's last write
     - a write in flight at the stop is never dropped. If it is the last one
       the capture needs, the capture completes and counts
   * - completion of a capture
     - a capture that has completed (``STATUS.capture busy`` has fallen and
       ``CAPTURE_COUNT`` has counted) is not affected
   * - start of an update
     - an update starts only from a complete capture, as before. An update
       that has started runs to its end, whether or not the kernel streams
   * - a commit that is due
     - an adaptation commit is applied to the filters at the pair where a
       capture starts, and ``STATUS.commit pending`` stays 1 until the kernel
       switches, about 25 cycles later. A ``CONTROL`` word taken in between
       is written only after the switch, so the stop never meets a pending
       commit. A host commit (possible with ``adapt`` = 0) takes place as
       without the stop
   * - a snapshot in progress
     - not affected, a snapshot reads the live sets
   * - a restart request or another start event
     - before edge A it aborts the capture as in release 1.1. From edge A on
       the capture is idle, and the restart is issued without waiting for
       the capture gate, in the same cycle as in release 1.1
   * - a core reset
     - resets the capture and the abort with everything else, as in release
       1.1; every gate opens for the reset
   * - a TX or RX reset
     - its FIFO flush is a start event, see the row above

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - host write to a tap or weight against a commit
     - the write is refused with status 1 while the commit is pending. The
       commit is not delayed
   * - host write to CONTROL, DELAY and the adaptation parameters against a
       commit
     - order free, they do not touch the shadow or live sets
   * - snapshot against a commit
     - a commit that becomes due while a snapshot is being sent waits until
       the last snapshot word has been taken, then takes place at the next
       pair boundary. A snapshot that is requested while a commit has been
       applied to the filters but not yet to the kernel starts once the
       kernel has switched. Every snapshot thus returns 36 values of one set
   * - snapshot delaying an adaptation commit past its grid point
     - the capture of that grid point is skipped and counts in
       ``LATE_UPDATES``. The commit takes place at the first pair boundary
       after the snapshot, and the next capture starts at the grid point
       after that
   * - READ of several taps or weights across a commit
     - each word is read when its beat is formed, so a READ that spans a
       commit can return values of both sets. Use SNAPSHOT for a consistent
       set
   * - capture start against an update on the same half
     - cannot meet: no capture starts while an update is busy (the grid
       point is skipped, see above)
   * - writes or commits to a unit whose clock gate is closed
     - the gate is opened first and the write or commit takes effect.
       ``msg_in_tready`` drops for a few cycles while the gate opens
   * - host commit against an adaptation commit
     - the host commit is refused with status 1 while ``CONTROL.adapt`` = 1,
       an update is busy, or a commit is pending. The adaptation commit is
       never refused
   * - update results against host writes
     - cannot meet: host writes to the shadow sets are refused while an
       update is busy
   * - start event against a commit
     - order free. A pending commit stays pending and takes place at the
       first pair after the restart, or at once when no pair is in flight
   * - start event against a capture
     - the capture is aborted and does not count in ``CAPTURE_COUNT``
   * - kernel stop against a capture
     - the capture is aborted once the values in flight are written, see
       Capture abort when the kernel stops
   * - start event against an update
     - the update completes, see Capture and update schedule
   * - start event against a snapshot
     - order free, a restart does not change the live sets
   * - several start events
     - merged into one restart
   * - COMMAND.clear against a counter event
     - the event counts after the clear
   * - READ of status words across a start event
     - let edge R be the ``clk_core`` edge that ends the cycle of the restart.
       ``STATUS.pairing`` falls, ``RESTARTS`` counts and ``PAIR_INDEX``
       reads 0 at edge R, all three together. ``START_PAIR`` and
       ``START_RX`` keep the previous pairing's values until the new pairing
       writes them: ``START_PAIR`` at the edge at which ``PAIR_INDEX`` goes
       from 0 to 1 (the first pair, j = 0, at least one edge after R), and
       ``START_RX`` one edge after the edge at which ``STATUS.pairing`` rises
       (the first RX sample, m = 0). The words of a READ are read in address
       order, at most one a cycle, so the ``START_RX`` beat comes at least
       four edges after the ``STATUS`` beat. The words ``STATUS`` to
       ``RESTARTS`` of one READ belong to one pairing when ``RESTARTS`` reads
       the same as in the host's previous read. When it has moved, ``STATUS``
       and the start words may still be those of the pairing before the
       start event, and the host reads ``STATUS`` to ``RESTARTS`` again
   * - commit against a start event
     - ``COMMIT_INDEX`` and ``COMMIT_COUNT`` change together, at the edge
       after the commit. No commit takes place in the cycle of the restart.
       ``COMMIT_INDEX`` is the pair index j in the grid of the last start
       event before the commit, so it is never larger than ``PAIR_INDEX``
       until the next start event. An adaptation commit takes place at a grid
       point j = kP (k at least 1, P = ``CAPTURE_PERIOD``), or at the first
       pair boundary after the snapshot that delayed it. One that is pending
       at a start event takes place at j = 0 of the new grid. When
       ``COMMIT_COUNT`` and ``RESTARTS`` have both moved since the host's
       previous read, a ``COMMIT_INDEX`` larger than ``PAIR_INDEX``, read
       while ``RESTARTS`` stays, marks a commit before the start event, and
       the new pairing uses the committed set from pair 0. A smaller or equal
       one, within P pairs of the start event, marks a commit after it. The
       start registers do not change at a commit
