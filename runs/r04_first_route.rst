r04: clock trunk, first routed layout and first whole sign-off
==============================================================

Commit 3aceb0c took the placed design (96,557 cells from synthesis, two
columns) through the planned clock trunk, routing, the timing ECO, filler
cells and the GDS, and ran the whole sign-off on it in both modes.

Clock trunk
-----------

The first tree, with every gate and tap tree built alone by the tree
builder, left the taps early and the small gated regions between them:

::

    clock, corner, branch           sinks      min      max     skew
    clk_core slow                   17065    192.3    296.6    104.3
      clock_tap_centre                 78    196.0    231.5     35.5
      clock_tap_east                 1497    213.7    222.6      8.9
      u_cg_adapt.u_icg               9046    273.8    279.1      5.3
      u_cg_filter1.u_icg             2010    279.7    287.7      8.0

A leaf that also drove both 256x128 buffers (25 fF each) had a slew of
121.6 ps at its registers. We made three changes:

- Each branch short of the latest one gets BUFx4 buffers in series at its
  root until its mean latency at SS is within 10 ps (15 buffers).
- Each macro clock pin gets its own buffer, driven from the parent net of
  the nearest leaf buffer, so that no leaf carries a macro pin.
- The regional gates are ICGx4, not the wrapper's ICGx1.

=========================== ========= =========
clk_core at SS (estimated)  Before    After
=========================== ========= =========
Insertion delay             296.6 ps  306.3 ps
Skew                        104.3 ps  34.1 ps
Worst clock-pin slew        121.6 ps  46.6 ps
Gate clock pins             82-91 ps  82-91 ps
=========================== ========= =========

Power grid
----------

The flow's static analysis of the first routed layout (vectorless, 167 mW of
logic, the specification's macro powers) dropped 27.6 mV on VDD against the
12.6 mV limit. The mesh was tightened as the floorplan note describes (M5
at 1.8 um, M7 at 5.4 um, M8 and M9 at 10.8 um), for 8.1 mV on VDD and 8.8 mV
on VSS at 178 mW.

Sign-off
--------

The run took 25.5 minutes on 8 cores. Timing, DRC and the clock checks
passed their items; the rest failed on rows of the pending list that no
longer fail, or could not run:

::

    pass setup/func/SS: 0.021964 ns, u_kernel.a_wi[10]$_DFF_P_/QN to u_kernel.b_i_high[25]$_DFF_P_/D
    pass hold/func/FF: 0.007198 ns, u_capture.rx_wdata[29]$_DFFE_PP_/QN to u_capture.u_rx_buf_0.u_macro/wd_in[29]
    error run: yosys exited with 1: final.v:123507: ERROR: Cannot add cell `\clock_delay_0'
      because a signal with the same name was already created
    fail slew/func/SS: 30 pins over; worst load_slew17609/A 0.3759 ns (at most 0.32),
      u_control.word_address[1]$_DFFE_PP_/SE 0.3729 ns (at most 0.32)
    figures: drc_violations 0, router_violations 0, clock_skew_ns 0.0339, utilisation_pct 58.64

- The clock scripts gave each new buffer and its output net one name, which
  the netlist reader refuses. rtl, structure, crossings, equiv, power, ir,
  parasitics and the final gate-level runs could not run. The nets are now
  named ``<buffer>_out``.
- 30 pins of the ``scan_en`` tree were over the 320 ps slew limit after
  extraction, where the estimates had them under it. Design repair now keeps
  a 20% margin on slew and capacitance.
- The ECO extracted the layout in a session of two corners, which annotated
  neither corner: it saw -45 ps of hold at FF that did not exist, and its
  repair gave away setup down to +6.5 ps. It now reads the extracted SPEF
  back for each corner and repairs only the kind of check that fails.

Note that ``make final-utilization`` rebuilt the layout at 00:11 while this
run was still in its DRC and routing checks, so those two checks may have
read the next layout (r05).

======================= ========== ==========
Figure                  Flow       Sign-off
======================= ========== ==========
Setup WNS, SS           +6.5 ps    +22.0 ps
Hold WNS, FF            +6.9 ps    +7.2 ps
Global route overflow   6 tracks   not judged
Router DRC markers      0          0
KLayout DRC markers     not run    0
Cell area               not run    16,229 um2
Utilization             not run    58.6%
======================= ========== ==========

The overflow of global routing was 6 tracks on 6 gcell edges of M3 and M4
(0.1% of the die), which detailed routing cleared.

Not checked
-----------

Power, IR drop, equivalence and the final gate-level runs did not run, for
the naming fault above. The bench fails eleven of its twelve runs on the
RTL, which is not a layout matter.
