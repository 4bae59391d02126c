..
   ==============================================================================
   r22_spares.rst : spare clusters in both revisions, runs r22 and r23
   ==============================================================================

=============================================
Runs r22 and r23: spare clusters in the rows
=============================================

Runs r22 (base) and r23 (final revision, with the bounded wait) are the
first layouts with the spare clusters of the design specification, section
11.6: 31 clusters of 33 cells on a 7 x 5 grid (24.7 x 23.1 um), four grid
points dropped where their nearest free footprint lay within half a pitch
of a cluster already placed. Both were made with ``make gds`` and ``make
final-layout`` at 8 threads, about 1.6 minutes each, and compared with a
rebuild of the same commit without spares, which reproduced release 1.1's
base exactly.

1. Figures
==========

The figures of the ECO stage and the spare check are listed below.

==============================  ===============  ===============  ================  ===============
Figure                          Base, no spares  Base (r22)       Final, no spares  Final (r23)
==============================  ===============  ===============  ================  ===============
setup / hold, ECO stage         27.6 / 11.1 ps   33.2 / 10.2 ps   22.3 / 10.1 ps    18.6 / 9.9 ps
placed cells                    34,756           35,967           36,844            38,249
cell area                       5,511.2 um2      5,629.9 um2      5,837.8 um2       5,980.3 um2
cells over the row area         60.9%            62.2%            64.5%             66.1%
hold buffers                    2,117            2,198            2,193             2,500
global-route overflow (edges)   3                15               64                2
router violations               0                0                0                 0
spare share                     none             1.98%            none              1.87%
farthest cell from a cluster    none             18.9 um          none              19.0 um
scan chains                     458 to 459       462 to 463       not run           489 to 490
==============================  ===============  ===============  ================  ===============

``make scan-sim`` passed on both (``SCAN PASS: 1536 bits through 16
chains``, 62 spare flip-flops in the chains). ``make spare-check`` and
``make final-spare-check`` passed, and ``make spare-check-fails`` failed as
it must on a copy with one spare moved and one input untied. Sign-off's
timing group alone on r22 gave setup +37.3 ps at SS and hold +10.0 ps at
FF; it was stopped in its last step, so the group did not complete.

2. Threshold recovery
=====================

With the spares in, one hold buffer that feeds two SRAM rows broke its slew
limit one threshold up, and the recovery undid all of its steps in both
revisions. It now takes back only the steps on a net that breaks a slew
limit: two steps in each revision, and the rest stands.

3. Open
=======

The final revision's setup at the ECO stage fell from 22.3 to 18.6 ps and
its hold buffers rose by 307; no cause was established. Sign-off's figures
for both revisions are those of the release run (runs/release.rst). The
four clusters within 25 um of the vector input give exactly the eight
flip-flops that metal fix 1 needs, so a larger fix there takes spares from
clusters 30 to 60 um away. Each TIELO drives about 50 pins, which the
repair step warns about and sign-off's electrical check accepts.
