..
   ==============================================================================
   r06_first_signoff.rst : first clock tree, route and whole sign-off
   ==============================================================================

=================================================
r06: first clock tree, route and whole sign-off
=================================================

1. Run
======

The placement of the RTL with the joint reset on the AXI4-Lite registers
(revision of ``rtl/clock_reset.sv`` that ORs ``joint_reset`` into
``axil_reset``) was taken through the clock tree, global and detailed
routing, the final stage, the ECO stage and the GDS (``make gds``), and the
whole sign-off ran on it (``signoff run signoff/mdet.toml``, 18.5 minutes).

The verdict was SIGNOFF FAIL. The failing checks are listed below.

=============  ================================================================
Check          Item and figure
=============  ================================================================
slack          ``output_setup/func/SS`` -146 ps (TT -112, FF -95), 5 endpoints
electrical     ``slew/func/SS`` and ``slew/shift/SS``, 29 pins, worst 430 ps
               against 320 ps
electrical     ``port_buffers``, 7 scan outputs without a port buffer
structure      ``unread_input``, 13 inputs not listed under an allowance
gatesim        ``synth/*``, every run of the synthesized netlist from seed 2
record         no row in ``runs/signoff.csv``
=============  ================================================================

2. Causes
=========

The five setup misses run from a ``core_clk`` register to AXI4-Lite outputs
through one gate:

.. code-block:: text

   u_clock_reset.u_joint_sync.u_second_stage/QN (DFFHQNx2_ASAP7_75t_SL)  1239.96
   _31867_/Y (OA21x2_ASAP7_75t_SL)                                      1270.44
   s_axil_wready (out)                                                  1294.77
   output external delay                                   -940.00      1138.27
   slack (VIOLATED)                                                     -156.50

The outputs are gated by ``axil_reset``, which now holds ``joint_reset``
from ``core_clk`` registers. A ``core_clk`` edge in the middle of an
``axil_clk`` period leaves 941 ps to the capture edge, and the output budget
takes 940 ps of it, so no layout meets this path. Setup repair spent its
effort on it from placement on: the SLVT share was already 28.2% after
placement, against 8.2% in the placement of run r07, where the path is
gone.

The slew misses are all on the ``scan_en`` buffer tree (``rebuffer816``, an
INVx1 driving eleven INVx4 over 21 um). ``scan_en`` is held by case analysis
in both modes, so repair never buffered its tree, while sign-off limits its
slew. The scan outputs had no port buffer because stitching moves each
output onto the last flip-flop's QN net after the port buffers are placed.

The stage reports after routing were read without wires: the router's
extraction reaches the timer only through a SPEF file, so the figures of
the final and ECO stages in this run are not extracted figures.

3. Fix
======

The ``joint_reset`` path is in the RTL and is not fixed in layout. The
clock tree stage now gives every scan output without one a BUFx2 port
buffer, and repairs the ``scan_en`` tree with its case analysis lifted. The
final and ECO stages write the extraction as SPEF and read it for both
corners. The ECO stage counts the slews of the ``scan_en`` tree as misses.
Run r07 has the result.

4. Figures
==========

The main figures of the run are listed below. Slacks are sign-off's, and
clock figures are the clock report's on this layout's own extraction.

==================================  ==============================
Figure                              r06
==================================  ==============================
setup WNS SS / TT / FF              -146.0 / -112.2 / -94.5 ps
setup TNS SS                        -710 ps over 5 endpoints
hold WNS func SS / TT / FF          +21.5 / +13.3 / +7.6 ps
hold WNS shift FF                   +5.7 ps
core_clk insertion SS / TT / FF     241.5 / 181.7 / 154.3 ps
core_clk skew SS / TT / FF          20.4 / 15.3 / 17.5 ps
SRAM clock pins SS                  229.4 to 238.5 ps
axil_clk insertion SS               235.5 ps, skew 3.2 ps
global route overflow               0
router violations (sign-off)        0
drc, lvs                            pass, pass
placed cells                        36,096
cell area                           5,619 um2
utilization (sign-off basis)        78.3%
SLVT share                          26.4%
IR drop                             1.13%
power                               62.05 mW (47.5 mW in SRAMs)
==================================  ==============================

The router reported four M4 spacing markers between the obstructions of
back-to-back SRAM pairs, 20 nm apart (x = 44.26 to 44.28 um and 87.41 um in
both rows). Sign-off's routing check does not count them, but they are real
and come from the floorplan.
