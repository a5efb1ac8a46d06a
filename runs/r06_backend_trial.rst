r06: first trial of the back end
================================

The stages after placement (clock tree, repair, global and detailed route,
fill, final views) were written and tried on the placed database of r03, the
two-lane RTL before the grant cycle was reworked, on 4 threads. The figures
below are for that older netlist, not for the current RTL, and the scripts
are not finished.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - cts
     - 529 s
     - 1.6 GB
   * - cts_repair
     - 450 s
     - 1.5 GB
   * - global_route
     - 607 s
     - 2.4 GB
   * - detail_route
     - stopped after 65 min
     - 23 GB

.. list-table:: Clock at the repaired tree, placement parasitics (ps)
   :header-rows: 1

   * - Corner
     - Min
     - Mean
     - Max
     - Skew
   * - SS
     - 290.5
     - 336.4
     - 387.6
     - 97.1
   * - FF
     - 174.8
     - 200.4
     - 228.4
     - 53.6

.. list-table:: Slack, setup at SS and hold at FF (ps and ns)
   :header-rows: 1

   * - Point
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - After the tree, before repair
     - -202.6 / -224.1
     - -56.4 / -21.9
   * - After repair
     - -165.6 / -190.0
     - +1.3 / 0
   * - Global route, no repair
     - -217.3 / -251.1
     - -10.1 / -0.8

The bank clocks came out 71 to 89 ps early at SS and 41.8 to 58.6 ps early at
FF. Bank 1 at 41.8 ps misses the 45 ps that R11 asks for, and the clock
report stopped the stage on it, which is that check failing on a real case.
Global route had no overflow (M2 30.8%, M3 28.7%).

Three causes stand out. The worst setup paths are the old grant cycle's,
into the banks' wd_in and ce_in, which r05 has since moved 127 ps of slack
into. The clock gates' CLK pins arrive at about 178 ps against a 336 ps
register mean at SS, which costs about 160 ps on every enable path, so the
gated branches need balancing. And 97 ps of register skew at SS would fail
the sign-off rule for registers on port paths (5% of the period). Hold repair
added 3,922 buffers, mostly on scan paths between flops on differently skewed
branches.

Not done: after its last edit flow/cts.tcl exits with status 1 right after the
tree is built, and the message was lost; there is no repair after global
route; detailed route did not finish, so fill, GDS, SPEF and the final timing
reports were never produced, and no DRC count exists.
