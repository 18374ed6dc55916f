Violation classes
=================

One row for each class of sign-off miss, with its count and worst figure in
the latest run that had it, the cause as the reports show it, the fix and
the run that closed it. ``flow-6e3c803``, ``flow-67db4bc``,
``flow-ba38c4d``, ``flow-f88f7a6``, ``flow-f359a1d`` and ``flow-c1e7a7c`` are whole runs from an empty build folder. ``eco-6f16810``
is the route ECO stage onwards on the routed database of ``flow-6e3c803``,
and ``eco-8811ea5`` on that of ``flow-c1e7a7c``; ``route-6296e94`` is the
route stage onwards on the global route database of trial ``cts-144891f``,
with sign-off's timing group alone; ``flow-5d26c4e`` and ``flow-8d3f90c``
reached global route, ``flow-76a2bf4`` detailed route, ``flow-9f169f1``
global route, ``flow-4a9f27c`` (the repaired RTL) the route ECO stage,
``flow-e185f04`` (a dropped trial of fixed pin rows) the route stage, and
``eco-51e49e4`` is its route ECO stage onwards again with the whole
sign-off (see the records).

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 26 18

   * - class
     - count, worst
     - cause
     - fix
     - closed by
   * - setup, func SS
     - 541 endpoints, -74.9 ps (``flow-6e3c803``)
     - the route ECO timed the routed design without its parasitics and
       swapped no cell to SLVT
     - the parasitics are read back as a SPEF before the swaps (e5c990a)
     - ``eco-6f16810``: +10.6 ps with 3,238 SLVT cells (3.3%)
   * - router's dropped patches (routing, drc, lvs)
     - thousands of M2 to M7 markers, 15 M2 wires missing from the GDS
       (``flow-6e3c803``)
     - extraction drops the router's wire patches from the database in
       memory, and the route ECO wrote its database after it
     - the database is written before extraction and the swaps are applied
       in a session of their own (ed1260c)
     - ``eco-6f16810``: drc passes, no missing wire
   * - fillers with SLVT cells
     - filler placement stopped (DPL-0050) in ``eco-6f16810``
     - the filler list held LVT fillers only
     - SLVT fillers and decaps join the list (c7f19d4)
     - ``eco-6f16810``: 134,794 fillers placed
   * - router markers (routing), supply shorts (lvs)
     - 37 markers, 2 shorts (``flow-6e3c803``, ``eco-6f16810``)
     - M3 signal wires against the 0.38 um M3 pads of the four-cut M2-to-M9
       via stacks over the pins beneath, 25 of them on scan-enable nets
     - stacks one cut wide, 0.04 um pads (95d1b3e)
     - ``flow-67db4bc``: no M3 marker, lvs passes (7 of 7)
   * - slew, func and shift
     - 22 pins at SS, worst 0.375 ns (``eco-6f16810``)
     - slew is repaired on estimated and global-route parasitics, and the
       routed wires add up to 21%
     - repair aims 20% under the limit (52f380f)
     - ``flow-67db4bc``: 7 pins, the worst on the scan-enable tree (row below)
   * - hold, shift
     - 867 endpoints at FF, -95.9 ps at SS (``eco-6f16810``)
     - no hold repair ran in shift mode, where the muxes put clk_core
       straight onto the divided trees and the tester's ports are timed at
       the registers' mean arrival
     - hold repair passes in shift at FF and SS (71db9dc)
     - ``flow-67db4bc``: -48.9 ps SS, -55.6 ps FF, as in func (row below)
   * - output hold, shift
     - ``scan_out[13]`` -67.6 ps at SS, 165 outputs at FF (``eco-6f16810``)
     - the clk_div4 divider flop ends chain 13 and takes its clock ahead of
       every register, and no hold repair ran in shift
     - the shift passes of hold repair (71db9dc)
     - ``flow-67db4bc``: ``scan_out[14]`` -104.4 ps (row below)
   * - hold, func FF
     - 103 endpoints, -26.0 ps (``eco-6f16810``)
     - chunk-buffer write data into SRAM clock pins that hang on 42-sink
       leaves with 55 ps of wire
     - the clock tree plan (SRAM clock pins)
     - open
   * - clock slew at TT
     - 1,339 of 20,053 pins, worst 133.0 ps (``flow-6e3c803``)
     - gated port-entry leaves of 40 flops over up to 60 um, SRAM clock pins
       on leaves
     - the clock tree plan
     - open
   * - 4 KB drain (goals)
     - 198 core cycles against 128 (``flow-6e3c803``)
     - a window of four credits and the pool's i-3 rule let a lone 4 KB
       command arrive at half the host rate
     - admission by a reserved pair and a span of eight chunks, and a pool
       that starts each command's chunks in index order
     - bench at 4ac6734: 128 core cycles; ``flow-ba38c4d``: goals pass, drain 128
   * - static drop (ir)
     - VSS 2.27% against 2% (``flow-67db4bc``)
     - the one-cut stacks of 95d1b3e carry the rails' current to the M9
       straps every 10.8 um; the worst point is a clock leaf in a pin
       channel of the macro row, where a row meets few stacks
     - straps 0.8 um wide at 5.4 um pitch for each net, twice the stacks
       (441e8fc); OpenROAD's solver on one placement gives 1.73% against
       3.07% worst for VSS (``grt-42603e9``)
     - ``flow-ba38c4d``: 1.10% VDD, 1.21% VSS
   * - router markers on M6 (routing, drc)
     - 5 markers, 3 M6.S.1 (``flow-67db4bc``)
     - M6 spacing between the pads of the one-cut stacks and signal wires,
       4 of them on the tree builder's root nets with its double-spacing
       rule
     - the tree builder's nets on the default rule (42603e9)
     - ``flow-ba38c4d``: drc passes (on the 98 windows it drew); routing has one M5 marker of the same kind, against a VDD stack pad, open
   * - hold after routing, func and shift
     - func -45.4 ps SS (512), -55.6 ps FF (1,493); shift -48.9 ps SS,
       -55.6 ps FF (``flow-67db4bc``)
     - hold is repaired at the tree stage on placement parasitics with 10 ps
       of margin, and 5,393 threshold swaps chosen for setup alone sped up
       short paths through the swapped cells
     - the repair aims 15 ps over (6a31694); a swap is made only where each
       output keeps 15 ps of hold slack at SS and FF in both modes
       (441e8fc)
     - ``flow-ba38c4d`` missed by -100.6 ps SS and -89.2 ps FF in func, -141.2 ps SS and -125.1 ps FF in shift before any swap: the tree stage's estimate takes every clock wire as M5, and the routed leaves lie on M2 and M3 (``tree-leaves``). A repair in func on global route parasitics (11d66ae) leaves func FF at -12.3 ps (36 endpoints) in ``flow-f88f7a6``; shift stays open at -61.0 ps SS and -34.0 ps FF (342): the tree stage's shift repair reads its constraints before the wires have parasitics, and in shift the divided trees skip the divider flop
   * - output hold at a divider chain end, shift
     - ``scan_out[14]`` -104.4 ps at SS (``flow-67db4bc``)
     - the chain ends on the ``clk_div2`` waveform flop, whose QN is on the
       divided clock's path, which hold repair does not buffer
     - a buffer after each divider flop in the tree-order restitch
       (412eb6b)
     - open: ``flow-ba38c4d`` -163.6 ps, ``flow-f88f7a6`` -112.1 ps at SS with the buffer in place; the shift repairs read the port budgets before the wires have parasitics (the trial ``gh``, with shift sessions on global route parasitics, met it)
   * - slew on the scan-enable tree and port wires
     - 7 pins at SS, worst 0.385 ns at ``scan_enable_buffer_1_61/A``
       (``flow-67db4bc``); at global route of ``grt-42603e9`` 388 ps on
       an upper-level net and 371 ps on the wire from ``dec_data[963]`` to
       its buffer 135 um away
     - upper-level groups of the tree taken along one 10.8 um band, which
       spans four pin channels of the macro row; input buffers placed by
       their loads, far from their ports
     - vertical bands for the upper levels (0d339fa); input buffers more
       than 40 um from their port go back beside it (6a31694)
     - ``flow-ba38c4d``: one pin left, ``u_port_7.hdr_tag[3]/D`` at 342.6 ps, behind a moved BUFx2 port buffer that drives 150 um; moved buffers became BUFx6f (c215e71), and ``flow-f88f7a6`` has 11 pins, worst ``place17139/A`` at 329.5 ps, open
   * - gate-level runs from random state (gatesim)
     - 11 of 22 (``flow-ba38c4d``), every final-netlist run at seed 3
     - the bench's ring reset checker took a first low ``ring_out_valid``
       inside the interface's three-ring-cycle window as the block, and the
       node, from random state, sent once more inside the window
     - the checker takes the ring as blocked at the window's end (2373bf0)
     - ``gatesim-2373bf0``: 22 of 22 on the same netlist, bench 15 of 15
   * - clock tree against the plan (clocks, clock table)
     - 13 misses; 2,199 clock pins over 60 ps at TT, worst 264.5 ps
       (``flow-ba38c4d``)
     - leaf nets of 40 flops over up to 60 um, routed on M2 and M3 outside
       the platform's clock layers, and the tree stage estimating every
       clock wire on M5 (core mean 73 ps later routed than estimated,
       ``tree-leaves``); the core tree padded to follow the divided trees
     - clusters of 20 within 40 um and leaves cut while they spread over
       40 um (c215e71)
     - open: ``flow-f88f7a6`` 28 pins at TT, worst 123.8 ps; 11 clock
       table misses; clk_core port skew 58.2 ps at SS against 50; ``flow-c1e7a7c`` 28 pins,
       worst 139.5 ps at the clk_div4 divider flop (one BUFx12 beside the
       port drives the divider flops and muxes about 100 um away), 12 clock
       table misses, port skew within 50 ps; a repeater beside the divider
       (5de578c) is in the tree stage for the next whole run: its halfway
       variant took the divider pins under 60 ps on global route
       parasitics but cost func hold at FF (``cts-5de578c``)
   * - router markers at the south pin rows (routing, drc, lvs)
     - 619 markers, 86 drc markers, 59 shorts (``flow-f88f7a6``)
     - the pin rows beneath decoder ports 3, 6 and 7 went from 54% to 78%
       cell area with 927 hold buffers, most of them on the decoder
       inputs' paths, which need their delay (``hold-cells``)
     - the kit's hold buffer HB4xp67 (29 ps at FF) in place of BUFx2
       (f359a1d): 336 hold cells in the worst row after the tree stage
       against 587
     - ``flow-f359a1d``: 15 router markers, 2 drc markers (M6 bend at
       139.1, 15.65 um), 4 shorts in the routing check and 3 in lvs;
       ``flow-c1e7a7c`` (hold buffer on the decoder paths alone, then the
       hold ECO's router over the whole routed database): the route stage
       left 4 markers (3 M6 against VDD, 1 M3 against VSS, within 8 um of
       the south edge), the hold ECO's router ended at 0; routing, drc and
       lvs pass
   * - setup at SS from the hold buffer
     - -139.1 ps after the swaps, 315 endpoints (``flow-f359a1d``)
     - FF hold sessions time FF alone and put HB4xp67, whose delay at SS
       is 2.5 times that of BUFx2, on chunk-buffer write data short of
       setup at SS (global route -199.1 ps, -299.0 ps after its hold
       sessions)
     - HB4xp67 only in a first pass on the decoder inputs' paths, which
       have over 1 ns of setup slack, BUFx2 elsewhere (99e5579)
     - ``flow-c1e7a7c``: -146.0 ps at global route, -51.7 ps after the
       swaps (5,809 SLVT cells, 4.94%), -65.4 ps at sign-off on 8
       endpoints (row below); the chunk-buffer write data meet
   * - output hold, shift
     - 433 of 668 outputs at SS, worst ``scan_out[14]`` -127.3 ps; 586 at
       FF (``flow-f359a1d``; 1 output in ``flow-f88f7a6``)
     - in shift the divided domains' output registers launch ahead of the
       clk_scan mean: at SS ``u_host_queue.host_data[5]`` takes its clock
       at 323.9 ps against the reference register's 449.5 ps (345.7 and
       422.4 ps in ``flow-f88f7a6``); why both moved by about 25 ps with
       the same tree is not traced
     - the hold ECO on the routed database in shift at FF and SS
       (c1e7a7c)
     - ``flow-c1e7a7c``: 3 outputs at FF, worst ``host_data[179]`` -0.2
       ps; met at SS and TT (the cause of the launch shift is still not
       traced); ``eco-8811ea5``: met in both modes at every corner, with
       the clock gates timed in the flow's shift sessions (row "hold,
       shift, scan ports and gated registers")
   * - hold after routing, func FF
     - 18 endpoints, -9.5 ps (``flow-f359a1d``); -23.0 ps, 291 endpoints
       before the hold ECO in ``flow-c1e7a7c``
     - the routed tree and wires differ from the global route parasitics
       that the last hold repair timed
     - the hold ECO on the routed database with its SPEF, 3 ps of margin,
       and the router on the new cells' nets (c1e7a7c,
       ``hold-eco-f359a1d``)
     - ``flow-c1e7a7c``: func hold met at SS, TT and FF
   * - hold, shift, scan ports and gated registers
     - 48 endpoints at SS, -77.2 ps; 375 at FF, -46.7 ps, ``scan_in[9]``
       into a host queue scan input (``flow-c1e7a7c``; -61.7 and -50.4 ps
       in ``flow-f359a1d``)
     - the kit's clock gates carry their CLK to GCLK arc under
       "(ENA) + (!ENA * SE)"; with ``scan_en`` held at 1, OpenSTA drops the
       arc, so in the flow's shift sessions no register behind a gate had a
       clock: their hold paths went unrepaired, and the tester ports'
       reference register moved; sign-off reads the arcs unconditional
       (``eco-trials-c1e7a7c``)
     - the flow's shift sessions read copies of the sequential libraries
       with the arcs unconditional, as sign-off does (icg_libs.tcl,
       104917b in the route ECO stage; 5de578c in the tree stage)
     - ``eco-8811ea5``: shift met at SS (+10.9 ps) and TT (+8.5 ps), output
       hold met in both modes; FF -11.6 ps at 6 endpoints (row below)
   * - setup at SS on the command input
     - 8 endpoints, -65.4 ps, ``cmd_valid`` into
       ``u_core.u_commands.operation_valid`` (``flow-c1e7a7c``); -63.1 ps
       in ``eco-8811ea5``
     - five hold buffers on the input path (about 140 ps at SS) into a
       register whose clock comes 82 ps before the port registers' mean
       that the input budget counts from; the swaps stop at -51.7 ps
     - tried: taking the stem's hold buffers out where hold allows it
       (``scripts/hold_trim_trial.tcl``): none can go, since shift at FF
       has 10.9 ps of hold slack on the stem (``eco-trials-c1e7a7c``); then
       the bypass delay of 144891f (row below), which takes the shift
       mode's need for hold delay off the divided trees' paths
     - ``route-6296e94``: setup met at every corner in both modes (func SS
       +5.3 ps); the swaps reached +5.1 ps with 47 cells held for hold
   * - slew after routing
     - 27 pins at SS, worst 348.7 ps; 29 at FF, worst 346.5 ps
       (``flow-c1e7a7c``; 37 and 524.1 ps in ``flow-f359a1d``)
     - a BUFx10 with 99 loads (net18311) at 263 ps on global route
       parasitics comes to 339 ps routed (29% more, over the repair's 20%
       aim); a chunk-buffer read-data flop driving a scan input
     - a slew step in the hold ECO on the routed parasitics: each net with
       an input pin over 288 ps is split, a buffer taking the far half of
       its loads (8811ea5); ``repair_design`` there times with wire load
       models and left net18311 as it was (``eco-trials-c1e7a7c``)
     - ``eco-8811ea5``: electrical passes at every corner in both modes
   * - setup at SS on SRAM write data, and shift hold at FF there
     - 41 SRAM write-data pins, worst -46.5 ps at SS; shift hold at FF -11.6
       ps at 6 endpoints, 5 of them SRAM write-data pins (``eco-8811ea5``)
     - in shift the divided clock muxes pass the branch to the divided
       trees, which skip the divider flop and its inverter (88 ps at SS)
       and run ahead of func; a path from a divided register into an SRAM
       then needs that much more hold delay in shift, and the shift hold
       ECO's buffers (``hold38852`` to ``hold38854`` on the worst path)
       take it out of func setup at SS
     - four BUFx12 ahead of each divided mux's bypass input (144891f,
       trials in ``cts-5de578c``)
     - ``route-6296e94``: the shift hold ECO at FF needed 38 cells
       (2,648 in ``eco-8811ea5``); setup and hold met at SS, TT and FF in
       both modes; its cost is the row below
   * - router markers at the south pin rows, again
     - 1,022 after the route stage, 585 after the hold ECO's router, all but
       15 in the bottom 15 um under decoder ports at x 78 to 102 and 198 to
       222 um (``route-6296e94``)
     - with the bypass delay the clk_div4 port registers in shift come
       about 40 ps later than all registers' mean, from which the tester's
       port delays count: the decoder inputs missed shift hold at FF by up
       to 69.5 ps on 1,038 endpoints before any pass (30.3 ps on 616 in
       ``flow-c1e7a7c``), and the general shift pass met it with BUFx2:
       2,643 hold cells on the decoder inputs' paths after the tree stage
       against 858, 778 and 669 in the two windows against 383 and 408
       (probes, ``flow-5d26c4e``)
     - a second decoder pass at FF in shift with the kit's hold buffer
       (c5142c7, 5d26c4e): 975 cells; 1,825 hold cells on the decoder
       inputs' paths, 530 and 533 in the windows (``flow-5d26c4e``)
     - open: ``flow-76a2bf4`` routed it with 702 and 573 hold cells in the
       windows at global route (844 and 747 for ``route-6296e94``), and its
       router ended at 16 markers, 3 in the right window and none in the
       left (1,022 in ``route-6296e94``, 4 in ``flow-c1e7a7c``), and its
       route ECO's router ended at 0; ``flow-9f169f1``'s router ended its
       route stage at 6; sign-off's routing, drc and lvs checks have not run
       on either
   * - clock slew at TT on port-entry registers
     - 34 clock pins over 60 ps on global route parasitics, worst 213.2 ps
       at ``u_port_7.entry[1].data[39]`` (``cts-144891f``)
     - the tree builder hangs one register of each port-entry tree on the
       branch net above its leaves (8 to 16 buffer inputs over up to 90 um)
     - the tree stage moves each such register to the nearest leaf below
       its net (f4a4e74)
     - open: trial ``cts-f4a4e74`` has 26 pins over, worst 86.7 ps, no
       port-entry register; no routed run has it
   * - clock slew at TT on leaves across a macro
     - 26 clock pins over 60 ps in 12 nets on global route parasitics,
       worst 86.7 ps (``cts-f4a4e74``)
     - 53 of 1,325 register leaves have sinks on both sides of a bank
       macro (clusters of 40 um across 12 um channels and 17 um macros);
       they hold all but one of those pins (probe of ``cts-f4a4e74``)
     - a twin of the leaf's buffer beside the far sinks (4c2d762) moved the
       crossing onto the branch net above, whose other leaves came 60 to
       70 ps later, setup at SS -172.1 ps after global route
       (``flow-5d26c4e``); the far sinks go to the nearest leaf of their
       tree on their side instead, twins only where there is none
       (8d3f90c: setup at SS -126.1 ps after global route, but donor
       buffers left across the macro from their sinks, 29 pins over in 5
       nets, worst 168.9 ps, ``flow-8d3f90c``); each such leaf's buffer
       goes back to the middle of its sinks (76a2bf4); the leaf split
       bound is 35 um (afd2354)
     - open: on global route parasitics ``flow-76a2bf4`` has 5 pins over
       in one net, worst 61.8 ps, with setup at SS -98.9 ps after global
       route, and ``flow-9f169f1`` 1 pin, 84.3 ps; on the routed SPEF of
       ``flow-76a2bf4`` the own probe finds none over 60 ps; sign-off's
       clocks check has not run on it
   * - sustained throughput on other workload seeds (own check)
     - 19 of seeds 1 to 30 below 1000 permille, worst 997 (b3342d8,
       ``workload-seeds-9f169f1``)
     - cycles in which every staged beat was in the bank being read lost a
       write, which at line rate is never made up; round robin wrote fresh
       beats ahead of older ones, so ports that started in step kept
       meeting the read bank
     - the arbiter serves a beat that has waited five cycles first
       (9f169f1); the workload run fails below 1000 permille or on a
       refused word (655fa31, 740415b)
     - ``workload-seeds-9f169f1``: 1000 on each of seeds 1 to 30
   * - clk_core skew from sinks handed across trees (clock table)
     - skew 432.1 ps at SS and 283.3 ps at FF, earliest sink 321.6 ps
       against a mean of 541.1 (``flow-76a2bf4``, routed SPEF)
     - the handing of sinks across a macro took every leaf under the
       clk_core port as one tree, and moved packer and chunk-buffer
       registers onto leaves of clk_core's clock-gate branch, built about
       240 ps earlier than the register tree
     - a tree ends at the tree builder's root buffer or a clock gate or mux
       (6192251)
     - open: at its tree stage (``flow-9f169f1``'s build folder) the
       registers on clk_core leaves arrive within 496.4 to 569.4 ps at SS
       on placement parasitics (268.6 to 559.6 in ``flow-8d3f90c``); not
       yet routed
   * - refused decoder words at line rate (testbench's line-rate run)
     - up to 2 words in a window at depth 2 and 31 at depth 4, on 7 of 12
       and 11 of 12 seed cases (2886be3, ``repairs-4a9f27c``)
     - one write a cycle is exactly the line rate, so a write lost to the
       bank being read was never made up; ports in step showed beats of
       one bank
     - two write lanes and a tag term in the bank (4a9f27c)
     - ``repairs-4a9f27c``: no refused word at depths 2 to 4, in RTL
       simulation
   * - start utilization (own floorplan check)
     - 55.0% against 53 +/- 1.5 (``flow-4a9f27c``)
     - the repairs add cells, and the die is already at the
       specification's limit, so the 2.16 um core margin left too small a
       core
     - a core margin of 1.08 um, where only the pins lie (d949414)
     - ``floorplan-d949414`` and the CI trial of f8ae764: 54.0%; the
       layout of record (``eco-51e49e4``) still has the old margin
   * - hold ECO's router stops on a pin without access point
     - 1 pin, u_port_0.entry[0].data[12] SE (``flow-4a9f27c``, DRT-1231)
     - the router raises DRT-1231 with its code alone as the Tcl error, so
       the step's retry, which looked for the pin in the error text, never
       ran; the pin's register sits among 21 hold cells of earlier stages
       with its scan-enable net still routed
     - the step reads the pins from the router's own log, destroys their
       nets' wires and routes again (51e49e4)
     - ``eco-51e49e4``: routed after 2 attempts, the second with
       ``scan_enable_net_0_215`` (25 pins) unrouted
   * - router markers under one decoder port (routing, lvs)
     - 160 after the route stage (``flow-4a9f27c``), 86 after the hold
       ECO's router with 13 shorts in lvs (``eco-51e49e4``), all but one
       or two in one window under decoder port 5
     - up to 50 decoder pins in 3 um of edge, and under them 313 cells in
       5.5 by 8 um (100 BUFx2, 68 HB4xp67, 71 scan flops)
     - pins four tracks apart (d949414); regions for each port's pin-side
       registers (trial ``regions-4cab155``: +32% wire, dropped)
     - open: the route stage of ``floorplan-d949414`` left 108 markers,
       106 under decoder port 4, where 256 cells (staging logic, 12 clock
       leaf buffers, 84 BUFx2) share 5.5 by 8 um. On the tree stage of
       ``flow-7e09bf3`` the densest pin-row window is 95% filled, 138 of
       its 291 cells hold cells, and 2,675 of the design's 16,533 hold
       cells feed staging entries, clocked up to 32 ps after the low-word
       registers that feed them (port 1); its route stage left 155
       markers, 153 at x 165 to 179 um, y 0 to 7.3 um. Four tree-stage
       changes (padding in the pin rows at detailed placement, the kit's
       hold buffer on the ports' word and low-word paths, decoder input
       chains moved to their loads, with and without a 30 um bound) left
       the densest window 90 to 95% filled (``pin-rows-7e09bf3``); the
       window holds several ports' staging logic and its hold cells. The
       hold ECO's router of ``flow-7e09bf3`` ended at 948 markers (next
       row); after the trial rip-up, 78 of 79 lie in the pin rows at x 169
       to 181 um. Sign-off's routing check of ``flow-7e09bf3`` finds 40
       violations there, 13 of its 14 M6 spacings at the supply-stack
       columns under the M9 straps at x 170.5 and 173.2 um, where the
       kit-rule faults M4.S.1 (170.480, 2.148), M4.S.2 (169.946, 2.556)
       and M6.S.1 (170.480, 1.593), (173.180, 5.103), (173.180, 6.183) of
       that layout lie; its drc windows did not cover them. Fixed fillers
       in the sixteen rows under the pins, with the rows' supply stacks
       out (``flow-e185f04``), kept every logic cell out of them, but the
       rows above filled to 100% at global route and the route stage left
       8,863 markers, 8,176 of them at y 8 to 16 um; dropped (f9edcc3).
       459 of that run's 569 M6 markers lay at a supply-stack column.
       With one stack in four rails below y = 16 um and M3 straps joining
       the others (``stacks-f9edcc3``, on the global route of
       ``flow-f9edcc3``, which repeats ``flow-7e09bf3``'s), the route stage
       ended with 9 markers, none in the band (155 in ``flow-7e09bf3``);
       flow/stack_band.tcl does this at the floorplan stage since 7554017, not yet run
       from an empty build folder
   * - router markers spread over the core after the hold ECO (the
       router's report only)
     - 948 markers in the hold ECO router's report, 727 of them away from
       the pin rows (``flow-7e09bf3``); sign-off's routing check, the
       router's checker run afresh over the whole layout with the markers
       at its tiles' edges left out, finds 40, all in the pin rows (the
       row above), and lvs 7 shorts there
     - not established: 721 of the 1,343 net names on the spread markers
       are nets that the ECO routed, the slew step's halfway-buffer nets
       the most (up to 30 markers on one); the router's first two attempts
       stopped on DRT-1231, the third ended its seventh pass at 948; a
       bare ``drt::check_drc`` of x 136 to 150 um, y 22 to 34 um on the
       final database gave 18 markers, all in two columns (14 at x 137.65
       to 137.69 um, 4 at x 140.95 to 141.65 um), as markers on the
       checker's tile edges lie
     - a rip-up of the nets on the markers and a second route took the
       router's report from 948 to 79 (trial in ``flow-7e09bf3``)
     - not in sign-off's findings
   * - slew after the hold ECO (electrical)
     - 5 pins at SS, worst 363.4 ps; 1 clock leaf buffer input at TT and
       FF, 326.2 ps (``eco-51e49e4``)
     - the slew step puts its buffer at the far load of a two-load net, so
       the 100 um segment stays on its BUFx2; a clock branch net of the
       host queue drives 12 leaf buffers over 100 um with one BUFx12
     - the slew step puts its buffer halfway between the driver and the
       far loads, and gives a clock net's buffer the next larger size
       (2493bc9)
     - ``flow-7e09bf3``, the first routed run of 2493bc9: 6 pins in
       every mode and corner, worst 486.6 ps at SS at two leaf buffers of
       the bank-0 branch net whose driver the step took from BUFx12 to
       BUFx24, a net of 15 loads over 83 um that the hold ECO's router laid
       again with 2 markers on it (all 6 pins are leaf buffer inputs on
       that net, 351.9 to 486.6 ps at SS); no signal pin is over; open
   * - gaps at short edges (tip rules), not measured by sign-off's drc
     - no final GDS of the current flow has been checked; on
       ``flow-e185f04`` 0 gaps on the placement's GDS and 536 on the route
       stage's (275 M2.S.4, 25 M3.S.2, 236 M3.S.4), each listed place
       within 0.1 um of one of the router's 8,863 markers; on
       ``stacks-f9edcc3``'s route stage 1 gap (M3.S.4 at 186.675,
       83.184 um), at the place of 7 of its 9 router markers
     - the flow's KLayout deck, which sign-off's drc runs, keeps a
       tip-to-side marker on M1 to M3 only where it touches no edge over
       36 nm and a tip-to-tip marker only where it touches no edge of
       24 nm or more, so gaps such as an M2 wire end 20 nm from a side pass
       it; sign-off reads 98 of 486 windows of this die
     - own deck short_edge_gaps.drc in sign-off's drc windows and the own
       check short-edge-gaps over the whole die (4aa115d, 13b4e35); the
       tests hold both to one gap of each rule
     - open (pending row ``drc-tip-rules``, a 'tool:' row)
