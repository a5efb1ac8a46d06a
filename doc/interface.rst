Interface of the tile blit engine
=================================

The tile blit engine (``blt``) holds eight tile slots of 32 x 32 pixels in
eight single-port SRAM banks. The core's command processor sends it commands
that load tiles from memory, store them back, and blit one tile into another
with bilinear magnification, flips and format conversion. The pixel backend
writes attachments directly between blits. Each command returns one completion
token. This document specifies what is seen at the ports, in enough detail to
verify the block from it. The block's structure, floorplan and clocking are in
the "Tile blit engine specification".

Ports
-----

Every input is captured by a register, with at most the enable and select
logic of that register in front of it, and every output comes straight from a
register, except ``cpl_token[3:2]``, which are tied low. No combinational path
runs from an input port to an output port.
All ports belong to the one clock ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.125 GHz in functional mode, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain inputs and outputs
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - Command stream handshake
   * - ``cmd_data``
     - in
     - 64
     - Command beat
   * - ``cmd_last``
     - in
     - 1
     - Last beat of a command packet
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - Completion token handshake
   * - ``cpl_token``
     - out
     - 16
     - ``{tag[11:0], status[3:0]}``
   * - ``pb_valid``, ``pb_ready``
     - in, out
     - 1
     - Pixel backend write handshake
   * - ``pb_addr``
     - in
     - 11
     - ``{attachment[2:0], row[4:0], word[2:0]}``
   * - ``pb_data``
     - in
     - 128
     - Word to write
   * - ``ld_req_valid``, ``ld_req_ready``
     - out, in
     - 1
     - Load request handshake
   * - ``ld_req_tile``
     - out
     - 32
     - Tile address in memory, taken from the LOAD command
   * - ``ld_req_rows``
     - out
     - 10
     - ``{last_row[4:0], first_row[4:0]}``
   * - ``ld_req_words``
     - out
     - 6
     - ``{last_word[2:0], first_word[2:0]}``
   * - ``ld_req_tag``
     - out
     - 3
     - Request tag
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1
     - Load data handshake
   * - ``ld_data``
     - in
     - 128
     - Data beat, one word
   * - ``ld_tag``
     - in
     - 3
     - Tag of the request the beat answers
   * - ``ld_last``
     - in
     - 1
     - Last beat of a request
   * - ``st_valid``, ``st_ready``
     - out, in
     - 1
     - Store data handshake
   * - ``st_data``
     - out
     - 128
     - Data beat, one word
   * - ``st_first``, ``st_last``
     - out
     - 1
     - First and last beat of a stored tile
   * - ``st_tile``
     - out
     - 32
     - Tile address in memory, on every beat of the store

A transfer on a valid/ready pair happens at a rising edge of ``clk`` where both
are high. A sender holds valid and its data until the transfer. The block's
ready outputs may fall without a transfer.

Tile memory
-----------

A slot holds one tile of 32 rows. A row of a 32-bit tile is 8 words of 128
bits, and pixel ``x`` lies in word ``x[4:2]`` at bits ``32*x[1:0] +: 32``. An
RGB565 tile packs 8 pixels a word, so a row is 4 words, pixel ``x`` lies in
word ``x[4:3]`` at bits ``16*x[2:0] +: 16``, and the tile fills one half of a
slot. In this document "word ``w``" of a tile always counts in the tile's own
format (0 to 7, or 0 to 3 for RGB565).

.. list-table:: Pixel formats (channels in a 32-bit or 16-bit pixel)
   :header-rows: 1

   * - Format
     - Code
     - R
     - G
     - B
     - A
   * - RGBA8
     - 0
     - [7:0]
     - [15:8]
     - [23:16]
     - [31:24]
   * - BGRA8
     - 1
     - [23:16]
     - [15:8]
     - [7:0]
     - [31:24]
   * - RGB10A2
     - 2
     - [9:0]
     - [19:10]
     - [29:20]
     - [31:30]
   * - RGB565
     - 3
     - [15:11]
     - [10:5]
     - [4:0]
     - none

The slot table maps attachments and ring entries to locations ``{slot, half}``.
A 32-bit tile uses the whole slot, and its ``half`` is 0. An RGB565 tile in
half ``h`` uses words ``{h, w[1:0]}`` of the slot, and the other half of the
slot is its own shadow for in-place blits. With ``A`` attachments and ``R``
ring entries, ``A + R + 1 = 8``, and the remaining slot is the spare.

.. list-table:: Slot table after reset and after every CONFIG
   :header-rows: 1

   * - Entry
     - Location
     - Format
   * - Attachment ``a`` (0 to A-1)
     - ``{a, 0}``
     - CONFIG field, RGBA8 after reset
   * - Ring entry ``r`` (0 to R-1)
     - ``{A + r, 0}``
     - CONFIG ring field, RGBA8 after reset
   * - Spare
     - ``{7, 0}``
     - none

After reset ``A = 4`` and ``R = 3``. The ring write pointer is 0.

Command packets
---------------

A packet is a header beat and the payload beats that its opcode defines, with
``cmd_last`` on the final beat and on no other. Payload bits outside the
listed fields are ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - Opcode
   * - [59:56]
     - Payload length in beats
   * - [55:44]
     - Tag, returned in the token
   * - [43:40]
     - Context, the number of the issuing context (release 1.3 on)
   * - [39:16]
     - Reserved, must be zero
   * - [15:0]
     - Check: ``16'hB17E ^ header[63:48] ^ header[47:32] ^ header[31:16]``

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Length
     - Action
   * - 1
     - CONFIG
     - 1
     - Set the number of attachments and ring entries, and the formats
   * - 2
     - LOAD
     - 2
     - Load a tile or part of it from memory into an attachment or the ring
   * - 3
     - STORE
     - 1
     - Store an attachment to memory
   * - 4
     - BLIT
     - 2
     - Filter a source into a rectangle of a destination attachment
   * - 5
     - FENCE
     - 0
     - Nothing; its token follows every earlier token

A packet is malformed when the header's check or reserved bits are wrong, the
opcode is not in the table, the length differs from the opcode's, or
``cmd_last`` comes on any beat other than the last. The context field takes
any value and is covered by the check like every other header bit, so the
command processor computes the check over the header as it sends it. For
example, FENCE with tag 1 and context 1 is ``0x5000_1100_0000_F07E``, while
``0x5000_1100_0000_F17E``, whose check leaves the context out, is malformed.
Releases 1.0 to 1.2 reserve bits [43:16] as a whole and return MALFORMED for
a header with a nonzero context, whatever its check. The block then consumes
beats up to and including the next beat with ``cmd_last`` and returns one
token with status MALFORMED and the tag bits of the beat it took as the
header. A packet cut by a reset therefore has its tail consumed as malformed.
A payload beat that happens to pass every header test would be taken as a
header, so at most one in 2^16 such tails goes undetected.

CONFIG payload
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - Attachments ``A``
   * - [5:3]
     - Ring entries ``R``
   * - [7:6]
     - Ring format
   * - [8+2a+1 : 8+2a]
     - Format of attachment ``a``, for a = 0 to 5

CONFIG waits until every earlier command has completed and every earlier
pixel backend write has landed, then resets the slot table as tabled above and
the ring write pointer to 0. Unless ``A + R = 7`` with both at least 1, it
returns BAD_CONFIG and changes nothing. Tile memory contents stay, but the
attachments may now name other slots. For example, after an in-place blit of
attachment 0 has moved it to slot 7, a CONFIG maps attachment 0 back to slot 0,
and the blit's result in slot 7 is no longer visible.

LOAD payload
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 1
     - [31:0]
     - Tile address, sent as ``ld_req_tile``
   * - 2
     - [2:0]
     - Attachment
   * - 2
     - [3]
     - Ring: load the ring entry at the write pointer instead
   * - 2
     - [8:4], [13:9]
     - First and last row
   * - 2
     - [16:14], [19:17]
     - First and last word, in the target's format

A LOAD into the ring loads entry ``wp`` and advances the ring write pointer
``wp`` to ``(wp + 1) mod R`` when the command is accepted. The block sends one
request with the command's tile address, row range, word range and a tag, and
writes the returning beats into the target, rows in ascending order and words
ascending within each row. Words outside the ranges keep their contents. The
command returns BAD_ARGUMENT, sends no request and leaves the pointer alone if
the attachment is not below ``A`` (for an attachment load), a first row or
word is above its last, or a word is above 3 for an RGB565 target.

The issuer chooses the ranges. A ring entry that several destination tiles
name must be loaded with the union of the rows and words that all of them
read, because a later LOAD into the entry replaces it.

STORE payload
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - Tile address, sent as ``st_tile``
   * - [34:32]
     - Attachment

A STORE sends the whole attachment, rows 0 to 31 and every word of each row in
ascending order (256 beats, or 128 for RGB565), with ``st_first`` on the first
beat and ``st_last`` on the last. An attachment not below ``A`` returns
BAD_ARGUMENT and sends nothing.

BLIT payload
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 1
     - [2:0]
     - Source attachment
   * - 1
     - [3]
     - Ring source: the 2 x 2 neighborhood named by the lookbacks
   * - 1
     - [6:4], [9:7], [12:10], [15:13]
     - Lookbacks of the tiles at (0, 0), (1, 0), (0, 1) and (1, 1)
   * - 1
     - [18:16]
     - Destination attachment
   * - 1
     - [19], [20]
     - Horizontal flip, vertical flip
   * - 1
     - [25:21], [30:26]
     - ``x0``, ``x1``: first and last destination column
   * - 1
     - [35:31], [40:36]
     - ``y0``, ``y1``: first and last destination row
   * - 2
     - [17:0]
     - ``u0``: source x of the first pixel, 12 fractional bits
   * - 2
     - [35:18]
     - ``v0``: source y of the first pixel, 12 fractional bits
   * - 2
     - [48:36]
     - ``du``: source x step, 12 fractional bits
   * - 2
     - [61:49]
     - ``dv``: source y step, 12 fractional bits

The source is either one attachment, a space of 32 x 32 pixels, or four ring
tiles that form a space of 64 x 64 pixels. The tile at (tx, ty) in that space
(tx and ty are bit 5 of x and y) is ring entry ``(wp - 1 - lookback) mod R``,
where ``wp`` is the ring write pointer after every earlier command, so
lookback 0 names the most recently loaded entry. The lookbacks are resolved
once, when the blit is accepted.

For each destination pixel (x, y) with ``x0 <= x <= x1`` and
``y0 <= y <= y1``:

1. ``i = x - x0`` (``x1 - x`` with horizontal flip) and ``j = y - y0``
   (``y1 - y`` with vertical flip).
2. ``u = u0 + i * du`` and ``v = v0 + j * dv``, exactly. The integer parts are
   ``xs = u >> 12`` and ``ys = v >> 12``, and the weights are the top 8
   fractional bits, ``wu = u[11:4]`` and ``wv = v[11:4]``.
3. With ``S`` the size of the source space, the taps are columns
   ``tx0 = min(xs, S - 1)`` and ``tx1 = min(xs + 1, S - 1)``, and rows
   ``ty0 = min(ys, S - 1)`` and ``ty1 = min(ys + 1, S - 1)``.
4. Each tap is unpacked to four 10-bit channels (R, G, B, A) by bit
   replication: an 8-bit code ``c`` becomes ``{c, c[7:6]}``, 6 bits
   ``{c, c[5:2]}``, 5 bits ``{c, c}``, 2 bits ``{c, c, c, c, c}``, and the
   alpha of RGB565 is 1023.
5. Per channel, ``h0 = lerp(p(tx0, ty0), p(tx1, ty0), wu)``,
   ``h1 = lerp(p(tx0, ty1), p(tx1, ty1), wu)`` and
   ``out = lerp(h0, h1, wv)``, where
   ``lerp(a, b, w) = (a * (256 - w) + b * w + 128) >> 8``, which is the lerp
   rounded to nearest with ties up. When ``ys >= S - 1`` the result is ``h0``.
6. Each 10-bit channel ``v`` narrows to ``n`` bits as
   ``min(2^n - 1, floor((2 * v * (2^n - 1) + 1023) / 2046))``, that is
   ``v * (2^n - 1) / 1023`` rounded half up and saturated. RGB565 drops alpha.

With ``du = dv = 4096`` and zero fractions this is an exact copy in every
format. The format of the source and of the destination are those of their
slot-table entries.

Pixels of the destination outside the rectangle keep their values. A blit is
in place when its source is the destination attachment. It then reads the old
location and writes the whole tile into the shadow location (the spare slot,
or the other half for RGB565): pixels inside the rectangle are filtered and
the others copied. The slot table swaps the attachment and its shadow when the
blit is accepted, so every later command already sees the new location.

A BLIT returns BAD_ARGUMENT and does nothing if ``du`` or ``dv`` lies outside
1024 to 4096 (magnification 1x to 4x), ``x0 > x1`` or ``y0 > y1``, an
attachment is not below ``A`` (the source field only without a ring source),
or a lookback of a ring source is not below ``R``.

Tokens
------

Every packet, malformed or not, returns exactly one token, and tokens leave in
command order. ``cpl_token`` is ``{tag, status}``. The status codes are 0 to
3, so the upper two status bits are always 0.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - The command completed
   * - 1
     - MALFORMED
     - The packet was malformed and consumed up to ``cmd_last``
   * - 2
     - BAD_CONFIG
     - A CONFIG with ``A + R`` not 7 or a zero field; nothing changed
   * - 3
     - BAD_ARGUMENT
     - A field was out of range; the command did nothing

A command completes when its effect is final: a LOAD when its last beat is in
tile memory, a STORE when its last beat has been transferred, a BLIT when its
last write is in tile memory, a CONFIG when applied, and a FENCE or a packet
that returns an error status at once. The token is sent after completion and
after every earlier token. With ``cpl_ready`` high, a token leaves within 8
cycles of its command's completion, once every earlier token has left. The
block stops taking packets while its tokens cannot leave, so ``cpl_ready``
must not wait for ``cmd_ready``.

Ordering
--------

Commands are ordered by the transfer of their last beat. A pixel backend write
is ordered by its own transfer, and before a command whose last beat moves in
the same cycle. Tile memory and the tokens then behave exactly as if each
command and each pixel backend write took effect whole and alone, in that
order. The block overlaps and reorders commands only where tile memory cannot
show it. The cases where requests meet on one location follow from this
rule:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A pixel backend write and a later BLIT that reads the word
     - The BLIT reads the written word, even if the write is still queued
   * - A BLIT and a later pixel backend write to a word it reads or writes
     - The BLIT uses and writes the old word, the pixel backend write lands after it
   * - A STORE and a later LOAD into the same slot
     - The STORE sends the old tile, even if ``st_ready`` is held low
   * - A LOAD and a later BLIT, STORE or LOAD of the same location
     - The later command sees or overwrites the loaded data
   * - A BLIT and a later LOAD into its destination
     - The LOAD's data replaces the blit's result
   * - Two in-place blits of one attachment
     - The second reads the first one's result
   * - An in-place blit and a later STORE or pixel backend write of the attachment
     - They use the new location and see the blit's result
   * - A pixel backend write to an attachment not below ``A``, or to word 4 to 7 of an RGB565 attachment
     - The write is accepted and dropped

Two commands on different locations run side by side. A command waits only
for older commands and older pixel backend writes that share one of its
locations. A LOAD into a location that no older command reads or writes is
therefore requested, and its beats are accepted, while an older STORE is held
by ``st_ready`` low, even when an older LOAD into the stored slot waits behind
that STORE. Load requests and stores leave in the order in which their
commands start. That is command order for two commands that share a location,
and may differ from it otherwise, so a memory interface matches a store by
``st_tile`` and a load request by its tile and ranges, not by position.

There is one exception to the rule. The block holds one pixel backend write
that waits for its location, and a command is taken in only after every older
pixel backend write has been. A command that follows two pixel backend
writes, the first of which waits for an older command on its location,
therefore waits until that first write has landed, whatever its own
locations. Dropped writes do not count.

Loads, stores, pixel backend writes and blits share the banks, and no
requester waits forever. A store read waits at most 32 cycles for its bank,
and a load beat or a pixel backend write at most 48, however the blits use the
banks. Load beats and pixel backend writes offered together are taken in turn,
so neither port holds a transfer back for more than 4 cycles while the other
streams. A pixel backend write that is dropped takes its turn like any other,
so a stream of dropped writes holds load beats back no longer.

Load and store ports
--------------------

Between resets the block keeps one load request outstanding, and sends the
requests in the order in which their LOADs start (see Ordering). Beats return
in request order, rows ascending and words ascending within a row, one beat a
word, with the request's tag and ``ld_last`` on the final beat. Every LOAD's
request has tag 0. Apart from the flush request, the next request is sent only
after the previous request's last beat has been transferred.

After every reset, the first request is the flush request for one beat (tile
0, rows 0, words 0) with a flush tag from 1 to 7. Each flush request offered
carries the tag after that of the previous flush request offered (1 after 7),
whether or not that one was accepted. A reset that ends before its flush
request is offered leaves the tag as it was. The flush tag is kept across
resets and not set by them, so the first flush after power-up may carry any of
1 to 7. No LOAD's request is sent, and every beat is dropped, until the beat
with the block's own flush tag and ``ld_last`` arrives. After it, a beat is
written into tile memory only if a LOAD's request is outstanding and the
beat's tag is 0, and any other beat is dropped. A dropped beat does not wait
for a bank, so during the flush, and while no LOAD's request is outstanding, a
beat is accepted in every cycle in which ``ld_valid`` is high.

The memory interface answers in order, so every beat of a request sent before
a reset arrives ahead of the flush's own beat and is dropped. This holds while
at most 6 flush requests of earlier resets are still unanswered when the
block sends its own, because the seventh earlier flush carries the same tag.
An earlier reset's flush looks the same on the port as the block's own, and
no tag of a fixed width can tell every earlier flush apart, so the bound is
part of the interface.

When no other command or pixel backend write is in progress (a command from
its last beat to its token, a pixel backend write from its transfer until it
has landed), a STORE sends a beat in every cycle in which ``st_ready`` is
high, from its first beat to its last, a LOAD takes a beat in every cycle in
which ``ld_valid`` is high, and the pixel backend port takes a write every
cycle.

A store cut by a reset never sends ``st_last``. The next store starts with
``st_first``, and the receiver discards a tile that has no ``st_last``.

Reset
-----

The block has one clock domain, so a reset resets the whole block. From the
first rising edge at which ``rst_n`` is low, every valid and ready output is
low. When ``rst_n`` has been high at 5 consecutive rising edges, the readies
rise and the flush request is offered (see Load and store ports). No valid
output rises before then. The first transfer after a reset is handled like any
other. Commands in flight and their tokens are lost, the slot table, formats
and ring pointer return to their reset values, and the tile memory contents
are undefined until written again.

Throughput
----------

The block writes LANES destination pixels a clock in every destination format.
LANES is 2 or 4 (2 in the delivered block). A 32 x 32 destination tile takes
``1024 / LANES`` cycles (512 at two lanes, 256 at four) plus the pipeline
fill, which overlaps with the previous blit when the two do not depend on
each other, unless a pixel backend fill between them has its first write
waiting for an older command on its attachment (see the exception under
Ordering). A blit that reads the result of the blit before it waits until
that blit's writes are released, at most 13 cycles after its last source
read, and its first read then follows within a few cycles.
