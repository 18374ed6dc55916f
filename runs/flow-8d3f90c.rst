Tree stage and global route of 8d3f90c (flow-8d3f90c)
=====================================================

The build folder of ``flow-5d26c4e`` (its synthesis, floorplan and
placement, whose stage hashes equal 8d3f90c's), with the tree stage and
global route again at 8d3f90c, 8 threads: tree stage 20:59 to 21:44, global
route 21:44 to 22:49. The run stops there: 76a2bf4 changes the tree stage,
and the next run rebuilds from it.

Change against ``flow-5d26c4e``: a leaf whose sinks lie on both sides of a
macro hands its far sinks (the side away from its branch buffer) to the
nearest leaf of the same tree on their side, within 25 um and with no
macro between; twins past a macro only where there is none.

Tree stage
----------

::

    handed sinks      858 sinks of 87 leaves
    leaves            968 cut into 1,410; 1 delay buffer twin; no leaf
                      straddles a macro
    branch nets       65 of 309 span a macro (87 crossings), against 74
                      (107) in flow-5d26c4e and 67 (90) in cts-144891f
                      (probe of the tree-stage databases)
    hold passes       func FF decoder 1,039 cells; shift FF decoder 947
                      (966 endpoints, -19.5 ps); func FF 8,931 (12,230
                      endpoints); func SS 315 (221 endpoints, 38 and 70
                      cells in flow-5d26c4e); shift FF 3,723; shift SS 12
    stage report      setup at SS -85.0 ps (-38.8 in flow-5d26c4e; both
                      corners in one session)

Global route
------------

::

    repair            setup at SS -117.1 ps after the stage's repair
    hold pass FF      -55.7 ps before, 2,595 cells, -8.8 ps left
    hold pass SS      -84.5 ps before, 312 cells, met
    setup at SS       -126.1 ps (TNS -47.1 ns) after the hold passes,
                      against -172.1 in flow-5d26c4e and -97.9 in
                      cts-144891f
    clk_core arrival  min 495.0, mean 524.9, max 685.6 ps at SS (probe on
                      global route parasitics; 487.5, 512.4, 638.6 in
                      cts-144891f)
    TT clock slew     29 clock pins over 60 ps in 5 nets (probe, global
                      route parasitics), worst 168.9 ps on
                      clknet_leaf_5_u_buffer.bank[0].held_clock; 26 in 12
                      nets in cts-f4a4e74

The two worst nets are donors whose buffer stayed where the tree builder
had put it, across the macro from the sinks that they kept
(``clknet_leaf_5_u_buffer.bank[0].held_clock``: buffer at x 180.6 um,
its 9 sinks at x 151.6 to 156.8 um, across a bank macro at 162.1 to
178.8 um; ``clknet_leaf_109_clk_core_regs`` likewise). 76a2bf4 puts
each leaf buffer that gave or took sinks back at the middle of its sinks;
on ``cts-f4a4e74``'s tree 8d3f90c's rule leaves 30 leaf buffers across a
macro from all their sinks, 76a2bf4's none (geometry probe of the tree
stage's script on that database).

Not measured: routing, the clock table.
