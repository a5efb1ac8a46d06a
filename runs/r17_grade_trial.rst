r17: release 1.1 at 800 ps, to global route
===========================================

Before any full build of the 1.25 GHz grade we took release 1.1 as it was to
global route with the flow closing at 800 ps, on 8 threads (4 from the tree
on). The tree was the working tree of commit 5d6ee3c before the bank trim:
release 1.1's RTL and flow with the period set to 800 ps in synthesis, the
SDC and repair, and the outline fixed at release 1.1's. The stage report
(``scripts/stage_slack.tcl``, sourced by the global route stage) sorts every
setup endpoint by the pipeline stage of its capturing register, with a macro
pin counted as A1 when the path starts in the blit and as a write when it
starts in the write queue, the writer or the backend.

We also timed release 1.1's own final database (run r16, extracted SS
parasitics) at 800 ps, to see what the layout that was closed at 888.8 ps
leaves: -60.1 ps, or its +28.7 ps less the 88.8 ps.

Results
-------

Counts are endpoints under +30 ps. The worst slack of every stage is given
even where it is positive.

.. list-table:: Setup at SS at 800 ps, worst slack in ps (endpoints under +30 ps)
   :header-rows: 1

   * - Stage
     - r16 final, extracted
     - This run, global route before repair
     - This run, after repair on the guides
   * - A0 (sequencer, group pipe, arbiter)
     - -40.3 (179)
     - -56.5 (134)
     - -7.8 (58)
   * - A1 (grant to macro pins)
     - +47.4 (0)
     - +159.6 (0)
     - +83.1 (0)
   * - G1
     - +115.3 (0)
     - +142.1 (0)
     - +141.9 (0)
   * - G2
     - -30.0 (103)
     - -11.2 (47)
     - +2.6 (31)
   * - F1
     - -60.1 (48)
     - -49.8 (45)
     - +11.4 (17)
   * - F2
     - -32.4 (19)
     - -35.5 (24)
     - +11.9 (8)
   * - F3
     - +140.0 (0)
     - +121.0 (0)
     - +121.0 (0)
   * - W (merge, write queue)
     - -17.3 (20)
     - +35.1 (0)
     - +35.1 (0)
   * - write (queue and writer to macro pins)
     - -14.7 (1)
     - -17.0 (9)
     - +3.7 (4)
   * - ports
     - -41.1 (64)
     - -12.5 (77)
     - -0.1 (70)
   * - gate enables
     - -58.0 (137)
     - -61.5 (140)
     - -5.9 (82)
   * - other macro pins (store reads, load writes)
     - -28.8 (16)
     - -32.7 (9)
     - +40.3 (0)
   * - control
     - -59.3 (211)
     - -51.7 (95)
     - +7.0 (58)

::

   worst slack max -61.52   (before repair)
   tns max -6320.08
   worst slack max -7.78    (after repair)
   tns max -71.73
   worst slack min 5.01
   Global route overflow: 0 (horizontal 0, vertical 0)

Release 1.1 at global route read -24.4 ps before repair and +2.6 ps after,
at 888.8 ps. Synthesis at 800 ps gave 52,207 cells (52,199 at 888.8 ps), and
the floorplan's utilization stayed 46.05%. Repair took SLVT from 5.9% to
8.2% of the cells (4,670 of 56,997), by slack. Global route took 592 s.

What it decided
---------------

No stage misses by more than 8 ps after repair on the guides, and release 1.1
gained 26 ps from global route to sign-off. A1 has 83 ps to spare at 800 ps,
where the plan had estimated -20 to -30 ps from run r12's +58.9 ps at
888.8 ps. Its worst paths start at the arbiter's own registers
(``writer_ahead`` and the bank select copies); we did not trace why they
gained on r12. No register was added
and no RTL changed: the worst paths left (the sequencer's intake job into the
prepared start, a tracker format bit into the backend's held-write gates, and
``st_ready`` into the store's head gate) are repair work, and ``cpl_ready``
into the token FIFO does not appear under +30 ps.

The banks led the register mean by 53.8 to 68.1 ps at FF after the bank
clock stage, up to 23 ps more than the 45 ps they need, and that lead is
taken from the write and macro pin paths above (-17.0 and -32.7 ps before
repair). The bank stage now trims each branch by its tap buffer's strength
toward 54 ps at FF. On this run's tree database that gave 54.1 to 58.8 ps at
FF (83.3 to 97.4 ps at SS, against 92.3 to 119.8), with the register mean
unchanged at 360.2 ps at SS and 220.3 ps at FF. A first try that also moved
the rounds' goal to 54 ps chose taps on the root delay net, whose loads then
slowed the whole register tree by 23 ps at FF, which breaks the drop-in
insertion delay, so the taps stay where a 58 ps goal puts them.

Not checked here: hold after detailed routing, power, and the stages past
global route. The full build is run r18.
