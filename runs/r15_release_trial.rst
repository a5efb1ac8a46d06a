r15: the first full build of release 1.1, stopped by the ECO passes
===================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
aba4838, on 8 threads. It repeated run r14 up to global route and then
routed in 1,291 s at a peak of 24.7 GB, against 4,443 s and 26.2 GB in run
r13, with no router marker. With 1,331 clock cells in place of 3,713 the
placement is less crowded, and the router ended its search much earlier. On
the extracted routed database, before the ECO, setup was +28.7 ps at SS and
hold -6.1 ps (TNS -13.7 ps).

The ECO stage of that commit repaired hold and routed 210 nets, then ran out
of its eight route and check passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Route
     - Markers between nets after the pass
   * - 1
     - 210
     - 687 s
     - 14 of the router's, 18 of the checker's (24 nets)
   * - 2
     - 24
     - 82 s
     - 6 (8 nets)
   * - 3 to 8
     - 8, 2, 4, 2, 4, 2
     - 21 to 41 s each
     - 1, 3, 1, 3, 1, 3

::

   ECO check: router 0 markers; checker 3 markers between nets and 0 on one net (8 s); 4 nets in markers
   [ERROR FLW-0071] 3 markers on the nets of the last ECO route pass

From pass 3 on, the same two pairs of nets took turns: each new route met a
held wire's corner, which the router, holding every other net as special
wires, does not check. This is the cause that run record e04 removes by
copying the held M2 and M3 shapes near the routed nets into obstructions for
the route. That stage, run from a copy of this run's repaired database,
routed the same 210 nets and then 20, and its second check found no marker
(run record e04). The next build, run r16, is a clean clone of the commit
with that change.

The router checker's markers on this run's routed database
(``make route-markers`` on a copy of ``5_2_route.odb``, run record e03's
method) came to 662: 616 on one net and 46 between nets. The drawn metal
leaves 613 of them inside their net's own metal, 46 at or above the rule
between nets and 2 at or above the rule between pieces of one net. One, a
corner-spacing marker on M2 at (94.595, 39.888) um on ``net3592``, lies
outside the net's metal with the metal in one piece, which the measurement
does not settle. Run r16 routes the same database up to the ECO, and its
sign-off DRC judges the drawn shapes there.
