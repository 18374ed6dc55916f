Tree stage and global route of 5d26c4e, stopped in the route stage (flow-5d26c4e)
=================================================================================

A clean clone of c5142c7 with an empty build folder, 8 threads: synthesis,
floorplan and placement at c5142c7 (17:34 to 18:04), the tree stage at
4c2d762 (its hold passes from the second decoder pass on at 5d26c4e, after
the first try of that pass was stopped; the passes before it are the same
script for func), global route at 5d26c4e (19:02 to 20:22). The route stage
began at 20:22 and was stopped at 20:59, when the global route database
showed the cost of the leaf cut at macros (below); 8d3f90c changes the tree
stage and the run goes on from there in the same build folder as
``flow-8d3f90c``. The stage hashes of synthesis to placement at c5142c7,
4c2d762, 5d26c4e and 8d3f90c are equal.

Changes against ``route-6296e94``'s tree stage (``cts-144891f``):

- the branch-register move (f4a4e74);
- a second decoder port hold pass at FF in shift with the kit's hold buffer
  (c5142c7), whose exceptions come after the shift constraints are read
  again (5d26c4e);
- the leaf split bound at 35 um (afd2354), and the cut of a leaf and of the
  tree builder's delay buffer nets at a macro that their sinks lie on both
  sides of (4c2d762).

Cause of the router markers of ``route-6296e94``
------------------------------------------------

Probes of the tree-stage databases (hold buffers traced back to the start
of their chain; shift hold at FF before any hold pass, with the flow's
shift constraints and placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow-c1e7a7c``
     - ``cts-144891f``
     - ``flow-5d26c4e``
   * - decoder inputs' shift hold at FF before any pass: worst, endpoints
     - -30.3 ps, 616
     - -69.5 ps, 1,038
     - (not probed)
   * - hold cells on the decoder inputs' paths after the tree stage
     - 858
     - 2,643
     - 1,825
   * - hold cells in the bottom 12 um at x 78-102 / 198-222 um
     - 383 / 408
     - 778 / 669
     - 530 / 533
   * - all hold cells after the tree stage
     - 13,768
     - 18,840
     - 17,635
   * - general shift pass at FF: endpoints, cells
     - 187, 544
     - 2,084, 6,218
     - 1,089, 3,700

In shift the tester's port delays count from the mean clock arrival of all
registers. Behind the bypass delay of 144891f the clk_div4 port registers
come about 40 ps later than that mean at FF, so the decoder inputs' hold
need grew by as much, and the general shift pass met it with BUFx2 (11 ps
at FF), three to a path. The second decoder pass puts the kit's hold buffer
there: 975 cells for 994 endpoints at -20.5 ps after the func decoder pass
(1,042 cells, as before).

Tree stage
----------

::

    leaves            968 cut into 1,430 (1,334 in cts-f4a4e74 at 40 um)
    branch registers  17 moved to leaves
    macro cuts        2 delay buffer twins; no leaf straddles a macro
                      after the stage (53 of 1,325 in cts-f4a4e74)
    hold passes       func FF decoder 1,042 cells; shift FF decoder 975;
                      func FF 7,112 (-189.5 ps, 12,049 endpoints; 167.7 ps
                      left beyond the buffer limit, as before); func SS 70;
                      shift FF 3,700; shift SS 10
    stage report      setup at SS -38.8 ps (both corners in one session)

Global route
------------

::

    hold pass FF      -48.3 ps (TNS -11.2 ns) before, 3,850 cells, met
    setup at SS       -172.1 ps (TNS -59.8 ns) after the hold passes,
                      against -97.9 ps in cts-144891f
    stage time        80 min

The worst path (``u_core.u_slots.sent_base[349]`` to
``u_core.u_slots.received[401]``, probe at SS on global route parasitics)
is launched from ``clknet_leaf_104_clk_core_regs`` at 609.8 ps and captured
at 480.9 ps: the branch net ``clknet_5_14_0_clk_core_regs`` above that leaf
also feeds the twin of ``clknet_leaf_84_clk_core_regs`` that the macro cut
stood past bank 0's high macro, 52 um from the branch buffer. A probe of
every register's clock arrival at SS on the two global route databases:

.. list-table::
   :header-rows: 1

   * - clk_core registers
     - ``cts-144891f``
     - ``flow-5d26c4e``
   * - min, mean, max (ps)
     - 487.5, 512.4, 638.6
     - 511.0, 544.0, 708.2
   * - the 12 leaves on ``clknet_5_14_0_clk_core_regs``
     - under 541
     - 603 to 611

The cut at a macro moves the wire across the macro from the leaf net to
the branch net above it, where it delays every leaf of the branch. 8d3f90c
hands the far sinks of such a leaf to the nearest leaf of the same tree on
their side first (on ``cts-f4a4e74``'s tree: 374 sinks of 73 leaves, 6
leaves left for twins). The rest of the later mean (clk_core registers 24
ps later at the earliest) is not traced.

Not measured: the routed markers (the route stage was stopped), the clock
table and the TT clock slew of this tree.
