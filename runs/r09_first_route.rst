r09: first detailed route of the current design
===============================================

The flow ran from synthesis on the scripts of commits 610df17 to d37b55b:
synthesis that keeps every RTL register (R22), the clock gate split (R21),
the bank branches with a common root delay (R20), repair at the tree and at
global route, then detailed route on 8 threads. The earlier stages were made
at 610df17 and global route was run again at d37b55b, after the first try
exited before writing its database (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 89 s
     -
     - 53,401 cells
   * - floorplan to placement
     - 485 s
     -
     - core 216.000 x 180.360 um, 45.95%, chains of 527 and 528 flops
   * - tree, bank branches, repair
     - 778 s
     - 1.6 GB
     - WNS -36.1 ps, TNS -0.33 ns, hold +3.8 ps
   * - global route and repair
     - 1,499 s
     - 2.6 GB
     - 0 overflow, WNS -16.5 ps, TNS -0.14 ns, hold +1.4 ps
   * - detailed route
     - stopped by its 150-minute limit
     - 26.6 GB
     - not written

The banks came out 48.1 to 88.0 ps ahead of the register mean at FF and
82.9 to 142.4 ps at SS after the branch stage, so every bank meets R11 at
placement parasitics. Bank 5 took its branch straight from the clock port
and is far earlier than the 53 ps aimed at, because no tap in four rounds
came closer. At global route the worst paths were the sequencer's start
position (intake_job to prepared_start_u, -16.5 ps), the inputs cmd_valid
and st_ready into clock gate enables (-7.5 ps), and 25 slew violations on
the sequencer's prepared lane offsets (up to 450 ps against 320).

The first global route run exited with status 1 after its timing report,
and make deleted its database. The message was lost inside the report's
redirection. Reports now catch their own failures, and the stage writes its
database before the last report. The second run passed.

Detailed route is the open problem. The router's own progress lines, read
from the running process because its log file is written in 8 kB blocks,
show the initial route taking 74 minutes and leaving 1,357 violations, and
the first repair iteration at 1,215 violations after 28 minutes:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 14619 violations.
       elapsed time = 00:03:17, memory = 24079.88 (MB).
       Completing 100% with 1357 violations.
       elapsed time = 01:13:43, memory = ...
   Start 2nd optimization iteration.
       Completing 80% with 1215 violations.
       elapsed time = 00:27:39, memory = ...

The via summary shows 346k up-vias on M2 against 76k on M3, so most of the
work sits on M1 to M3, where the cells' pins, the followpin rails and the
stacked grid vias from M2 to M5 every 5.4 um all lie. The next try should
judge the M2 to M5 grid connection and the M2 and M3 adjustments at global
route first (wider M5 strap pitch, or vias only on every second rail), and
write the router's progress to its own unbuffered log.

Not done in this run: ECO, fill, GDS, extraction, the final timing reports,
the full sign-off run, the scan flush and four-state reset simulations on a
routed netlist, and `make signoff` from a clean checkout (started at
67b8c6e and stopped at its own detailed route, to leave memory to this run).
