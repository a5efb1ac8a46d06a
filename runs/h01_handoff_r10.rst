h01: hand-off views of run r10 rebuilt
======================================

We rebuilt the hand-off views from run r10's final database with the scripts
of this change, on a copy of its 6_final files (``make handoff`` with
``-o build/blt/6_final.odb``, so no earlier stage ran).

The first abstract was written with ``write_abstract_lef
-bloat_occupied_layers``, which obstructs every used layer over the whole
block, the monitor keep-out included, so the core could neither place the
monitor's metal in the hole nor see a free track above it. The abstract is now
the tool's exact-shape abstract with its obstructions below M6 replaced by the
die less the keep-out. The check confirms it on the layout and the GDS:

.. code-block:: text

   PASS keepout_open_M3: LEF open over 76.560 90.438 100.560 114.438
   PASS obstructed_M3: LEF obstructs the die outside the keep-out
   PASS covered_M6: 21172 layout shapes, 0 areas outside the LEF's shapes
   PASS gds_keepout_M3: 0 GDS shapes inside 76.560 90.438 100.560 114.438

Rewriting the model sessions showed that the first timing models counted the
SDC's outside port loads as the block's own. Those sessions read the
functional SDC with ``set_driving_cell`` overridden, which removed the
drivers as intended, but each input's capacitance held its 5 or 10 fF of
outside load and each clock-to-output was computed with that load on top of
the table's. Read from the SDC that the tool writes, less its
``set_driving_cell`` lines, the loads no longer enter the model. We did not
find out which line of the functional SDC makes the difference.

.. list-table:: SS model of run r10
   :header-rows: 1

   * - Figure
     - First model
     - Model from the written SDC
   * - ``clk`` capacitance
     - 7.77 fF
     - 2.77 fF
   * - ``ld_valid`` capacitance
     - 16.29 fF
     - 6.29 fF
   * - ``cmd_ready`` clock-to-output at 1.44 fF
     - 491.8 ps
     - 477.5 ps
   * - ``ld_req_valid`` clock-to-output at 1.44 fF
     - 548.9 ps
     - 521.2 ps

OpenSTA on the hand-off netlist, SPEF and SDC gave, as estimates because of
the SRAM's typical-only view:

.. code-block:: text

   PASS timed_ss: 0 warnings, 0 unannotated loaded nets, 0 constraint problems; worst setup 7.42 ps (TNS 0.00), worst hold 6.56 ps (TNS 0.00)
   PASS timed_ff: 0 warnings, 0 unannotated loaded nets, 0 constraint problems; worst setup 178.85 ps (TNS 0.00), worst hold -0.06 ps (TNS -0.06)

The FF hold miss is ``scan_in[7]`` into the first register of chain 7, with
the minimum input delay of 0 ps at the mean clock arrival. Sign-off, with its
own extraction, gave +0.24 ps there. The check reports slack and leaves the
verdict to sign-off.

Each new part of the check was seen to fail once. The bad-input targets
rejected an SS model without ``cmd_valid``, an abstract obstructed over the
hole on M3 and an empty FF SPEF. One run by hand, on views with four faults
(a LEF 0.04 um short with one M7 rectangle removed, a physical netlist
without one tap cell, and an SDC that sources a file), gave:

.. code-block:: text

   FAIL lef_size: SIZE 220.320 x 186.800 um, die 220.320 x 186.840 um from 0.000 0.000
   FAIL covered_M7: 4068 layout shapes, 1 areas outside the LEF's shapes, such as 194.432 23.541 to 194.464 23.787
   FAIL gds_outline: GDS outline 0.000 0.000 220.320 186.840, LEF 0.000 0.000 220.320 186.800
   FAIL netlist_blt_physical.v: 625665 cells, 1 cell types off {TAPCELL_ASAP7_75t_L 5424 of 5425}; ...
   FAIL sdc_alone: 2220 lines, 1 not plain SDC {2220: source /opt/signoff/sdc.tcl}
   check_handoff: 5 failed

Not checked: the OpenSTA timing, the KLayout reading and the missing-keep-out
branches were not given a bad input of their own. The GDS still holds one
24 x 24 um shape over the keep-out on layer 31/0, which the kit's layer map
does not name. It is the placement blockage, which the final stage's KLayout
technology asks for on a layer that its map leaves out. Sign-off's DRC of run
r10 passed with it, but the core will see it.
