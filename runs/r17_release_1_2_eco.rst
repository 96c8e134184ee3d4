r17: release 1.2, the functional ECO on the routed database of 1.1, recorded
============================================================================

Release 1.2 aborts a capture that the stopped kernel can no longer complete
and closes the capture clock gate (interface note, section Capture abort when
the kernel stops). The change is the RTL patch ``eco/capture_abort.patch``
on the locked RTL of 1.1, and the ECO stage carries it into the routed
database of 1.1 (specification, section Functional ECO for release 1.2).
This run rebuilt both from a clean clone of commit 7bcb25e on an empty build
folder with ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``: the layout
of 1.1 from synthesis, the ECO, the views, the ECO's whole sign-off and the
own checks. The 1.1 database came out equal to r15's byte for byte, and the
ECO layout equal to the one built in the working tree.

::

    PASS  frozen       7 of 7 items passed      (43 frozen.except names, each matching a removed cell)
    PASS  equiv        6 of 6 items passed      (against the synthesis of the patched RTL)
    PASS  rtl          7 of 7 items passed      (15,166 of 16,426 registers proved, 0 differences in 64 random runs)
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed      (lines 98.99%, branches 98.47%)
    PASS  mutants      2 of 2 items passed      (29 of 30, 19 of 20 caught)
    PASS  slack        36 of 36 items passed    (setup +48.0 ps at SS, hold +15.9 ps at FF)
    PASS  electrical   13 of 13 items passed    (worst slew 263.1 ps of 320, 0 ports without a buffer)
    PASS  ir           2 of 2 items passed      (VSS 11.3 mV, 1.79%; VDD 8.24 mV)
    PASS  goals        14 of 14 items passed    (cells_added 155, cells_removed 43, cells_moved 0)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS im2c-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's sign-off configuration (``signoff/im2c_eco.toml``) includes the
locked limits and the goals of 1.1, judges the patched RTL and its
synthesis, and keeps the ports, pins, pin order, outline, clock tree and
placement of the 1.1 database, with the 43 removed cells as the only
exceptions.

Cones
-----

The patch changes the next state of eight registers (``flow/eco_registers.txt``):
``u_capture.active``, ``u_control.restart_pending``, ``restart_q``,
``enable_q[3]`` and the four bit 1 registers of the response queue. The cone
script gives every net of the start netlist and of the patched synthesis a
structural key and copies only the cells above the nets that the database
already has:

============================ ========= ===================================
Register                     new cells cone's root
============================ ========= ===================================
``u_capture.active``         42        new net
``u_control.restart_pending`` 38        new net
``u_control.restart_q``      1         new net
``u_control.enable_q[3]``    3         new net
``u_control.out_data[0][1]`` 56        new net
``u_control.out_data[1][1]`` 6         new net
``u_control.out_data[2][1]`` 6         new net
``u_control.out_data[3][1]`` 3         new net
============================ ========= ===================================

155 cells were added and 43 cells of the old cones, which then drove
nothing, were removed. No start cell moved or changed its master, the
placement legalized only the new cells (every start cell locked), and 620
nets were routed again (sign-off's count; the ECO stage destroyed the wires
of 417 nets, and the router took up some of their neighbours). The stage
took 47 s on 8 threads. The picture marks each added cell with a red ring;
most sit in control, between the response queue and the restart logic, and
a few near the capture unit.

.. image:: r17_final.png

Trials before this run
----------------------

Two trial ECOs on the working tree decided the stage's present form:

- The first trial let the new cones read the input port ``msg_out_tready``
  directly, since its net had the port's key. Sign-off's electrical check
  failed (``port_buffers: 1 ports meet logic with no buffer``). The cone
  script now takes a port's buffered net.
- The second trial let the repair after placement buffer any net. It put 23
  buffers on nets of 1.1 whose slew it estimated near the limit, and one of
  them cut ``u_ingress.u_delay.out_data[4]`` from its far loads, which took
  the fast-corner hold of an unchanged path to ``u_filter0.history[0][4]``
  from +34.9 to +4.5 ps (sign-off read +3.5 ps). The repair now sees start
  nets as untouchable; it found nothing to mend on the new nets, and hold
  is back at +15.9 ps.

Paths before and after
----------------------

Worst setup at SS and hold at FF into the changed registers and the capture
gate's enable (``make eco-paths``, extracted parasitics):

============================= ========= ========= ========= =========
Endpoint                      setup     setup     hold      hold
                              before    after     before    after
============================= ========= ========= ========= =========
``u_capture.active``          +399.0    +395.6    +50.4     +68.2
``u_control.restart_pending`` +398.3    +154.0    +75.3     +38.8
``u_control.restart_q``       +582.2    +608.7    +59.7     +52.8
``u_control.enable_q[3]``     +597.6    +552.4    +95.6     +107.6
``out_data[*][1]``, worst     +81.7     +86.3     +33.4     +39.0
capture gate enable           +629.5    +567.2    +175.3    +201.3
============================= ========= ========= ========= =========

The worst path of the block is unchanged: setup +48.0 ps at SS in
``u_filter1`` and hold +15.9 ps at FF, as in r15.

Figures
-------

===================================== ============ ============
Figure                                r15 (1.1)    r17 (1.2)
===================================== ============ ============
Synthesized cells (sign-off)          81,088       81,292
Cell area (um2)                       14,435.6     14,445.1
Utilization after routing             58.81%       58.84%
Setup WNS at SS, func (ps)            +48.0        +48.0
Hold WNS at FF, both modes (ps)       +15.9        +15.9
``clk_core`` insertion at SS (ps)     303.3        304.4
``clk_core`` skew at SS (ps)          42.2         42.8
Gate arrival at SS (ps)               97.6-103.3   98.1-103.9
Gate spread at SS (ps)                5.7          5.8
Enable setup slack at SS (ps)         >= +511.5    >= +510.3
Enable hold slack at FF (ps)          >= +146.2    >= +146.2
``clk_core`` insertion at FF (ps)     192.4        193.5
``clk_core`` flops behind a gate      88.0%        88.0%
SLVT share                            3.68%        3.68%
Workload power at SS (mW)             81.6         81.6
VSS drop at SS (mV)                   11.3         11.3
VDD drop at SS (mV)                   8.24         8.24
===================================== ============ ============

The synthesized count is that of the patched RTL's synthesis, which the
``equiv`` check compares with; the layout itself carries 155 cells more and
43 fewer than 1.1's. The clock tree's cells, places and sinks are frozen, but
the router moved some clock wires around the rerouted nets, which moved
``clk_core`` insertion by 1.1 ps and skew by 0.6 ps. The workload streams
throughout, so its power did not change.

Own checks
----------

All own checks ran on the ECO layout and netlist: the clock report at SS and
FF (figures above), scan shift through the 8 chains of 256 bits, the
four-state reset runs on the patched RTL and on the ECO's final netlist,
utilization and threshold shares, the except list against the removed cells,
the paths above, and the capture-gate probe on the patched RTL (pass), on
the 1.1 RTL (fails on the stalled capture and the open gate, as it must) and
on the ECO's final netlist (pass). The hand-off views of the ECO database
were read back.

After this run we found that the ECO stage left every start cell that it had
locked for the placement at the status LOCKED, which the DEF writes as
FIXED. Commit 50d084f sets them back to PLACED; the layout built from it
differs from this run's only in that status, so every figure here stands.

Not run here: the unit proofs of the mutant survivors (``make eco-formal``,
added after this commit and run in the release run), and the extended
comparison runs of the design review.
