e04: corner spacing against held wires in the ECO route
=======================================================

The ECO stage routes the nets that the repair changed while every other net
is held as special wires (run record e01), and a check in a session of its
own then finds what the router missed (run record e02). On run r13's
database this took six route passes, and every marker after the first pass
was a corner-spacing marker between a new wire and a held one. This run
removes that cause and repeats the stage on copies of r13's databases
(``5_3_1_eco_repair.odb`` and the route and check inputs after it) with the
scripts of this change. OpenROAD ran on 4 threads, set by a wrapper around
the stage scripts, and ``make`` ran the stage's own recipe from
``5_3_1_eco_repair.odb`` to ``5_3_eco.odb``. The flow's setting stays at 8.

Cause
-----

The kit gives M2 and M3 a corner spacing of 0.020 um
(``LEF58_CORNERSPACING``), and the router does not check it against the
shapes of a special net. We ran the router's checker in three windows of
11 x 11 um around markers of r13's first pass (``5_3_2_eco_route_1.odb``),
each time in a new session:

.. list-table::
   :header-rows: 1

   * - Held nets in the session
     - Corner-spacing markers in the three windows
   * - regular nets, as in the database
     - 3, for example ``_06458_`` and ``net10607`` on M2 at 26.807, 116.154 um
   * - special wires, as in the route pass
     - 0
   * - special wires, with their M2 and M3 shapes also as obstructions
     - 11: the three above, some of them twice, and others between a
       routed net and copies alone

So a new wire can end diagonally next to a held wire's end, the router
reports nothing, and the check finds the pair afterwards. Both nets are then
routed again against other held wires, which gives the next pair. In r13 the
passes found 16, 6, 3, 1 and 2 such markers.

What did not work
-----------------

``help detailed_route`` offers no incremental switch. The router code in the
installed binary does read the wire of every regular net, and when some net
arrives with a wire, its first three iterations queue only nets without one.
A regular net with no guides is never ripped up. We therefore tried the
route with the nets around the ECO's nets left regular, with their wires and
without guides, and everything farther away held:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - r13's 569 nets, 9,864 nets within a gcell of their guides left regular
     - over 20 GB within 4 minutes, before 30% of the first iteration,
       stopped
   * - 143 of the nets (a quarter, by position), 3,638 left regular
     - the same
   * - r13's second pass (55 nets), 7,124 left regular
     - the same
   * - 6 of the nets, 87 left regular
     - stopped in iteration 2 with ``DRT-1231`` (a pin without access point)
   * - 233 nets, 2,072 left regular with their guides
     - the router assigned tracks to those nets and routed them again
       (58,229 um of wire and 513 markers after iteration 0), stopped

A non-default spacing of 0.020 um on M2 and M3 for the nets of r13's second
pass left 455 router markers after iteration 0 (300 of them metal spacing)
and 76 after iteration 3, and was stopped.

Fix
---

Obstructions are checked for corner spacing. The route pass
(``flow/eco_route.tcl``) now copies every held M2 and M3 shape, wires, vias
and patches alike, that lies within one gcell of the guides of the nets to
route into a block obstruction for the run, and deletes the copies before it
writes the database. The stage stops with ``FLW-82`` if the number of
obstructions differs afterwards. A copy is a bare rectangle, so the router
also sees some corners and line ends that the held net's merged metal does
not have, and it keeps a little more distance than it must there.

The route also stops after iteration 4. In r13's first pass, the later
iterations took 14 of the 19 minutes and raised the peak from 12.9 to 22.2 GB in
sweeps of the whole block, and the 12 markers left at iteration 4 became 18.
Such markers lie against held wires, and the next pass routes both nets.

The check (``flow/eco_check.tcl``) and the passes in the Makefile work as
before. The check still runs after every pass and still fails the last one
on any marker.

Results
-------

From ``runtimes.txt`` and the stage logs. r13 ran on 8 threads, e04 on 4.

.. list-table:: ECO stage on r13's database
   :header-rows: 1

   * - Pass
     - r13: nets, route, check
     - r13: markers that decide
     - e04: nets, route, check
     - e04: markers that decide
   * - 1
     - 569, 1,190 s (22.2 GB), 223 s
     - router 18, checker 34 between nets (16 corner spacing), 55 nets
     - 569, 547 s (14.1 GB), 292 s
     - router 54, checker 21 between nets (no corner spacing), 24 nets
   * - 2
     - 55, 218 s (9.4 GB), 171 s
     - 6 corner spacing, 12 nets
     - 24, 158 s (5.5 GB), 137 s
     - 0
   * - 3 to 6
     - 12, 6, 2 and 3 nets, 307 s, 99 s
     - 3, 1, 2 and 0 corner spacing
     - nothing to route, 1 to 2 s each
     -
   * - 7 and 8
     - not run in r13 (limit then six)
     -
     - nothing to route, 1 to 2 s each
     -
   * - Stage
     - 2,208 s, peak 22.2 GB
     - 608 nets routed in all
     - 1,154 s, peak 14.1 GB
     - 581 nets routed in all

The first pass's route log ends with::

   [INFO DRT-0199]   Number of violations = 54.
   Viol/Layer          M2
   Metal Spacing        9
   Short               18
   eolKeepOut          27
   ECO: detailed route 499 s

and the second pass's check with::

   ECO check: 20 tiles, 0 markers on the routed nets
   ECO check: router 0 markers; checker 0 markers between nets and 0 on one net (136 s); 0 nets in markers

The 21 markers of the first check lie on M2 between 12 new nets of the
repair and held wires (shorts, spacing and end-of-line keep-outs), at the
places where r13's first pass left its router markers, for example
``net16849`` and ``u_control.u_decoder.beat[14]`` at 72.139, 155.016 um.
The router reported each of them too, and 33 of its 54 markers are the same
places seen against the copies. The 8 markers on one net (``pb_data[90]`` on
M5, ``net16618`` on M2) are the ones r13 had, and they do not decide.

r13's second pass alone, repeated from its own input
(``5_3_3_eco_check_1.odb``, 55 nets) with the new route, took 291 s at
10.0 GB and left no marker for the router or the check, where r13 left 6.

Timing on the flow's extraction of the result (``make eco``) is setup
+13.77 ps at SS and hold +3.09 ps at FF, against +13.71 ps and +2.95 ps
after r13's ECO.

The check's tiles over every net that any pass routed, run once more on
both final databases (``5_3_eco.odb``), give the same picture: no marker
between nets on e04's 581 nets or on r13's 608, and the same 8 markers on
one net in each.

The new count check failed on a bad input as it must. With the deletion of
one copy skipped, a pass that routed one net (``net16849``, its wire
removed from e04's result) stopped with::

   [ERROR FLW-0082] ECO route: 6 obstructions after the route, 5 before

and the same pass without the fault routed the net with no marker.

Release 1.1's routed database
-----------------------------

The build of release 1.1 in run r15 (commit aba4838) ran out of its eight
passes with the old route: 210 nets, then 24, and from the third pass on two
pairs of nets took turns at 1 and 3 corner markers, until the last check
failed the stage (run record r15). The stage of this change, run by
``make`` on 8 threads from a copy of r15's ``5_3_1_eco_repair.odb``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Route
     - Check
     - Markers that decide
   * - 1
     - 210
     - 245 s (199 s routing), 10.7 GB
     - 211 s, 6.7 GB
     - 51 of the router's, 18 of the checker's between nets (20 nets)
   * - 2
     - 20
     - 130 s (85 s routing), 7.3 GB
     - 108 s
     - none
   * - 3 to 8
     - none
     - 1 to 2 s each
     - 1 to 2 s each
     - none

The old stage took 687 s for the first route alone and never reached a clean
pass. Run r16 is the full build with this stage.

Not checked
-----------

Fill, GDS and sign-off did not run on this result, and the final DEF was
not compared with r13's. The stage ran on 4 threads only. The copies cover
held metal within one gcell of the guides, so a wire that strays farther
from its guides is checked only by the check after the pass. The database
grows from 114.0 to 117.5 MB, which we take to be the freed obstruction
records. Nothing here proves that the passes end. A marker that the router
cannot clear still goes to the next pass, and the last check still fails the
stage.
