b04: sequences for mutants 24 and 94
===================================

Run b03 left mutants 24 and 94 of sign-off's draw as survivors. We took up
its conditions for each and looked for an input sequence that shows them at
the ports. Both now fail a new directed testbench,
``tests/bench/blt_grant_tb.sv`` (top ``blt_grant_tb``), mutant 24 in its run
``+test=claim`` and mutant 94 in ``+test=window``. Sign-off runs the
testbench as a second ``[[extra_bench]]``. The RTL is that of b03 and was not
changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Condition that shows it
     - Result
   * - 24 (all)
     - ``blt_blit.sv:223``, grant stuck at 1 into the group pipe
     - the last group of a blit reads a new word and is refused by an aged
       claim
     - caught by ``blt_grant_tb +test=claim``
   * - 94 (control)
     - ``blt_tracker.sv:541``, the window's end never clears ``live_write``
     - the last word of a blit is written 14 or more cycles after its last
       grant, while a younger backend write to its destination is held
     - caught by ``blt_grant_tb +test=window``

How the claim was found
-----------------------

In the main testbench every aged claim that refuses a group comes from the
bank starvation case of ``+test=ordering``, and all 13 of them hit a first
group that carries a merge read. The reason is in the blit of that case, a
narrow flipped copy at 4x vertically. Each row has four groups: a merge read,
a read of source word 7, a merge read and a read of word 5. Bank 1 is read
every other cycle and the merge reads hold the read data path in between, so
a store read of bank 1 waits until it ages. That read is requested in the
cycle after the previous store read was granted, which is always a read
cycle. Sixteen cycles of waiting and the registered claim later it lands on
a merge cycle again, so the claim never meets a last group.

The store's own request gives the missing cycle. A store whose output buffer
is full stops requesting, so with ``st_ready`` low the testbench decides
exactly when the read of row 0, word 5 (bank 1) starts. The STORE of
attachment 2 is issued right behind an eight-row copy of that blit with
``st_ready`` low. One beat let out 12 cycles after the last command beat
passes the read of word 4, and a second beat let out ``p`` cycles after the
last command beat starts the read of word 5. A probe copy of the testbench (scratch build, not
committed) that watched the arbiter showed one refusal for each ``p`` from 13
to 21 and none from 22 on. For odd ``p`` the refused group is the last group
of a word and reads source word 5 or 7, and for ``p = 21`` it is the last
group of the blit.

.. code-block:: text

   p = 21, RTL with the probe:
   PROBE 2283 refused clear=1 free=0 mergeclaim=0 urgent=00000000 claim=10 banks=00100010 first=0 last=1 job=1 merge=0
   PROBE 2294 entry 7 writes done, reads done at 2285

With the mutant the copy of the refused group pushes the last word one cycle
ahead of the real one, its write raises the writes-done pulse, and the token
comes one cycle early. The data stays right, because the real word is in the
queue before any later command can reach that address, as b03 worked out.

The check
---------

A refused group is granted a cycle later and every group behind it follows,
so a single refusal delays the blit's last write, and with it the token, by
one cycle whichever group it hits (specification, sections Pipeline and Bank
arbiter). The run repeats the blit with ``p`` = 15, 17, 19, 21 and 24 and
measures the token's cycle from the last command beat. It requires the same
delay for the four pops that refuse a group, and one cycle less at 24, where
the claim comes after the blit's last read. Both checks use only the command
and token ports and ``st_ready``. The stores of attachments 2 and 0 are also
checked against the reference model.

.. code-block:: text

   RTL:
   claim: store beat let out at 15, blit token 52 cycles after the commands
   claim: store beat let out at 17, blit token 52 cycles after the commands
   claim: store beat let out at 19, blit token 52 cycles after the commands
   claim: store beat let out at 21, blit token 52 cycles after the commands
   claim: store beat let out at 24, blit token 51 cycles after the commands
   BENCH PASS

   mutant 24 applied by hand:
   claim: store beat let out at 21, blit token 51 cycles after the commands
   ERROR at cycle 3204: a claim against the blit's group with the pop at 21 gave its token after 51 cycles, at 15 after 52
   ERROR at cycle 3204: a claim against the blit's last group gave its token after 51 cycles, 51 without a claim
   BENCH FAIL after 2 errors

The cases keep to last groups on purpose. A refused first group that
carries a merge read would also go down the pipe under the mutant, and the
merge stage's assertion would stop the run before any port check. Sign-off
reads the RTL without assertions, so only the port checks count there.

Mutant 94: the last word held back
----------------------------------

The slack is larger than b03 put it. The last group granted in ``L`` is
written in ``L + 9`` when its bank is free, with the writes-done pulse in
``L + 10`` (2285 and 2294 above, for a grant in 2284). The window count
reaches 1 in ``L + 14``. The mutant therefore shows only when the last word
is written in ``L + 14`` or later, five cycles behind its free-bank time. A
claim takes a bank from the queue head for one cycle only, so we searched
with the probe copy for a blit whose last write came after its window
reached 1.

.. list-table::
   :header-rows: 1

   * - Search in the probe copy
     - Runs
     - Late last writes
     - Longest head wait
   * - Main testbench, twelve runs
     - 12
     - 0
     - 3 cycles
   * - Two random blits back to back, a held STORE let out at two random
       cycles, up to eight backend writes into the first blit's destination
     - 3,000
     - 0
     - 3 cycles
   * - The same, with the second blit a copy of the first one's geometry,
       flipped, 4x vertically and at most 9 pixels wide
     - 2,000
     - 0
     - 2 cycles
   * - The same copy, random flips and steps, at most 7 pixels wide
     - 2,000
     - 0
     - 2 cycles
   * - The same copy, 4x vertically and at most 4 pixels wide
     - 2,500
     - 0
     - 2 cycles
   * - Two random blits again, at most 4 pixels wide and 21 rows
     - 2,500
     - 1
     - 2 cycles

The one late case is a queue backlog, not a single long refusal. Its first
blit (1 into 0, flipped, ``x0 = 2`` to ``x1 = 3``, rows 13 to 28, 4x
horizontally and 2x vertically) puts one word a row into the queue, on banks
4, 2, 6 and 0 in turn. The second blit (3 into 4, one column, 4x
horizontally, 1x vertically) starts at once and reads each of those banks in
the two cycles in which the word for it comes up, so each of the last four
words takes three cycles instead of one:

.. code-block:: text

   GROUP 1090 entry=1 banks=00000010 grant=1 clear=1 lastjob=1
   QUEUE 1098 push=1 bank=0 entry=1 last=1 | pop=0 head bank=2 entry=1 last=0 valid=1001
   GROUP 1103 entry=2 banks=00000001 grant=1 clear=1 lastjob=0
   GROUP 1104 entry=2 banks=00000011 grant=1 clear=1 lastjob=0
   QUEUE 1105 push=0 bank=2 entry=2 last=0 | pop=1 head bank=0 entry=1 last=1 valid=1101
   PROBE 1106 entry 1 writes done 2 cycles after the window reached 1 (reads done 1091)

The run ``+test=window`` repeats that pair after fills of attachments 1 and
3, and the probe copy saw the same two cycles there
(``PROBE 674 entry 2 writes done 2 cycles after the window reached 1 (reads
done 659)``). Four backend writes into
attachment 0 are sent behind both commands, so the first one waits in the
held register for the first blit and the fourth is taken once the first has
landed. Without the second blit the last word lands in ``L + 9`` and the
writes-done pulse releases the held write from ``L + 11``. With it, the
specification's window releases the write from ``L + 15`` although the word
lands later (section Hazard tracker, release points). Counted from the first
blit's last command beat, the fourth write may therefore come at most four
cycles later behind the second blit. The mutant waits for the writes-done
pulse instead:

.. code-block:: text

   RTL, eight rounds alike:
   window: fourth backend write taken 55 cycles after the blit alone, 59 with a second blit
   BENCH PASS

   mutant 94 applied by hand, all entries, first of eight rounds alike:
   window: fourth backend write taken 55 cycles after the blit alone, 61 with a second blit
   ERROR at cycle 734: a backend write held by a blit was released 6 cycles later behind a second blit, at most 4 expected
   BENCH FAIL after 8 errors

Sign-off's mutant 94 is narrower than the one we applied by hand. Its
netlist unrolls the loop over the eight tracker entries, and the mutant
holds the window's clear low for entry 6 alone. The first version of the run
had the late blit in entry 2, and sign-off's mutants check still listed 94 as
a survivor. The run now repeats the pair eight times, with a FENCE behind
each pair, so that the first blit takes each of the eight entries in turn
(2, 5, 0, 3, 6, 1, 4 and 7). The RTL gives 59 cycles in all eight rounds.

The check reads only ``pb_ready`` and the command port. The stores of
attachments 0 and 4 are checked against the reference model.

Commands and results
--------------------

Each mutant was applied by hand to its own copy of the project under the
scratch folder, one line changed each (for 94 the condition
``window[e] == 4'd1`` on line 540, whose clear of ``live_write`` is line
541). The directed runs were built with Verilator 5.046, ``--binary --timing
--x-initial unique --x-assign unique``, the design's files and the
fakeram model, and run with ``+period_ns=0.8888``.

.. code-block:: text

   verilator --binary --timing --x-initial unique --x-assign unique --top-module blt_grant_tb \
     model/fakeram_256x128.sv <design.json files> tb/blt_model_pkg.sv tests/bench/blt_grant_tb.sv
   obj_dir/Vblt_grant_tb +test=claim +period_ns=0.8888
   obj_dir/Vblt_grant_tb +test=window +period_ns=0.8888
   signoff run signoff/blt.toml --only mutants -j 3 --out <scratch>/mutants

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Mutant 24
     - Mutant 94
   * - ``blt_grant_tb +test=claim``
     - pass (52, 52, 52, 52 and 51 cycles)
     - fail (51 cycles at ``p = 21``)
     - pass
   * - ``blt_grant_tb +test=window``
     - pass (55 and 59 cycles, eight rounds)
     - pass
     - fail (55 and 61 cycles, eight rounds)
   * - Sign-off ``mutants`` with both extra benches
     - 30 of 30, 20 of 20
     - caught by ``+test=claim``
     - caught by ``+test=window`` (round 5, entry 6)

Sign-off's ``mutants`` check was run three times in this clone, each with
``-j 3``. With ``+test=claim`` alone (247 s) it caught 24 and left 94. With
the first, single-round ``+test=window`` (240 s) 94 still survived, for the
reason above. With the final testbench (202 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 202 s
   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: control: 90.0% by the design's own bench alone, which is what binds at a release
   24,all,caught,blt_grant_tb.test=claim,"rtl/blt_blit.sv:223: ..."
   94,control,caught,blt_grant_tb.test=window,"rtl/blt_tracker.sv:541: ..."
   107,control,caught,blt_mutant_tb.test=reuse,"rtl/blt_sequencer.sv:610: ..."
   figures: mutants_percent 100.0, control_mutants_percent 100.0

As in b03, sign-off counts an extra bench for mutants and coverage but not
at a release, so the release figures still come from the main testbench
alone (96.7% and 90.0%), with 24, 94 and 107 among its survivors. The
``bench`` and ``coverage`` checks were not run with the new entry, and
gate-level simulation of the new runs has not been done. Both runs rest on
cycle alignments that we found with the probe copy. If the arbiter's or the
sequencer's timing changes, they may no longer reach their conditions, and
the probe copy would be needed again to place them.
