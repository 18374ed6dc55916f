Tree stage to detailed route of 76a2bf4 (flow-76a2bf4)
======================================================

The build folder of ``flow-5d26c4e`` and ``flow-8d3f90c`` (synthesis,
floorplan and placement at stage hashes equal to 76a2bf4's), with the tree
stage onwards again at 76a2bf4, 8 threads: tree stage 00:01 to 00:45,
global route 00:45 to 02:10, route 02:13 to 04:15, route ECO 04:25 to
05:54, final 05:54 to 06:06.

Change against ``flow-8d3f90c``: each leaf that gave or took sinks across a
macro gets its buffer back to the middle of its sinks.

Tree stage
----------

::

    handed sinks      858 sinks of 87 leaves; 17 registers moved from
                      branch nets; 1 delay buffer twin; 968 leaves cut
                      into 1,410
    hold passes       func FF decoder 1,042 cells (853 endpoints); shift FF
                      decoder 965 (984); func FF 8,780 (12,257); func SS
                      318 (214); shift FF 3,728 (1,068); shift SS 11 (10)
    stage report      setup at SS -54.0 ps (-85.0 in flow-8d3f90c, -38.8
                      in flow-5d26c4e; both corners in one session)

Global route
------------

::

    overflow          0 on every layer
    hold pass FF      -46.3 ps before, 2,312 cells, met
    hold pass SS      -52.9 ps before, 287 cells, met
    setup at SS       -98.9 ps (TNS -24.8 ns) after the hold passes,
                      against -126.1 in flow-8d3f90c, -172.1 in
                      flow-5d26c4e and -97.9 in cts-144891f
    cells             108,447 (29,534 buffers), 15,873.8 um2
    TT clock slew     5 clock pins over 60 ps in 1 net, worst 61.8 ps on
                      clknet_leaf_289_clk_core_regs_split0 (probe, global
                      route parasitics); 29 in 5 nets, worst 168.9 ps, in
                      flow-8d3f90c
    clk_core arrival  min 529.9, mean 555.0, max 691.8 ps at SS (probe;
                      495.0, 524.9, 685.6 in flow-8d3f90c)

The re-centred leaf buffers removed the slew misses of ``flow-8d3f90c``.
Setup at SS is back at the level of ``cts-144891f``, whose tree had no
handing of sinks.

The clock arrival of every clk_core register came about 30 ps later than in
``flow-8d3f90c``. On the path to ``u_arbiter.write_valid[0]`` the trunk
stage from ``clk_core_root_delay_0`` through ``delaybuf_17_clk_core`` took
111.8 ps against 94.4 ps in ``flow-5d26c4e`` (its net 43.0 fF against
38.8 fF), so global route's wire of the trunk, not the tree stage (whose
clk_core mean is 463.5 ps against 460.7), moved the whole tree.

Hold cells in the pin rows
--------------------------

Hold cells in the bottom 12 um under the decoder ports at x 78 to 102 and
198 to 222 um, on each run's global route database, by the start of their
chain (probe):

.. list-table::
   :header-rows: 1

   * - run
     - left window
     - right window
     - from decoder inputs (left)
     - router markers
   * - ``flow-c1e7a7c``
     - 554
     - 466
     - 106
     - 0 after the route ECO
   * - ``cts-144891f`` (``route-6296e94``)
     - 844
     - 747
     - 362
     - 585
   * - ``flow-5d26c4e``
     - 753
     - 585
     - 257
     - not routed
   * - ``flow-76a2bf4``
     - 702
     - 573
     - 254
     - see below

Detailed route
--------------

Route stage 02:13 to 04:15 (the router 106 minutes), beside the tree
stage and global route of ``flow-9f169f1``. Violations after each of the
router's passes:

.. list-table::
   :header-rows: 1

   * - run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``flow-c1e7a7c``
     - 54,259
     - 8,890
     - 6,478
     - 264
     - 39
     - 4
     - 4
   * - ``route-6296e94``
     - 64,543
     - 14,079
     - 10,995
     - 2,149
     - 1,443
     - 1,191
     - 1,022
   * - ``flow-76a2bf4``
     - 56,402
     - 9,378
     - 6,952
     - 324
     - 59
     - 28
     - 16

The 16 markers left (4 shorts, 4 metal spacing, 8 end-of-line) lie in the
bottom 18 um of the core at x 122.9 to 208.0 um, three of them in the right
pin-row window and none in the left. The hold cells that the decoder ports'
hold buffer saves in the pin rows are the cure of ``route-6296e94``'s
markers, as traced in ``flow-5d26c4e``.

Route ECO
---------

From 04:25, beside the route stage of ``flow-9f169f1``:

::

    setup at SS       -152.9 ps (TNS -38.3 ns) on the routed parasitics
                      before the swaps; after five passes -18.1 ps (TNS
                      -0.027 ns) with 5,402 SLVT cells (4.39%), 342 cells
                      held at LVT for hold; the fifth pass swapped none
    hold ECO          func FF -6.0 ps before, met after; shift FF -124.3
                      ps (TNS -1.4 ns) before, 217 cells, met; shift SS
                      met after the FF pass (-203.3 ps on 2 endpoints
                      before any, hold guard)
    router            1,577, 187, 174, 8, 2, 2 and 0 violations after
                      its passes over the new cells' nets; the stage ended
                      at 05:54

Final stage and own checks
--------------------------

The final stage ran 05:54 to 06:06. Sign-off has not run on this database.
On its routed SPEF the own probe of clock slew at TT finds no clock pin over
60 ps (27 in ``route-6296e94``, worst 183.69 ps in sign-off's timing
group). The clock table (`clock table <clock-table-flow-76a2bf4.rst>`_) has
10 misses, and clk_core's skew is much worse than in ``route-6296e94``:

::

    clk_core SS   min 321.6  max 753.7  mean 541.1  skew 432.1 ps
                  (route-6296e94: 438.7, 604.7, 492.0, 166.0)
    clk_core FF   skew 283.3 ps (128.8)
    min pin       u_core.u_packer.tokens[0][156]/CLK on
                  clknet_leaf_0_clk_core
    max pin       u_buffer.bank[0].data[248]/CLK on
                  clknet_leaf_4_u_buffer.bank[0].held_clock_split0_split0

The earliest sinks are registers that the handing of sinks across a macro
moved onto leaves of clk_core's clock-gate branch. That branch drives the
host queue's and chunk buffer's clock gates and is built about 240 ps
earlier than the register tree, because the gated trees below it add their
own levels. The handing rule took every leaf whose buffers lead up to the
``clk_core`` port as one tree, so it mixed the two. After the tree stage of
``flow-5d26c4e``, which did not hand sinks, the gate branch's leaves hold
clock gates only. In this run they also hold packer token, host line keep
and held-read registers (probe of both databases, and of ``flow-9f169f1``'s
tree stage). Since 6192251 a tree ends at the tree builder's root buffer
(``clkbuf_0_*``), which parts the 6 gate-branch leaves from the 395
register leaves on ``flow-9f169f1``'s tree-stage database, where the old
rule saw 401 leaves of one tree. The latest sink hangs from the
chunk-buffer clock gate of bank 0, with a 84.1 ps stage into its leaf after
the re-centring of that leaf's buffer; it was not traced further.
