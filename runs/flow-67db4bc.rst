Clean run to GDS and the sign-off (flow-67db4bc)
================================================

``make final`` on a clean clone of commit 67db4bc with an empty build
folder, 8 threads, in 3 h 19 min at a peak of 40.3 GB; then the clone was
brought to aeac4ae, whose changes touch no stage input (every stage hash
stayed the same), and ``make signoff`` ran on the same build folder. It is
the first whole run with the admission redesign of 67db4bc and with the
flow changes made after ``eco-6f16810``: one-cut via stacks, fillers of
both thresholds, hold repair in shift mode, the 20% slew margin and the
outline cap.

The machine was replaced before this record was written, and the build
folder went with it. The figures below are those read from the run's logs
and from the sign-off's output while it ran; what had not been read by then
is marked so. There is no report excerpt beyond these figures.

Flow
----

::

    synthesis     86,218 cells (9 macros)
    floorplan     54.0% utilization, die 47,974 um2 (capped at the limit)
    tree          func SS setup -77.3 ps; hold FF -204.9 ps before repair, repaired;
                  shift FF -31.8 ps and SS -30.5 ps before repair, repaired
    global route  no overflow; slow setup WNS -114.6 ps TNS -44.8 ns; 98,973 cells
    detailed route 7,491 s; violations by pass 43,056, 5,791, 4,172, 130, 12, 5, 5
    route ECO     threshold swaps: setup -114.3 to +7.9 ps at SS, 5,393 cells to SLVT (5.05%)
    fill          139,372 filler cells

The router's 5 markers are all M6 metal spacing against the M6 pad of a
one-cut M2-to-M9 stack, 4 of them on root nets of the tree builder
(``clknet_0_u_port_*.low_clock``), which carry its double-spacing rule. The
M3 markers of ``flow-6e3c803`` (37, against the four-cut pads) are gone.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - ir
     - fail
     - VSS 2.27% (at most 2) at ``clkbuf_leaf_1_u_buffer.bank[2].held_clock``
       (180.4, 82.6 um), in a pin channel of the chunk-buffer row; 1.87%
       in ``eco-6f16810`` with four-cut stacks and the earlier RTL
   * - drc
     - fail
     - 3 markers of M6.S.1, at the router's M6 markers
   * - slack
     - open
     - setup met at every corner; func hold -45.4 ps SS (512 endpoints),
       -44.4 ps TT, -55.6 ps FF (1,493); shift hold -48.9 ps SS
       (``scan_in`` to SI), -55.6 ps FF (1,821); ``scan_out[14]`` output
       hold -104.4 ps SS from the ``clk_div2`` waveform flop
   * - electrical
     - open
     - 7 pins over 0.32 ns at SS, worst 0.385 ns at
       ``scan_enable_buffer_1_61/A``, an input of the scan enable tree's
       BUFx12 level
   * - lock, size, placement, structure, grid, design, bench, crossings,
       coverage, equiv, macros, lvs, parasitics, corners, power, gatesim,
       mutants
     - pass
     - bench 15 of 15, lvs 7 of 7, gatesim 22 of 22
   * - routing, clocks, goals, exceptions, sdc, rtl, constrained, and the
       project's own checks
     - not read
     - the run was still in them when they were last looked at

Causes, as read
---------------

- Hold: the tree stage repaired hold at FF and SS with 10 ps of margin on
  placement parasitics. After routing the misses were larger than in
  ``eco-6f16810`` (-12.3 ps SS, -26.0 ps FF in func), and the threshold
  swaps, 5,393 here against 3,238, had been chosen for setup alone, so any
  cell on a short path that they swapped made that path faster.
- ``scan_out[14]``: its chain ends on the ``clk_div2`` waveform flop, whose
  QN also drives the divided clock's mux, a net that hold repair does not
  buffer.
- IR: the worst VSS point moved from the context macro to a clock leaf in a
  pin channel when the stacks went from four cuts to one; the one-cut
  estimate of the grid comment (well under a millivolt) did not hold.
- Electrical: the upper levels of the scan enable tree drive 8 BUFx12
  inputs spread over about 1,500 flops.

What followed: commits 441e8fc, 412eb6b and 42603e9 (record of the next
whole run).
