..
   ==============================================================================
   r08_shift_hold_signoff.rst : shift-mode hold margin and the passing sign-off
   ==============================================================================

==================================================
r08: shift-mode hold margin and a passing sign-off
==================================================

1. Cause
========

In run r07 hold in shift mode was met by 0.2 ps at the fast corner, on the
paths from ``s_axil_wdata`` to the AXI4-Lite staging registers:

.. code-block:: text

   Startpoint: s_axil_wdata[21] (input port clocked by scan_clk)
   Endpoint: u_axil_regs.staging[21]$_SDFFE_PP0P_
                                           0.0002   slack (MET)

Shift mode times these inputs from the mean ``scan_clk`` arrival over all
registers, ahead of the registers behind the ``axil_clk`` gate, while the
layout stages repair hold in functional mode alone, where the same paths
had 8 ps.

2. Fix
======

Hold repair after the clock tree runs with 10 ps more hold uncertainty on
``axil_clk`` (18 ps in place of 8), and the constraints are read again after
it. This added 68 hold buffers. The outline was frozen by the floorplan
stage in the same revision (172.962 x 115.290 um of core).

3. Result
=========

The whole sign-off (19.4 minutes, with ``--record``) gave SIGNOFF PASS, with
28 checks passed and none open. The figures are listed below.

==================================  ==========================  ==========================
Figure                              r07                         r08
==================================  ==========================  ==========================
setup WNS SS / TT / FF              +38.1 / +197.0 / +257.8 ps  +38.0 / +197.7 / +257.6 ps
setup TNS                           0                           0
hold WNS func SS / TT / FF          +23.0 / +15.5 / +8.0 ps     +23.0 / +15.4 / +10.3 ps
hold WNS shift SS / TT / FF         +23.0 / +10.3 / +0.2 ps     +23.0 / +14.2 / +3.2 ps
core_clk insertion SS / TT / FF     244.9 / 186.5 / 157.8 ps    244.6 / 186.4 / 157.6 ps
core_clk skew SS / TT / FF          23.4 / 19.3 / 21.4 ps       23.2 / 19.8 / 21.7 ps
SRAM clock pins SS                  227.2 to 243.3 ps           226.5 to 242.4 ps
axil_clk insertion / skew SS        243.8 / 2.5 ps              243.1 / 2.4 ps
scan_clk insertion SS (shift)       338.2 ps                    345.5 ps
clock pin slew TT (sign-off)        32.1 ps                     32.1 ps
global route overflow               1 track, 1 M6 edge          1 track, 1 M6 edge
router violations (sign-off)        0                           0
drc violations                      0                           0
placed cells                        36,640                      37,483
cell area                           5,621 um2                   5,670 um2
utilization (sign-off basis)        77.9%                       78.2%
SLVT share                          11.1%                       10.9%
IR drop                             0.95%                       0.95%
power                               61.36 mW                    61.37 mW
==================================  ==========================  ==========================

Clock figures other than sign-off's are from the clock report on the
layout's own extraction. The shift-mode margin of 3.2 ps is still thin, and
shift hold is not repaired in its own mode. The router's own checker still
marks four M4 spacings of 20 nm between the obstructions of back-to-back
SRAM pairs, which sign-off's routing check does not count.
