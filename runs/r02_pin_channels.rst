..
   ==============================================================================
   r02_pin_channels.rst : wider SRAM pin channels
   ==============================================================================

============================
r02: wider SRAM pin channels
============================

1. Cause
========

In r01 the pin channels between mirrored SRAM pairs were 7.02 um wide, so
4.86 um between the keep-outs. Placement filled them to the same density as
the band:

.. code-block:: text

   channel x 17.8-24.8 y 1.1-43.1: 108.0 um2 of 205.0 (53%)
   channel x 58.3-65.3 y 1.1-43.1: 126.9 um2 of 202.7 (63%)

Each SRAM input needs 50 ps of hold at every corner, up to five delay
buffers a pin, so about 60 um2 a channel is still to come after the clock
tree. That would fill a 7.02 um channel to 85 to 90%.

2. Fix
======

The channel is now 9.72 um (180 sites), set in ``flow/plan.tcl``. The Gram
row grows from 121.3 to 129.5 um, which leaves 21 um of the north edge
between the Gram row and weight macro 1 for its 144 pins on M5 and M7. The
RTL was revised between the two runs (26,550 cells against 25,747), so the
figures below differ by both changes.

3. Result
=========

The table compares the two runs.

=========================  ==============  ==============
Figure                     r01             r02
=========================  ==============  ==============
channel width              7.02 um         9.72 um
free area a channel        203 to 205 um2  316 to 318 um2
cells in a channel         108 to 127 um2  173 to 193 um2
room left a channel        76 to 97 um2    123 to 145 um2
core                       168.5 x 112.3   169.3 x 112.9
utilization, plan basis    50.6%           50.5%
placed cells               27,779          28,676
setup WNS at placement     +30.8 ps        +33.9 ps
SLVT share                 8.4%            9.9%
=========================  ==============  ==============

Placement keeps filling the channels to the global density, so the wider
channel gives room in absolute terms only. Whether hold repair fits there is
unchecked until the clock tree and hold repair run.
