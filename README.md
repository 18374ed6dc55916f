# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/final-51e49e4.png)

*Final database of run ``eco-51e49e4``, the latest finished layout, of the
RTL of 4a9f27c before the repairs of c6fce3f and 7e09bf3 (the flow's
routing view): the eight chunk-buffer macros in one row of facing
bank pairs. Its hold ECO's router left 86 markers, 85 of them in the pin row
under decoder port 5 (the white crosses at the bottom). The picture of
``flow-76a2bf4``, whose route ECO's router ended with no marker, is
runs/final-76a2bf4.png.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it; the figures are those of
``eco-51e49e4`` unless a row names another run. The RTL of this commit holds
two repairs that no layout has yet: the progress timeout's end bound
(c6fce3f) and the bank flip that keeps decoder ports in step at line rate
whatever the command tags (7e09bf3, run ``bank-flip-7e09bf3``). Its layout,
``flow-7e09bf3``, is a clean build of 7e09bf3 with the floorplan of d949414
and was in its route ECO stage when this page was written (its record
gives the stages it finished). Its route stage left 155 router markers, 153
of them in the pin rows at x 165 to 179 um. ``eco-51e49e4`` is the
route ECO stage, the final stage, the whole sign-off and the project's own
checks at commit 51e49e4 in the build folder of ``flow-4a9f27c``, the clean
build of 4a9f27c, which holds the RTL repairs of the progress timeout's age
units (1cff38f), the ring response through a datapath reset (3b3c9ba) and
the decoder ports' line rate (4a9f27c); 51e49e4 changes only the hold ECO's
router retry, so the earlier stages are ``flow-4a9f27c``'s (same stage
hashes). The floorplan changed after it: d949414 sets a core margin of
1.08 um and keeps pins four tracks apart, and ``floorplan-d949414`` took
that commit from an empty build folder to global route (start utilization
54.0%). No routed run of the current floorplan has finished yet. Run
names are records in runs/. ``route-6296e94`` is the route stage onwards to
GDS on the global route database of the tree-stage trial ``cts-144891f``,
with sign-off's timing group alone (``--only timing``, which is no
sign-off); ``eco-8811ea5`` is the route ECO stage, the final stage, the
whole sign-off and the project's own checks at commit 8811ea5 in the build
folder of ``flow-c1e7a7c``. Both are of the RTL before the repairs, as are
``flow-c1e7a7c`` (the flow of c1e7a7c in one build folder begun empty,
through GDS and the whole sign-off), ``flow-f359a1d``, ``flow-f88f7a6`` and
``flow-ba38c4d`` before it, and ``gatesim-2373bf0`` (sign-off's bench and
gatesim checks on ``flow-ba38c4d``'s final netlist with the bench of
2373bf0). ``hold-cells`` holds the hold-cell trials, ``hold-eco-f359a1d``
the trial of the hold ECO, ``eco-trials-c1e7a7c`` the trials behind
8811ea5 and ``cts-5de578c`` the tree-stage trials of the commits after it.
``flow-5d26c4e`` is a clean build whose route stage was stopped once its
global route showed the setup cost of a tree change; ``flow-8d3f90c`` is
its tree stage and global route again at 8d3f90c in the same build folder,
and ``flow-76a2bf4`` its tree stage onwards again at 76a2bf4.
``flow-9f169f1`` is the flow of 9f169f1 from an empty build folder, the
last before the repairs. "CI trial" is `make ci` on a clean clone with an empty home folder,
as `.ci/run` runs it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns | met: +5.0 ps at func SS, +203.8 at TT, +277.3 at FF; shift met; 7,936 SLVT swaps in the route ECO (-4.0 ps on the flow's own routed parasitics) | `eco-51e49e4` |
| sustained throughput | 1000 permille on every workload seed, no refused decoder word at line rate | 1000 on each of workload seeds 1 to 30; no refused word in any of the 27 line-rate cases (ports in random phases, in step or with the odd ports two beats behind, with fixed, random or even tags, on 20 seeds at depth 2 and 12 at depths 3 and 4), where 4cab155 refused words at depth 2 on 4, 9 and 4 of 20 seeds in step with random tags, in step with even tags and staggered with random tags | `bank-flip-7e09bf3` (RTL) |
| 4 KB drain | 128 core cycles | 128 core cycles; sign-off's goals check passes | `eco-51e49e4` |
| release latency | 14 core cycles | 12 core cycles | `eco-51e49e4` |
| testbench | every run passes | sign-off's bench 16 of 16 items, gate-level 24 of 24 on the final netlist | `eco-51e49e4` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (the CI trial of 2fa0316 had 29 of 30: a port's ready look-ahead miscounted by two words survived until f55935e) | CI trial of 7d87c72 |
| coverage | 90% of lines and branches | 99.85% of lines, 99.38% of branches | CI trial of 7d87c72 |
| synthesized cells | the specification's Size section | 89,599 standard cells, 23,548 um2 | `flow-4a9f27c` |
| die area | 46,800 to 48,000 um2 | 47,974 um2, capped at the limit; 47,878 um2 with the margin of d949414 | `eco-51e49e4`, `floorplan-d949414` |
| utilization at start | 53%, 3:2 outline | 54.0% with the core margin of d949414 (CI trial of f8ae764 too); the layout of record has 55.0%, over 53 +/- 1.5, from its 2.16 um margin | `floorplan-d949414`, `eco-51e49e4` |
| scan chains | 24, each in one domain, balanced | 24, lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check and scan flush of `eco-51e49e4` |
| SLVT share | at most 25% of cells | 6.51% of standard cells (own check) | `eco-51e49e4` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 696.0 ps at most at SS (macros 564.6), port mean 517.9 | clock table of `eco-51e49e4` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 518.5, clk_div4 581.6 ps at most at SS; port means 495.0 and 528.5 | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 224.4 ps (SS), 174.7 ps (FF), latest sink `u_host_queue.entries[1212]`; clk_div2 37.3/32.7, clk_div4 71.2/61.3, clk_ring 4.4/3.6 | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | clk_core to clk_div2 212.7 / 160.7 ps, clk_div4 to clk_core 88.6 ps (SS); the others within 80 ps | the same |
| clock slew at TT | 60 ps | 8 of 20,910 clock pins over, worst 65.2 ps at `u_core.u_packer.host_line[464]` (27 pins, worst 183.69 ps, in `route-6296e94`); clk_core port skew 50.9 ps against 50, 2 of 98 port registers over | `eco-51e49e4` |
| hold | met at every corner | met in both modes at SS, TT and FF (func FF +1.2 ps, shift FF +1.2, shift SS +3.9), output hold met | `eco-51e49e4` |
| signal slew | 320 ps at SS | missed at 5 pins at SS (worst 363.4 ps at `eco_slew49357/A`, a slew-step buffer at the far end of a 100 um net on a BUFx2) and at one clock leaf buffer at TT and FF (326.2 and 323.8 ps, `clkbuf_leaf_30_u_host_queue.gen_entry[5].entry_clock_split0/A`); capacitance met | `eco-51e49e4` |
| static IR drop | 2% per rail (1% design target) | 1.10% on VDD, 1.23% on VSS | `eco-51e49e4` |
| power, func at the workload | | 105.8 mW at TT (typical-only SRAM models, an estimate) | `eco-51e49e4` |
| drc, lvs | pass | drc passes on the 98 windows that sign-off draws; lvs fails on 13 shorts; the hold ECO's router left 86 markers, 85 under decoder port 5 | `eco-51e49e4` |
| hand-off views | built from the final database, each read back | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and standalone SDC: every read-back check passes (of the RTL before the repairs; not built from `eco-51e49e4`) | `handoff-eco-8811ea5` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | not signed off: SIGNOFF FAIL with 24 checks passed (slack among them: setup +5.0 ps and hold +1.2 ps at worst); lvs and electrical fail, routing and clocks are open (86 router markers; TT clock slew and clk_core port skew) | `eco-51e49e4` |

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
repaired RTL, passes the slack check again, and design, bench, gatesim,
equiv, rtl, crossings, drc (on its drawn windows), ir, power and the scan
flush and reset checks of its final netlist. The start utilization is met
at d949414 (``floorplan-d949414``, CI trial of f8ae764), which no routed
run has yet. The integration notes use the clock table and figures of
``eco-8811ea5``; those of the repaired RTL wait for a whole sign-off of a
routed database without markers.

Open, each with a row in `signoff/pending` and a line in
`runs/violations.rst` with its cause and fix:

- routing, and with it lvs: the hold ECO's router of ``eco-51e49e4`` left
  86 markers, 85 of them at x 168 to 177 um, y 3 to 9 um under decoder
  port 5, where its route stage had left 159 of 160; sign-off's lvs check
  finds 13 shorts, and its drc check passes on the 98 windows that it
  draws. An own probe counts 313 cells in 5.5 by 8 um there, 100 of them
  BUFx2 and 68 of the kit's hold buffers. Spreading the pins (d949414) moved the window rather than
  cured it: the route stage of ``floorplan-d949414`` left 108 markers, 106
  under decoder port 4, where 256 cells (port staging logic, its clock
  leaves and hold buffers) share 5.5 by 8 um. Earlier RTL routed clean
  (``eco-8811ea5``: 0 markers; ``flow-76a2bf4``: 16 after the route stage
  and 0 after its route ECO). Regions that keep each port's pin-side
  registers under its pins cost 32% more wire (``regions-4cab155``) and
  were dropped. On the tree stage of ``flow-7e09bf3`` the densest pin-row
  window is 95% filled and 138 of its 291 cells are hold cells; 2,675 hold
  cells feed the ports' staging entries, whose registers the tree clocks
  up to 32 ps after the low-word registers that feed them (port 1), so the
  next change to judge is a tree that clocks them together;
- electrical: 5 pins over the 320 ps slew limit at SS in ``eco-51e49e4``,
  worst 363.4 ps at a slew-step buffer that sits at the far end of a
  100 um net driven by a BUFx2, and one clock leaf buffer at 336.7 ps whose
  branch net drives 12 leaf buffers over 100 um; the route ECO's slew
  step now puts its buffer halfway to the far loads and gives a clock
  net's buffer the next larger size (2493bc9), which no routed database
  has run yet;
- the clock tree: the clock table of ``eco-51e49e4`` has 9 misses, with
  clk_core skew 224.4 ps at SS and 174.7 ps at FF (73.0 and 54.2 ps on
  the placement estimate of the global route database), its latest sink
  a host queue register on that long branch net, and clk_core to clk_div2
  212.7 ps; insertion delays are over their 350 and 420 ps targets, as in
  every run, because the core tree is padded to follow the divided trees
  (eight tree attempts toward the plan, ``cts-d901fea`` to ``cts-a35eb14``,
  and five leaf variants, ``tree-leaves``); sign-off's clocks check has 8
  of 20,910 clock pins over 60 ps at TT (worst 65.2 ps) and clk_core port
  skew 50.9 ps against 50;
- the layout of the current floorplan (d949414): ``floorplan-d949414``
  has reached the route stage only;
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
route ECO stage took 137 minutes. The route stage of ``route-6296e94`` took 145 minutes against 99 in
``flow-c1e7a7c``, so a whole `make signoff` from an empty build folder now
takes about eight hours by the stage times of ``flow-c1e7a7c``,
``cts-144891f`` and ``route-6296e94``.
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
