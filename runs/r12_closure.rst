r12: the closure run, from a clean clone to sign-off
=====================================================

This run takes the RTL after the review's cases D1 to D3 and the removal of
the constant registers (commit a57ade6), with the outline, tie cell, leaf
buffer and bank branch changes of run r11, through ``make signoff`` in a
clean clone. Three starts stopped at or after the clock tree, each on a
cause in the RTL or the tree script. The fourth, at commit a962e18, went to
GDS.

Starts that stopped
-------------------

The first start (commit 11678c9) kept the store and load beat buffers'
handshake out of their clock gates and let it select each entry's next
value through a hold multiplexer. The gated entry registers are clocked
about 70 ps ahead of the reference that the port budgets count from, so the
path simply moved from the gate's enable to the registers' D inputs and got
longer on the way::

    st_ready (input)   u_control.u_store.u_beats.entry[281]$_DFFE_PP_/D   -20.08
    worst slack max -20.08, tns max -1351.77        (after the tree)

The second start (commit fdf672b) formed each entry's possible next values
from registers first and let the handshake pick one at the end. Synthesis
folded the pick back into the decode, and the tree stage gave -14.82 ps and
-1,674 ps of TNS, with 157 store entries failing from ``st_ready``, seven
load entries from ``ld_valid`` (-6.1 ps) and the command decoder's clock
gates from ``cmd_valid`` (-5.1 ps).

The cure was structural. The command, load and store beat buffers are now
pointer FIFOs (``rtl/blt_port_fifo.sv``): the free entry at the write
pointer takes the port's data on every clock while there is room, a push
only moves the write pointer, and the head is read through a multiplexer at
the read pointer. The late valid or ready then reaches a few pointer and
count registers instead of every data bit. The bench gave the same results
cycle for cycle as before the change (998 permille on the workload).

The third start (commit 382e669) stopped in the tree stage with
``Error: cts.tcl, 238 invalid command name "NULL"``. The builder had left a
dummy load buffer, ``clkload12``, that drives nothing, and the walk of the
ungated tree followed its output. The walk now passes over such a buffer
with a warning (commit 7ef7b3e).

Clock tree and global route
---------------------------

.. list-table:: Before routing, commit a962e18
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 51,645
   * - Utilization at floorplan
     - 45.85%
   * - Tie cells after placement
     - 2 (``cpl_token[3:2]``), each driving only its port
   * - Setup at placement, ideal clock
     - +2.38 ps
   * - Registers on upper tree nets given a leaf buffer
     - 0
   * - Register clock-pin slew, worst
     - 26.7 ps at TT (8,949 pins), limit 60
   * - Register arrivals at SS
     - 312.9 / 350.4 / 376.2 ps (min / mean / max)
   * - Bank clock lead at FF
     - 57.3 to 69.4 ps
   * - Setup and hold after the tree and repair
     - +0.80 ps, +4.00 ps
   * - Global route
     - 394 s, 2.6 GB, 652,668 um, no overflow
   * - Setup and hold at global route
     - -12.35 ps (TNS -67.6 ps), +5.00 ps

The worst path at global route runs from a backend write entry into the
held-write clock gates' enables
(``u_control.u_backend.u_writes.entry[136]`` to
``u_control_u_backend_u_held_gate_u_icg_split1/ENA``).

Detailed route, ECO and sign-off
--------------------------------

Detailed route took 4,492 s on 8 threads and 26.0 GB, from 13,797 markers
after the first pass to 1,785, 1,087 and finally 0. On the flow's own
extraction setup was +13.9 ps at SS, but hold at FF was -9.32 ps (TNS
-61.4 ps), on port inputs into registers clocked up to 38 ps after the
reference (``scan_in[8]`` to ``u_blit.u_sequencer.prepared_lane_step[4]``).
A sign-off run on that database failed ``slack`` (hold -9.0 ps at FF, -3.3 ps
at TT) and ``electrical`` (11 clock-gate enables of the store beat buffer at
up to 331 ps against 320), and passed ``routing`` and ``drc``.

The ECO stage (run record e01, made the default by commit d1a887e) repaired
those on the extracted parasitics and routed only the nets it changed: 282
nets lost their wires and 287 were new. Its route took 1,034 s and 22.2 GB,
left 18 markers on 24 nets, and the second pass took them to 0. No register
clock pin needed a buffer of its own.

.. list-table:: Run r12 before and after the ECO stage
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Setup at SS, flow extraction
     - +13.9 ps
     - +13.6 ps
   * - Hold at FF, flow extraction
     - -9.32 ps
     - +3.59 ps
   * - Sign-off ``slack``
     - 32 of 36, hold -9.0 ps at FF
     - 36 of 36, hold +3.6 ps at FF
   * - Sign-off ``electrical``
     - 11 of 13
     - 13 of 13
   * - Sign-off ``routing``, ``drc``
     - pass
     - fail, 19 and 9 corner-spacing markers

The whole sign-off run (``make signoff SIGNOFF_FLAGS=--record``) gave::

    FAIL  routing      4 of 6 items passed
            fail rules/Corner_Spacing/M2: 10 ... _02006_ and _07926_ at 85.165 119.475 um ...
            fail rules/Corner_Spacing/M3: 9 ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL blt (not signed off): 26 passed; failed: routing, drc

The markers lie on nets the ECO routed, next to held wires, which the ECO's
router reads as special nets and does not check for corner spacing. A second
ECO pass that releases the marked nets' neighbours as well is the next
step; it was not run. Clock skew on port paths was 35.4 ps, clock slew 19.0
ps, power 79.9 mW and IR drop 1.03%. The project's checks (scan flush,
four-state reset, shift timing, floorplan, SLVT 5.9%, bank clock offset
55.8 to 67.5 ps at FF, hand-off views) passed on the final database.

Report excerpts
---------------

From run r12's final database (build of commit d1a887e). Worst setup
endpoints at SS on the flow's extraction (``reports/final_timing_slow.rpt``)::

    u_control.u_store.u_beats.read_pointer[0]$_SDFFE_PN0P_/QN  st_data[29] (output)   13.57
    u_control.u_store.u_beats.read_pointer[0]$_SDFFE_PN0P_/QN  st_data[27] (output)   14.92
    u_blit.u_group_pipe.source_format_2[1]$_DFF_P_/QN  u_blit.u_gather_west.taps[59]$_DFF_P_/D   24.90

Global route congestion (``reports/global_route.rpt``, before the ECO)::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        508241   184018     36.21%    0
    M3        771819   242756     31.45%    0
    M4        778986   161472     20.73%    0
    M6        761986   204371     26.82%    0
    Total    4469051   958374     21.44%    0

Utilization and keep-out (``make final-floorplan``)::

    PASS utilization: 45.86% at floorplan (46 +- 0.5)
    PASS aspect: die 221.616 x 184.680 um, 1.2000:1 (core 217.296 x 178.200 um)
    PASS keepout_placement: 24 um hard blockage centered at 88.646 101.574 wanted, found centers {88.646 101.574}
    PASS keepout_cells: 0 cells inside

Vt mix (``make final-vt``)::

    PASS vt_share: SLVT 3500, LVT 52540, RVT 3606 of 59646 cells: SLVT 5.9% (limit 32.0%)

Final utilization from sign-off ``placement`` was 51.3%.
