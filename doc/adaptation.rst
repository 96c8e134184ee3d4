Adaptation engine
-----------------

The engine (``im2c_adapt``) turns one captured block into a new set of 24
leakage taps and 12 kernel weights. It makes one LMS step on the taps, with
the error propagated back through the kernel, the half-band filter and the
squarer, and runs RLS with forgetting on the weights, one RX sample at a time.
The inverse-correlation matrix P of the RLS is the only state that lives from
one update to the next. Every value is an integer and every shift is an
arithmetic shift right (floor), so the engine and the model in
``model/im2c_adapt.py`` agree bit for bit.

We split the work over two datapaths that run side by side and share the
column multipliers:

- ``COLUMNS`` columns (``im2c_adapt_column``, instances ``u_column_0`` up),
  each one complex multiply-accumulate per cycle on four 19 x 19 signed
  multipliers. They form the kernel errors, the back-propagation, the filter
  outputs recomputed from the captured pairs, and the 24 complex tap
  gradients, which each column keeps for its own taps in a ring with one
  adder.
- The RLS engine (``im2c_adapt_rls``) with six lanes, P, a working copy of
  the weights and the reciprocal (``im2c_adapt_reciprocal``, a table seed and
  two Newton steps on a multiplier of its own). In its issue steps the lanes
  claim the four multipliers of column 0 and the first two of column 1, and
  the column passes wait while a claim meets one of their issue cycles.

The RLS chain is serial and does not get shorter with more columns, while the
column work does. Run after the column phases, 251 samples of about 57 cycles
would add 14,300 cycles to them and miss the budget of 24,576 x 4 /
``COLUMNS`` cycles at 6 columns. Interleaved with the columns, they keep an
update between 15,531 and 22,533 cycles for every ``COLUMNS`` from 2 to 6.

All multipliers (``im2c_adapt_multiplier``) have registered operands. Their
first stage reduces the 20 rows of a modified Baugh-Wooley product to
carry-save form with seven levels of 3:2 compressors, and the second stage is
one 38-bit carry-propagate adder, so a product is ready three cycles after its
operands are chosen. We write the compressors out because a plain product
lets synthesis put most of its carry chain before the register.

Ports
~~~~~

The engine runs on ``gclk_adapt``. Pulses are one cycle long.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - port
     - dir
     - use
   * - ``clk``, ``reset``
     - in
     - gated core clock, synchronous reset (active high)
   * - ``start``, ``half``
     - in
     - pulse that starts an update of capture half ``half``; ``half``,
       ``step_size``, ``forget`` and ``init_diag`` are taken in that cycle
   * - ``step_size`` [15:0], ``forget`` [17:0], ``init_diag`` [31:0]
     - in
     - ``STEP_SIZE``, ``FORGET`` and ``INIT_DIAG``
   * - ``live_taps`` [767:0]
     - in
     - half 0 taps 0 to 11, then half 1; word k at [32k+31:32k], I in
       [15:0], Q in [31:16]
   * - ``live_weights`` [215:0]
     - in
     - wI[0..5] then wQ[0..5], word k at [18k+17:18k]
   * - ``read_tx``, ``read_rx``, ``read_reg``, ``read_address`` [7:0]
     - out
     - read request, driven from registers
   * - ``tx_rdata_0``, ``tx_rdata_1`` [127:0], ``rx_rdata_*``,
       ``reg_rdata_*`` [31:0]
     - in
     - read data straight from the macro outputs
   * - ``coef_write``, ``coef_index`` [5:0], ``coef_data`` [31:0]
     - out
     - one result per cycle: 0 to 11 taps of half 0, 12 to 23 taps of half 1,
       24 to 29 wI, 30 to 35 wQ; taps as I [15:0], Q [31:16]; weights
       sign-extended to 32 bits
   * - ``done``
     - out
     - pulse in the cycle after the last of the 36 writes
   * - ``busy``
     - out
     - high from the cycle after ``start`` up to the last write
   * - ``rls_reset_event``
     - out
     - pulse for every reload of P after an overflow

A ``start`` while ``busy`` is high is ignored. The live taps and weights must
not change while ``busy`` is high, because the
columns read them in every slot and the taps again when the results are
formed. The shadow registers give that for free as long as no commit falls
inside an update.

Capture reads
~~~~~~~~~~~~~

Data requested with ``read_*`` high in cycle c is in the landing registers
after the edge that ends cycle c + 2. We land both halves of every buffer in
every cycle, straight from the macro outputs with no logic in front of the
registers, and select the half of the update after them. Only bits [17:0] of
the regressor words are landed, as the capture stores r sign-extended. The
engine asks for the RX sample and the regressor value of one address together
and for the TX word separately, two requests a slot, each at least 25 cycles
ahead of its use.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - value
     - bits
     - definition
   * - u[i], rx[m], r[m]
     - 16, 16, 18
     - as captured; pairs i = 0..511, samples m = 0..255 of the block
   * - y_t[i]
     - 18 + 18
     - sat18((sum over k of h_t[k] u_t[i - k]) >>> 15), u before the block
       taken as 0
   * - s[i]
     - 19 + 19
     - y_0[i] + y_1[i]
   * - est[m]
     - 16 + 16
     - sat16((sum over k of w[k] r[m - k]) >>> 16), I and Q
   * - e[m]
     - 17 + 17
     - rx[m] - est[m] for m = 5..255, else 0 (live weights)
   * - g[n]
     - 19
     - sat19((sum over k of wI[k] eI[n + k] + wQ[k] eQ[n + k]) >>> 12),
       e past 255 taken as 0
   * - b[i], i even
     - 19
     - sat19((16 g[i/2 + 1]) >>> 4), which is g[i/2 + 1]
   * - b[i], i odd
     - 19
     - sat19((9 g[a+1] + 9 g[a+2] - g[a] - g[a+3]) >>> 4), a = (i - 1) / 2
   * - q[i]
     - 19 + 19
     - sat19((b[i] s[i]) >>> 12) per component, 0 for i < 11
   * - G_t[k]
     - 37 + 37
     - sum over i = 11..511 of ((q[i] conj(u_t[i - k])) >>> 8), each
       product shifted before it is added, per component, wrapping at 37
       bits
   * - new tap
     - 16 + 16
     - sat16(h + ((``STEP_SIZE`` x sat19(G >>> 14)) >>> 11))
   * - P
     - 21 x 36
     - upper triangle row by row, value P x 2^-44
   * - pi_i
     - 19
     - sat19((sum over j of P_ij x_j) >>> 18), x_j = r[n - j]
   * - alpha
     - 40
     - (lambda << 8) + sum of x_i pi_i, with lambda = max(``FORGET``, 2^17)
   * - 1 / alpha
     - 18, 5
     - y and z from the reciprocal, 1 / alpha = y 2^(-8 - z) in the units
       of pi
   * - k_i
     - 19
     - sat19((pi_i y) >>> (8 + z))
   * - RLS error
     - 17 + 17
     - rx[n] - sat16((sum over j of w[j] x_j) >>> 16) with the current weights
   * - new weight
     - 18
     - sat18(w_i + ((k_i e) >>> 10), I and Q
   * - D_ij
     - 36
     - P_ij - ((k_i pi_j) >>> 8), i <= j
   * - new P_ij
     - 36
     - (D_ij x 1/lambda) >>> 16, 1/lambda from the reciprocal in units of
       2^-16

Rounding is floor everywhere, saturation happens only where the table says
sat, and the one wrapping sum is the tap gradient, which cannot reach 2^36 for
19-bit q and 16-bit u over 501 pairs. The products that feed a sum are exact,
and a 36-bit term of P enters a product as its signed upper 18 bits and its
unsigned lower 18 bits, so P x and D / lambda are exact too.

LMS step
~~~~~~~~

The errors use the captured regressor, which was formed in streaming with the
same live taps, so they are the errors that the kernel made on the block.
Their gradient through est, the half-band filter (taps -1, 0, 9, 16, 9, 0, -1
and the shift by 5) and p = (sI^2 + sQ^2) / 2^20 is, up to a positive factor,

  sum over i of b[i] s[i] conj(u_t[i - k])

with b the error propagated back through the kernel and the transposed
half-band filter. The recomputed filter outputs need the 11 pairs before each
pair, so only pairs 11 to 511 of the block take part, and the errors of
samples 0 to 4, whose regressor history lies before the block, are 0. The tap
step is then h + ``STEP_SIZE`` x G, scaled as the table gives.

``STEP_SIZE`` is an unsigned gain. The size of the gradient grows with the
fourth power of the TX level and with the square of the weights, so the
value that converges depends on the signal. With uniform TX of +-2^14 per
component on both transmitters, kernel weights near 1 and the reset taps,
the reset value 0x0100 takes the cancellation from -5 dB to about -21 dB in
60 blocks on the synthetic case of the unit vectors. At 0x0200 the
cancellation reached -10 dB and then fell back to about -4 dB.

RLS
~~~

For each sample n = 5 to 255, with x_j = r[n - j]:

1. pi = P x, alpha = lambda + x^T pi, and the a priori errors eI, eQ with the
   current weights.
2. y, z = reciprocal(alpha); k = pi / alpha.
3. wI += k eI and wQ += k eQ.
4. P = (P - k pi^T) / lambda, on the 21 terms i <= j.

I and Q share P because they share the regressor. The sample loop does not
use samples 0 to 4, whose regressor is incomplete in the block.

At a reset of the engine P is unloaded; the first update after it loads P as
after an overflow, min(INIT_DIAG x 2^8, 2^35 - 1) on the diagonal and 0
elsewhere, without counting an event. After that, P carries over from
one update to the next and is loaded again only after an overflow.

Reciprocal
~~~~~~~~~~

For a value v of at least 2^17, z is the position of the leading one minus
17 and m = v >> z lies in [2^17, 2^18). The seed is one of 32 entries, taken
by i = m[16:12]; entry i is round(2^34 / (2^17 + 2^12 i + 2^11)). Two Newton
steps follow, each t = (m y) >> 17, u = 2^18 - t, y = (y u) >> 17. Over all
131,072 mantissas the relative error of y against 2^34 / m is at most
1.5260e-5, and y lies above 2^34 / m for 47,622 of them.
The same unit gives 1 / lambda = y at the start of every update, with z = 0
because lambda lies in [2^17, 2^18).

Overflow
~~~~~~~~

The RLS step of a sample overflows when any of these holds:

- a pi_i does not fit 19 bits before saturation,
- x^T pi is negative,
- a k_i does not fit 19 bits before saturation,
- a D_ij or a new P_ij does not fit 36 bits.

P is then loaded with min(INIT_DIAG x 2^8, 2^35 - 1) on the diagonal and 0
elsewhere, and ``rls_reset_event`` pulses once. An overflow of pi, alpha or k
skips the weight step of that sample. One in D or the new P comes after the
weight step, which stands.

``INIT_DIAG`` is therefore in units of 2^-36. P x must stay under 2^36 in the
units of P right after a reload, so INIT_DIAG times the largest regressor
value should stay below 2^28; the reset value 0x00010000 holds up to r of
4,096. A larger value reloads P at every sample of a loud block, and the
weights then stay where they are. With the regressor at 0, P grows by
1 / lambda a sample and overflows after about 11 / log2(1 / lambda) samples,
72 at lambda = 0.9.

Slot schedule
~~~~~~~~~~~~~

An update runs 265 slots, M = 0 to 264. Slot M forms the error of sample M
(kept for M = 5..255), propagates back the error of sample M - 6, and handles
pairs 2(M - 9) and 2(M - 9) + 1: filter outputs, the product q and the
gradient. The lags are the least that let every slot find its inputs in the
windows of earlier slots. The RLS sample n runs in slot n.

With K = ceil(6 / COLUMNS) and H = ceil(12 / COLUMNS), column c issues one
complex product a cycle:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - pass
     - cycles
     - column c, step s
   * - E
     - K
     - (wI[k], wQ[k]) x (r[M - k], 0), k = c + COLUMNS s
   * - G
     - K
     - (wI[k], wQ[k]) x (eI, -eQ)[M - 6 + k]
   * - F0, F1
     - 2H each
     - h_t[k] x u_t[i - k], t = s div H, k = c + COLUMNS (s mod H)
   * - Q0, Q1
     - 1 each
     - column 0: s[i] x (b[i], 0)
   * - D0, D1
     - 2H each
     - q[i] x conj(u_t[i - k]) into gradient slot s of the column

A result reaches its register seven cycles after its product is issued
(three in the multiplier, one to combine, one to add the columns, one to
accumulate and one to shift and saturate), and the filter sum and the
odd-pair b one cycle later, so the passes start at these cycles of the slot:

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - E
     - G
     - F0
     - F1
     - Q0
     - Q1
     - D0
     - D1
     - end
   * - 2
     - 0
     - 3
     - 6
     - 18
     - 30
     - 37
     - 38
     - 50
     - 62
   * - 3
     - 0
     - 2
     - 4
     - 12
     - 20
     - 27
     - 28
     - 36
     - 44
   * - 4, 5
     - 0
     - 2
     - 4
     - 10
     - 17
     - 23
     - 24
     - 30
     - 36
   * - 6
     - 0
     - 1
     - 2
     - 6
     - 13
     - 17
     - 20
     - 24
     - 28

The pass cycles above count on a pass counter that stands still in a cycle
where an RLS claim meets one of its issue cycles (section Area recovery plan).
A slot ends when the pass counter has reached the end cycle and the RLS engine
is idle. It then takes one more cycle, in which the windows move on by one
sample and two pairs. COLUMNS = 5 has the schedule of 4, because 12 taps do
not split evenly over five columns.

RLS sample schedule
~~~~~~~~~~~~~~~~~~~

The RLS engine starts a sample in slot cycle ``RLS_START`` (5 at two columns,
else 0); step s below is slot cycle ``RLS_START`` + s + 1. Lane m (0 to 5)
takes row m of P x and then entry m of every vector, on the column multiplier
that it claims in the step. Operands chosen in step s give a product in step
s + 3.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - step
     - action
   * - 0 to 11
     - P x: step 2j takes P_mj[35:18] x x_j, step 2j + 1 P_mj[17:0] x x_j
   * - 3 to 14
     - sums of P x, 57 bits
   * - 15
     - pi = sat19(sum >>> 18), overflow check; pi_m x x_m
   * - 16, 17
     - wI[m] x x_m, wQ[m] x x_m
   * - 18 to 20
     - x^T pi in two adder stages, alpha and its sign; estimate I
   * - 21
     - reciprocal of alpha starts; estimate Q; error I
   * - 22
     - error Q
   * - 21 to 36
     - reciprocal: leading one (0), normalise (1), seed (2), m y (3 to 5),
       u (5), y u (6 to 8), m y (9 to 11), u (11), y u (12 to 14), y valid
       at its cycle 15
   * - 36
     - pi_m x y
   * - 39
     - shift by 8 + z
   * - 40
     - k = sat19, overflow check
   * - 41
     - after an overflow: P reloaded, sample ends; else k_m x eI
   * - 42
     - k_m x eQ
   * - 43 to 46
     - the 21 products k_i x pi_j, six a step in term order
   * - 44, 45
     - new wI, new wQ
   * - 46 to 49
     - D into the P registers, overflow check
   * - 47 to 53
     - D[35:18] x 1/lambda and D[17:0] x 1/lambda, three terms a step
   * - 50 to 56
     - new P, overflow check
   * - 57
     - after an overflow: P reloaded; sample ends

A sample therefore takes 58 steps, and the engine is idle again in slot
cycle 59, or in cycle 43 when the sample ends at step 41.

Update cycles
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - phase
     - cycles
   * - start and prime
     - 17: 1/lambda on the reciprocal, P loaded if unloaded, windows cleared,
       first read
   * - slots 0 to 4 and 256 to 264
     - 14 S, no RLS sample
   * - slots 5 to 255
     - 251 L, L the slot length with an RLS sample
   * - results
     - 48: 24 tap results (one a cycle, each through its column), then 12
       weights

S is the slot end of the schedule table plus one, and L follows from the
claims of the RLS sample and the waits of the column passes (in 1.0, before
the multipliers were shared, it was max(S, 60)). From the cycle with
``start`` high to the cycle with ``done`` high, an update takes

  N = 17 + 14 S + 251 L + 48

cycles, less a few cycles for each sample whose RLS step ends at step 41.
The figures at every ``COLUMNS``, and those of 1.0, are in the table of
section Area recovery plan. At two columns N is 22,533, and N x ``COLUMNS``
is 45,066 against 98,304. Every column beyond 2 shortens the slots, most at
three columns, and at six the RLS sample sets the slot.

Size and timing
~~~~~~~~~~~~~~~

The figures of this section are those of release 1.0, before the multipliers
were shared; the block counts of release 1.1 are in section Area recovery
plan. We synthesized the engine alone at the slow corner (SS, RVT and LVT
cells, no SLVT, no scan flops), with its clock at 1111 ps and 33 ps of uncertainty and
200 ps on every other port. The cell counts are before scan and repair.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - registers
   * - engine, COLUMNS = 2
     - 59,250
     - 9,410
   * - engine, COLUMNS = 4
     - 66,175
     - 10,849
   * - engine, COLUMNS = 6
     - 77,642
     - 12,329
   * - one column (COLUMNS = 4, six gradient slots)
     - 7,325
     - 1,188
   * - RLS engine with reciprocal
     - 23,891
     - 3,515
   * - one multiplier
     - about 1,180
     - 114

The engine is about 2.5 times the size that the plan allows for it (8,000
cells plus 4,500 a column). The 23 multipliers at COLUMNS = 4 take about
27,000 cells, the gradient accumulators 1,776 registers with their adders,
and the RLS engine, apart from its multipliers, about 15,600.

Synthesis against 1111 ps trades the slack for area and then misses its own
layout estimate by 46 ps at 4 columns and 61 ps at 6, mostly in the P x sums
of the RLS (57-bit) and the multiplier stages. Against 940 ps, which leaves
about 790 ps of logic after the clock-to-output, setup and uncertainty of the
plan's budget, the same engine misses by 19 ps, inside the 3% by which a
layout departs from the estimate. Its latest paths there are the multiplier
stages (the compressor tree before the carry-save registers and the 38-bit
adder after them) and the P update of the RLS.

Verification
~~~~~~~~~~~~

``tb/unit/adapt_unit_tb.sv`` runs the engine alone against vectors that
``tb/unit/gen_adapt_vectors.py`` writes into ``tests/cases/adapt/`` from the
model. The four updates run back to back without a reset, so P carries over
as in operation:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - update
     - half
     - content
   * - 0
     - 0
     - reset taps, weights 0, P loaded from INIT_DIAG, default parameters
   * - 1
     - 1
     - the results of update 0 as live set, a new block
   * - 2
     - 0
     - regressor 0 and lambda = 0.9: P reloaded three times
   * - 3
     - 1
     - full-scale TX, ``STEP_SIZE`` 0x0400, weights near both rails, a
       smaller INIT_DIAG: P reloaded once at the first sample, after which
       the weights adapt

The other half of each buffer holds different data, so a wrong half select
fails. The bench checks all 36 results bit for bit, that each index is written
once, the number of ``rls_reset_event`` pulses, ``busy`` and ``done``, and the
cycle budget. It prints the cycles of each update and ``FIGURE
update_column_cycles`` (mean cycles times COLUMNS).

For release 1.1 we ran it in Verilator for COLUMNS = 2, 3, 4, 5 and 6 on
commit 91c5547: all pass bit for bit with the cycle counts of the table in
section Area recovery plan (22,533, 19,018, 16,898, 16,898 and 15,531; update 3
is 7 to 14 cycles shorter, as its first sample ends early). At two columns the
bench also holds every update to 23,000 cycles, the window of the top-level
testbench; with the RLS sample started at cycle 0 (24,039 cycles) that check
failed, as it must. ``make -f tb/bench.mk bench-adapt-unit`` runs all five. The simulator run of
release 1.0 was not repeated. The convergence figure of the
LMS section comes from the model alone, run for 60 blocks on the same
synthetic case. The engine has not yet run inside the top-level bench.

Area recovery plan (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 synthesizes to 96,688 cells at ``COLUMNS`` = 2 (sign-off counts
96,678), of which the engine holds 58,821. The other units hold 37,867 in the
same run, so the engine's budget under the 82,000-cell goal of release 1.1 is
44,133. All counts below come from one block synthesis each, counted by unit
path as in run r01 (``flow/unit_cells.tcl``); the "planned" column is a trial
synthesis of the planned RTL (trial t1, not a layout).

.. list-table::
   :header-rows: 1

   * - part of the engine
     - 1.0 cells (flops)
     - planned cells (flops)
   * - column multipliers, 8
     - 9,507 (912)
     - 9,506 (912)
   * - columns, operands and gradients
     - 14,706 (2,352)
     - 11,759 (2,320)
   * - RLS engine without its multipliers
     - 15,671 (2,597)
     - 12,908 (2,369)
   * - RLS multipliers, 6
     - 7,107 (684)
     - none
   * - reciprocal with its multiplier
     - 1,801 (234)
     - 1,834 (234)
   * - sequencing, windows, result path
     - 10,029 (2,608)
     - 10,864 (2,615)
   * - engine
     - 58,821 (9,387)
     - 46,871 (8,450)
   * - block
     - 96,688 (17,753)
     - 84,970 (16,816)

The plan keeps the arithmetic of 1.0 bit for bit and changes two things.

- **Gradients.** Each column kept a 37-bit adder for every gradient it owns
  (twelve complex gradients at two columns). A gradient pass and the
  read-out of the results visit a column's taps in the same order, so the
  gradients become a ring: the head is updated (or read out) and moves to the
  tail, and one adder and no read selector serve all of them. The ring holds
  only the column's real taps (at five columns, columns 2 to 4 own two taps a
  transmitter, not three), and it moves only on their products and reads, so
  each pass and the read-out take it round exactly once. Trial t0, with
  the shared adder alone, counted 93,696 cells.
- **RLS products on the columns.** The six RLS lanes lose their multipliers
  and operand registers. Lanes 0 to 3 issue on the four multipliers of
  column 0 and lanes 4 and 5 on the first two of column 1, in the RLS issue
  steps (0 to 11, 15 to 17, 36 and 41 to 53). The RLS keeps its step timing
  of 1.0 and has priority: a column pass whose issue cycle meets a claim
  waits a cycle, and nothing it would have issued in that cycle produces a
  result. The valid bit of a tag and the gradient write are decided in the
  issue cycle and travel with the product, so products issued before a wait
  are written as usual. Waiting never breaks a dependency of the passes,
  since a pass counter that stands still while the clock runs only leaves a
  result more time than the schedule assumed. The column sum, the accumulators and the
  tags keep running on the clock, so a claimed cycle is simply a cycle
  without a valid result.

The reciprocal keeps its own multiplier. On a column multiplier its four
Newton products would add four claims a sample, and at two columns the best
start gives 90 cycles a slot and 23,537 cycles an update, over the 23,000 that
the locked testbench allows for (see below). It would save about 1,150 cells,
which does not reach the goal either.

Judged and not taken: RLS after the LMS phases (about 31,000 cycles at two
columns); the capture landing registers (356 flops), which the registered
macro read could replace only if the 128-bit read data crossed the die to
the engine within the cycle, a path that the layout of 1.0 kept registered on
purpose; removing pipeline registers, which needs a layout on the new RTL to
show slack first.

Update cycles
^^^^^^^^^^^^^

The slot length L is now set by the column passes and the claims together.
The engine starts the RLS sample at slot cycle ``RLS_START``, which is 5 at
two columns and 0 otherwise: at two columns the claims of a sample starting at
cycle 0 fall on issue cycles of the passes and a slot takes 92 cycles, while
a start at cycle 5 lets the pass idle cycles (waiting for the filter sums
before the odd-pair product) absorb them, for 86. With S as before,
N = 17 + 14 S + 251 L + 48:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - S
     - L
     - N
     - budget 98,304 / ``COLUMNS``
     - margin
   * - 2
     - 63
     - 86
     - 22,533
     - 49,152
     - 26,619
   * - 3
     - 45
     - 73
     - 19,018
     - 32,768
     - 13,750
   * - 4
     - 37
     - 65
     - 16,898
     - 24,576
     - 7,678
   * - 5
     - 37
     - 65
     - 16,898
     - 19,660
     - 2,762
   * - 6
     - 29
     - 60
     - 15,531
     - 16,384
     - 853

A sample whose RLS step ends at step 41 still claims in step 41, and its slot
then lasts max(pass end, ``RLS_START`` + 43) + 1 cycles: 7 cycles less than L at
two columns, 12 at three to five and 14 at six (update 3 of the unit vectors). At six columns the RLS sample sets the slot:
58 steps from the start cycle, plus the cycle in which the engine turns idle
and the slot's shift cycle, 60 cycles against the 63 that the budget
allows ((16,384 - 471) / 251). The sample length is set by nine serial
products, each three cycles from its operands: P x (last issue step 11),
x^T pi (15), the four Newton products of the reciprocal (its cycles 3, 6, 9
and 12), pi y (36), k pi^T (43 to 46) and D / lambda (47 to 53), with the
sums, the leading one, the shift and the saturations between them. The
operand selection adds no stage to this chain (see Timing below).

The locked testbench at ``COLUMNS`` = 2 fixes the window. Its runs workload,
snapshot_commit, tx_switch and adapt_edges start updates, 4 core cycles after
the capture ends; the others start none. We ran it with a stand-in engine
whose ``done`` was delayed by a chosen number of cycles (trial t2, seed 1,
Verilator, release 1.0 RTL) to find each bound to the cycle:

.. list-table::
   :header-rows: 1

   * - run
     - what bounds the update
     - largest N that passes
     - margin at 22,533
   * - workload, adapt_edges
     - the commit on the next pair grid point
     - 26,130 and 26,129
     - 3,597
   * - snapshot_commit
     - status poll at pair 3,936 of its 4,096-pair grid
     - 25,174
     - 2,641
   * - workload, ``UPDATE_CYCLES``
     - read 24,859 cycles after the fourth update starts (seed 1); at the
       latest timing its waits allow, about 23,430
     - 23,430 for a correct figure
     - about 900
   * - tx_switch
     - none; the run ends before any update finishes
     - any
     - not applicable

An update longer than the read of ``UPDATE_CYCLES`` still passes, with a
figure that is too small, because the testbench checks ``UPDATE_COUNT``
against the commits only. We therefore hold the update at two columns to at
most 23,000 cycles, and the run record shows ``UPDATE_COUNT`` = 4 at the end
of the workload.

Timing
^^^^^^

The pipeline stages at 1111 ps stay those of 1.0, with three new paths:

- The RLS operand selection: the RLS step register, through its operand
  selector of 1.0 (up to 25 sources for operand a), then one 2:1 selection
  in the column, controlled by the claim (an OR of 29 bits of the one-hot step
  register), into the column's operand register. In 1.0 the same selector
  fed a register next to the RLS multiplier; the added delay is the 2:1
  selection and the wire from the RLS engine to columns 0 and 1.
- The pass wait: claim AND (pass cycle one-hot AND the issue mask) enables
  the pass counter and gates the result tags and the gradient writes.
- The slot end: the pass cycle plus one unless waiting, compared with the
  end cycle, and the RLS engine's idle flag, into ``slot_last``.
- The products of column 0 and 1 back into the RLS sums (the 57-bit sums of
  P x, the weight update and the P update). In 1.0 the multipliers sat in the
  RLS engine; now the product registers of the two columns drive it. The
  layout must keep the RLS engine next to columns 0 and 1; no stage can be
  added at six columns, where a slot would take 65 cycles against 63.

Trial t1 met the clock by the synthesis estimate of the layout with 0 ps to
spare, the latest path lying in the kernel as in 1.0; none of the three paths
is among the 20 worst.

Effects on the block
^^^^^^^^^^^^^^^^^^^^

- Gated share: the engine loses 937 flops, all behind the adaptation gate,
  so the share falls from 88.9% to about 88.3%, against 70%.
- Power: the multipliers that go were idle outside RLS steps, so their
  switching moves to the column multipliers. An update takes 22,533 cycles
  instead of 16,760, so the adaptation gate is open longer in the workload.
  We expect workload power within a few percent of 1.0's 80.0 mW; the
  smaller die lowers the wire capacitance.
- IR drop: the macros draw the same 28 mW (the requirements' 5, 2.5 and 2 mW
  each) and the logic about as before, on a die about 8% smaller. At the same
  strap pitch there are fewer straps, each carrying more current, so the
  drop is checked at placement and at sign-off against 12.6 mV. We check the drop at
  placement and aim under 1.0's 11.5 mV on VSS.
- Floorplan: the outline follows from the new synthesis at 56% (trial t1
  gives a core of 206.604 x 163.080 um and a die of 208.764 x 165.240 um,
  34,496.2 um2, 8.4% under 1.0). Macro rows, pins and trunk are placed by
  query and follow the new edges.

Fourth attempt: conjugate products, direct macro reads and free-loading registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three attempts above end at 84,970 cells. The synthesis of that RTL shows
where the rest goes: the kit has no flip-flop with an enable, so each of the
11,537 registers with an enable (trial t5 below) takes a 2:1 feedback selection in front of it,
and each register's QN output takes an inverter wherever its true value is
read. The fourth attempt removes selections and registers that the function
does not need, without any change to the schedule, the arithmetic or the
clock structure:

- **Conjugate in the combine.** The gradient and back-propagation passes
  multiply by the conjugate of b, and each column formed -b_q in front of its
  operand register for every source of b (24 TX window words and three errors
  a column at two columns). The column now takes b_q as it is, with a
  ``conjugate`` flag that travels three stages with the operands, and its
  combine adds or subtracts: a b* = (ac + bd) + j(bc - ad). The products are
  exact 38-bit integers and -(x y) = x (-y), so every result is the same bit
  for bit.
- **Direct macro reads.** The read data of a buffer macro is valid in the
  cycle after its read edge only (the platform's behavioural model of the macro
  returns x in cycles without a read).
  The prefetch registers now take it in that cycle, the half selected in
  front of them, and the 356 landing registers go. The engine raises the RX
  and regressor read in slot cycle 1 (registered in cycle 0), the capture unit
  registers the macro's enable and address for cycle 2, and the macro reads at
  the end of cycle 2, so the word is valid in cycle 3 only; the TX read comes
  a cycle later and its word is valid in cycle 4 only. The prefetch is loaded
  in exactly those cycles (one cycle earlier than from the landing registers,
  and so in PRIME) and holds the word until the window shift, as before.
- **Registers that load in every cycle.** A register that is read only in the
  cycle after it is written needs no enable. In the RLS engine these are the
  P x sums (read in step 15), the sums, q, alpha, its sign and the two
  estimates (read in steps 19 to 22), the shifted gain products (step 40) and
  the fetched P terms (steps 46 to 49); in the reciprocal the multiplier
  operands (read in the cycle after phases 2, 5, 8 and 11); in the capture
  unit the three write-data registers, which a macro takes at the edge after
  the write cycle (the even pair of a TX word waits in a register of its
  own, so the write-data register takes both pairs in the write cycle). The
  sign of q is read only in step 21, by the overflow flag. The reciprocal's
  40-bit input register goes: the mantissa
  is formed from the input at the start, one cycle earlier than before, and
  is not read in that cycle.

Trials, each one block synthesis of the changed RTL at two columns (not
layouts):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - block cells
     - engine cells
   * - t1
     - the RTL of the three attempts
     - 84,970
     - 46,871
   * - t3
     - t1 with direct macro reads
     - 84,364
     - 46,223
   * - t4
     - t1 with the conjugate in the combine
     - 83,206
     - 45,230
   * - t5
     - t3 and t4
     - 83,724
     - 45,068
   * - t6
     - t5 with the RLS registers loading in every cycle
     - 81,459
     - 43,514
   * - t7
     - t6 with the reciprocal and capture write-data changes (the RTL)
     - 81,098
     - 43,353

The synthesis is timing-driven, so the count of a change is not the sum of its
parts (t5 is 1,124 cells over t1 less the savings of t3 and t4), and the
units outside the engine move between 37,745 and 38,656 cells over t1 and t3
to t7 although only the capture unit changed. The goal is judged on the
synthesis of the landed RTL, which gives the same netlist at 4 and 8 threads:
81,098 cells, 902 under the goal. A later RTL change can move the count by
several hundred cells and must be counted again.

Judged and not taken:

- Clock gates inferred by synthesis for every enable of 64 bits or more
  (trial t8, on t5): 76,857 cells with 146 gates more. The clock structure is the
  trunk and five regional gates of the requirements, clk_core's insertion is
  311.6 of 350 ps and its skew 69.1 of 80 ps (run r13), and a gate below a
  regional gate adds its delay to its sinks' arrival. Not taken in this
  release.
- Registers free to merge or to hold their complement (trial t9, register
  policy free on t1): 83,418 cells, with registers that no longer pair by name
  with the RTL for the equivalence and rtl checks.
- The shift by the exponent of alpha and the saturation in one step, or the P
  term read without its fetch register: the layout of r13 leaves 182 ps on the
  shift and 73 ps on the P update, less than the stage that would be added.

Timing of the changed paths, read on the layout of run r13 at SS:

- Macro to prefetch: the read data leaves the macro at 533 ps (294 ps of
  clock and 240 ps of access); landing to prefetch took 187 ps with 703 ps of
  slack, and macro to landing had 771 ps. The direct path therefore has about
  500 ps to spare.
- b operand: the negation leaves the path into the operand registers, which
  had 108 ps of slack; the combine gains an add or subtract in place of an
  add (the combine registers had 147 ps).
- Free-loading registers: the feedback selection leaves each path.

Effects: the update cycles at every ``COLUMNS`` and the windows of the
locked testbench stay as in the tables above. The engine loses 390 flops
behind the adaptation gate (356 landing and 40 reciprocal input registers
go, six conjugate flags come), 16,426 flops in the block against 16,816, so
the gated share stays at about 88%. The registers that now
load in every cycle toggle while the adaptation gate is open, so workload
power may rise slightly; the run record gives the figure. The outline stays
as frozen from t1 (34,496.2 um2). The floorplan check reads the
synthesized cells at their scan size and the macros at 54.4% of the core (placed layout of run r15),
inside the 56 +- 2% that it holds; 0.4 points above its floor. A new outline at 56% would be about 3% smaller.
It is not derived in this release.
