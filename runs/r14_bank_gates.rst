r14: bank clock gates and a lighter clock tree, to global route
===============================================================

This run takes the RTL of commit 14f18d1 (bank clock gates, the store's head
register) and the flow of commit aba4838 from synthesis to global route, on 8
threads, to judge the new clock tree before a full build. It was built in a
scratch folder from the working tree that became aba4838.

Release 1.0's tree spent most of its cells below the clock gates. The
builder treated each of the 686 gate copies as the root of a subtree and gave
each three BUFx16f, although every copy already sat among its 16 registers,
and it added 618 dummy loads to balance its own estimate. In this run the
builder builds the clock port's net alone (``-clk_nets``) and uses no dummy
load (``-dont_use_dummy_load``), so each gate copy drives its registers
directly. The first try, with ICGx2 copies of up to 16 registers, failed the
tree stage's slew check: 367 register clock pins over 60 ps at TT, up to
85.7 ps, all on copies whose registers spread over 40 um or more. A copy is
now also split when its registers span more than 20 um of half-perimeter, and
the copies are ICGx4, whose clock pin load equals ICGx2's. That left 16 pins
over 60 ps with ICGx2 and none with ICGx4.

The bank gates are kept out of the split and the tree, and each becomes the
last stage of its bank's branch in place of the pin buffer. Because the
register tree is now faster and the gate slower than the old pin buffer, the
bank stage placed three delay stages at the root (28.6 ps at FF), which
release 1.0 did not need.

.. list-table::
   :header-rows: 1

   * - Tree stage figure
     - Release 1.0 (run r13)
     - This run
   * - Gate copies
     - 686 ICGx2
     - 944 ICGx4 register gates, 8 ICGx4 bank gates
   * - Clock buffers
     - 2,410 (2,142 BUFx16f)
     - 379 (351 BUFx12, 28 BUFx16f)
   * - Dummy loads
     - 618
     - 0
   * - Clock cells from the pin, total
     - 3,713 (final database)
     - 1,331
   * - Register arrival at SS after the tree, min / mean / max
     - 312.9 / 350.4 / 376.2 ps
     - 277.8 / 305.5 / 329.3 ps
   * - Register arrival at SS after the bank stage and repair
     - not reported
     - 347.9 / 375.4 / 396.1 ps
   * - Worst register clock slew at TT
     - 26.7 ps
     - 46.4 ps (a bank gate's clock pin), 32.9 ps at a flop
   * - Banks ahead of the register mean at FF
     - 55.8 to 67.5 ps (final)
     - 54.6 to 65.9 ps
   * - Hold buffers after the tree
     - 2,681
     - 1,688
   * - Setup at global route, before and after repair
     - -40.5 / -12.4 ps
     - -24.4 / +2.6 ps
   * - Hold at global route after repair
     - +5.0 ps
     - +4.2 ps
   * - Global route overflow
     - 0
     - 0

The worst setup path after repair at global route runs from the backend's
write FIFO to the copies of its held gate's enable (+3.0 ps), and the worst
hold path is a ``pb_data`` input (+4.2 ps). Synthesis gave 52,207 cells.
Neither detailed routing nor sign-off ran here; the full build is run r15.
