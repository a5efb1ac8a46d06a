Ordering models
===============

The order of tile-memory accesses is the part of the block that is easiest to
get wrong, so we check it in a Murphi model before the RTL of the hazard
tracker and the arbiter is relied on. ``model/ordering.m`` describes the slot
table, the hazard tracker, the load, store and blit units, the write queue and
the pixel backend port as state machines that talk through messages. Every
message that its receiver does not expect in its current state is an error.
``make model`` generates the checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with two threads. The run is outside CI.

Message model
-------------

The issuer sends commands and pixel backend writes in any interleaving. Each
one takes its place in the order of "Interface of the tile blit engine",
section Ordering, at its transfer: a command at its last beat, a pixel backend
write at its own transfer and before a command that moves in the same step.
At that moment the model also applies it to a reference copy of the slot table
and of tile memory, taken whole and alone. Data is the position of the writer
in that order, so every read and every landed write can be compared with the
reference.

The block side follows the tracker rules. Commands register in order and
resolve their locations through the slot table (an in-place blit swaps its
attachment with the shadow at registration). A CONFIG holds back later
registrations until it applies. An entry may start when no older live write
overlaps its reads, no older live read or write overlaps its writes, and no
older pixel backend write to one of its locations is pending. A unit may start
any of its entries that may start. The RTL starts the oldest of them, which is
one of the orders the model explores. Loads and stores are
split into a request, data beats and a completion message, with any delay on
each. A blit reads its source and merge words, pushes each destination word
into the write queue after its own merge read, and sends its read release, its
write release and its completion. Pixel backend writes are handled one at a
time: translation, then the wait for older live entries, then the bank. Every
read, load beat and pixel backend write that matches a queued word waits for
it to be written.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Slots
     - 3: one attachment, one ring entry, the spare
   * - Locations
     - 6, each slot with two halves
   * - Attachment format
     - 32-bit or RGB565, chosen at reset and by each CONFIG
   * - Commands in a run
     - 3, each a LOAD into the attachment or the ring, a STORE, an in-place
       BLIT, a ring BLIT (whole words or with merge reads) or a CONFIG
   * - Pixel backend writes in a run
     - 2, to the attachment (either half when it is 32-bit)
   * - Write queue
     - 2 words
   * - Load, store and token ports
     - 2 messages each, release channel 3

Three commands are the smallest run in which a third command can meet both of
two overlapping ones, for example an in-place blit, a CONFIG and a STORE.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
     - Result
   * - Ownership
     - When a write lands, no older command still has to read the location and
       every older write of it has landed
     - holds
   * - Data
     - Registration and pixel backend translation resolve the same locations
       as the reference. Every bank read (store beat, blit source or merge
       word) returns the reference value, and every landed write replaces the
       reference value that precedes it. After the run tile memory equals the
       reference.
     - holds
   * - Order
     - Tokens arrive in command order, store beats carry ``st_first`` and
       ``st_last`` in sequence, and the memory interface never sees a second
       load request while one is outstanding
     - holds
   * - Deadlock
     - A state with no enabled rule before every token has arrived and every
       pixel backend write has landed is an error
       (``--deadlock-detection stuck``)
     - holds

Every rule but the final idle one moves the run forward, so the state graph
has no cycle and the absence of stuck states also shows that every command
completes from every reachable state.

.. list-table:: Run of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``ordering.m``
     - 12,744,378
     - 41,839,657
     - 106 s with 2 threads (631-bit states)

Pixel backend writes after a CONFIG
-----------------------------------

The model found one case in which the tracker rules break the specified order.
A pixel backend write is translated as soon as the number of registered
commands equals its tag. A CONFIG is registered long before it applies, so a
pixel backend write that follows it was translated through the old slot table.
The shortest trace starts with an RGB565 attachment in half 0: CONFIG makes it
32-bit, a pixel backend write to word 4 follows, the CONFIG registers, and the
write is translated to half 0 instead of half 1. The same rule drops a write to
an attachment that the CONFIG adds, writes into a ring slot that the CONFIG
takes from the attachments, and sends a write after an in-place blit to the
spare slot that the CONFIG has given back.

The rule is therefore: the head pixel backend write is translated when the
number of registered commands equals its tag and no registered CONFIG waits
to be applied. That write then waits for the CONFIG, which in turn waits only
for older entries and older pixel backend writes, so no cycle is created.

The bench covers this with a directed test. After reset, a LOAD into the
ring fills ring entry 0 (slot 4) with known words K. A STORE of attachment 0
is then sent with ``st_ready`` held low, then a CONFIG with ``A = 5`` and
``R = 2``, then at once a pixel backend write of word D to attachment 4, row
0, word 0. After ``st_ready`` is released and the tokens have returned, a
STORE of attachment 4 (now slot 4) must send D as its first beat. Under the
old rule the write is dropped and the beat is K. A second
run does the same after an in-place blit of attachment 0 with ``A = 4`` and
``R = 3`` kept, and a STORE of attachment 0 must return the written word.

Broken rules
------------

Each property was seen to fail on a copy of the model with one rule broken.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Failure
     - Shape of the trace
   * - No write-after-write wait
     - write lands before an older write
     - LOAD into the attachment, ring BLIT into it, the blit word lands first
   * - No read-after-write wait
     - stale read
     - LOAD into the attachment, STORE of it starts and reads the old word
   * - No write-after-read wait
     - write lands before an older read
     - STORE of the attachment, ring BLIT into it lands before the store reads
   * - Store reads skip the compare
     - stale read
     - in-place BLIT queues its first word, STORE of the new location reads
       under it
   * - Retire any done entry
     - token out of order
     - two CONFIGs, the second retires first
   * - Commands ignore pending pixel backend writes
     - stale read
     - A pixel backend write to the attachment, then a STORE of it starts
       and reads the old word
   * - Commands wait for every pixel backend write
     - deadlock
     - LOAD, CONFIG, LOAD, then two pixel backend writes. The first LOAD
       waits for the writes, they wait for the last registration, and that
       waits for the CONFIG, which waits for the first LOAD.
   * - Second load request while one is outstanding
     - unexpected load request
     - two LOADs start back to back
   * - Translation during an unapplied CONFIG
     - translation to another location
     - as in the section above

Decisions and omissions
-----------------------

The rules leave some points open, and the model takes the following reading.

* The write release of a blit stands for the 13-cycle timer. The model sends
  it only after the blit's last word is in the write queue, which is what the
  timer must guarantee. The window itself is not checked here. It rests on
  the pipeline timing and on the RTL assertion that bounds grant to write.
* A queued word blocks every read and every load or pixel backend write of its
  location, which is the compare at word granularity taken at location
  granularity.
* The write queue is a FIFO across blits, and a blit's words enter it in its
  own order after the words of every older blit.
* A LOAD writes every word of its target and a blit writes its whole
  destination. Partial row and word ranges change which words are written,
  but not which locations the tracker registers.
* One ring entry leaves lookbacks and the ring pointer without choice, and the
  one attachment means the model has no attachment index out of range. Both
  are resolved once at registration, which the location check covers for the
  cases the model has.
* FENCE, malformed packets and commands with an error status are left out
  because they touch no location and their tokens follow the same retire
  rule.
* Reset is not modelled. Its ordering is carried by the load tags and
  ``st_first``.

Pipeline model
--------------

``model/pipeline.m`` follows the blit pipeline and the bank arbiter cycle by
cycle, with one rule for the clock edge. The blit front takes a job from the
tracker's job register through the intake, walk, lane and tap registers into
A1. In A1 the group is granted whole or not at all. A granted group travels
eight fixed stages to W, where it joins its destination word, and the word's
last group pushes it into the 4-entry write queue. A merge read that shares
its bank with a window read of another address is split off and granted a
cycle ahead of its group, as the sequencer does.

The arbiter is modelled bank by bank as it is built. Each bank first picks the
requester whose address it drives: the queue head when the queue is full, an
aged claim, a group that is clear of the compare, the head, and then the
writer or the store, in rotation. A group clear of the compare keeps its banks
in a cycle in which it is refused, and a group held by the compare keeps none.
A pick that the compare or a granted merge read then holds back leaves its
bank idle. A group with a merge read is refused while the store has an aged
claim, and a store read that is not aged loses to a granted merge read,
because the two share one read data path. The rotation is one bit between the
writer and the store.

The writer is the command side's register for load beats and backend writes.
It takes its next word in the cycle it is empty or granted, so the word
reaches the banks one cycle later. A load beat and a backend write that both
wait for it go in turn, with the one not taken last first. A dropped backend
write can be offered in any cycle in which a load beat waits and the backend
has no write of its own. It is never taken, but it uses its turn, as in the
RTL. Each run starts with the turn at the load or at the backend. The writer
ages as one requester and restarts its age with every word it takes.

The tracker side holds the start rule of the message model, with the blit
unit starting the oldest blit that may start, the read release
one cycle after the last group's grant, the write release ``WRITE_WINDOW``
(13) cycles after that, and the early release when the job's last word is
written. A store reads from the cycle after it starts. A load waits any number
of cycles for its beat, and the backend write any number of cycles for its
transfer, before it offers its word to the writer. Every command-side request
is then held until it is granted, as in the RTL, which is what lets the
arbiter register an aged claim a cycle ahead.

Data is the writer's index in command order plus one, so every access can be
compared with the version that command order gives it.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Banks
     - 2, with addresses 0 and 1 shared by all commands and 2 and 3 written
       by the second blit and by no other blit
   * - Commands
     - first blit, second blit, an optional third blit, STORE, LOAD and a
       pixel backend write, in this order, one word each for the last three
   * - First blit
     - one word (0, 0) from reads of (0, 1) and (1, 1), in one group, one
       group with a merge read on a free bank, or two groups with a split
       merge read
   * - Second blit
     - 16 groups of four words (a split merge read on the first), one word
       of four groups with a split merge read, four one-group words, or one
       group that reads the first blit's word
   * - Third blit
     - none, or one group that reads the first blit's word
   * - Command-side words
     - STORE (0, 0), (1, 1), (1, 2) or (1, 0), LOAD (0, 0), (1, 1), (0, 3)
       or (1, 0), backend write (0, 1) or (1, 3)
   * - Pipeline to W
     - 8 stages, as in the RTL
   * - Ageing
     - 4 cycles instead of 16

Every combination of the shapes, the command-side words and the writer's
turn is a start state (1,536 in all). The environment chooses in each cycle
whether the store buffer has room, whether a load beat has arrived, whether
the backend write is transferred and whether a dropped backend write is
offered. The clock rule offers each choice only in a cycle in which it
can change something, which cuts the rules fired to a fifth without losing a
behaviour.

The age of 4 cycles is short enough for a command-side request to age while
a 16-group blit holds its bank. No property depends on the number itself, but
the store's wait bound is the age plus one and the bound of a load beat or
backend write is twice the age plus one.

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - Property
     - How it is checked
     - Result
   * - Data
     - Every granted read (window, merge, store) returns the version that
       command order gives it, and after the run every word holds its last
       writer's version
     - holds
   * - Write order
     - Every write (queue head, load or backend) finds the version of the
       writer before it in command order
     - holds
   * - Queue depth
     - No word is pushed into a full queue that is not written in the same
       cycle
     - holds
   * - Bank pins
     - No bank has two requesters picked for its address, every bank of a
       granted group is picked for the group, and a store read and a merge
       read are never granted in one cycle
     - holds
   * - Bounded wait
     - A group waits at most 2 cycles in A1 and the queue head at most 12. A
       store waits at most 5 cycles (the age plus one), and a load beat or
       backend write at most 9 (twice the age plus one) from its request to
       its bank write, the cycles in the writer included.
     - holds, each bound fails when lowered by one
   * - Write limit
     - A word none of whose later groups was refused and that never queued
       behind a refused write is written at most 13 cycles after the grant
       of its first group (the split merge read counts as that grant)
     - holds, with no slack for a four-group word with a split merge read
   * - Deadlock
     - The clock rule is enabled only while something can still change, so a
       run that stops before every command is done is reported as a stuck
       state (``--deadlock-detection stuck``)
     - holds

The four-group word with a split merge read (RGB565 at two lanes) is written
exactly 13 cycles after the merge read is granted: merge read in g, groups in
g + 1 to g + 4, push at the end of g + 12 and write in g + 13. At four lanes
the worst word takes 11 cycles. A register added on the side-to-center wire
would therefore break the limit at two lanes.

The wait bounds come from the writer and the store taking turns on one bank.
Cycles are counted from reset. In the shortest store trace the 16-group second
blit holds bank 1, the writer takes a load beat of (1, 0) in cycle 8, and the
STORE of (1, 1) requests from cycle 9. Both age in cycle 13, the writer is
ahead and takes the bank, and the store is granted in cycle 14 after 5 cycles
of waiting. Two such claims in consecutive cycles refuse the group twice,
which gives its 2 cycles. In the shortest writer trace a load beat of (0, 3) and a
backend write of (1, 3) arrive together, the load beat goes first and is
written in cycle 9, and the backend write then enters the writer. It ages in
cycle 14 together with the STORE of (1, 1), which is now ahead because the
writer was granted last, and it is written in cycle 15 after 9 cycles. With
the age of 16 the pattern gives 17 cycles for a store and 33 for a load beat
or backend write, within the 18 and 36 that the specification states, but the
model does not check the 16-cycle age itself. A request that the compare holds
back waits for its word instead, which no trace at this size reaches (see
below).

.. list-table:: Run of the pipeline model
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``pipeline.m``
     - 1,071,314
     - 1,877,232
     - 77 s with 2 threads (442-bit states)

Holding the banks of a refused group
------------------------------------

The rule that a refused group keeps its banks exists for the bank pins, not
for order. A copy of the model in which a refused group holds nothing while
its address is still selected, as the RTL selects it, fails the pin check in
cycle 15. The second blit's group is refused by the load's aged claim on
bank 1, and the head of the queue, the first blit's word, takes bank 0, where
the group's address is also selected. A copy in which a refused group neither
holds nor drives its banks, which is the arbiter before the pin selects were
moved ahead of the grant, passes every property (627,115 states). So either
rule is correct as ordering, and only the one built lets the address select
ignore the grant.

A group held by the compare must leave its banks to the head, because the
head may be the very word it waits for. A copy in which such a group also
holds its banks was expected to stick, but it passes at this size, with the
13-cycle window and also with the write release moved to 10 and 9 cycles
after the read release (645,631 and 648,859 states, wait bounds lifted).
The held group does appear at the shorter windows, but every time the queue
fills behind its blocked head, and the full queue's head is written ahead of
the group. A hang needs a blocked head on one of the group's banks with fewer
than four words queued and nothing left in the pipe, which takes longer jobs
than the model holds. The same shortened runs of the correct model hold
every property (626,031 states at 10 cycles and 628,881 at 9) once the wait
bounds are lifted, because a request that the compare holds back waits for
its word. These runs were the only place where a command-side write that the compare
held back was exercised.

The copies in this section and in the next were run on the model as it was
before the writer register, when load and backend writes each requested a bank
and one of them held the write path. They have not been run again on the
present model, and their state counts belong to that earlier model.

Broken rules in the pipeline model
----------------------------------

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Failure
     - Shape of the trace
   * - Store read skips the compare
     - stale read
     - The first blit queues word (0, 0) in cycle 15, and the 16-group
       second blit keeps bank 0 until cycle 25. The STORE of (0, 0) requests
       from cycle 22, ages, and in cycle 26 its claim takes bank 0 ahead of
       the queue head.
   * - Write release 5 cycles after the read release
     - stale read
     - The first blit's last group is granted in cycle 6, the STORE of its
       word starts in cycle 13 and reads it in cycle 14, in the cycle the
       word is pushed into the queue.
   * - No ageing
     - command side waits too long
     - A STORE of (1, 1) requests from cycle 6 while the LOAD, the first
       blit and the 16-group second blit take bank 1 in every cycle.
   * - One more stage before W
     - write limit
     - The one-word, four-group second blit writes its word 14 cycles after
       its merge read.
   * - Commands also wait for younger commands
     - stuck state
     - The first blit and the LOAD wait for each other at reset.
   * - A dropped backend write keeps the writer's turn
     - load beat waits too long
     - The run starts with the turn at the backend. A load beat arrives in
       cycle 2 and dropped writes are offered in cycles 3 to 7, which keep it
       out of the writer. Its wait for bank 1 behind the 16-group second
       blit then takes it to 10 cycles.
   * - A refused group holds nothing
     - two requesters on one bank's address
     - as in the section above
   * - A group held by the compare holds its banks
     - not seen to fail
     - as in the section above

Two more broken rules were not seen to fail. Without the compare for the blit
group, and without it for load and backend writes, the model still holds, and
it reaches exactly the same states. A blit, a load or a backend write that
waits for the first blit's write release reaches the banks at least 20 cycles
after that blit's last grant. By then the word has been written, because the
queue fills after three more words (at most 12 groups) and its head is then
written first. A store is the one reader that starts early enough, one cycle
after the release. With reads winning even over a full queue, no overflow
appears either, because no job at this size makes a word a cycle for long
enough to fill the queue behind a blocked head. These checks need longer jobs
than the model holds, and a writer that the compare holds back is only
exercised by the shortened runs above.

What the pipeline model leaves out
----------------------------------

* The reuse test. The scripts list the reads that remain after it, which is
  enough because no job writes its own source and the window is cleared at
  the first group of every job.
* The gather and filter datapath. Only the control that travels with a group
  is kept, and data is checked at the grant.
* Addresses. A word stands for its bank and address, and the pin check
  counts the requesters picked for a bank instead of comparing addresses.
* Multi-word stores, loads and backend writes, and the store's ``st`` port. A
  store's read release comes the cycle after its read, the earliest possible.
  The backend write's tag and translation are in the message model, and here
  it is simply the last command. With one word from each source the writer
  alternates at most once between them, so a stream of load beats against a
  waiting backend write is not checked here. Dropped writes, which cost a
  waiting load beat their turn, are offered in any cycle.
* The backend's held register. The model offers the backend word to the
  writer only once the tracker lets it start. A fresh translation that meets
  an older entry uses its turn like a dropped write.
* The 16-cycle age and jobs of hundreds of groups, which would run far past
  five minutes.
