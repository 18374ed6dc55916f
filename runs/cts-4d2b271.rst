Clock tree attempt 4: BUFx16f tree, clusters of 25 within 40 um (cts-4d2b271)
==============================================================================

The tree step of commit 4d2b271, run as the attempts before it on the placed
database of ``flow-6e3c803`` (4 threads, hold repair with one corner at a
time, clock table on the tree database). Its tree database was then taken
through global route (``do-5_1_grt`` with the flow's settings, 3 threads, in
a flow variant of its own) and measured again there.

Cause and change
----------------

Attempt 3 showed two costs left on every path: the leaves, a BUFx12 for 40
registers within 60 um, which took 47 to 67 ps at SS (108 ps on a spread core
cluster), and the BUFx12 levels of each H-tree at 30 to 54 ps each. Measured
in OpenSTA at SS, BUFx16f takes 29 ps into 20 fF where BUFx12 takes 36 ps,
and 36 ps into 40 fF where BUFx12 takes 45 ps. The tree buffer is now
BUFx16f (``CTS_BUF_LIST``) and the clusters are 25 registers within 40 um.
The slew limit at TT asks for lighter leaves as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS (FF where named)
     - attempt 3
     - attempt 4, tree
     - attempt 4, global route
   * - clk_core min / max / mean, port mean
     - 318.0 / 400.0 / 347.2, 344.3
     - 299.5 / 383.2 / 325.2, 331.8
     - 318.4 / 439.3 / 351.6, 363.2
   * - clk_core skew, SS / FF
     - 82.0 / 68.6
     - 83.7 / 72.7
     - 120.9 / 114.2
   * - clk_div2 min / max / mean
     - 362.7 / 391.0 / 371.7
     - 346.2 / 363.0 / 356.1
     - 361.9 / 383.3 / 373.8
   * - clk_div4 min / max / mean, port mean
     - 380.2 / 465.6 / 435.6, 437.4
     - 361.0 / 455.5 / 426.8, 427.5
     - 377.7 / 485.3 / 446.0, 446.6
   * - clk_div4 skew
     - 85.4
     - 94.5
     - 107.5
   * - crossings core to div2, div2 to core, core to div4, div4 to core (SS)
     - 61.1, 58.5, 104.6, 134.4
     - 63.1, 58.6, 135.4, 144.1
     - 57.7, 54.0, 129.2, 149.3
   * - the same at FF
     - 43.9, 38.2, 56.9, 77.0
     - 39.2, 29.0, 69.4, 79.9
     - 36.1, 26.2, 64.3, 86.4
   * - clock pins over 60 ps at TT
     - 66, worst 68.1 ps
     - 0, worst 42.0 ps
     - 12, worst 101.7 ps at a chunk-buffer read register
   * - hold endpoints and buffers at FF
     - 3,596 and 5,479
     - 4,594 and 6,802
     -
   * - setup after the tree, SS alone
     - -50.1 ps, -2.8 ns
     - -45.7 ps, -2.5 ns
     - -130.1 ps, -10.5 ns (both corners, after repair)
   * - clock table misses
     - 7
     - 8
     - 9

The core came down by 22 ps on its mean and 17 ps at its latest sink, and no
clock pin is over the slew limit on the estimate. ``clk_div2`` came out at
366 ps in the step's own figures, 9 ps short of the pad threshold and 9 ps
above the clock table's, so it misses its port mean (356.1 against 370 ps).
``clk_div4`` gained only 9 ps. Its latest registers are still behind the
gates, where the gate's slow edge into 11 to 16 leaves costs the most::

    u_divider_u_div4_mux_u_cell_driver/Y (BUFx16f)              197.4
    clkbuf_0_clk_div4/Y (BUFx16f, 100 um to the south band)     249.0
    clkbuf_leaf_0_clk_div4/Y (BUFx16f)                          324.2
    u_port_1.u_word_gate.u_cell/GCLK (ICGx8DC, fanout 16)       386.1
    clkbuf_4_0__f_u_port_1.u_word_gate.gated_clock/Y (BUFx16f)  452.8

The global route figures come from a session that reads the routed
database's global routes (``estimate_parasitics -global_routing``) in place
of the clock table's placement estimate, with the clock table's own script
otherwise unchanged and judged by ``scripts/clock_table.py --tables``. Global
route had no overflow (M5 at 15%, M2 at 39%). Routed, the core tree spread
by another 40 ps, from a chunk-buffer read register at 318 ps to a slot
manager register at 439 ps, and the worst of the 12 slew misses at TT is on
a chunk-buffer read register. Setup
after global route is -130.1 ps against -84.3 ps in ``flow-6e3c803``: the
``clk_div4`` staging data now reach core registers that are clocked 100 to
150 ps earlier, which is the crossing miss seen from the data side. Not run:
detailed route and sign-off on this tree.
