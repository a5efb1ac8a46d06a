r02: first placement, four lanes
================================

The first run of the whole flow to a legal, scan-stitched placement was made
at four lanes, before the lane count was set. It took 12 to 15 minutes on 8
threads.

.. code-block:: text

   Synthesis       75,331 cells, 9,074 um2 of cells, 9,379 flops, 106 clock gates
   Core            230.26 x 191.16 um, 46.14% utilization at floorplan
   worst slack max -105.3 ps, tns max -92.0 ns
   Global route estimate: 0 overflow, 20.8% usage, M2 30.6%

The failing paths all end at the banks' pins. They start at the store unit's
request registers and at the write queue, and run 28 to 33 logic levels
through the grant and the pin multiplexers into ``addr_in`` and ``wd_in``.
The plan budgets about 200 ps for the write data to reach the banks, and this
RTL spends about 840 ps.

Two things followed. The lane count went to two (see r01), which shortens
every wire in the centre, and the grant cycle was marked for a rework so that
the write data and address do not wait for the grant decision.
