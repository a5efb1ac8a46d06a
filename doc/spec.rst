Tile blit engine specification
==============================

The tile blit engine (``blt``) sits in the tile buffer of each GPU core, one
instance per core. It magnifies, flips and converts one color attachment into
another inside tile memory, where a tile is 32 x 32 pixels. Tile memory is
eight single-port SRAM banks (``fakeram_256x128``) holding eight tile slots of
32-bit pixels: the current tile's attachments, and source tiles loaded ahead
from the neighbors because a bilinear tap at a tile edge needs the next tile's
pixels. The command processor drives the block over a 64-bit command stream,
the core's memory interface serves its tile load and store ports, and the pixel
backend fills attachments between blits.

The block is one flat hard macro in ASAP7, clocked at 1.25 GHz at the slow
corner, with about 50,000 cells and the eight SRAMs. The same layout is also
signed off at 1.125 GHz, the slower speed grade. We keep it flat because
the gather network spans the whole block and any partition boundary would cut
it. The ports, commands, tokens and ordering rules are specified in "Interface
of the tile blit engine". This document covers what is behind them.

Structure
---------

The top module ``blt`` contains a reset tree, the control side, the blit
pipeline and the eight banks.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Contents
   * - ``u_reset``
     - ``blt_reset``
     - Port register for ``rst_n``, one distribution register and a leaf
       register for each side, all at one depth, and ``port_enable``
   * - ``u_control``
     - ``blt_control``
     - Command decoder, hazard tracker with the slot table and ring pointer,
       load engine, store engine, pixel backend port and token output
   * - ``u_blit``
     - ``blt_blit``
     - Tile sequencer, bank arbiter with the write queue, gather network,
       bilinear lanes, merge
   * - ``g_bank[N].u_sram``
     - ``blt_sram``
     - Bank ``N``, a wrapper around the macro ``u_macro``

.. list-table:: Units inside the two sides
   :header-rows: 1
   :widths: 30 22 48

   * - Instance
     - Module
     - Contents
   * - ``u_control.u_decoder``
     - ``blt_decoder``
     - Header check, payload capture, argument check, issue register
   * - ``u_control.u_tracker``
     - ``blt_tracker``
     - Hazard tracker, slot table, ring write pointer, CONFIG
   * - ``u_control.u_load``
     - ``blt_load``
     - Load requests, flush after reset, beat writes
   * - ``u_control.u_store``
     - ``blt_store``
     - Store reads and a four-word output FIFO
   * - ``u_control.u_backend``
     - ``blt_backend``
     - Pixel backend writes, ordering and translation
   * - ``u_control.u_token``
     - ``blt_token``
     - Token output
   * - ``u_blit.u_sequencer``
     - ``blt_sequencer``
     - Job intake, destination walk, taps and weights, reuse test, bank
       requests (A0)
   * - ``u_blit.u_arbiter``
     - ``blt_arbiter``
     - Bank grant, write queue compare, bank pins, read data selects (A1)
   * - ``u_blit.u_group_pipe``
     - ``blt_group_pipe``
     - Controls of each granted group, delivered at its stage
   * - ``u_blit.u_gather_west``, ``u_gather_east``
     - ``blt_gather_side``
     - Window registers (G1), tap select and unpack (G2)
   * - ``u_blit.u_filter_west``, ``u_filter_east``
     - ``blt_filter_side``
     - Horizontal lerps (F1)
   * - ``u_blit.u_filter_center``
     - ``blt_filter_center``
     - Row swap, vertical lerps and pack (F2, F3)
   * - ``u_blit.u_merge``
     - ``blt_merge``
     - Merge read pipe and word assembly (W)
   * - ``u_blit.u_write_queue``
     - ``blt_write_queue``
     - Four destination words waiting for their banks

The control side owns every external port except the clock, reset and scan
ports. The decoder checks each packet and registers the command in the hazard
tracker in command order. Header bits [43:40] carry the issuing context's
number, which the decoder leaves out of its reserved-zero test and nothing
else. The check still covers the header as sent, context included, and bits
[39:16] must be zero. Releases up to 1.2 tested all of [43:16] for zero, so a
packet with a nonzero context was MALFORMED there. The tracker resolves
attachments and ring lookbacks through the slot table at that point and
decides when each command may start.
The load engine sends one request at a time on ``ld_`` and asks for a bank
write for each returning beat. The store engine asks for bank reads and sends
the words on ``st_``. Pixel backend writes are translated through the slot
table and also become bank write requests. Tokens leave in command order from a
small queue.

The blit pipeline takes the oldest blit whose hazards are clear as a job
(``blit_job_t``). The sequencer holds the next job in an intake register while
the current one is still walking, so independent blits run back to back. The
pipeline reports two events per job back to the tracker, each as a pulse one
cycle after the grant it marks: the last group of the job granted
(``blit_reads_done``) and its last write granted to a bank
(``blit_writes_done``). Nothing stalls after the grant, so the controls of a
group travel beside its data in a fixed pipe.

How a blit flows
~~~~~~~~~~~~~~~~

A group is ``LANES`` consecutive destination pixels of one row, aligned to
``LANES``. The sequencer walks the destination rows ascending, the words of a
row ascending and the groups of a word ascending. A normal blit walks only the
words that overlap its rectangle. An in-place blit walks the whole tile because
it rebuilds the attachment in its shadow location.

For each group the sequencer computes the source coordinates and weights of
every lane, finds the two source rows and the words they need, and checks them
against the words the gather window will hold once the group ahead of it is
granted. Only words that are not held are requested, and a new job starts
with an empty window. The arbiter grants the group's reads together, in one
cycle, or not at all. The read data is narrowed to a two-word row window per
side (G1), the taps are picked and unpacked (G2), the horizontal lerps run on
each side (F1), and the vertical lerp and the pack run in the center (F2, F3).
The merge stage assembles the groups of one destination word, fills masked
pixels from the merge word, and puts the finished word into the write queue.
The queue writes it whole, because the banks have no write mask.

A destination word that is partly outside the rectangle needs its old pixels.
Its merge read is issued with the grant of the word's first group, from the
merge source (the destination itself, or for an in-place blit the old
location), and its data is carried alongside the group to the merge stage.
When a window read needs the merge read's bank at another address, the
sequencer sends the merge read alone one cycle ahead of the group, which costs
one cycle for that word.

Tile memory and bank map
------------------------

A slot holds 32 rows of 8 words of 128 bits. An RGB565 tile uses half a slot
(4 words a row), and its physical word is ``pw = {half, w[1:0]}``. For a 32-bit
tile ``pw = w``. Each slot is striped over all eight banks:

.. code-block:: text

   bank    = { y[0], y[1], pw[0] }
   address = { slot[2:0], y[4:2], pw[2:1] }

Bank bit 2 is the side (0 west, 1 east), so even rows live on the west and odd
rows on the east. Rows ``y`` and ``y + 1`` always differ in ``y[0]``, and words
``pw`` and ``pw + 1`` always differ in ``pw[0]``, so the 2 x 2 word window of
one cycle lands in four different banks.

For example, take a 32-bit source with taps in rows 12 and 13 and words 5 and
6. Row 12 has ``y[1:0] = 00`` and row 13 has ``y[1:0] = 01``:

.. list-table::
   :header-rows: 1

   * - Row, word
     - Bank ``{y[0], y[1], w[0]}``
     - Address ``{slot, y[4:2], w[2:1]}``
   * - 12, 5
     - 1 (``001``)
     - ``{slot, 011, 10}``
   * - 12, 6
     - 0 (``000``)
     - ``{slot, 011, 11}``
   * - 13, 5
     - 5 (``101``)
     - ``{slot, 011, 10}``
   * - 13, 6
     - 4 (``100``)
     - ``{slot, 011, 11}``

A ring neighborhood is a 64 x 64 source made of four tiles, so its window can
straddle a tile corner. Take taps at source columns 31 and 32 and rows 31 and
32. Column 31 is word 7 of the tiles on the left, column 32 is word 0 of the
tiles on the right, and row 32 is row 0 of the tiles below. The four tiles sit
in four slots, written ``s00`` to ``s11`` after their (x, y) position. Row 31
has ``y[1:0] = 11`` and row 0 has ``00``:

.. list-table::
   :header-rows: 1

   * - Tile, row, word
     - Bank
     - Address
   * - (0, 0), 31, 7
     - 7 (``111``)
     - ``{s00, 111, 11}``
   * - (1, 0), 31, 0
     - 6 (``110``)
     - ``{s10, 111, 00}``
   * - (0, 1), 0, 7
     - 1 (``001``)
     - ``{s01, 000, 11}``
   * - (1, 1), 0, 0
     - 0 (``000``)
     - ``{s11, 000, 00}``

The four accesses still fall in four banks, because rows 31 and 0 differ in
``y[0]`` and words 7 and 0 differ in ``w[0]``, whatever slots the tiles sit
in.

Read data from a bank whose ``ce_in`` was low is undefined. A bank's read data
is therefore used only through a select registered from that bank's own grant.

The slot table maps each attachment and each ring entry to a location
``{slot, half}``. With ``A`` attachments and ``R`` ring entries,
``A + R + 1 = 8``. The remaining slot is the spare, into which a 32-bit
in-place blit writes. An RGB565 tile has the other half of its own slot as its
shadow.

Pipeline
--------

Cycle ``g`` is the grant cycle of a group. The place column refers to the
floorplan below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Cycle
     - Stage
     - Place
     - Work
   * - ``g - 3``
     - A0a
     - center
     - Destination step, lane positions and masks
   * - ``g - 2``
     - A0b
     - center
     - Tap columns, source rows, weights, clamps
   * - ``g - 1``
     - A0c
     - center
     - Reuse test, window words, bank addresses, compare with the write
       queue as it will be at ``g``
   * - ``g``
     - A1
     - center to macros
     - Grant, mask of the compare by the queue entries still valid,
       address, ``ce_in`` and ``we_in`` into the macros, sampled at the end
       of ``g``
   * - ``g + 1``
     - M, G1
     - macros, channels
     - SRAM read (218 ps), row select by ``y[1]``, window registers
   * - ``g + 2``
     - G2
     - sides
     - Tap select (1 of 8 pixels, 1 of 16 for RGB565), unpack to 10-bit
       channels
   * - ``g + 3``, ``g + 4``
     - F1a, F1b
     - sides
     - Horizontal lerp in two stages
   * - ``g + 5``, ``g + 6``
     - F2a, F2b
     - center
     - Row swap by ``ty0[0]``, vertical lerp in two stages
   * - ``g + 7``
     - F3
     - center
     - Narrow and pack
   * - ``g + 8``
     - W
     - center
     - Merge the group into its word, a complete word enters the write queue
   * - ``g + 9``
     - write
     - center to macros
     - The queue head is written when its bank is free

The address compare against the four queue entries is made in A0c against
the queue's contents after the coming edge, so the grant stage itself only
masks that result by the entries still valid. That keeps the compare off the
one-cycle path from the request registers across the wire to the macros.

Grant to write is 9 cycles when a destination word is one group. A word of
``k`` groups completes ``k - 1`` cycles after its first grant, so grant to
write is ``8 + k``: 9 for 32-bit and 10 for RGB565 at four lanes, 10 and 12 at
two lanes. A split merge read is granted a cycle ahead of the word's first
group and counts as the word's first grant, which adds one cycle. At two lanes
an RGB565 word with a split merge read (for example ``x0 = 1``,
``v0 = 4.0``, ``du = dv = 1.0``) is therefore written 13 cycles after the
merge read: merge read in ``g``, its four groups in ``g + 1`` to ``g + 4``,
into the queue at the end of ``g + 12`` and written in ``g + 13``. That is
exactly the 13 cycles that the hazard tracker allows, so no pipeline stage may
be added at two lanes, and the side-to-center wire (F1W to F2a) has no
register. At four lanes the same word takes 11 cycles.

Each lerp takes two stages because an 11 x 8 product with its rounding add is
about 800 ps in LVT at the slow corner, which does not fit the roughly 735 ps
of logic a stage allows (see Timing budgets).

Hazard tracker
--------------

The tracker has eight entries in command order. Each entry records the kind
of command, a read mask and a write mask over the 16 locations ``{slot,
half}`` (a 32-bit tile covers both halves of its slot), live flags for its
reads and writes, and the tag and status of its token. A blit's read mask
covers its source locations and its merge source. Registration takes two
clocks. The first resolves attachments and lookbacks through the slot table,
and the second writes the entry and its row of a wait matrix, which lists the
older entries whose reads or writes overlap it. At registration an in-place
blit gets the shadow as its destination and the old location as its merge
source, and the slot table swaps at once. A command with an error status gets
an entry that is done at once, so its token keeps its place.

An entry may start when, for every older entry:

* its reads do not overlap the older entry's live writes,
* its writes do not overlap the older entry's live reads or live writes,
* no older pixel backend write to one of its locations is still pending.

Each unit (load, store, blit) starts the oldest of its entries that may
start, so a command whose locations are free goes ahead of an older command
of the same unit that still waits. For example, with a STORE of attachment 0
held by ``st_ready`` low, a LOAD into attachment 0 waits, and a LOAD into
attachment 2 behind it is requested at once. Lookbacks and the ring pointer
are fixed at registration, so a later start changes nothing they name.
Entries retire in order and each retired entry sends its token, so tokens
still leave in command order.

The pick of each unit is a register. It is computed a cycle ahead from the
live flags as they will be after the coming edge, with the entry being
committed included, so the payload select, the load request and the blit job
register all start from registers. A LOAD's last beat and a backend write's
landing come late in the cycle from the bank grant, so the pick sees those
two releases one cycle later than the live flags do. A blit that waits for an
older blit starts in the same cycle as it would without the register.

.. list-table:: Release points
   :header-rows: 1

   * - Command
     - Reads released
     - Writes released
     - Done
   * - LOAD
     - none
     - last beat written to its bank
     - same
   * - STORE
     - last beat transferred on ``st_``
     - none
     - same
   * - BLIT
     - ``blit_reads_done``
     - 13 cycles after ``blit_reads_done``
     - ``blit_writes_done``, which also releases what is still live
   * - CONFIG
     - none
     - none
     - applied once every older entry is done and every older pixel backend
       write has landed

A blit's writes are released 13 cycles after its reads-done pulse rather
than when they land. If the last group is granted in cycle ``L``, the pulse
comes in ``L + 1`` and later commands see the writes released from
``L + 15``. The last group reaches the write queue at the end of ``L + 8``, so
by the release every word of the blit is either in a bank or in the queue.
The arbiter refuses any read, load write or backend write whose bank and
address match a valid queue entry, so a later command that starts after the
release either sees the landed word or waits on the compare until it lands. The queue never refuses a word, because
a full queue writes its head ahead of everything else. This is what lets a
dependent blit start a fixed time after the previous one's last read instead
of after its last write, however long the queue waits for its banks (R2 and R9
in the design review).

A pixel backend write is ordered by its own handshake. It is tagged with the
number of commands whose last beat was transferred before it, translated
through the slot table when exactly that many commands have been registered,
and then waits until no older live entry reads or writes its location. A write
to an attachment not below ``A`` is dropped, and so is a write to word 4 to 7
of an RGB565 attachment, which would otherwise land in the shadow half. Only
one backend write is translated at a time, and the next one is translated
when it has landed. The backend tells the tracker the location of the write
in flight. A command registered while it is pending waits for it only if the
command reads or writes that location (a CONFIG waits for it in any case), so
a backend fill of one attachment does not hold back blits of another, unless
the fill's first write waits for an older command on its attachment (see the
next paragraph).

Registration still waits for translation, because a write must see the slot
table exactly as its tag places it. A command is registered only once every
older backend write has been translated. A command that follows two backend
writes, the first of them held by an older command on its location, is
therefore registered only when that first write has landed. Dropped writes
are translated at once and never hold registration back.

Bank arbiter
------------

Each bank takes one access per cycle. The requesters are the blit group (up to
four window reads and one merge read, granted together or not at all), the
head of the write queue, the command side's writer (a load beat or a backend
write) and the store engine. A request that has waited 16 cycles is aged, and
an aged request that matches no queue entry is an aged claim.

.. list-table:: Priority at each bank
   :header-rows: 1

   * - Priority
     - Requester
   * - 1
     - Write queue head, when the queue holds four words
   * - 2
     - Aged claim of the writer or the store engine
   * - 3
     - Blit group that is clear of the compare
   * - 4
     - Write queue head
   * - 5
     - Writer and store read, in rotation
   * - 6
     - Write queue's second word (four lanes only), on a bank that nothing
       above uses

Reads win until the queue fills, so the filter keeps running through short
bursts of writes, and ageing keeps a load, store or backend write from
starving behind a long blit. Every bank picks the requester whose address and
write data it drives from registered state alone. Only the enables then wait
for the compare and for the group's all-or-nothing grant, which keeps the
one-cycle grant stage short enough for the wire to the macros.

A group that is clear of the compare holds every bank it requests, even in a
cycle in which it is refused. It is refused when a full queue's head or an
aged claim takes one of its banks, or when it carries a merge read and the
store has an aged claim, because the merge read and the store read share one
read data path. On the banks it holds, the head of a queue that is not full
and the non-aged command side get nothing in that cycle, so a refused group
leaves them idle. A group held by the compare holds nothing, so the head can
write the word that the group is waiting for.

Load beats and backend writes share one write path, the writer. The command
side picks the next word for it a cycle ahead of its grant, so the writer's
request, bank, address and data all leave registers, and every bank picks its
requester from registers alone. A load beat goes to the writer from the load
engine's input FIFO. A backend write that no older entry reads or writes goes
to the writer in the cycle it is translated, and otherwise waits in the
backend's own register, so only one backend write is in flight at a time. When
a load beat and a backend write both wait for the writer, the one not taken
last goes first. A backend write that is offered in its turn but dropped, or
that meets an older entry and moves to the held register, hands the turn back
to the load just as a granted one does. Otherwise a run of dropped writes, one
a cycle, would keep a load beat out of the writer for as long as it lasts.
Each engine alone still writes one word a clock.

On each bank the writer and the store are ordered by a rotation, with an aged
claim ahead of a request that is not aged. The one ahead is picked even when
it then cannot go, because the compare holds it or, for a store that is not
aged, because the group's merge read is granted. The bank then stays idle for
the other one in that cycle. A grant puts the granted one behind the other.

For example, take a store, a load beat and a backend write that all wait on
bank 5 behind a long blit, with the load beat in the writer. The writer and
the store age in the same cycle. The writer goes first because it is ahead,
and the store follows one cycle later. The backend write enters the writer
when the load beat is granted and ages 16 cycles after that. A store that no
queue entry holds back therefore waits at most 18 cycles, a load beat or
backend write at most 36 (its own wait and that of the word ahead of it in the
writer), and a group is refused at most two cycles in a row.

Write queue
~~~~~~~~~~~

The write queue holds four destination words and writes them in order. The
oldest word sits in a head register, and the other three wait in a ring of
three slots behind it. The head's data, bank and address therefore drive the
bank pins without a multiplexer by pointer in the grant cycle. When the head
is written, it is refilled from the ring or straight from the merge stage in
the same edge. A full queue writes its head ahead of everything else, so the
queue never refuses a word.

At four lanes a 32-bit destination word is one group, so a word enters the
queue in every cycle of a walk. A queue that writes one word a cycle could
never make up a cycle in which a read took the head's bank, and would fill.
At four lanes the oldest ring word (the second word) may therefore be written
as well, beside the head or ahead of it, when its bank differs from the
head's. It takes only a bank that the command side will not ask for in that
cycle and that no clear group holds, while a refused group's banks are free
for it. A job's last word is written only with the head or after it, so the
release of a job's writes still follows its last write. All four entries stay
under the compare, so the ordering rules are unchanged, and the second word
never makes another requester wait. At two lanes the second word is never
offered.

The compare covers reads (window, merge and store) and load and backend
writes. Any of them whose bank and address match a valid queue entry is not
granted in that cycle. Queue writes are never held by the compare, since they
are the older access. The group's compare is made in A0c, as described under
Pipeline. An aged claim is registered a cycle ahead from the same compare
against the queue's contents after the coming edge. A command-side request is
held until it is granted, so the claim is still exact in the cycle it is
used.

Throughput
----------

At peak the pipeline grants one group per cycle, which is ``LANES`` destination
pixels (2 in the delivered block). A 32 x 32 destination tile is
``1024 / LANES`` groups. From a job's hand-over to its first grant takes six
cycles (job register, intake, the prepared stage, A0a to A0c), and grant to
write another 9 or 10. Independent blits hide all of this, because the next
job waits in the intake register and its first group follows the last group
of the one before in the next cycle.

Seven eighths of peak allows ``512 * 8 / 7 - 512 = 73`` cycles of overhead per
tile at two lanes (36 at four). The sustained workload is a stream of in-place flips of RGB565
attachments at 1.5x. The testbench's run cycles through four attachments and
loads and stores each one between its blits, so consecutive blits are
independent. In that run the memory interface sends a load's first beat 38 to
42 cycles after the request. The floor of seven eighths holds while a load's
first beat follows its request within 200 cycles at two lanes and 50 at four.
The blits' overhead is what the loads, stores and write queue take from the
group:

* Bank traffic is low. At 1.5x four destination pixels span about 2.7 source
  pixels of a row, a third of an RGB565 word, so the two rows cost about 0.67
  reads a cycle. An RGB565 destination word holds two groups, so writes are
  0.5 a cycle. Loads and stores add one access per beat, 128 each per tile.
  That is about 2.2 accesses a cycle over eight banks.
* A group loses a cycle only when an aged load, store or backend request
  claims one of its banks, when the queue is full, or when a merge read is
  split. With the group using about 1.2 banks a cycle, command-side requests
  almost always find their bank free long before they age.

The worst case is a stream in which every blit reads the result of the one
before. The next blit's first grant then comes 21 cycles after the previous
last grant: the write release at ``L + 15``, one cycle for the job register and
six to the grant. At two lanes that is about 21 lost cycles a tile, 533 cycles
in all, or ``1000 * 512 / 533 = 961`` permille, which still leaves 52 cycles
of the allowance. Both figures are estimates from the cycle counts above.

The measured figure comes from the bench run ``+test=workload`` as
``FIGURE sustained_permille N``. In run r25 (commit 3440bae) it prints 998.

Clocking
--------

``clk`` is the only functional clock, 800 ps at SS (0.63 V, 100 C) in the
1.25 GHz grade and 888.8 ps in the 1.125 GHz grade. The SDC takes the period
from the variable ``BLT_PERIOD_PS``, which each sign-off configuration sets in
its functional mode, and the flow closes at 800 ps. Scan shift runs the same
clock at 5.0 ns. Setup uncertainty is 25 ps and hold
uncertainty 8 ps in both modes. Sign-off applies 5% early and late derates to
cells and nets, and 10% to the SRAMs because their Liberty view is typical
only. Setup is met at SS, hold at every corner.

The SRAM clock pins hang off the register tree through a short branch that
arrives at least 45 ps before the register mean at FF, which is about 85 to
100 ps at SS. The SRAM's input hold is 50 ps at every corner, because its
view does not scale, while a launching register at FF has a clock-to-output
delay of only about 30 ps. With the 8 ps hold uncertainty a pin needs 58 ps,
and 45 ps of early clock plus 30 ps gives about 17 ps for skew between the
launching registers. The offset is stated at FF because a tree offset shrinks
by about half from SS to FF, so a 60 ps offset at SS leaves only about 32 ps at
FF (R11). The early clock also moves read data earlier into G1 and costs the
same amount in A1 (see Timing budgets). Room for one hold buffer is left beside
each address, ``ce_in`` and ``we_in`` pin.

Each bank's clock passes through a clock gate in its wrapper (``blt_sram``),
so an idle bank takes no clock edge. The macro's Liberty charges 1.345 pJ on
every edge whatever ``ce_in`` does (3.03 mW a bank at 1.125 GHz), while in the
workload a bank's ``ce_in`` is high in about 15% of cycles. The bank enable
itself is logic of the grant cycle and comes too late for a gate whose clock
leads the macro's, so the gate's enable is a register for each bank in the
arbiter, loaded a cycle ahead from the next-state requests: the group's next
banks, the write queue's next head bank, the writer's held and next word, and
the store's next read. It may be high in a cycle without an access, never low
in a cycle with one, and an assertion in the wrapper checks that in every
testbench run. ``ce_in`` is unchanged, and since the macro does nothing on an
edge with ``ce_in`` low, the gate changes no function. In the workload the
gates are open in about 18% of cycles. Scan shift opens every gate through
``SE``.

The tree is built in four steps. First every register clock gate is split
into copies that clock at most 16 registers within a box of 20 um
half-perimeter, each copy an ICGx4 placed among its registers and driving them
with no buffer, because one gate for an enable of up to 190 registers is
clocked about 75 ps ahead of the mean and takes that from every enable path
(R21), and a gate driving a wider group gave up to 86 ps of clock slew at TT.
The bank gates are taken off the clock for this step and the next. The tree
builder then builds the clock port's net alone, up to the gate copies and the
ungated registers, without dummy loads, and the flow takes off any delay
buffers by which the builder's ungated branch overshoots the gated ones. Next
each bank gets its own branch: a tap buffer on a net of the ungated tree,
repeaters every 90 um, and the bank's gate beside its clock pin, sized for the
macro's 25 fF pin (ICGx4). A bank 250 um from the clock pin needs about 160 ps
at FF for its branch alone, which is more than the whole register tree, so a
common delay is placed at the root of the register tree, after the pin, until
even the farthest bank can be 45 ps early (R20, P2). The taps are chosen in
rounds, each timed at FF, and aim 58 ps ahead of the register mean. Last, one
buffer beside the clock pin takes everything that the pin drove, so the port
sees a single input.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at its port, passes
one distribution register and then a leaf register for each side
(``control_rst_n``, ``blit_rst_n``), so every unit leaves reset at the same
edge. ``port_enable`` rises one cycle after the leaves. The control side also
takes the raw ``rst_n``, so every valid and ready output falls from the first
edge that samples ``rst_n`` low, and no ready rises until ``port_enable`` is
high. No port can accept a transfer while the logic behind it is in reset.

Control registers (valids, state, counters, pointers) reset. Datapath
registers have no reset and are qualified by valid bits that do.

After a reset the load engine first sends a one-beat flush request and drops
every beat until that request's beat, so beats of a request cut by the reset
never reach a bank. LOADs use tag 0. The flush tag register is an exception
to the rule above and has no reset, and each flush takes the next of tags 1
to 7. The reset behavior at the ports and the bound on earlier flushes are
specified in "Interface of the tile blit engine", sections Reset and Load and
store ports.

Scan and clock gating
---------------------

Every flop is a scan flop on one of 16 chains (``scan_en``, ``scan_in[15:0]``,
``scan_out[15:0]``). The flow swaps in the scan flops after the floorplan and
stitches the chains by location after global placement, so the RTL ties
``scan_out`` to zero. Shift runs at 200 MHz with a 1.0 ns input and output
budget. The SRAMs are not on the chains.

Every register group with a load enable is clocked through ``blt_clock_gate``,
which synthesis maps onto the kit's ICG with ``SE`` tied to ``scan_en``, so
every gated flop shifts. Pipeline registers load on their stage's valid. We aim
for at least 90% of flops behind a gate. A register with a reset behind a gate
needs its gate enabled during reset.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of 1.2:1, width to height, sized for 46% starting
utilization, counted as synthesized cell area plus macro area over core area.
The outline is fixed at RTL freeze from the cell area of synthesis:

.. code-block:: text

   core area = (cells + 8 * 1404.5) / 0.46
   height    = sqrt(core area / 1.2)
   width     = 1.2 * height

The macro is 16.72 x 84.0 um, or 1404.5 um2. With the planning estimate of
7,000 um2 of cells, the core is 39,643 um2, about 218.1 x 181.8 um. The
floorplan script rounds the width to four sites (0.216 um) and the height to
the 2.16 um period at which rows (0.27 um) and M4 tracks (0.048 um) line up,
so that the macro pins land on tracks. The die adds 2.16 um on the west and
east and 3.24 um on the north and south. From the first synthesis run the
cells are 6,548 um2 at two lanes (run r01). In run r16 the core is
217.296 x 178.200 um and the die 221.616 x 184.680 um.

Two macros stacked in a column need 168 um plus their halos, so the height must
stay above about 172 um. Synthesis must therefore give at least about
5,100 um2 of cells, or the outline needs another rule before RTL freeze.

Macro columns
~~~~~~~~~~~~~

The west side holds the even-row banks 0 to 3, the east side the odd-row banks
4 to 7. Each side has an outer column flush with the core edge and an inner
column, 12 um apart. With 2 um halos that leaves 8 um of placement rows in each
channel. Facing banks share ``pw[0]`` and differ in ``y[1]``, so the G1 select
for each bit sits between the two read pins it chooses from.

The top macros sit against the top of the core and the bottom macros against
the bottom, with the remaining height between them. The macro's pins lie on
its west edge in R0. Read pins occupy the lower 37 um, write data pins the
next 37 um, and the clock, address, ``ce_in`` and ``we_in`` pins the top 6 um. Top macros are unflipped and bottom
macros are flipped in y, so the read pins of a column face each other across
the middle of the block. Macros are never rotated, because their M4 pins need
horizontal access. In bank number terms, bit 2 picks the side, bit 1 the
column (0 outer, 1 inner) and bit 0 the row (0 top, 1 bottom).

.. list-table:: Bank placement
   :header-rows: 1

   * - Bank
     - Column
     - Row
     - Pins face
     - Orientation
   * - 0
     - west outer
     - top
     - east
     - MY
   * - 1
     - west outer
     - bottom
     - east
     - R180
   * - 2
     - west inner
     - top
     - west
     - R0
   * - 3
     - west inner
     - bottom
     - west
     - MX
   * - 4
     - east outer
     - top
     - west
     - R0
   * - 5
     - east outer
     - bottom
     - west
     - MX
   * - 6
     - east inner
     - top
     - east
     - MY
   * - 7
     - east inner
     - bottom
     - east
     - R180

G1, its drivers and the hold buffers take about a quarter of the channel rows.
The 256 window bits of each side cross the inner column on M5 and above to
reach G2, and the write data crosses it the other way.

Keep-out
~~~~~~~~

The process and thermal monitor of the chip sits in a 20 x 20 um hole
centered at 40% of the core width and 55% of its height. With its 2 um halo it
becomes a 24 x 24 um hard placement blockage and routing blockages on M1 to
M5. For the 218.1 x 181.8 um estimate the hole spans x 77.2 to 97.2 um and
y 90.0 to 110.0 um. It lies between the west side's lanes and the center, so
the 160 bits from F1W to F2 go around it or over it on M6 and M7.

Pins and layers
~~~~~~~~~~~~~~~

The command, token and pixel backend ports are on the west edge, the load and
store ports on the east edge, and the clock, reset and scan ports on the north
edge, with ``clk`` in the middle. West and east pins are spread evenly from
top to bottom, each bus in ascending bit order, on M6 where a macro column
covers the edge (the macros block M1 to M4) and on M4 elsewhere. North pins
are on M5. The order of the buses is given in "Integration of the tile blit
engine". Signals use M1 to M7, and nothing but power goes above M7.

Power grid
~~~~~~~~~~

The grid is fed from above through the block's supply pins ``VDD`` and ``VSS``
on M9. The M5 straps also pick up the macros' M4 power bars.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Cell rails, following the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - Straps, macro connections
     - 0.12 um
     - 5.4 um
   * - M6
     - Straps
     - 0.288 um
     - 5.4 um
   * - M7
     - Straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - Mesh, block pins on M9
     - 1.6 um
     - 21.6 um

Timing budgets
--------------

The block is closed at 800 ps, the 1.25 GHz grade, and the same layout is
signed off at 888.8 ps as the 1.125 GHz grade. A stage between two flops at
SS has ``800 - 25 - 25 = 750`` ps after uncertainty and a setup of about
25 ps. With the 5% derate and a clock-to-output of about 65 ps that leaves
about 650 ps of logic and wire (735 ps at 888.8 ps). The SRAM's 218 ps read
is 240 ps with its 10% derate, and its input setup is 50 ps. The early SRAM
clock (up to 100 ps at SS) adds to G1 and takes from A1 and the write path,
which is why each bank's lead is trimmed toward 54 ps at FF rather than
left where the coarse tap choice puts it. The slack column gives the worst
setup slack of the stage at global route after repair in run r17, which
sorts every endpoint by stage, and on the final database of release 1.2
(run r20, extracted, in the flow's own timing by ``make final-stages``). The
worst endpoints of run r20 are the store head's clock gate enable from
``st_ready`` (+5.3 ps, a port path) and the backend's held-write gate enables
(+7.1 ps), which the table counts apart.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Path
     - Budget at 800 ps
     - Budget at 888.8 ps
     - Slack at 800 ps (runs r17 and r20), and note
   * - A0a to A0c, sequencer, group pipe and arbiter
     - about 650 ps
     - about 735 ps
     - -7.8 ps at global route (run r17), +15.9 ps final (run r20)
   * - A1, request register to macro pin
     - about 530 ps
     - about 610 ps
     - +83.1 ps (run r17), +220.5 ps (run r20). 800 less 25 uncertainty,
       100 early clock and 50 setup, derated, less 65
   * - G1, macro output to window register
     - about 565 ps
     - about 650 ps
     - +141.9 ps (run r17), +131.8 ps (run r20). The cycle plus 85 early
       clock minus 240 read and 25 setup, derated
   * - G2, tap select and unpack
     - about 650 ps
     - about 735 ps
     - +2.6 ps (run r17), +53.0 ps (run r20), within one side
   * - F1a, F1b, F2a, F2b, each lerp stage
     - about 650 ps
     - about 735 ps
     - F1 +11.4 ps and F2 +11.9 ps (run r17), F1 +38.9 ps and F2
       +54.2 ps (run r20). 800 ps per lerp, split in two
   * - F3, narrow and pack
     - about 650 ps
     - about 735 ps
     - +121.0 ps (run r17), +150.6 ps (run r20)
   * - Write data, queue to eight banks
     - about 530 ps
     - about 610 ps
     - +3.7 ps (run r17), +43.7 ps (run r20), same capture as A1
   * - F1W to F2a, wire around the keep-out
     - about 250 ps
     - about 335 ps
     - What F2a's logic leaves. No register may be added here at two lanes
       (see Pipeline)

No stage gained a register for the faster grade, and the cycle counts of the
Pipeline section hold for both grades.

The port budgets are input and output delays against the mean clock arrival,
the same absolute delays in both grades. What is left inside the block is the
period less the budget and uncertainty, less a setup of about 25 ps for
inputs and a clock-to-output of about 65 ps for outputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget
     - Left for inputs at 800 ps (888.8 ps)
     - Left for outputs at 800 ps (888.8 ps)
   * - Pixel backend (``pb_``)
     - west
     - 310 ps
     - 440 ps (529 ps)
     - 400 ps (489 ps)
   * - Command and tokens (``cmd_``, ``cpl_``)
     - west
     - 400 ps
     - 350 ps (439 ps)
     - 310 ps (399 ps)
   * - Load and store (``ld_``, ``st_``)
     - east
     - 445 ps
     - 305 ps (394 ps)
     - 265 ps (354 ps)
   * - Reset and scan in functional mode
     - north
     - 400 ps
     - 350 ps (439 ps)
     - 310 ps (399 ps)

Every data input goes straight into a flop and every output leaves a flop, so
the longest data path at a port is the wire across one macro column and its
channel, about 47 um. Only buffers and inverters may stand between an output's
flop and its pin, and ``make output-drivers`` checks that on the synthesized
netlist. The two token bits ``cpl_token[3:2]`` are tied low.

The store words leave a head register at the front of the store's output FIFO,
behind which three entries wait. The register is loaded from the entries
whenever it is empty or popped, so a word spends one cycle more in the block
than it would leaving the entries directly. The store engine therefore counts
the register among the places it reserves before it asks for a read, four in
all. With three, the testbench's STORE alone paused one cycle between beats.

A ready input has to reach its FIFO's pointers and counts through logic. The
table gives the most cells on any path from each ready to a flop's D pin or a
clock gate's enable. We counted them on the synthesized netlist, buffers and
inverters included, by walking the cells forward from the port. Placement
repair may add buffers to these paths.

.. list-table::
   :header-rows: 1

   * - Input
     - Cells
     - Deepest endpoints
   * - ``st_ready``
     - 6
     - Store reservation count and output FIFO entry count
   * - ``cpl_ready``
     - 4
     - Token FIFO occupancy, entry clock gates and entry data select
   * - ``ld_req_ready``
     - 3
     - Load request valid and outstanding flag

``st_ready`` reaches the store's head register only at its clock gate enable,
3 cells in, and never its data.

IR drop and Vt
--------------

Static IR drop must stay within 3% of the supply on each rail, counting 3 mW
for each SRAM at one access a cycle (24 mW for the eight) plus the logic power
of the sustained workload. At the typical 0.7 V of the sign-off power analysis
that is 21 mV. The whole 3% is the block's share at its M9 pins until
integration splits it with the level above. The measured drop is 0.93%
(6.5 mV) at 54.1 mW (run r16).

Flops and clock buffers are LVT. Logic is mapped from the LVT, RVT and SLVT
libraries together, and SLVT may make up at most 32% of the cells, counted on
the placed design. LVT and RVT are unrestricted.

Ordering models
---------------

The ordering rules are model-checked with Murphi, and ``make model`` runs
both models. ``model/ordering.m`` treats
commands, the slot table, the tracker, the write queue and the memory
interface as messages, at the smallest size where requests collide: three
commands, two pixel backend writes, one attachment, one ring entry and the
spare, and a write queue of two. It checks that tile memory after a run
equals the specified order, and that nothing deadlocks. ``model/pipeline.m``
follows the blit pipeline cycle by cycle with the tracker's tables and the
write queue compare, and checks the 13-cycle release.

``make model`` runs both. The message model explores 12,744,378 states in
about 106 s and the pipeline model 1,071,314 states in about 77 s, and neither
finds an error against the rules as written here. The message model found one
fault in an earlier rule, a pixel backend write translated through the slot
table before a waiting CONFIG applied (R18 of the design review), which the
rule above now excludes. What each model leaves out is listed in "Ordering
models".

Design decisions
----------------

Some choices of the design are not forced by the interface. Each is listed
here with the reason for it. How they came about is recorded in "Design
review".

* Prefetch is done by explicit LOAD commands into the ring, not by the
  sequencer. The issuer knows the footprints of every destination tile, so it
  loads the union of the rows and words that all tiles naming an entry read.
  A ring entry loaded for one tile alone could lack words the next tile needs.
* Tokens return in command order. FENCE then needs no logic of its own, and
  the token queue stays small.
* The slot table swaps an in-place blit's attachment when the blit is
  registered, not when its last write lands. A blit registered in between
  would otherwise resolve the old mapping.
* A write waits for older writes of its location as well as older reads.
  Otherwise a late LOAD could land under a blit's result.
* A pixel backend write is ordered by its own handshake, and a command waits
  for older backend writes to its own locations only. Ordering every backend
  write against commands is what the interface promises, and keeping the wait
  to one location keeps a backend fill of one attachment from holding back
  blits of another, unless the fill's first write waits for an older command
  on its attachment (see Hazard tracker).
* Each unit starts the oldest of its commands that may start, rather than
  strictly the oldest. A LOAD into a free slot then goes ahead of one that
  waits for a STORE held by ``st_ready``. The load and store ports see the
  commands in start order, which differs from command order only between
  commands on different locations.
* Load beats and backend writes take turns for one writer register, and a
  backend write that is offered but not written still counts as its turn.
  The writer keeps the bank pins on registers, and the turn bounds the wait of
  either port.
* After every reset the load engine sends a flush request and drops beats
  until its beat. The flush tag keeps its value across resets and steps
  through 1 to 7, so a flush still owed for one of the six resets before does
  not end this one's flush. LOADs all use tag 0, because the flush already
  keeps every stale beat out.
* A blit's writes are released 13 cycles after its last grant, with the
  arbiter's compare against the write queue covering words not yet written.
  A dependent blit then starts a fixed time after the last read of the one
  before, whatever the queue waits for.
* Grant to write is counted from the grant, 9 cycles for a one-group word.
  The 13-cycle release leaves no spare cycle for an RGB565 word with a split
  merge read at two lanes, so the pipeline has no register on the
  side-to-center wire.
* The grant's compare with the write queue is computed in A0c against the
  queue's next contents, and the grant only masks it by the entries still
  valid. This keeps the compare off the one-cycle path to the macros.
* The filter has two lanes. At four lanes the block synthesized to 77,052
  cells against about 50,000, and at two to 52,827 (run r01). Throughput
  follows at two destination pixels a clock.
