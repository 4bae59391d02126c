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
