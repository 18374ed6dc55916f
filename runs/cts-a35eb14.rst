Clock tree attempt 8: the tree step as it stands (cts-a35eb14)
===============================================================

The tree step of commit a35eb14, attempt 7 with each SRAM clock buffer back
at its pin, run as the attempts before it on the placed database of
``flow-6e3c803`` (4 threads, hold repair with one corner at a time, clock
table on the tree database). This is the tree that the flow now builds.

.. list-table::
   :header-rows: 1

   * - figure at SS (FF where named)
     - ``flow-6e3c803`` tree
     - attempt 8
     - target
   * - clk_core min / max / mean, port mean
     - 453.8 / 561.1 / 482.5, 479.4
     - 300.1 / 375.6 / 325.3, 332.2
     - max 350, port mean 310
   * - clk_core skew, SS / FF
     - 107.3 / 89.0
     - 75.5 / 70.0
     - 80
   * - clk_div2 min / max / mean
     - 435.4 / 463.7 / 444.4
     - 370.9 / 387.8 / 380.8
     - max 420, port mean 370
   * - clk_div4 min / max / mean, port mean
     - 475.1 / 526.3 / 505.8, 500.1
     - 360.3 / 447.8 / 421.4, 418.4
     - max 420, port mean 370
   * - clk_div4 skew, SS / FF
     - 51.2 / 33.1
     - 87.5 / 58.1
     - 80
   * - crossings core to div2, div2 to core, core to div4, div4 to core (SS)
     - 78.9, 18.9, 52.7, 80.7
     - 87.2, 83.4, 135.4, 144.3
     - 80
   * - the same at FF
     - 38.2, 10.9, 31.4, 76.9
     - 52.7, 42.9, 69.4, 80.8
     - 80
   * - clock pins over 60 ps at TT (placement estimate)
     - 101, worst 157.5 ps
     - 0, worst 40.1 ps
     - 0
   * - hold buffers at FF
     - 3,007
     - 6,706
     -
   * - setup after the tree, SS alone
     - -81.4 ps, -3.0 ns
     - -46.3 ps, -1.9 ns
     -
   * - clock table misses
     - 7
     - 9
     - 0

The insertion delay is now within 26 ps of its limit on the core and 28 ps on
``clk_div4``, against 211 and 106 ps before, the core skew passes, and the
clock slew at TT passes on the estimate. What fails is the distance between
the domains: the ``clk_div4`` registers behind their gates sit at 400 to
448 ps and the ungated ones, padded to them, at 435 ps, while the core
registers that meet them start at 300 ps. The two ``clk_div2`` crossings
miss by 3 to 7 ps because the core's spread (75 ps) is wider than the 15 ps
that the plan allows each domain.

The next steps, in order: take the ``clk_div4`` trunk from two levels and a
100 um root wire to one strong stage per half of the south band, and the
large gates' branches to the gate and one leaf (the budget's 80 ps, against
120 ps now), so that ``clk_div4`` comes to its aim of 385 ps; then narrow the
core spread, whose earliest registers are the host queue entries behind
their gates (300 ps) and latest the chunk-buffer and slot manager registers.
With the core at 335 ps and ``clk_div4`` at 385 ps the hold buffers would
also come back towards the 3,000 of the old tree. Not run: global route of
this tree (the tree of attempt 4, with the same settings, was routed).
