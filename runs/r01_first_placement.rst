..
   ==============================================================================
   r01_first_placement.rst : first placement of the full RTL
   ==============================================================================

===============================
r01: first placement of the RTL
===============================

1. Run
======

The first complete RTL was synthesized at the slow corner with three
thresholds, floorplanned at the plan's 51%, given scan flip-flops, placed,
stitched into 16 chains and repaired for setup with ideal clocks
(``make place``). The pin channels between mirrored SRAM pairs were
7.02 um wide.

The figures of the run are listed below. Areas are standard cells only. The
14 SRAMs add 9,831 um2.

=======================  ====================  ==========================
Figure                   Value                 Source
=======================  ====================  ==========================
synthesized cells        25,747 (6,905 flops)  synthesis report
synthesized cell area    4,076 um2             floorplan stage
core                     168.53 x 112.32 um    floorplan stage
middle band              26.2 um               floorplan stage
utilization, plan basis  50.6%                 floorplan check
placed cells             27,779                placement, taps left out
placed cell area         4,750 um2 (58.9%)     floorplan check
setup WNS / TNS          +30.8 ps / 0          placement, ideal clocks
hold WNS                 -8.6 ps               placement, before the tree
SLVT share               8.4%                  placement count
=======================  ====================  ==========================

2. Findings
===========

The placed cell area is 16% above the synthesized figure. The scan flip-flop
alone adds 0.073 um2 per flop (500 um2), and the port buffers and repair add
the rest, so 51% on the plan's basis lands near 59% of the rows.

The worst setup path ran from the lane's column counter through the
row register's 8:1 read into a product register:

.. code-block:: text

   core_clk 48.29 u_mac_array.g_lane[0].u_lane.column[0] -> u_mac_array.g_lane[0].u_lane.product_qi[18]

The check of the stage database then failed on three unconstrained
endpoints, the D pins of the first synchronizer stages:

.. code-block:: text

   Warning: There are 3 unconstrained endpoints.
     u_clock_reset.u_axil_sync.u_first_stage/D
     u_clock_reset.u_core_sync.u_first_stage/D
     u_clock_reset.u_joint_sync.u_first_stage/D

The synchronizers are plain two-flop stages, so the reset pins end on data
pins that only a ``set_max_delay`` bounded. Both SDC files now give the reset
pins a zero input delay on the mode's clock, which makes these endpoints
timed. The bound of one core period and the false hold path stay, each with
its reason.

The pin channels were 53 to 63% full after placement, which leaves 75 to
97 um2 a channel, against some 60 um2 of hold buffers still to come (run r02).

3. Not checked
==============

No clock tree, routing or hold repair was run, so hold and DRC have no
figure. Timing rests on placement wire estimates and the typical-only SRAM
view with its 10% derate, so every figure here is an estimate.
