r01: first synthesis and the lane count
=======================================

The first synthesis of the whole block (flow/synth.tcl, delay mapping onto
LVT and SLVT at 888.8 ps) gave 77,052 cells at four lanes, against the
planned 50,000. The datapath alone was about 41,700 cells in its own trial
synthesis, so the lanes carry most of the size. We synthesized the same RTL
with ``LANES = 2`` in ``blt_pkg`` and got 52,827 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Chip area (um2)
     - Cell area without SRAMs (um2)
     - Flops
   * - 4
     - 77,052
     - 20,324
     - 9,317
     - 9,385
   * - 2
     - 52,827
     - 17,555
     - 6,548
     - 8,019

Two lanes come nearest the planned size, so ``LANES`` is 2. Throughput
follows at two destination pixels a clock, and the sustained figure is counted
against two. The cell area at two lanes (6,548 um2) stays above the 5,100 um2
below which the plan's two-high macro columns no longer fit in a 46% outline.
A delay map costs about 10% more cells than an area map, and that is kept,
because it gained about 60 ps on the same RTL.
