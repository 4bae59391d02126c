.. ==============================================================================
.. interface.rst : ports, words, registers and port behaviour
.. ==============================================================================

=====================================
Mullion-MDET interface specification
=====================================

1 Overview
==========

The detector ``mdet`` takes matched-filter vectors of eight users on one
AXI4-Stream, the Gram matrices of their bundles on a second, and returns the
detected estimates on a third. An AXI4-Lite slave gives access to the
control and status registers and to the weight store. Every signal named here
is a top-level port of ``mdet``. The estimate width W is a parameter of the
design (6 to 10, 10 as built). All streams are on ``core_clk`` and AXI4-Lite
is on ``axil_clk``, which is ``core_clk`` divided by two inside the block.

The numbers that a testbench needs are given once, in the section where they
belong.

This specification applies unchanged to every revision, both derivatives
included: the wide-memory derivative stores the Gram matrix on other macros
(design specification, section 14), and the square-outline derivative is
the final revision laid out in a square outline with the same pin order
(design specification, section 15). In neither does any behaviour seen at
the ports, fill rules, bank states and discards included, change.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Directions are seen from the block.

============================  =====  =====  =====  ===========================================
Port                          Dir    Width  Edge   Clock and use
============================  =====  =====  =====  ===========================================
``core_clk``                  in     1      north  core clock, 941 ps
``core_rst_n``                in     1      north  core reset, active low, asynchronous pin
``axil_rst_n``                in     1      north  AXI4-Lite reset, active low, asynchronous pin
``axil_phase``                out    1      north  ``core_clk``, phase of ``axil_clk``
``scan_clk``                  in     1      north  scan shift clock
``scan_en``                   in     1      north  scan enable, static in each mode
``scan_in``                   in     16     north  scan chain inputs
``scan_out``                  out    16     north  scan chain outputs
``s_vec_tdata``               in     256    west   ``core_clk``, vector word
``s_vec_tvalid``              in     1      west   ``core_clk``
``s_vec_tready``              out    1      west   ``core_clk``
``s_vec_tlast``               in     1      west   ``core_clk``, closes a pair
``s_gram_tdata``              in     192    west   ``core_clk``, one Gram column
``s_gram_tuser``              in     10     west   ``core_clk``, column, bundle and bank
``s_gram_tvalid``             in     1      west   ``core_clk``
``s_gram_tready``             out    1      west   ``core_clk``
``s_gram_tlast``              in     1      west   ``core_clk``, ends the fill of a bank
``m_det_tdata``               out    192    east   ``core_clk``, result word
``m_det_tuser``               out    55     east   ``core_clk``, bundle, bank and tags
``m_det_tvalid``              out    1      east   ``core_clk``
``m_det_tready``              in     1      east   ``core_clk``
``m_det_tlast``               out    1      east   ``core_clk``, copy of the vector's TLAST
``s_axil_awaddr``             in     12     north  ``axil_clk``
``s_axil_awvalid``            in     1      north  ``axil_clk``
``s_axil_awready``            out    1      north  ``axil_clk``
``s_axil_wdata``              in     32     north  ``axil_clk``
``s_axil_wstrb``              in     4      north  ``axil_clk``
``s_axil_wvalid``             in     1      north  ``axil_clk``
``s_axil_wready``             out    1      north  ``axil_clk``
``s_axil_bresp``              out    2      north  ``axil_clk``
``s_axil_bvalid``             out    1      north  ``axil_clk``
``s_axil_bready``             in     1      north  ``axil_clk``
``s_axil_araddr``             in     12     north  ``axil_clk``
``s_axil_arvalid``            in     1      north  ``axil_clk``
``s_axil_arready``            out    1      north  ``axil_clk``
``s_axil_rdata``              out    32     north  ``axil_clk``
``s_axil_rresp``              out    2      north  ``axil_clk``
``s_axil_rvalid``             out    1      north  ``axil_clk``
``s_axil_rready``             in     1      north  ``axil_clk``
============================  =====  =====  =====  ===========================================

Every output is driven from a register. A READY or VALID output passes one
gate after its register, where the register of its domain's reset
synchronizer forces it low (section 8.2). ``scan_out`` in shift mode is the
last flip-flop of its chain. In the RTL ``scan_out`` is tied
low, since the chains are stitched in the layout.

2.2 Stream rules
----------------

The three streams follow AXI4-Stream. A beat moves on a rising edge of
``core_clk`` at which TVALID and TREADY are both high. The block never makes
TVALID depend on TREADY, and never withdraws a beat that it offers. A source
may hold TVALID low for any number of cycles between beats.

3 Data words
============

3.1 Number formats
------------------

All values are two's complement integers. The fixed-point scale of each is
given below, because the arithmetic of section 6 depends on it.

================  ======  ================  ===============================
Quantity          Bits    Fraction bits     Range
================  ======  ================  ===============================
matched filter y  12      8                 [-8, 8)
Gram entry G      12      10                [-2, 2)
estimate x        W       W - 3             [-4, 4)
================  ======  ================  ===============================

A complex value is packed as a 24-bit slot with the real part (I) in bits
[11:0] and the imaginary part (Q) in bits [23:12].

3.2 Vector word
---------------

One beat of ``s_vec`` carries one vector. Its fields are listed below, where
k is the user index 0 to 7.

===================  ==============  ==============================================
Bits                 Field           Meaning
===================  ==============  ==============================================
[24k+23:24k]         y[k]            matched-filter output of user k, I/Q slot
[197:192]            bundle          bundle index, 0 to 52 valid
[198]                bank            Gram bank (slot bank) that holds the bundle
[206:199]            fill            number of the Gram fill that holds the bundle
                                     (section 5.1)
[207]                reserved        ignored
[208+2k+1:208+2k]    modulation[k]   user k's modulation, 0 to 3
[224+4k+3:224+4k]    snr[k]          user k's SNR bin, 0 to 15
===================  ==============  ==============================================

3.3 Gram column word
--------------------

One beat of ``s_gram`` carries one column j of the 8 x 8 Gram matrix of one
bundle. Bits [24k+23:24k] of ``s_gram_tdata`` hold G[k][j] as an I/Q slot.
The sideband ``s_gram_tuser`` is listed below.

================  ============  ============================================
Bits              Field         Meaning
================  ============  ============================================
[2:0]             column        column index j
[8:3]             bundle        bundle index, 0 to 52 valid
[9]               bank          Gram bank written
================  ============  ============================================

The eight columns of a bundle must be sent in order 0 to 7, without other
bundles in between. The port takes at most one beat every two cycles, which
fills a bank of 53 bundles in 848 cycles. A bundle becomes available when its column 7 is
written. ``s_gram_tlast`` marks the last beat of the fill of a bank.

3.4 Result word
---------------

One beat of ``m_det`` carries the six-layer estimate of one vector. Bits
[24k+23:24k] of ``m_det_tdata`` hold the final estimate of user k as an I/Q
slot, each W-bit part sign-extended to 12 bits. ``m_det_tuser`` holds the
fields below, copied from the vector word, and ``m_det_tlast`` is the
vector's TLAST.

================  ============  ======================================
Bits              Field         Copied from vector word bits
================  ============  ======================================
[5:0]             bundle        [197:192]
[6]               bank          [198]
[22:7]            modulation    [223:208]
[54:23]           snr           [255:224]
================  ============  ======================================

3.5 Weight word
---------------

The weight store holds one 64-bit word for each layer l (0 to 5), modulation
m and SNR bin s. A word holds the step size and the projector of that
layer, as listed below. All fields are unsigned except beta.

========  =======  =======  ==============================================
Bits      Field    Format   Meaning
========  =======  =======  ==============================================
[7:0]     mu       Q1.7     step size
[11:8]    s0       Q1.3     projector slope, segment 0
[15:12]   s1       Q1.3     projector slope, segment 1
[19:16]   s2       Q1.3     projector slope, segment 2
[27:20]   t1       integer  first knot, in estimate LSBs
[35:28]   t2       integer  second knot, in estimate LSBs
[43:36]   b1       integer  projector value at t1, in estimate LSBs
[51:44]   b2       integer  projector value at t2, in estimate LSBs
[63:52]   beta     Q0.11    momentum coefficient, signed; final revision only
========  =======  =======  ==============================================

The base revision ignores beta. The word of layer l is stored in weight
macro l mod 2 at address {m[1:0], s[3:0], l[2:1]}.

4 Function
==========

4.1 Pairs
---------

Vectors are taken in the order in which they arrive and form pairs. A pair
is two consecutive vectors A and B of the same bundle, bank and fill.
Vector A stands alone, and its pair runs with the B slot idle, in either of
two cases: A has TLAST high, or the next vector differs from A in bundle,
bank or fill. A vector without TLAST whose successor has not yet arrived waits for
it. In the base revision it waits without limit, so a source must end each
burst with TLAST there; in metal fix 1 and the final revision it waits at
most 128 counted cycles (section 4.5). The vector after a complete pair
starts a new pair, whatever its TLAST.

4.2 Detection
-------------

Each vector runs six layers of the projected-gradient update of section 6,
starting from x = 0, with the Gram matrix of its bundle in the fill that it
names and the
weight words chosen by each user's modulation and SNR bin. A pair takes 96
cycles of the array, whether or not its B slot is used, and a new pair can
start every 96 cycles. Back-to-back pairs therefore give one vector per 48
cycles.

4.3 Order
---------

Results leave in the order in which their vectors arrived. A vector that is
discarded (section 5.3) produces no result and does not change the order of
the others.

4.4 Admission
-------------

A pair is admitted to the array when both its vectors (or its lone vector)
are buffered, its bundle is available in the fill that it names, which its
bank holds readable (section 5.1), and
two entries of the four-entry result buffer are free. Once admitted, a pair
runs to its result without a stall. Back-pressure on ``m_det`` therefore
stops admission, not a running pair.

4.5 Bounded wait for a partner (metal fix 1 and final revision)
---------------------------------------------------------------

Metal fix 1 of the base revision and the final revision close a vector that
waits too long for its partner. The base revision does not.

Counted cycles. A vector A without TLAST is open for a partner from the
rising edge of ``core_clk`` that accepts it (edge 0). Each later cycle of
``core_clk`` in which ``s_vec_tready`` is high while A is still open is a
counted cycle; the first cycle that can count is the one that ends at edge 1.
Cycles with ``s_vec_tready`` low do not count, so a full vector buffer, held by
back-pressure on ``m_det`` or by a busy array, never splits a pair that the
source formed.

The limit. If no vector is accepted up to and including the edge that ends
the 128th counted cycle, A closes at that edge as a lone vector. A vector
accepted at that same edge is still A's successor: it pairs with A when it
matches A's bundle, bank and fill, exactly as before the limit. A vector accepted
at any later edge is no successor of A and starts a new pair. In short, a
successor accepted at the end of the n-th counted cycle pairs with A for n
from 1 to 128 and not for n of 129 or more.

Other events. Any accepted vector ends the wait as before: a successor pairs
with A or closes it, and a vector discarded on arrival (bundle 53 to 63,
section 5.3) closes A at once. Every acceptance that opens a vector starts
its count from zero, so the count carries nothing from an earlier vector. A
discard at the head of the buffer (section 5.3) removes only closed vectors
and does not change the count. A core reset closes A (its result is lost,
as every buffered vector is) and its count restarts with the next accepted
vector. A scan load may leave any value in the count; a core reset must
follow scan before the streams are used (section 8.3), and the next
acceptance restarts the count.

Results. The results of the vectors and their order are those of section
4.3; only the pairing of a vector whose successor comes late, and the time
at which a lone vector's result leaves, change. With the block otherwise
idle (nothing buffered or running, the vector's bundle in a readable bank,
``m_det_tready`` high), the result of a lone vector without TLAST leaves
exactly 128 cycles later than the same vector with TLAST would. Counted
from the edge that accepts it, ``m_det_tvalid`` rises at edge 109 for the
vector with TLAST and at edge 237 for the same vector without. The limit of 128 is above the 96
cycles of one pair, so a source that sends at least one vector per 96 cycles
loses no throughput by it.

5 Shared resources
==================

5.1 Gram banks
--------------

Each of the two Gram banks holds the matrices of up to 53 bundles, and is in
one of three states: fillable, filling or readable. Fills are numbered
modulo 256 in the order of their last beats: after a core reset the fill
whose beat with ``s_gram_tlast`` high is accepted first is fill 0, the next
fill 1, and so on. A readable bank keeps the number of the fill that it
holds. Every vector names the fill that holds its matrices (section 3.2).

The closed vector at the head of the vector buffer (section 4.1) decides
the banks. With N fills completed since the core reset, its fill f is
completed when (N - 1 - f) mod 256 is below 128, and still to come
otherwise. The transitions are listed below.

============  ==========================================================  ==========
From          Event                                                       To
============  ==========================================================  ==========
fillable      a fill beat for the bank is accepted                        filling
filling       the beat with ``s_gram_tlast`` high is accepted; the bank   readable
              takes that fill's number
readable      the head vector's fill is still to come, or is completed    fillable
              and later than the bank's ((f - number) mod 256 from 1
              to 127)
============  ==========================================================  ==========

Both banks are fillable after a core reset, and a bank that becomes fillable
forgets which bundles it held. A fill is completed, and its bank readable,
from the ``core_clk`` edge after the one that accepts its last beat. A bank
is released at the edge that ends the first cycle in which a head vector
releases it. The outcome for the vector at the head is listed below, and a fill beat is
accepted and written while its bank is fillable or filling, and held with
``s_gram_tready`` low while it is readable.

================================================  ==========================================
Head vector                                       Outcome
================================================  ==========================================
its bank holds its fill readable, bundle          admitted as in section 4.4
available
its bank holds its fill readable, bundle not      discarded and counted (section 5.3) at the
available                                         edge that ends the first cycle in which it
                                                  is the head vector and its fill is
                                                  completed
its fill is still to come                         waits in the vector buffer until its fill
                                                  is completed, while every readable bank is
                                                  released
its fill is completed, but its bank does not      discarded and counted (section 5.3) at the
hold it (a later fill of the bank replaced it,    edge that ends the first cycle in which it
or the fill went to the other bank)               is the head vector and its fill is
                                                  completed
================================================  ==========================================

A source therefore numbers its fills as the block does, from 0 after each
core reset, names in each vector the fill that holds its matrices, and sends
the vectors in the order of their fills, each at most 127 fills ahead of the
next fill to complete. A fill may come before or after its vectors, a fill
with no vector (a slot without users, or one whose vectors are all
discarded) is released by the first vector of a later fill, and every
vector runs with the matrices of its own fill or is discarded with
``STATUS.missing_gram``. A fill beat with an invalid bundle (section 5.3) is
handled like any other fill beat of its bank, held while the bank is
readable and ending the fill with its TLAST, except that nothing is written.
A bank is released only while a closed vector that has not been admitted
stands at the head, and an admitted pair leaves the head only after its Gram
load, so a fill write and a Gram load never meet in one bank.

5.2 Weight store
----------------

The update unit reads one weight word for every row of every layer. A write
from AXI4-Lite (section 7.3) is committed in a cycle in which its macro is
not read. Each macro is read in at most 16 consecutive cycles, so a commit
takes place within 17 cycles of ``core_clk`` after the write of
``WEIGHT_HI`` is accepted. The write response is sent after the commit, and
``s_axil_bvalid`` rises at most 18 cycles of ``core_clk`` after the edge of
the write's handshake. A
pair admitted after the write response uses the new word. A pair admitted
before the write response may use the old or the new word in each row that
reads the word, so the order is free for it. A read-back through
``WEIGHT_LO`` takes a free cycle of its macro in the same way, and
``s_axil_rvalid`` rises at most 20 cycles of ``core_clk`` after the edge of
the read's handshake. A core reset that falls in either time, with
``core_rst_n`` low for L cycles of ``core_clk``, adds L rounded up to an even
number of cycles to the write's bound, and L + 1 rounded up to an even
number of cycles to the read's bound. An access whose completion the
AXI4-Lite side has not seen when the reset begins takes its macro in the
first cycle after the reset ends, also if it took the macro before the
reset. A commit made twice writes the same word. With L = 8 the bounds are
26 and 30 cycles.

5.3 Discarded input
-------------------

Invalid input is consumed and counted so that a stream never hangs on it.
The cases are listed below.

=====================================================  ===============================
Input                                                  Outcome
=====================================================  ===============================
vector with bundle 53 to 63, in any bank state         discarded, ``DROPPED`` + 1,
                                                       ``STATUS.bad_vector`` set
vector whose fill its bank holds, bundle not filled    discarded, ``DROPPED`` + 1,
                                                       ``STATUS.missing_gram`` set
vector whose completed fill its bank does not hold     discarded, ``DROPPED`` + 1,
                                                       ``STATUS.missing_gram`` set
fill beat with bundle 53 to 63                         discarded, ``STATUS.bad_fill`` set
=====================================================  ===============================

A vector discarded at the head of the buffer releases banks as any head
vector does (section 5.1); one discarded on arrival has no effect on the
banks. A vector that follows a discarded one pairs with the
vector before it only if they are consecutive in the stream, so a discarded
vector between two vectors of one bundle makes both of them lone vectors.

5.4 Output back-pressure
------------------------

The result buffer holds four results. ``m_det_tvalid`` stays high with a
stable beat until ``m_det_tready`` is high. With ``m_det_tready`` held low,
admission stops once fewer than two of the four entries are free. A lone
vector's result holds one entry, because the entry of its idle B slot is
freed when that slot would have been written, so up to three lone vectors
are admitted. ``s_vec_tready`` falls once the vector buffer of four entries
is full.

6 Arithmetic
============

6.1 Layer update
----------------

Layer l of one vector updates every user k from the estimate x of the
previous layer (x = 0 before layer 0). All operations are on integers of the
widths given, shifts are arithmetic (rounding toward minus infinity), and
I and Q are computed alike wherever a real operation is written. The steps
are listed below.

==============  ==========================================================  ===========
Step            Operation                                                   Width
==============  ==========================================================  ===========
product sum     a = sum over j of G[k][j] x[j], complex and exact            W + 16
residual        r = (y[k] << (W - 1)) - a                                    W + 17
residual scale  e = sat(r >> 10, W + 4)                                      W + 4
step            m = (mu e) >> 7                                              W + 6
estimate add    z = x[k] + m                                                 W + 7
projector       x'[k] = P(z)                                                 W
==============  ==========================================================  ===========

In the complex product, the I part of G x is G_I x_I - G_Q x_Q and the Q
part is G_I x_Q + G_Q x_I. The function sat(v, n) limits v to the range of an
n-bit signed integer. The weight word is that of layer l, user k's
modulation and user k's SNR bin. Every user of one layer uses the x of the
previous layer, so the order of the rows does not change the result.

6.2 Projector
-------------

P is applied to I and Q separately. With u the magnitude of z, taken as
an unsigned integer of W + 7 bits, the value f is chosen by the first
condition that holds, as listed below.

==============  ===============================================
Condition       f
==============  ===============================================
u < t1          (s0 u) >> 3
u < t2          b1 + ((s1 (u - t1)) >> 3)
otherwise       b2 + ((s2 (u - t2)) >> 3)
==============  ===============================================

f is then limited to 2^(W-1) - 1, and P(z) = -f for z < 0, else f. The
most negative code of a W-bit estimate is therefore never produced. P(-z) =
-P(z) for every z other than 0, and P(0) = f(0), which is b1 when t1 = 0,
or b2 when t2 = 0 as well.

6.3 Momentum (final revision)
-----------------------------

The final revision adds a momentum term to the estimate add of section 6.1.
Layer l of user k computes the steps below in place of the estimate add. The
other steps are those of section 6.1.

==============  ==========================================================  ===========
Step            Operation                                                   Width
==============  ==========================================================  ===========
change          d = x[k] - x_prev[k]                                        W + 1
momentum        p = (beta d) >> 11                                          W + 2
addend          v = x[k] + p                                                W + 2
estimate add    z = v + m                                                   W + 7
==============  ==========================================================  ===========

Here x is the estimate at the input of layer l and x_prev is the estimate at
the input of layer l - 1, both of the same vector. x_prev is 0 in layers 0 and
1, whatever the design holds from an earlier pair, a reset or a scan load.
beta is bits [63:52] of the layer's weight word (section 3.5), a signed
integer from -2048 to 2047 that scales by 2^-11. The product is signed and
exact, and the shift rounds toward minus infinity. No step saturates: an
estimate lies in -(2^(W-1) - 1) to 2^(W-1) - 1 (section 6.2), so ``|d|`` is at
most 2^W - 2, ``|p|`` at most 2^W - 2 and ``|v|`` under 3 x 2^(W-1), which the
widths hold, and z stays inside the W + 7 bits of section 6.1.

The two vectors of a pair keep their own x_prev. A lone vector computes as
the A vector of a pair. With beta = 0 in every word, the final revision gives
the results of the base revision. The weight word of a row is chosen as in
section 6.1, so beta follows the user's modulation and SNR bin as well as
the layer, and a committed word applies as section 5.2 states.

7 Registers
===========

7.1 AXI4-Lite rules
-------------------

The slave serves one transaction at a time. A write is taken when AWVALID
and WVALID are both high, and AWREADY and WREADY rise together for one
cycle. When a write and a read are both pending on the same ``axil_clk``
edge, the write is served first. An access that a core reset holds
(section 7.2) does not delay one that can be served. READY outputs are
registered, so a handshake takes at least one ``axil_clk`` cycle after VALID rises. Byte strobes apply
to every writable field. Addresses are byte addresses, and bits [1:0] are
ignored. An unmapped address, a write to a read-only register and a read of
a write-only register answer SLVERR (2'b10) with read data 0. A write that
answers SLVERR changes nothing.

7.2 Register map
----------------

The registers are listed below. The side tells which clock domain holds the
register. During a reset of ``core_rst_n`` alone, the slave raises no READY
for an access to a core-side address until the reset ends, and answers
accesses to AXI4-Lite side addresses as usual. An access whose READY rose
before the core entered reset completes: a read returns the register as it
stands, and a weight commit takes place after the reset ends.
``WEIGHT_LO`` and ``WEIGHT_HI`` count as core-side for reads and writes, and
unmapped addresses as AXI4-Lite side. An access that a core reset holds gets
its READY at the first ``axil_clk`` edge after the ``core_clk`` edge at which
the core logic leaves reset, and not before the AXI4-Lite logic's own reset
allows (section 8.2).

=======  ================  ======  =====  ===========================================
Offset   Name              Access  Side   Contents
=======  ================  ======  =====  ===========================================
0x000    ``ID``            RO      axil   0x4D444554
0x004    ``VERSION``       RO      axil   [7:0] revision (1 base, 2 final),
                                          [11:8] estimate width W,
                                          [15:12] metal fix number (0 in the
                                          base and final revisions, 1 in
                                          metal fix 1), [31:16] 0
0x008    ``SCRATCH``       RW      axil   32 bits, reset 0
0x010    ``STATUS``        RO      core   see section 7.3
0x014    ``STATUS_CLEAR``  WO      core   writing 1 clears that sticky bit of STATUS;
                                          an event in the same cycle wins
0x018    ``VECTORS``       RO      core   vectors accepted on ``s_vec``, discarded
                                          ones included, modulo 2^32
0x01C    ``RESULTS``       RO      core   results sent on ``m_det``, modulo 2^32
0x020    ``DROPPED``       RO      core   vectors discarded, modulo 2^32
0x030    ``WEIGHT_INDEX``  RW      axil   [3:0] snr, [5:4] modulation, [8:6] layer
0x034    ``WEIGHT_LO``     RW      both   write: staging bits [31:0];
                                          read: bits [31:0] of the stored word
0x038    ``WEIGHT_HI``     RW      core   write: staging bits [63:32], then commit;
                                          read: bits [63:32] of the last read-back
=======  ================  ======  =====  ===========================================

Bits outside the listed fields read 0 and ignore writes. All registers reset
to 0 except ``ID`` and ``VERSION``. The counters and STATUS are cleared by a
core reset, the others by an AXI4-Lite reset. The staging register is
cleared by an AXI4-Lite reset. A counter or sticky bit takes an event on the
``core_clk`` edge after the one at which the event happens.

7.3 STATUS fields
-----------------

The fields of ``STATUS`` are listed below. A bank state reads 0 fillable,
1 filling, 2 readable.

======  =================  ==================================================
Bits    Field              Meaning
======  =================  ==================================================
[1:0]   bank0_state        state of Gram bank 0
[3:2]   bank1_state        state of Gram bank 1
[8]     bad_vector         sticky: a vector with an invalid bundle was discarded
[9]     missing_gram       sticky: a vector was discarded because its fill lacks
                           its bundle or its bank no longer holds its fill
[10]    bad_fill           sticky: a fill beat with an invalid bundle was discarded
======  =================  ==================================================

7.4 Weight access
-----------------

A weight word is written in three steps: ``WEIGHT_INDEX``, ``WEIGHT_LO``,
then ``WEIGHT_HI``. The write of ``WEIGHT_HI`` commits the 64-bit staging
register to the word that ``WEIGHT_INDEX`` selects, and its response follows
the commit (section 5.2). A write of ``WEIGHT_HI`` while ``WEIGHT_INDEX``
selects layer 6 or 7 answers SLVERR and commits nothing, and so does a read
of ``WEIGHT_LO``. A read of
``WEIGHT_LO`` reads the selected word from its macro, returns bits [31:0]
and keeps bits [63:32] for the next read of ``WEIGHT_HI``. A refused read of
``WEIGHT_LO`` leaves the value that ``WEIGHT_HI`` reads unchanged. A write of
``WEIGHT_HI`` commits whatever its byte strobes are, so a write with no
strobe set commits the staging register as it stands. The weight store
keeps its contents through every reset.

8 Clocks and resets
===================

8.1 Divided clock
-----------------

``axil_clk`` has half the frequency of ``core_clk`` and its rising edges
fall on every second rising edge of ``core_clk``. ``axil_phase`` is high
during each ``core_clk`` cycle that ends on a rising edge of ``axil_clk``.
An AXI4-Lite master on ``core_clk`` therefore drives and samples the port on
the ``core_clk`` edges at which it sees ``axil_phase`` high.

8.2 Resets
----------

Each reset pin is synchronized to its own clock by two flip-flops, in
assertion and in release, so the logic of a domain enters and leaves reset on
a clock edge, two edges of its clock after the pin changes. Every READY and
VALID output of a domain is low from the edge at which its logic enters
reset until the edge at which it leaves it, so no port accepts a transfer
while the logic behind it is in reset. A transfer completed before that edge
is taken by the running logic, and then lost with everything else in flight.
On release the registers still see the reset on the second edge, and READY
outputs are registered, so a transfer offered during the reset or in the
first cycle after it is accepted on the fourth edge of the domain's clock
after the pin rises. A joint reset (both pins low) holds the AXI4-Lite logic
longer, as the table states.

The effect of each reset is listed below.

============================  ==========================================================
Reset                         Effect
============================  ==========================================================
``core_rst_n`` alone          Clears the streams, buffers, array, sequencer, bank states,
                              counters and STATUS. The SRAM contents are kept, but both
                              banks become fillable, so every bundle must be filled
                              again. ``axil_clk`` and ``axil_phase`` keep running with
                              their phase. The AXI4-Lite slave holds any access to a
                              core-side address until the reset ends, and serves the rest.
``axil_rst_n`` alone          Clears the AXI4-Lite slave, ``SCRATCH``, ``WEIGHT_INDEX``
                              and the staging register. A weight write whose response has
                              not been sent may or may not be committed. A ``STATUS_CLEAR``
                              write whose response has not been sent has taken effect.
                              The core keeps running, and ``axil_clk`` and ``axil_phase``
                              keep their phase.
both together                 Both of the above. The joint reset begins two ``core_clk``
                              edges after the later pin falls and ends two edges after the
                              first pin rises. The divider runs on for four edges after it
                              begins, so the AXI4-Lite logic enters reset on an
                              ``axil_clk`` edge and its outputs are low for a whole
                              ``axil_clk`` cycle. From the fifth edge, ``axil_clk`` runs at
                              the ``core_clk`` rate with ``axil_phase`` high, until the
                              fourth edge after the joint reset ends; ``axil_phase`` is
                              then low for one cycle and alternates, so the phase after a
                              joint reset is always the same. The AXI4-Lite logic stays in
                              reset through every edge at the ``core_clk`` rate and first
                              acts at the sixth edge after the joint reset ends, if
                              ``axil_rst_n`` is high by then. A transfer offered during the
                              reset or just after it gets READY there and is accepted at
                              the next ``axil_clk`` edge, the tenth ``core_clk`` edge after
                              both pins rise together. Every ``axil_clk`` edge at which the
                              logic acts, or at which a master samples an output that the
                              logic changed, is a whole ``axil_clk`` period after the one
                              before.
============================  ==========================================================

A reset pin must be held low for at least 8 cycles of ``core_clk``, which
covers the two synchronizer edges and the first edge in reset of either
domain, and four edges of ``axil_clk``. At power-up both pins must be low
together for at least 8 cycles, since the divider starts only from a joint
reset. A transfer may be offered in the first cycle after a reset ends.

8.3 Scan
--------

With ``scan_en`` high, every flip-flop except the synchronizer stages is
clocked by ``scan_clk`` and shifts along one of 16 chains from
``scan_in[i]`` to ``scan_out[i]``. The scan clock multiplexer is made of
logic gates, so ``core_clk`` and ``scan_clk`` must both be low from before
``scan_en`` changes until it has settled throughout the block. Otherwise the
multiplexer can give an extra edge. The chains invert, since the scan
flip-flop has only an inverting output. After shift, every flip-flop holds
what the chains loaded; a core reset and an AXI4-Lite reset bring the block
to its reset state before the streams and registers are used again.
