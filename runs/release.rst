..
   ==============================================================================
   release.rst : sign-off runs of releases 1.1 and 1.0
   ==============================================================================

======================
Release 1.1 sign-off
======================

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
identical. The figures of both releases are listed in the README and in
the run record r16, section 5.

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
