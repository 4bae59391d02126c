..
   ==============================================================================
   release.rst : sign-off runs of releases 1.8 to 1.0
   ==============================================================================

======================
Release 1.8 sign-off
======================

1. Record runs
==============

Release 1.8 keeps release 1.7's RTL and changes the layout of the wide
derivative alone (run r79). Its whole sign-off in the project's build
folder passed the record check (16 of 16 figures within tolerance), so
runs/signoff.csv was not renewed.

2. Clean rebuild with the release bars
======================================

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` ran in
a fresh clone of commit ``bb5528e``, placed beside the locked files, with
an empty build folder (runs r80 base, r81 final, r82 metal fix 1, r83 fast
grade, r84 wide-memory derivative, r85 square). The target exited 0
("signoff: six revisions signed off") after 153 minutes; a CI run of
``bb5528e`` shared the machine in its first 10 minutes. The results are
listed below.

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Item                                   Base (r80)   Final (r81)  Fix 1 (r82)  Fast (r83)   Wide (r84)   Square (r85)
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
sign-off with the release bars         PASS, 29     PASS, 30     PASS, 30     PASS, 30     PASS, 30     PASS, 30
setup SS, hold FF (ps)                 +38.2,       +35.3,       +12.6,       +35.3,       +38.1,       +33.0,
                                       +7.8         +5.7         +7.5         +5.8         +5.5         +5.2
routed DEF against release 1.7         same bytes   same bytes   same bytes   same bytes   ECO stage    same bytes
clock report SS, TT, FF                pass         pass         pass         pass         pass         pass
SLVT share                             10.2%        10.1%        10.2%        17.1%        7.1%         8.8%
scan shift, 16 chains                  pass         pass         pass         pass         pass         pass
four-state reset check                 pass         pass         pass         pass         pass         pass
floorplan check                        50.3%        53.8%        50.3%        55.2%        54.1%        54.4%
spare check and its failing case       pass, fails  pass, fails  not run      pass, fails  pass, fails  pass, fails
hand-off SDC, 2 modes x 3 corners      6 of 6       6 of 6       6 of 6       6 of 6       6 of 6       6 of 6
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

The wide derivative's ECO stage added 58 hold cells against release 1.7's
50, and its spare record (runs/spares_wide.txt) now counts 37,497 cells.
Every check line of the six sign-off runs is in
runs/signoff_excerpt_1_8.txt.

3. Against release 1.7
======================

Release 1.7's build folder was kept from its release build. ``make
release-compare RELEASE_BUILD=`` that folder, run in the release build's
clone, found each of the six revisions IDENTICAL to release 1.7's in die,
core rows, pins, macros, keep-outs, supply shapes, abstract, the interfaces
of the three timing views and the GDS outline, and exited 0. Byte
comparisons of the hand-off folders went further: for the five revisions
other than the wide derivative the netlist, LEF and the three Liberty views
are the same bytes, and the SPEF and GDS differ only in their dates. The
wide derivative's netlist, SPEF, Liberty views and GDS changed.

4. The release commit
=====================

Release 1.8 is the commit that records these runs. The clean rebuild ran
at ``bb5528e``; later commits change documents, run records and generated
records of the build, none of which is an input of a layout stage.

======================
Release 1.7 sign-off
======================

1. Record runs
==============

Release 1.7 changed the RTL of every revision and laid all six out again
(run r70). The sign-off record (runs/signoff.csv) still held release 1.5's
figures for four revisions and release 1.6's for the base and fix 1. A
first release build with ``--record`` was refused by sign-off ("CI and
releases compare figures with the record; write it in a run of your own"),
and a second, without it, failed the base's record check (15 of 16
figures within tolerance; the base's wire length is 2.7% above release
1.6's). Sign-off cannot record in a release run, so each
configuration was run on its own with ``--record --only
bench,size,placement,routing,slack,exceptions,constrained,power`` on the
layouts of this commit's build, in six clones side by side, and the rows of
runs/signoff.csv were renewed from them (commit ``4b84977``). The release
build then laid out the same layouts byte for byte (routed DEFs compared)
and read the same figures.

2. Clean rebuild with the release bars
======================================

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` ran in
a fresh clone of commit ``8bd7eae``, placed beside the locked files, with
an empty build folder (runs r71 base, r72 final, r73 metal fix 1, r74 fast
grade, r75 wide-memory derivative, r76 square). It synthesized and laid
out the base and final revisions, the fast grade and both derivatives to
GDS, made metal fix 1 on the base's routed database, ran the six sign-off
configurations with the release bars (record and lock included), every own
check of each revision, the hand-off of all six, the layout comparisons and
the layer comparison of fix 1's GDS. The target exited 0 ("signoff: six revisions signed off") after 187.1
minutes; a CI run of ``8bd7eae`` shared the machine's other cores in its
first 15 minutes, and another CI run and release 1.6's views in its last
30.

The results are listed below.

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Item                                   Base (r71)   Final (r72)  Fix 1 (r73)  Fast (r74)   Wide (r75)   Square (r76)
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
sign-off with the release bars         PASS, 29     PASS, 30     PASS, 30     PASS, 30     PASS, 30     PASS, 30
setup SS, hold FF (ps)                 +38.2,       +35.3,       +12.6,       +35.3,       +38.1,       +33.0,
                                       +7.8         +5.7         +7.5         +5.8         +4.4         +5.2
clock report SS, TT, FF                pass         pass         pass         pass         pass         pass
SLVT share                             10.2%        10.1%        10.2%        17.1%        7.1%         8.8%
scan shift, 16 chains                  pass         pass         pass         pass         pass         pass
four-state reset check                 pass         pass         pass         pass         pass         pass
floorplan check                        50.3%        53.8%        50.3%        55.2%        54.1%        54.4%
spare check and its failing case       pass, fails  pass, fails  not run      pass, fails  pass, fails  pass, fails
hand-off SDC, 2 modes x 3 corners      6 of 6       6 of 6       6 of 6       6 of 6       6 of 6       6 of 6
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

Fix 1's GDS was the same as the base's below M1. Every check line of the
six sign-off runs is in runs/signoff_excerpt_1_7.txt.

3. Against release 1.6
======================

Release 1.6's layouts and views were rebuilt from its release commit
(``36d65b4``) at 8 threads in a run folder outside the repository, with
its own layout targets and the views of its hand-off target; its whole
sign-off was not run again, so each hand-off stopped at the copy of
sign-off's extraction, after the views. ``make release-compare
RELEASE_BUILD=`` that folder, run in the release build's clone, compared
each of the six revisions with release 1.6's:

.. code-block:: text

   release-compare: base revision
   IDENTICAL die, core of 1387 rows, 860 pins, 14 macros, 14 keep-outs,
     42184 supply shapes, abstract of 860 pins and 15 obstruction layers,
     3 timing views of 858 pins, GDS outline
   release-compare: final revision, metal fix 1, fast grade
   IDENTICAL (each the same items as the base)
   release-compare: wide-memory derivative
   IDENTICAL die, core of 1375 rows, 860 pins, 8 macros, 8 keep-outs,
     42972 supply shapes, abstract, 3 timing views, GDS outline
   release-compare: square-outline derivative
   IDENTICAL die, core of 1647 rows, 860 pins, 14 macros, 14 keep-outs,
     43934 supply shapes, abstract, 3 timing views, GDS outline

The target exited 0. The timing views are compared by cell name and
interface only, and the GDS by top cell and outline.

4. The release commit
=====================

Release 1.7 is the commit that records these runs. The clean rebuild ran
at ``8bd7eae``; later commits change documents, run records, generated
records of the build and the layout picture, none of which is an input of
a layout stage.

======================
Release 1.6 sign-off
======================

1. Record runs
==============

Release 1.6 changed the layouts of the final revision, the fast grade and
the two derivatives (run r63). Their trial layouts were signed off with
``--only`` (slack, electrical and power) while the flow was chosen, and
not with ``--record``: their rows of runs/signoff.csv stay release 1.5's,
and sign-off's record check, part of the release bars, held each release
1.6 layout to them within its tolerance (cell area 1.1 to 1.8% lower,
slacks within 2% of the period). The base revision and metal fix 1 were
not laid out again for the record; their layouts are byte-identical to
release 1.5's.

2. Clean rebuild with the release bars
======================================

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` ran in
a fresh clone of commit ``08e97bb``, placed beside the locked files, with
an empty build folder (runs r64 base, r65 final, r66 metal fix 1, r67 fast
grade, r68 wide-memory derivative, r69 square). It synthesized and laid
out the base and final revisions, the fast grade and both derivatives to
GDS, made metal fix 1 on the base's routed database, ran the six sign-off
configurations with the release bars (record and lock included), every own
check of each revision, the hand-off of all six, the layout comparison of
the final revision, fix 1, the fast grade and the wide-memory derivative
with the base and of the square with the final revision, and the layer
comparison of fix 1's GDS. The routed DEFs, netlists, databases and ECO
extractions of the base and fix 1 were byte-identical to those of release
1.5's layouts rebuilt from its release commit (section 3). The target
exited 0 ("signoff: six revisions signed off") after 156.2 minutes;
the rebuild of release 1.5's layouts and views, the hold census and
short analysis runs shared the machine on the other seven cores.

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Item                                   Base (r64)   Final (r65)  Fix 1 (r66)  Fast (r67)   Wide (r68)   Square (r69)
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
sign-off with the release bars         PASS, 29     PASS, 30     PASS, 30     PASS, 30     PASS, 30     PASS, 30
setup SS, hold FF (ps)                 +37.3,       +31.7,       +24.2,       +35.6,       +37.7,       +38.4,
                                       +10.0        +5.4         +10.0        +5.2         +5.3         +6.5
clock report SS, TT, FF                pass         pass         pass         pass         pass         pass
SLVT share                             8.3%         7.5%         8.3%         12.4%        8.0%         7.9%
scan shift, 16 chains                  pass         pass         pass         pass         pass         pass
four-state reset check                 pass         pass         pass         pass         pass         pass
floorplan check                        50.6%        53.4%        50.6%        55.0%        53.2%        53.9%
spare check and its failing case       pass, fails  pass, fails  not run      pass, fails  pass, fails  pass, fails
hand-off SDC, 2 modes x 3 corners      6 of 6       6 of 6       6 of 6       6 of 6       6 of 6       6 of 6
layout comparison                      none         IDENTICAL    IDENTICAL    IDENTICAL    IDENTICAL    IDENTICAL
                                                    to the base  to the base  to the base  to the base  to the final
                                                                                           but for      but for
                                                                                           rows,        outline,
                                                                                           macros,      pin places,
                                                                                           keep-outs,   rows,
                                                                                           grid         macros,
                                                                                                        keep-outs,
                                                                                                        grid
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

Fix 1's GDS was the same as the base's below M1. Every check line of the
six sign-off runs is in runs/signoff_excerpt_1_6.txt. The ECO stage of the
four recovered revisions logged each mode's slacks and repairs:



3. Against release 1.5
======================

Release 1.5's layouts and views were rebuilt from its release commit
(``534ac27``) at 8 threads in a run folder outside the repository, with
its own layout targets and the views of its hand-off target. Its whole
sign-off was not run again, so the hand-off stopped at the copy of
sign-off's extraction, after the views; sign-off's power and slack checks
alone ran on its final, fast, wide and square layouts and gave its release
build's figures (run r63, section 5). ``make release-compare
RELEASE_BUILD=<release 1.5's rebuild>`` in the clone compared each of the
six revisions with release 1.5's and found each IDENTICAL: the base, final
revision, fix 1 and fast grade in die, core of 1,387 rows, 860 pins, 14
macros, 14 keep-outs, 42,184 supply shapes, abstract of 860 pins and 15
obstruction layers, three timing views of 858 pins and GDS outline; the
wide-memory derivative the same with its 1,375 rows, 8 macros and keep-outs
and 42,972 supply shapes; the square with its 1,647 rows and 43,934 supply
shapes. The base's and fix 1's DEFs, netlists, databases and ECO
extractions, and their abstracts and three timing views, are
byte-identical to release 1.5's; their GDS differ only in the date stamps
of the structures.

4. The release commit
=====================

Release 1.6 is the commit that records these runs. The clean rebuild ran
at ``08e97bb``; later commits change documents, run records and the
layout picture, none of which is an input of a layout stage.

======================
Release 1.5 sign-off
======================

1. Record run
=============

The square's layout was built in the project's checkout at 8 threads
(``make square-layout``, run r53) and signed off with ``--record`` (run
r54: SIGNOFF PASS, 29 checks), which added the square's rows to
runs/signoff.csv. Its own checks passed (``make square-own-checks``), its
views were written (``make square-handoff``, six hand-off SDC checks pass)
and ``make square-identity-check`` found its ports, pin edges, layers and
order, macro set and view interfaces identical to the final revision's,
with outline, pin places, rows, macros, keep-outs and grid reported as
changed. The five revisions of release 1.4 were not signed off again for
the record: a build of commit ``717476d``'s flow (the square's flow
changes in place) gave DEFs byte-identical to release 1.4's for all five,
and their record rows stand.

2. Clean rebuild with the release bars
======================================

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` ran in
a fresh clone of commit ``eb05300``, placed beside the locked files, with
an empty build folder (runs r55 base, r56 final, r57 metal fix 1, r58 fast
grade, r59 wide-memory derivative, r60 square). It synthesized and laid
out the base and final revisions, the fast grade and both derivatives to
GDS, made metal fix 1 on the base's routed database, ran the six sign-off
configurations with the release bars (record and lock included), every own
check of each revision, the hand-off of all six, the layout comparison of
the final revision, fix 1, the fast grade and the wide-memory derivative
with the base and of the square with the final revision, and the layer
comparison of fix 1's GDS. The routed DEFs of the base, final, fix 1, fast
grade and wide-memory derivative were byte-identical to release 1.4's (its
clean build of runs r45 to r49), and the square's to run r53's. The target
exited 0 ("signoff: six revisions signed off") after 143.6 minutes; a
8.8-minute CI run shared the machine in its first minutes, and short
analysis runs on three other cores later.

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Item                                   Base (r55)   Final (r56)  Fix 1 (r57)  Fast (r58)   Wide (r59)   Square (r60)
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
sign-off with the release bars         PASS, 29     PASS, 30     PASS, 30     PASS, 30     PASS, 30     PASS, 30
setup SS, hold FF (ps)                 +37.3,       +28.2,       +24.2,       +29.8,       +37.3,       +33.4,
                                       +10.0        +9.8         +10.0        +10.0        +9.8         +10.0
clock report SS, TT, FF                pass         pass         pass         pass         pass         pass
SLVT share                             8.3%         7.9%         8.3%         13.3%        7.8%         7.7%
scan shift, 16 chains                  pass         pass         pass         pass         pass         pass
four-state reset check                 pass         pass         pass         pass         pass         pass
floorplan check                        50.6%        53.4%        50.6%        55.0%        53.2%        53.9%
spare check and its failing case       pass, fails  pass, fails  not run      pass, fails  pass, fails  pass, fails
hand-off SDC, 2 modes x 3 corners      6 of 6       6 of 6       6 of 6       6 of 6       6 of 6       6 of 6
layout comparison                      none         IDENTICAL    IDENTICAL    IDENTICAL    IDENTICAL    IDENTICAL
                                                    to the base  to the base  to the base  to the base  to the final
                                                                                           but for      but for
                                                                                           rows,        outline,
                                                                                           macros,      pin places,
                                                                                           keep-outs,   rows,
                                                                                           grid         macros,
                                                                                                        keep-outs,
                                                                                                        grid
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

Fix 1's GDS was the same as the base's below M1. Every check line of the
six sign-off runs is in runs/signoff_excerpt_1_5.txt.

3. Against release 1.4
======================

``make release-compare RELEASE_BUILD=<release 1.4's clean build>`` in the
clone compared the base and final revisions with release 1.4's clean build
(runs r45 and r46) and found both IDENTICAL in die, core of 1,387 rows, 860
pins, 14 macros, 14 keep-outs, 42,184 supply shapes, abstract of 860 pins
and 15 obstruction layers, three timing views of 858 pins and GDS outline.
Their DEFs, and those of fix 1, the fast grade and the wide-memory
derivative, are byte-identical to release 1.4's.

4. The release commit
=====================

Release 1.5 is the commit that records these runs. The clean rebuild ran
at ``eb05300``; later commits change documents, run records, CI steps
(a failing case of the square's layout comparison on the small reference
layout) and a target and script that count the routed nets across the
square's corridors and channel mouths, none of which is an input of a
layout stage.

======================
Release 1.4 sign-off
======================

1. Record run
=============

The derivative's layout was built in the project's checkout at 8 threads
(``make wide-layout``, run r43; the same DEF came out at 7 threads) and
signed off with ``--record`` (run r44: SIGNOFF PASS, 29 checks), which
added the derivative's rows to runs/signoff.csv. Its own checks passed
(``make wide-own-checks``), its views were written (``make wide-handoff``,
six hand-off SDC checks pass) and ``make wide-identity-check`` found it
identical to the base in die, core, tracks, pins, abstract pins and
obstruction layers, view interfaces and GDS outline, with rows, macros,
keep-outs and grid reported as changed. The four revisions of release 1.3
were not signed off again for the record: their layouts are byte-identical
to release 1.3's, whose record rows stand.

2. Clean rebuild with the release bars
======================================

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` ran in
a fresh clone of commit ``010f20a``, placed beside the locked files, with
an empty build folder (runs r45 base, r46 final, r47 metal fix 1, r48 fast
grade, r49 derivative). Each revision's sign-off in it ran with the release
bars, so no separate release run was needed and none overlapped the
rebuild. It synthesized and laid out the base and final
revisions, the fast grade and the derivative to GDS, made metal fix 1 on
the base's routed database, ran the five sign-off configurations with the
release bars (record and lock included), every own check of each revision,
the hand-off of all five, the layout comparison of the final revision, fix
1, the fast grade and the derivative with the base, and the layer
comparison of fix 1's GDS. The routed DEFs of the base, final, fix 1 and
fast grade were byte-identical to release 1.3's (its clean build of runs
r34 to r37), and the derivative's to run r43's. The target exited 0
("signoff: five revisions signed off") after 132.6 minutes, with nothing
but a 7.6-minute CI run in its first minutes sharing the machine.

=====================================  ===========  ===========  ===========  ===========  ===========
Item                                   Base (r45)   Final (r46)  Fix 1 (r47)  Fast (r48)   Wide (r49)
=====================================  ===========  ===========  ===========  ===========  ===========
sign-off with the release bars         PASS, 29     PASS, 30     PASS, 30     PASS, 30     PASS, 30
setup SS, hold FF (ps)                 +37.3,       +28.2,       +24.2,       +29.8,       +37.3,
                                       +10.0        +9.8         +10.0        +10.0        +9.8
clock report SS, TT, FF                pass         pass         pass         pass         pass
SLVT share                             8.3%         7.9%         8.3%         13.3%        7.8%
scan shift, 16 chains                  pass         pass         pass         pass         pass
four-state reset check                 pass         pass         pass         pass         pass
floorplan check                        50.6%        53.4%        50.6%        55.0%        53.2%
spare check and its failing case       pass, fails  pass, fails  not run      pass, fails  pass, fails
hand-off SDC, 2 modes x 3 corners      6 of 6       6 of 6       6 of 6       6 of 6       6 of 6
layout comparison with the base        none         IDENTICAL    IDENTICAL    IDENTICAL    IDENTICAL but
                                                                                           for rows,
                                                                                           macros,
                                                                                           keep-outs,
                                                                                           grid
=====================================  ===========  ===========  ===========  ===========  ===========

Fix 1's GDS was the same as the base's below M1. Every check line of the
five sign-off runs is in runs/signoff_excerpt_1_4.txt.

3. Against release 1.3
======================

``make release-compare RELEASE_BUILD=<release 1.3's clean build>`` in the
clone compared the base and final revisions with release 1.3's clean build
(runs r34 and r35) and found both IDENTICAL in die, core of 1,387 rows, 860
pins, 14 macros, 14 keep-outs, 42,184 supply shapes, abstract of 860 pins
and 15 obstruction layers, three timing views of 858 pins and GDS outline.
Their DEFs, and those of fix 1 and the fast grade, are byte-identical to
release 1.3's.

4. The release commit
=====================

Release 1.4 is the commit that records these runs. The clean rebuild ran at
``010f20a``; later commits change documents, run records and the
Makefile's targets and two scripts that draw the run record's congestion
picture and Gram path table, none of which is an input of a layout stage.

======================
Release 1.3 sign-off
======================

1. Record runs
==============

The fast grade's layout was built in the project's checkout at 8 threads
(``make fast-layout``) and signed off with ``--record`` (run r32: every
check but LVS passed; the two n-wells that LVS found without a tap lay in
the rows kept free of logic, which the ECO stage now fills). The record
renewed the fast grade's rows of runs/signoff.csv. The filled layout (run
r33) then passed ``--only lvs,ir,slack,power,placement,record`` with the
same figures (setup +29.8 ps, hold +10.0 ps, 71.09 mW, IR 1.16%) and its
own checks (``make fast-own-checks``: clock report at three corners, SLVT
share, scan shift, four-state reset, floorplan check at 55.0%, spare check
and its failing case, hand-off SDC failing input), and ``make
fast-identity-check`` found its layout and views identical to the base's.
The layouts of the base revision, the final revision and metal fix 1 were
not laid out again for the record: their flow inputs change only where the
fast grade switches them.

2. Clean rebuild
================

``make signoff THREADS=8 CPUS=0-7`` ran in a fresh clone of commit
``5f02905``, placed beside the locked files, with an empty build folder
(runs r34 base, r35 final, r36 metal fix 1, r37 fast grade). It
synthesized and laid out the base and final revisions and the fast grade
to GDS, made metal fix 1 on the base's routed database, ran the four
sign-off configurations with their record checks, every own check of each
revision, the hand-off of all four, the layout comparison of the final
revision, fix 1 and the fast grade with the base, and the layer comparison
of fix 1's GDS. The routed DEFs of the base, final and fix 1 were
byte-identical to release 1.2's (its clean build of runs r27 to r29), and
the fast grade's to run r33's. The results are listed below.

=====================================  =============  =============  =============  =============
Item                                   Base (r34)     Final (r35)    Fix 1 (r36)    Fast (r37)
=====================================  =============  =============  =============  =============
sign-off                               PASS, 29       PASS, 30       PASS, 30       PASS, 30
lock, record                           pass, pass     pass, pass     pass, pass     pass, pass
frozen                                 none           pass           pass (base     pass
                                                                     layers)
setup SS, hold FF (ps)                 +37.3, +10.0   +28.2, +9.8    +24.2, +10.0   +29.8, +10.0
clock report SS, TT, FF                pass           pass           pass           pass
SLVT share                             8.3%           7.9%           8.3%           13.3%
scan shift, 16 chains                  pass           pass           pass           pass
four-state reset check                 pass           pass           pass           pass
floorplan check                        50.6%          53.4%          50.6%          55.0%
spare check and its failing case       pass, fails    pass, fails    not run        pass, fails
hand-off SDC, 2 modes x 3 corners      6 of 6 pass    6 of 6 pass    6 of 6 pass    6 of 6 pass
layout comparison with the base        none           IDENTICAL      IDENTICAL      IDENTICAL
=====================================  =============  =============  =============  =============

The hand-off SDC matched sign-off's port slacks within 0.006 ps on all
four. Fix 1's GDS was the same as the base's below M1 with M2 to M7 and V1
to V6 changed. The target exited 0 ("signoff: four revisions signed off")
after 151 minutes on 8 pinned threads (sign-off itself uses the cores it
finds); the release runs of section 3 and a CI run shared the machine for
most of that time.

3. Release runs
===============

The release bars were then applied to the four configurations in the same
clone, on the same layouts, with the locked files beside it, each with a
folder of its own, at 4 threads pinned to cores that the clean rebuild did
not use; the base, final and fix 1 runs overlapped the rebuild's later
revisions, and the fast grade's overlapped the final revision's release
run. All four passed (every check line in runs/signoff_excerpt_1_3.txt):

.. code-block:: text

   SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdet_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdet_fix1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdet_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Against release 1.2
======================

``make release-compare RELEASE_BUILD=...`` in the clean clone, against the
build of release 1.2's clean rebuild (commit ``a1dd670``, runs r27 to r29,
kept in its cache folder), found the base and final revisions IDENTICAL
(die, core of 1,387 rows, 860 pins, 14 macros, 14 keep-outs, 42,184 supply
shapes, abstract of 860 pins and 15 obstruction layers, 3 timing views of
858 pins, GDS outline), and their routed DEFs and metal fix 1's are
byte-identical to that build's.

5. The release commit
=====================

Release 1.3 is the commit that records these runs. The clean rebuild ran
at ``5f02905``; later commits change the CI's list (the failing case of the
fast constraints check), the picture target's output variable, documents
and run records, none of which is an input of a layout stage.

======================
Release 1.2 sign-off
======================

1. Record runs
==============

The three layouts were built in the project's checkout at 8 threads (``make
gds``, ``make final-layout``, ``make fix1-layout``) and signed off one after
the other with ``--record``, with the locked files present: base run r24
(SIGNOFF PASS, 28 checks), final run r25 (29 checks, frozen included) and
metal fix 1 run r26 (29 checks, frozen with base layers included). The
record renewed runs/signoff.csv, committed as ``a1dd670``.

2. Clean rebuild
================

``make signoff THREADS=8 CPUS=0-7`` ran in a fresh clone of commit
``a1dd670``, placed beside the locked files, with an empty build
folder (runs r27 base, r28 final, r29 metal fix 1). It synthesized and laid
out the base and final revisions to GDS, made metal fix 1 on the base's
routed database, ran the three sign-off configurations with their record
checks, every own check of each revision, the hand-off of all three, the
layout comparison of the final revision and of fix 1 with the base, and
the layer comparison of fix 1's GDS. The routed DEF of each revision was
byte-identical to the one of runs r24, r25 and r26. The results are listed
below.

=====================================  ===============  ===============  ===============
Item                                   Base (r27)       Final (r28)      Fix 1 (r29)
=====================================  ===============  ===============  ===============
sign-off                               SIGNOFF PASS,    SIGNOFF PASS,    SIGNOFF PASS,
                                       29 checks        30 checks        30 checks
lock, record                           pass, pass       pass, pass       pass, pass
frozen                                 none             pass             pass (base
                                                                         layers)
clock report SS, TT, FF                pass             pass             pass
SLVT share                             8.3%, pass       7.9%, pass       8.3%, pass
scan shift, 16 chains                  pass             pass             pass
four-state reset check                 pass             pass             pass
hand-off SDC failing input             fails as it      fails as it      fails as it
                                       must             must             must
floorplan check                        pass (50.6%)     pass (53.4%)     pass (50.6%)
spare check and its failing case       pass, fails      pass, fails      not run (spares
                                       as it must       as it must       rewired)
hand-off SDC, 2 modes x 3 corners      6 of 6 pass      6 of 6 pass      6 of 6 pass
layout comparison with the base        none             IDENTICAL        IDENTICAL
layer comparison with the base GDS     none             none             same below M1;
                                                                         M2 to M7, V1 to
                                                                         V6 changed
=====================================  ===============  ===============  ===============

The hand-off SDC matched sign-off's port slacks within 0.005 ps and the
flow's SDC within 1.2 ps on all three. The target exited 0 ("signoff:
three revisions signed off") after 97 minutes on 8 pinned threads (sign-off
itself uses the cores it finds); the release run of the base and final
revisions overlapped its last 30 minutes.

3. Release runs
===============

The release bars were then applied to the three configurations in the same
clone, on the same layouts, with the locked files beside it, each with a
folder of its own (every check line in runs/signoff_excerpt_1_2.txt):

.. code-block:: text

   signoff run signoff/mdet.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mdet_final.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 95 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mdet_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/mdet_fix1.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 84 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mdet_fix1: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Against release 1.1
======================

Release 1.1 was rebuilt from its commit ``774ea20`` with ``make signoff`` in
a worktree of its own, with its own build folder. Its sign-off figures
equal release 1.1's (base: 34,756 cells, 5,511.2 um2, setup +34.3 ps, hold
+10.8 ps, 61.264 mW; final: 36,339 cells, 5,810.3 um2, +32.7 ps, +10.0 ps,
62.054 mW). ``make release-compare`` against that build found both
revisions of release 1.2 identical to release 1.1's:

.. code-block:: text

   release-compare: base revision
   IDENTICAL die, core of 1387 rows, 860 pins, 14 macros, 14 keep-outs, 42184 supply shapes,
   abstract of 860 pins and 15 obstruction layers, 3 timing views of 858 pins, GDS outline
   release-compare: final revision
   IDENTICAL die, core of 1387 rows, 860 pins, 14 macros, 14 keep-outs, 42184 supply shapes,
   abstract of 860 pins and 15 obstruction layers, 3 timing views of 858 pins, GDS outline

5. The release commit
=====================

Release 1.2 is the commit that records these runs, the head of the history
that lands with them. Its sources equal those of ``a1dd670``, where
the clean build ran: the commits after it change only documents and run
records. Release 1.1 stays buildable from its commit ``774ea20``.

======================
Release 1.1 sign-off
======================

Release 1.1 is kept here as it was recorded.

1. Clean rebuild
================

``make signoff CPUS=0-7`` ran in a fresh clone of commit ``b5f2dff`` with
an empty build folder (runs r20 base and r21 final). It synthesized and
laid out both revisions to GDS, the ECO stages and the power recovery
included, and ran both sign-off configurations with their record checks,
every own check, the hand-off of both revisions and the layout comparison
of the two revisions. The routed DEF of each revision was byte-identical
to the one of runs r18 and r19. Later commits change only documents and
run records.

=====================================  ===================  ===================
Item                                   Base (r20)           Final (r21)
=====================================  ===================  ===================
sign-off                               SIGNOFF PASS, 28     SIGNOFF PASS, 29
                                       checks passed        checks passed
record (16 figures)                    pass                 pass
clock report SS, TT, FF                pass                 pass
SLVT share                             8.1%, pass           7.2%, pass
scan shift, 16 chains                  pass                 pass
four-state reset check                 pass                 pass
hand-off SDC failing input             fails as it must     fails as it must
floorplan check                        pass (50.6%)         pass (53.4%)
hand-off SDC, 2 modes x 3 corners      6 of 6 pass          6 of 6 pass
layout comparison of the revisions     IDENTICAL            IDENTICAL
=====================================  ===================  ===================

The whole target took 70 minutes on 8 pinned threads (sign-off itself
uses the cores it finds), while the release 1.0 comparison and CI ran on
the other cores, and exited 0 ("signoff: both revisions signed off"). The
clone has no locked files beside it, so sign-off's lock check was not
applicable there.

2. Release runs
===============

The release bars were then applied to both configurations in the project's
checkout, on the same layouts (r18 and r19, byte-identical to r20 and r21),
with the locked files present (every check line in
runs/signoff_excerpt_1_1.txt):

.. code-block:: text

   signoff run signoff/mdet.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mdet_final.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 132 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mdet_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. The release commit
=====================

Release 1.1 is the commit that records these runs, the head of the history
that lands with them. Its sources equal those of ``b5f2dff``, where the
clean build ran: the commits after it change only documents, run records,
pictures and the reason texts of the sign-off configurations. No tag is
relied on.

4. Against release 1.0
======================

Each revision was compared with its release 1.0 layout, rebuilt from commit
``875afa6`` in a worktree of its own (run record r16, section 6): outline,
pins, macros, grid, abstract and the timing views' interfaces are
identical. The figures of both releases are listed in the release
history (section 3) and in the run record r16, section 5.

======================
Release 1.0 sign-off
======================

Release 1.0 is kept here as it was recorded; section numbers below are
those of release 1.0.

1. Clean rebuild (release 1.0)
==============================

``make signoff CPUS=0-7 THREADS=8`` ran in a fresh clone of commit
``dec7ce1`` with an empty build folder. It synthesized and laid out both
revisions to GDS, the ECO stages included, and ran both sign-off
configurations, every own check, the hand-off of both revisions and the
layout comparison. The routed DEF of each revision was byte-identical to
the one of runs r11 and r13. The results are listed below (runs r14 base
and r15 final).

=====================================  ===================  ===================
Item                                   Base (r14)           Final (r15)
=====================================  ===================  ===================
sign-off                               SIGNOFF PASS, 28     SIGNOFF PASS, 29
                                       checks passed        checks passed
clock report SS, TT, FF                pass                 pass
SLVT share                             8.3%, pass           12.1%, pass
scan shift, 16 chains                  pass                 pass
four-state reset check                 pass                 pass
hand-off SDC failing input             fails as it must     fails as it must
floorplan check                        pass (50.6%)         FAIL (53.4% against
                                                            55% within 1.5)
hand-off SDC, 2 modes x 3 corners      6 of 6 pass          6 of 6 pass
layout comparison of the revisions     IDENTICAL            IDENTICAL
=====================================  ===================  ===================

The layout comparison found the revisions identical in die, rows, pins,
macros, keep-outs, grid, abstract, three timing views and GDS outline.
The whole target took 72 minutes on 8 pinned threads, while other runs
shared the machine.

The clone has no locked limits beside it, so sign-off's lock check was not
applicable there. The target exits non-zero because of the final revision's
floorplan check, which ``signoff/pending`` lists with its cause.

2. Release runs (release 1.0)
=============================

The release bars were then applied to both configurations in the project's
checkout, on the same layouts, with the locked limits present:

.. code-block:: text

   signoff run signoff/mdet.toml -j 7 --release
   SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mdet_final.toml -j 7 --release
   SIGNOFF PASS mdet_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs passed the lock, goals and record checks (16 recorded figures of
each configuration compared with runs/signoff.csv), and the final one its
frozen check against the base layout (ports, pins, pin order and outline).

3. Figures (release 1.0)
========================

The release figures are those of runs/signoff.csv at commit ``875afa6``,
listed below.

=============================  ==============  ==============
Figure                         Base            Final
=============================  ==============  ==============
bench_cycles_per_vector        48              48
synth_cells                    29,839          31,390
die_area_um2                   20,568          20,568
cell_area_um2                  5,685.2         5,847.9
setup_slack_ns                 0.0330          0.0354
hold_slack_ns                  0.0110          0.0066
power_mw                       61.356          62.226
=============================  ==============  ==============

Release 1.0 is the commit ``875afa6``, which records these runs; it was
built from ``dec7ce1``, whose sources it equals: the commits between them
change only documents and run records, so ``875afa6`` builds the same
databases. A tag named ``v1.0`` was made on ``875afa6`` in the working
repository, but tags did not land with the history, so the release is named
by its commit; a tag is only a convenience. Release 1.0 is rebuilt with
``git worktree add ../mdet-1.0 875afa6`` and ``make signoff`` in that
worktree (with its own ``build`` folder).
