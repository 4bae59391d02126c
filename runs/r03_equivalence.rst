..
   ==============================================================================
   r03_equivalence.rst : equivalence of the CI netlist with the RTL
   ==============================================================================

==================================
r03: equivalence of the CI netlist
==================================

1. Cause
========

The first proof of the stitched netlist of global placement against the RTL
ended without an answer after its budget. The finding list of the reference
held one x of the RTL, a read that can pass the end of an array in the
sequencer (``rtl/sequencer.sv`` line 49, ``available`` of 53 entries). The
RTL gives x there and synthesis takes any value, so under a rule that the
netlist must match every value of that x the proof cannot close.

2. Fix
======

The job now treats an x of the reference as a don't-care whenever the
finding list names an x, an undriven net or a case pragma, and prints those
findings. The proof of the synthesized netlist alone took 7 s with that
setting, and that of the stitched placement netlist 8 s.

3. Result
=========

The table compares the two jobs.

=======================  ======================  ======================
Item                     before                  after
=======================  ======================  ======================
x of the reference       must match any value    don't-care
budget                   1,800 s                 1,800 s
time                     600 s, no answer        8 s
verdict                  undecided (fails)       equivalent
=======================  ======================  ======================

The tool's own lines are kept in ``tools/README.rst``. The read past the end
stays an RTL finding: with 64 entries, or an index that cannot pass 52, the
don't-care would not be needed.
