r03: placement at two lanes
===========================

The same flow at two lanes (commit 8eafec6), 8 threads, about 8.5 minutes to
the placed database.

.. code-block:: text

   Outline: cells 6552 um2, macros 11236 um2, core 215.35 x 180.36 um, utilization 45.8%
   worst slack max -29.49 ps, tns max -13242.96 ps
   Total          4758071        904284           19.01%             0 /  0 /  0
   Channel use: west 16.0%, east 35.0% of the rows between the columns

.. list-table:: Failing endpoints by the units they cross
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Levels
     - From, to
   * - -29.5
     - 3
     - 10
     - write queue head pointer to the banks' ``wd_in``
   * - -25.8
     - 923
     - 29
     - write queue slot valid bits to the banks' ``wd_in``
   * - -15.7
     - 70
     - 30
     - write queue slots to the load unit's beat FIFO
   * - -14.9
     - 6
     - 26
     - inside the sequencer

Placed timing is within 5% of the period (the bar is -44 ps), so the trial
netlist meets its target. The paths are still the grant cycle's: the head
pointer fans out through four buffer stages to pick the queue's head word,
and the slot valid bits decide the grant, which then selects each bank's write
data. After the clock tree these paths lose another 85 to 100 ps, because the
SRAM clock arrives that much earlier than the registers' (R11), so the grant
cycle is reworked next: the queue's head word in a fixed register and the
pin multiplexers selected from registered state.
