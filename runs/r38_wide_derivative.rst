Runs r38 to r44: the wide-memory derivative from first placement to sign-off
============================================================================

What was run
------------

The derivative's sources (``make wide-src``: the final revision's patches
and ``eco/50_wide_rtl.patch``) were synthesized and laid out in
``build/wide`` by ``make wide-layout`` at 8 pinned threads, from the base
revision's routed database of the same build (outline and pins by query),
with the derivative's floorplan, grid and constraints. Each run below
changed one cause found in the one before, and each was judged at
placement or global route before the next stage was trusted. Whole
sign-off ran twice on layouts that looked closed (r42 on r41, r44 with
``--record`` on r43).

Runs
----

====  ==========================================  ==========  ==========  ===================  =====================================
Run   Change                                      Setup, ps   Hold, ps    Global route over    Result
====  ==========================================  ==========  ==========  ===================  =====================================
r38   first floorplan, grid and layout            +30.2 (a)   +8.9        3 gcell edges        grid: top VDD rail of the east band
                                                  +16.4                                        joined at 4 of 7 straps; no GDS
r39   SRAM grid halo 0.54 um                      +28.5       +9.1        6 tracks, M6         every rail joined (0 crossings
                                                                                               without a stack)
r40   M5 to M7 held back 20% in global routing    +22.2       +9.1        0 (b)                whole sign-off: port buffers missing
                                                                                               on 4 ports; GDS stage wrote nothing
r41   port nets held from global placement;       +35.1       +7.2        1 track, M6          whole sign-off (r42): one scan input
      GDS stage fails without a GDS                                                            without a buffer
r43   a buffer on every scan input                +32.0       +11.1       1 track, M6          whole sign-off with record (r44)
====  ==========================================  ==========  ==========  ===================  =====================================

(a) At placement; the row below is the ECO stage. Other rows give the ECO
stage's own slack at SS and FF on its extraction.

(b) At r39's clock tree; the full layout of r40 was not kept.

Causes and fixes
----------------

- Rails (r38). ``scripts/rail_vias.py`` on the first grid found the east
  band's top VDD rail (y = 73.17 um, under weight macro 1) joined to M5 at
  4 of its 7 strap crossings: the core's M5 straps stopped 0.022 um above
  the rail, at the SRAM grid's halo, as they do on the base's middle band
  (7 of 32). The SRAM grid now reaches half the keep-out past each macro,
  and every crossing of every rail has its stack (r39). The same script on
  the base's grid fails on that rail.
- GDS (r38 to r40). The GDS script listed only the narrow macro's
  abstract, and KLayout exited 0 without writing a file, so the stage
  passed with no GDS and sign-off's DRC and LVS could not run. The script
  now reads both abstracts, ends the process on a failure, and the stage
  fails when no GDS is written.
- Congestion (r39). Global route ended with 6 tracks over on M6 over the
  far end of bank 1, part 2 (27.4 to 29.6 um, 5.7 to 8.0 um), the only
  horizontal layer over a macro, where the west pins beside the row cross
  the macros. M5 to M7 serve no pin access over the macros, so global
  routing holds back 20% of them instead of 25% in the derivative: the
  route ended with no overflow (r40, on r39's tree). Later layouts end
  with one track over on one M6 gcell edge at the same place, none at a
  channel mouth, and detailed routing has no violation; this stays listed.
- Port buffers (r40, r42). Timing repair during global placement took the
  buffers off ``core_rst_n``, ``m_det_tready`` and ``s_axil_araddr[10]``
  and ``[11]``, and chain 6 starts beside its pin with no buffer, which
  sign-off's electrical check fails. The derivative's nets between the
  ports and their buffers are held from global placement, and each scan
  input gets a buffer after stitching (r41, r43).

Arrangement at placement
------------------------

The unit picture of r38's placement (doc/placement_wide.png shows r43's,
which looks the same) put each part's lanes over and beside its pair, the
vector buffer and the fill logic by the west pins, the update unit and
result buffer in the field east of the row, and the Gram store's address
and clock gates at the channels' south ends. ``make wide-gram-paths`` timed
each Gram macro's worst read path (macro clock through the read outputs to
the load bus) and write path (into the write data) at SS on r43's placed
database, with placement wire estimates and ideal clocks:

======================  ===============  ================
Macro                   Read slack, ps   Write slack, ps
======================  ===============  ================
bank 0, part 0          +491.2           +489.6
bank 0, part 1          +497.0           +499.0
bank 0, part 2          +467.8           +642.4
bank 1, part 0          +533.5           +489.2
bank 1, part 1          +539.9           +518.4
bank 1, part 2          +506.4           +643.5
======================  ===============  ================

No read or write path is near its budget, and no other arrangement was
tried: the south row with part 0 at the east end kept the read outputs
beside the load bus and the lanes of each part.

Congestion at global route
--------------------------

The picture below (``make wide-congestion-map``) comes from another router
than the flow's: it is OpenROAD's own global route of r43's clock tree
database with the flow's layer reserve (25% on
M2 to M7, 20% on M5 to M7), drawn as its routing congestion heat map from
blue (free) to red (full); the macros read full since their M1 to M4 are
blocked. That router ended with no overflow. The flow's router, on the
same database, ended with one track over on one M6 gcell edge over the
far end of bank 1, part 2, and none at a channel mouth. The channels
carry the most demand along their length, and their mouths at the band
are no hotter than the channels. The square-outline derivative's map
(runs/r50_square_derivative.rst) is drawn from the flow's router's own
congestion report instead.

.. image:: r43_groute_congestion.png

Sign-off of r43 (run r44)
-------------------------

See ``runs/signoff_excerpt_1_4.txt`` for the report lines. The figures of
the derivative are in the release history's table against the final
revision (section 6).

Not checked here
----------------

The base's own scan inputs start their chains as before: the rule that
takes a scan input buffer sized to a hold buffer applies to the
derivative only, since it changed the base's layout.
