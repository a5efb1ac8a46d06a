Runs
====

One row for each flow run that decided something. The bench's mutant and
coverage runs are recorded in :doc:`b01_mutants`, :doc:`b02_mutants`,
:doc:`b03_mutant_survivors` and :doc:`b04_mutant_sequences`, and the hand-off views
rebuilt from run r10 in :doc:`h01_handoff_r10`. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAM and 25 ps of
uncertainty. Clocks are ideal up to placement. Area is the standard-cell area
from synthesis, without the eight SRAMs (11,007 um2 by their Liberty).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - Cells (synthesis)
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
   * - :doc:`r01_lanes`
     - c9c0518 (LANES 4 in the working tree before it)
     - 4 and 2
     - synthesis
     - 77,052 and 52,827
     - 9,317 and 6,548
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
   * - :doc:`r02_place_four_lanes`
     - working tree before c9c0518
     - 4
     - placement
     - 75,331
     - 9,074
     - -105.3
     - -92.0
     - not timed
     - 0 (estimate)
     - not routed
   * - :doc:`r03_place_two_lanes`
     - 8eafec6
     - 2
     - placement
     - 52,886
     - 6,552
     - -29.5
     - -13.2
     - not timed
     - 0 (estimate)
     - not routed
   * - :doc:`r04_place_shallow_grant`
     - 027e04a
     - 2
     - placement
     - 52,982
     - 6,537
     - +2.5
     - 0.0
     - not timed
     - 0 (estimate)
     - not routed
   * - :doc:`r05_place_one_writer`
     - 168bb9e
     - 2
     - placement
     - 52,253
     - 6,522
     - -1.5
     - -0.009
     - not timed
     - 0 (estimate)
     - not routed
   * - :doc:`r06_backend_trial`
     - 8eafec6 (database of r03)
     - 2
     - global route
     - 52,886
     - 6,552
     - -217.3 (global route)
     - -251.1
     - -10.1 ps at FF
     - 0
     - not reached
   * - :doc:`r07_clock_tree`
     - 264362f (scripts), database of r05
     - 2
     - clock tree, repair stopped in hold
     - 52,253
     - 6,522
     - -12.2 (tree, placement parasitics)
     - not recorded
     - not repaired
     - not routed
     - not routed
   * - :doc:`r08_gate_split`
     - 264362f, database of r05
     - 2
     - global route, detailed route stopped
     - 52,253
     - 6,522
     - -17.5 (global route)
     - -0.21
     - +2.8 ps at FF
     - 0
     - not reached
   * - :doc:`r09_first_route`
     - 610df17 to d37b55b
     - 2
     - detailed route, stopped at its limit
     - 53,401
     - 6,667
     - -16.5 (global route)
     - -0.14
     - +1.4 ps at FF
     - 0
     - 1,357 router markers after the first repair iteration
   * - :doc:`r10_spread_route`
     - 12396a1 to c060918
     - 2
     - GDS and a whole sign-off run (SIGNOFF FAIL on two slew items)
     - 53,401
     - 6,667
     - +7.6 (sign-off, SS)
     - 0.00
     - +0.24 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers
   * - :doc:`e01_incremental_eco`
     - 952599a to 2fa5b4e, database of r10
     - 2
     - ECO on the routed database, not filled
     - 53,401
     - 6,667
     - +7.48 (flow, extracted)
     - 0.00
     - +2.31 ps (flow, extracted)
     - not reported by the incremental global route
     - 0 router markers after the second pass
   * - :doc:`r11_outline_clock`
     - 2422a2b to 3d969ce, RTL of 168bb9e
     - 2
     - global route, stopped there to judge the floorplan and clock changes
     - 53,401
     - 6,666
     - -14.4 (global route)
     - -0.13
     - +5.0 ps (global route)
     - 0
     - not routed
   * - :doc:`r12_closure`
     - a962e18 to 0310f82, built in a clean clone
     - 2
     - GDS with the ECO stage, and a whole sign-off run
     - 51,645
     - 6,520
     - see the run record
     - see the run record
     - see the run record
     - 0
     - 0 router markers
   * - :doc:`e02_eco_check`
     - 73cb9e8, database of r12
     - 2
     - ECO route passes with the router's checker, then routing and DRC in sign-off
     - 51,645
     - 6,520
     - not timed
     - not timed
     - not timed
     - not reported by the incremental global route
     - 1 corner-spacing marker left, on a net the trial did not route again
   * - :doc:`r13_signoff`
     - 0277a1d built in a clean clone, 73cb9e8 and e46b9b4 before the ECO stage
     - 2
     - GDS, SIGNOFF PASS, and the release run
     - 51,645
     - 6,520
     - +13.7 (sign-off, SS)
     - 0.00
     - +2.95 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers
   * - :doc:`r13_signoff` (section "Eight passes")
     - ac6d9a6, from copies of r13's routed database
     - 2
     - ECO with eight passes, GDS and a whole sign-off run (SIGNOFF PASS)
     - 51,645
     - 6,520
     - +13.7 (sign-off, SS)
     - 0.00
     - +2.95 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers
   * - :doc:`e03_router_markers`
     - database of r13 before the ECO (``5_2_route.odb``)
     - 2
     - the router's checker on the routed database, no new route
     - 51,645
     - 6,520
     - not timed
     - not timed
     - not timed
     - not routed again
     - 716 checker markers, none a fault in the drawn metal
   * - :doc:`r14_bank_gates`
     - 14f18d1 RTL, flow as aba4838
     - 2
     - global route
     - 52,207
     - 6,595
     - +2.6 (global route, repaired)
     - 0.0
     - +4.2 ps (global route)
     - 0
     - not routed
   * - :doc:`e04_eco_convergence`
     - 37bcfd9 ECO scripts, databases of r13 and r15
     - 2
     - ECO route and check passes
     - 51,645 and 52,207
     - 6,520 and 6,595
     - +13.8 (r13's database, ECO extraction)
     - 0.0
     - +3.09 ps at FF (r13's database)
     - 0
     - 0 markers between nets after two passes on both
   * - :doc:`r15_release_trial`
     - aba4838
     - 2
     - ECO stage, stopped after eight passes (FLW-71)
     - 52,207
     - 6,595
     - +28.7 (routed, extracted, before the ECO)
     - 0.0
     - -6.1 ps (before the ECO's repair)
     - 0
     - 0 router markers after detailed route; 3 checker markers between nets after the last ECO pass
   * - :doc:`r16_release`
     - 37bcfd9
     - 2
     - sign-off, SIGNOFF PASS (release 1.1)
     - 52,199
     - 6,595
     - +28.7 (sign-off, SS)
     - 0.0
     - +4.45 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers
   * - :doc:`e05_corner_marker`
     - databases of r16 (``5_2_route.odb``, ``6_final.odb``)
     - 2
     - the router's checker with cell pins and obstructions read, no new route
     - 52,199
     - 6,595
     - not timed
     - not timed
     - not timed
     - not routed again
     - 662 and 658 checker markers, none a fault in the drawn metal
   * - :doc:`r17_grade_trial`
     - working tree of 5d6ee3c before the bank trim, at 800 ps
     - 2
     - global route
     - 52,207
     - 6,595
     - -7.8 at 800 ps (guides, after repair)
     - 0.07
     - +5.0 ps at FF (guides)
     - 0
     - not routed
   * - :doc:`r18_grade_build`
     - ca7656e
     - 2
     - sign-off, SIGNOFF PASS for ``blt`` and ``blt_1250``; ``make clock-final`` failed (insertion 31.8 ps low at SS)
     - 52,199
     - 6,595
     - +8.0 at 800 ps, +96.8 at 888.8 ps (sign-off, SS)
     - 0.0
     - +5.01 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers
   * - :doc:`r19_grade_rebuild`
     - 131c7e4
     - 2
     - fill stage, stopped (FLW-0050, 44 supply pins of do-not-touch clock buffers unconnected)
     - 52,199
     - 6,595
     - +4.3 at 800 ps (flow, extracted, after the ECO's repair)
     - 0.0
     - +5.0 ps at FF (flow, after the ECO's repair)
     - 0
     - not judged
   * - :doc:`r20_release_1_2`
     - a9556e6
     - 2
     - sign-off and release runs, SIGNOFF PASS for ``blt`` and ``blt_1250``; every project check passed (release 1.2)
     - 52,199
     - 6,595
     - +5.3 at 800 ps, +94.1 at 888.8 ps (sign-off, SS)
     - 0.0
     - +4.99 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers
   * - :doc:`r21_reproduction`
     - f44dfeb
     - 2
     - sign-off and release runs, SIGNOFF PASS for ``blt`` and ``blt_1250``; every project check passed; the same netlist and figures as run r20
     - 52,199
     - 6,595
     - +5.3 at 800 ps, +94.1 at 888.8 ps (sign-off, SS), the same as run r20
     - 0.0
     - +4.99 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers
   * - :doc:`e06_context_field` (run r22)
     - 61e92b7
     - 2
     - release 1.2 rebuilt and judged again (SIGNOFF PASS for ``blt`` and ``blt_1250``, run r20's figures); the context field ECO on its final database, SIGNOFF PASS for ``blt_eco`` and ``blt_eco_1250`` with ``frozen`` (release 1.3)
     - 52,199 (52,419 for the patched RTL, for equivalence only)
     - 6,595
     - +5.3 at 800 ps, +94.1 at 888.8 ps (sign-off, SS), the same before and after the ECO
     - 0.0
     - +4.99 ps at FF (sign-off)
     - 0
     - 0 router markers on the 8 rerouted nets, 0 judged DRC markers
   * - :doc:`r23_release_1_3`
     - be721f1
     - 2
     - ``make signoff`` in a clean clone: release 1.2 rebuilt (the same netlist) and the context field ECO, SIGNOFF PASS for ``blt``, ``blt_1250``, ``blt_eco`` and ``blt_eco_1250``; every project check passed on both databases; release runs passed (release 1.3)
     - 52,199 (52,419 for the patched RTL, for equivalence only)
     - 6,595
     - +5.3 at 800 ps, +94.1 at 888.8 ps (sign-off, SS), the same before and after the ECO
     - 0.0
     - +4.99 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers; 612 checker markers on the ECO'd final database, none a fault
   * - :doc:`r24_load_repair_trial`
     - working tree between c6c63e4 and 1ea08ce (the load repair alone)
     - 2
     - ``make final handoff``; superseded by run r25 before sign-off, and its folder was then partly rebuilt. Its final netlist served the four-state reset check with the flush tag's power-up flops
     - 52,268
     - not kept
     - 0 at 800 ps in the flow's own timing after the ECO stage
     - 0.0
     - not signed off
     - 0
     - 0 router markers
   * - :doc:`r25_release_1_4`
     - 1ea08ce, then 3440bae from the final stage on
     - 2
     - ``make signoff`` in a clean clone: the load flush and four-lane repairs on a new layout, the clock root buffers in RVT, SIGNOFF PASS for ``blt`` and ``blt_1250``; every project check passed; release runs passed (release 1.4)
     - 52,652
     - 6,612
     - +0.003 at 800 ps, +88.8 at 888.8 ps (sign-off, SS)
     - 0.0
     - +4.55 ps at FF (sign-off)
     - 0
     - 0 router markers, 0 judged DRC markers; 617 checker markers on the final database, none a fault
