r10: whole sign-off after the register-name fix, SIGNOFF PASS
==============================================================

The ``rtl`` check of r07 could not pair 2032 registers by name. They were
the bits of six two-level unpacked arrays (``b_part`` in both filter halves,
``u_i``, ``u_q``, ``y_i`` and ``y_q`` in the adaptation engine). Synthesis
named them by element (``u_filter0.b_part[0][3][2][21]``), while sign-off's
RTL reader counts over each row (``u_filter0.b_part[0][263]``), so 364
registers that they feed showed different next states.

Two ways round it failed first. A ``[[retimed]]`` entry for the six arrays
ended in an error in a whole run on the layout of commit 46eee49, because the check's
random cycles never change those registers (they move only during an
update, which needs a message-port command). Synthesis offers other naming
styles and a list of names to follow, but each style that matched these
arrays split other, one-level arrays differently, so that 3011 register names
were ones the RTL reader does not have, and the list did not steer the
two-level names. The RTL now
declares the six arrays as packed vectors of signed words (commit 8c71279,
specification section RTL freeze), which every reader names alike. The bench
matches the model bit for bit as before, and synthesis gives nine cells
fewer.

The layout was rebuilt from synthesis in under 4 minutes on 8 threads, and
the whole sign-off ran with ``--record`` in 38 minutes on 8 cores, on the
bench of commit ad819e2 (below).

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 99.0%, branches 98.5%)
    PASS  mutants      2 of 2 items passed      (28 of 30, 19 of 20 caught)
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
          registers: 16536 of 17753 registers' next states proved equal to the RTL
          random: 0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  slack        36 of 36 items passed    (setup +63.6 ps at SS, hold +10.3 ps at FF)
    PASS  electrical   13 of 13 items passed    (worst slew 282.3 ps of 320)
    PASS  ir           2 of 2 items passed      (VSS 11.5 mV, 1.83%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================== ============ ============
Figure                                r07          r10
===================================== ============ ============
Verdict                               FAIL         PASS
``rtl`` registers unpaired            2032         0
Setup WNS at SS (ps)                  +52.0        +63.6
Hold WNS at FF (ps)                   +11.3        +10.3
Slew misses                           11           0
Synthesized cells (sign-off count)    96,687       96,678
Cell area (um2)                       16,439.8     16,456.2
Wire length (um)                      673,034      652,697
Workload power at SS (mW)             79.8         80.5
Control mutants caught                16 of 20     19 of 20
===================================== ============ ============

The layout picture is ``r10_final.png``, and ``r10_report_excerpt.json`` holds
the verdict, figures and item lines of the report, written from it by
``scripts/report_excerpt.py``.

Own checks on this layout
-------------------------

- Clock report: ``clk_core`` insertion 334.2 ps at SS (206.7 at FF), skew
  33.2 ps; ``clk_tx`` 95.8 and 8.0 ps; ``clk_rx`` 102.0 and 8.4 ps. Gates
  arrive at 97.6 to 107.0 ps (spread 9.4 ps), enable slack at least
  +521.3 ps at SS, and 88.9% of the ``clk_core`` flops are gated. PASS at SS
  and FF.
- Scan shift through all eight chains, 256 bits each: PASS.
- Four-state reset run on the RTL and the synthesized netlist: PASS.
- Utilization 59.32% (16,596.6 um2 of standard cells and taps, filler and
  decap left out, 5,243.4 um2 of macros, 36,818.3 um2 of core). SLVT share 7.02% (7,602 of 108,262).

Mutants
-------

The bench of commit ad819e2 ends ``reset_tx`` with a 2-cycle TX reset and
checks in ``adapt_edges`` that update 0, which runs with zero weights,
leaves all 24 taps unchanged. These catch survivors 100 (the TX flush flag
dropped at the release of a short reset) and 107 (a stale ``q`` word in the
gradient). The earlier failure of a 2-cycle TX reset was two faults of the
bench, which took the old TX log too early and expected no lost beats; the
interface note now states that up to 4 - n beats after a TX reset of n
cycles are lost.

Three survivors remain. We judge them equivalent in every legal use, by
reasoning and by running every bench run on a mutated copy, not by proof:

- 0, ``~capture_active`` stuck at 1 in ``capture_allowed``. A capture ends
  about 530 pairs after its start, grid points are at least 4096 pairs
  apart, and every restart clears the capture. The only window in which the
  two designs differ is the 1 to 3 cycles between streaming resuming and
  its restart pulse, and that start event aborts the capture in both.
- 22, chip enable of TX buffer 1 stuck at 1. Write enable is unchanged, so
  only idle reads are added. The adaptation engine reads the buffer only
  after its own read request, and a capture never uses the half that an
  update reads.
- 97, ``store_valid`` stuck at 1 for ``back_new``. The register also takes
  the partial sums of the back-propagation pass, but it is read only at
  slot cycle 37 and at the end of the slot, after its last write for every
  ``COLUMNS``.

Not checked
-----------

- The ``rtl`` check proves 16,536 of 17,753 next states. The rest (the
  adaptation engine's ``transpose_older``, the kernel's products and
  similar arithmetic) rest on its 64 random runs, and the equivalence check
  in CI proves the placed netlist equal to the RTL.
- The mutant survivors above have no formal proof of equivalence.
