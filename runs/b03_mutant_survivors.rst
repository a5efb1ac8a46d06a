b03: the three mutant survivors of run r16
==========================================

Run r16's mutants check caught 29 of 30 mutants over all modules and 18 of 20
in control logic. The survivors were mutants 24, 94 and 107 of its draw. We
worked each one through the RTL of commit 37bcfd9 (the RTL has not changed
since), looked for an input sequence at the ports that shows it, and wrote a
directed testbench for the one we could show. That testbench is a file of its
own with its own top module, because the main testbench is locked.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect
     - Result
   * - 107 (control)
     - ``blt_sequencer.sv:610``, ``request_valid`` inverted in the load of the
       held window of side 0, parity 1
     - extra reads of banks 1 and 3
     - caught by ``blt_mutant_tb +test=reuse``
   * - 24 (all)
     - ``blt_blit.sv:223``, grant stuck at 1 into the group pipe
     - a refused group also travels to W
     - no sequence found, not proved unobservable
   * - 94 (control)
     - ``blt_tracker.sv:541``, the window's end never clears ``live_write``
     - a blit's writes are released only when its last write lands
     - no sequence found, not proved unobservable

Mutant 107: window reuse on one side
------------------------------------

The sequencer keeps its own copy of what each gather window holds, and updates
it only in a cycle with a granted group. In such a cycle the mutated ``load``
is always low, so the copy for side 0, parity 1 never becomes valid after a
reset. The reuse test then matches that window only against the group in A1.
A group whose word was loaded two groups back, with a group in between that
needs no word of that parity, reads the word again. The window registers
themselves load from the group's own ``window_load`` bits, so every pixel is
still right, and the mutant only adds reads of banks 1 and 3. An extra read
takes the bank from the writer and the store in that cycle, so it shows at
``pb_ready``, ``ld_ready`` and ``st_valid``.

The test blits a two-pixel rectangle (``x0 = 0``, ``x1 = 1``) at 4x from
source word 1 (``u0 = 4.0``). The second group of every row is masked and
needs no word, and the first four rows all take their taps from source rows 0
and 1. The specification's reuse rule (section Pipeline: only words that are
not held are requested) therefore reads bank 1 once, whether the rectangle
has one row or four. The run sends 48 backend writes into bank 1 of attachment
2 beside a one-row and then beside a four-row blit and requires the same
number of stalled cycles in both. The stores of attachments 1 and 2 are
checked against the reference model as well.

.. code-block:: text

   RTL of 37bcfd9:
   reuse: backend stream into bank 1 held back 2 cycles beside one row, 2 beside four rows
   BENCH PASS
   mutant 107 applied by hand:
   reuse: backend stream into bank 1 held back 2 cycles beside one row, 5 beside four rows
   ERROR at cycle 421: a blit whose source window stays put cost a backend stream 5 cycles over one row, expected 2
   BENCH FAIL after 1 errors

Mutant 24: refused groups in the group pipe
-------------------------------------------

With the grant stuck at 1, every cycle with a request in A1 sends a group
down the pipe, granted or not. The copy of a refused group loads the gather
windows from banks that were not enabled for it, and the real group loads them
again a cycle or more later from the same ``window_load`` bits, so the filter
output of the real group is right. At W the copy overlays its pixels on the
merge buffer, which the real group then overwrites. Only the copy of a word's
last group leaves a trace: it pushes the word into the write queue ahead of
the real one, and the bank is written twice. When that group is also the last
of its job, the copy's write raises ``blit_writes_done``, so the blit retires
and its token and every command that waits for its writes come ``k`` cycles
early for ``k`` refusals in a row.

Tile memory stays right for small ``k``. Worked by hand and not simulated, a
dependent command's first bank access comes at least two cycles after the
early pulse (the registered pick, then the start), and for ``k`` up to 3 the
real word is in the queue by then, where the compare holds the access until
it lands. Ageing refuses a group at most two cycles in a row (the
specification's section Bank arbiter), and a compare hold needs a word still
queued after its release, which mutant 94 shows we never saw. So what the
mutant can show at the ports is timing: an extra bank write, and an earlier
token.

That needs a refused group that is the last of its word. A merge read rides on
the first group of a word, and at two lanes a word has two or four groups, so
a refusal for the store's claim against a merge read never hits a last group.
The remaining causes are an aged claim or a full queue's head on one of the
group's banks, and a word's last group often reads nothing because the window
already holds its words. A probe copy of the main testbench (scratch build,
not committed) counted the refused groups of the twelve runs: 13, all in
``+test=ordering``, none the last of a job. A scratch search over 242 variants
of that run's bank starvation case, ending in a copy whose last group reads a
new word and with the store issued 0 to 120 cycles later, refused no last
group either. The mutant stays a survivor. We did not prove that no sequence
shows it.

Mutant 94: the write release at the window's end
-------------------------------------------------

A blit's reads-done pulse loads its window count with 13, and the count
clears ``live_write`` when it reaches 1, in cycle ``L + 14`` for a last grant
in ``L``. The mutant removes that clear, and the release then waits for
``blit_writes_done``. The tracker's next-state pick still treats the entry as
released in the cycle the count is 1, so a unit that is idle in that cycle
starts its waiting command just as before. Only a held backend write (its
conflict check reads ``live_write`` itself) and a unit busy in that one cycle
see the later release.

Either needs a blit whose last write lands after ``L + 14``. The last word
reaches the queue at the end of ``L + 8``, and a word that is never refused a
bank lands within 13 cycles of its first group's grant, which is what the
write queue asserts in every bench run. The last word lands late only when the
head is refused its bank for at least two cycles by aged claims or by a
clear group of the next job. The probe found no entry whose count reached 1
before its last write in the twelve runs or in the search above, and the
tracker's lines 540 and 541 are still the two lines that coverage does not
reach. No test was written and the mutant stays a survivor.

Commands and results
--------------------

Each mutant was applied by hand to its own copy of the project under the
scratch folder, one line changed each. The directed run was built with the
simulator and options of sign-off's bench check (Verilator 5.046, ``--timing
--x-initial unique --x-assign unique``) and run on the RTL and on each copy.
Sign-off's ``bench`` check with the ``[[extra_bench]]`` entry in a copy of
the configuration gave ``PASS bench 15 of 15 items`` on the RTL and on
mutant 107, because an extra bench counts for coverage and mutants only, not
for the bench check. Sign-off's ``mutants`` check on the RTL with that entry
(``signoff run signoff/blt.toml --only mutants -j 4``, 179 s) drew the same
mutants as run r16 and caught 107 with the new run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 179 s
   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: survivor 24 (all): rtl/blt_blit.sv:223: u_blit.u_arbiter.request_grant stuck at 1 ...
   note: control: 90.0% by the design's own bench alone, which is what binds at a release
   note: survivor 94 (control): rtl/blt_tracker.sv:541: 'window[e] == 4'd1' stuck at 0 ...
   107,control,caught,blt_mutant_tb.test=reuse,"rtl/blt_sequencer.sv:610: ..."
   figures: mutants_percent 96.7, control_mutants_percent 95.0

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 37bcfd9
     - Mutant 107
     - Mutant 24
     - Mutant 94
   * - ``blt_mutant_tb +test=reuse``
     - pass (2 and 2 cycles)
     - fail (2 and 5 cycles)
     - pass
     - pass
   * - ``blt_tb``, twelve runs
     - pass
     - pass (run r16)
     - pass (run r16)
     - pass (run r16)
   * - Sign-off ``mutants`` with the extra bench
     - 29 of 30, 19 of 20
     - caught
     - survived
     - survived

Sign-off counts an extra bench for its mutants and coverage checks, but not at
a release. Release figures therefore come from the main testbench alone, and
all three mutants still count against them as survivors (29 of 30 and 18 of
20 in run r16). Gate-level simulation of the new run has not been done.
