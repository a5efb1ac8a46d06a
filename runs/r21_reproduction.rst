r21: release 1.2 rebuilt from a later commit
============================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit f44dfeb beside the project's folder, on 8 threads. Between release
1.2's commit a9556e6 (run r20) and f44dfeb only the project's checks were
rewritten to share three procedures, ``make final-stages`` was added, and
the documents changed; no flow stage, constraint or RTL file changed.

The build came out the same as run r20's: the final netlist is the same
file byte for byte, the SS SPEF differs only in its header's date, and the
GDS only in its 876 bytes of structure time stamps. The clock report gave
the same insertion (350.4 ps at SS, 218.6 ps at FF) and skew. Sign-off gave
SIGNOFF PASS for both configurations with the same figures, and the 32 rows
it wrote to ``runs/signoff.csv`` equal run r20's::

   blt:      power_mw=54.147 period_ns=0.8888 setup_slack_ns=0.094134 hold_slack_ns=0.00499
   SIGNOFF PASS blt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   blt_1250: power_mw=57.337 period_ns=0.8 setup_slack_ns=0.005334 hold_slack_ns=0.00499
   SIGNOFF PASS blt_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check of ``make signoff`` passed again with the refactored
scripts (floorplan and pin boxes, abstract footprint, insertion bound, scan
flush, four-state reset, shift timing, hand-off views, SLVT share, registered
outputs, cells with no load, bank clock activity), each bad input failing as
it must, and both release runs (``--release``) gave SIGNOFF PASS with 29
checks. The whole command took about 2 hours 30 minutes.
