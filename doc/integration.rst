Integration of the tile blit engine
===================================

The tile blit engine (``blt``) is delivered as one flat hard macro with a
single clock, a synchronous reset and full scan. Each GPU core carries one
instance in its tile buffer. Its ports and their behavior are specified in
"Interface of the tile blit engine", and its structure in "Tile blit engine
specification". This note lists what core integration needs to place it,
connect it and time it. Figures that no run has produced yet are marked
[pending].

Views
-----

``make handoff`` gathers the views in ``build/blt/handoff``. The layout,
netlist and parasitics are the flow's final files under new names. The
abstract, the timing models and the constraints are written from the final
routed database by ``flow/handoff.tcl``. ``make handoff-check`` reads the
LEF and both Liberty files back and compares them with the ports of
``rtl/blt.sv`` and with the layout. None of the views is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``blt.gds``
     - Routed layout, with cells and banks as instances of the kit's layouts
   * - ``blt.lef``
     - Outline, signal pins, ``VDD`` and ``VSS`` on M9, obstructions on M1 to M9
   * - ``blt_ss.lib``, ``blt_ff.lib``
     - Timing models ``blt_ss`` (0.63 V, 100 C) and ``blt_ff`` (0.77 V, 0 C), cell ``blt``
   * - ``blt.v``
     - Netlist after routing, with the scan chains, without fill and tap cells
   * - ``blt_ss.spef``, ``blt_ff.spef``
     - Parasitics extracted from the routed layout
   * - ``blt.sdc``
     - Functional constraints as signed off, budgets resolved to a register of this layout

The abstract obstructs every layer over the whole block, from 3.217 um above
the south edge, so the core routes nothing across it. The monitor keep-out
lies inside these obstructions.

Each timing model is written by ``write_timing_model`` in a session that
loads only its own corner (cell libraries, the bank's typical view and that
corner's SPEF). With both corners loaded, the fast model would take the slow
clock-to-output and hide hold misses in the core. The clock is propagated
through the block's tree, and the functional constraints apply, with 5%
derates and ``scan_en`` held low, so ``scan_en`` has no arc. They are read
without ``set_driving_cell``, because the tool adds each driver's delay to
the arcs (the clock's, about 38 ps at SS, to every arc), while the core times
its own drivers. Inputs have setup and hold checks against ``clk`` at the pin,
so they include the insertion delay given by the clock-tree arcs of ``clk``.
Hold checks of 150 to 280 ps and negative setup checks are therefore normal.
Outputs have delay and slew tables over the load. ``cpl_token[3:2]`` are tied
low and have no arc. ``VDD`` and ``VSS`` appear as inputs without arcs.

Paths to and from the banks are timed with the SRAM's typical-only view under
a 10% derate, so the SS and FF figures for those paths are estimates. No port
path passes through a bank.

Outline and pins
----------------

The block is a rectangle of 1.2:1, width to height. Its core is
215.352 x 180.360 um, with 2.16 um more on the west and east and 3.24 um more
on the north and south for the die, which is 219.672 x 186.840 um (run r04 of
the run table). The planning estimate of the core was 218.1 x 181.8 um. The
outline is fixed at RTL freeze.

Pins are on three edges, placed by the flow's floorplan script, and the LEF is
the reference for their positions. On the west and east edges the pins are
spread evenly from 2 um inside the top of the core to 2 um inside its bottom,
in the order of the tables below read from the top down. Each bus is in
ascending bit index, so ``cmd_data[0]`` lies above ``cmd_data[63]``. These
pins are on M6 where a bank column lies along the edge and on M4 elsewhere.
On the north edge the pins are spread from 10% to 90% of the core width, read
from west to east, on M5.

.. list-table:: West edge, top to bottom (226 pins)
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1 each
   * - ``cmd_data``
     - in
     - 64
   * - ``cmd_last``
     - in
     - 1
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1 each
   * - ``cpl_token``
     - out
     - 16
   * - ``pb_valid``, ``pb_ready``
     - in, out
     - 1 each
   * - ``pb_addr``
     - in
     - 11
   * - ``pb_data``
     - in
     - 128

.. list-table:: East edge, top to bottom (351 pins)
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``ld_req_valid``, ``ld_req_ready``
     - out, in
     - 1 each
   * - ``ld_req_tile``
     - out
     - 32
   * - ``ld_req_rows``, ``ld_req_words``, ``ld_req_tag``
     - out
     - 10, 6, 3
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1 each
   * - ``ld_data``
     - in
     - 128
   * - ``ld_tag``, ``ld_last``
     - in
     - 3, 1
   * - ``st_valid``, ``st_ready``
     - out, in
     - 1 each
   * - ``st_data``
     - out
     - 128
   * - ``st_first``, ``st_last``
     - out
     - 1 each
   * - ``st_tile``
     - out
     - 32

.. list-table:: North edge, west to east (35 pins)
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``scan_in``
     - in
     - 16
   * - ``scan_en``
     - in
     - 1
   * - ``clk``
     - in
     - 1, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
   * - ``scan_out``
     - out
     - 16

The south edge has no pins. The supply pins ``VDD`` and ``VSS`` are on M9
(see Power).

Timing at the ports
-------------------

Every input is captured by a register and every output comes from a register,
so no path runs through the block from port to port. The budgets are the
largest input and output delay outside the block, counted from the mean clock
arrival at the block's registers. The smallest delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Driver
     - Load
   * - ``pb_``
     - 310 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``cmd_``, ``cpl_``
     - 400 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``ld_``, ``st_``
     - 445 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - Every port in shift mode
     - 1.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF

Clock and reset
---------------

``clk`` is the only clock. It runs at 1.125 GHz (888.8 ps at SS, 0.63 V,
100 C) in functional mode and at 200 MHz in scan shift. The block builds its
own tree from the ``clk`` pin. The insertion delay from the pin to the mean
register arrival is 329.5 ps at SS and 203.0 ps at FF (run r10, extracted),
and the Liberty views include it. The core's tree must deliver ``clk`` to the
block's pin early by that amount so that the block's registers meet the
neighbors' registers at the mean. The SRAMs inside are clocked 66.9 to 106.5 ps
ahead of the registers at SS (run r10), which stays inside the block.

``rst_n`` is synchronous and active low, sampled on ``clk``, and is timed
like any other input. The block has one clock domain, so a reset resets all
of it. The behavior at the ports during and after reset (readies low, the
first transfer after five high edges, the flush load request with tag 7) is
specified in "Interface of the tile blit engine", section Reset.

Bank mapping
------------

The eight SRAM macros are instances of ``fakeram_256x128``. Bank ``N`` is the
instance ``g_bank[N].u_sram.u_macro``. A bank holds the words of every slot
with ``bank = {y[0], y[1], pw[0]}``, where ``y`` is the row and ``pw`` the
physical word. Even rows are on the west, odd rows on the east.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Rows, words
     - Column
     - Position
     - Orientation
   * - 0
     - ``g_bank[0].u_sram.u_macro``
     - ``y[1:0] = 00``, even words
     - west outer
     - top
     - MY
   * - 1
     - ``g_bank[1].u_sram.u_macro``
     - ``y[1:0] = 00``, odd words
     - west outer
     - bottom
     - R180
   * - 2
     - ``g_bank[2].u_sram.u_macro``
     - ``y[1:0] = 10``, even words
     - west inner
     - top
     - R0
   * - 3
     - ``g_bank[3].u_sram.u_macro``
     - ``y[1:0] = 10``, odd words
     - west inner
     - bottom
     - MX
   * - 4
     - ``g_bank[4].u_sram.u_macro``
     - ``y[1:0] = 01``, even words
     - east outer
     - top
     - R0
   * - 5
     - ``g_bank[5].u_sram.u_macro``
     - ``y[1:0] = 01``, odd words
     - east outer
     - bottom
     - MX
   * - 6
     - ``g_bank[6].u_sram.u_macro``
     - ``y[1:0] = 11``, even words
     - east inner
     - top
     - MY
   * - 7
     - ``g_bank[7].u_sram.u_macro``
     - ``y[1:0] = 11``, odd words
     - east inner
     - bottom
     - R180

The outer columns are flush with the west and east core edges, and a 12 um
channel separates each inner column from its outer column. The top macros sit
against the top of the core and the bottom macros against its bottom. Each
macro has a 2 um halo. The exact coordinates are set by the flow's floorplan
script. In run r04 the west outer column is at x 2.160 um, the west inner
column at 30.888 um, the east inner column at 172.044 um and the east outer
column at 200.772 um (die coordinates of the macros' lower left corners), with
the bottom macros at y 3.240 um and the top macros at 99.360 um.

Monitor keep-out
----------------

The chip's process and thermal monitor sits inside the block, at the hot spot
that power management expects. The block leaves a 20 x 20 um hole for it,
centered at 40% of the core width and 55% of its height, with a 2 um halo.
Inside the 24 x 24 um of hole and halo the block places no cells and routes
nothing on M1 to M5. In run r04 the hole spans x 78.30 to 98.30 um and y 92.44 to 112.44 um of the
die, and the blockage with its halo x 76.30 to 100.30 um and y 90.44 to
114.44 um. The block's signal wires may cross the hole on M6
and M7, and its power grid above M5. The monitor's signal and supply
connections have to reach it from above the block, so the tracks that the
block leaves free over the hole must be agreed with core integration.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9 and feed an M8 and M9 mesh,
which connects through M7, M6 and M5 straps to the standard-cell rails and to
the SRAMs' M4 power pins. The block has no other supply and no power gating.

The static IR-drop limit is 3% of the supply per rail, and the drops of the
block and of the levels above it add. The block's share is stated as the whole
3%, measured at its M9 pins, to be split with the level above. The sign-off
analysis counts 3 mW for each SRAM at one access a cycle (24 mW for the eight)
and the logic at the activity of the sustained workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at the sustained workload
     - 79.1 mW at TT, 49.7 mW of it in the banks (run r10)
   * - Worst static drop
     - 1.15% (8.0 mV) of the supply, fed over the M9 pins (run r10)

Scan
----

Every flop of the block is an SDFH scan flop on one of 16 chains, from
``scan_in[i]`` to ``scan_out[i]`` through the port buffers. ``scan_en`` is
held low in functional mode and high in shift mode, and it also enables every
clock gate, so in shift mode every flop takes ``SI`` and ``rst_n`` and the
functional inputs have no effect. Shift runs at 200 MHz with 1.0 ns input and
output delays. The SRAMs are not on the chains.

The chains are stitched by location after placement, and the flow writes the
order of every chain to ``scan_chains.csv`` beside the database. An SDFH flop
has only an inverted output, and each flop's ``QN`` drives the next flop's
``SI`` with no inverter between them, so a chain inverts when it holds an odd
number of flops. A tester takes the lengths from the file that belongs to the
delivered netlist, because they can move by one between placements. In the
database of run r10 (8,436 flops) chains 3, 7, 11 and 15 hold 528 flops and
do not invert, and the other 12 hold 527 and invert.

``scan_en`` is timed with a multicycle of 5 cycles, so it may change only
while the clock is stopped, at least 5 shift-clock cycles (25 ns) after the
last active edge and at least 5 before the next one. The scan flush testbench
asserts this on its own stimulus.

``make scan-flush`` checks the chains on the final netlist. It shifts a
pseudo-random sequence into all 16 chains at once, 128 bits more than the
longest chain, and compares every ``scan_out`` with its own ``scan_in`` after
exactly the chain length and with the chain's polarity, and with no other
``scan_in`` at any delay. The simulation has zero delay except for 10 ps at
each flop output. ``make reset-x`` runs a short four-state simulation of the
same netlist from unknown flops, with ``rst_n`` low for one edge, and fails if
any valid or ready output is unknown after reset.
