e02: checking the ECO route's nets with the router's checker
===========================================================

Run r12's sign-off failed ``routing`` on 19 corner-spacing markers (10 on
M2, 9 on M3) and ``drc`` on 9 markers of M2.S.6 and M3.S.6, all on nets that
the ECO stage routed, while the ECO's router reported none. This record
finds why, adds a check after each ECO route pass, and tries the changed
stage on r12's final build with the scripts of commit 73cb9e8. It ran
beside run r13's detailed route, on 4 threads for the trials of the checker
and on the flow's 8 for the route passes.

Cause
-----

The kit's technology LEF gives M2 and M3 a corner-to-corner spacing of
0.020 um (``LEF58_CORNERSPACING CONVEXCORNER ... SPACING 0.02``), above the
0.018 um of the spacing table. Every marker is a new wire's corner 0.018 um
across the track from a held wire's corner and 0 to 0.018 um along it, for
example::

   Corner Spacing/M3: net16900 and u_blit.u_sequencer.tap_weight[12] at 121.698 120.750 um

The ECO's router holds every other net as special wires (run record e01),
and it does not check corner spacing against them. The router's checker,
``drt::check_drc``, run on r12's final database in a new session with
every net a regular one, found all 19 of sign-off's markers among 744 of its
own (131 s, 42 GB on 8 threads). Of those 744, 25 name a net that the ECO
routed; the rest lie on nets the ECO did not touch, which sign-off's
``routing`` passed on the database before the ECO, so only the markers on
routed nets can decide.

Check
-----

``flow/eco_check.tcl`` runs the checker on 36 um tiles, overlapping by
1 um, that the routed nets' guides touch, since the whole block took 42 GB.
On r12's final database and its 581 ECO-routed nets it checked 32 tiles in
312 s at 4 threads and 7.0 GB, and reported 26 markers on routed nets: 18 of
sign-off's corner-spacing markers (the 19th named a net whose bracketed name
the trial's net list had lost), and 8 on one net each. This is the check
failing on a bad input.

The first version ran the checker in the route's own session, and after a
route of the 35 nets in those markers it reported no marker between nets.
Fill, GDS and ``signoff run --only routing,drc`` on that result still
failed ``routing`` with 7 corner-spacing markers (1 on M2, 6 on M3). In the
route's session the checker reads the design that the router loaded, with
the held nets still special. The check now runs in a session of its own
after each route pass, and reads the routed nets' names from a list that the
route pass writes.

A marker between two nets decides: both nets lose their wires and are
routed in the next pass. A marker on one net alone does not decide. The
input net ``pb_data[90]`` kept an M5 end-of-line marker of the checker's
through three routes, with none from the router, which routes such a net as
a regular one and checks it whole, and sign-off's ``routing`` reported none
there in the run above. The router's own markers decide too.

Passes
------

From r12's final database with the 35 nets of the 26 markers unrouted:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Route
     - Check
     - Markers between nets
   * - 1
     - 35
     - 163 s, 8.4 GB
     - 144 s, 7.0 GB, 19 tiles
     - 6 (all corner spacing, each a new wire against a held one)
   * - 2
     - 12
     - 91 s
     - 50 s, 7 tiles
     - 1
   * - 3
     - 2
     - 63 s
     - 12 s
     - 1
   * - 4
     - 2
     - 62 s
     - 15 s
     - 0
   * - 5
     - 0
     - 2 s
     - 2 s
     - 0

The flow's ECO stage now runs up to six such passes (``ECO_PASSES`` in the
Makefile), and the check after the last one fails on any marker.

Sign-off on the result
----------------------

Fill, GDS and ``signoff run signoff/blt.toml --only routing,drc -D
flow=build/ecoconf`` on the database after pass 5 gave::

   FAIL  routing      4 of 6 items passed, 612 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _37099_ and u_control.u_tracker.resolve_read_mask[13] at 74.439 126.421 um
   FAIL  drc          3 of 5 items passed, 986 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (74.44, 126.42) in blt

with the pending rows of r12's markers failing as rows under which nothing
fails. The one marker left is from r12's second ECO pass, on a net whose
bracketed name the trial's list had lost, so this trial never routed it
again; the flow's passes read the names from the route pass's own list. The
other 18 of r12's corner-spacing markers and all of its M2.S.6 markers are
gone. The whole flow with these passes is run r13.
