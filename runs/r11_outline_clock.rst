r11: die at 1.2:1, tie cells, leaf buffers and bank branches, to global route
=============================================================================

Run r10 left three misses in the clock tree and the tie cells, and its outline
was 1.2:1 on the core rather than on the die that the abstract gives. This
run takes the RTL of r10 (commit 168bb9e) through the changed floorplan and
clock scripts up to global route, where the fixes can be judged, before the
RTL changes of the review's cases D1 to D3 go in. It stopped at global route
on purpose.

Outline
-------

The die is now 1.2:1. With the core starting 1.08 um above a multiple of
2.16 um, every core height of a multiple plus 1.08 um gives a core width on
the four-site grid, so the ratio is exact, and the floorplan takes the height
that comes nearest 46% utilization. The keep-out is placed at 40% of the
die's width and 55% of its height. ``scripts/check_floorplan.tcl`` now holds
both against the die, and its bad-input target widens the die by 2.16 um and
moves the keep-out 4 um east besides flipping bank 5. That target reported
all three::

    FAIL aspect: die 223.776 x 184.680 um, 1.2117:1 (core 217.296 x 178.200 um)
    FAIL keepout_placement: 24 um hard blockage centered at 89.510 101.574 wanted, found centers {92.646 101.574}
    FAIL bank5: g_bank\[5\].u_sram.u_macro at 202.716 87.240 R0 orientation R0, expected MX, ...

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Die (um)
     - 220.320 x 186.840 (1.179:1)
     - 221.616 x 184.680 (1.2000:1)
   * - Die area (um2)
     - 41,164.6
     - 40,928.0
   * - Core (um)
     - 216.000 x 180.360
     - 217.296 x 178.200
   * - Utilization at floorplan
     - 45.95%
     - 46.23%
   * - Keep-out center (um)
     - 88.56, 102.44 (40% and 55% of the core)
     - 88.646, 101.574 (40% and 55% of the die)

Tie cells
---------

Synthesis maps every constant to one low and one high tie cell. In r10 the
low one drove 25 register inputs across 100 um, and the resizer never
buffers a tie net. The floorplan stage now runs ``repair_tie_fanout``, which
gave 41 low and 2 high tie cells. The first try stopped in the power grid
stage with ``[ERROR PSM-0069] Check connectivity failed on VDD``, because the
new tie cells were set down as placed at the core's corner beside their
still unplaced loads. They are now left unplaced for global placement. The
placement report gave 27 tie cells with a largest fanout of 1.

Register clock pins on upper tree nets
--------------------------------------

On r10's tree, 628 clock nets drive both registers and tree cells. All but
one drive a single delay or leaf buffer beside their registers, the farthest
register 41.9 um from the driver. The exception is
``clknet_2_0__leaf_clk_regs``, which branches to 12 buffers and also drives
``u_blit.u_filter_west.product_valid`` 91.6 um away. A first version gave a
leaf buffer to every register on any net that drives a tree cell (627
buffers for 3,100 registers) and widened the register arrivals at SS from
320.2 to 375.4 ps to 317.2 to 403.2 ps with BUFx4, and to 396.6 ps with
BUFx12. The version kept counts a net as an upper tree net when it drives two
or more tree cells, which moved one register and left the arrivals at 317.2
to 374.1 ps.

``scripts/clock_slew.tcl`` now runs in the tree stage at TT and SS, one
corner a session, and fails above 60 ps at TT. On r10's tree database it
failed as it must::

    Register clock pins at TT: 9154, worst slew 123.4 ps, 1 over 60 ps
       123.4 ps  u_blit.u_filter_west.product_valid$_DFF_P_ on clknet_2_0__leaf_clk_regs
    FAIL clock slew: 1 register clock pins over 60 ps at TT

On this run's tree the worst pin was 48.0 ps at TT and 50.9 ps at SS.

Bank branches
-------------

The branch target went from 53 to 58 ps ahead of the register mean at FF,
and the stage now fails when a bank is under 50 ps before routing. The first
try failed there: bank 0 measured 166.9 ps against a goal of 166.6 ps in its
third round, but ended 47.1 ps early. The goal had been set once, while all
eight branches still hung on the clock port's net, and the register mean
fell by about 10 ps as they moved onto the tree. The goal now follows the
mean in each round, all eight banks are timed each round, and a branch that
never settles returns to its best tap.

.. list-table:: Bank clock lead over the register mean at FF before routing (ps)
   :header-rows: 1

   * - Run
     - Least
     - Most
   * - r10
     - 44.8 (bank 4)
     - 62.7
   * - r11, goal fixed
     - 47.1 (bank 0), stage failed
     - 65.6
   * - r11, goal per round
     - 57.0 (bank 3)
     - 64.9

Timing
------

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - Stage
     - r10
     - r11
   * - Placement, ideal clock
     - +3.1
     - +1.2
   * - After the tree and repair
     - -6.8
     - -13.3 (``st_ready`` to a store beat clock gate's enable)
   * - Global route
     - -8.7
     - -14.4 (``ld_valid`` to a load beat clock gate's enable)

Global route had no overflow, took 437 s (r10 488 s) and gave 673,413 um of
wire (r10 682,388 um). The two port paths end on clock gates, whose clock
pins are about 70 ps ahead of the register mean, so a port budget that
counts from the register mean leaves them short. The first answer kept the
handshake out of the gates' enables and let it select each entry's next
value instead. Run r12 shows why that was not enough and what replaced it.
The internal path from ``intake_job`` into the sequencer's start position
came to -13.8 ps at global route, against -8.7 in r10.

Not checked here: detailed route, extraction and sign-off, which the next
run makes on the changed RTL.
