Clock tree attempt 5: divided aim and SRAM buffers (cts-bcb9959)
================================================================

The tree step of commit bcb9959, run as the attempts before it on the placed
database of ``flow-6e3c803`` (3 threads while attempt 4 was in global route,
hold repair with one corner at a time, clock table on the tree database).

Cause and change
----------------

Attempt 4 missed the ``clk_div2`` port mean (356.1 against 370 ps): the step
saw 366 ps, short of its 375 ps threshold by less than half a buffer, and its
own figures read about 9 ps above the clock table's. The divided aim in the
step is now 385 ps. The latest SRAM was fed through a BUFx12, now a BUFx16f,
and each flattened ``clk_div4`` gate moves to the middle of its leaves.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS (FF where named)
     - attempt 4
     - attempt 5
   * - clk_core min / max / mean, port mean
     - 299.5 / 383.2 / 325.2, 331.8
     - 300.1 / 375.6 / 325.3, 332.2
   * - clk_core skew, SS / FF
     - 83.7 / 72.7
     - 75.5 / 70.0
   * - clk_div2 min / max / mean
     - 346.2 / 363.0 / 356.1
     - 370.9 / 387.8 / 380.8
   * - clk_div4 min / max / mean, port mean
     - 361.0 / 455.5 / 426.8, 427.5
     - 360.3 / 455.8 / 426.7, 427.4
   * - clk_div4 skew
     - 94.5
     - 95.5
   * - crossings core to div2, div2 to core, core to div4, div4 to core (SS)
     - 63.1, 58.6, 135.4, 144.1
     - 87.2, 83.4, 135.4, 155.4
   * - the same at FF
     - 39.2, 29.0, 69.4, 79.9
     - 52.7, 42.9, 69.4, 89.9
   * - clock pins over 60 ps at TT (placement estimate)
     - 0, worst 42.0 ps
     - 0, worst 41.9 ps
   * - hold buffers at FF
     - 6,802
     - 7,275
   * - setup after the tree, SS alone
     - -45.7 ps, -2.5 ns
     - -44.4 ps, -2.0 ns
   * - clock table misses
     - 8
     - 9

The core skew now passes at SS and ``clk_div2`` meets its window, but one
root buffer on ``clk_div2`` puts both ``clk_div2`` crossings over 80 ps,
because the host queue's core registers start at 300 ps: the core's spread
of 75 ps leaves no room between the two windows. Moving the gates to the
middle of their leaves changed nothing measurable (the step's ``clk_div4``
figures are the same as in attempt 4 to 0.1 ps), so placement had put them
there already. Not run: global route of this tree.
