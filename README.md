# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/final-76a2bf4.png)

*Final database of run ``flow-76a2bf4`` (the flow's routing view): the
eight chunk-buffer macros in one row of facing bank pairs; its route ECO's
router ended with no marker (585 in ``route-6296e94``, whose picture is
runs/final-6296e94.png).*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it; the figures are those of
commit 6296e94 (``route-6296e94``) unless a row names another run. The RTL
changed after every layout here: 1cff38f repairs the progress timeout's age
units, 3b3c9ba keeps the ring response through a datapath reset, and 4a9f27c
gives the write arbiter two lanes and a tag term in the bank, so that every
decoder port stays at line rate (run ``repairs-4a9f27c``, RTL simulation and
trial synthesis). So every physical figure here is of earlier RTL, and the
layout of the current RTL is open. Before these repairs, ``flow-9f169f1``
reached detailed routing (6 router markers), and ``flow-76a2bf4`` took the
tree stage of 76a2bf4 to GDS without sign-off; 6192251 changes the tree
stage after the clock table of ``flow-76a2bf4``. Run
names are records in runs/. ``route-6296e94`` is the route stage onwards to
GDS on the global route database of the tree-stage trial ``cts-144891f``
(stage hashes up to global route equal to 6296e94's), with sign-off's timing
group alone (``--only timing``, which is no sign-off) and the project's own
checks; sign-off's function, logic and layout checks did not run on its
database. ``eco-8811ea5`` is the route ECO stage, the final stage, the whole
sign-off and the project's own checks at commit 8811ea5 in the build
folder of ``flow-c1e7a7c``: 8811ea5 changes only those stages' inputs, so
its earlier stages are ``flow-c1e7a7c``'s (same stage hashes).
``flow-c1e7a7c`` is the flow of commit c1e7a7c in one build folder begun
empty, through GDS, the whole sign-off and the project's own checks (its
stages up to detailed route ran at 695ee68, whose stage hashes are the
same). ``flow-f359a1d`` is the whole run before it, ``flow-f88f7a6`` and
``flow-ba38c4d`` the ones before that; ``gatesim-2373bf0`` is sign-off's
bench and gatesim checks on ``flow-ba38c4d``'s final netlist with the bench
of 2373bf0. ``hold-cells`` holds the hold-cell trials, ``hold-eco-f359a1d``
the trial of the hold ECO, ``eco-trials-c1e7a7c`` the trials behind
8811ea5 and ``cts-5de578c`` the tree-stage trials of the commits after it,
which the next whole run will be the first to build. ``flow-5d26c4e`` is a
clean build from an empty build folder whose route stage was stopped once
its global route showed the setup cost of a tree change (its record says
which); ``flow-8d3f90c`` is its tree stage and global route again at
8d3f90c in the same build folder, and ``flow-76a2bf4`` its tree stage
onwards again at 76a2bf4. ``flow-9f169f1`` is the flow of 9f169f1 from an
empty build folder (stage hashes equal to HEAD's). "CI trial" is `make ci` on a clean clone with an empty home folder,
as `.ci/run` runs it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns | met: +5.3 ps at func SS, +162.0 at TT, +227.1 at FF, shift met; 5,931 SLVT swaps (-63.1 ps on 49 endpoints in `eco-8811ea5`) | `route-6296e94` (sign-off's timing group) |
| sustained throughput | 1000 permille on every workload seed, no refused decoder word at line rate | 1000 on each of workload seeds 1 to 30; no refused word in the line-rate run with ports in random phases and all in step, on 20 seeds at depth 2 and 12 at depths 3 and 4 (the parent of 4a9f27c refused words on 3 and 4 of 6 seeds at depth 2 and 5 and 6 of 6 at depth 4); seed 1 in sign-off's bench gave 1000 in `eco-8811ea5` | `repairs-4a9f27c` (own check, RTL) |
| 4 KB drain | 128 core cycles | 128 core cycles; sign-off's goals check passes | `eco-8811ea5` |
| release latency | 14 core cycles | 12 core cycles | `eco-8811ea5` |
| testbench | every run passes | 15 of 15 runs; gate-level 22 of 22 on the final netlist | `eco-8811ea5` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | CI trial of 4a9f27c |
| coverage | 90% of lines and branches | 99.84% of lines, 99.38% of branches | CI trial of 4a9f27c |
| synthesized cells | the specification's Size section | 89,599 standard cells, 23,548 um2 | `flow-4a9f27c` |
| die area | 46,800 to 48,000 um2 | 47,974 um2, capped at the limit | `flow-ba38c4d` |
| utilization at start | 53%, 3:2 outline | open: 55.0%, over 53 +/- 1.5 (54.0% before the repairs; the write arbiter's second lane and the timeout's age conversion add cells, and the outline is capped at the die limit) | `flow-4a9f27c` (floorplan) |
| scan chains | 24, each in one domain, balanced | 24, lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check of `flow-ba38c4d`, scan flush of `eco-8811ea5` |
| SLVT share | at most 25% of cells | 5.16% of standard cells, 5,931 cells (own check) | `route-6296e94` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 604.7 ps at most at SS, port mean 480.1 | clock table of `route-6296e94` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 481.7, clk_div4 566.8 ps at most at SS | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 166.0 ps (SS), 128.8 ps (FF); clk_div4 120.8 ps (SS), 89.6 ps (FF) | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | clk_core to clk_div2 133.3 / 109.7 ps, clk_div4 to clk_core 116.4 ps (SS); the others within 80 ps | the same |
| clock slew at TT | 60 ps | 27 of 20,827 clock pins over, worst 183.69 ps at `u_port_7.entry[1].data[39]`, a port-entry register on a branch net (moved to a leaf in f4a4e74); the others on leaves whose sinks lie on both sides of a bank macro (8d3f90c hands the far sinks to a leaf on their side, 76a2bf4 re-centres those leaves' buffers: 5 pins over, worst 61.8 ps, on the global route parasitics of `flow-76a2bf4`, and none on its routed SPEF in an own probe, not sign-off); no divider pin over (139.55 ps in `eco-8811ea5`); clk_core port skew 41.4 ps within 50 | `route-6296e94` (sign-off's timing group) |
| hold | met at every corner | met in both modes at SS, TT and FF (func FF +1.2 ps, shift FF +1.2 ps), output hold met (shift FF -11.6 ps at 6 endpoints in `eco-8811ea5`) | `route-6296e94` (sign-off's timing group) |
| signal slew | 320 ps at SS | met at every corner in both modes; capacitance met | `route-6296e94` (sign-off's timing group) |
| static IR drop | 2% per rail (1% design target) | 1.10% on VDD, 0.94% on VSS | `eco-8811ea5` |
| power, func at the workload | | 103.1 mW at TT (typical-only SRAM models, an estimate) | `eco-8811ea5` |
| drc, lvs | pass | both pass (drc on the windows that sign-off draws) and the router left no marker in `eco-8811ea5`; the router left 585 markers in `route-6296e94`, whose layout checks did not run | `eco-8811ea5`, `route-6296e94` |
| hand-off views | built from the final database, each read back | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and standalone SDC: every read-back check passes | `handoff-eco-8811ea5` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | not signed off. Timing group of `route-6296e94`: slack, electrical, corners, parasitics, sdc, constrained and exceptions pass (slack on its stale pending row alone, removed since), clocks open (TT clock slew); its other checks did not run, and its router left 585 markers. Last whole sign-off, `eco-8811ea5`: 25 checks pass, slack and clocks open | `route-6296e94`, `eco-8811ea5` |

## Closed and open

Closed: the specification, interface and integration documents, the Python
reference model, the Murphi message model, the RTL at full size with the
new admission and the repairs of the progress timeout, the ring response
and the decoder ports' line rate (``repairs-4a9f27c``, in RTL simulation),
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
hold in both modes at SS, TT and FF. The integration notes use the clock
table and figures of ``eco-8811ea5``; those of ``route-6296e94`` wait for a
whole sign-off of a routed database without markers.

Open, each with a row in `signoff/pending` and a line in
`runs/violations.rst` with its cause and fix:

- routing: the router left 585 markers in ``route-6296e94`` (0 in
  ``eco-8811ea5``), all but 15 in the pin rows of the decoder ports; with
  the cure below, the router of ``flow-76a2bf4`` ended its route stage at
  16 markers (1,022 in ``route-6296e94``, 4 in ``flow-c1e7a7c``), none in
  the left window, and its route ECO's router at 0; sign-off's routing, drc
  and lvs checks have not run on that database. Cause
  (``flow-5d26c4e``): behind the bypass delay the clk_div4 port registers
  in shift come about 40 ps after all registers' mean, from which the
  tester's port delays count, and the general shift hold pass met the
  decoder inputs' larger need with BUFx2; a second decoder pass with the
  kit's hold buffer (c5142c7, 5d26c4e) took the hold cells in the two
  windows from 778 and 669 to 530 and 533 (383 and 408 in
  ``flow-c1e7a7c``); no routed run has it yet; drc and lvs did not run on
  ``route-6296e94``'s database;
- the clock tree: the clock table's 11 misses (the core tree is padded to
  follow the divided trees, which the plan of the specification, tried in
  eight attempts, did not bring under their targets without widening the
  crossings); 27 clock pins over 60 ps at TT in ``route-6296e94``, worst 183.69 ps at a
  port-entry register that the tree builder hangs on a branch net (the
  move of f4a4e74, judged on global route parasitics in ``cts-f4a4e74``),
  the rest on leaves whose sinks lie on both sides of a bank macro: a twin
  buffer past the macro (4c2d762) cost 60 to 70 ps of clock arrival on the
  branch above it and setup at SS (-172.1 ps after global route in
  ``flow-5d26c4e``); 8d3f90c hands the far sinks to a leaf of their tree on
  their side instead (setup at SS -126.1 ps after global route in
  ``flow-8d3f90c``, whose 29 TT clock pins over 60 ps on global route
  parasitics sit on leaves whose buffer stayed across the macro, which
  76a2bf4 re-centres); with 76a2bf4, 5 pins over in one net on global
  route parasitics, worst 61.8 ps, and setup at SS -98.9 ps after global
  route (``flow-76a2bf4``; 1 pin, 84.3 ps, and -129.2 ps in
  ``flow-9f169f1``); on the routed SPEF of ``flow-76a2bf4`` the own probe
  finds no clock pin over 60 ps, but its clock table has clk_core skew
  432.1 ps at SS (166.0 in ``route-6296e94``), because the handing of sinks
  took clk_core's clock-gate branch and its register tree as one tree and
  moved registers onto the earlier branch (runs/flow-76a2bf4.rst); 6192251
  keeps the handing inside one tree (tree stage only: clk_core registers
  within 496.4 to 569.4 ps at SS on placement parasitics, 268.6 to 559.6
  in ``flow-8d3f90c``); the divider pins are
  under the limit;
- the layout and sign-off of the repaired RTL (1cff38f, 3b3c9ba, 4a9f27c):
  its run ``flow-4a9f27c`` reached the route ECO stage (router 160 markers
  after the route stage, in the pin row under decoder port 5; setup at SS
  -4.0 ps after the stage's threshold swaps, 6.15% SLVT; hold met in the
  flow's sessions), whose hold ECO's router stopped on a staging register's
  scan-enable pin without an access point (DRT-1231), so it has no final
  database; every other routed figure above is of earlier RTL; ``route-6296e94`` ran sign-off's timing group alone, and
  ``eco-8811ea5``, the last whole sign-off, has setup and shift hold open;
- the start utilization, 55.0% against 53 +/- 1.5 in ``flow-4a9f27c``: the
  repairs add cells and the die is at the specification's limit (CI counts
  the floorplan check as open while signoff/pending lists this item alone);
- release 1.0, which waits for the end of closure.

Known weaknesses: zero-delay simulation lets a divided-clock flop see a core
register's new value where hardware sees the old one; the RTL loads every
crossing whose function depends on it at a core edge that no divided clock
shares, and the others differ only in latency (specification, section
Clocks). Two mutants of the control group survive the bench in the CI
trial of 4a9f27c (the command table's ready term in its word enable and the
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
global route databases only; no run has routed them. The route stage of ``route-6296e94`` took 145 minutes against 99 in
``flow-c1e7a7c``, so a whole `make signoff` from an empty build folder now
takes about eight hours by the stage times of ``flow-c1e7a7c``,
``cts-144891f`` and ``route-6296e94``.
`make ci` took 1,599 s in the CI trials at c215e71 and f88f7a6 and 1,683 s at 1985520, 3,639 s at 144891f beside two tree-stage trials, 3,382 s at 44c9ca2 beside sign-off's timing group, 3,536 s at 5d26c4e, 3,481 s at 8d3f90c, 3,511 s at 9f169f1, 3,984 s at 655fa31, 3,722 s at 740415b, 2,374 s at dca6df5 and 1,928 s at b764951 beside flow runs, over its 20-minute aim.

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
| `make workload-seeds` | the bench's workload run on seeds 1 to 30, each at 1000 permille, and its line-rate run with ports in random phases and in step at depths 2 to 4, with no refused word (own check, also in `make signoff`) |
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
