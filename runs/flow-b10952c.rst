Routed design, GDS and the whole sign-off (flow-b10952c)
=======================================================

``make signoff`` on the checkout of commit b10952c in the clone that had run
``flow-0b018f1``, 8 threads for the flow and 12 for sign-off. Each stage
reruns only when the content of its inputs changes, so synthesis through
global route are those of ``flow-0b018f1`` (their hashes were unchanged) and
detailed route is that of ``route-44e8290`` (``make route`` at 44e8290, the
same inputs). This run made the route ECO stage, the fillers, the final
stage, the GDS, the whole sign-off with ``--record`` and the project's own
checks. It is the first sign-off of a routed design.

Detailed route (route-44e8290)
------------------------------

The router now ends after pass 7 (``DETAILED_ROUTE_END_ITERATION``), since
its first stubborn pass ran out of memory in both earlier routes. It repeats
exactly at 8 threads: the violations after each pass are those of
``flow-0b018f1``::

    pass   0      1      2     3    4    5    6    7
          37839  6326   5317  324  62   31   29   29

It took 1 h 49 min at a peak of 37.1 GB. The 29 violations are 16 metal
spacing and 13 shorts, all on M3 and all between a signal wire and VDD or
VSS. Each M9 strap meets every M2 rail beneath it in a via stack four cuts
wide, whose M3 pad (0.37 by 0.03 um) blocks the M3 tracks over it every
0.54 um along the strap. Pins under a strap have to leave on M2 or M4, and
the router could not clear the last of them. The output of
``scan_enable_buffer_0_172``, a BUFx4 placed under the VSS strap at x = 68.2
to 69.8 um, is typical.

Route ECO (eco-e8e5adf)
-----------------------

The route ECO stage tore up the 28 signal nets on the markers and ran the
router again on the routed database at 8 threads. Its first passes worked
over the whole design, not only around the torn nets: pass 0 took 16
minutes and left 755 violations::

    pass   0    1    2    3   4   5   6
          755  476  474  39  26  24  24

After 53 minutes, its pass 7 was a stubborn pass, which grew from 34 to
49 GB and was killed by the kernel (``Out of memory: Killed process 725
(openroad.bin) total-vm:49884056kB``). The stage now keeps the router's
result (``CRA_ECO_ROUTE_END_ITERATION`` 0). To remove the cause, the next
flow run must keep pins out from under the stack columns (a placement
blockage or padding under the straps) or give the stacks fewer columns on
M3. Running the stubborn passes at 4 threads is the other option, and it
has not been tried.

Netlist names
-------------

Two earlier sign-off runs of the same routed database, at 687ad28 and
625d168, showed three faults of the final netlist, which the flow now
mends:

- The scan enable tree (``global_route.tcl``) gave each buffer and its
  output net one name. Yosys refused the final netlist ("Cannot add cell
  ``\scan_enable_buffer_0_0`` because a signal with the same name was
  already created"), and the SPEF reader took those nets' nodes for pins.
  The final stage now gives the 959 nets a suffix before the netlist and the
  SPEF are written.
- The tree step restitches the scan chains in clock tree order, and
  repair_design had already buffered the old chain ends to their
  ``scan_out`` ports. Those buffers stayed on the old chain ends, each
  driving a net named like its port that nothing read, so Verilog readers
  saw two drivers on every ``scan_out`` (sign-off ``structure``), and the
  old end of the ring chain appeared as a crossing into ``scan_out[23]``.
  Removing the 99 buffers (run at 625d168) left their input wires dangling
  on M1 beside the fillers that took their sites: 17 M1 spacing, 12 short,
  3 corner spacing and 64 minimum area markers. The route ECO stage now
  renames the 24 nets instead, and the buffers stay as dead logic.
- At 625d168 the gate-level runs of the bench failed at core cycles 8 to 10,
  before the power-up reset had reached the ports, because the flops'
  random initial values set ``host_valid``. The bench now takes and judges
  nothing on the host and completion ports until then (23e34dc).

Final stage
-----------

The flow's final report, with both corners loaded and one SPEF::

    slow setup WNS   -60.6 ps TNS      -7.7 ns, hold WNS   -45.5 ps TNS      -1.5 ns
    fast setup WNS     0.0 ps TNS       0.0 ns, hold WNS   -84.1 ps TNS     -27.3 ns
    Cells: 88583 (15382 buffers), area 13804.0 um2

Its static drop analysis gives 13.6% worst and 1.15 mV on average for VDD,
and 14.3% worst and 1.22 mV on average for VSS. Sign-off's figures below are
the ones of record.

Sign-off
--------

``signoff run signoff/mebsuta_cra.toml -j 12 --record`` (44 minutes of the
run, most of it the timing audit of func at SS)::

    SIGNOFF OPEN mebsuta_cra (not signed off): 20 passed; open: routing, ir,
    drc, lvs, slack, clocks, electrical, goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - routing
     - open
     - 16 M3 spacing and 13 M3 short markers, the router's (above)
   * - lvs
     - open
     - 2 shorts, VDD and VSS each to signal nets, from those M3 shorts
   * - drc
     - open
     - M8.L.1, V8.S.1-2 and V8.W.1 at (150.6, 94.2 um) in the macro grid's
       M8-to-M9 vias; the deck ran on 98 of 486 windows
   * - ir
     - open
     - 14.856% on VDD and 15.668% on VSS at the context macro (record
       ``review-findings-b10952c``)
   * - slack
     - open
     - func SS setup -60.6 ps, 446 of 41,279 endpoints, -7.674 ns
       (``u_core.u_slots.lookup_tag[0]`` to ``command_closing[30]``); func
       hold met at SS, -6.8 ps at TT, -19.4 ps at FF; shift hold -255.1 ps
       at SS, -191.4 at TT, -158.1 at FF (``u_ring_node.ring_request`` to
       the core synchronizer's first stage) and ``scan_out`` output hold
   * - clocks
     - open
     - the divider flops on the ``clk_core`` port net with no tree between;
       1,202 of 20,053 clock pins over 60 ps of slew at TT, worst 173.8 ps
       at the ``clk_div2`` divider flop
   * - electrical
     - open
     - 0.638 ns of slew at SS on the ``scan_mode`` net, which the port
       drives unbuffered to 12 loads over 192 um; 8 ``scan_in`` ports
       without an input buffer
   * - goals
     - open
     - ``bench_max_drain_4k_cycles`` 198 against 128
   * - the other 20
     - pass
     - lock, size, structure, placement, grid, design, bench, crossings,
       coverage, equiv, parasitics, corners, macros, power, gatesim,
       mutants, rtl, sdc, constrained, exceptions

Its figures are in ``runs/signoff.csv``: 96.4 mW, cell area 13,809.5 um2,
866,297 um of wire, 83,891 timed endpoints.

The project's own checks
------------------------

The scan flush simulation shifts a pattern through each of the 24 chains of
the final netlist (``SCAN PASS: 24 chains shift the pattern``), the reset
x-check finds every control output known after reset (``XCHECK PASS``),
every standard cell is LVT (``SLVT PASS: 0.00%``), and the floorplan and
scan check of the routed database is clean. The clock table, from the
routed database with the final SPEF, one session a corner, in ps::

    sinks            corner  count  min    max    mean   port mean  skew
    clk_core         SS      12718  419.3  541.2  446.9  453.1      121.9
    clk_core macros  SS      9      453.4  541.2  486.5  -           87.8
    clk_div2         SS      634    395.3  423.2  405.7  405.7       27.9
    clk_div4         SS      6561   473.9  530.8  504.8  505.7       56.9
    clk_ring         SS      147    137.7  142.1  139.9  140.0        4.4
    clk_core         FF      12718  247.0  354.0  268.8  276.5      106.9
    clk_div2         FF      634    250.9  276.6  260.9  260.9       25.7
    clk_div4         FF      6561   291.7  331.9  310.7  310.7       40.1

    crossing              corner  pairs  range (capture - launch)  worst
    clk_core to clk_div2  SS      7480   -75.2 to 0.2              75.2
    clk_div2 to clk_core  SS      4      10.9 to 19.1              19.1
    clk_core to clk_div4  SS      617    31.5 to 89.1              89.1
    clk_div4 to clk_core  SS      19824  -85.4 to 57.2             85.4
    clk_core to clk_div2  FF      7480   -39.4 to 25.9             39.4
    clk_div2 to clk_core  FF      4      -14.9 to -7.0             14.9
    clk_core to clk_div4  FF      617    23.4 to 64.4              64.4
    clk_div4 to clk_core  FF      19824  -60.0 to 60.4             60.4

It has 8 misses: insertion delay in every domain at SS, the core skew at SS
and FF, and both crossings between ``clk_core`` and ``clk_div4`` at SS.
With extracted parasitics the trees' largest insertion delays read 11 to
38 ps lower than with the placement estimate at global route
(``flow-0b018f1``), and the ports' means now meet their lower bounds.

Not run
-------

The build folder was not empty, so this is not yet a run from a clean
checkout: the stages through detailed route are reused by their hashes. No
timing ECO ran on the routed database, and hold was not repaired in shift
mode.
