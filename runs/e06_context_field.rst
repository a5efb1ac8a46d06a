e06: the context field ECO on release 1.2 (release 1.3)
======================================================

Release 1.3 takes command header bits [43:40] out of the decoder's
reserved-zero test. The RTL stays at release 1.2, so we made the change on
release 1.2's final database as a metal-only ECO. This record covers the
build of run r22: ``make final handoff`` rebuilt release 1.2 in the working
checkout, ``make eco-final`` applied the ECO to its final database and wrote
the final views and hand-off views from the result, and sign-off judged both
databases in both grades. Figures below come from that run.

The base
--------

The base is release 1.2 as ``make`` rebuilds it from the unchanged flow
scripts. Its sign-off figures equal run r20's, and sign-off's ``record``
check, which holds every recorded figure of ``blt`` and ``blt_1250`` to
``runs/signoff.csv`` as run r20 wrote it, passed (see Sign-off). The netlist
has 57,368 cells in the final database, as in run r20. The file's SHA-256
starts with ``fd5020edbf8cbdc1`` (``build/blt/6_final.v``); run r20's record
did not keep a hash, so later runs can compare against this one.

The zero test in the netlist
----------------------------

Synthesis builds the header's reserved-zero test from AND gates over the
header bits as they leave the command beat FIFO. ``eco/context_field.tcl``
finds each header bit's net from the FIFO's flops
(``u_control.u_decoder.u_beats.entry[65+b]``) and takes as the test every gate
whose inputs are all header nets of bits [43:16] and whose Liberty function
is a pure AND or OR. Any other load of a bit [43:40] net must be a capture
flop or an XOR of the check, or the script stops (message FLW 94), since a
metal-only change could not express the fix there.

On this database bits [43:40] each drive one input of one gate,
``_77661_`` (``AND4x1_ASAP7_75t_L``), which feeds the AND5 ``_77662_`` of the
test. Their other loads are the check's XOR gates and the payload capture.
Sixteen of the 24 reserved bits [39:16] feed the test's gates directly.
Each pin was moved to the nearest net of those 16 that the gate does not
already read:

.. code-block:: text

   Pins moved off header bits [43:40] (4), from build/blt/6_final.odb
   _77661_/C                AND4x1_ASAP7_75t_L   bit 40 _35475_    -> bit 33 _35494_      0.32 um
   _77661_/D                AND4x1_ASAP7_75t_L   bit 41 _35477_    -> bit 17 _35527_      1.13 um
   _77661_/A                AND4x1_ASAP7_75t_L   bit 42 _35471_    -> bit 39 _35482_      1.18 um
   _77661_/B                AND4x1_ASAP7_75t_L   bit 43 _35473_    -> bit 34 _35488_      1.41 um
   Nets without wires, to route: _35475_, _35494_, _35477_, _35527_, _35471_, _35482_, _35473_, _35488_
   Cells: 637030, none added, moved, resized or removed

The gate now tests bits 33, 17, 39 and 34, which the test already covers
elsewhere, so the test is the zero test of [39:16] and no gate becomes
constant or loses its load. No output was cut and no tie was used. The
netlists of the base and of the ECO differ in exactly these four pin
connections (``diff`` of the two ``6_final.v``).

The ECO route
-------------

The script removes the wires of the eight touched nets inside an
incremental global route, so that they get new guides, and then the flow's
own route passes (``flow/eco_route.tcl`` and ``flow/eco_check.tcl``) route
those nets alone with every other wire held. The flow's tie and repair steps
do not run. The first pass routed all eight nets with no violation, and its
check found no marker on them. Passes 2 and 3 had nothing to route.

.. code-block:: text

   ECO check: 1 tiles, 0 markers on the routed nets
   ECO check: router 0 markers; checker 0 markers between nets and 0 on one net (11 s); 0 nets in markers

The rerouted nets use M1 to M4 and the vias between them, as before the
ECO. Their shapes by layer (segments and vias):

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.2
     - Release 1.3
   * - ``_35475_`` (bit 40)
     - M1 4, M2 14, M3 3
     - M1 3, M2 15, M3 10, M4 2
   * - ``_35494_`` (bit 33)
     - M1 4, M2 9, M3 3
     - M1 5, M2 13, M3 6
   * - ``_35477_`` (bit 41)
     - M1 4, M2 14, M3 6
     - M1 3, M2 14, M3 7, M4 1
   * - ``_35527_`` (bit 17)
     - M1 4, M2 12, M3 10, M4 2
     - M1 5, M2 23, M3 15, M4 2
   * - ``_35471_`` (bit 42)
     - M1 4, M2 27, M3 16, M4 1
     - M1 3, M2 22, M3 12, M4 2
   * - ``_35482_`` (bit 39)
     - M1 4, M2 20, M3 14, M4 1
     - M1 5, M2 33, M3 15, M4 2
   * - ``_35473_`` (bit 43)
     - M1 4, M2 25, M3 20, M4 3
     - M1 3, M2 21, M3 9, M4 1
   * - ``_35488_`` (bit 34)
     - M1 4, M2 22, M3 9, M4 1
     - M1 5, M2 30, M3 21, M4 2

So the masks that change are M1 to M4 and V1 to V3. The ``[frozen]`` table
of ``blt_eco`` and ``blt_eco_1250`` lists V4 and M5 to M9 as left alone.
Sign-off's ``frozen`` check on the ECO'd database against the rebuilt
release 1.2 database passed all 16 items:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_removed``, ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 8
     -
   * - ports, pins, pin order, outline, clock tree, base layers
     - 0 changes
     -
   * - V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes
     -

The hand-off LEF written from the ECO'd database is the same file byte for
byte as release 1.2's, since the abstract obstructs M1 to M5 whole and the
ECO changed nothing above M4.

Timing at the changed gate
--------------------------

Slack at the pins of ``_77661_`` on the extracted parasitics of each
database, with the flow's constraints at 888.8 ps (OpenSTA, the flow's
final-stage setup). The setup path through the gate ends at the decoder's
state register.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, release 1.2
     - Setup, release 1.3
     - Hold, release 1.2
     - Hold, release 1.3
   * - SS
     - +264.5 ps
     - +279.1 ps
     - +173.7 ps
     - +170.4 ps
   * - FF
     - +544.0 ps
     - +552.9 ps
     - +84.1 ps
     - +83.6 ps

At 800 ps the setup figures at SS are 88.8 ps lower (+175.7 and +190.3 ps),
far from the block's worst paths.

Sign-off
--------

Sign-off ran the four configurations on the two databases of run r22, in
the functional and shift modes at SS, TT and FF, each with ``--record``. The
ECO'd database gives the base's figures to the last digit in timing, and
within rounding in power. The eight rerouted nets are 0.75 um shorter in
all, with 23 more vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blt`` (1.2)
     - ``blt_eco`` (1.3)
     - ``blt_1250`` (1.2)
     - ``blt_eco_1250`` (1.3)
   * - Period
     - 888.8 ps
     - 888.8 ps
     - 800 ps
     - 800 ps
   * - Setup slack, SS
     - +94.1 ps
     - +94.1 ps
     - +5.3 ps
     - +5.3 ps
   * - Hold slack, FF (SS)
     - +4.99 ps (+10.2)
     - +4.99 ps (+10.2)
     - +4.99 ps (+10.2)
     - +4.99 ps (+10.2)
   * - Power at the workload, TT
     - 54.147 mW
     - 54.147 mW
     - 57.337 mW
     - 57.337 mW
   * - Static IR drop
     - 0.89% (6.2 mV)
     - 0.89% (6.2 mV)
     - 0.97% (6.8 mV)
     - 0.97% (6.8 mV)
   * - Port register skew, SS
     - 37.4 ps
     - 37.4 ps
     - 37.4 ps
     - 37.4 ps
   * - Wire length, vias
     - 558,370.7 um, 584,176
     - 558,369.9 um, 584,199
     - the same as ``blt``
     - the same as ``blt_eco``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

The ECO configurations pass ``frozen`` as well, which the base
configurations do not have (not applicable there). ``equiv`` proved the
ECO'd netlist against the synthesis of the patched RTL (52,419 cells, used
for nothing else) and ``rtl`` against the patched RTL. ``gatesim`` ran the
patched bench's twelve runs on that synthesis and on the ECO'd netlist. The
rows ``blt`` and ``blt_1250`` that this run wrote to ``runs/signoff.csv``
equal run r20's, so the file did not change there.

Cross runs
----------

``make eco-cross`` runs sign-off's gate-level simulation with each bench on
the other release's netlists, synthesis and final. Both fail in their
errors run alone, at the first case that the rule change touches:

.. code-block:: text

   locked bench, ECO'd netlists (signoff/blt.toml -D flow=build/blt_eco):
   synth/test=errors failed first at: store to tile 00000000 with no STORE outstanding
   final/test=errors failed first at: store to tile 00000000 with no STORE outstanding
   patched bench, release 1.2's netlists (signoff/blt_eco.toml -D flow=build/blt):
   synth/test=errors failed first at: token 00b1 (tag 00b status 1), expected 00b0 (tag 00b status 0)
   final/test=errors failed first at: token 00b1 (tag 00b status 1), expected 00b0 (tag 00b status 0)
   eco_cross rejected the swapped first errors, as it must

The first is the old bit-43 STORE, which the ECO'd design now carries out
and the locked model does not expect. The second is the same case, tag
0x00b, whose bit 43 is a context bit: release 1.2 returns MALFORMED. The
other eleven runs passed on both netlists in both cross runs. On the RTL the
patched bench also failed at the bit-16, bit-39 and context-less check cases
when the decoder's test was narrowed to [39:17] or [38:16], or when a check
without the context bits was accepted (scratch copies, not committed).

Project checks
--------------

``make eco-checks`` ran the project's final checks on the ECO'd database,
each with its bad input where it has one, as ``make signoff`` runs them on
the base: all passed, and all passed on the rebuilt base as well. Lines from
the ECO'd database's reports:

.. code-block:: text

   SCAN FLUSH PASS: 16 of 16 chains, 8403 flops, 654 shifts at 5.0 ns
   RESET X PASS: 6 control outputs known after 1 reset edges and 100 edges out of reset
   PASS shift_timing: every scan input and scan output is timed for setup and hold at SS and FF
   PASS vt_share: SLVT 4771, LVT 50242, RVT 2349 of 57362 cells: SLVT 8.3% (limit 32.0%)
   PASS dangling_cells: every cell reaches a port, macro or sequential cell in 6_final.odb (57368 cells checked, 9354 of them sinks)
   PASS lef_footprint pins: 612 signal pins, release 1.1 612, 0 differ []; 2 supply pins not compared
   PASS timed_ss: 0 warnings, 0 unannotated loaded nets, 0 constraint problems; worst setup 5.68 ps (TNS 0.00), worst hold 10.17 ps (TNS 0.00)
   insertion at slow: 350.4 ps, release 1.1 358.7 ps, -8.3 ps
   insertion at fast: 218.6 ps, release 1.1 225.0 ps, -6.4 ps
   check_floorplan: all checks passed

The bank clock offsets at FF (51.7 to 61.0 ps), the 1,311 clock cells, the
outline, the 612 pin boxes and the keep-out are those of run r20.

What failed or went unchecked
-----------------------------

- ``make final-floorplan`` failed once on the ECO'd database because its
  folder had no floorplan database, which the check reads for the
  utilization at floorplan. The ECO keeps the base's floorplan, so
  ``make eco-final`` now links the base's ``2_1_floorplan.odb`` into the
  ECO's folder, as it copies the scan chains, and the check then passed.

- ``make signoff`` was not run as one command from a clean clone of one
  commit for release 1.3. Run r22's stages ran in the working checkout, one
  command at a time, with the flow and ECO files of commit 61e92b7. The
  sign-off runs of ``blt_eco`` and ``blt_eco_1250`` ran in a copy of that
  checkout, beside the base's runs, and their ``--record`` rows were copied
  into ``runs/signoff.csv`` from it, so that two runs never wrote the file
  at once. The release runs (``--release``) of all four configurations
  followed, two at a time, with the configurations of commit eabed65 (the
  directed bench for mutants 24 and 94 added): SIGNOFF PASS, 29 checks for
  ``blt`` and ``blt_1250`` and 30 for ``blt_eco`` and ``blt_eco_1250``.
  Run r23 (:doc:`r23_release_1_3`) then ran ``make signoff`` in a clean
  clone of commit be721f1, and every step passed.
- ``make signoff`` now runs the four configurations, the project's checks on
  both databases and the four release runs. It was not run as a whole in
  this form in run r22, and run r23 ran it whole. A first version ran the
  checks beside the sign-off runs, which reading it showed to be wrong,
  because the shift timing and bank clock activity checks read a finished
  run's folder, and the checks now follow the four runs.
- The first ``make eco-checks`` called the checks without ``ECO=0`` and
  ``-o``, so make began to rebuild the flow in ``build/blt_eco`` from the
  floorplan. It was stopped at the clock tree, before any file of the ECO's
  result was touched except the folder's copy of ``scan_chains.csv``, which
  was copied again from the base before the checks ran. The target now
  calls the checks the way ``make eco-final`` calls the final stage.
- Run r20's record kept no hash of its netlist, so "the netlist equal" rests
  on sign-off's figures and the recorded rows, which are equal, and on the
  cell count. This run's hashes are given above.
- ``make route-markers-final`` was not run on the ECO'd database. The ECO's
  own check ran the router's checker on the tiles that the eight nets touch,
  and sign-off's ``routing`` and ``drc`` checks passed. Run r23 ran it on
  both final databases: 616 markers on the base and 612 on the ECO'd
  database, each a PASS.
- After the release runs the two directed benches were given one shared
  include (``tests/bench/blt_directed_harness.svh``) for their ports, memory
  model, monitor and packet functions, which they had repeated. Sign-off's
  coverage and mutants checks ran them again on commit 2f3515e: in CI on
  release 1.2's RTL and by hand for ``blt_eco`` on the patched sources, each
  giving 100% of lines, 99.60% of branches and 30 of 30 and 20 of 20
  mutants. The four release runs above used the benches before that change.
- The fallback with new cells (E4) is not scripted and was not needed.
- Sign-off's ``frozen`` compares with release 1.2 as this run rebuilt it, in
  ``build/blt``, not with a kept copy of run r20's database.
