r07 and r08: whole sign-off of the frozen RTL, and the slew ECO
===============================================================

Commit b3da4d3 froze the RTL (after the two fixes of the four-state reset
run and the ``tx_switch`` run) and fixed the outline at 218.268 x 172.530 um.
The layout was rebuilt from synthesis and the whole sign-off ran with
``--record`` in 38 minutes on 8 cores.

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 99.0%, branches 98.5%)
    PASS  mutants      2 of 2 items passed      (28 of 30, 16 of 20 caught)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed    (setup +52.0 ps at SS, hold +11.3 ps at FF)
    PASS  ir           2 of 2 items passed      (VSS 11.5 mV, 1.83%)
    PASS  drc          3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
          slew/func/SS: 11 pins over; worst u_filter0.a_tap[0][2]$_DFF_P_/SE 0.3246 ns (at most 0.32)
    FAIL  rtl          5 of 6 items passed
          registers: 364 of 15721 registers' next states differ from the RTL
    SIGNOFF FAIL im2c (not signed off): 26 passed; failed: rtl, electrical

Slew
----

The 11 pins are the scan enable pins of one net in filter 0, driven by an
INVx1 that repair had left. The flow's own extraction had them under the
limit, so neither the repair nor a first ECO with a 10% and then a 30% slew
margin touched that net (r08 still showed 324.6 ps). The ECO stage now also
upsizes every single-strength driver of scan enable pins to its x2 twin
(129 nets rerouted, router clean, setup and hold unchanged at +42.4 and
+11.1 ps in the flow's timing).

===================================== ========== ==========
Figure                                r07        after ECO
===================================== ========== ==========
Slew misses (sign-off, SS)            11         0 (r09)
Driver of ``net1500``                 INVx1      INVx2
===================================== ========== ==========

r09, ``--only electrical,slack,routing`` on the layout after this ECO:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

rtl
---

All the differing registers are fed by 2032 array registers that the RTL
reader and synthesis name differently (``u_filter0/1.b_part``,
``u_adapt.u_i``, ``u_q``, ``y_i``, ``y_q`` and the columns' ``operand_b``).
The equivalence checker proves the placed netlist equal to the RTL in CI,
and sign-off's ``equiv`` proves the final netlist equal to the synthesized
one. The item stands in ``signoff/pending``; keeping the array registers'
names through synthesis, or a ``[[retimed]]`` list, was not tried.
