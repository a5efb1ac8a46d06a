r05: placement with registered bank selects and one writer
==========================================================

Two RTL changes followed r04. Each bank's write-data and address selects
became registers loaded from next-state values, four copies per bank for the
write data (commit 5c11d9f), and the load beats and backend writes now reach
the banks through one writer register that the command side fills a cycle
ahead (commit 168bb9e). This run is at 168bb9e, 8 threads, about 10 minutes
to the placed database.

.. code-block:: text

   worst slack max -1.45
   tns max -8.71
   Total          4755441        923875           19.43%             0 /  0 /  0
   PASS vt_share: SLVT 2024, LVT 50808, RVT 163 of 52995 cells: SLVT 3.8% (limit 32.0%)
   PASS utilization: 45.76% at floorplan (46 +- 0.5)
   PASS keepout_cells: 0 cells inside
   PASS scan_chains: 16 chains of 511 512 flops, 0 flops unchained

   u_control.u_store.format[0]$_DFF_P_/QN  g_bank[3].u_sram.u_macro/ce_in   136.57
   u_control.writer_address[0]$_DFF_P_     u_control.u_backend.u_writes.entry[140]$_DFF_P_/D   -1.5

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Cells after synthesis
     - 52,982
     - 52,253
   * - WNS at placement (ps)
     - +2.5
     - -1.5
   * - TNS at placement (ns)
     - 0.0
     - -0.009
   * - Worst slack into a bank pin (ps)
     - +9.3 (after r04's report) and +20.7 (at 5c11d9f)
     - +136.6
   * - SLVT share of placed cells
     - 4.0%
     - 3.8%

The point of the change is the slack into the banks. It grew from about
10 to 137 ps, which leaves room for the SRAM clock to arrive 85 to 100 ps ahead
of the registers (R11) once the tree is built. The worst path of the block is
now a register path inside the command side, from the writer's address back
into the backend FIFO's clock-gate enable through the grant, 1.5 ps short
with ideal clocks. That is within the 5% that the trial netlist allows, and
it is the next thing to shorten: the grant returns into the command side late
in the cycle.

Not checked in this run: hold, the clock tree and anything after it.
