Tree-stage trial of the branch-register move (cts-f4a4e74)
==========================================================

The tree stage and global route of commit f4a4e74's tree stage (cts.tcl,
"Registers on branch nets") in a clean clone with its own build folder,
holding the results, settings and stage stamps of ``cts-144891f``'s
placement (that of ``flow-c1e7a7c``). The trial ran at 4 threads
(``NUM_CORES`` set to 4 in the clone's config.mk, not committed) beside the
route stages of ``route-6296e94``, so its timing figures differ from the
8-thread trial ``cts-144891f`` by the thread count as well as by the change,
and only the clock slew is compared here. The clock slew at TT is a probe
session on the global route database with
``estimate_parasitics -global_routing``, as in ``cts-5de578c``.

Cause
-----

A probe of every clock net on ``cts-144891f``'s global route database found
that the tree builder hangs one register of each port-entry tree directly on
the branch net above the tree's leaves (16 registers, such as
``u_port_7.entry[1].data[39]``), a net of 8 to 16 leaf-buffer inputs spread
over up to 90 um; a clk_div4 port register (``u_port_1.position[0]``) sits on
a branch in the same way. 12 of the 16 entry registers saw 61.7 to 213.2 ps
of clock slew at TT, against the 60 ps limit, and each is clocked one buffer
ahead of its siblings. The leaf split never saw them, as their nets are not
leaves.

Change
------

After the SRAM clock pins are placed, each register (not a clock gate) on a
tree-builder net that also drives clock buffers moves to the nearest leaf
below that net (a buffer output whose loads are all registers). The trial
moved 17 registers (0.9 to 25.2 um from the new leaf's buffer).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts-144891f`` (8 threads)
     - ``cts-f4a4e74`` (4 threads)
   * - registers on branch nets
     - 17 (16 port-entry registers, 1 clk_div4 port register)
     - 0
   * - leaves after the leaf split
     - 1,326
     - 1,334
   * - tree stage, balanced means: clk_core, clk_div2, clk_div4
     - 457.7, 490.8, 496.7
     - 457.7, 490.8, 496.3
   * - clock pins over 60 ps at TT, global route estimate
     - 34 in 21 nets, worst 213.2 ps (port 7 entry register)
     - 26 in 12 nets, worst 86.7 ps (``clknet_leaf_109_clk_core_regs``);
       no port-entry register
   * - global route, func FF hold before its pass (TNS)
     - -37.8 ps (-10.1 ns)
     - -77.1 ps (-29.7 ns)
   * - global route, setup at SS after its hold pass (TNS)
     - -97.9 ps (-31.0 ns)
     - -139.4 ps (-57.8 ns)

What it shows
-------------

- The port-entry registers leave the TT clock slew list. The 26 pins that
  remain are on 12 leaves of the core register tree and the chunk-buffer
  bank trees, and on the root delay net ``delaynet_0_clk_core`` (two clock
  gates 21 um away, 82.4 ps). On ``cts-144891f``'s database, 7 of the 9
  register-only leaves with a pin over 60 ps had sinks spread over 35 to
  40 um of width and height together, just under the leaf split's 40 um
  bound; 135 of its 1,317 register-only leaves lie in that band (a probe of
  every such leaf's span, farthest sink and worst TT slew).
- The timing figures at global route are worse than ``cts-144891f``'s, but
  the trial ran at another thread count, which changes the repairs (its
  tree stage's func FF pass took 7,317 hold buffers against 6,523 from the
  same starting slack), so they are not a measure of the change. The next
  whole run, at 8 threads, is the first to time it.
