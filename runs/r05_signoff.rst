r05: whole sign-off of the routed layout
========================================

Commit a72ca43 rebuilt the layout with the three fixes of r04 (net names of
the clock buffers, the ECO's parasitics read back for each corner, a 20%
margin on slew and capacitance in design repair). Synthesis of commit
3c6f11e gave the same netlist, so the layout also stands for that commit. The
whole sign-off ran in both modes at SS, TT and FF in 30.5 minutes on 8 cores.

Every layout, timing and logic check passed all of its measured items. The
verdict was still FAIL, because 21 rows of the pending list named checks
that no longer fail, and the bench, coverage, mutants, gatesim, goals and
record checks stayed open. Those rows are now gone from the list.

::

    pass setup/func/SS: 0.054855 ns, u_filter1.b_part[1][3][0][0]$_DFF_P_/QN to u_filter1.c_imag[29]$_DFF_P_/D
    pass hold/func/FF: 0.010447 ns, rx_in_tdata[29] to u_ingress.u_rx_fifo.u_write.ram_wdata[29]$_DFFE_PP_/D
    pass slew/func/TT: 33.106 ps (at most 60), u_adapt.u_rls.term[2][9]$_DFFE_PP_/CLK; 0 of 17753 pins over
    pass port_skew/func/SS/clk_core: 0.01334 ns (at most 0.05555); 0 of 220 port registers over
    pass total: 80.1 mW on the run test=workload, mode func, corner SS
    pass drop/VDD: 1.1713 % (at most 2), 7.38 mV at u_egress.u_rx_fifo.u_ram.u_macro (212.854, 129.216)
    pass drop/VSS: 1.8203 % (at most 2), 11.5 mV at u_ingress.u_rx_fifo.u_ram.u_macro (212.854, 157.296)
    pass deck: ran 258 rules (drc_violations 0, drc_stock_markers 90125)
    pass opens: 0 of 121408 signal nets open
    SIGNOFF FAIL im2c (not signed off): 3 passed; failed: equiv, rtl, structure, ... (pending rows);
      open: bench, coverage, mutants, gatesim, goals, record

Per clock, from the flow's own timing of the final SPEF read for each corner
(TNS is 0 everywhere):

========== ============ ============ =========== ===========
Clock      Setup SS     Setup FF     Hold SS     Hold FF
========== ============ ============ =========== ===========
clk_core   +43.2 ps     +299.4 ps    +36.6 ps    +13.4 ps
clk_tx     +3,295.5 ps  +3,751.3 ps  +38.4 ps    +9.5 ps
clk_rx     +8,618.5 ps  +8,967.0 ps  +34.1 ps    +8.4 ps
========== ============ ============ =========== ===========

Sign-off's own extraction gave +54.9 ps of setup at SS and +10.4 ps of hold
at FF. The ECO found one hold miss of -0.4 ps after routing and repaired it,
rerouting 539 nets.

=================================== =========== ===========
Figure                              r04         r05
=================================== =========== ===========
Setup WNS, SS (sign-off)            +22.0 ps    +54.9 ps
Hold WNS, FF (sign-off)             +7.2 ps     +10.4 ps
Slew misses after extraction        30          0
Nets without parasitics             34          0
clk_core insertion, SS (flow)       307.4 ps    310.5 ps
clk_core skew, SS (flow)            37.3 ps     37.2 ps
Regional gates, SS (flow)           88.5-97.9   90.7-100.4
Static drop VDD / VSS (sign-off)    not run     7.4 / 11.5 mV
Power, workload at SS               not run     80.1 mW
Cell area (sign-off)                16,229 um2  16,450 um2
Utilization (sign-off)              58.6%       59.3%
SLVT share (flow)                   not run     4.6%
=================================== =========== ===========

.. image:: r05_routed.png

The picture shows the cells, the macros and the routed clock nets.

Open
----

- The drop on VSS is 11.5 mV against 12.6 mV, at the RX ingress FIFO in
  the north-east corner, where sign-off adds 2 mW to the macro's own Liberty
  power (56.6 mW of macros in all). A denser macro grid (M5 at 1.08 um) did
  not lower the drop there in the flow's analysis; M6 at 2.7 um lowered the
  logic's drop by 1.6 mV. Neither is built.
- Hold at FF has 8 to 13 ps in hand, mostly on paths into the fakeram
  write-data pins (50 ps of hold time) and into the RX FIFO write register.
- The bench, and with it coverage, mutants, the gate-level runs and two
  goals, fails on the RTL in eleven of twelve runs.
