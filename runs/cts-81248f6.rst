Clock tree attempt 7: group buffers behind the large clk_div4 gates (cts-81248f6)
==================================================================================

The tree step of commit 81248f6, run as the attempts before it on the placed
database of ``flow-6e3c803`` (4 threads, hold repair with one corner at a
time, clock table on the tree database). It still carries the SRAM buffer
placement of attempt 6, which cost 7 ps on the latest SRAM.

Cause and change
----------------

Behind the ``clk_div4`` gates with 11 to 16 leaves, each leaf took 65 ps
after the gate's slow edge, so the branch from gate clock pin to register
still cost 120 to 130 ps (attempt 4). Such a gate now drives a BUFx16f for
each group of up to eight leaves, cut along the longer side of their spread.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS (FF where named)
     - attempt 6
     - attempt 7
   * - clk_core min / max / mean, port mean
     - 300.0 / 382.5 / 325.1, 329.3
     - the same
   * - clk_div2 min / max / mean
     - 370.9 / 387.8 / 380.8
     - the same
   * - clk_div4 min / max / mean, port mean
     - 360.3 / 455.8 / 426.7, 427.4
     - 360.3 / 447.8 / 421.4, 418.4
   * - clk_div4 skew, SS / FF
     - 95.5 / 65.4
     - 87.5 / 58.1
   * - crossings core to div2, div2 to core, core to div4, div4 to core (SS)
     - 86.8, 83.4, 135.4, 155.0
     - 86.8, 83.4, 135.4, 144.0
   * - div4 to core at FF
     - 89.9
     - 80.2
   * - clock pins over 60 ps at TT (placement estimate)
     - 1, 66.6 ps at the SRAM ``u_bank_3_high``
     - 1, 66.6 ps at the same SRAM
   * - hold buffers at FF
     - 7,324
     - 6,751
   * - setup after the tree, SS alone
     - -44.1 ps
     - -45.9 ps, -1.9 ns
   * - clock table misses
     - 10
     - 10

The group level cut the gated ``clk_div4`` registers by 5 to 8 ps, not the
40 ps that the budget asks of the gate branches: the extra stage costs
almost what the sharper edge gains. The ``clk_core`` to ``clk_div4``
crossing is unchanged at 135 ps, because its 241 capture registers are the
ungated ``clk_div4`` registers, which the branch balance pads to the gated
mean (435 ps) while the core registers that launch into them sit at 300 to
320 ps. Not run: global route of this tree.
