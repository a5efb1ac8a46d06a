Integration of the tile blit engine
===================================

The tile blit engine (``blt``) is delivered as one flat hard macro with a
single clock, a synchronous reset and full scan. Each GPU core carries one
instance in its tile buffer. One layout serves two speed grades: 1.25 GHz
(800 ps at SS) and 1.125 GHz (888.8 ps at SS), and it replaces release 1.1's
macro in place. Its ports and their behavior are specified in
"Interface of the tile blit engine", and its structure in "Tile blit engine
specification". This note gives what core integration needs to place it,
connect it and time it. The tables of pins, banks and the monitor hole are
generated from the final database of the run that each of them names.

Speed grades
------------

Release 1.4 is closed at 800 ps and signed off on the same build at 800 ps
(configuration ``blt_1250``) and at 888.8 ps (configuration ``blt``). Its
die, core, pin boxes, keep-out and abstract footprint are those of release
1.1, and its register insertion delay stays within 10 ps of release 1.1's, so
a GPU core built around release 1.1 takes it without a floorplan or clock
tree change. The figures come from sign-off of run r25 (commit 3440bae), of
run r23 (release 1.3, commit be721f1, whose timing equals release 1.2's of
run r20) and of run r16 (release 1.1, commit 37bcfd9).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 888.8 ps (run r16)
     - Release 1.3 at 888.8 ps (run r23)
     - Release 1.4 at 888.8 ps (run r25)
     - Release 1.4 at 800 ps (run r25)
   * - Worst setup slack at SS
     - +28.7 ps
     - +94.1 ps
     - +88.8 ps
     - +0.003 ps
   * - Worst output setup slack at SS
     - not recorded in run r16's record
     - +111.4 ps
     - +114.5 ps
     - +25.7 ps
   * - Worst hold slack at FF (and at SS)
     - +4.45 ps (+15.7 ps)
     - +4.99 ps (+10.2 ps)
     - +4.55 ps (+11.5 ps)
     - +4.55 ps (+11.5 ps)
   * - Register insertion delay at SS / FF
     - 358.7 / 225.0 ps
     - 350.4 / 218.6 ps
     - 357.3 / 217.5 ps
     - the same
   * - Port register skew at SS (limit 5% of the period)
     - 22.7 ps (44.4)
     - 37.4 ps (44.4)
     - 33.2 ps (44.4)
     - 33.2 ps (40.0)
   * - ``clk`` pin capacitance in the SS model
     - 2.88 fF
     - 2.74 fF
     - 2.67 fF
     - the same
   * - Power at the workload, TT
     - 54.1 mW
     - 54.1 mW
     - 54.3 mW
     - 57.5 mW
   * - Worst static IR drop
     - 0.93%
     - 0.89%
     - 0.91%
     - 1.01%

What changed for the GPU core:

- The views are new, since the netlist and its parasitics are new: take the
  timing models, the netlist, the SPEF and the GDS of release 1.4 together,
  and re-time the core with them.
- ``blt.sdc`` is written at 800 ps. For the 1.125 GHz grade, time the core
  with the clock's period at 888.8 ps and leave the rest of the file as it is:
  the port budgets are absolute delays and the same in both grades.
- The clock arrives 1.4 ps earlier at SS and 7.5 ps earlier at FF at the
  block's registers than in release 1.1 (the port buffer and the first root
  delay buffer are RVT cells to hold this), and the port registers spread
  about their mean by 33.2 ps at SS. A core balanced to release 1.1's
  insertion keeps its balance within those figures.
- At 800 ps the block's own worst path has no setup margin left (+0.003 ps),
  so the 1.25 GHz grade holds for these views and parasitics exactly as
  delivered.
- Outline, pins, bank places and the keep-out are unchanged. The nets that
  cross the hole on M6 and M7, and with them the free tracks there, are those
  of the new routing (see Monitor keep-out).
- The scan chain lengths are those of ``scan_chains.csv`` of the delivered
  netlist (see Scan).

Load port and context field
---------------------------

Release 1.4 changes two things that a memory interface sees on the load
port. Every LOAD's request now has tag 0, and the flush request after a reset
carries a flush tag from 1 to 7 that steps on at every reset, where releases
up to 1.3 used tags 0 to 6 in turn and 7 for every flush. A memory interface
that returns each request's tag with its beats, in order, as the interface
requires, needs no change. The block now keeps its one-request rule across
resets in a row while the memory interface still owes earlier flushes, up to
six of them (see "Interface of the tile blit engine", section Load and store
ports).

Header bits [43:40] carry the issuing context's number (release 1.3 added
them by a metal-only ECO on release 1.2's layout, run record e06). Release
1.4 has them in its RTL and layout. At four lanes, a build option that is not
delivered, the blit rate now reaches four pixels a clock in every format.
Ports, latency, token codes and ordering rules are otherwise unchanged.

Views
-----

``make handoff`` writes the views into ``build/blt/handoff`` from the final
database and its extracted parasitics. The layout, the netlist and the
parasitics are the flow's own final files under new names. The abstract, the
physical netlist, the timing models and the constraints are written by
``flow/handoff.tcl``. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``blt.gds``
     - Routed layout, with cells as instances of the kit's layouts and the
       banks as empty ``fakeram_256x128`` cells
   * - ``blt.lef``
     - Outline, signal pins, ``VDD`` and ``VSS`` on M9, and the obstructions
       described below
   * - ``blt_ss.lib``, ``blt_ff.lib``
     - Timing models ``blt_ss`` (0.63 V, 100 C) and ``blt_ff`` (0.77 V, 0 C),
       cell ``blt``
   * - ``blt.v``
     - Netlist after routing, with the scan chains and the tie cells, without
       fill and tap cells
   * - ``blt_physical.v``
     - The same netlist with every fill and tap cell, for layout versus
       schematic
   * - ``blt_ss.spef``, ``blt_ff.spef``
     - Parasitics extracted from the routed layout, with the net names of both
       netlists
   * - ``blt.sdc``
     - Functional constraints as signed off, in plain SDC

Fill and tap cells have only supply pins and carry no logic, so we leave them
out of ``blt.v``. That is the netlist that sign-off, the scan flush and the
reset simulation read, and the one to time and simulate. The two tie cells
drive logic and are in both netlists.

The abstract obstructs M1 to M5 over the whole block except the monitor hole
and its halo, which it leaves open on those layers (see Monitor keep-out). The
implant layers are obstructed the same way. On M6 to M9 it obstructs exactly
our own metal, that is the signal wires on M6 and M7 and the supply grid, so
the tracks left free between them can be seen at the top. Note that a core
wire on one of those tracks runs over our logic, and its coupling is not in
our parasitics. Those tracks are meant for the monitor's connections only.

Each timing model is written by ``write_timing_model`` in a session that loads
only its own corner (cell libraries, the bank's typical view and that corner's
SPEF). With both corners loaded, the fast model would take the slow
clock-to-output and hide hold misses in the core. The constraints are those of
``blt.sdc`` less its ``set_driving_cell`` lines, because the tool adds each
driver's delay to the arcs while the core times its own drivers. The pin
capacitances are the block's own and leave out the 5 and 10 fF outside loads
of the SDC (``clk`` has 2.67 fF in the SS model of run r25, the input of one
buffer beside the pin). The clock is
propagated through the block's tree and ``scan_en`` is held low, so
``scan_en`` has no arc. Inputs have setup and hold checks against ``clk`` at
the pin, which include the insertion delay given by the clock-tree arcs of
``clk``, so hold checks of 150 to 280 ps and negative setup checks are normal.
Outputs have delay and slew tables over the load. ``VDD`` and ``VSS`` appear
as inputs without arcs.

``blt.sdc`` is the functional mode as signed off, written out by the tool. It
holds numbers and object names only, with no variable, no sourced file and no
path. The port budgets refer to the clock pin of one register
(``-reference_pin``), the one nearest the mean clock arrival of this layout,
so the file belongs to this netlist and its parasitics.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads every view as the core would and fails on a
missing or empty view. It compares the pins and directions of the LEF and of
both models with the ports of ``rtl/blt.sv`` and with each other, the LEF
outline with the die and with the GDS outline (read by KLayout), and the
supply pins with the layout. It checks that the LEF leaves the keep-out open
on M1 to M5 and obstructs the rest of the die there, that every wire, via and
pin of the layout on M6 to M9 lies under the LEF's shapes, and that neither
the layout nor the GDS has a cell or M1 to M5 shape inside the keep-out. Both
netlists must hold exactly the layout's cells, and the SDC must be plain SDC.
Finally OpenSTA times ``blt.v`` with each SPEF, the kit's cell libraries, the
bank's typical view and ``blt.sdc``. It fails on any warning, on a loaded net
without parasitics and on an unconstrained endpoint, and reports the slack,
which the sign-off command judges.

.. list-table:: Hand-off views of run r25 timed in OpenSTA at 800 ps (estimates)
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
   * - SS
     - +0.00 ps
     - +11.34 ps
   * - FF
     - +137.09 ps
     - +4.48 ps

Paths to and from the banks are timed with the SRAM's typical-only view under
a 10% derate, so every figure of the table is an estimate. No port path passes
through a bank. Sign-off of ``blt_1250``, with its own extraction, gives
+0.003 ps of setup at SS and +4.55 ps of hold at FF in run r25. Its worst
hold path at FF runs from ``ld_data[99]`` into the load beat buffer. Port
inputs are captured by registers clocked after the reference pin, so a real
driver at the top, which adds its own clock-to-output, only adds hold margin
there.

``make handoff-check-bad`` (an SS model without ``cmd_valid``),
``make handoff-check-hole-bad`` (an abstract obstructed over the hole on M3)
and ``make handoff-check-empty-bad`` (an empty FF SPEF) pass only when the
check rejects their input.

Outline and pins
----------------

The block is a rectangle of 1.2:1, width to height, fixed at RTL freeze. The
die adds 2.16 um to the core on the west and east and 3.24 um on the north and
south.

Pins are on three edges, placed by the flow's floorplan script. On the west and
east edges the pins are spread evenly from 2 um inside the top of the core to
2 um inside its bottom. On the west edge the command stream comes first, then
the completion tokens and the pixel backend. On the east edge the tile load
comes first, then the tile store. Each bus is in ascending bit index from the
top, so ``cmd_data[0]`` lies above ``cmd_data[63]``. These pins are on M6
where a bank column lies along the edge, because the banks block M1 to M4, and
on M4 elsewhere. On the north edge the pins are spread from 10% to 90% of the
core width on M5, with the scan inputs, ``scan_en``, ``clk`` in the middle,
``rst_n`` and the scan outputs from west to east. The south edge has no pins.

``make pin-table RUN=NAME`` writes the tables below from the final database
of run NAME. Positions are the centres of the pins, in die coordinates.

.. include:: generated/pins.rst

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

``clk`` is the only clock. It runs at 1.25 GHz (800 ps at SS, 0.63 V,
100 C) or 1.125 GHz (888.8 ps) in functional mode, by grade, and at 200 MHz
in scan shift. The block builds its own tree from the ``clk`` pin. The
insertion delay from the pin to the mean register arrival is 357.3 ps at SS
and 217.5 ps at FF (run r25, extracted; release 1.1 had 358.7 and 225.0 ps),
and the Liberty views include it. The core's tree must deliver ``clk`` to the
block's pin early by that amount so that the block's registers meet the
neighbors' registers at the mean. The SRAMs inside are clocked 73.6 to 126.8 ps
ahead of the registers at SS and 50.8 to 78.4 ps at FF (run r25), which stays
inside the block. Each
SRAM's clock passes a clock gate that opens only in cycles in which the bank
may be accessed, so the SRAM clock pins toggle in about 18% of cycles at the
workload.

``rst_n`` is synchronous and active low, sampled on ``clk``, and is timed
like any other input. The block has one clock domain, so a reset resets all
of it. The behavior at the ports during and after reset (readies low, the
first transfer after five high edges, the flush load request) is
specified in "Interface of the tile blit engine", section Reset.

Bank mapping
------------

The eight SRAM macros are instances of ``fakeram_256x128``. Bank ``N`` is the
instance ``g_bank[N].u_sram.u_macro``. Each tile slot is striped over all
eight banks with ``bank = {y[0], y[1], pw[0]}`` and
``address = {slot[2:0], y[4:2], pw[2:1]}``, where ``y`` is the row and ``pw``
the physical word (``pw = w`` for a 32-bit tile, ``{half, w[1:0]}`` for
RGB565), as the specification sets out under "Tile memory and bank map". Even
rows are on the west, odd rows on the east. For example, row 13, word 6 of a
32-bit tile has ``y[0] = 1``, ``y[1] = 0`` and ``pw[0] = 0``, so it is in
bank 4, the top macro of the east outer column.

The outer columns are flush with the west and east core edges, and a 12 um
channel separates each inner column from its outer column. The top macros sit
against the top of the core and the bottom macros against its bottom, and each
macro has a 2 um halo. ``make pin-table RUN=NAME`` also writes the table
below.

.. include:: generated/banks.rst

Monitor keep-out
----------------

The chip's process and thermal monitor sits inside the block, at the hot spot
that power management expects. The block leaves a 20 x 20 um hole for it,
centred at 40% of the core width and 55% of its height, with a 2 um halo. In
the 24 x 24 um of hole and halo the block places no cells and has no metal on
M1 to M5, and the abstract leaves that area open on those layers. Above M5 the
block's own signal wires and supply grid cross it.
``make keepout-table RUN=NAME`` measures this on the final database and writes
the tables below. A track counts as free where none of our shapes comes closer
to its centre line than the layer's spacing plus half its width.

.. include:: generated/keepout.rst

In run r25, 118 signal nets cross on M6 and 17 on M7. They carry names
that synthesis, the clock tree or timing repair gave them, and the list
changes with every routing run. A pair of M6 straps,
one ``VDD`` and one ``VSS``, crosses the hole every 5.4 um. Two pairs of M7
straps and one pair each of M8 and M9 cross it as well.

The monitor's supply can come from our grid. A monitor that runs on the core
supply can take ``VDD`` and ``VSS`` from the M6 straps right above it, with
V5 vias from its own M5, and needs no wire outside the hole. Its current then
adds to the block's static IR drop, which was measured without it. A monitor
with a supply of its own needs that supply brought in from the core on M8 or
M9 between our straps, and down through free M7 and M6 tracks over the hole.

The monitor's signals can leave the hole upwards. M7 carries few of our wires
near the hole, and in run r25 about 310 of its tracks run free from the hole
to the north edge and to the south edge. M8 and M9 carry only our straps, so
their tracks between the straps are free across the whole block. M6 is the
busy layer: only 46 of its tracks are free from the hole to the west edge and
25 to the east edge, so the signals should not leave sideways on M6.

The free tracks are those of run r25. Our flow reserves none of them, so every
new routing run can move or take them. The following has to be agreed with
core integration before the release:

- the layer, the number and the place of the tracks that the monitor's signals
  and any supply of its own use over the block, which we then keep free with
  routing blockages in our own flow;
- whether the monitor takes its supply from our M6 straps, and its current, so
  that it can be added to the IR-drop analysis of the block;
- the monitor's pin layers and positions inside the hole, and that its own
  shapes stay inside the 20 x 20 um hole, since the halo is the spacing to our
  cells and wires;
- that the coupling between the monitor's wires and our M6 and M7 signal wires
  is covered at the top, since our parasitics do not include it.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9 and feed an M8 and M9 mesh,
which connects through M7, M6 and M5 straps to the standard-cell rails and to
the SRAMs' M4 power pins. The block has no other supply and no power gating.

The static IR-drop limit is 3% of the supply per rail, and the drops of the
block and of the levels above it add. The block's share is stated as the whole
3%, measured at its M9 pins, to be split with the level above. The sign-off
analysis counts 3 mW for each SRAM at one access a cycle (24 mW for the eight)
and the logic, the SRAMs' clock pins included, at the activity of the
sustained workload. The banks' share rests on that figure and on the SRAM's
typical-only view, so the power and drop figures below are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at the sustained workload, 1.25 GHz
     - 57.5 mW at TT, 30.2 mW of it in the banks and 7.4 mW in the clock
       network (run r25)
   * - Power at the sustained workload, 1.125 GHz
     - 54.3 mW at TT, 29.6 mW of it in the banks and 6.7 mW in the clock
       network (run r25; release 1.1 took 54.1 mW in run r16, release 1.0
       79.9 mW in run r13)
   * - Worst static drop
     - 1.01% (7.1 mV) of the supply at 1.25 GHz and 0.91% (6.4 mV) at
       1.125 GHz, fed over the M9 pins (run r25)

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
database of run r25 (8,403 flops) chains 5, 10 and 15 hold 526 flops and do
not invert, and the other 13 hold 525 and invert, as in runs r16 and r20.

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
