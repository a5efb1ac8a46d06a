e03: markers of the router's checker on the routed database
===========================================================

The router's checker, ``drt::check_drc``, run in a session of its own on a
routed database, reports hundreds of markers that neither the router nor
sign-off's ``routing`` and ``drc`` checks report. On the final database of
run r12 it found 744 (run record e02), and the 719 of them on nets that the
ECO never touched were left unexplained. This record sorts the markers of
run r13's routed database before the ECO (``5_2_route.odb``, from which the
ECO of release 1.0 started) by rule, layer and the objects that they name,
and holds each one against the wires and vias that are drawn there. Both
steps ran with ``make route-markers`` on a copy of that database, on 4
threads.

Check
-----

``scripts/route_markers.tcl`` runs the checker on 36 um tiles with a 1 um
halo, as the ECO check does, and keeps each marker in the tile that holds its
centre. The 42 tiles took 336 s at a peak of 6.7 GB, where the whole block in
one piece took 42 GB. On the final database of r12 the same tiles found 743
of the 744 markers of the whole-block check in e02. The one missing is an
end-of-line keep-out edge at x = 107.734 um. The script writes the markers, a
table of counts and a DEF of the database.

``scripts/route_markers.py`` then rebuilds from that DEF and the technology
LEF the metal of every net on the marker's layer within 0.3 um of it (wires
with their extensions, vias and the router's patches), merged net by net. A
marker on one net is held to that net's metal. It is a fault only if the
marker lies outside the metal, or the metal there is in pieces or has an edge
under the minimum width. A marker between two nets is held to their parallel
spacing, to the distance between corners that face each other with no
parallel run, and to any corner inside the other net's end-of-line keep-out.
The rules are the LEF's (18 nm spacing on M2 and M3, 24 nm on M4 and M5,
corner spacing of 20 nm and 40 nm) as the database holds them, and its 1 nm
grid rounds the keep-out sides of 0.0125 and 0.02425 um to 13 and 24 nm.

Results
-------

.. list-table:: Markers on r13's ``5_2_route.odb`` (``reports/route_markers.txt`` and ``reports/route_markers_drawn.txt``)
   :header-rows: 1

   * - Objects
     - Rules and layers
     - Markers
     - Drawn metal
     - Breaks the LEF rule
   * - one net
     - Lef58EolKeepOut on M2 to M5 (462), Metal Spacing on M2 to M5 (120),
       Lef58SpacingEndOfLine on M2 to M5 (42), Min Width on M2 and M3 (18)
     - 642 at 167 places
     - 641 inside the net's own metal, in one piece. One lies between two
       pieces of the net on neighbouring M2 tracks, which run in parallel
       18 nm apart.
     - no
   * - two nets
     - Corner Spacing on M2 (20), M3 (25), M4 (6) and M5 (1)
     - 52
     - a parallel run at exactly the minimum spacing, with no facing corners
       closer than the corner rule
     - no
   * - two nets
     - Lef58EolKeepOut on M2 (5) and M3 (16)
     - 21
     - minimum spacing, with no corner inside a keep-out
     - no
   * - net and macro
     - Metal Spacing on M4
     - 1
     - inside the net's own wire into its macro pin
     - no
   * - net and supply
     - none
     - 0
     -
     -

53 markers name a clock net, and none names one of the 1,383 nets that carry
the non-default rule of the tree builder. No marker lies on M1, M6, M7 or a
cut layer.

Cause
-----

Every one of the 716 markers lies within 42 nm of a gcell line whose index is
a multiple of seven, on lines 3.99 um apart, and at every one the drawn metal
fills the gap or continues past the corner that the marker reports. The
commonest case, at 91 of the 167 places on one net, is a short wire between
two vias one track apart. For example::

   violation type: Metal Spacing
   	srcs: net:_04301_
   	bbox = (91.2470, 75.7800) - (91.2550, 75.7980) on Layer M2

The DEF has a via to M1 at x = 91.233 um and one to M3 at 91.269 um, whose M2
enclosures end at 91.247 um and begin at 91.255 um, and the wire between them
covers 91.224 to 91.278 um::

   NEW M2 ( 91233 75789 ) ( 91269 * )

The checker reports the 8 nm between the two enclosures as a same-net
spacing and three keep-out edges. The wire lies 12 nm
below the gcell line at y = 75.81 um. All 18 Min Width markers are patches
of the router, 3 to 15 nm long, each judged apart from the metal that it
extends.

The markers between nets are the same fault seen from a neighbour. The corner
of ``_19958_`` and ``_20004_`` on M3 at (75.798, 80.591) um lies across the
line at x = 75.81 um, yet the M3 of ``_19958_`` runs on from y = 80.563 to
80.928 um. The two nets run 329 nm in parallel at 18 nm, and there is no
corner to space. The macro marker on ``g_bank[5].u_sram.read_data[95]``
measures 25 nm from the net's via on M4 to the obstruction of the macro,
across the net's own wire that runs on into its ``rd_out[95]`` pin.

The checker lays its tiles on the gcell grid, so a marker that moves with the
grid is not in the layout. ``make route-markers MARKERS_GCELL=0.5`` replaced
the 0.57 um grid with a 0.5 um one in the checking session alone (381 s,
7.4 GB). The checker then found 307 markers on other lines, and only 23
repeat, all on the M3 track at x = 195.489 um, which lies 21 nm from a line of
the first grid and 11 nm from one of the second. The measurement finds the
metal within the rules at 306 of them. The last, a Metal Spacing marker on M1,
lies inside the M1 pin that the net's via lands on, as read by hand from the
database.

.. list-table:: Checker markers and the drawn metal
   :header-rows: 1

   * - Database
     - Gcell grid
     - Markers
     - Faults in the drawn metal
   * - r13, ``5_2_route.odb``
     - 0.57 um (the database's)
     - 716
     - 0
   * - r13, ``5_2_route.odb``
     - 0.5 um
     - 307
     - 0
   * - r12, ``6_final.odb`` (after the ECO)
     - 0.57 um
     - 743
     - 19
   * - r13, first ECO route pass (``5_3_2_eco_route_1.odb``)
     - 0.57 um
     - 34 between nets, from the log of the ECO check
     - 34

The last two rows show that the measurement does find real faults. The 19 on
the final database of r12 are exactly the 19 corner-spacing markers that
sign-off reported for r12 (10 on M2, 9 on M3), with facing corners 18.0 to
19.6 nm apart against the 20 nm rule. The 34 are every checker marker between
nets that decided the first ECO pass of r13 (corners under 20 nm, end-to-end
gaps of 8 nm and overlaps), all on wires that the ECO routed against held
ones. For the r12 row both scripts ran on its database through
``MARKERS_DB``. For the last row the markers were copied from the log into
the script's marker table and measured on a DEF of that pass.

Release 1.1's routed database
-----------------------------

The same target on a copy of run r15's ``5_2_route.odb`` (commit aba4838,
the routed database that run r16 repeats) found 662 markers: 616 on one net
and 46 between nets, 50 of them naming a clock net and none a net with the
tree's non-default rule. By rule they fall as on r13 (end-of-line keep-out
456, metal spacing 118, end-of-line spacing 40, corner spacing 31, minimum
width 17, all on M2 to M5). Held against the drawn metal:

.. list-table::
   :header-rows: 1

   * - Drawn metal
     - Markers
   * - inside the net's own metal
     - 613
   * - between nets, at or above the rule
     - 46
   * - between pieces of one net, at or above the rule
     - 2
   * - outside the net's metal, the metal in one piece
     - 1

The last is a corner-spacing marker on M2 at (94.595, 39.888) um on
``net3592``, a case the measurement does not settle. Sign-off's DRC of run
r16, which routes the same database, judges the drawn shapes there.

Fix
---

The layout needs none. The detailed and global route settings, pin access
and the non-default rule on clock nets play no part, since no marker is a
fault in the drawn metal, and sign-off's ``routing`` already leaves such
markers out.

What needs care is any use of the bare checker as a judge. The ECO check
(``flow/eco_check.tcl``) routes both nets of every checker marker between
nets again, and fails the stage on such a marker after the last pass. In the
first ECO pass of r13 every deciding marker was real, but a marker at a
checker tile edge on an ECO net would cost a pass for nothing, and one that
came back after each route would stop the stage. We propose that the check holds each deciding marker
against the drawn metal with ``scripts/route_markers.py`` before it routes
the nets again, which took 8 s here for the DEF of the first pass and its 34
markers. This was not tried, because it changes the ECO stage and only an
ECO run would show it.

Not checked
-----------

The checker's source is not installed, so why its tiles lose these wires was
not traced. The whole-block check was not repeated on r13's database, since
it needs 42 GB. The measurement reads metal layers only, without cell pins on
M1 or cut spacing, and checks spacing, corners, end-of-line keep-out and
width but not minimum area or step. No marker of the 0.57 um grid needed
more.
