r04: placement with the shallow grant cycle
===========================================

The grant cycle was reworked after r03 (commit 027e04a): the write queue keeps
its oldest word in a head register, the ageing state is registered a cycle
ahead, and each bank's write data and address are selected from registered
state. Same flow, 8 threads, about 9 minutes to the placed database.

.. code-block:: text

   Outline: cells 6537 um2, macros 11236 um2, core 215.35 x 180.36 um, utilization 45.8%
   worst slack max 2.49
   tns max 0.00
   Total          4758506        923707           19.41%             0 /  0 /  0
   PASS vt_share: SLVT 2145, LVT 51596, RVT 128 of 53869 cells: SLVT 4.0% (limit 32.0%)
   PASS utilization: 45.76% at floorplan (46 +- 0.5)
   PASS aspect: core 215.35 x 180.36 um, 1.194:1
   PASS keepout_cells: 0 cells inside
   PASS keepout_M1: routing blockage present, 0 supply shapes inside
   PASS pin_sides: 0 misplaced
   PASS scan_chains: 16 chains of 499 500 flops, 0 flops unchained

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Cells after synthesis
     - 52,886
     - 52,982
   * - WNS at placement (ps)
     - -29.5
     - +2.5
   * - TNS at placement (ns)
     - -13.2
     - 0.0
   * - Repair buffers
     - 4,828
     - 4,345
   * - SLVT share of placed cells
     - 7.8%
     - 4.0%

Setup is met at placement with ideal clocks. The margin into the banks is
still small. The worst path into a macro (9.3 ps of slack) runs from the
queue's head valid bit through four gates to each bank's write data select,
which then fans out to 128 multiplexers along the 84 um pin edge of the macro
through a chain of five BUFx2 buffers (450 ps). Once the SRAM clock arrives
85 to 100 ps ahead of the registers (R11), these paths fail, so the next step
registers and replicates each bank's select next to its column. The other
near-critical paths are inside the sequencer's job intake (2.5 ps).
