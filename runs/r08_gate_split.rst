r08: clock gates split by location
==================================

Run r07c showed the clock gates clocked 74 ps ahead of the register mean at
SS on average, and 214 ps of setup skew on the worst enable path, which
started at a register 68 ps later than the mean. Synthesis gives each enable one gate, and a gate can
clock up to 190 registers spread over a unit, so the builder hangs a
buffered subtree below it and pulls the gate's own clock pin early. r08
clones each gate for every 16 registers (ICGx2, split by halving each group
across its longer side) and places each copy at the centre of its group, on
the same placed database of r05 and the scripts of commit 264362f.

.. list-table:: Tree stage, placement parasitics (ps)
   :header-rows: 1

   * - Figure
     - r07c, 108 gates
     - r08, 710 gates
   * - Register mean at SS
     - 305.4
     - 331.9
   * - Register skew at SS
     - 68.9
     - 62.2
   * - Register skew at FF
     - 47.7
     - 44.4
   * - Gate clock pins ahead of the mean at SS
     - 74.1
     - 63.8
   * - Setup before repair, WNS / TNS
     - -200.3 ps / -13.0 ns
     - -260.8 ps / -33.9 ns
   * - Setup after repair at the tree
     - -12.2 ps
     - -8.1 ps
   * - Hold endpoints before repair
     - 3,632
     - 1,977

The worst path before repair moved from the gate enables to the banks'
inputs: a replicated bank select register clocked 47 ps late, against bank
1 clocked 126 ps early at SS (207 ps of setup skew). The bank branches aimed
at 58 ps early at FF, which came out 46.6 to 75.9 ps at FF and 78.5 to 126.1
ps at SS. The target was lowered to 53 ps, and a late miss now counts twice
in the tap search, so that the banks come as late as R11 allows. Repair then
left 9 endpoints at -8.1 ps, all from the input st_ready to the store beat
gates' enables.

Global route had no overflow (M2 30.9%, M3 29.1%, the highest). It started
at -49.4 ps and -1.21 ns of setup and -26.8 ps of hold on the guides, and
its repair took the design to -17.5 ps and -0.21 ns with hold met (+2.8 ps
at FF), in 24 minutes. The worst paths were the sequencer's start position
(intake_job to prepared_start_u, a 7 x 14 bit product and an add) and
st_ready to the store gates.

Detailed route was stopped 3 minutes in. The sign-off RTL proof had found
that synthesis merges registers and recodes two state machines, so the
netlist of r08 can't pass it, and the flow was restarted from synthesis
(r09) with the gate split kept.
