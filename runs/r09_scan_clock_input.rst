..
   ==============================================================================
   r09_scan_clock_input.rst : scan clock input cells and the own checks
   ==============================================================================

========================================
r09: scan clock input and the own checks
========================================

1. Cause
========

Sign-off in run r08 gave ``scan_clk`` a mean arrival of 345.5 ps at SS in
shift mode, against 215.4 ps for ``core_clk``, although both pins stand
0.64 um apart at the north edge. The way from the port to the scan clock
multiplexer held a hold-class buffer and two INVx1:

.. code-block:: text

   scan_clk -> input518 (HB1xp67_ASAP7_75t_R) -> rebuffer4136 (INVx1_ASAP7_75t_R)
            -> rebuffer4137 (INVx1_ASAP7_75t_R) -> u_clock_reset.u_clock_mux.u_select/B1

``scan_clk`` is no clock in functional mode, so repair sized the path as
untimed data.

2. Fix
======

Before the tree is built, every buffer and inverter between the port and
the multiplexer becomes a BUFx4f or INVx4 in SLVT, under ``set_dont_touch``.
Only the port buffer stood there at that point, and no later repair added
cells to the path.

3. Result
=========

The results of the last whole sign-off of the two runs are compared below.

==================================  ==========================  ==========================
Figure                              r08                         r09
==================================  ==========================  ==========================
scan_clk mean arrival SS / FF       345.5 / 186.7 ps            217.4 / 134.0 ps
setup WNS SS / TT / FF              +38.0 / +197.7 / +257.6 ps  +30.7 / +194.3 / +253.4 ps
hold WNS func FF / shift FF         +10.3 / +3.2 ps             +8.3 / +8.3 ps
core_clk insertion / skew, SS       244.6 / 23.2 ps             248.1 / 29.3 ps
SRAM clock pins SS                  226.5 to 242.4 ps           223.3 to 248.1 ps
global route overflow               1 track, 1 M6 edge          0
placed cells                        37,483                      37,245
SLVT share                          10.9%                       13.1%
==================================  ==========================  ==========================

The global route and detailed route differ between the runs by the
placement's small changes, which also moved setup and the SLVT share.

4. Own checks on spoiled inputs
===============================

``make own-checks-fail`` runs each own check on a copy of the final layout
that must fail. All four failed as they must:

========================  ==========================================  =====================================================
Check                     Spoiled input                               Result
========================  ==========================================  =====================================================
clock report              every tree buffer made a BUFx2 (RVT)        core_clk 912.4 ps, skew 219.8 ps; axil_clk 795.1 ps
SLVT share                every RVT cell made its SLVT twin           76.4% of 37,245 cells
scan shift                one flip-flop's SI moved to another's net   chain 12 wrong from cycle 458 on, exit 1
four-state reset check    ``s_vec_tready``'s buffer fed by no driver  XCHECK unknown control outputs, exit 1
========================  ==========================================  =====================================================

The clock report of the spoiled layout runs on placement estimates, since
the extraction belongs to the unspoiled one.
