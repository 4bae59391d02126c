..
   ==============================================================================
   bench_loop_assertion.rst : loop assertions across resets and on bad designs
   ==============================================================================

=================================================
Bench: loop assertions across resets and faults
=================================================

1. Cause
========

The RTL checks the requirement 2 loop with two assertions in ``mac_array``:
8 edges from the last operand of row k in lane k to the broadcast register,
and 9 to the operand register of lane 0. In the four-state simulator the
first version fired after every core reset of minimum length, and the Gram
store's fill check fired before reset had acted, while every bench check
passed:

.. code-block:: text

   Scope: mdet_tb.dut.u_mac_array.g_loop_check[k].loop_to_broadcast   (core_reset, reset_sweep)
   Scope: mdet_tb.dut.u_gram_store...fill_meets_load                   (471 ps, every run)

Its look-back tested the reset only at the first sample of the window, and
``disable iff (reset)`` does not disable an attempt while the reset is
still unknown.

2. Fix
======

Each look-back also requires no reset in the cycle before the check. Since
a reset lasts at least 8 cycles, a reset that meets the window shows at one
of the two samples. An unknown reset now disables the attempt
(``disable iff (reset !== 1'b0)``). A forward form with ``|-> ##8`` was
tried first and refused by Verilator (an implication with a sequence is
unsupported there).

3. Result
=========

The four-state simulator was run on the RTL with the bench runs
``workload``, ``core_reset``, ``reset_sweep`` and ``joint_reset``, and on two
copies of the RTL with a deliberate fault, each with the run ``registers``.
The results are listed below.

==================================================  ================  ====================================
Design                                              Exit, bench       Assertions fired
==================================================  ================  ====================================
RTL, four runs                                      0, BENCH PASS     none
broadcast row one stage early (update unit)         1                 loop_to_broadcast, loop_to_lane
lane 0 column off by one (mac_array)                1                 loop_to_lane
==================================================  ================  ====================================

Sign-off's bench check then passed all eleven runs in Verilator with the
new form. The faults were made in scratch copies outside the repository
and are not kept.
