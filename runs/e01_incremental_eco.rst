e01: ECO route of the changed nets alone
========================================

The ECO stage of run r10 split the low tie net and added 105 hold buffers,
and then its detailed route ran out of time, because the router started its
first pass over the whole block again. This run finds why, changes the stage so that the
router works only on the nets that the ECO changed, and runs it on r10's
routed database (``5_2_route.odb`` and its SPEF) with the scripts of commits
952599a to 2fa5b4e. OpenROAD ran on 4 threads here, set by a wrapper around
the stage scripts. The flow's own setting stays at 8.

Cause
-----

The log of r10's ECO shows the router reading the guides of every net, track
assignment over the whole block, and a first iteration that counts markers
over every tile:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     607195
   [INFO DRT-0184] Done with 273437 vertical wires in 8 frboxes and 198255 horizontal wires in 7 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 90% with 3416 violations.
       elapsed time = 00:24:02, memory = 27478.04 (MB).

The routed database keeps the guides of all 61,572 routed nets, so every one
of them reaches the router. ``help detailed_route`` offers no incremental or
ECO mode, and the router's first iteration rips up and reroutes every
regular net in each tile it works on, whether the net has a wire or not. We
tried two ways around it in trials on r10's database with one net's wire
destroyed. With every other net's guides cleared, the router read 6 guides
and assigned tracks to 5 wires, but the first iteration still took 3 minutes
for 10% of the tiles and grew to 14 GB, so it was stopped. The hidden
``-single_step_dr`` flag with ``drt::step_dr`` and ripup mode 3 ran the same
way.

Fix
---

The router leaves special nets alone and treats their shapes as fixed metal.
The route session (``flow/eco_route.tcl``) therefore copies the wire of every
routed net into special wires of the same shapes, detaches the wire, clears
the net's guides and marks the net special. The router then sees only the
nets that have guides and no wire. Afterwards each held net gets its own wire
and guides back, and the stage stops if any held wire changed in length or
shape count. With one destroyed net the route took 10 s, 2 s of it in the
first iteration.

Three more traps came up on the way:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net _15392_
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
    8# drt::io::GuideProcessor::coverPins(drt::frNet*, std::vector<drt::frRect, std::allocator<drt::frRect> >&) in /usr/local/bin/openroad.bin

The first came from guides left on special nets, hence the cleared guides.
The second is a crash when the router writes back access points with the
held nets in the design, so the route runs with ``-no_pin_access``. That in turn stopped on the
new cells, which had no access points yet (the third). The repair session
(``flow/eco.tcl``) now ends with ``pin_access`` and writes the database, and
the route runs in a session of its own, because the router keeps the design
it loaded for the rest of a session. Run inside the incremental global
route, ``pin_access`` left every net without its wire, so it now runs after
``global_route -end_incremental`` and the stage checks the number of routed
nets around it.

The first route left three places where a new wire met a held one, such as a
short on M2 with a tree net at a hold buffer. The router may not move a held
wire, so it spent its remaining iterations there. The stage now runs the
route twice: nets named in the first pass's markers lose their wires and keep
their guides, and the second pass routes them with everything else held.
Releasing every net whose M1 to M2 shapes cross a new cell beforehand (170
more nets) took the first pass over 15.5 GB, and it was stopped.

The register ``u_blit.u_filter_west.product_valid`` also gets a clock
buffer. The rule picks every register clock pin whose net also drives a tree
buffer, or which lies more than 50 um from its driver. On r10's database both
tests pick this pin alone (91.4 um from ``clkbuf_2_0__f_clk_regs``), and
the next farthest pin lies 42 um from its driver. A ``BUFx4_ASAP7_75t_L``
was placed 0.7 um from the register.

Figures
-------

Stage figures, from the stage logs and ``/usr/bin/time``:

.. list-table:: ECO stage, r10 against e01
   :header-rows: 1

   * - Step
     - r10 (8 threads)
     - e01 (4 threads)
   * - Repair session
     - in the same session as the route
     - 299 s, 3.3 GB, of which pin access 200 s and incremental global
       route about 1 s
   * - Nets routed
     - 103 with wires destroyed, every other net ripped up by the router
     - 237 in the first pass (104 with wires destroyed, 133 new), 6 in the
       second
   * - Detailed route, first pass
     - stopped by its 30-minute limit at 90% of the first iteration,
       28.3 GB
     - 882 s (929 s session), 12.7 GB, 9 markers at 3 places
   * - Detailed route, second pass
     -
     - 47 s (90 s session), 3.9 GB, 0 markers

The first pass needed 3.9 and 4.3 minutes for its first two iterations and
left 3 markers after the third. The remaining 6 minutes went to stubborn-tile
iterations that could not clear them. Peak memory depends on how many tiles
hold a net to route, not on threads: a trial of the first pass with 601 nets
went past 15.5 GB on 2 threads as on 4, and both were stopped.

Timing and slew on the flow's own extracted parasitics (``make eco``: SPEF
from ``extract.tcl``, slow and fast corners in one session). The clock pin
slew at TT comes from a separate STA session with the kit's TT Liberty and
the same SPEF.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - Figure
     - r10 routed database
     - after e01
   * - Setup WNS, TNS
     - +7.42 ps, 0.00
     - +7.48 ps, 0.00
   * - Hold WNS, TNS
     - -0.57 ps, -0.89 ps
     - +2.31 ps, 0.00
   * - Pins over the 320 ps slew limit
     - 4, worst 348.9 ps (``resolve_status[3]`` D)
     - 0
   * - ``product_valid`` clock pin slew at TT
     - 121.1 ps
     - 12.5 ps
   * - Cells added
     -
     - 25 TIELO, 2 TIEHI, 105 hold buffers, 1 clock buffer

The first pass's markers, all between a new or changed net and a held one:

.. code-block:: text

   violation type: Short
   	srcs: net:clknet_1_0__leaf_u_blit_u_gather_east_u_tap_gate_u_icg_split1_clk net:net15508
   	bbox = (124.1230, 86.0760) - (124.1600, 86.0940) on Layer M2
   violation type: Metal Spacing
   	srcs: net:_02948_ net:net15521
   	bbox = (134.2350, 109.1160) - (134.2390, 109.1340) on Layer M2

Checks
------

Every held net kept its wire through both passes (length and shape count),
and the 85,015 supply shapes of VDD and VSS equal r10's. Of r10's 61,572
routed nets, 2 old tie nets are gone, 61,463 were held through both passes,
and 107 were routed again, 92 of them to a different wire. The router's own
check ended at 0 markers after the second pass. ``drt::check_drc`` over the
whole block in 4 x 4 tiles found 495 markers on r10's routed database and 501
on the ECO's result. The 10 new ones are all corner spacing, each on a
rerouted or new net. r10's database already has 33 of that class, and
sign-off DRC passed it. 4 old markers, all on one rerouted net, are gone.

The route stage's own checks failed on bad inputs as they must: a net
without wire or guides stopped it with FLW-75, a held wire lengthened behind
the router's back with FLW-74, and a wire dropped during ``pin_access`` the
repair stage with FLW-76.

Not checked
-----------

Sign-off did not run on the ECO's result, and fill, the final views and GDS
were not built with ``ECO=1``. The stage ran on 4 threads only. Held tree
nets are plain fixed metal to the router, so a new wire next to one gets the
default spacing rather than the tree's non-default rule. The database grows
from 100.6 to 113.9 MB, which we take to be the freed special-wire records.
