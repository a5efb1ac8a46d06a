r23: release 1.3, the context field ECO signed off from a clean clone
====================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit be721f1 beside the project's folder, on 8 threads. The one command
rebuilt release 1.2 from its sources, applied the context field ECO
(``eco/context_field.tcl``, run record e06) to its final database, ran
sign-off for ``blt``, ``blt_1250``, ``blt_eco`` and ``blt_eco_1250``, then
the project's checks on both databases, then ``--release`` for all four. It
started at 18:12 and ended at 22:35 (UTC), 4 hours 23 minutes in all.

The base came out as in runs r20, r21 and r22. The final netlist's SHA-256
starts with ``fd5020edbf8cbdc1``, as in run r22, and the ECO moved the same
four pins of ``_77661_`` to the same nets (bits 33, 17, 39 and 34), so that
the two netlists differ in those four connections alone. The ECO'd netlist's
hash starts with ``f78a301ab5897614``. The hand-off LEF of the ECO'd database is
the base's file byte for byte. The first ECO route pass routed all eight
nets and found no marker on them, and the later passes had nothing to route.

Stage time
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Base, synthesis to hand-off views
     - 86.6 min (detailed route 1,844 s and 25.0 GB)
   * - ECO, synthesis of the patched RTL to hand-off views
     - 8.4 min (the ECO route's first pass 117 s)
   * - Sign-off, four configurations one after the other
     - about 22 min each
   * - Project checks, both databases side by side
     - about 20 min
   * - ``--release``, two configurations at a time on 7 threads each
     - about 29 min a pair

Sign-off
--------

::

   SIGNOFF PASS blt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS blt_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS blt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS blt_eco_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   blt_eco_1250 frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8; 16 of 16 items
   blt_eco_1250 goals: power_mw 57.337 (at most 64), period_ns 0.8, cells_moved 0 (at most 0), cells_added 0 (at most 0)
   blt_eco_1250 setup/func/SS: 0.005334 ns, st_ready to u_control_u_store_u_beats_u_head_gate_u_icg_split1/ENA
   blt_eco_1250 port_skew/func/SS: 0.037368 ns (at most 0.04), 0 of 962 port registers over
   blt_eco_1250 drop/VDD: 0.97314 % (at most 3), 6.81 mV
   release runs (--release):
   SIGNOFF PASS blt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS blt_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS blt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS blt_eco_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rows that ``--record`` wrote to ``runs/signoff.csv`` for the four names
equal the file's rows from run r22, so the file did not change, and the
release runs' ``record`` check held 18 of 18 figures of each name to them.
Their ``lock`` check found the locked files unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blt`` and ``blt_eco`` (888.8 ps)
     - ``blt_1250`` and ``blt_eco_1250`` (800 ps)
   * - Setup slack, SS
     - +94.1 ps
     - +5.3 ps
   * - Hold slack, FF (SS, TT)
     - +4.99 ps (+10.2, +7.8)
     - +4.99 ps (+10.2, +7.8)
   * - Power at the workload, TT
     - 54.147 mW
     - 57.337 mW
   * - Static IR drop, VDD
     - 0.89%
     - 0.97% (6.8 mV)
   * - Port register skew, SS
     - 37.4 ps (limit 44.4)
     - 37.4 ps (limit 40.0)
   * - Clock slew at TT
     - 32.0 ps
     - 32.0 ps
   * - Sustained workload
     - 998 permille
     - 998 permille

Every figure above is the same for the base and the ECO'd database. The
ECO's wire length is 558,369.9 um with 584,199 vias, against 558,370.7 um
and 584,176 on the base.

Project checks
--------------

Every project check passed on both databases, and each bad input failed as
it must. Lines from the ECO'd database's reports:

.. code-block:: text

   SCAN FLUSH PASS: 16 of 16 chains, 8403 flops, 654 shifts at 5.0 ns
   RESET X PASS: 6 control outputs known after 1 reset edges and 100 edges out of reset
   PASS shift_timing: every scan input and scan output is timed for setup and hold at SS and FF
   PASS vt_share: SLVT 4771, LVT 50242, RVT 2349 of 57362 cells: SLVT 8.3% (limit 32.0%)
   utilization: 46.05% at floorplan
   PASS keepout_cells: 0 cells inside 76.646 89.574 100.646 113.574
   PASS gds_keepout_M1: 0 GDS shapes inside 76.646 89.574 100.646 113.574 (and M2 to M5)
   PASS lef_footprint pins: 612 signal pins, release 1.1 612, 0 differ []; 2 supply pins not compared
   PASS timed_ss: 0 warnings, 0 unannotated loaded nets, 0 constraint problems; worst setup 5.68 ps (TNS 0.00), worst hold 10.17 ps (TNS 0.00)
   PASS timed_ff: 0 warnings, 0 unannotated loaded nets, 0 constraint problems; worst setup 139.43 ps (TNS 0.00), worst hold 4.99 ps (TNS 0.00)
   insertion at slow: 350.4 ps, release 1.1 358.7 ps, -8.3 ps
   insertion at fast: 218.6 ps, release 1.1 225.0 ps, -6.4 ps
   check_floorplan: all checks passed

Sign-off's placement check gives 49.87% utilization on the final database,
with 57,362 placed cells. The flow's own final report at 800 ps on the ECO'd
database (``reports/final_timing_slow.rpt``) reads worst slack max 5.33 ps
and min 10.17 ps, with the store head's clock gate enable from ``st_ready``
as the worst path, as in run r20. The base's global route ended with no
overflow on any layer and 21.7% of the resources used (M2 37.0%, M3 32.3%,
M6 28.2%).

Beside the release runs, the same build gave these, run from the project's
working checkout at the same commit's files (the cross runs on 8 threads
while the release runs took 14, so the machine was oversubscribed for
about 15 minutes):

- ``make eco-cross`` on the two databases: the locked bench failed first at
  the bit-43 STORE on the ECO'd netlists (``store to tile 00000000 with no
  STORE outstanding``), the patched bench first at the context case of tag
  0x00b on release 1.2's netlists (``token 00b1 (tag 00b status 1)``), each
  in its errors run alone of twelve, and the swapped expectations were
  rejected.
- ``make route-markers-final`` on each final database: 616 checker markers
  on the base (49 at or above the rule, 567 inside a net's own metal) and
  612 on the ECO'd database (49 and 563), each a PASS. The four markers that the
  ECO'd database no longer has were on the old wiring of ``_35473_`` (bit
  43), one of the rerouted nets, and it has no new one.

Layout
------

.. image:: images/final_r23_eco.png

The ECO'd final database of this run, drawn by the flow's final stage. It
cannot be told from release 1.2's picture at this scale, since the eight
rerouted nets lie within about 2 um of the decoder's AND4.

What failed or went unchecked
-----------------------------

- Nothing failed in the command.
- The cross runs and the router markers of the final databases are not part
  of ``make signoff``. They ran on this run's databases after the project's
  checks, from the working checkout at the same files.
- At a release the directed benches do not count, so the release runs'
  mutants stood at 29 of 30 (96.7%) and 18 of 20 (90.0%). In the four plain
  runs, with the directed benches, ``mutants`` caught 30 of 30 and 20 of 20
  in control, and ``coverage`` gave 100% of lines and 99.60% of branches, on
  release 1.2's RTL and on the patched RTL alike.
