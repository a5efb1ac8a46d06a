r16: release 1.1, to SIGNOFF PASS at 54.1 mW
=============================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
37bcfd9, on 8 threads, followed by ``signoff run signoff/blt.toml --release``
on the same build. It holds the bank clock gates and the store's head
register (commit 14f18d1), the tree without gated subtrees or dummy loads
(run r14) and the ECO route that copies held M2 and M3 shapes into
obstructions (run record e04). Up to the ECO it repeats run r15, which
stopped in the old ECO stage.

The whole build took 1 hour 50 minutes, 27 minutes of it in detailed route
(1,600 s and 24.8 GB, slowed by a CI run beside it; r15 took 1,291 s) and 24
minutes in the ECO stage. The ECO's repair changed 210 nets. Its first route
pass left 51 of the router's markers and 18 of the checker's between nets,
on 20 nets, and the second pass routed those 20 with no marker left.

Global route left no overflow, and after repair on the guides setup was
+2.6 ps and hold +4.2 ps, as in run r14::

   Global route overflow: 0 (horizontal 0, vertical 0)

Sign-off
--------

::

   figures: ... power_mw=54.135 period_ns=0.8888 setup_slack_ns=0.028739 hold_slack_ns=0.00445 ...
   SIGNOFF PASS blt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power goal (``power_mw`` at most 64) passed among the 3 items of
``goals``. Every project check in ``make signoff`` passed, and every one of
their bad inputs failed as it must, the new ones included:

::

   PASS dangling_cells: no output drives nothing in 6_final.odb (56583 cells checked)
   output_drivers: 235 outputs of build/blt/synth.v, 233 driven by a flop (233 through buffers or inverters only), 2 tied as the interface allows, 0 by other logic
   the bench rejected the late bank clock enable, as it must
   bank_clock_activity rejected the missing clock pin, as it must

The worst setup path at SS runs from the group pipe's weight register into an
east lerp's carry register (+28.7 ps), followed by the writer's address into
the backend's write FIFO and its held gate's enables (+29.5 to +31.1 ps). The
store outputs, release 1.0's worst path at +13.7 ps, are no longer near the
top. The worst hold at FF is +4.45 ps, on the tracker's resolve stage into
its attachment format registers (a scan-shift neighbour pair at 4.7 ps
follows).

Power
-----

The gated bank clocks carry the gated activity in sign-off's power run
(``make bank-clock-activity``, from the workload run on the final netlist):

::

   bank  clk transitions/s  edges per clk edge  ce_in high  gate GCLK transitions/s  macro internal mW
      0          3.971e+08               0.176       0.145                3.971e+08              0.539
      2          4.135e+08               0.184       0.153                4.135e+08              0.562
   macro internal power, all banks: 4.410 mW

.. list-table:: Sign-off power at TT on the workload run
   :header-rows: 1

   * - Group
     - Release 1.0 (run r13)
     - Release 1.1 (this run)
   * - Total
     - 79.9 mW
     - 54.1 mW
   * - Banks (3 mW each by the specification, plus the Liberty)
     - 49.6 mW
     - 29.7 mW
   * - Bank clock energy in the Liberty
     - 24.3 mW
     - 4.4 mW
   * - Clock network
     - 12.5 mW
     - 6.8 mW
   * - Combinational
     - 11.8 mW
     - 11.6 mW
   * - Flops
     - 6.0 mW
     - 6.1 mW
   * - Leakage
     - 1.1 mW
     - 1.1 mW

Clock tree
----------

.. list-table:: ``make clock-final`` on the extracted final database
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r13)
     - Release 1.1 (this run)
   * - Clock cells from the pin
     - 3,713 (2,410 buffers, 617 dummy inverters, 686 ICGx2)
     - 1,331 (379 buffers, 952 ICGx4)
   * - Register mean insertion at SS / TT / FF
     - 331.8 / 248.3 / 201.9 ps
     - 358.7 / 273.6 / 225.0 ps
   * - Register skew at SS / FF
     - 63.7 / 39.3 ps
     - 49.0 / 36.2 ps
   * - Port register skew (sign-off)
     - 35.4 ps
     - 22.7 ps
   * - Worst clock slew at TT (sign-off)
     - 19.0 ps
     - 31.3 ps
   * - Banks ahead of the register mean at FF
     - 55.8 to 67.5 ps
     - 51.1 to 64.1 ps
   * - ``clk`` pin capacitance in the SS model
     - 14.39 fF
     - 2.88 fF

The insertion grew by about 27 ps at SS because the register tree is faster
than the bank branches that now end in a gate, and the root delay is sized so
that the farthest bank still leads by 45 ps at FF.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, placed cells
     - 52,199 and 56,577
   * - Utilization at floorplan, final
     - 46.05%, 49.7%
   * - SLVT share
     - 5.9% (3,311 SLVT, 50,925 LVT, 2,341 RVT)
   * - Wire
     - 557,840 um
   * - Static IR drop
     - 0.93% (6.5 mV)
   * - Keep-out
     - 0 cells and 0 supply shapes on M1 to M5 in the hole; 119 nets over it
       on M6 and 22 on M7
   * - Scan
     - 16 chains of 525 or 526 flops, each flushed
   * - Mutants
     - 29 of 30 and 18 of 20 in control

Three mutants survive: a grant stuck at 1 where the group pipe takes
``request_valid && request_grant``, the sequencer's ``request_valid``
inverted in a held window's load, and the tracker's ``window[e] == 4'd1`` term
(the known one of run b02). The locked testbench could not be extended for
them, and they were not analysed further.
