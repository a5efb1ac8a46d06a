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
