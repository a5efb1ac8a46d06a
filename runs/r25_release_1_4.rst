r25: release 1.4, the load flush and four-lane repairs on a new layout
======================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone beside
the project's folder, on 8 threads, in two invocations in the same clone.
The first, at commit 1ea08ce (the RTL of both repairs, the context field in
``rtl/``, and the ECO out of ``make signoff``), built the design from its
sources to the hand-off views in 67.6 minutes of stage time (detailed route
1,550 s and 24.5 GB) and started sign-off. The flow's clock report on that
database put the register insertion 14.0 ps below release 1.1's at SS and
11.7 ps below at FF, past the 10 ps drop-in bound, so we stopped the run
during the first sign-off configuration.

The final stage now gives the clock port buffer and the first root delay
buffer their RVT twins (commit 3440bae). Both sit ahead of every sink, banks
included, and the twins have the same footprint and pins, so no wire moves.
On the first invocation's parasitics the swap added 12.6 ps at SS and 4.2 ps
at FF, and moved setup at 800 ps by less than 2 ps on port paths and not at
all inside the block. After ``git pull`` (commits f9cd895 and 3440bae, the
directed benches' shared harness and the final stage) the same command ran
again. Make rebuilt from the final stage on, because no input of the earlier
stages had changed, then ran sign-off of ``blt`` and ``blt_1250``, the
project's checks and the two release runs.

Synthesis gave 52,652 cells (SHA-256 of ``synth.v`` starting with
``b0a84eb3315f2be8``, the same as a synthesis of the same RTL in the working
checkout). The ECO stage found 4 setup endpoints at -6.0 ps after routing,
resized 2 cells and added 201 hold buffers; its route passes routed 410 nets,
then 17, then none. The final netlist's hash starts with
``3736e5c2b43ca58f``.

Sign-off
--------

::

   blt:      power_mw=54.264 period_ns=0.8888 setup_slack_ns=0.088803 hold_slack_ns=0.004553
   SIGNOFF PASS blt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   blt_1250: power_mw=57.467 period_ns=0.8 setup_slack_ns=3e-06 hold_slack_ns=0.004553
   SIGNOFF PASS blt_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   blt_1250 setup/func/SS: 0.000003 ns, u_blit.u_group_pipe.select_2[8] to u_blit.u_gather_east.taps[87]
   blt_1250 hold/func/FF:  0.004553 ns, ld_data[99] to u_control.u_load.u_beats.entry[99]
   blt_1250 port_skew/func/SS: 0.033187 ns (at most 0.04), 0 of 967 port registers over
   blt_1250 drop/VDD: 1.0073 % (at most 3), 7.05 mV
   release runs (--release, side by side on 7 threads each):
   SIGNOFF PASS blt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS blt_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blt`` (888.8 ps)
     - ``blt_1250`` (800 ps)
     - Release 1.3, both grades (run r23)
   * - Setup slack, SS
     - +88.8 ps
     - +0.003 ps
     - +94.1 and +5.3 ps
   * - Output setup slack, SS
     - +114.5 ps
     - +25.7 ps
     - +111.4 and +22.6 ps
   * - Hold slack, FF (SS, TT)
     - +4.55 ps (+11.5, +8.4)
     - the same
     - +4.99 ps (+10.2, +7.8)
   * - Power at the workload, TT
     - 54.26 mW
     - 57.47 mW
     - 54.15 and 57.34 mW
   * - Static IR drop, VDD
     - 0.91%
     - 1.01%
     - 0.89% and 0.97%
   * - Register insertion, SS / FF
     - 357.3 / 217.5 ps
     - the same
     - 350.4 / 218.6 ps
   * - Cells (synthesis, placed)
     - 52,652, 57,980
     - the same
     - 52,199, 57,362
   * - SLVT share
     - 8.0%
     - the same
     - 8.3%

The worst path at 800 ps runs from the group pipeline's select register to
an east gather tap register. The ECO stage repairs to a setup margin of 0 ps, and nothing after it adds
margin, so the 1.25 GHz grade passes with no room left. The worst hold path
at FF is now a port input into the load beat buffer.

Project checks
--------------

Every project check of ``make signoff`` passed, and every bad-input target
failed as it must: scan flush (16 chains, 8,403 flops), four-state reset
with the flush tag starting at a random known value, the floorplan (outline,
612 pin boxes equal to release 1.1's, keep-out, banks), SLVT share, clock
report (insertion -1.4 ps at SS and -7.5 ps at FF from release 1.1's, bank
offsets 50.8 to 78.4 ps at FF), shift timing of every scan input, hand-off
views (OpenSTA on the views: +0.00 ps setup and +11.34 ps hold at SS, +4.48 ps
hold at FF), abstract footprint, registered outputs, cells with no load, the
bank gate assertion's late-enable case and the bank clock activity (17.6% to
18.4% of clock edges). On the same final database, ``make route-markers-final``
(run by hand, outside ``make signoff``) found 617 checker markers, 567
inside a net's own metal and 50 at or above the rule, and passed. The second
invocation took 63 minutes, the release runs' ``record`` check held 18 of 18
figures to the rows this run wrote, and ``lock`` found the locked files
unchanged.

Report excerpts
---------------

From this run's databases and sign-off folders (commit 3440bae), worst
setup paths at 800 ps at SS and worst hold paths at FF (slack in ns,
endpoint, startpoint), the congestion after global route, and the
placement, keep-out and Vt checks on the final database::

   setup  0.000003  u_blit.u_gather_east.taps[87]$_DFF_P_/D          u_blit.u_group_pipe.select_2[8]$_DFF_P_/QN
   setup  0.000538  u_blit.u_gather_east.taps[28]$_DFF_P_/D          u_blit.u_group_pipe.select_2[0]$_DFF_P_/QN
   setup  0.002615  u_control.u_store.u_beats.u_head_gate.u_icg/ENA  st_ready
   setup  0.002675  u_blit.u_merge.g_pipe[1].data[13]$_DFF_P_/D      u_blit.u_arbiter.read_select[0]$_SDFF_PN0_/QN
   hold   0.004553  u_control.u_load.u_beats.entry[99]$_DFF_P_/D     ld_data[99]
   hold   0.004634  u_control.u_load.u_beats.entry[111]$_DFF_P_/D    ld_data[111]
   Global route overflow: 0 (horizontal 0, vertical 0)
   placement: 57,980 placed cells, 7,951.6 um2 of cells, 11,235.8 um2 of macros, utilisation 49.956% of the core
   PASS keepout_placement: 24 um hard blockage centered at 88.646 101.574 wanted, found centers {88.646 101.574}
   PASS keepout_cells: 0 cells inside
   PASS vt_share: SLVT 4638, LVT 51192, RVT 2150 of 57980 cells: SLVT 8.0% (limit 32.0%)

The layout picture is ``runs/images/final_r25.png``, and the keep-out's
metal and free tracks are in the generated tables of the integration notes
(``make keepout-table RUN=r25``).

Unchecked
---------

The first invocation's sign-off was stopped before its result, and none of
its figures are used. ``make final-stages`` was not run on this database.
