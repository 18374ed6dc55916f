# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/final-7e09bf3.png)

*Final database of run ``flow-7e09bf3``, the latest finished layout, of the
RTL of 7e09bf3 (the flow's routing view): the eight chunk-buffer macros in
one row of facing bank pairs; the white crosses are router markers. Its
hold ECO's router reported 948 markers, 727 of them spread over the core on
nets that the ECO routed again, and sign-off's routing check finds 40
violations, all in the pin rows under decoder ports 4 and 5; a rip-up
trial on a copy of its database left 79 router markers, all but one in the
pin rows. The
picture of ``flow-76a2bf4``, whose route ECO's router ended with no marker,
is runs/final-76a2bf4.png.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it; the figures are those of
``flow-7e09bf3`` unless a row names another run. ``flow-7e09bf3`` is a
clean build of 7e09bf3 from an empty build folder through GDS, then `make
signoff` (the whole sign-off with ``--record`` and the project's own checks)
in the same build folder at 54af8bb, which changes no stage input. Its RTL
holds every repair so far: the progress timeout's age units (1cff38f) and
end bound (c6fce3f), the ring response through a datapath reset (3b3c9ba),
the decoder ports' line rate (4a9f27c) and the bank flip that keeps ports
in step at line rate whatever the command tags (7e09bf3, run
``bank-flip-7e09bf3``); its floorplan is that of d949414 (core margin
1.08 um, pins four tracks apart). Its route ECO stage was the first routed
run of the slew step of 2493bc9, and the tree-stage trials on its placement
are ``pin-rows-7e09bf3``. ``eco-51e49e4``, the layout before it, is the
route ECO stage, the final stage, the whole sign-off and the project's own
checks at commit 51e49e4 in the build folder of ``flow-4a9f27c`` (the clean
build of the RTL of the first repairs), and ``floorplan-d949414`` took the
current floorplan to global route. Run names are records in runs/.
``route-6296e94`` is the route stage onwards to GDS on the global route
database of the tree-stage trial ``cts-144891f``, with sign-off's timing
group alone (``--only timing``, which is no sign-off); ``eco-8811ea5`` is
the route ECO stage, the final stage, the whole sign-off and the project's
own checks at commit 8811ea5 in the build folder of ``flow-c1e7a7c``. Both
are of the RTL before the repairs, as are ``flow-c1e7a7c`` (the flow of
c1e7a7c in one build folder begun empty, through GDS and the whole
sign-off), ``flow-f359a1d``, ``flow-f88f7a6`` and ``flow-ba38c4d`` before
it, and ``gatesim-2373bf0`` (sign-off's bench and gatesim checks on
``flow-ba38c4d``'s final netlist with the bench of 2373bf0). ``hold-cells``
holds the hold-cell trials, ``hold-eco-f359a1d`` the trial of the hold ECO,
``eco-trials-c1e7a7c`` the trials behind 8811ea5 and ``cts-5de578c`` the
tree-stage trials of the commits after it. ``flow-5d26c4e`` is a clean
build whose route stage was stopped once its global route showed the setup
cost of a tree change; ``flow-8d3f90c`` is its tree stage and global route
again at 8d3f90c in the same build folder, and ``flow-76a2bf4`` its tree
stage onwards again at 76a2bf4. ``flow-9f169f1`` is the flow of 9f169f1
from an empty build folder, the last before the repairs. The flow changed
after ``flow-7e09bf3`` in one place: since 7554017 the floorplan stage
keeps one supply stack in four rails below y = 16 um
(``flow/stack_band.tcl``), which the route-stage trial ``stacks-f9edcc3``
judged on the global route of ``flow-f9edcc3`` (a clean build of the flow
of ``flow-7e09bf3`` to global route, whose figures repeat it); no run of
the current flow from an empty build folder has been made. "CI trial" is
`make ci` on a clean clone with an empty home folder, as `.ci/run` runs it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns | missed by 50.0 ps at func SS at 2 of 43,214 endpoints (the arbiter's write data into bank 0); +156.0 ps at TT, +253.4 at FF; shift met (+3,128.3 ps at SS); 7,961 SLVT swaps in the route ECO; `eco-51e49e4` met it (+5.0 ps) | `flow-7e09bf3` |
| sustained throughput | 1000 permille on every workload seed, no refused decoder word at line rate | 1000 on each of workload seeds 1 to 30; no refused word in any of the 27 line-rate cases (ports in random phases, in step or with the odd ports two beats behind, with fixed, random or even tags, on 20 seeds at depth 2 and 12 at depths 3 and 4), where 4cab155 refused words at depth 2 on 4, 9 and 4 of 20 seeds in step with random tags, in step with even tags and staggered with random tags | `bank-flip-7e09bf3` (RTL) |
| 4 KB drain | 128 core cycles | 128 core cycles; sign-off's goals check passes | `flow-7e09bf3` |
| release latency | 14 core cycles | 12 core cycles | `flow-7e09bf3` |
| testbench | every run passes | sign-off's bench 16 of 16 items, gate-level 24 of 24 on the final netlist | `flow-7e09bf3` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (the CI trial of 2fa0316 had 29 of 30: a port's ready look-ahead miscounted by two words survived until f55935e) | CI trial of 7d87c72 |
| coverage | 90% of lines and branches | 99.85% of lines, 99.38% of branches | CI trial of 7d87c72 |
| synthesized cells | the specification's Size section | 90,238 standard cells, 23,674 um2 | `flow-7e09bf3` |
| die area | 46,800 to 48,000 um2 | 47,878 um2 (core 46,919 um2), capped at the limit | `flow-7e09bf3` |
| utilization at start | 53%, 3:2 outline | 54.2%, within 53 +/- 1.5 (floorplan check clean) | `flow-7e09bf3` |
| scan chains | 24, each in one domain, balanced | 24, lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check and scan flush of `flow-7e09bf3` |
| SLVT share | at most 25% of cells | 6.49% of standard cells (own check) | `flow-7e09bf3` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 798.7 ps at most at SS (macros 591.2), port mean 511.7 | clock table of `flow-7e09bf3` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 534.6, clk_div4 580.3 ps at most at SS; port means 500.6 and 539.4 | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 320.3 ps (SS), 279.4 ps (FF); clk_div2 49.8/39.5, clk_div4 62.9/51.7, clk_ring 10.8/8.9 | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | clk_core to clk_div2 171.7 / 144.0 ps; the others within 80 ps (clk_div4 to clk_core 78.3 at SS) | the same |
| clock slew at TT | 60 ps | 6 of 21,021 clock pins over, worst 73.1 ps at `u_core.u_packer.carry_data[174]`; clk_core port skew 81.3 ps at SS, 71.1 at TT, 65.2 at FF against 50, 34 of 105 port registers over at SS | `flow-7e09bf3` |
| hold | met at every corner | missed by 12.5 ps in func at FF at 3 of 43,207 endpoints (staging entries into bank 3's write data); met in func at SS (+5.7 ps) and TT, and in shift at every corner (FF +2.2 ps); `eco-51e49e4` met it everywhere | `flow-7e09bf3` |
| signal slew | 320 ps at SS | no signal pin over; 6 clock leaf buffer inputs over in every mode and corner, worst 486.6 ps at SS (493.6 at FF), all on the bank-0 branch net whose driver the route ECO's slew step took to BUFx24; capacitance met | `flow-7e09bf3` |
| static IR drop | 2% per rail (1% design target) | 1.67% on VDD, 0.94% on VSS | `flow-7e09bf3` |
| power, func at the workload | | 106.2 mW at TT (typical-only SRAM models, an estimate) | `flow-7e09bf3` |
| drc, lvs | pass | drc passes on the windows that sign-off draws, which did not cover the M4 and M6 spacing faults at x 169.9 to 173.2 um, y 1.6 to 6.2 um; lvs fails on 7 shorts; sign-off's routing check finds 40 rule violations in the pin rows under decoder ports 4 and 5, those faults' place (the hold ECO's router reported 948 markers; 79 after a rip-up trial on a copy of the database); the tip rules that sign-off's deck does not measure are the own check short-edge-gaps, not yet run on a final GDS | `flow-7e09bf3` |
| hand-off views | built from the final database, each read back | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and standalone SDC: every read-back check passes (of the RTL before the repairs; not built from `eco-51e49e4` or `flow-7e09bf3`) | `handoff-eco-8811ea5` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | not signed off: SIGNOFF FAIL with 23 checks passed; slack fails (setup -50.0 ps at func SS, hold -12.5 ps at func FF), routing, lvs, clocks and electrical are open | `flow-7e09bf3` |

## Closed and open

Closed: the specification, interface and integration documents, the Python
reference model, the Murphi message model, the RTL at full size with the
new admission and the repairs of the progress timeout, the ring response
and the decoder ports' line rate (``repairs-4a9f27c``, in RTL simulation),
the progress timeout's end bound and the bank flip (c6fce3f and 7e09bf3,
``bank-flip-7e09bf3``, in RTL simulation),
the testbench with its mutants and coverage, the divider sync
simulation (``divider-sync-9ad71f2``), the constraints of both modes, the
flow from RTL to GDS, the route ECO that keeps the router's patches and
closes setup with SLVT swaps guarded for hold, the hold ECO on the routed
database with routing of its own, and `make handoff`, whose views of
``eco-8811ea5``'s database all read back (run ``handoff-eco-8811ea5``).
``flow-ba38c4d`` closed the static drop, the drc markers of the grid and the
4 KB drain in sign-off; ``flow-f88f7a6`` closed setup in every mode and
corner and func hold at SS and TT; ``flow-c1e7a7c`` closed routing, drc and
lvs and func hold at every corner; ``eco-8811ea5``, with the clock gates
timed in the flow's shift sessions and a slew step on the routed
parasitics, closed the electrical check, output hold in both modes and
shift hold at SS and TT; ``route-6296e94``, with the bypass delay ahead of
the divided clock muxes (144891f), closed sign-off's slack check: setup and
hold in both modes at SS, TT and FF. ``eco-51e49e4``, the layout of the
RTL of the first repairs, passed the slack check again. ``flow-7e09bf3``,
the layout of the current RTL, passes design, placement, equiv, bench,
coverage, mutants, gatesim, drc (on its drawn windows), grid, parasitics,
corners, power, rtl, macros, crossings, ir, exceptions, constrained and
sdc in sign-off, and the scan flush, reset, SLVT share, floorplan (start
utilization 54.2%) and workload seed checks of its final netlist. The
integration notes use the clock table and figures of ``eco-8811ea5``;
those of the repaired RTL wait for a whole sign-off of a routed database
without markers.

Open, each with a row in `signoff/pending` and a line in
`runs/violations.rst` with its cause and fix:

- routing, and with it lvs: sign-off's routing check of ``flow-7e09bf3``,
  which runs the router's checker afresh over the whole layout, finds 40
  rule violations, 10 of them shorts, all in the pin rows at x 149 to
  179 um, y 1 to 16 um under decoder ports 4 and 5, and its lvs check 7
  shorts there; its drc check passes on the windows that it draws. The
  hold ECO's router reported 948 markers, 727 of them spread over the core
  on nets that it routed again, which the fresh check does not find; a
  bare run of the router's checker on one such box gave markers lined up
  on its tile edges, the kind that sign-off leaves out; a trial that ripped up the 634 nets on the
  router's markers and routed again on a copy of the database left 79
  router markers, 78 in the pin rows. The pin rows' cause
  is the placer gathering several ports' staging logic under the middle
  ports, where the tree stage fills 5.5 by 8 um windows to 95% with it and
  its hold cells. Spreading the pins (d949414) moved the window; regions
  that keep each port's pin-side registers under its pins cost 32% more
  wire (``regions-4cab155``); padding in the pin rows at detailed
  placement, the kit's hold buffer on the ports' word and low-word paths,
  and moving the decoder input chains to their loads left the window 90
  to 95% filled (``pin-rows-7e09bf3``); fixed fillers in the sixteen
  rows under the pins, with the rows' supply stacks out, moved the crowding
  into the rows above, which filled to 100% at global route, and the route
  stage left 8,863 markers (``flow-e185f04``, dropped). The same layout
  breaks the kit's M4.S.1 at (170.480, 2.148) um, M4.S.2 at (169.946,
  2.556) and M6.S.1 at (170.480, 1.593), (173.180, 5.103) and (173.180,
  6.183): these lie in the routing check's region, at the supply-stack
  columns under the M9 straps where 13 of its 14 M6 spacings lie, and
  sign-off's drc, which reads a drawn sample of windows, did not read that
  place (not matched one by one, since that GDS is not kept). The
  router's markers in the crowded rows gather at the supply stacks'
  columns (459 of 569 M6 markers in ``flow-e185f04``); with one stack in
  four rails below y = 16 um, the route stage on the same global route as
  ``flow-7e09bf3``'s ended with 9 markers, none in that band, against 155
  (``stacks-f9edcc3``), and the flow does so since 7554017, not yet run
  through the route ECO, GDS and sign-off. Earlier RTL routed clean
  (``eco-8811ea5``: 0 markers; ``flow-76a2bf4``: 16 after the route stage
  and 0 after its route ECO);
- slack: setup in func at SS misses by 50.0 ps at 2 endpoints (the
  arbiter's write data into bank 0, the macro farthest west, which the
  threshold swaps left at -61.3 ps), and hold in func at FF by 12.5 ps at
  3 endpoints (staging entries into bank 3's write data);
- electrical: no signal pin is over the 320 ps slew limit in
  ``flow-7e09bf3``, but 6 clock leaf buffer inputs are, worst 486.6 ps at
  SS, all on the bank-0 branch net (15 loads over 83 um) whose driver the
  route ECO's slew step took from BUFx12 to BUFx24 and whose wires the
  hold ECO's router laid again, with 2 of its markers on them;
- the clock tree: the clock table of ``flow-7e09bf3`` has 8 misses, with
  clk_core skew 320.3 ps at SS and 279.4 ps at FF (224.4 and 174.7 in
  ``eco-51e49e4``), clk_core's latest sink at 798.7 ps at SS, and
  clk_core to clk_div2 171.7 ps; insertion delays are over their 350 and
  420 ps targets, as in every run, because the core tree is padded to
  follow the divided trees (eight tree attempts toward the plan,
  ``cts-d901fea`` to ``cts-a35eb14``, and five leaf variants,
  ``tree-leaves``); sign-off's clocks check has 6 of 21,021 clock pins
  over 60 ps at TT (worst 73.1 ps) and clk_core port skew 81.3 ps at SS
  against 50 (34 of 105 port registers over);
- the tip rules (gaps at short edges) on M2, M3, M8 and M9, a 'tool:'
  row (``drc-tip-rules``): the flow's KLayout deck, which sign-off's drc
  runs, does not measure them where a gap's edge touches a longer edge, so
  the own deck short_edge_gaps.drc runs in sign-off's drc windows
  (`[decks]` in signoff/mebsuta_cra.toml) and the own check
  short-edge-gaps of `make signoff` over the whole die; the tests hold
  both to one gap of each rule, and neither has run on a final GDS of the
  current flow;
- release 1.0, which waits for the end of closure.

Known weaknesses: zero-delay simulation lets a divided-clock flop see a core
register's new value where hardware sees the old one; the RTL loads every
crossing whose function depends on it at a core edge that no divided clock
shares, and the others differ only in latency (specification, section
Clocks). Two mutants of the control group survive the bench in the CI
trial of 7d87c72 (the command table's ready term in its word enable and the
decoder port's header drop term), for which no test that the specification
could justify is known. With
the admission reserve a full buffer holds at most 54 open commands, so no
run reaches every tag open with every slot taken. The Murphi pipeline model
still follows the window of four and has not been run against the new
admission. The flow's stage reports time both corners in one session,
which misstates the divided clocks at FF, so only sign-off's and the
one-corner hold reports are figures of record for hold. The drc check runs
its deck on a drawn sample of windows (98 of 486 in ``flow-ba38c4d``). The
hold ECO's sessions time the nets of cells that an earlier session added
without parasitics (its slew step at FF leaves such nets alone since
d5674de). The tree stage's changes since ``route-6296e94`` (the
branch-register move, the leaf bound of 35 um, the handing of sinks across
a macro, the second decoder hold pass) have been judged on tree-stage and
global route databases, and ``eco-51e49e4`` is the first routed run
with them (clk_core skew 224.4 ps at SS, above). The hold ECO's router in
``eco-51e49e4`` spent about an hour of its last pass in one worker, and its
route ECO stage took 137 minutes. The hold ECO's router starts again from
its first pass after each DRT-1231 (``flow-7e09bf3``: three attempts, 108
minutes). ``flow-7e09bf3`` took 6 h 48 min of stages from an empty
build folder to GDS at 8 threads (synthesis to the route stage 4 h 15 min,
route ECO 2 h 22 min, final 11 min) and its `make signoff` more than two
hours beside other runs, so a whole `make signoff` from an empty build
folder takes about nine hours.
`make ci` took 1,599 s in the CI trials at c215e71 and f88f7a6 and 1,683 s at 1985520, 3,639 s at 144891f beside two tree-stage trials, 3,382 s at 44c9ca2 beside sign-off's timing group, 3,536 s at 5d26c4e, 3,481 s at 8d3f90c, 3,511 s at 9f169f1, 3,984 s at 655fa31, 3,722 s at 740415b, 2,374 s at dca6df5, 1,928 s at b764951, 2,517 s at f8ae764, 3,313 s at 2fa0316 and 3,432 s at 7d87c72 beside flow runs, over its 20-minute aim.

## Using it

Tools: the `signoff` command (the project's sign-off, installed on the
machine), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator,
Icarus Verilog and Python 3 with pytest. `rumur` (Debian) runs the protocol
model outside CI.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls on every landing |
| `make test` | reference model tests and unit testbenches |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make workload-seeds` | the bench's workload run on seeds 1 to 30, each at 1000 permille, and its line-rate run at depths 2 to 4 with ports in random phases, in step and with the odd ports two beats behind, each with fixed, random and even tags, with no refused word (own check, also in `make signoff`) |
| `make model` | Murphi model check of the admission and release rules |
| `make model-messages` | the message model's runs alone |
| `make sizes` | synthesis with every module kept, cells, flops and area by unit |
| `make place` | the flow through detailed placement |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |
| `make handoff` | the top level's views (GDS, LEF, Liberty, netlists, SPEF, SDC) of a run's final database, each read back, with a manifest (`HANDOFF_FROM=` the run's build folder) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `tests/` | model tests, unit testbenches and the project's own test inputs |
