r22: release 1.3 from a clean checkout, SIGNOFF PASS at both grades
===================================================================

This is the release run of release 1.3. It built commit 51efdec from a clean
clone of main, with ``build/`` linked to a new, empty folder (0 entries at the
start; ``signoff lock`` passed with 10 locked files and no pending row, and
``tb/pending`` was empty), at r21's thread count:

::

    make signoff THREADS=6 SIGNOFF_OPTIONS=--release

Commit 51efdec is the tree of r21's plain ``make signoff`` (09ae4ea) with
documents, a comment and one new target: ``make signoff`` now first checks
that every program it runs is installed (``make signoff-programs``). The RTL,
constraints, flow scripts and testbench are those of r21, and the corrected
``tb/im2c_tb.sv`` (sha256 ccd28b25…) is the locked copy.

``make signoff`` checked the 23 programs, ``PYTHON_EXE`` and ``FLOW_HOME``,
synthesized the RTL, built the layout to GDS (14:37 to 14:41 UTC), wrote the
hand-off views of both grades (to 14:47), ran the whole sign-off of
``signoff/im2c_1g.toml`` (to 15:25) and of ``signoff/im2c.toml`` (to 16:02)
under the release bars, and then every own check of its list at both grades
(to 16:52). The command took 2 h 14 min and ended with exit status 0; a CI run
of the same commit ran beside it for its first 20 minutes.

Sign-off
--------

Both configurations ended in SIGNOFF PASS with nothing pending (report
excerpts in ``r22_report_excerpt.json``)::

    PASS  slack        36 of 36 items passed    (setup +57.0 ps at SS, hold +17.4 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 11.62 mV, 1.85%; VDD 8.22 mV)
    PASS  mutants      2 of 2 items passed      (28 of 30, control 19 of 20; survivors 0, 13, 97)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed    (setup +164.7 ps at SS, hold +17.4 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 10.53 mV, VDD 7.44 mV)
    PASS  mutants      2 of 2 items passed      (29 of 30, control 19 of 20; survivors 0, 97)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against r21
-----------

The runs repeat at a fixed thread count, and they did. Every figure of both
sign-off reports equals r21's to the last digit written (105 figures each),
but one: ``rtl_simulation_s``, the wall time of the RTL simulation (15.18
against 14.77 s at 1 GHz, 13.19 against 16.68 s at 900 MHz), which is a
run time, not a result of the design. Every check item reads as in r21 but
two kinds: the lock item counts 10 locked files (r21: 9, while the
testbench was out of the lock), and the record check, not applicable in
r21's ``--record`` run, passes here with each of its 17 figures equal to
the recorded one. ``runs/signoff.csv`` is therefore unchanged: sign-off
writes it only with ``--record``, which a release run does not take, and
r22's figures are the ones that r21 wrote there.

The final DEF and every view but the GDS are byte for byte those of the
tree of 09ae4ea, built earlier on this machine. The GDS differs only in the
date fields of its 299 library and structure headers (the same SHA-256 with
those fields zeroed).

Own checks
----------

All passed at both grades:

- utilization 60.06% (cells 14,993.5 um2, macros 5,243.4 um2, core
  33,693.0 um2); thresholds RVT 83,407, LVT 15,863, SLVT 4,355 (4.20%) of
  103,625 cells;
- scan shift through the 8 chains of the final netlist, 256 bits each, 0
  wrong; the four-state reset runs on the RTL and on the final netlist;
- clock report at SS and FF, 0 misses at 1 GHz and at 900 MHz: ``clk_core``
  insertion 320.1 / 202.7 ps and skew 54.3 / 34.0 ps (SS / FF), ``clk_tx``
  98.4 / 57.1 ps and 7.8 / 5.5 ps, ``clk_rx`` 98.9 / 57.8 ps and 7.3 / 5.3 ps;
  gate arrival 94.9 to 109.4 ps at SS, spread 14.5 ps; least enable slack
  +469.9 ps at 1 GHz and +577.6 ps at 900 MHz (SS), least enable hold slack
  +148.0 ps (FF); gated share 88.0%;
- ``make ir-rails`` at 900 MHz: VDD 7.443 mV (at most 8.241), VSS 10.530 mV
  (at most 11.276);
- ``make check-frozen``: die, 224 signal pins and their order, 68 supply pin
  shapes, 68 straps and 1,725 strap vias on M8 and M9 as in release 1.2;
- ``make bench-grades``: 72 of 72 runs at 1.000 ns and 72 of 72 at
  1.111 ns, seeds 1 to 6 (streaming 5.98 at four seeds and 6.01 at two at
  1.000 ns, 5.98 at one and 6.01 at five at 1.111 ns, as in r21's tree);
- ``make bench-status-edges``: 0 rule misses in 24 runs;
- ``make bench-poll-sweep``: 155 pairings recorded right, 0 wrong at both
  periods; ``make bench-poll-sweep-1.2``: release 1.2's testbench records 15
  wrong at both periods and fails, as it must;
- ``make bench-egress-fill``: 16 rounds pass at both periods;
- ``make bench-planted``: the clean RTL passes every run; ``start_rx_late``
  and ``start_pair_late`` fail 11 of 12 runs at both periods; all four
  planted faults fail the sweep;
- the capture-gate probe on the RTL and on the final netlist (4 runs each),
  and the core reset at the 28 points of the abort window, for the TX and
  kernel stops;
- the survivor proofs: ``adapt_back_new`` and ``control_capture_start``
  prove and cover, and both wrong properties fail, as they must;
- ``make views-check``: every view of both grades read back (VIEWS CHECK
  PASS).

Hand-off views
--------------

Written by ``make views`` in this run (``build/flow/views``) and read back by
``make views-check``:

============================ ============= ===============================
View                         Bytes         Content
============================ ============= ===============================
``im2c.gds``                 148,909,116   layout, cells and macros merged
``im2c.lef``                 39,493        abstract
``im2c.v``                   21,136,650    final netlist
``im2c.spef``                118,170,500   parasitics
``im2c_slow.lib``            609,251       timing model at SS
``im2c_fast.lib``            598,298       timing model at FF
``im2c_func.sdc``            125,457       functional constraints, 1 GHz
``im2c_shift.sdc``           125,476       shift constraints, 1 GHz grade
``im2c_clock_gates.csv``     5,992         regional gate report, 1 GHz
``im2c_func_900.sdc``        125,457       functional constraints, 900 MHz
``im2c_shift_900.sdc``       125,476       shift constraints, 900 MHz grade
``im2c_clock_gates_900.csv`` 5,992         regional gate report, 900 MHz
============================ ============= ===============================

Each timing model was written in a session of its own with one corner
loaded, from constraints without a driving cell on the ports.

Files
-----

``r22_report_excerpt.json`` holds the verdict, figures and item lines of
both reports, written by ``scripts/report_excerpt.py`` from each
configuration's ``report.json`` and joined under the configurations' names.
``r22_final.png`` is the layout picture (``make final-image`` in the release
clone), the same layout as r20 and r21.

Release 1.3 is signed off on this run.
