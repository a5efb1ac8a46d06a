r18: first full build at 800 ps, both grades signed off, insertion 32 ps low
===========================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ca7656e, on 8 threads: the outline and pins fixed at release 1.1's,
the bank trim, and the flow closing at 800 ps. It built the design in 77
minutes of stage time (detailed route 1,629 s and 24.8 GB; the ECO stage
routed twice and then found nothing to route) and ran sign-off for both
configurations on the one build.

Both configurations gave SIGNOFF PASS, and so did both release runs
(``--release``, 28 checks each). The project's checks all passed but
``make clock-final``, which failed on the new drop-in bound: the register
insertion came out 31.8 ps below release 1.1's at SS and 13.6 ps below at
FF, against at most 10 ps. The clone was made outside the project's usual
folder, so sign-off found no lock folder beside it and counted ``lock`` as
not applicable.

::

   blt:      power_mw=54.126 period_ns=0.8888 setup_slack_ns=0.096825 hold_slack_ns=0.005006
   SIGNOFF PASS blt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   blt_1250: power_mw=57.314 period_ns=0.8 setup_slack_ns=0.008025 hold_slack_ns=0.005006
   SIGNOFF PASS blt_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   insertion at slow: 326.9 ps, release 1.1 358.7 ps, -31.8 ps  FAIL, more than 10.0 ps from release 1.1
   insertion at fast: 211.4 ps, release 1.1 225.0 ps, -13.6 ps  FAIL, more than 10.0 ps from release 1.1

Cause
-----

After the bank stage the register mean was 366.5 ps at SS and 227.3 ps at FF,
within the bound. Timing repair after the tree, working at 800 ps, then swapped
ten clock buffers to SLVT: the three root delay stages, the buffer beside the
clock pin, the tree's first BUFx16f and five BUFx12 near the root. No
stage later undid it. In run r16, at 888.8 ps, repair had touched no clock
buffer. The swap moved every register earlier, and the register skew at SS
grew from 49.0 to 78.1 ps, so the port register skew reached 39.1 ps against
the 40 ps that 5% of 800 ps allows.

The flow now marks every clock buffer and inverter as do-not-touch before
each repair (after the tree, on the guides and in the ECO stage). The gates
stay free, since repair buffers the nets into their enables. On this run's
bank stage database the tree stage's repair then left no SLVT clock buffer
and ended at -28.9 ps of setup where it had ended at -49.8 ps. Run r19 is the
build with that change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r16)
     - This run
   * - Setup at SS, 888.8 ps / 800 ps
     - +28.7 ps / -60.1 ps
     - +96.8 ps / +8.0 ps
   * - Hold at FF (both modes)
     - +4.45 ps
     - +5.01 ps
   * - Power at 1.125 GHz / 1.25 GHz
     - 54.1 mW / not run
     - 54.1 mW / 57.3 mW
   * - Register insertion at SS / FF
     - 358.7 / 225.0 ps
     - 326.9 / 211.4 ps
   * - Register skew at SS / FF
     - 49.0 / 36.2 ps
     - 78.1 / 51.0 ps
   * - Port register skew at SS
     - 22.7 ps
     - 39.1 ps
   * - Banks ahead of the register mean at FF / SS
     - 51.1 to 64.1 / 78.0 to 106.1 ps
     - 49.7 to 56.7 / 65.7 to 87.9 ps
   * - SLVT share
     - 5.9%
     - 7.6% (4,348 of 57,244 cells)
   * - Static IR drop at 1.25 GHz
     - 0.93% at 1.125 GHz
     - 1.02%

Setup at global route after repair was -19.9 ps at 800 ps (run r17, from a
slightly different floorplan, read -7.8 ps), and +8.0 ps after detailed
routing and extraction, before the ECO stage. The worst setup path at sign-off
runs from a write queue slot's address into one of the backend's held-write
gates. The die, core and every pin box equal release 1.1's (``make
final-floorplan``), and the hand-off views read back clean.

Not done in this run: ``make lef-footprint``, which came after commit
ca7656e, and ``make route-markers`` on its routed database.

Report excerpts
---------------

From run r18 (commit ca7656e). Worst paths, from sign-off of ``blt_1250`` at
800 ps::

   setup/func/SS  +8.0 ps   u_blit.u_write_queue.g_slot[1].address[2] -> u_control_u_backend_u_held_gate_u_icg_split4/ENA
   output_setup/func/SS +22.3 ps  u_control.u_store.st_tile[26] -> st_tile[26]
   hold/func/FF   +5.0 ps   u_blit.u_write_queue.g_slot[2].data[73] -> u_blit.u_merge.g_pipe[7].data[82]/SI

Global route congestion (``reports/global_route.rpt``)::

   Total          4468112        969071           21.69%             0 /  0 /  0

Utilization 46.05% at floorplan and 49.85% final (sign-off ``utilisation_pct``).
Keep-out (``make final-floorplan``)::

   PASS keepout_placement: 24 um hard blockage centered at 88.646 101.574 wanted, found centers {88.646 101.574}
   PASS keepout_cells: 0 cells inside

Vt mix (``make final-vt``)::

   PASS vt_share: SLVT 4348, LVT 50672, RVT 2224 of 57244 cells: SLVT 7.6% (limit 32.0%)

.. figure:: images/final_r18.png

   Final routed database of run r18 (commit ca7656e).
