r19: the build with clock buffers held out of repair, stopped at fill
=====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 131c7e4, on 8 threads, which holds every clock buffer and inverter
out of timing repair after the tree, on the guides and in the ECO stage (run
record r18). It repeated run r18 exactly up to the bank stage (register mean
366.5 ps at SS and 227.3 ps at FF, banks 53.5 to 60.3 ps ahead at FF), and
repair then left no clock buffer on SLVT.

.. list-table:: Setup at SS at 800 ps in the flow's own timing
   :header-rows: 1

   * - Point
     - Run r18
     - This run
   * - After repair following the tree (placement estimate)
     - -49.8 ps
     - -28.9 ps
   * - Global route, after repair on the guides
     - -19.9 ps
     - -25.1 ps (TNS -790 ps)
   * - Routed and extracted, before the ECO's repair
     - +8.0 ps
     - -4.9 ps (3 endpoints, all at the store head gate's enables)
   * - After the ECO's repair (2 cells resized, 132 hold buffers)
     - not read
     - +4.3 ps

The build stopped in the fill stage::

   [WARNING ODB-0383] g_bank0_u_sram_u_macro_clock_tap is marked do not touch and will be skipped in global connections.
   [ERROR FLW-0050] 44 supply pins are unconnected

The do-not-touch flag is stored in the database, and ``global_connect``
skips every cell that carries it, so the 22 clock buffers placed after the
stage's first connection (the bank branches' taps and repeaters among them)
kept their supply pins open. The flag is now cleared after each repair
(``release_clock_cells``). With the flag cleared on this run's ECO database,
the fill stage ran clean. No sign-off ran on this build, so neither grade's
figures, the insertion delay nor the project's checks were judged, and the
next full build with the change has not been made.
