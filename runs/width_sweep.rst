..
   ==============================================================================
   width_sweep.rst : cell count against the estimate width
   ==============================================================================

======================================
Run: cell count against estimate width
======================================

1. Run
======

The RTL of the first complete revision was synthesized at the slow corner
with the project's synthesis script at each end of the accepted range of
the estimate width W and at the planned 8 bits. Only the default of
``ESTIMATE_WIDTH`` in ``rtl/mdet.sv`` differed between the runs. The
standard-cell area is the total less the 14 macros (9,831.4 um2).

2. Result
=========

The counts are listed below.

=====  ========  ==========  ==================
W      Cells     Flip-flops  Standard-cell um2
=====  ========  ==========  ==================
6      23,224    6,606       3,523.2
8      26,554    6,974       3,958.4
10     29,409    7,342       4,333.0
=====  ========  ==========  ==================

The specification plans about 50,000 cells. No width in the accepted range
comes near it: the widest, W = 10, gives 29,409 cells, 59% of the plan, and
it is the nearest. W is therefore set to 10. The remaining gap is not
closed by padding or by added function. Scan, the clock tree and hold
repair add cells after synthesis (placement of the W = 8 netlist already
held 28,676 cells), but not enough to reach the plan, so the block stays
at about 60% of the planned size, and its outline is set from this
netlist.

3. Follow-up
============

The test cases were generated again at W = 10, with the constellation
levels and projector knots scaled by four, and the model's detection check
then gave 1.000 of QPSK and 0.934 of 16-QAM symbols right on a 16 x 8
channel at 30 dB. All eleven bench runs passed at W = 10 in sign-off's bench
check.
