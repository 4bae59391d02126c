..
   ==============================================================================
   bench_mutants.rst : first mutant and coverage run of the testbench
   ==============================================================================

=========================================
Bench: first mutant and coverage run
=========================================

1. Run
======

Sign-off's function checks were run on the RTL of the first complete
revision with ``--only lock,design,bench,coverage,mutants``. Every check
passed. The report lines are:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 154 s
   note: survivor 12 (all): rtl/sync_2ff.sv:14: u_clock_reset.u_axil_gate.gated_clock inverted at pin CLK of u_clock_reset.u_axil_sync.u_first_stage
   note: survivor 92 (control): rtl/sequencer.sv:87: the value after 'load_valid <= 1'b1;' inverted, in the logic of u_sequencer.load_valid
   note: survivor 96 (control): rtl/sequencer.sv:94: u_gram_fill.admit stuck at 1 as the condition of 'if (admit) begin', in the logic of u_sequencer.load_bundle
   note: survivor 107 (control): rtl/sequencer.sv:85: u_clock_reset.u_core_sync.data_out stuck at 1 in 'load_valid <= 1'b0;', in the logic of u_sequencer.load_valid
   figures: bench_cycles_per_vector=48

2. Survivors
============

Four of the 50 drawn mutants survived, within the bars (26 of 30 and 14 of
20). They are listed below with what was found.

========  ==================================================================
Mutant    Finding
========  ==================================================================
12        The first stage of the AXI4-Lite reset synchronizer clocked on the
          falling edge shortens the synchronizer by half a cycle. The bench
          checks that READY and VALID are low through the reset, not the
          exact edge of release, so it passes. Open: a release-edge check.
92        The same change made by hand in the source (``load_valid`` never
          set, so no Gram load) fails run ``workload`` at vector 0 in
          Verilator and in the four-state simulator. The mutation as drawn
          acts on the netlist that the mutation step builds, where it did
          not stop the load. Not resolved.
96        The load bundle and bank are taken in every cycle instead of at
          admission. The head of the vector buffer holds the admitted pair
          from admission until its vectors leave at s+9, after the last
          column of the load has been read, so by reading the RTL no input
          can change a result. Taken as equivalent, not proved.
107       ``load_valid`` keeps its value through a core reset, so a load cut
          by a reset runs on into the row registers. A core reset empties
          the array and the next admission loads all eight columns again, so
          by reading the RTL no result can change. Taken as equivalent, not
          proved.
========  ==================================================================

Survivor 12 is a weakness of the bench, and survivor 92 is unexplained;
both stay listed here until a directed test or a finding settles them.

3. Release edge check
=====================

The runs ``axil_reset`` and ``core_reset`` now release each reset pin at
several instants against the clock, with an access offered during the reset
or in the first cycle after it. They check that every READY and VALID
output of the domain is low on the second and third edges after the pin
rises and that the access is accepted on the fourth edge, as the interface
specification (section 8.2) states. On copies of the RTL outside the
repository, a first synchronizer stage on the falling edge, a missing
synchronizer and a three-stage one each failed these trials.

Sign-off's function checks were then run again with
``--only lock,design,bench,mutants``. Every bench run passed, and mutant 12
is now caught by run ``axil_reset``:

.. code-block:: text

   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   note: survivor 92 (control): rtl/sequencer.sv:87: the value after 'load_valid <= 1'b1;' inverted, in the logic of u_sequencer.load_valid
   note: survivor 96 (control): rtl/sequencer.sv:94: u_gram_fill.admit stuck at 1 as the condition of 'if (admit) begin', in the logic of u_sequencer.load_bundle
   note: survivor 109 (control): rtl/sequencer.sv:85: u_clock_reset.u_core_sync.data_out stuck at 1 in 'load_valid <= 1'b0;', in the logic of u_sequencer.load_valid

Survivor 107 of the first run is drawn as 109 in this one, with the same
change.

4. Survivor 92 explained
========================

The mutation step's netlist writes the next ``load_valid`` as the OR of
"held" (``load_valid`` while the column is not 7) and ``admit``. The drawn
mutant inverts that OR, not the constant, so ``load_valid`` alternates
between 0 and 1 whenever no load is running, and after an admission the
columns are read every other cycle, column j at D + 2 + 2j instead of
D + 1 + j. Between admissions the same bundle is read again and again.
Column j is thus written into the row registers at s + 2j instead of
s - 1 + j (design specification, section 3.3), after lane 7 of the pair
before has read its old value. Every pair starts from x = 0, so in layer 0
(cycles s to s + 15 at lane 0) the products G x are zero whatever the row
registers hold, and column j is first used with a nonzero operand in layer
1, at s + 16 + j in lane 0 and later in the other lanes. The repeated reads go to the bank
of the last admission, which stays readable until a pair of the other bank
is admitted. By reading the RTL no input can change a result, so the
mutant is taken as equivalent, not proved. The fill and load meeting check
in the RTL would catch the repeated reads if they met a fill, but
assertions are left out of the mutation step.
