Whole run to GDS and the sign-off (flow-ba38c4d)
================================================

The flow of commit ba38c4d in one build folder, begun empty, with 8
threads, then ``make signoff`` (sign-off with 12 jobs and ``--record``, and
the project's own checks). The stages ran one after another as the commits
that changed them landed: synthesis at 42603e9, floorplan and placement at
42603e9 (``grt-42603e9``), the tree stage and global route at 6a31694 and
0d339fa, detailed route at 0d339fa, the route ECO and the final stage at
ba38c4d. Each stage's hash covers the content of its inputs, and no stage
input changed between the commit a stage ran at and ba38c4d, so a clean
clone of ba38c4d rebuilds the same stages. The first try of the route ECO
stage, at 2a44392, ended in a segmentation fault of the threshold swaps
(fixed in ba38c4d, see below); the stage was run again.

Changes against ``flow-67db4bc``: M9 straps 0.8 um wide at 5.4 um pitch for
each net; the tree builder's nets on the default rule; hold repair aiming
15 ps over; a buffer after each divider flop on its scan chain; the
scan-enable tree's upper levels in vertical bands; input buffers far from
their ports moved back beside them; threshold swaps held back where an
output has less than 15 ps of hold slack.

Flow
----

::

    synthesis      86,218 cells (9 macros), 2 min 34 s
    floorplan      54.0% utilization, die 47,974 um2
    tree stage     hold repair, func FF: 11,143 endpoints, 6,785 buffers, -198.9 to -177.9 ps
                   (u_divider.phase_two, behind the clk_div4 waveform flop); func SS -279.2 to 0.0 ps;
                   shift FF -40.7 to 0.0 ps; shift SS -4.5 to 0.0 ps
    global route   no overflow; slow setup WNS -104.7 ps TNS -46.2 ns; 104,121 cells
                   (25,284 buffers), 15,350.5 um2; 58 input buffers moved back to their ports
    detailed route 45 min, peak 19.8 GB; violations by pass 47,300, 7,098, 4,835, 188, 2, 1, 1
    route ECO      hold before swaps (one corner and mode a session, extracted parasitics):
                   func FF -89.0 ps, shift FF -119.4 ps, shift SS -187.2 ps, func SS -100.6 ps;
                   19,705 cells listed under the 15 ps guard
                   swaps: setup at SS -98.2 to +1.9 ps, 5,913 cells to SLVT (5.28%), 164 held back
    fill           139,994 filler cells

The router's last marker is M5 metal spacing between net ``_036307_`` and a
``VDD`` stack pad at (179.6, 15.4) um. The route ECO keeps it, since it
does not reroute (the router's stubborn passes ran out of memory in earlier
runs).

The hold figures before any swap show that routing, not the swaps, takes
the hold slack: the tree stage met hold at FF and SS on placement
parasitics with 15 ps of margin, and the routed clock tree misses by up to
100 ps (func SS) before a single swap.

Sign-off
--------

::

    SIGNOFF FAIL mebsuta_cra (not signed off): 23 passed; failed: gatesim;
    open: routing, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - ir
     - pass
     - VDD 1.10%, VSS 1.21% (2.27% for VSS in ``flow-67db4bc``)
   * - drc
     - pass
     - the deck ran on 98 of the die's 486 windows, which it draws; M6.S.1
       of ``flow-67db4bc`` is gone
   * - lvs
     - pass
     - 7 of 7
   * - routing
     - open
     - the router's one M5 marker
   * - slack
     - open
     - setup: func SS -2.0 ps at one endpoint (``cmd_valid`` to
       ``u_core.u_commands.operation_valid``); hold: func SS -100.6 ps (396
       endpoints, a scan path ``u_buffer.read_data[108]`` QN to SI), TT
       -78.6 ps (842), FF -89.2 ps (1,494, chunk-buffer write data into
       ``u_bank_3_high``); shift SS -141.2 ps (1,162), TT -125.2 ps
       (1,471), FF -125.1 ps (1,834); output hold of ``scan_out[14]`` -163.6
       ps SS, -110.3 ps TT, -87.0 ps FF (87 outputs at FF)
   * - electrical
     - open
     - 1 pin over 0.32 ns at SS in each mode: ``u_port_7.hdr_tag[3]/D``,
       342.6 ps (7 pins in ``flow-67db4bc``)
   * - gatesim
     - fail
     - 11 of 22: every final-netlist run from random state seed 3 stopped
       at 23.7 ns on the bench's ring reset checker, which took a first low
       ``ring_out_valid`` inside the interface's three-cycle window as the
       block; the checker follows the interface from 2373bf0, and sign-off's
       bench and gatesim checks on this run's netlist with it (``gatesim-2373bf0``): bench 15 of 15, gatesim 22 of 22
   * - clocks
     - open
     - 2,199 of 20,827 clock pins over 60 ps of slew at TT, worst 264.5 ps
       at ``u_host_queue.entries[3586]`` (1,339 and 133.0 ps in
       ``flow-6e3c803``)
   * - goals
     - pass
     - drain 128 core cycles, sustained 1000, release latency 12
   * - lock, size, placement, structure, grid, design, bench, crossings,
       equiv, coverage, parasitics, corners, power, macros, mutants, rtl,
       exceptions, constrained, sdc
     - pass
     - bench 15 of 15; mutants 30 of 30 and 18 of 20; coverage 99.84% of
       lines and 99.56% of branches; power 100.1 mW at TT in func at the
       workload, 66.9 mW of it in the macros; setup slack and the other
       figures in ``runs/signoff.csv``

The project's own checks: the scan flush, the reset x-check, the SLVT share
(5.67%) and the floorplan check pass. The clock table (``clock-table-flow-ba38c4d.rst``,
in the integration notes) has 13 misses, against 10 in ``eco-6f16810``::

    miss: SS: clk_core max 663.7 (<= 350)
    miss: SS: clk_core skew 172.7 (<= 80)
    miss: SS: clk_core macros max 581.3 (<= 350)
    miss: SS: clk_div2 max 482.0 (<= 420)
    miss: SS: clk_div4 max 505.8 (<= 420)
    miss: SS: clk_div4 skew 85.0 (<= 80)
    miss: SS: clk_core>clk_div2 skew 166.4 (<= 80)
    miss: SS: clk_core>clk_div4 skew 126.9 (<= 80)
    miss: SS: clk_div4>clk_core skew 141.3 (<= 80)
    miss: FF: clk_core skew 127.4 (<= 80)
    miss: FF: clk_core>clk_div2 skew 141.9 (<= 80)
    miss: FF: clk_core>clk_div4 skew 102.1 (<= 80)
    miss: FF: clk_div4>clk_core skew 127.7 (<= 80)

``make signoff`` ended with sign-off exit 1 and the own checks passed or
open. Sign-off took about 43 min with 12 jobs.

Causes
------

- Hold after routing: the tree stage repairs hold on placement
  parasitics, with clock wires estimated on M5. The routed tree's skew
  differs by up to about 100 ps at SS between leaves, and most misses are
  scan shift paths (QN to the next SI) and chunk-buffer write data. A hold
  repair on the routed database, with its own placement and routing of the
  new buffers, is the fix that has not been built.
- ``scan_out[14]``: the buffer after the ``clk_div2`` waveform flop is
  there (``scan_hop_buffer_189``), but sign-off times the output against
  the ring tree's latency (0.45 ns at SS) where the flow's repair timed it
  against the registers' mean arrival; the chain's last flop takes its
  clock at 62 ps.
- ``u_port_7.hdr_tag[3]/D``: the port's input buffer, now beside its port
  at the south edge, is a BUFx2 that drives 150 um of wire to the port 7
  registers; repair after global route left it at 364 ps and routing at
  343 ps. A stronger buffer where an input buffer is moved is the next
  step.
- Setup: one input path from ``cmd_valid``, 2.0 ps short; the swaps stop
  at +1.9 ps on the flow's own extraction.
- Clock tree: core insertion delay 663.7 ps and skew 172.7 ps at SS, where
  ``eco-6f16810`` had 532.3 and 140.3 ps. Two changes touch the tree's
  routing in this run, the default rule on the tree builder's nets and
  twice as many stacks; which of them took the difference is not measured.
  The skew is also the likely source of the hold misses above.
