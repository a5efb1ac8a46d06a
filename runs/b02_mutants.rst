b02: backend fills beside blits, mutants and coverage
=====================================================

The run ``+test=independence`` failed on the RTL of commit 382e669. Its fill
case sent three rounds of a blit of 2 into 0, a 256-word backend fill of
attachment 0 and a blit of 3 into 1, and it asked for 875 permille of peak.
It got 838, and the same figure was listed for the RTL before the D1 fix.

.. code-block:: text

   fill during blits: 6144 pixels in 3667 cycles, 1.675 pixels per cycle, load port busy 0.0%
   FIGURE fill_permille 838
   ERROR at cycle 12552: blits beside backend fills at 838 permille of peak, below 875

Cause
-----

We traced the case with a copy of the testbench that prints each command's
last beat, each backend write taken, each registration in the tracker, the
blit job hand-over and the reads-done and writes-done pulses. Blit tags 22
and 23 are round 0, 24 and 25 round 1, and 26 and 27 round 2.

.. code-block:: text

   T 9422 cmd_last (blit 24, into 0), pb taken so far 5
   T 9429 pb stall starts, offered addr 008 (taken so far 8)
   T 10454 blit reads done (blit 24)
   T 10463 blit writes done (blit 24)
   T 10467 pb taken #9 addr 008
   T 10714 pb taken #256 addr 0ff
   T 10715 pb taken #257 addr 000
   T 10719 cmd_last (blit 25, into 1), pb taken so far 260
   T 10721 registered tag 25
   T 10724 blit job handed over

The testbench sends a round's blit into 0 right behind the previous blit of
1, while the previous fill has crossed the port only up to its fifth word.
Words 6 to 256 of that fill are therefore younger than the blit into 0 and
write the same locations, so the interface's ordering rule makes them land
after it. The block holds one waiting backend write, and it took words 6 to 8
before ``pb_ready`` fell at cycle 9429. Word 9 was taken at 10467, four
cycles after blit 24's writes were done, and the rest followed at about one a
cycle up to 10714. The testbench sends the next blit of 1 only once the first
word of its own fill has been taken, which was 10715, behind the 248 words of
the old tail. The blit engine therefore stood idle from blit 24's last read at
10454 to the hand-over of blit 25 at 10724, 270 cycles. Round 2 repeats this
with 268 cycles (11754 to 12022). In round 0 the blit of 1 followed three
backend writes of which the first waited for blit 22, which is the
interface's stated exception, so it was registered at 9421 after blit 22's
writes were done at 9416. That costs about 17 cycles of pipeline fill (reads
done at 9407, hand-over at 9424).

So every wait in the case is one that the interface asks for, given the order
in which the testbench issues. Only a block that took in a whole fill while
it waited (256 words) could keep those blits back to back, and the interface
gives the block one waiting write.

Fix
---

The case stays in the run with its ``fill_permille`` figure. Its 875 floor is
replaced by what the interface does promise: each blit of 1 must send its
token within 544 cycles (512 for the tile and 32 for registration, pipeline
fill and the token) of its own last command beat or of the token of the blit
into 0 ahead of it, whichever is later. It measured 535, 534 and 534 cycles.

The review's own case is a new part of the run. A 256-word fill of attachment
0 starts 256 cycles into a blit of 2 into 1, and five more blits of 2 into 3
and 1 are sent while its writes cross the port, so each is taken in behind
backend writes that have not landed. None of the blits touch attachment 0. The
run asserts 875 permille, a backend stall of at most 48 cycles, and that the
fill starts before the first blit's token and ends before the last one's.

.. code-block:: text

   fill beside blits: 6144 pixels in 3094 cycles, 1.986 pixels per cycle, load port busy 0.0%
   fill of 0 beside blits: writes taken from cycle 15068 to 15530, last blit token at 17903, longest backend stall 2 cycles
   FIGURE fill_beside_permille 993

Results
-------

The sign-off run was ``--only lock,design,bench,coverage,mutants`` on commit
489030f (RTL of 382e669).

.. list-table::
   :header-rows: 1

   * - Figure
     - 382e669, bench before
     - 489030f
   * - ``+test=independence``
     - fail, 838 permille against 875
     - pass
   * - ``fill_permille``
     - 838
     - 838
   * - ``fill_beside_permille``
     - not run
     - 993
   * - Mutants, all
     - not run (a run failed with no mutant on)
     - 28 of 30 (93.3%)
   * - Mutants, control
     - not run
     - 18 of 20 (90.0%)
   * - Lines covered
     - not run
     - 99.83% (1170 of 1172)
   * - Branches covered
     - not run
     - 99.38% (480 of 483)

.. code-block:: text

   PASS  bench        15 of 15 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 160 s
   figures: bench_sustained_permille=998 bench_cycles=12884 bench_fill_permille=838 bench_fill_beside_permille=993

Every other bench run passed in both, and ``sustained_permille`` stayed at
998. Seventeen mutants were set aside by the rule for RAM pins, unused reads
and scan mode, and redrawn. The same run on commit 98ad0b9 failed only
because the pending row of ``+test=independence`` was still listed while the
run passed, and commit 489030f removed that row.

Four mutants survive. They are the same four kinds as in run b01, and we
found no check at the ports for them in the time of this run:

* Survivor 23, the group pipe takes refused groups (the grant stuck at 1 in
  ``request_valid && request_grant``). As b01 found, the refused copy writes
  a word that the real group overwrites a cycle later, and a visible effect
  needs about four refusals in a row of a blit's last group.
* Survivor 30, bit 2 of the tracker's window count inverted in every cycle.
  Worked by hand, the count from the reads-done pulse runs 9, 12, 15, 10, 13,
  8, 3, 6, 1, so the writes are released 10 cycles after the pulse instead of
  14, and an idle entry cycles through 4, 7, 2, 5, 0 without reaching 1. By
  then the last group is in the write queue, whose compare holds any later
  access to its words, so tile memory and the tokens do not change.
* Survivor 94, the window's end never releases a blit's writes
  (``window[e] == 4'd1`` stuck at 0). At two lanes the last write lands
  before the window ends, so the release on the last write always comes
  first. This is the line that coverage does not reach.
* Survivor 107, ``request_valid`` inverted in the load of a held window (side
  0, parity 1). Taken from b01's finding and not traced again here, this only
  costs window reuse, so the blit reads a bank more often, and the
  specification bounds no read count.

The two uncovered lines are the window's end in the tracker (lines 540 and
541). The uncovered branches are that line, an aged request that is still
refused in the arbiter, and the urgent bank of a full write queue. None of
them is excluded. The trace copy of the testbench was not committed, and
gate-level simulation of the new checks has not been run.
