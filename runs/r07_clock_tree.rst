r07: clock tree on the current placement
========================================

The tree was built on the placed database of r05 (commit 168bb9e) in three
tries, each judged after the tree stage with placement parasitics, before
any repair. The stage scripts are those of commit 264362f, less the clock
gate split, which r08 adds.

The first try (r07) stopped in the bank branches. Its tap search timed one
tap at a time and took about a minute for each, and every branch taken from
the far end of a tree net came out 40 to 80 ps later than its estimate:

.. code-block:: text

   Bank branches: 133 ungated tree nets, arrival goal 126.5 ps at FF
     g_bank\[3\].u_sram.u_macro from delaynet_43_clk: 204.5 ps at FF, estimate 204.8
     round 2: g_bank\[1\].u_sram.u_macro from clk: 160.9 ps at FF, estimate 79.3

Two causes showed in the tree itself. The builder puts the clock gates on a
tree of their own and the 382 ungated registers behind a chain of five
delay buffers, and that chain overshoots. And a bank 250 um from the clock
port needs about 150 ps at FF for its branch alone, while the register mean
is 184 ps, so no tap on the tree can make the far banks 45 ps early.

.. list-table:: Register arrivals at SS by group, tree stage (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Min
     - Mean
     - Max
   * - Ungated, behind five delay buffers
     - 382
     - 320.2
     - 327.3
     - 358.6
   * - Gated, all gates
     - 7,807
     - 277.1
     - 305.3
     - 346.1
   * - Clock gate CLK pins
     - 108
     -
     - 231.5
     -

Three fixes followed (r07c). One delay buffer of 24.4 ps comes off the
ungated chain, measured from the chain itself, which brings the ungated mean
to 310.5 ps against 305.1 ps. The branch search now takes every pin of the
ungated tree as a tap with its own arrival and place, and times all eight
banks together in each round. A common delay goes in at the root of the
register tree, after the port and ahead of both builder trees, until the
farthest bank, clocked straight from the port, is early enough. That delay
is common to every register path and every port budget, so it costs no
setup or hold between registers.

.. list-table:: Banks ahead of the register mean, r07c after the branch stage (ps)
   :header-rows: 1

   * - Bank
     - At SS
     - At FF
   * - 0
     - 99.9
     - 65.3
   * - 1
     - 104.6
     - 65.1
   * - 2
     - 80.1
     - 53.6
   * - 3
     - 107.2
     - 67.2
   * - 4
     - 97.7
     - 57.2
   * - 5
     - 92.1
     - 52.7
   * - 6
     - 102.9
     - 67.7
   * - 7
     - 94.6
     - 54.7

Repair of r07c then started from -200.3 ps and -13.0 ns of setup. The worst
paths all ended on clock gate enables, clocked 74 ps ahead of the register
mean on average (214 ps of setup skew from a late register), and repair took the worst
to -12.2 ps before hold repair began on 3,632 endpoints. The run was
stopped there in favour of r08, which splits the clock gates. A try with
the builder's -balance_levels gave the same tree to the tenth of a ps and
was dropped.
