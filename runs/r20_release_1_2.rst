r20: release 1.2, both grades signed off on one build
=====================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit a9556e6 beside the project's folder, on 8 threads: the build of run
r19 (clock buffers held out of repair) with the hold on those buffers
cleared after each repair. It built the design in 77 minutes of stage time
(detailed route 1,526 s and 24.9 GB; the ECO stage routed twice, then found
nothing to route), ran sign-off for ``blt`` at 888.8 ps and ``blt_1250`` at
800 ps on that one build, then the project's checks, then ``--release`` for
both configurations.

The build repeated run r19 exactly up to the ECO stage: register mean
366.5 ps at SS and 227.3 ps at FF after the bank stage, -28.9 ps after the
tree stage's repair, -25.1 ps at global route after repair, -4.9 ps routed
and extracted, and +4.3 ps after the ECO's repair (2 cells resized, 132 hold
buffers), each in the flow's own timing. The fill stage then connected
every supply pin.

::

   blt:      power_mw=54.147 period_ns=0.8888 setup_slack_ns=0.094134 hold_slack_ns=0.00499
   SIGNOFF PASS blt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   blt_1250: power_mw=57.337 period_ns=0.8 setup_slack_ns=0.005334 hold_slack_ns=0.00499
   SIGNOFF PASS blt_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   insertion at slow: 350.4 ps, release 1.1 358.7 ps, -8.3 ps
   insertion at fast: 218.6 ps, release 1.1 225.0 ps, -6.4 ps

The release runs (``signoff run --release``, side by side on 7 threads
each) both gave SIGNOFF PASS with 29 checks, ``record`` (18 of 18 figures
against the ones this run wrote) and ``lock`` (0 of 3 locked files changed)
among them. At a release the directed bench does not count, so the control
mutants stood at 18 of 20 (90%) there and at 19 of 20 in the plain runs.
The whole command took 2 hours 26 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r16)
     - Run r18
     - This run
   * - Setup at SS, 888.8 ps / 800 ps
     - +28.7 ps / -60.1 ps
     - +96.8 ps / +8.0 ps
     - +94.1 ps / +5.3 ps
   * - Hold at FF (both modes)
     - +4.45 ps
     - +5.01 ps
     - +4.99 ps
   * - Power at 1.125 GHz / 1.25 GHz
     - 54.1 mW / not run
     - 54.1 mW / 57.3 mW
     - 54.1 mW / 57.3 mW
   * - Register insertion at SS / FF
     - 358.7 / 225.0 ps
     - 326.9 / 211.4 ps
     - 350.4 / 218.6 ps
   * - Register skew at SS / FF
     - 49.0 / 36.2 ps
     - 78.1 / 51.0 ps
     - 67.8 / 54.4 ps
   * - Port register skew at SS
     - 22.7 ps
     - 39.1 ps
     - 37.4 ps
   * - Banks ahead of the register mean at FF / SS
     - 51.1 to 64.1 / 78.0 to 106.1 ps
     - 49.7 to 56.7 / 65.7 to 87.9 ps
     - 51.7 to 61.0 / 75.4 to 94.9 ps
   * - Clock tree cells
     - 1,331
     - not read
     - 1,311 (368 buffers, 943 ICGx4)
   * - SLVT share
     - 5.9%
     - 7.6%
     - 8.3% (4,771 of 57,362 cells)
   * - Static IR drop at 1.125 GHz / 1.25 GHz
     - 0.93% / not run
     - not read / 1.02%
     - 0.89% / 0.97%

The register skew at SS is 18.8 ps above release 1.1's, and the port
register skew 14.7 ps above. Read on this run's final database: below the
root delay chain the tree splits into the gated tree (``clkbuf_0_clk``,
7,981 flops behind 935 clock gates) and the ungated register tree behind
three more delay buffers (``clkbuf_0_clk_regs``, 422 flops). The latest port
register at SS, the store head's ``head_data[64]`` at 387.7 ps, sits behind
the head's clock gate on the gated tree. Why the spread grew against run r16
was not analysed, since run r16's database is not at hand on this machine.
The port registers' spread stays 2.6 ps inside the 40 ps that 5% of 800 ps
allows.

Power against release 1.1 (review row S3), sign-off's power run on the
workload at TT:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1, 1.125 GHz (run r16)
     - This run, 1.125 GHz
     - This run, 1.25 GHz
   * - Banks (macros)
     - 29.7 mW
     - 29.7 mW
     - 30.2 mW
   * - Clock network
     - 6.8 mW
     - 6.7 mW
     - 7.4 mW
   * - Combinational
     - 11.6 mW
     - 11.8 mW
     - 13.1 mW
   * - Flops
     - 6.1 mW
     - 6.1 mW
     - 6.7 mW
   * - Leakage
     - 1.1 mW
     - 1.1 mW
     - 1.1 mW
   * - Total
     - 54.1 mW
     - 54.1 mW
     - 57.3 mW

From 1.125 to 1.25 GHz on this build the banks rose by 0.5 mW, the clock
network, combinational logic and flops together by 2.6 mW (24.6 to
27.2 mW, 10.6%, against a clock 11.1% faster), and leakage not at all.

Drop-in against release 1.1: the die, core and all 612 signal pin boxes
equal release 1.1's table (``make final-floorplan``; the pin boxes written
from this run's final database by ``scripts/pin_reference.tcl`` equal
``flow/release_1_1_pins.tsv`` line for line), the bank places and the
generated pin and bank tables differ from run r16's only in the run's name,
the abstract's size and signal pin boxes pass ``make lef-footprint``, and the
insertion is within the 10 ps bound at SS and FF.

Setup on the final database by pipeline stage at SS, extracted, in the
flow's own timing (``make final-stages`` on this run's database, at 800 ps;
endpoints counted under +30 ps)::

   stage        endpoints   worst ps
   A0                 15       15.9
   A1                  0      220.5
   G1                  0      131.8
   G2                  0       53.0
   F1                  0       38.9
   F2                  0       54.2
   F3                  0      150.6
   W                   0       40.7
   write               0       43.7
   ports              20        5.3   st_ready -> u_control_u_store_u_beats_u_head_gate_u_icg_split1/ENA
   gate enables       33        7.1   u_control.writer_address[1] -> u_control_u_backend_u_writes_g_entry1_u_gate_u_icg_split2/ENA
   control             8       24.3

``make route-markers`` on this run's routed database (``5_2_route.odb``):
625 checker markers, 50 at or above the rule and 575 inside the net's own
metal, none a fault in the drawn metal.

Report excerpts
---------------

From run r20 (commit a9556e6). Worst paths, from sign-off of ``blt_1250`` at
800 ps::

   setup/func/SS        +5.3 ps   st_ready -> u_control_u_store_u_beats_u_head_gate_u_icg_split1/ENA
   output_setup/func/SS +22.6 ps  u_control.u_store.st_tile[8]$_DFF_P_/QN -> st_tile[8]
   hold/func/FF         +5.0 ps   u_control.u_tracker.g_entry[1].payload_value[82]$_DFF_P_/QN -> u_control.u_tracker.g_entry[0].payload_value[82]$_DFF_P_/SI
   port_skew/func/SS    37.4 ps   u_control.u_store.u_beats.head_data[64]$_DFF_P_/CLK at 387.7, mean 350.4 (at most 40)

Global route congestion (``reports/global_route.rpt``)::

   Total          4468112        969018           21.69%             0 /  0 /  0

Utilization 46.05% at floorplan and 49.87% final (sign-off
``utilisation_pct``). Keep-out (``make final-floorplan``)::

   PASS keepout_placement: 24 um hard blockage centered at 88.646 101.574 wanted, found centers {88.646 101.574}
   PASS keepout_cells: 0 cells inside

Vt mix (``make final-vt``)::

   PASS vt_share: SLVT 4771, LVT 50242, RVT 2349 of 57362 cells: SLVT 8.3% (limit 32.0%)

Clock (``make clock-final``)::

   corner       min_ps    mean_ps     max_ps    skew_ps
   slow          322.5      350.4      390.3       67.8
   fast          198.4      218.6      252.8       54.4

.. figure:: images/final_r20.png

   Final routed database of run r20 (commit a9556e6).
