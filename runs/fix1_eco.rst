..
   ==============================================================================
   fix1_eco.rst : metal fix 1 laid on the spares of the routed base
   ==============================================================================

===================================================
Metal fix 1: first layout on the spares of the base
===================================================

Metal fix 1 adds the bounded wait of the interface specification, section
4.5, and sets bit 12 of ``VERSION`` (section 7.2). It was built with
``make fix1-layout THREADS=4 CPUS=8-11`` at commit ``cd25900`` on the base
layout of the same build, which carries 31 spare clusters. A clean rebuild
of ``build/fix1`` from that commit took 81 s and gave a byte-identical DEF.
The stage's own record is ``runs/fix1_patch.txt``.

1. Patch
========

Random simulation of both netlists over 65,536 patterns finds nine target
registers. Their logic is listed below.

========================================  ========  =============================================
Register                                  Kind      Patch
========================================  ========  =============================================
``u_axil_regs.s_axil_rdata[12]``          changed   old D kept, OR with a term of two literals
``u_vec_in.newest_open``                  changed   old D kept (its complement, the OA33 output),
                                                    AND with ``!wait_limit | s_vec_tvalid``
``u_vec_in.wait_count[6:0]``              new       seven spare flip-flops, each D from a NOR2 on
                                                    the complement of ``push`` beside it
========================================  ========  =============================================

The patch uses 54 spares: 7 flip-flops, 16 NOR2, 12 INV, 8 NAND2, 3
OAI21, 3 XNOR2, 2 AO22, 2 BUFx2 and 1 AOI21. No cell was added, removed,
moved or resized, and 71 nets were routed again (sign-off counts 73). The
longest connection added is 48.6 um, under the reach of 60 um, which
follows from the four clusters that seven new flip-flops need.

2. Setup on the vector input paths
==================================

The first routed patch missed setup by 277 ps at the slow corner. The
signal ``push`` arrives from the ``s_vec`` ports about 690 ps after the
clock and fed three to five spare gates that lie up to 50 um apart, each
taking 80 to 140 ps with its wire. The base net also took the patch's
load, which slowed the base paths into ``u_vec_in.count`` and the
``s_vec_tready`` port.

The patch is now built so that every late net enters at the last gate.
Arrivals and slacks come from the routed base. An output that a late net
reaches is split on that net, the last gate is laid beside its register,
and the late net reaches each cluster through an inverter tap beside its
driver. A changed register keeps its old D logic where a small term
gates it, and base nets with little slack are tapped through a BUFx2.
The steps and their worst setup slack at the slow corner (stage timing)
are listed below.

================================================================  ==============
Step                                                              Setup, SS
================================================================  ==============
first patch, cut at the nearest base nets                         -277.3 ps
old D kept, base arrivals on the mapping, times scaled by 6       -50.3 ps
late nets split, last gate laid beside its register, taps split   -23.7 ps
BUFx2 taps on tight base nets, beside their driver                +16.6 ps
================================================================  ==============

3. Sign-off in parts
====================

``signoff run signoff/mdet_fix1.toml --only logic`` passed size,
structure, crossings, frozen, equiv and rtl, with the frozen figures
cells_added, cells_removed, cells_resized and cells_moved at 0 and
nets_rerouted at 73. Equivalence matched the seven spare flip-flops to
``wait_count[6:0]`` of the fix netlist with no setting. The rtl check rests
631 of 23,437 compare points on random cycles, as in the base.

``--only timing`` gave the slacks below; the worst setup path is the
``s_vec_tdata`` path into ``u_vec_in.newest_open``.

=======  ==============  ==============
Mode     Setup, SS       Hold, FF
=======  ==============  ==============
func     +24.2 ps        +10.0 ps
shift    +869.5 ps       +10.0 ps
=======  ==============  ==============

The stage read +16.6 ps setup and +10.2 ps hold. Hold needed no spare
buffer. The mending loop was tried once with its floor raised to 12 ps,
outside the committed flow: it laid five free BUFx2 spares in front of
scan inputs and reached +12.2 ps.

4. Not checked
==============

DRC, LVS, the bench, gate-level simulation and the scan shift simulation
were not run on the fix 1 layout, nor any whole sign-off. The patch's
constraints scale every time by 6, a ratio read off the first routed
trials of this layout, so a larger patch may need it measured again.
