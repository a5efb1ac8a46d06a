r24: the load repair alone, a trial build
=========================================

This run was ``make final handoff`` in the working checkout, on 8 threads,
with the load flush repair and the context field in ``rtl/`` but without the
four-lane repair (the working tree between commits c6c63e4 and 1ea08ce).
Synthesis gave 52,268 cells, detailed route ended with 0 violations, global
route read -16.8 ps at 800 ps after repair, and the ECO stage found no setup
violation in the flow's own timing.

The four-lane repair then changed ``rtl/blt_arbiter.sv``,
``rtl/blt_write_queue.sv`` and ``rtl/blt_blit.sv``. Its two-lane logic is the
same before technology mapping, but the mapped netlist differs, so the
release was built again from the final RTL (run r25) rather than from this
database. The run was not signed off.

Its final netlist served one check: ``scripts/reset_x.tcl`` with the flush
tag's flops starting at a random known value passed on it (every control
output known after reset, and with ``rst_n`` high from edge 2, the flush
request moved at edge 7 and its beat was taken at edge 8). Later, a ``make reset-x`` in the same checkout found the
RTL newer than this run's synthesis and rebuilt the folder up to detailed
route before it was stopped, so the folder no longer holds this run's
earlier stages. Nothing else from this run is used.
