Clock tree attempt 6: SRAM buffers beside their leaves (cts-f7c3bfe)
====================================================================

The tree step of commit f7c3bfe, run as the attempts before it on the placed
database of ``flow-6e3c803``.

In attempt 4 the latest core sink was an SRAM, whose buffer sat at the SRAM
pin and took 104 ps from the parent net 38 um away. Here each SRAM buffer
sits beside the leaf buffer that shares its input net.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - attempt 5
     - attempt 6
   * - clk_core min / max / mean, port mean
     - 300.1 / 375.6 / 325.3, 332.2
     - 300.0 / 382.5 / 325.1, 329.3
   * - SRAM clock pins min / max
     - 304.6 / 375.6
     - 310.7 / 382.5
   * - clk_core skew, SS / FF
     - 75.5 / 70.0
     - 82.4 / 79.8
   * - clock table misses
     - 9
     - 10

At TT one clock pin is over 60 ps on the estimate, that SRAM's (66.6 ps),
where attempt 5 had none (worst 41.9 ps). The other rows are those of
attempt 5 within 1 ps. The latest SRAM came out
7 ps later: beside the leaf, the buffer's output carries the 38 um of wire
and the 25 fF pin together, which costs more than the input wire did. The
change should be taken back; the SRAM buffer belongs at the pin. Hold took
7,324 buffers at FF, setup after the tree is -44.1 ps at SS alone. Not run:
global route of this tree.
