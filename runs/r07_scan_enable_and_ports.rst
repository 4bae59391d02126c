..
   ==============================================================================
   r07_scan_enable_and_ports.rst : scan enable slew, scan port buffers, extraction
   ==============================================================================

=====================================================
r07: scan enable slew, scan port buffers, extraction
=====================================================

1. Cause
========

Run r06 failed sign-off's electrical check on the ``scan_en`` buffer tree
and on the scan output ports, besides the ``joint_reset`` path of the RTL:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst rebuffer990/A 0.43 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[10], ...

Repair leaves nets under case analysis alone, and ``scan_en`` is held in
both modes, so its tree kept an INVx1 driving eleven INVx4. The scan outputs
sit on the QN nets of the last flip-flops, behind no buffer. The stage
reports after routing had been read without wires, since the extraction
reaches the timer only through SPEF.

2. Fix
======

The clock tree stage gives each scan output without one a BUFx2 port buffer
(ten were needed in this netlist) and repairs the ``scan_en`` tree with its
case analysis lifted, at a slew margin of 20%. The final and ECO stages
read their extraction back as SPEF for both corners. The ECO stage counts
slew misses with the case analysis lifted too: it found 17 on the routed
tree and repaired them, and reads 0 after its round.

The RTL was revised between the runs: the AXI4-Lite ports are gated by
their own synchronizer, which removes the ``core_clk`` path to their
outputs.

3. Result
=========

The whole sign-off (18 minutes) passed every check but ``structure``, whose
13 unread inputs are ignored by the interface specification and were then
listed under an allowance in the sign-off configuration. The two runs are
compared below.

==================================  ==========================  ==========================
Figure                              r06                         r07
==================================  ==========================  ==========================
setup WNS SS / TT / FF              -146.0 / -112.2 / -94.5 ps  +38.1 / +197.0 / +257.8 ps
hold WNS func SS / TT / FF          +21.5 / +13.3 / +7.6 ps     +23.0 / +15.5 / +8.0 ps
hold WNS shift FF                   +5.7 ps                     +0.2 ps
slew misses at SS                   29                          0
scan outputs without a buffer       7                           0
core_clk insertion / skew, SS       241.5 / 20.4 ps             244.9 / 23.4 ps
global route overflow               0                           1 track, 1 M6 edge
router violations (sign-off)        0                           0
placed cells                        36,096                      36,640
cell area                           5,619 um2                   5,621 um2
SLVT share                          26.4%                       11.1%
IR drop                             1.13%                       0.95%
power                               62.05 mW                    61.36 mW
==================================  ==========================  ==========================

Hold in shift mode fell to +0.2 ps on the paths from ``s_axil_wdata`` to the
staging registers, because shift mode times the functional inputs from the
mean arrival of all ``scan_clk`` registers, which comes before that of the
AXI4-Lite registers behind their clock gate. Run r08 takes that up. The
single M6 overflow lies over the north Gram row at (124.3, 107.2) um, and
the detailed router closed it. A trial global route of the clock tree of
run r08 with M6 held back by 0.15 in place of 0.25 had no overflow but left
0.7% of the die above what detailed routing can fill, so the setting stayed.
