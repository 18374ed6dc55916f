Whole run to GDS and the sign-off (flow-f359a1d)
================================================

The flow of commit f359a1d in one build folder, begun empty, with 8
threads, then ``make signoff`` (sign-off with 12 jobs and ``--record``, and
the project's own checks). The stages ran one after another as main moved:
synthesis, floorplan and placement at f359a1d, the tree stage at beed11a,
global route at 1985520, detailed route, the route ECO, the final stage and
the sign-off at cc824e8. Those later commits changed records, the hand-off
scripts and the integration figures' generator, none of them a stage input,
so a clean clone of f359a1d rebuilds the same stages.

Changes against ``flow-f88f7a6``: every hold session takes the kit's hold
buffer HB4xp67 in place of BUFx2 (runs/hold-cells.rst); the tree stage's
shift sessions read their constraints again after the parasitics; shift
sessions keep logs of their own.

Flow
----

::

    synthesis      86,218 cells before placement, as flow-f88f7a6 (same inputs)
    tree stage     the same tree as flow-f88f7a6 (clk_core built mean 365.8 ps,
                   skew 109.8, padded to follow clk_div4, mean 495.9)
                   hold repair: func FF -189.2 to -115.9 ps with 9,918 HB4xp67
                   (13,688 BUFx2 in flow-f88f7a6); shift FF 107 endpoints, 188 cells;
                   func SS 2 endpoints, 5 cells; setup at SS -91.5 ps (-66.5)
    global route   slow setup WNS -199.1 ps TNS -121.7 ns (-154.3, -88.0);
                   100,741 cells (21,829 buffers), 15,550.9 um2
    hold after     func FF -74.1 to -16.7 ps with 1,591 HB4xp67; func SS 1 cell;
    global route   slow setup -299.0 ps TNS -228.7 ns after them, at the
                   chunk-buffer write data (u_buffer.u_bank_0_high.u_macro/wd_in[70])
    detailed route 54 min 36 s, peak 21.8 GB; violations by pass 53,663, 8,770,
                   6,608, 411, 42, 24, 15 (flow-f88f7a6: 62,320 ... 1,080, 760, 619)
    route ECO      no rerouting: 15 markers on 17 signal nets stay;
                   hold guard: func FF -9.6 ps, shift FF -66.1 ps, shift SS -144.3 ps;
                   swaps: setup at SS -150.0 ps after the first pass, -139.1 ps
                   after 8, 8,741 cells to SLVT (7.85%), 56 held back for hold
    fill           137,336 filler cells

Sign-off
--------

::

    SIGNOFF OPEN mebsuta_cra (not signed off): 22 passed; open: routing, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every failing item was listed in ``signoff/pending`` (with
``flow-f88f7a6``'s figures), so the verdict is open, not fail.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - routing
     - open
     - 15 router markers; 11 M6 spacing markers against the VDD and VSS
       stripes and 4 shorts
       (2 on M2, 1 on M3, VSS to ``net16730`` on M6 at 139.16, 15.64 um),
       all within 16 um of the south edge (619 in ``flow-f88f7a6``)
   * - drc
     - open
     - 2 markers of one rule (M6 may not bend, at 139.13 and 139.19, 15.65
       um), at the M6 short (86 of eight rules in ``flow-f88f7a6``)
   * - lvs
     - open
     - 3 shorts (59 in ``flow-f88f7a6``), the routing check's shorts
   * - slack
     - open
     - setup at func SS -139.1 ps, 315 endpoints, TNS -11.4 ns,
       ``u_port_6.read_pointer[0]`` into the chunk buffer's
       ``u_bank_0_high`` write data (+2.1 ps in ``flow-f88f7a6``); hold:
       func FF -9.5 ps, 18 endpoints (-12.3, 36); shift SS -61.7 ps (29,
       ``scan_in[14]`` into a scan input), FF -50.4 ps (364); output hold
       in shift -127.3 ps SS at ``scan_out[14]`` behind the clk_div4
       waveform flop, and 433 of 668 outputs at SS, 586 at FF (1 in
       ``flow-f88f7a6``; violation classes)
   * - clocks
     - open
     - 32 clock pins over 60 ps of slew at TT, worst 183.0 ps at
       ``u_port_7.entry[1].data[39]`` (28, 123.8 ps); clk_core port skew
       61.8 ps at SS and 54.7 ps at TT against 50 (4 and 2 of 98 port
       registers, ``_146593_``, a command-state register reached from
       ``cmd_valid`` through 13 cells)
   * - electrical
     - open
     - 37 pins over 0.32 ns of slew at SS, worst ``place17197/A`` 524.1
       ps (11, 329.5 ps); one hold buffer output over 23.04 fF
       (``hold30207/Y`` 23.6 fF)
   * - ir, power, gatesim, goals, mutants, coverage, bench and the rest
     - pass
     - IR drop 1.10% VDD, 1.04% VSS; power 102.4 mW at TT in func at the
       workload; gatesim 22 of 22; mutants 30 of 30, 18 of 20 in control;
       coverage 99.84% lines, 99.56% branches; goals: drain 128, sustained
       1000, release latency 12

The clock table (``clock-table-flow-f359a1d.rst``) has 14 misses against 11
in ``flow-f88f7a6``, with the same tree built: clk_core at most 649.0 ps at
SS, skew 197.6 ps SS and 165.9 ps FF; the macros' clk_core pins 547.2 ps;
clk_div2 at most 434.2 ps, clk_div4 522.3 ps with 117.3 ps of skew at SS
and 89.7 ps at FF; crossings clk_core to clk_div2 156.5 / 130.1 ps,
clk_div2 to clk_core 113.4 / 80.5 ps, clk_div4 to clk_core 142.3 / 111.5
ps. Sign-off took about 51 minutes with 12 jobs, beside a four-thread router
trial. The project's own checks: scan flush, reset x-check, SLVT share (8.43%
of standard cells) and floorplan check pass; the clock table is open. ``make signoff`` ended with
sign-off exit 0 and the own checks passed or open.

What it shows
-------------

- The pin rows route: the hold buffer's fewer cells there (336 hold cells
  in the box x 198 to 222 um, y 0 to 15 um after the tree stage, against
  587) take the router from 619 markers to 15.
- Setup at SS does not close: the FF hold passes put the hold buffer on
  paths whose setup at SS is short, and at SS its delay is 2.5 times that
  of BUFx2. The swaps stop at -139.1 ps on the same chunk-buffer write data.
  The flow now takes the hold buffer on the decoder ports' paths alone
  (99e5579, trial ``sc-f359a1d`` in runs/hold-cells.rst).
