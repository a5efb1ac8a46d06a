Design review
=============

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
plan step by step (area and pins against the floorplan, timing budgets across
corners, the clock and power plans, and the block's own hazards), recomputed
its budgets and kept only faults that a failing case shows. Rows R1 to R11 come
from that review. Rows R12 to R17 come from a second review of the plan, which
worked cases of command ordering, resets and the pixel backend. Every fix is
now part of the specification.

The last column names the run that covers each case. The bench runs are
``+test=NAME`` runs of the top-level testbench, the models run under
``make model``, and the other entries are reports of the implementation flow
and the sign-off run. Their results are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1x RGBA8 copy with weight 0 narrowed by ``(v + 2) >> 2`` turns
       channel 128 (expanded to 514) into 129. 127 of the 256 eight-bit codes,
       15 of the 32 five-bit codes and RGB10A2 alpha 2 come back one higher.
     - high
     - Narrowing rounds ``v (2^n - 1) / 1023`` half up and saturates, which
       returns every replicated code unchanged.
     - ``+test=formats`` (1x copies in all four formats, bit for bit)
   * - R2
     - The sustained in-place RGB565 flip writes the other half of its own
       slot. A per-slot scoreboard makes each window read wait for the blit's
       own writes (250 to 330 permille), and a narrow RGB565 rectangle hangs
       on its first partial word.
     - high
     - Locations are ``{slot, half}`` and a read waits only for writes of
       older commands.
     - ``+test=workload`` (sustained_permille at least 875),
       ``+test=geometry`` (narrow RGB565 rectangles with partial words on
       both edges)
   * - R3
     - After an in-place flip of attachment 0 moves it to the spare slot, a
       STORE accepted during the blit reads the old slot and backend writes
       land in the freed slot. An RGB565 attachment has no half to swap to.
     - high
     - Table entries are ``{slot, half}``, ``pb_addr`` is translated through
       the table, and later commands resolve attachments after the swap.
     - ``+test=inplace`` (STORE and backend writes right after an in-place
       blit, 32-bit and RGB565)
   * - R4
     - An in-place RGBA8 flip of columns 2 to 29 has no word wholly outside
       the rectangle, so nothing is copied and the partial words 0 and 7 merge
       stale shadow data.
     - high
     - Every word not wholly inside the rectangle is copied, and partial words
       merge from the original location.
     - ``+test=geometry`` (in-place 32-bit rectangles that start and end
       inside a word)
   * - R5
     - With attachments in slots 0 to 2 and the ring in 3 to 7, an in-place
       blit finds no free slot for its shadow while prefetch fills the rest,
       and the stream hangs.
     - high
     - One spare slot outside the ring (``A + R + 1 = 8``). A CONFIG that
       breaks this returns BAD_CONFIG.
     - ``model/ordering.m`` deadlock check, ``+test=inplace`` (back-to-back
       32-bit in-place blits with a full ring), ``+test=errors``
   * - R6
     - A STORE stalled by ``st_ready`` has its slot overwritten by the next
       LOAD. At ring wrap, prefetch overwrites a slot an accepted blit has not
       read, and lookbacks against the live write pointer name the wrong tile.
     - high
     - Every command registers its reads at acceptance, a STORE included.
       Lookbacks resolve once, at acceptance.
     - ``model/ordering.m``, ``+test=ordering`` (STORE stalled for 2,000
       cycles then a LOAD of its slot, load data delayed at ring wrap),
       ``+test=geometry`` (lookbacks at ring wrap), ``+test=backpressure``
   * - R7
     - A reset in mid-transfer leaves stale load beats that a new request
       takes, a store with no ``st_last``, a command tail parsed as a header,
       and a ready that rises before the logic behind it leaves reset.
     - high
     - Reset leaves at one depth, readies stay low until after the deepest
       leaf, and load tags, ``st_first`` and a header check field drop or
       reject cut transfers.
     - ``+test=reset`` (reset in mid-traffic on each port, transfer in the
       first cycle after reset)
   * - R8
     - A multi-tile blit at 1x that loads two whole neighbor tiles per
       destination tile is capped by the load port at 2.0 pixels a cycle.
     - high
     - Load requests carry a row range and a word range, and only the
       footprint is loaded.
     - ``+test=ordering`` (multi-tile ring blits at 1x and 1.5x, with
       pixels per cycle and load port occupancy), ``+test=workload``
   * - R9
     - One lerp (11 x 8 product with rounding) is 770 to 900 ps in LVT at SS
       against about 735 ps. One stage would need SLVT on most lerp cells,
       above the 32% cap.
     - high
     - Each lerp is two stages. Grant to write is 9 cycles, 10 for RGB565,
       within the 13-cycle window.
     - Placed timing at SS, the grant-to-write assertion in every bench run,
       ``model/pipeline.m``
   * - R10
     - The channel was asked to keep 10 um of free rows at each of its two
       pin faces while also holding G1, but only 8 um of rows lie inside the
       halos.
     - medium
     - A channel budget replaces the rule: G1, its drivers and the hold
       buffers use about a quarter of the channel rows.
     - Channel placement density at global placement
   * - R11
     - An SRAM clock 60 ps early at SS is only about 32 ps early at FF, and a
       launching flop 10 ps early then misses the SRAM's 50 ps hold by about
       10 ps.
     - medium
     - The SRAM clock arrives at least 45 ps early at FF (85 to 100 ps at
       SS), with room for a hold buffer beside each address, ``ce_in`` and
       ``we_in`` pin.
     - Clock-tree report of the SRAM clock offset at SS and FF, hold at FF
       in the sign-off run
   * - R12
     - A blit accepted while an in-place blit is still running resolves the
       attachment through the old slot mapping and reads or writes the wrong
       slot.
     - high
     - The table swaps when the in-place blit is accepted.
     - ``+test=inplace`` (in-place blits followed at once by stores, backend
       writes and further in-place blits)
   * - R13
     - A prefetch load waits for the blit that will read the slot, while the
       blit waits for the load's data, and neither moves.
     - high
     - A command waits only for older commands, and prefetch loads are
       commands placed ahead of the blits they serve.
     - ``+test=ordering``, ``model/ordering.m`` deadlock check
   * - R14
     - Writes are not ordered after earlier writes, so a late LOAD into a
       blit's destination can land under the blit's result.
     - high
     - A write waits for older reads and older writes.
     - ``+test=ordering``, ``model/pipeline.m``
   * - R15
     - A ring tile loaded for the footprint of one destination tile lacks
       words that the next destination tile naming it reads.
     - medium
     - The LOAD names its rows and words, and the issuer loads the union of
       what every tile naming the entry reads.
     - ``+test=ordering`` (multi-tile streams loading the union of the
       footprints, across ring wrap)
   * - R16
     - After a reset, beats of a request cut by the reset arrive with a tag
       that the first new request also uses, and land in tile memory.
     - high
     - After every reset the first request is a flush with the reserved tag
       7, and beats are dropped until its last beat.
     - ``+test=reset``
   * - R17
     - An accepted pixel backend write is not ordered against later
       commands, so a STORE or blit may see or miss it at random.
     - high
     - The handshake is the ordering point, and commands wait for older
       backend writes.
     - ``+test=ordering``, ``+test=inplace``
   * - R18
     - Found by the message model. A pixel backend write that follows a
       CONFIG is translated through the slot table as soon as the CONFIG is
       registered, which is before the CONFIG applies, so it lands in the old
       mapping (for example a write to an attachment that the CONFIG adds is
       dropped).
     - high
     - A backend write is translated only when no registered CONFIG is
       waiting to apply.
     - ``model/ordering.m``, ``+test=ordering`` (backend writes right after a
       CONFIG, with a held STORE in front)
   * - R19
     - Found at placement. The grant cycle selects each bank's address and
       write data from the grant decision, 29 logic levels and about 840 ps,
       where the plan allows about 200 ps for the write data. With the SRAM
       clock 85 to 100 ps early (R11) these paths fail after the clock tree.
     - high
     - The write queue keeps its head word in a fixed register, and the pin
       multiplexers select from registered state, so only the macro enables
       wait for the grant.
     - Placed timing at SS (run records r03 and after)
   * - R20
     - Found at the clock tree. A bank 250 um from the clock pin needs about
       150 ps at FF for its own branch, while the register tree's mean was
       184 ps, so no tap on the tree makes the far banks 45 ps early (R11).
     - high
     - A common delay sits at the root of the register tree, after the pin
       and ahead of both of the tree builder's trees, and the bank branches
       tap the clock before or inside it. The delay is common to every
       register path and port budget.
     - Bank offsets in the clock report at SS and FF (run records r07 and
       after), ``make signoff``
   * - R21
     - Found at the clock tree. One clock gate per enable clocks up to 190
       registers, and the tree builder clocks such a gate 74 ps ahead of the
       register mean at SS on average, so enable paths from late registers
       fail by up to 200 ps.
     - high
     - The flow splits every gate into copies of at most 16 registers, each
       placed among its registers and driving them directly.
     - Setup before and after the split (run record r08), the sign-off
       equivalence proof of the split netlist
   * - R22
     - Found by the sign-off RTL proof. Synthesis merged registers without a
       reset that hold equal values and recoded two state machines, so 4,325
       of 8,273 netlist registers could not be paired with the RTL's.
     - medium
     - Synthesis keeps each RTL register and its encoding (no state machine
       recoding, -keepdc on every optimization), for 2.2% more cells.
     - The sign-off ``rtl`` check on the synthesized and final netlists
   * - R23
     - Found by the sign-off structure and equivalence checks on the routed
       netlist. Scan stitching moves ``scan_out[0]`` to the end of its chain
       and leaves the port's old net, the tie that feeds 25 constant-zero
       register inputs, under the port's name; the Verilog netlist reads
       that name as the port, which then has two drivers, and the 25
       registers no longer load zero.
     - high
     - The final stage renames every net that bears a port's name without
       that port, and gives each port's net the port's name.
     - Sign-off ``structure`` and ``equiv`` on the final netlist (run record
       r10)
   * - R24
     - Found by the sign-off electrical check. Synthesis leaves one low tie
       cell for all 25 constant-zero register inputs, up to 100 um apart,
       and the resizer does not buffer a tie cell's net: 327 ps of slew at
       SS against 320.
     - low
     - Each constant pin gets its own tie cell (``repair_tie_fanout``), now
       in the ECO stage and to move to placement. Routed in run e01, with no
       pin over 320 ps on the flow's parasitics.
     - Sign-off ``electrical``; open in ``signoff/pending`` (run records r10
       and e01)
   * - R25
     - Found by the sign-off clock check. One register,
       ``u_blit.u_filter_west.product_valid``, hangs on an upper tree net
       60 um from its buffer, and its clock pin sees 121 ps of slew at TT
       against 60.
     - low
     - The ECO stage gives every register clock pin on an upper tree net, or
       over 50 um from its driver, a buffer of its own. Routed in run e01,
       12.5 ps at TT on the flow's parasitics.
     - Sign-off ``clocks``; open in ``signoff/pending`` (run records r10 and
       e01)
