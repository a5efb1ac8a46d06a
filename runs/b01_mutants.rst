b01: mutants and coverage on the bench
======================================

The first mutant run (commit c9c0518) caught 26 of 30 mutants over all
modules and 15 of 20 in control logic, just at the bars. After the grant cycle
was reworked the draw changed, and at commit 5c11d9f the control share fell to
13 of 20 (65%, the bar is 70%), so CI failed there. The survivors were
performance and fairness faults that no check of the bench could see: a
command waiting for unrelated older commands, the ageing of command-side
requests turned off or always on, the write-queue compare always matching.

The bench got checks for those, from sentences now in the interface's
Ordering and Load and store ports sections: independent LOADs complete while
an older STORE is held, a lone STORE, LOAD or backend stream never stalls,
load and backend streams offered together alternate, a store read waits at
most 32 cycles under blit traffic, and a sweep of one-cycle resets across a
blit.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 293 s
   figures: bench_sustained_permille=998 bench_cycles=12884

.. list-table::
   :header-rows: 1

   * - Figure
     - c9c0518, first bench
     - 168bb9e, bench of 4bb2d5b
   * - Mutants, all
     - 26 of 30
     - 28 of 30
   * - Mutants, control
     - 15 of 20
     - 18 of 20
   * - Lines covered
     - not run
     - 99.82% (1102 of 1104)
   * - Branches covered
     - not run
     - 99.34% (452 of 455)

Four mutants survive, and no check at the ports was found for them:

* The group pipe also takes refused groups. The refused copy writes a word
  that the real group overwrites a cycle later, and a visible effect needs
  about four refusals in a row of a blit's last group, where at most two were
  seen. The RTL's own assertion fires on it, but mutants are judged without
  assertions.
* Two in the tracker's 13-cycle write release. At two lanes a blit's last
  write lands within about 10 cycles of its last read grant, so the release on
  the last write always comes first, and a release after 9 cycles is still
  covered by the write-queue compare.
* Window reuse turned off for one side and parity. This only adds bank reads,
  and the specification bounds no read count.

Three lines are not reached: an aged request that is still refused, a full
write queue, and the tracker's write release. They look unreachable at two
lanes, but that is not proved, so no exclusion is claimed. Gate-level
simulation of the new checks has not been run.
