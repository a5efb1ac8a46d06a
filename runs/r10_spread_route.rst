r10: placement spread over the rows, first complete route
=========================================================

Run r09 left detailed routing unfinished. Its record named the stage that
took 74 minutes the initial route; the router's own numbering calls it the
first optimization iteration, which started from over 14,600 markers left
by the initial route. This run tries one cause, which the placement picture
shows: the placer packed the cells into the middle of the core at its target
density of 0.65 and left a third of the rows between the banks empty.

Both placements ran from the same synthesis and floorplan (commit 7e5c28c's
scripts, 53,401 cells), side by side, and differ only in the placer's target
density. Pins and cell area per square are counted on the tree stage's
database over 5.4 um squares (the M5 strap pitch) by
``scripts/pin_density.tcl``.

.. list-table:: Placement density 0.65 against 0.50
   :header-rows: 1

   * - Figure
     - 0.65 (as r09)
     - 0.50
   * - Squares with cells
     - 729
     - 852
   * - Pins in a square: most, 95th percentile, median
     - 805, 719, 557
     - 633, 566, 465
   * - Cell density in a square: most, 95th percentile, median
     - 0.93, 0.76, 0.45
     - 0.84, 0.61, 0.37
   * - WNS at placement, ideal clock (ps)
     - -1.1
     - +3.1
   * - WNS, TNS after the tree and repair (ps)
     - -3.1, -10.8
     - -6.8, -12.1
   * - Global route wirelength (um)
     - 657,618
     - 682,388
   * - Global route usage M2, M3
     - 31.3%, 29.2%
     - 37.5%, 33.2%
   * - Global route stage
     - stopped once 0.50 had passed
     - 488 s, 0 overflow, WNS -8.7 ps, TNS -48 ps, hold +4.3 ps

At 0.50 the cells cover nearly every row between the banks, with 21% fewer
pins in the most crowded squares, for 3.8% more wire. The flow now places at
0.50 (commit 12396a1), and the run went on from that placement. The placed
database from a fresh clone at 12396a1 was the same, instance for instance.

The 25 slew violations after global route all lie on one net: synthesis
leaves a single low tie cell for every constant-zero register input, 25 of
them between 57 and 154 um apart, and the resizer does not buffer a tie
cell's net. The ECO stage now gives each such pin its own tie cell.

Detailed route
--------------

Detailed route ran on 8 threads from the global route above (commit
12396a1's scripts). The router's progress and marker counts come from its
standard output, ``detail_route.out``, and its marker report after each
iteration.

.. list-table:: Router iterations, r10 against r09
   :header-rows: 1

   * - Iteration
     - r10 time
     - r10 markers after it
     - r09 time
     - r09 markers after it
   * - 0 (initial route)
     - 21.7 min
     - 13,108
     - not read
     - over 14,600
   * - 1
     - 33.8 min
     - 1,490
     - 74 min
     - 1,357
   * - 2
     - 16.6 min
     - 818
     - stopped at 80% after 28 min
     - 1,215 at 80%
   * - 3
     - about 6 min
     - 27
     -
     -
   * - 4
     - about 2 min
     - 0
     -
     -

The stage took 4,919 s with a peak of 26.1 GB and left no marker; the
antenna check found nothing (the kit's technology LEF has no antenna
rules). Most markers were end-of-line keep-out and spacing on M2 in the
logic between the banks: 537 of 1,490 after iteration 1 and 15 of 27 after
iteration 3.

ECO, fill and final views
-------------------------

The ECO stage read the SPEF of the routed database (setup +7.4 ps, hold
-0.57 ps on extracted parasitics), added 25 low and 2 high tie cells and 105
hold buffers, and destroyed the wires of 103 nets. Its own detailed route
started again from the router's first pass over the whole block, counted
3,416 markers at 90% of that pass after 24 minutes, and was stopped by the
stage's 30-minute limit (exit 124, peak 28.3 GB). The flow now skips the
ECO unless ``ECO=1`` (commit ee7d940), and fill takes the routed database.

Fill then stopped with DPL-0050 (no fillers for RVTN): the list held only
the LVT fillers, and repair had used RVT and SLVT cells. It now holds all
three flavours (commit 6720186). The first sign-off structure check found
``scan_out[0]`` with two drivers in the final netlist: scan stitching had
moved the port to its chain and left the tie net under the port's name.
The final stage now renames such nets (commit c060918); equivalence then
passed as well, where it had found the 25 tie-fed registers different.

The final clock report (``scripts/clock_report.tcl`` on the extracted
database) found banks 0 and 4 under the 45 ps of R11 at FF, and make
deleted the report with the failed target. The report is now kept and
``make clock-final`` is the failing check (commit 67b24b5).

.. code-block:: text

   corner       min_ps    mean_ps     max_ps    skew_ps
   slow          306.4      329.5      361.0       54.6
   fast          188.6      203.0      234.5       45.9

   bank                              early_slow_ps  early_fast_ps
   g_bank[0].u_sram.u_macro/clk               76.7           44.2  FAIL, under 45.0 ps at FF
   g_bank[1].u_sram.u_macro/clk               92.7           50.6
   g_bank[2].u_sram.u_macro/clk               73.4           46.3
   g_bank[3].u_sram.u_macro/clk              103.5           58.8
   g_bank[4].u_sram.u_macro/clk               66.9           40.3  FAIL, under 45.0 ps at FF
   g_bank[5].u_sram.u_macro/clk              106.5           62.9
   g_bank[6].u_sram.u_macro/clk               75.9           45.7
   g_bank[7].u_sram.u_macro/clk               79.0           48.0

Global route usage, first pass (``reports/global_route.rpt``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ----------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2              510391        191225           37.47%             0 /  0 /  0
   M3              774049        256820           33.18%             0 /  0 /  0
   M4              784666        170157           21.69%             0 /  0 /  0
   M5              876042        127956           14.61%             0 /  0 /  0
   M6              766418        197809           25.81%             0 /  0 /  0
   M7              776518         56279            7.25%             0 /  0 /  0
   ----------------------------------------------------------------------
   Total          4488084       1000246           22.29%             0 /  0 /  0
   

Worst setup paths at SS from the flow's final report
(``reports/final_timing_slow.rpt``, extracted parasitics):

.. code-block:: text

   st_ready (input) -> u_control_u_store_u_beats_g_entry1_u_gate_u_icg_split1/ENA    7.61
   st_ready (input) -> u_control.u_store.u_beats.g_entry[1].u_gate.u_icg/ENA          8.24
   st_ready (input) -> u_control_u_store_u_beats_g_entry1_u_gate_u_icg_split2/ENA    9.61

Sign-off
--------

``signoff run signoff/blt.toml -j 6 --record`` on the final database of
commit c060918's scripts (``SIGNOFF FAIL``, 26 checks passed):

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 121.11 ps (at most 60), u_blit.u_filter_west.product_valid$_DFF_P_/CLK; 1 of 8436 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_control.u_tracker.resolve_status[3]$_DFF_P_/D 0.3274 ns (at most 0.32)
           fail slew/func/FF: 4 pins over; worst u_control.u_tracker.resolve_status[3]$_DFF_P_/D 0.3489 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.007613 hold_slack_ns=0.000238 utilisation_pct=51.3
            power_mw=79.05 ir_drop_pct=1.15 port_skew_ns=0.0303 clock_slew_ps=121.1

The register ``u_blit.u_filter_west.product_valid`` hangs straight on the
upper tree net ``clknet_2_0__leaf_clk_regs``, whose buffer sits at
(58, 115) um while the register is at (108, 74) um, so its clock pin sees a
long wire alone. The electrical misses are the low tie net of the ECO
stage's first change. Both are listed in ``signoff/pending``.

The SLVT share of the final cells is 5.7% (3,482 of 60,872;
``make final-vt``). Scan flush, four-state reset, the floorplan check and
the hand-off check passed on the final database, and their bad-input
targets failed as they must.

Rebuild from a fresh clone
--------------------------

A fresh clone, with its build folder empty, ran synthesis to global route at
commit 12396a1. Its global-route database placed every one of its 66,305
instances where run r10's did, with the same master and orientation.
``make signoff`` was started in that clone after pulling commit ee7d940,
which rebuilt nothing before detailed route. While it ran, the clone was
pulled up to d825562 for the fill, final-netlist and clock-report fixes
above. Its detailed route took 4,912 s and also ended with 0 markers.
The first ``make signoff`` stopped at the old clock-report rule, which
deleted the report on the R11 miss. A second ``make signoff`` at d825562
rebuilt nothing before that report and ran to the end.

The clone's final DEF equals run r10's line for line, apart from its header
date. Its Verilog netlist is identical. Its GDS differs only in the date
stamps of the library record and the 150 structure records. Its sign-off
run gave ``SIGNOFF OPEN``: 27 checks passed, among them ``record``, whose 16
figures lie within 2% of ``runs/signoff.csv``. ``clocks`` and ``electrical``
are open on their ``signoff/pending`` rows. The project's checks behind
it passed: scan flush and four-state reset, with their bad-input targets
failing as they must, ``final-floorplan`` and ``final-vt``. The exception
was ``clock-final``, which failed on banks 0 and 4 as in run r10, so
``make signoff`` ended with exit status 2.
