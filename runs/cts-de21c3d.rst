Clock tree attempt 3: clk_div4 trunk without delay buffers (cts-de21c3d)
=========================================================================

The tree step of commit de21c3d, run as attempts 1 and 2 on the placed
database of ``flow-6e3c803`` (4 threads, hold repair with one corner at a
time, clock table on the tree database).

Cause and change
----------------

Attempt 2 left the word and low-word gates of each port (16 leaves) with
their ICGx1 and four levels, the latest ``clk_div4`` registers at 456 to
489 ps, and the tree builder's delay buffers in the ``clk_div4`` trunk spread
the gates' clock pins over 90 ps. Here every ``clk_div4`` gate with up to 16
leaves drives them itself, all delay buffers of the ``clk_div4`` tree come
out (19), and the branch balance pads the ungated registers to the gates
(four BUFx12). A root is now padded only when it is short by more than half
a buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS (FF where named)
     - attempt 2
     - attempt 3
   * - clk_core min / max / mean, port mean
     - 318.0 / 400.0 / 347.2, 344.3
     - the same
   * - clk_div2 min / max / mean
     - 387.6 / 415.8 / 396.5
     - 362.7 / 391.0 / 371.7
   * - clk_div4 min / max / mean, port mean
     - 405.4 / 489.3 / 450.3, 464.5
     - 380.2 / 465.6 / 435.6, 437.4
   * - clk_div4 skew
     - 83.9
     - 85.4
   * - crossings core to div2, div2 to core, core to div4, div4 to core (SS)
     - 86.0, 83.3, 131.5, 134.2
     - 61.1, 58.5, 104.6, 134.4
   * - the same at FF
     - 57.8, 52.1, 73.5, 76.3
     - 43.9, 38.2, 56.9, 77.0
   * - clock pins over 60 ps at TT (placement estimate)
     - 66
     - 66, worst 68.1 ps
   * - hold endpoints and buffers at FF
     - 3,138 and 6,814
     - 3,596 and 5,479
   * - setup after the tree, SS alone
     - -50.1 ps
     - -50.1 ps, -2.8 ns
   * - clock table misses
     - 9
     - 7

Every crossing now passes at FF, and the ``clk_div2`` pairs at SS. The gate
clock pins came together (328 to 347 ps), but the registers behind them did
not move much, because each gate and its leaves now take 100 to 120 ps::

    u_port_7.entry[0]     ICGx8DC  clk 327.8  gclk 363.3  261 regs 421.4 to 439.7
    u_port_1.u_word_gate  ICGx8DC  clk 347.2  gclk 395.8  128 regs 449.1 to 462.2
    u_port_0.header_gate  ICGx8DC  clk 335.9  gclk 355.3   12 regs 379.1 to 379.9

An ICGx8DC driving 11 to 16 leaves over a port's area gives a slow edge, and
each leaf BUFx12 then drives 40 registers over up to 60 um in 55 to 67 ps.
The trunk from the ``clk_div4`` mux driver to the gates is three BUFx12
stages, 130 ps. Attempt 4 changes the tree buffer and the clusters. Not
run: global route of this tree.
