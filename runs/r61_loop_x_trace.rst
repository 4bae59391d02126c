..
   ==============================================================================
   r61_loop_x_trace.rst : unknown loop operand of lone pairs traced
   ==============================================================================

==================================================
Run r61: unknown loop operand of lone pairs traced
==================================================

The vector buffer of ``vec_in`` holds four 248-bit entries without reset.
Each entry is clocked only when a vector is accepted at its write pointer.
At every transfer the pair registers take the head entry as vector A and
the entry after it as vector B, whether or not the pair is lone. A lone
pair still runs its 48 B-slot steps on whatever the B registers hold, and
``det_out`` discards the B result (``tag_skip``). In the four-state
simulator ``loop_to_lane`` of ``mac_array`` failed at all eight lanes in
lone pairs that ran before any pair had used the B slot. The source was
left as an assumption in "Bounded wait: bench cases and mutants", section 4.
This run traces it.

1. What was run
===============

The final revision's and metal fix 1's sources were made with
``make final-src`` and ``make fix1-src`` into a build folder outside the
repository, and both were identical to the release 1.5 build's copies.
Every run was pinned with ``taskset -c 8-11``. The bench was first run
unchanged through ``tools/bench_sim.sh``:

.. code-block:: text

   sh tools/bench_sim.sh WORK rtl FIX1_SRC/tb/mdet_tb.sv +test=bounded_wait +period_ns=0.941
   sh tools/bench_sim.sh WORK FIX1_SRC/rtl FIX1_SRC/tb/mdet_tb.sv +test=bounded_wait +period_ns=0.941
   sh tools/bench_sim.sh WORK FINAL_SRC/rtl FINAL_SRC/tb/mdet_tb.sv +test=pairing|momentum|workload +period_ns=0.941

No case of the final revision's bench starts a lone pair on an unwritten
buffer entry, so a driver of its own was written
(``tests/loop_x/loop_x_tb.sv``). It powers up the block, writes the 42
weight words of the pairing case over AXI4-Lite, sends the first fill of
bank 0 and then sends the vectors listed below, with ``m_det_tready`` held
high. Every result is compared with the case's expected word (the final
revision's for the final sources).

=========  ==========================================  ===========================
Phase      Vectors                                     Partner entry at transfer
=========  ==========================================  ===========================
1          lone vector 1 with TLAST                    1, never written
2          lone vector 3 with TLAST                    2, never written
3          pair 6 and 7                                3, written
4          lone 1, pair 1 and 2, pair 3 and 4,         written (stale for lone
           lone 3, pair 16 and 17, back to back        vectors)
=========  ==========================================  ===========================

The driver samples the block just before each rising edge of ``core_clk``,
as the assertions do, and runs the checks below.

=====================================  ===========================================================
Check                                  Fails on
=====================================  ===========================================================
ports                                  an unknown TVALID, TREADY, AXI4-Lite ready or valid,
                                       ``axil_phase`` or ``scan_out`` in any cycle, unknown
                                       ``m_det_tdata``, ``m_det_tuser`` or ``m_det_tlast`` while
                                       ``m_det_tvalid`` is high, unknown BRESP, RDATA or RRESP
                                       while their VALID is high
control                                unknown admission, transfer, step, credit, count or pointer
                                       registers, broadcast fields while ``broadcast_valid`` is
                                       high, a result buffer write with unknown data
result rows                            an unknown ``broadcast_estimate`` for a row that is not an
                                       idle B row (rows followed 5 edges from the update step)
previous estimate (final revision)     an unknown ``previous_estimate`` in a step that is not an
                                       idle B step
=====================================  ===========================================================

The driver also repeats the look-back of ``loop_to_lane`` and prints its
operands at each failure, prints the source entry of every transfer and
every move of the result buffer, and prints each change between known and
unknown of 32 registers on the path during phase 1.

``tools/loop_x_trace.sh WORK FINAL_SRC`` makes nine runs of the driver in
the four-state simulator. The two trace runs pass only if every assertion
failure is ``loop_to_lane``, the driver's replica fails at exactly the same
edges, and the results and monitors pass. The two control runs
(``+preload``) set the four buffer entries to a known vector of the case
before reset and must end with no assertion failure. The five spoiled runs
must fail, each on its own monitor line. ``+spoil=tdata`` forces one bit of
``m_det_tdata`` unknown in a result beat, ``+spoil=buffer`` one tag bit in
the cycle of a push, ``+spoil=count`` the vector buffer count for one
cycle, and ``+spoil=lone`` (in both revisions) drops the idle B exemption
from the row checks.

2. Result
=========

2.1 Reproduction
----------------

The failures were reproduced with the bench and with the driver in both
revisions. Each count below is of ``loop_to_lane`` failures reported by the
simulator.

==========================================  ======================  ========  ===========================
Sources and run                             Lone pairs on an        Failures  Outcome
                                            unwritten entry
==========================================  ======================  ========  ===========================
base RTL, metal fix 1 bench, bounded_wait   1                       40        BENCH FAIL on the lone
                                                                              vector without TLAST, as
                                                                              the base RTL must
metal fix 1, its bench, bounded_wait        2                       80        BENCH PASS
final revision, its bench, pairing,         0                       0         BENCH PASS
momentum, workload
base RTL, driver                            2                       80        LOOPX PASS, 12 results
final revision, driver                      2                       80        LOOPX PASS, 12 results
base RTL and final revision, driver,        0                       0         exit 0, LOOPX PASS
entries preloaded
==========================================  ======================  ========  ===========================

A lone pair gives 40 failures, one at each B row of layers 0 to 4 (layer 5
is final and does not return to the lanes). The final revision's pairing
run does not show them, because its stream case has written all four
buffer entries before the bounded-wait cases begin.

2.2 Source
----------

The first register that holds the unknown value is
``u_vec_in.g_entry[1].stored``, the buffer entry after the lone vector.
It has no reset and had never been clocked, because its gate opens only
for a vector accepted at write pointer 1 and the lone vector was the first
since power-up. Phase 2 reads entry 2 in the same way.

.. code-block:: text

   LOOPX  947234 ps: weights and fill loaded; vector buffer entries written 0 0 0 0 times
   TRANSFER  962173 ps: head entry 0, partner entry 1 (written 0 times), count 1, pair_lone <= 1
   TRANSFER  962173 ps: partner_entry xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   TRANSFER 1081680 ps: head entry 1, partner entry 2 (written 0 times), count 1, pair_lone <= 1

``pair_lone`` stays known because ``head_pair`` needs a count of two. The
path to the lanes is listed below. The edge is the first at which the
register's sampled value is unknown in phase 1. In the final revision the
modulation and SNR bin are taken one cycle earlier, so the weight address
and read lead by one edge.

=============================================================  ==============  ==============
Register or signal                                             Base (ps)       Final (ps)
=============================================================  ==============  ==============
``u_vec_in.g_entry[1].stored``                                 power-up        power-up
``pair_y_b``, ``pair_modulation_b``, ``pair_snr_b``,           loaded 962173   loaded 962173
``pair_tlast_b`` (from ``partner_entry`` at the transfer)      (transfer)      (modulation and
                                                                               SNR at 961232)
``u_update_unit.weight_address`` (B step, ``update_step[3]``)  970642          969701
``u_update_unit.y_selected``                                   970642          970642
weight macro ``rd_out`` (read at an unknown address)           971583          970642
``u_update_unit.y_4``                                          971583          971583
``u_update_unit.weight_4`` (final revision)                    none            971583
``u_update_unit.error_i``, ``weight_5``                        972524          972524
``u_update_unit.addend_i`` (final revision, unknown beta)      none            972524
``u_update_unit.z_i``                                          973465          973465
``u_update_unit.u_i``, ``slope_7``                             974406          974406
``broadcast_estimate``                                         975347          975347
lane 0 operand ``g_lane[0].u_lane.estimate``                   976288          976288
=============================================================  ==============  ==============

From lane 0 the value moves down the operand chain to lane 7 and into the
B rows' accumulators and ``selected_sum``, so that every B row of every
later layer is unknown. The base run's phase 1 reads as follows.

.. code-block:: text

   TRACE  967819 ps: u_update_unit.broadcast_estimate             known   e0021
   TRACE  970642 ps: u_update_unit.y_selected                     unknown xxxxxx
   TRACE  970642 ps: u_update_unit.weight_address                 unknown xX
   TRACE  971583 ps: u_weight_store.g_macro[0].u_sram rd_out      unknown xxxxxxxxxxxxxxxx
   TRACE  971583 ps: u_update_unit.y_4                            unknown xxxxxx
   TRACE  972524 ps: u_update_unit.error_i                        unknown Xxxx
   TRACE  973465 ps: u_update_unit.z_i                            unknown Xxxxx
   TRACE  975347 ps: u_update_unit.broadcast_estimate             unknown xxxxx
   TRACE  976288 ps: u_mac_array lane 0 estimate                  unknown xxxxx
   LOOP  976288 ps: lane 0: chain_column[0] 0, chain_estimate[0] xxxxx, past broadcast_estimate xxxxx
   LOOP  977229 ps: lane 1: chain_column[0] 1, chain_estimate[0] xxxxx, past broadcast_estimate xxxxx

Both sides of the assertion's comparison are the same unknown value, so
the comparison is unknown and the four-state simulator counts it as a
failure. In two states the unwritten entry holds some value, the B slot
computes on it, and the comparison holds, which is why Verilator does not
show the failures. With the entries preloaded, the same run has no failure
in either revision.

2.3 Reach
---------

Each register that the value enters is listed below with the reason that
no later vector's result reads it.

===========================================  ================================================
Register                                     Cleared before a result row reads it
===========================================  ================================================
pair B registers                             loaded again at every transfer
weight macro ``rd_out``                      loaded again by every update read, and a
                                             register read takes the word of its own read
update pipeline, lane operands,              used by B rows only, and an accumulator
accumulators, ``selected_sum``               restarts at column 0
previous-estimate store entries 8 to 15      written by the next pair's layers 0 and 1,
(final revision)                             which select no entry; read from layer 2
``det_out`` ``tag`` and ``assembly``         replaced by row 0 and eight shifts of the next
                                             pair's final layer before its result is pushed
===========================================  ================================================

The driver confirmed this in both revisions: 576 result rows, 12 results
equal to the expected words, no unknown value on a checked port or control
register, and no result buffer write with unknown data. The idle B rows
carried 96 unknown estimates, and in the final revision 64 idle B steps read
an unknown previous estimate. No result row did.

The unknown value does reach the output ports ``m_det_tdata``,
``m_det_tuser`` and ``m_det_tlast``, but only while ``m_det_tvalid`` is
low. The last result buffer entry takes ``{tag, assembly}`` on every pop,
and the lone vector's A result leaves in the cycle after B's row 0 has
taken its tag from the unknown pair registers. That entry is never valid.
It moves down with later pops and shows at the port when the buffer is
empty, until a push writes entry 0. The result buffer in phase 1 with and
without the preload reads as follows (entries unknown before each edge).

.. code-block:: text

   base:         RESULT 1051568 ps: push 0 sent 1 skipped 0 count 1, unknown: tag 1 assembly 1 entries 0-3 0111
                 RESULT 1058155 ps: push 0 sent 0 skipped 1 count 0, unknown: tag 1 assembly 1 entries 0-3 1111
   base_preload: RESULT 1051568 ps: push 0 sent 1 skipped 0 count 1, unknown: tag 0 assembly 0 entries 0-3 0111
                 RESULT 1058155 ps: push 0 sent 0 skipped 1 count 0, unknown: tag 0 assembly 0 entries 0-3 1110

The cycles with unknown port data while ``m_det_tvalid`` was low are
compared below. The 1,353 cycles of the control run are the result
buffer's power-up content, which shows at the port in the same way. The
lone pairs add 221 cycles.

==========================  ========================  =====================
Run                         Cycles, TVALID low         Last such edge
==========================  ========================  =====================
base and final revision     1,574                     1,507,953 ps
the same, preloaded         1,353                     1,298,110 ps
==========================  ========================  =====================

2.4 Spoiled runs
----------------

Each monitor was seen to fail on a spoiled run, as listed below. The line
is the one that the script requires.

==========================  ============================================  ==============  ===================
Run                         Monitor line                                  First (ps)      Outcome
==========================  ============================================  ==============  ===================
``+spoil=tdata``            ``m_det_tdata is unknown``                    1,291,523       1 monitor error,
                                                                                          1 result differs
``+spoil=buffer``           ``result buffer entry written is unknown``    1,290,582       4 monitor errors,
                                                                                          2 results differ
``+spoil=count``            ``a sequencing or count register is           1,187,072       stopped at the
                            unknown``                                                     cycle limit
``+spoil=lone``             ``broadcast_estimate of a result row``        975,347         96 monitor errors
``+spoil=lone``, final      ``previous_estimate of a result row``         1,000,754       160 monitor errors
revision
==========================  ============================================  ==============  ===================

The script's trace judge was also run on a copy of the base log with one of
the driver's failure lines removed, and failed on the edge lists (80
against 79).

3. What it decided
==================

The unknown operand comes from a vector buffer entry that has never been
written since power-up and that a lone pair's B slot reads as its partner.
It is neither a fault of the loop nor of the assertion. Once the entry
after a lone vector has been written by an earlier vector, which is the
case after at most four vectors since power-up, the B slot reads a stale
known vector and the assertion holds (phase 4). No valid output beat,
handshake, control output, AXI4-Lite response or state that a later valid
vector reads takes the value, in the base RTL or the final revision, so no
defect was found and the RTL and the assertion are unchanged. The only
outputs that carry it are the result data ports while ``m_det_tvalid`` is
low. The AXI4-Stream rule gives them no meaning then, and they already
carry unknown power-up data at such times. A four-state simulation by an
integrator will see both.

4. Not checked
==============

Verilator was not run again, and no netlist was run with the driver. Only
the pairing case, bank 0, one seed and ``m_det_tready`` held high were
driven. A core reset, a discard or an AXI4-Lite weight read during a lone
pair's B steps was not run, and the weight read is covered by reasoning
only. Metal fix 1's RTL was run with its bench but not with the
driver. A lone pair whose stale partner selects a weight word that was
never written would also give unknown B rows from the macro itself. This
was not run and is expected to reach no further than the case above.

The driver declares the block's ports and instance as the locked bench and
the scan and four-state benches do, and the duplicate finder lists those
four places. They were left as they are, since the locked bench cannot be
changed to share them.
