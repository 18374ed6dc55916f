Clock tree attempt 1: divider branch and core padding (cts-d901fea)
====================================================================

The tree step of commits f9128c4 and d901fea on the placed database of
``flow-6e3c803``, copied into a build folder of its own: ORFS ``do-cts``
with the flow's settings at 4 threads, hold repair with FF alone and then SS
alone (``flow/hold_repair.tcl`` through ``flow/one_corner.sh``, 4 threads),
and ``scripts/clock_table.py --db 4_cts.odb`` (placement estimate, clock
wires on M5). The first run of f9128c4 stopped in the chain stitch
(``ODB-0373``, a scan input put on the divider flop's QN net, which was
already kept out of repair); d901fea keeps those nets out of repair only
after the stitch. The "before" column is the tree database of
``flow-6e3c803`` measured the same way.

Cause
-----

The clock paths of the old tree at SS showed three things. The core root
carried six pad buffers (141 ps), because the core was padded to 30 ps under
``clk_div4``. The divider branch was one BUFx12 at the port driving a 95 um
wire to the divider flops, which sit between the bank 0 and bank 1 macros at
(96, 86) um, and on to the ring mux 50 um further: the flops saw a 156 ps
edge and clocked out their QN 122 ps after it::

    clock_divider_buffer/Y (BUFx12)          fanout 5  28.8 fF    35.5
    u_divider.div4_wave/CLK                            slew 155.9  83.6
    u_divider.div4_wave/QN (SDFHx4)                              157.1
    u_divider.u_div4_mux.u_cell/Y (AO22x2)                       213.1

And the SRAMs hung on register leaves, whose 25 fF pins slowed those leaves
to 94 ps, so the SRAMs were the latest core sinks (561 ps).

Change
------

A BUFx16f at the port drives the branch wire to a BUFx12 beside the divider
flops. The divided muxes move next to their flops, and a BUFx16f drives each
mux output. Each SRAM clock pin gets its own buffer, fed from the net above
its nearest leaf. The divider outputs are split before the latency figures
are taken, and the core root is padded to a mean of 330 ps instead of
following the divided trees.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS (FF where named)
     - ``flow-6e3c803`` tree
     - attempt 1
   * - clk_core min / max / mean, port mean
     - 453.8 / 561.1 / 482.5, 479.4
     - 318.0 / 400.0 / 347.2, 344.3
   * - clk_core skew, SS / FF
     - 107.3 / 89.0
     - 82.0 / 68.6
   * - clk_div2 min / max / mean
     - 435.4 / 463.7 / 444.4
     - 379.2 / 407.4 / 388.1
   * - clk_div4 min / max / mean, port mean
     - 475.1 / 526.3 / 505.8, 500.1
     - 458.6 / 509.8 / 489.2, 483.5
   * - clk_div4 skew
     - 51.2
     - 51.1
   * - crossings core to div2, div2 to core, core to div4, div4 to core (SS)
     - 78.9, 18.9, 52.7, 80.7
     - 77.6, 74.9, 172.0, 180.7
   * - the same at FF
     - 38.2, 10.9, 31.4, 76.9
     - 57.9, 52.1, 102.0, 109.2
   * - clock pins over 60 ps at TT (placement estimate)
     - 101, worst 157.5 ps at the clk_div2 divider flop
     - 54, worst 67.7 ps
   * - hold endpoints and buffers at FF
     - 5,375 and 3,007
     - 5,082 and 7,010
   * - setup after the tree, SS alone
     - -81.4 ps, -3.0 ns
     - -51.1 ps, -2.3 ns
   * - clock table misses
     - 7
     - 8

The core tree needed no padding (354.7 ps in the step's own figures) and
``clk_div2`` now meets its window. ``clk_div4`` gained only 17 ps, and with
the core no longer padded up to it the crossings to and from ``clk_div4``
went from 81 to 181 ps, which also doubled the hold buffers. The branch
itself gained little: the head's wire still carried the ring mux's stub, so
the divider flops were clocked at 99 ps (84 before) with a sharp edge::

    clock_divider_head_buffer/Y (BUFx16f)   32.8
    clock_divider_buffer/Y (BUFx12)         98.8
    u_divider.div4_wave/QN (SDFHx4)        151.8

The latest ``clk_div4`` registers sit behind the clock gates, three BUFx12
levels to the gate, its ICGx1 and three more levels below it::

    u_divider_u_div4_mux_u_cell_driver/Y (BUFx16f)        214.6
    clkbuf_leaf_7_clk_div4/Y (BUFx12)                     360.7
    u_port_7.entry[1].u_gate.u_cell/GCLK (ICGx1)          383.3
    clkbuf_leaf_5_u_port_7.entry[1].entry_clock/Y         492.4

Attempt 2 takes those gate branches on. Not run: global route of this tree.
