Route ECO stage onwards of the repaired RTL, and the sign-off (eco-51e49e4)
===========================================================================

The route ECO stage, the final stage and ``make signoff`` (sign-off with 12
jobs and ``--record``, and the project's own checks) at commit 51e49e4, on
the build folder of ``flow-4a9f27c``. Commit 51e49e4 changes only the hold
ECO's router retry against 4a9f27c, so the stages up to detailed route are
those of ``flow-4a9f27c`` (same stage hashes) and were not run again. 8
threads. Route ECO 22:15 to 00:32, final 00:32 to 00:45, sign-off from
00:45, beside a floorplan trial (``floorplan-d949414``) and a CI trial.

Router retry
------------

In ``flow-4a9f27c`` the hold ECO's router stopped on DRT-1231 and the step
gave up at once (FLW-0934). The router raises that error with its code
alone as the Tcl error, so the retry's match on the error text never found
the pin. The step now keeps the router's log for each attempt and takes the
pins from it (51e49e4). An own probe of the database before routing found
the pin's register among 21 hold cells within 2 um, all of them from
earlier stages, and its scan-enable net still routed. Why the router found
no access point there was not traced further.

::

    hold_eco: 915 nets listed, 0 routed wires destroyed
    [ERROR DRT-1231] Pin u_port_0.entry\[0\].data\[12\]$_DFF_P_/SE does not have access point
    hold_eco: attempt 1 stopped on u_port_0.entry\[0\].data\[12\]$_DFF_P_/SE,
              net scan_enable_net_0_215 (25 pins), its wires destroyed
    hold_eco: routed after 2 attempts

The second attempt's violations by pass were 3,074, 437, 423, 151, 120,
87 and 86. Its last pass ran for about an hour in one worker, and 85 of
the 86 markers lie at x 168 to 177 um, y 3 to 9 um, the window under
decoder port 5 where the route stage had left 159 of its 160.

The stage's other figures equal those of ``flow-4a9f27c``: setup at SS
-110.6 ps before the threshold swaps and -4.0 ps after them (7,936 SLVT
cells), hold ECO func FF -25.8 ps met with 381 cells, shift FF -104.7 ps
met with 51 cells, and 138,852 filler cells.

Sign-off
--------

::

    SIGNOFF FAIL mebsuta_cra (not signed off): 24 passed; failed: lvs,
    electrical; open: routing, clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Sign-off took 00:45 to 02:49. Its figures were in ``runs/signoff.csv``
(written by ``--record``) until the sign-off of ``flow-7e09bf3`` replaced them: setup slack +5.0 ps and hold slack +1.2 ps at
worst over both modes and the three corners, 105.83 mW at TT, cell area
17,063.9 um2, 87,318 timed endpoints, 1,182,670 um of wire.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - slack
     - pass, 36 of 36: worst setup func SS +5.0 ps (a chunk-buffer macro's
       write data), TT +203.8, FF +277.3; worst hold func and shift FF
       +1.2 ps, shift SS +3.9; output hold met
   * - routing
     - open, 4 of 19 items: the markers of the hold ECO's router, at x 171
       to 175 um, y 4 to 9 um (cut spacing on V3 and V4, end-of-line rules
       and shorts on M2 and M4)
   * - lvs
     - fail, 6 of 7 items: 13 shorts (``dec_data[591]`` to
       ``u_port_4.word_data[48]``, VDD to ``net20110``, VSS to ``net22261``
       and others)
   * - electrical
     - fail, 7 of 13 items: 5 pins over 320 ps at SS in each mode (worst
       ``eco_slew49357/A`` 363.4 ps), 1 at TT and FF
       (``clkbuf_leaf_30_u_host_queue.gen_entry[5].entry_clock_split0/A``,
       326.2 and 323.8 ps)
   * - clocks
     - open, 16 of 19 items: 8 of 20,910 clock pins over 60 ps at TT
       (worst 65.2 ps at ``u_core.u_packer.host_line[464]``), clk_core
       port skew 50.9 ps against 50
   * - drc
     - pass on the 98 of 486 windows that the deck drew
   * - goals
     - pass: 4 KB drain 128 core cycles, release latency 12, sustained
       1000 permille, no refused word in the line-rate windows
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, macros, grid, placement, power, ir, corners,
       parasitics, sdc, constrained, exceptions, lock
     - pass (ir 1.10% on VDD and 1.23% on VSS; gatesim 24 of 24)

Own checks: scan flush, reset X check, SLVT share (6.51%) and the workload
seeds pass; the floorplan check is open on its start utilization (55.0%,
the margin of 4a9f27c), and the clock table has 9 misses:

::

    clk_core  SS 471.6 to 696.0 ps, port mean 517.9, skew 224.4
              (u_host_queue.entries[1212] latest); FF skew 174.7
    clk_div2  SS max 518.5, skew 37.3;  clk_div4 SS max 581.6, skew 71.2
    crossings clk_core to clk_div2 212.7 ps at SS and 160.7 at FF;
              clk_div4 to clk_core 88.6 at SS

On the global route database the placement estimate had given clk_core
skew 73.0 ps at SS (``flow-4a9f27c``).

Noticed and left
----------------

- The two pins over the slew limit have plain causes. ``eco_slew49357`` is
  the slew step's buffer on ``net17313``, which a BUFx2 at (146.4, 24.8)
  drives to loads at y 123.7 and 123.9 um: with two loads the step puts
  its buffer at the far one, so the long segment stays on the weak driver.
  ``clknet_2_0__leaf_u_host_queue.gen_entry[5].entry_clock`` is one
  BUFx12 at y 109.1 um driving 12 leaf buffers from y 58.6 to 158.0 um,
  one of them a split leaf 50 um south of it.
- Both would go by an ECO on this database (a larger driver, or a buffer
  halfway), which was not run.
