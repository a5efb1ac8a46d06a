r13: the whole flow with the ECO check, to SIGNOFF PASS
======================================================

This run builds the design in a clean clone of commit 0277a1d (the same
stage inputs as run r12) up to the extracted routed database, with
``make build/blt/5_2_route.spef``. Commits 73cb9e8 (the ECO stage's route
and check passes, run record e02) and e46b9b4 (the pending rows of r12's
markers removed) were pulled in before the ECO stage ran, and
``make signoff SIGNOFF_FLAGS=--record`` ran at e46b9b4, on 8 threads. Then
``signoff run signoff/blt.toml --release`` ran on the same build.

Up to routing
-------------

Every stage up to routing repeated run r12's: the routed SPEF equals r12's
apart from its date line, and the ECO's repair changed the same 282 nets
and added the same 287. Detailed route took 4,443 s and 26.2 GB.

ECO route and check passes
--------------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Route
     - Check
     - Markers that decide
   * - 1
     - 569
     - 1,190 s, 22.2 GB
     - 223 s, 7.0 GB
     - 18 of the router's; 34 of the checker's between nets (55 nets)
   * - 2
     - 55
     - 218 s
     - 171 s
     - 6 between nets (12 nets)
   * - 3
     - 12
     - 83 s
     - 49 s
     - 3 between nets (6 nets)
   * - 4
     - 6
     - 92 s
     - 25 s
     - 1 between nets (2 nets)
   * - 5
     - 2
     - 68 s
     - 12 s
     - 2 corner-spacing markers on M2 between nets (3 nets)
   * - 6
     - 3
     - 64 s
     - 13 s
     - 0

The sixth pass was the last that the flow then allowed, so this run had no
pass to spare; the limit was raised to eight after the release. The router reported markers only in the first pass; every later
marker was the checker's, a new wire against a held one. Flow extraction
after the ECO gave setup +13.71 ps at SS and hold +2.95 ps at FF (r12:
+13.57 ps and +3.59 ps).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` exited 0. The sign-off command
gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS blt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in both modes at SS, TT and FF. Its figures, now in ``runs/signoff.csv``:
setup +13.7 ps at SS, hold +10.6 ps at SS, +8.7 ps at TT and +2.95 ps at FF;
port skew 35.4 ps, all-register skew 63.7 ps; clock slew 19.0 ps; insertion
331.8 ps at SS, 248.3 ps at TT, 201.9 ps at FF; power 79.9 mW, 49.6 mW of
it in the banks; static IR drop 1.03% (7.2 mV); utilization 51.3%; wire
548,740 um; 0 router and 0 judged DRC markers.

The project's checks that ``make signoff`` runs after it passed, and each
bad-input target failed as it must:

- scan flush: 16 of 16 chains, 8,263 flops (chains 2, 4, 6, 9, 11, 13, 15
  of 517 flops invert);
- four-state reset: 6 control outputs known after reset;
- floorplan and keep-out: 45.86% at floorplan, die 1.2000:1, keep-out at
  88.646, 101.574 um with no cell and no supply shape in it on M1 to M5;
- SLVT share: 3,500 of 59,646 cells (5.9%);
- bank clock offset: 55.8 to 67.5 ps ahead at FF, 91.9 to 113.8 ps at SS;
- shift timing: 8,263 of 8,263 scan inputs timed for setup and hold at SS
  and FF (worst hold on a scan input +10.60 ps at SS and +4.98 ps at FF;
  the whole shift mode +10.60 ps and +2.95 ps);
- hand-off views: the LEF open over the hole on M1 to M5, Liberty, LEF and
  RTL ports agree, the GDS and LEF outlines match, and OpenSTA on the views
  gives setup +13.70 ps and hold +10.45 ps at SS, hold +3.09 ps at FF.

Release run
-----------

``signoff run signoff/blt.toml --release -j 8`` on the same build, with
``signoff/pending`` empty, gave::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS blt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures (setup +13.7 ps, hold +2.95 ps, 79.9 mW). Its report
says ``release: true`` and lists no check as not run. Release 1.0 is commit
e46b9b4 and this run.

Eight passes
------------

After the release the pass limit went to eight (commit ac6d9a6). To see
the changed stage run, ``make signoff`` ran at ac6d9a6 in another clean
clone, from copies of r13's database and reports up to the extracted routed
database. The ECO's six passes repeated r13's, passes 7 and 8 had nothing to
route (1 to 2 s each), the final DEF equalled r13's but for its date line,
and sign-off gave ``SIGNOFF PASS blt: 29 passed`` (``record`` against r13's
figures among them), with the project's checks and their bad inputs as
above.

Report excerpts
---------------

From run r13's final database (build of commit e46b9b4). Worst setup
endpoints at SS on the flow's extraction (``reports/final_timing_slow.rpt``)::

    u_control.u_store.u_beats.read_pointer[0]$_SDFFE_PN0P_/QN  st_data[29] (output)   13.71
    u_control.u_store.u_beats.read_pointer[0]$_SDFFE_PN0P_/QN  st_data[27] (output)   15.06
    u_control.u_store.u_beats.read_pointer[0]$_SDFFE_PN0P_/QN  st_data[25] (output)   19.98
    u_blit.u_group_pipe.source_format_2[1]$_DFF_P_/QN  u_blit.u_gather_west.taps[59]$_DFF_P_/D   24.90

Global route congestion (``reports/global_route.rpt``, before the ECO; the
same as r12's)::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        508241   184018     36.21%    0
    M3        771819   242756     31.45%    0

Utilization and keep-out (``make final-floorplan``)::

    PASS utilization: 45.86% at floorplan (46 +- 0.5)
    PASS aspect: die 221.616 x 184.680 um, 1.2000:1 (core 217.296 x 178.200 um)
    PASS keepout_placement: 24 um hard blockage centered at 88.646 101.574 wanted, found centers {88.646 101.574}
    PASS keepout_cells: 0 cells inside

Vt mix (``make final-vt``)::

    PASS vt_share: SLVT 3500, LVT 52540, RVT 3606 of 59646 cells: SLVT 5.9% (limit 32.0%)
