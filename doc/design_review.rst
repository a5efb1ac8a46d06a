Design review
=============

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
plan step by step (area and pins against the floorplan, timing budgets across
corners, the clock and power plans, and the block's own hazards), recomputed
its budgets and kept only faults that a failing case shows. Rows R1 to R11 come
from that review. Rows R12 to R17 come from a second review of the plan, which
worked cases of command ordering, resets and the pixel backend. Rows D1 to D3
come from a review of the built specification and interface, which worked
cases through them from the requirements alone. Rows P1 to P4 come from a
review of the power change of release 1.1 (bank clock gates, registered
outputs and a lighter clock tree) against the requirements, the plan and the
built RTL, flow and constraints. Rows S1 to S4 come from a review of the
1.25 GHz speed grade of release 1.2 against the requirements, the limits and
release 1.1 as built. Rows E1 to E5 come from a review of the release 1.3
context field ECO against the requirements and release 1.2 as built, row
M1 from the read of release 1.2's mutant survivors, and rows F1 and F2 from
cases worked at the ports of release 1.3's RTL: resets in a row while the
memory interface still owes flush answers, and four-lane blits. Every fix is now part of
the specification.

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
     - After every reset the first request is a flush, and beats are dropped
       until its beat. Its tag is set as in F1.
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
     - The 27 registers behind the tie are removed (R26), and every constant
       pin that remains gets its own tie cell at the floorplan stage. The
       placement report gives the tie cells and their largest fanout (2 and
       at most 1 in run r12).
     - Sign-off ``electrical`` (run record r12)
   * - R25
     - Found by the sign-off clock check. One register,
       ``u_blit.u_filter_west.product_valid``, hangs on an upper tree net
       60 um from its buffer, and its clock pin sees 121 ps of slew at TT
       against 60.
     - low
     - The tree stage gives every register on an upper tree net (one that
       branches to two or more tree buffers or clock gates) a leaf buffer of
       its own, and fails when a register clock pin's slew is over 60 ps at
       TT (``scripts/clock_slew.tcl``, seen to fail on run r10's tree at
       123.4 ps). The ECO stage applies the same rule after routing.
     - ``scripts/clock_slew.tcl`` at TT and SS in the tree stage, sign-off
       ``clocks`` (run records r11 and r12)
   * - R26
     - Found in synthesis. 27 registers had a constant D input, all on one
       tie cell: the upper two token status bits in the tracker's resolve
       stage, lane 0's source offset (21 bits) and bit 0 of the group step
       in the sequencer's prepared job, bit 0 of its group count, and bit 0
       of the two tap rows, which are always even and odd.
     - low
     - Each field is narrowed at its cause. Token status is two bits
       inside the block and ``cpl_token[3:2]`` are tied low at the port. The
       prepared and walk stages keep one lane step and derive the group step
       and lane offsets from it, the group count comes from the destination
       format, and tap rows keep bits 5 to 1.
     - Synthesis lists no register with a tied D input, and the sign-off
       structure check allows the two constant token bits by name
   * - D1
     - An entry could start only when no older backend write was pending
       anywhere, and each unit started its commands strictly in command
       order, while the interface promised that a command waits only for
       older commands on its own locations. With a STORE of attachment 0 held
       by ``st_ready`` low, a LOAD into attachment 0 waits, and a LOAD into
       attachment 2 behind it was not requested until the STORE ended. A
       backend write held behind a blit of its attachment also stopped a
       later blit of another attachment.
     - high
     - A pending backend write holds only its own ``{slot, half}``. The
       backend reports its location, and a command waits for it only if it
       uses that location. Each unit starts the oldest of its commands that
       may start, from a pick registered a cycle ahead. Lookbacks and the
       ring pointer stay fixed at registration and tokens stay in command
       order. Load requests and stores leave in start order, which the
       interface now states, together with the one case where registration
       still waits for a backend write.
     - ``+test=independence`` (a LOAD of attachment 2 and a BLIT of 2 into
       3 past a held STORE of attachment 0, and a 256-word fill of attachment
       0 beside six blits that never touch 0, whose ``fill_beside_permille``
       must reach 875), the message model under ``make model``. The same run
       also fills attachment 0 between blits into 0 and 1
       (``fill_permille``, 838 at commit 98ad0b9). There the next blit into
       0 is sent before the previous fill's tail has crossed the port, so
       that tail must land after it, and the testbench sends each blit of 1
       only once its own fill has started. The block holds one waiting
       backend write, so the blits cannot stay back to back in that order,
       and the run checks only that each blit of 1 completes within 544
       cycles of its command or of the blit ahead (run b02).
   * - D2
     - The writer's turn passed to a backend write whenever one was offered,
       but a dropped write (attachment not below ``A``, or RGB565 words 4 to
       7) is never granted, so the turn never came back. 256 dropped writes,
       one a cycle, during a LOAD held ``ld_ready`` low for 256 cycles
       against the interface's 4 (48 with a blit).
     - medium
     - A backend write that is offered in its turn and then dropped or held
       hands the turn back as if it had been granted. A dropped write is
       also translated as soon as it is due.
     - ``+test=dropped`` (the 4 and 48 cycle bounds), the pipeline model
       with dropped writes offered in any cycle, which fails under the old
       turn rule
   * - D3
     - At two lanes an RGB565 word whose merge read is split from its first
       group (``x0 = 1``, ``v0 = 4.0``, ``du = dv = 1.0``) is written exactly
       13 cycles after the merge read, but the specification offered the
       spare cycles to a register on the side-to-center wire (F1W to F2a).
       With that register the word is written after 14.
     - low
     - The specification allows no register on F1W to F2a at two lanes and
       gives 13 cycles for RGB565 with a split merge read. The RTL had no
       such register.
     - ``+test=geometry`` (the write queue's grant-to-write assertion on
       RGB565 words with a split merge read), the pipeline model's write
       limit
   * - P1
     - The plan gated each bank with a registered copy of its ``ce_in``, but
       ``ce_in`` is logic of the grant cycle (the group's grant, the queue
       head, the writer and store picks after the queue compare). A copy
       registered from it is a cycle late, so a read granted in cycle g gets
       no edge at g and the gather takes stale data, and a queue head write
       is lost while the tracker releases it. Driving the gate from ``ce_in``
       itself would cost the gate's delay, 90 to 160 ps at SS, in A1 paths
       that had 58.9 ps.
     - high
     - The gate's enable is a register for each bank, loaded a cycle ahead
       from the next-state requests: the group's next banks, the write
       queue's next head bank, the writer's held and next word, and the
       store's next read. It is a superset of the accesses, and ``ce_in`` is
       unchanged.
     - An assertion in ``blt_sram`` in every testbench run (``ce_in`` high
       implies the gate enabled), seen to fail on an enable a cycle late
       (``make gate-check-bad``); sign-off setup at the gates' enables at SS
   * - P2
     - The plan put the gate in place of a branch buffer and shortened the
       root delay. The gate is slower than that buffer (ICGx2 45 to 47 ps
       against 36 to 40 ps for BUFx4 at FF, ICGx1 77 ps), so a bank 45 ps
       early falls to 36 ps or to 7 ps, and at 7 ps every macro input misses
       its 50 ps hold by about 21 ps.
     - high
     - The gate is the last stage of the bank branch, beside the pin, and
       sized for the pin (ICGx4). The root delay is sized from the measured
       branches, gate included, and is never shortened below what the bank
       lead needs.
     - ``make clock-final`` (every bank at least 45 ps ahead at FF), hold at
       FF in sign-off
   * - P3
     - The tree stage stopped when a bank's clock was not on the clock
       port's net, and relaxed it would have split and balanced the bank
       gate like a register gate near the register mean, so the bank would
       be late. The bank branch stage built buffer branches with a fixed
       estimate.
     - medium
     - The tree stage takes the bank gates off the clock before the split
       and the tree, and the bank branch stage builds each branch to its
       gate's clock pin, with the gate's delay in its first estimate and the
       measured miss in later rounds.
     - The tree and bank branch stages' reports, ``make clock-final``
   * - P4
     - An output register at the store FIFO's head that loads only on a pop
       never fills from empty, so the STORE hangs. Loaded when empty or
       popped, it holds each beat a cycle longer, and with three places the
       store sends three beats in four cycles, against one a cycle with
       ``st_ready`` high.
     - high
     - The head register loads when empty or popped, and the store reserves
       four places, the register among them, before it asks for a read.
     - The STORE-alone checks of ``+test=geometry`` and ``+test=ordering``
       (no pause between beats; with three places the testbench reported a
       one-cycle pause), the store port's bounds in every run
   * - S1
     - The floorplan stage recomputed the die from the synthesized area on
       every build, in 2.16 um steps of height nearest 46%. Closing at 800 ps
       adds cells, and about 190 um2 more (3% of the synthesized area) picks
       the next height, 224.208 x 186.840 um (41,891 um2), over the
       41,165 um2 limit, and moves every edge pin and the keep-out. Held
       fixed, the 46 +- 0.5% check fails at 174 um2 more.
     - high
     - The die, core and pin boxes are release 1.1's (run r16) as fixed
       figures, the pins read from ``flow/release_1_1_pins.tsv``. The
       floorplan check holds every build to them instead of to 46% of the
       synthesized area.
     - ``make check-floorplan`` in CI and ``make final-floorplan``
       (``outline_die``, ``outline_core``, ``pin_positions``), seen to fail
       on a moved pin (``make check-floorplan-bad``); ``make lef-footprint``
       with its bad input; in run r20 the die, core, 612 pin boxes and bank
       places equal run r16's, and the abstract's footprint passes
   * - S2
     - The plan let a stage that misses take a register and raise the write
       window to 14. The requirements fix the grant at one cycle and grant to
       write at 13, and A1 was expected at about -20 to -30 ps at 800 ps with
       the banks up to 106 ps early at SS.
     - high
     - No cycle is added on A1 or between grant and write. A1 is closed by
       repair with SLVT by slack and by trimming each bank's lead toward
       54 ps at FF with its tap buffer's strength. No RTL changed.
     - Setup by stage at global route (run r17: A1 +83.1 ps at 800 ps) and
       on the final database (run r20: A1 +220.5 ps, write +43.7 ps, by
       ``make final-stages``); sign-off setup of ``blt_1250`` at SS, +5.3 ps
       in run r20; the write queue's 13-cycle assertion in every testbench
       run; ``make clock-final`` (banks 51.7 to 61.0 ps ahead at FF in run
       r20)
   * - S3
     - The power estimate of the grade counted 2 mW of leakage where 1.1 mW
       exists (1.03 mW of it the SRAMs'), so the margin to 64 mW was misread.
     - low
     - The estimate is 54.1 - 24.0 - 1.1 = 29.0 mW scaled to 32.3 mW, about
       57.5 mW, or about 60 mW if the 3 mW a bank scales with the clock. The
       64 mW goal stands for both grades.
     - Sign-off power of ``blt_1250`` on the workload at 0.8 ns: 57.3 mW in
       run r20 (banks 30.2, clock network 7.4, combinational 13.1, flops
       6.7, leakage 1.1), against release 1.1's 54.1 mW at 1.125 GHz in run
       r16 (banks 29.7, clock network 6.8, combinational 11.6, flops 6.1,
       leakage 1.1); run r18 gave 57.3 mW as well
   * - S4
     - A lower clock insertion for a few ps would move the block's outputs
       20 ps earlier against the GPU core's tree, which is balanced to
       358.7 ps at SS and 225.0 ps at FF, so the neighbours would lose 20 ps
       of hold.
     - low
     - The register insertion stays within 10 ps of release 1.1's at SS and
       FF, and the bank trim keeps the taps that set the root delay.
     - ``make clock-final`` against run r16's figures, seen to fail on a
       reference 20 ps lower (``make clock-final-bad``). It failed on run r18
       (326.9 ps at SS, 211.4 ps at FF), where repair had swapped clock
       buffers to SLVT; the flow now holds them out of repair, and run r20
       passed at 350.4 ps at SS and 218.6 ps at FF (8.3 and 6.4 ps below)
   * - E1
     - The plan said a header with any context value is taken as the same
       header with zeros there, and also that the check covers the whole
       header. FENCE, tag 1, context 1 with its check over the context
       (``0x5000_1100_0000_F07E``) is OK by both, but
       ``0x5000_1100_0000_F17E``, whose check leaves the context out, is OK
       by the first rule and MALFORMED by the second.
     - high
     - The context bits only leave the reserved-zero test. The check is
       taken over the header as sent, context included, as the command
       processor computes it.
     - Patched bench, ``+test=errors``: every opcode with contexts 1, 8, 6
       and 15 and the check over them, both headers above, and FENCE and
       STORE with the check taken without the context, MALFORMED
   * - E2
     - Gates that become constant or lose their load would need an
       exemption, and the cell-with-no-load check has none. A NOR4 of bits
       43 to 40 into a NAND whose input is tied high loses its load, and
       tying the test's own output would also drop bits 39 to 16.
     - medium
     - Only input pins that bits [43:40] drive directly are reconnected, to
       nets of the test that stay, so no gate becomes constant or unloaded
       and no output is cut.
     - ``make eco-checks`` on the ECO'd database, with the same checks as
       the base and no exemption; sign-off ``equiv`` of the ECO'd netlist
       against the patched RTL's synthesis (run e06)
   * - E3
     - The bench and model patches sit outside the lock, so a model patch
       could narrow the reserved test to [39:17] and the bench would stop
       testing bit 16.
     - medium
     - The patches touch only the changed rule, and two cross runs show it.
       The locked bench on the ECO'd netlist must fail first at the bit-43
       case of its errors run and pass every other run, and the patched
       bench on release 1.2's netlist must fail first at a context case and
       pass every other run.
     - ``make eco-cross`` (gate-level runs of both benches, run e06); the
       patched bench on decoders narrowed to [39:17] and to [38:16] fails
       at the bit-16 and bit-39 cases
   * - E4
     - The new-cell fallback put cells into free sites, but the final
       database has fillers in every gap, and the ECO route ran without pin
       access.
     - low
     - Fillers near the decoder are removed and placed again, and the new
       cells' pins get access in the ECO route. That branch is not scripted.
       The ECO script stops (FLW 94) when a load of bits [43:40] is neither
       the test, the check nor a capture flop, so it cannot be skipped
       silently.
     - Not taken: on release 1.2 the four bits feed one AND4 of the test,
       and the metal-only change applied (run e06)
   * - E5
     - A tie cell already placed would be shared again, which broke the
       320 ps slew limit, and the flow's tie repair would then add a cell.
     - low
     - No tie is used, and the ECO's route runs no tie or repair step.
     - Sign-off ``frozen`` with ``base_layers`` kept and the goals
       ``cells_added`` and ``cells_moved`` at most 0 (run e06: 0 and 0,
       8 nets rerouted)
   * - M1
     - Mutants 24 (group pipe grant stuck at 1) and 94 (the tracker's
       ``window[e] == 4'd1`` stuck at 0) survive the main bench, and run
       record b03 found no sequence for either.
     - low
     - A directed testbench of its own (``tests/bench/blt_grant_tb.sv``)
       builds each condition at the ports. For 24, a held store read is let
       out so that its aged claim refuses the blit's last group, and one
       refusal must cost the token exactly one cycle. For 94, a second blit
       backs up the first one's write queue, and a held backend write must
       be released at the window's end. No RTL changed.
     - ``blt_grant_tb +test=claim`` fails on mutant 24 and ``+test=window``
       on mutant 94 (run record b04); sign-off ``mutants`` with the extra
       benches caught 30 of 30 and 20 of 20 in control on release 1.2's RTL
       (runs r22 and r23). At a release only the main bench counts, which still
       leaves 24 and 94 as survivors there (96.7% and 90.0%)
   * - F1
     - Three resets in a row with the memory interface holding every answer.
       The first reset's flush answer ends the second reset's flush, so a
       LOAD's request leaves while that flush is unanswered. After the third
       reset the cut LOAD's 256 beats, tag 0 like the new request's, land in
       the new LOAD's attachment, and a STORE of it returns the other tile.
     - high
     - The flush tag is kept in a register without reset and steps through
       1 to 7 at every flush request offered, and every LOAD uses tag 0. The
       flush ends only on the beat with the block's own tag, which tells it
       from up to six earlier flushes still owed. A block with bounded state
       cannot tell every earlier flush apart, so the interface states the
       bound.
     - ``+test=reset`` (the three-reset case, six earlier flushes owed,
       sixteen resets with the tag wrapping, a LOAD cut mid-stream, each
       checked by a STORE), which fails on release 1.3's RTL; ``make
       reset-x`` with the flush tag starting at a random known value
   * - F2
     - At four lanes, six independent full-tile RGBA8 blits with a vertical
       flip and ``dv`` 4000 take 305 cycles a tile against 256. Each 32-bit
       word is one group, so a word enters the write queue in every cycle,
       and a cycle in which a read takes the head's bank is never made up.
       The queue fills and its head then refuses the group about 48 times a
       tile.
     - medium
     - At four lanes the word behind the head may also be written, on
       another bank, beside or ahead of the head, on banks that neither the
       command side nor a clear group needs. Two lanes are unchanged after
       constant folding.
     - ``make rate-bench`` (tests/bench/blt_rate_tb.sv at two and four
       lanes over ``du``, ``dv``, flip, format and source), which fails at
       four lanes on release 1.3's RTL
