e05: the corner-spacing marker on net3592
=========================================

Run record e03 left one marker of the router's checker unsettled on release
1.1's routed database: a corner-spacing marker on M2 at (94.595, 39.888) um
that names only ``net3592``. The net carries the scan enable from
``fanout3593`` to the ``SE`` pins of a group of lerp result flops, and the
marker sits where its route lands on the ``SE`` pin of
``u_blit.u_filter_west.g_lane[1].g_channel[2].u_lerp.result[3]$_DFF_P_``
(``SDFHx1_ASAP7_75t_L``, placed at 94.392, 39.690 um, flipped south). This
record measures it on release 1.1's ``5_2_route.odb`` (the same file as run
r15's) and on its ``6_final.odb`` after the ECO and the fill.

The rule
--------

M2 in the technology LEF carries
``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02``. The rule holds a
convex corner of the metal 20 nm from any shape that lies diagonally beyond
it, measured corner to corner, at every wire width. A shape with a parallel
run along an edge of the corner falls under the 18 nm ``SPACING`` instead.
The M2 rule has no ``EXCEPTEOL``, so end-of-line corners count, and no
``EXCEPTSAMENET``, so shapes of one net are held to it as well. The LEF/DEF
reference was not at hand for this record, and these semantics are the
reference's as we know them.

The two shapes
--------------

The checker sees a corner of the via enclosure facing a corner of the cell
pin, both of ``net3592``:

.. list-table:: M2 shapes of ``net3592`` at the marker (DEF of the database and the cell LEF)
   :header-rows: 1

   * - Shape
     - Box (um)
     - Corner at the marker
   * - enclosure of the ``VIA23`` at (94.581, 39.879)
     - (94.567, 39.870) to (94.595, 39.888)
     - upper right, (94.595, 39.888)
   * - ``SE`` pin of the flop
     - (94.603, 39.906) to (95.621, 39.924)
     - lower left, (94.603, 39.906)
   * - wire from 94.581 to 94.617, half-width extensions
     - (94.572, 39.870) to (94.626, 39.888)
     -
   * - router patch
     - (94.594, 39.870) to (94.617, 39.888)
     -
   * - enclosures of the ``VIA12`` and ``VIA23`` at (94.617, 39.879)
     - (94.603, 39.870) to (94.631, 39.888)
     -

Taken alone, the two corners are 8 nm apart across and 18 nm up, or
19.70 nm, which is under the 20 nm rule. The drawn metal is different. The
wire and the router's patch each fill the 8 nm between the two enclosures,
so the net's M2 there is one rectangle from 94.567 to 94.631 um, and its top
edge runs straight under the pin's corner. The corner at (94.595, 39.888) is
not a corner of the metal. What remains is a parallel run of 28 nm
(94.603 to 94.631 um) between the rectangle and the pin at 18 nm, which is
the 18 nm spacing exactly, and no convex corner of either shape sees the
other without a parallel run. The drawn metal meets the rule, and the layout
needs no fix.

The checker reports the same marker in a 10 um window centred on it as in
its 36 um tile, on both databases. With it comes a metal-spacing marker of
8 nm between the two enclosures on ``net3592``, so the checker does not see
the wire and the patch that fill that gap. The marker spans the gcell line at
y = 39.900 um (index 70, a multiple of seven), which fits the tile fault
described in run record e03.

Measurement
-----------

``scripts/route_markers.py`` read only the routing of the DEF, so the pin
was missing and the marker came out as "own metal broken". It now also
reads the cell and macro LEFs given with ``--cells`` and places their pins
and obstructions from the DEF's components: a pin joins the metal of its net,
and obstructions and unconnected pins belong to their instance, against
which a marker that names a cell or macro is held when the net's own metal
does not settle it. Block pins and any fill in the DEF are read too. With
``--check`` the script fails on every marker that is a fault in the drawn
metal or is left unsettled.

.. list-table:: Markers settled by the drawn metal
   :header-rows: 1

   * - Input
     - Markers
     - Routing only
     - With cell pins
     - Faults
   * - release 1.1, ``5_2_route.odb``
     - 662
     - 661, ``net3592`` own metal broken
     - 662 (613 inside the net's own metal, 46 between nets, 3 between pieces of one net)
     - 0
   * - release 1.1, ``6_final.odb``
     - 658
     - 657, ``net3592`` own metal broken
     - 658 (609, 46, 3)
     - 0
   * - ``tests/cases/route_markers_corner_bad.def``
     - 2
     - 0, both own metal broken
     - 2
     - 1

The bad input has two flops with the geometry of ``net3592``. On one, the
wire and the patch are left out and the enclosure ends 8 nm short of the
pin's corner, a real violation:

.. code-block:: text

   FAIL route_markers: Corner Spacing M2 (1.2030, 0.4680) - (1.2110, 0.4860) net:bad_corner:
   own pieces below the rule, parallel None nm, corner 19.6 nm, ...
   pieces (691,450;1203,468) (1211,486;2229,504)

The distance is given as the 0.1 nm step below the first one at which
KLayout finds the pair, so 19.70 nm reads 19.6. The other flop keeps the
wire and the patch and passes with a parallel run at 18.0 nm.

The final database held 658 markers against 662 before the ECO. Its
checker run took 431 s at a peak of 7.2 GB on 4 threads, and each
measurement took about 15 s.

Commands
--------

The final database was checked and measured with ``make route-markers-final``
in a build folder of its own that links release 1.1's ``6_final.odb``, and the bad input with
``make route-markers-bad``. For ``5_2_route.odb`` the measurement read the
markers and DEF of run record e03, since the database is the same file::

   python3 scripts/route_markers.py route_markers.tsv route_markers.def \
     asap7_tech_1x_201209.lef route_markers_drawn.txt --cells CELL_LEFS --check

where the cell LEFs are those of the three Vt flavours and the SRAM. The
windows around the marker were checked with ``drt::check_drc -box`` in
sessions of their own.

Release 1.2's routed database
------------------------------

``make route-markers`` on the routed database of run r20 (release 1.2,
``5_2_route.odb``) read 625 checker markers. Its 37 corner-spacing markers,
on M2 to M6, are all between two nets and all at or above the rule in the
drawn metal; none names a single net as the marker on ``net3592`` did, and
the 575 markers inside one net's own metal are end-of-line, spacing and
width markers. No marker of that run breaks a rule in the drawn metal.

Not checked
-----------

The ECO is not affected, because its check lets a marker on one net alone
decide nothing. Cut layers, M1, minimum area and step
are not measured, as in e03. Cell orientations other than N, S, FN and FS and
LEF polygons are not read, and the script fails on them.
