.. ==============================================================================
.. integration.rst : notes for the chip integrator
.. ==============================================================================

=========================
Mullion-MDET integration
=========================

1 Block
=======

``mdet`` is a flat hard block with 14 SRAM macros inside. It is delivered for
each revision as GDS, LEF, Liberty (SS, TT and FF), a netlist, SPEF and the
SDC of each mode. The base and final revisions share the outline, the pin
placement, the macro placement and the power grid, so the final views drop
into the base floorplan unchanged.

2 Clocks
========

``core_clk`` comes from the chip clock spine at 941 ps. The block's tree
has an insertion delay of at most 350 ps on ``core_clk`` and 420 ps on the
internal ``axil_clk``, with skew within 80 ps, so the spine balances it
against its neighbours with those figures. The AXI4-Lite master runs on
``core_clk`` and uses ``axil_phase`` to find the edges of ``axil_clk``
(interface specification, section 8.1). Its inputs to the block are timed
against ``axil_clk`` with 940 ps outside the block in each direction.

3 Resets
========

Both reset pins are asynchronous and synchronized inside the block, in
assertion and release. Each pin must be held low for at least 8 cycles of
``core_clk``, and both together at power-up. A reset of one domain alone
leaves the other running (interface specification, section 8.2).

4 Scan
======

Scan shift uses ``scan_clk`` with ``scan_en`` high, through 16 chains. The
scan clock multiplexer is made of logic gates, so both ``core_clk`` and
``scan_clk`` must be held low from before ``scan_en`` changes until it has
settled throughout the block. A change of ``scan_en`` while either clock is
high can give an extra clock edge, which destroys a captured response.
Every chain inverts.

5 Power
=======

The supply pins are the top straps of the M8 and M9 mesh. Signal routing
stays on M1 to M7. Static IR drop inside the block is held within 2% of each
rail with each SRAM taken at 3 mW, and the chip's own drop comes on top.
