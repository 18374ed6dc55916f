Runs
====

One row for each run that reached a stage. Timing is at SS in ``func`` with
5% OCV and the specification's uncertainty. Each run's record, where it
decided something, is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``synth-d2`` (`synthesis <synthesis.rst>`_)
     - 6eb711e
     - synthesis, 78,369 cells
     -
     -
     -
     -
     -
     - 22,266
   * - ``synth-d1`` (`synthesis <synthesis.rst>`_)
     - 6eb711e
     - synthesis, 74,524 cells
     -
     -
     -
     -
     -
     - 21,391
   * - ``synth-da26981`` (`synthesis <synthesis.rst>`_)
     - da26981
     - synthesis, 80,028 cells (80,019 without macros)
     -
     -
     -
     -
     -
     - 22,436
   * - ``synth-abc-da26981`` (`synthesis <synthesis.rst>`_)
     - da26981
     - synthesis without ``-noabc``, 79,682 cells
     -
     -
     -
     -
     -
     - 22,397
   * - ``sizes-da26981`` (`synthesis <synthesis.rst>`_)
     - da26981
     - synthesis with every module kept, 80,653 cells
     -
     -
     -
     -
     -
     - 22,761
   * - ``place-6eb711e`` (`record <place-6eb711e.rst>`_)
     - 6eb711e
     - detailed placement
     - -43.9
     - -6.51
     -
     -
     -
     - 12,946
   * - ``place-9a4d8d9`` (`record <place-9a4d8d9.rst>`_)
     - 9a4d8d9
     - detailed placement
     - -32.5
     - -1.62
     -
     -
     -
     - 13,119
   * - ``cts-study-6eb711e`` (`record <cts-study-6eb711e.rst>`_)
     - 6eb711e
     - clock tree variants, no repair
     -
     -
     -
     -
     -
     -
   * - ``cts-9a4d8d9`` (`record <cts-study-6eb711e.rst>`_)
     - 9a4d8d9
     - clock tree and repair, stopped for hold
     - -111.7
     - -3.4
     - -236.6
     -
     -
     - 14,618
   * - ``route-6eb711e`` (`record <route-6eb711e.rst>`_)
     - 6eb711e
     - global route; detailed route killed (memory), then cut off
     - -174.2
     - -31.2
     - -271.3
     - 0
     -
     - 14,382
   * - ``cts-trial-c93cb7b`` (`record <cts-trial-c93cb7b.rst>`_)
     - c93cb7b, flow of 83cd07b to 0b018f1
     - clock tree in four tries; the last with hold repaired at FF and SS
       alone, then global route
     - -20.0 (SS alone); -60.5 at global route
     - -0.4; -11.9 at global route
     - 0.0 (FF and SS alone)
     - 0
     -
     - 13,876 at global route
   * - ``flow-0b018f1`` (`record <flow-0b018f1.rst>`_)
     - 0b018f1
     - ``make signoff`` from a clean clone; detailed route, stopped
       unconverged
     - -30.7 placed; -28.0 after the tree (SS alone); -63.1 at global route
     - -2.15; -0.8; -8.4
     - 0.0 (FF and SS alone, after the tree)
     - 0
     - 29 after pass 7; pass 8 killed (memory)
     - 13,804 at global route
   * - ``review-findings-0b018f1`` (`record <review-findings-0b018f1.rst>`_)
     - 0b018f1
     - R8, R9 and R10 from the runs above
     -
     -
     -
     -
     -
     -
   * - ``route-44e8290`` (`record <flow-b10952c.rst>`_)
     - 44e8290
     - ``make route`` on the global route of ``flow-0b018f1``, ended after
       pass 7
     -
     -
     -
     - 0
     - 29 after pass 7
     -
   * - ``eco-e8e5adf`` (`record <flow-b10952c.rst>`_)
     - e8e5adf
     - route ECO of the 28 marker nets; pass 7 killed (memory)
     -
     -
     -
     -
     - 24 after pass 6
     -
   * - ``flow-b10952c`` (`record <flow-b10952c.rst>`_)
     - b10952c
     - ``make signoff`` on the stages above: final, GDS, whole sign-off and
       own checks
     - -60.6 (sign-off, func SS)
     - -7.7
     - -255.1 (shift SS); -19.4 (func FF)
     - 0
     - 29 (sign-off ``routing``)
     - 13,804
   * - ``review-findings-b10952c`` (`record <review-findings-b10952c.rst>`_)
     - b10952c
     - R8, R9 and R10 on the routed design
     -
     -
     -
     -
     -
     -
   * - ``trials-b10952c`` (`record <trials-b10952c.rst>`_)
     - eefcc0e to f3a7aae
     - threshold swaps, macro grid, scan control repair, clock slew, hold
       margin and scan enable placement, tried on the databases of
       ``flow-b10952c``
     - +9.7 after the swaps (from -60.6)
     -
     -
     - 0
     -
     -
   * - ``flow-8b47bc2`` (`record <flow-8b47bc2.rst>`_)
     - 8b47bc2
     - ``make signoff`` from an empty build folder; detailed route pass 7
       (stubborn) killed (memory)
     - -81.4 after the tree (SS alone); -64.4 at global route
     - -3.0; -10.6
     - 0.0 (FF and SS alone, after the tree)
     - 0
     - 29 after pass 6
     - 13,910.9 at global route
   * - ``flow-6e3c803`` (`record <flow-6e3c803.rst>`_)
     - 6e3c803
     - ``make signoff`` from an empty build folder: GDS, whole sign-off and
       own checks
     - -74.9 (sign-off, func SS)
     - -10.4
     - -37.3 (func FF); -89.6 (shift)
     - 0
     - 37 after pass 6 (router)
     - 13,907.6
   * - ``eco-6f16810`` (`record <eco-6f16810.rst>`_)
     - 6f16810, c7f19d4
     - route ECO, fillers, final stage, GDS and sign-off on the routed
       database of ``flow-6e3c803``
     - +10.6 (sign-off, func SS)
     - 0
     - -26.0 (func FF); -95.9 (shift SS)
     - 0
     - 37 after pass 6 (router); drc passes
     - 13,913
   * - ``cts-d901fea`` (`record <cts-d901fea.rst>`_)
     - d901fea
     - clock tree and hold repair on the placed database of ``flow-6e3c803``; clock table 8 misses
     - -51.1 (SS alone)
     - -2.3
     - 0.0 (FF and SS alone)
     -
     -
     - 13,210.4 before hold repair
   * - ``cts-cded1a4`` (`record <cts-cded1a4.rst>`_)
     - cded1a4
     - the same; 9 misses
     - -50.1 (SS alone)
     - -2.8
     - 0.0 (FF and SS alone)
     -
     -
     - 13,209.1 before hold repair
   * - ``cts-de21c3d`` (`record <cts-de21c3d.rst>`_)
     - de21c3d
     - the same; 7 misses
     - -50.1 (SS alone)
     - -2.8
     - 0.0 (FF and SS alone)
     -
     -
     - 13,192.7 before hold repair
   * - ``cts-4d2b271`` (`record <cts-4d2b271.rst>`_)
     - 4d2b271
     - the same, then global route; 8 misses at the tree, 9 at global route
     - -45.7 (SS alone); -130.1 at global route
     - -2.5; -10.5 at global route
     - 0.0 (FF and SS alone)
     - 0
     - -
     - 13,374.4 before hold repair
   * - ``cts-bcb9959`` (`record <cts-bcb9959.rst>`_)
     - bcb9959
     - clock tree and hold repair; 9 misses
     - -44.4 (SS alone)
     - -2.0
     - 0.0 (FF and SS alone)
     -
     -
     - 13,374.6 before hold repair
   * - ``cts-f7c3bfe`` (`record <cts-f7c3bfe.rst>`_)
     - f7c3bfe
     - clock tree and hold repair; 10 misses
     - -44.1 (SS alone)
     - -2.1
     - 0.0 (FF and SS alone)
     -
     -
     - 13,374.6 before hold repair
   * - ``cts-81248f6`` (`record <cts-81248f6.rst>`_)
     - 81248f6
     - clock tree and hold repair; 10 misses
     - -45.9 (SS alone)
     - -1.9
     - 0.0 (FF and SS alone)
     -
     -
     -
   * - ``cts-a35eb14`` (`record <cts-a35eb14.rst>`_)
     - a35eb14
     - clock tree and hold repair; 9 misses
     - -46.3 (SS alone)
     - -1.9
     - 0.0 (FF and SS alone)
     -
     -
     -
   * - ``flow-67db4bc`` (`record <flow-67db4bc.rst>`_)
     - 67db4bc
     - ``make signoff`` from an empty build folder, with the admission
       redesign; ir and drc fail, the record holds the figures read while it
       ran
     - +7.9 (route ECO, SS); setup met at every corner in sign-off
     -
     - -55.6 (func FF); -55.6 (shift FF); -104.4 (``scan_out[14]``, shift SS)
     - 0
     - 5 after pass 6 (router); 3 M6.S.1 (drc)
     -
   * - ``grt-42603e9`` (`record <grt-42603e9.rst>`_)
     - 42603e9
     - global route, hold margin 25 ps; grids compared on its placement
     - -177.5
     - -91.1
     -
     - 0
     -
     - 16,587.9
   * - ``flow-ba38c4d`` (`record <flow-ba38c4d.rst>`_)
     - ba38c4d
     - ``make signoff`` from an empty build folder: GDS, whole sign-off
       and own checks; ir, drc, lvs and goals pass
     - -2.0 (sign-off, func SS, one endpoint)
     - -0.002
     - -100.6 (func SS), -89.2 (func FF); -141.2 (shift SS)
     - 0
     - 1 after pass 6 (router); drc passes
     - 15,356
   * - ``gatesim-2373bf0`` (`record <flow-ba38c4d.rst>`_)
     - 2373bf0
     - sign-off's bench and gatesim checks on the final netlist of
       ``flow-ba38c4d`` with the corrected ring reset checker: 15 of 15,
       22 of 22
     -
     -
     -
     -
     -
     -
   * - ``gh`` (`record <tree-leaves.rst>`_)
     - c215e71
     - hold repair after global route in both modes on the global route of
       ``flow-ba38c4d``, routed apart; ``signoff run --only slack``
     - -200.8 (sign-off, func SS, no swaps)
     -
     - -7.6 (func SS), -18.6 (func FF); -125.1 (shift SS)
     - 0
     - 207 after pass 6 (router)
     -
   * - ``flow-f88f7a6`` (`record <flow-f88f7a6.rst>`_)
     - f88f7a6
     - ``make signoff`` from an empty build folder: GDS, whole sign-off
       and own checks; setup met, TT clock slew 28 pins
     - +2.1 (sign-off, func SS)
     - 0
     - -12.3 (func FF); -61.0 (shift SS); -112.1 (``scan_out[14]``, shift SS)
     - 0
     - 619 after pass 6 (router); drc 86, lvs 59 shorts
     - 16,158
   * - ``handoff-flow-f88f7a6`` (`record <handoff-flow-f88f7a6.rst>`_)
     - e1f5312
     - ``make handoff`` on the final database of ``flow-f88f7a6``: GDS,
       LEF, Liberty, netlists, SPEF and SDC, every read-back passes
     -
     -
     -
     -
     -
     -
   * - ``hb-f88f7a6`` (`record <hold-cells.rst>`_)
     - 5edb15b
     - the tree stage's func FF hold pass on ``flow-f88f7a6``'s tree,
       BUFx2 against HB4xp67, no database written
     -
     -
     - -168.2 (BUFx2), -115.9 (HB4xp67), func FF
     -
     -
     -
   * - ``eco4-f88f7a6`` (`record <route-eco-trial-f88f7a6.rst>`_)
     - beed11a
     - route ECO with rerouting, four threads, on ``flow-f88f7a6``'s
       routed database: stopped in its first pass (DRT-1231)
     -
     -
     -
     -
     - 619 before
     -
   * - ``flow-f359a1d`` (`record <flow-f359a1d.rst>`_)
     - f359a1d
     - ``make signoff`` from an empty build folder: GDS, whole sign-off
       and own checks; HB4xp67 in every hold session
     - -139.1 (sign-off, func SS)
     - -11.4
     - -9.5 (func FF); -61.7 (shift SS); -127.3 (``scan_out[14]``, shift SS)
     - 0
     - 15 after pass 6 (router); drc 2, lvs 3 shorts
     - 15,850
   * - ``sc-f359a1d`` (`record <hold-cells.rst>`_)
     - 99e5579
     - tree stage and global route on ``flow-f359a1d``'s placement, six
       threads: HB4xp67 on the decoder inputs' paths alone
     - -146.0 (global route parasitics)
     - -43.7
     - 0.0 (func FF, global route parasitics)
     -
     -
     -
   * - ``hold-eco-f359a1d`` (`record <hold-eco-f359a1d.rst>`_)
     - c1e7a7c
     - hold ECO on ``flow-f359a1d``'s swapped database, four threads;
       stopped by the machine in the router's first pass
     -
     -
     - 0.0 (func FF, shift FF and SS, routed parasitics, before routing)
     -
     -
     -
   * - ``flow-c1e7a7c`` (`record <flow-c1e7a7c.rst>`_)
     - c1e7a7c
     - ``make signoff`` from an empty build folder: GDS, whole sign-off
       and own checks; HB4xp67 on the decoder paths alone, hold ECO on
       the routed database
     - -65.4 (sign-off, func SS)
     - -0.097
     - func met; -77.2 (shift SS, ``scan_in[9]``); -0.2 (output hold,
       shift FF)
     - 0
     - 0 (router, after the hold ECO); drc and lvs pass
     - 16,015
   * - ``eco-trials-c1e7a7c`` (`record <eco-trials-c1e7a7c.rst>`_)
     - 104917b, 8811ea5
     - sessions of the route ECO stage by hand on ``flow-c1e7a7c``'s
       routed database: the clock gates in shift, the slew step, the hold
       buffer trim
     -
     -
     - -46.8 (shift FF with the gates timed, before the hold ECO session)
     -
     -
     -
   * - ``eco-8811ea5`` (`record <eco-8811ea5.rst>`_)
     - 8811ea5
     - route ECO stage, final stage and ``make signoff`` on the build
       folder of ``flow-c1e7a7c``: GDS, whole sign-off and own checks
     - -63.1 (sign-off, func SS)
     - -0.812
     - func met; shift SS and TT met; -11.6 (shift FF, SRAM write data);
       output hold met
     - 0
     - 0 (router, after the hold ECO); drc and lvs pass; electrical passes
     - 16,152
   * - ``handoff-eco-8811ea5`` (`record <handoff-eco-8811ea5.rst>`_)
     - 03c11b9
     - ``make handoff`` on ``eco-8811ea5``'s final database: every view
       read back
     -
     -
     -
     -
     -
     -
   * - ``cts-5e353f9`` (`record <cts-5de578c.rst>`_)
     - 5e353f9 (not on main)
     - tree stage and global route on ``flow-c1e7a7c``'s placement: clock
       gates timed in shift, divider repeater halfway
     - -121.1 (global route, after its hold pass)
     - -47.1
     - -146.8 (func FF, global route, before its pass)
     -
     -
     -
   * - ``cts-5de578c`` (`record <cts-5de578c.rst>`_)
     - 5de578c
     - the same with the repeater beside the divider
     - -106.4 (global route, after its hold pass)
     - -39.7
     - -74.9 (func FF, global route, before its pass)
     -
     -
     -
   * - ``cts-144891f`` (`record <cts-5de578c.rst>`_)
     - 144891f
     - 5de578c with the bypass delay ahead of the divided clock muxes
     - -97.9 (global route, after its hold pass)
     - -31.0
     - -37.8 (func FF, global route, before its pass)
     -
     -
     -
   * - ``route-6296e94`` (`record <route-6296e94.rst>`_)
     - bdd86c9 (route), 6296e94 (route ECO, final)
     - route stage onwards to GDS on ``cts-144891f``'s global route
       database, then sign-off's timing group alone (SIGNOFF PARTIAL) and
       the own checks
     - +5.3 (sign-off, func SS)
     - 0
     - met in both modes at SS, TT and FF (func FF +1.2, shift FF +1.2)
     - 0
     - 585 (router, after the hold ECO); routing, drc and lvs not run
     - 16,301 (own probe of the final database)
   * - ``cts-f4a4e74`` (`record <cts-f4a4e74.rst>`_)
     - f4a4e74 (4 threads)
     - tree stage and global route on ``flow-c1e7a7c``'s placement with
       the branch-register move
     - -139.4 (global route, after its hold pass; 4 threads)
     - -57.8
     - -77.1 (func FF, global route, before its pass)
     -
     -
     -
   * - ``flow-5d26c4e`` (`record <flow-5d26c4e.rst>`_)
     - c5142c7 (to placement), 4c2d762 and 5d26c4e (tree stage), 5d26c4e
       (global route)
     - global route of a clean clone from an empty build folder; the
       route stage was stopped after 37 minutes
     - -172.1 (global route, after its hold passes)
     - -59.8
     - -48.3 (func FF, global route, before its pass; met after it)
     - 0
     -
     - 15,856 (global route stage report)
   * - ``flow-8d3f90c`` (`record <flow-8d3f90c.rst>`_)
     - 8d3f90c (tree stage, global route)
     - global route in ``flow-5d26c4e``'s build folder
     - -126.1 (global route, after its hold passes)
     - -47.1
     - -55.7 (func FF, global route, before its pass; -8.8 after it)
     - 0
     -
     - 15,877 (global route stage report)
   * - ``flow-76a2bf4`` (`record <flow-76a2bf4.rst>`_)
     - 76a2bf4 (tree stage onwards)
     - final, in ``flow-5d26c4e``'s build folder
     - -18.1 (route ECO's swaps on routed parasitics; -98.9 after global route)
     - -0.027
     - met in func and shift at FF and SS after the hold ECO (flow's sessions)
     - 0
     - 0 router markers after the route ECO (16 after the route stage)
     - 15,874 (global route stage report)
   * - ``flow-9f169f1`` (`record <flow-9f169f1.rst>`_)
     - 9f169f1
     - detailed route from an empty build folder
     - -129.2 (global route, after its hold passes)
     - -51.6
     - -53.7 (func FF, global route, before its pass; met after it)
     - 0
     - 6 router markers after the route stage
     - 15,676 (global route stage report)
   * - ``flow-4a9f27c`` (`record <flow-4a9f27c.rst>`_)
     - 4a9f27c
     - route ECO, from an empty build folder; its hold ECO's router stopped on DRT-1231 (a pin without access point)
     - -4.0 (route ECO's swaps on routed parasitics; -104.0 after global route)
     - -0.005
     - -98.6 (func FF, global route, before its pass; -8.8 after it)
     - 0
     - 160 router markers after the route stage
     - 16,623 (global route stage report)
   * - ``eco-51e49e4`` (`record <eco-51e49e4.rst>`_)
     - 51e49e4
     - GDS and the whole sign-off (route ECO onwards in the build folder of ``flow-4a9f27c``); SIGNOFF FAIL, 24 checks pass
     - +5.0 (sign-off, SS)
     - 0
     - +1.2 (sign-off, func and shift FF)
     - 0
     - 86 router markers after the hold ECO's router, 85 under decoder port 5
     - 17,064 (sign-off)
   * - ``floorplan-d949414`` (`record <floorplan-d949414.rst>`_)
     - d949414
     - route stage from an empty build folder (core margin 1.08 um, pins four tracks apart); start utilization 54.0%
     - -126.7 (global route, after its hold passes)
     - -72.1
     - -86.8 (func FF, global route, before its pass; met after it)
     - 0
     - 108 router markers after the route stage, 106 under decoder port 4
     - 16,190 (global route stage report)
   * - ``regions-4cab155`` (`record <regions-4cab155.rst>`_)
     - 4cab155
     - detailed placement, as committed and with a region for each decoder port's pin-side registers (not committed); the second stopped on DPL-0033
     - -65.5 as committed (detailed placement); -292.6 with the regions (global placement, virtual repair)
     -
     -
     -
     -
     -
   * - ``flow-7e09bf3`` (`record <flow-7e09bf3.rst>`_)
     - 7e09bf3 (route ECO onwards and sign-off at 54af8bb, same stage hashes)
     - GDS and the whole sign-off from an empty build folder (the RTL with the timeout's end bound and the bank flip); SIGNOFF FAIL, 23 checks passed, slack failed, routing, lvs, clocks and electrical open
     - -50.0 (sign-off, func SS)
     - -0.068
     - -12.5 (sign-off, func FF)
     - 0
     - the hold ECO's router reported 948 markers (79 after a rip-up trial); sign-off's routing check 40 violations and lvs 7 shorts, in the pin rows
     - 17,171 (sign-off)
   * - ``pin-rows-7e09bf3`` (`record <pin-rows-7e09bf3.rst>`_)
     - 54af8bb, with uncommitted trial changes
     - tree stage on ``flow-7e09bf3``'s placement or tree, five variants (padding in the pin rows at detailed placement, the hold buffer on the ports' word and low-word paths, decoder input chains moved to their loads); none committed
     - -29.7 to -36.1 (tree stage, SS pass)
     -
     - met (the tree stage's one-corner passes)
     -
     - densest pin-row window 90 to 95% filled after the tree stage (95% in ``flow-7e09bf3``)
     -
   * - ``flow-e185f04`` (`record <flow-e185f04.rst>`_)
     - e185f04
     - route stage from an empty build folder, with fixed fillers in the sixteen rows under the south pins and their supply stacks out; route ECO stopped; dropped (f9edcc3)
     - -158.7 (global route)
     -
     - -42.6 (global route's FF hold pass, after legalisation)
     - 0
     - 8,863 router markers after the seventh pass, 8,176 at y 8 to 16 um
     -
   * - ``flow-f9edcc3`` (`record <stacks-f9edcc3.rst>`_)
     - f9edcc3
     - global route from an empty build folder, the flow of 87a481c; stopped there
     - -144.5 (global route)
     -
     - -13.1 (global route's FF hold pass)
     - 0
     -
     -
   * - ``stacks-f9edcc3`` (`record <stacks-f9edcc3.rst>`_)
     - f9edcc3, with a hook ahead of the router
     - route stage on ``flow-f9edcc3``'s global route, one supply stack in four rails below y = 16 um
     -
     -
     -
     -
     - 9 router markers after the seventh pass, none in the band (155 in ``flow-7e09bf3``)
     -
