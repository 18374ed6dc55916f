# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/final-f88f7a6.png)

*Routed database of run ``flow-f88f7a6`` (the flow's routing view): the
eight chunk-buffer macros in one row of facing bank pairs across the middle;
the crosses along the south edge are the router's 619 markers.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it; the figures are those of
commit f88f7a6 unless a row says otherwise. Run names are records in runs/.
``flow-f88f7a6`` is the flow of commit f88f7a6 in one build folder begun
empty, through GDS, the whole sign-off and the project's own checks (its
stages ran as the commits that changed them landed, and none of their
inputs changed up to f88f7a6). ``flow-ba38c4d`` is the whole run before it,
on the same placement, and ``gatesim-2373bf0`` sign-off's bench and
gatesim checks on that run's final netlist with the bench of 2373bf0.
``tree-leaves`` holds the tree variants and the hold trial (``gh``) behind
this run's changes. "CI trial" is `make ci` on a clean clone with an empty
home folder, as `.ci/run` runs it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns | met in every mode and corner, +2.1 ps worst at func SS, with 7,193 cells swapped to SLVT on the routed database | `flow-f88f7a6` |
| sustained throughput | 1000 permille on every workload seed | 1000 on seed 1 (the bench run); 999, 998, 999, 1000 and 999 on seeds 2 to 6 | `flow-ba38c4d` (bench); bench at 4ac6734 for seeds 2 to 6 |
| 4 KB drain | 128 core cycles | 128 core cycles; sign-off's goals check passes | `flow-ba38c4d` |
| release latency | 14 core cycles | 12 core cycles | `flow-ba38c4d` |
| testbench | every run passes | 15 of 15 runs; gate-level 22 of 22 on the final netlist | `flow-f88f7a6` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `flow-f88f7a6` |
| coverage | 90% of lines and branches | 99.84% of lines, 99.56% of branches | `flow-f88f7a6` |
| synthesized cells | the specification's Size section | 86,209 standard cells | `flow-ba38c4d` |
| die area | 46,800 to 48,000 um2 | 47,974 um2, capped at the limit | `flow-ba38c4d` |
| utilization at start | 53%, 3:2 outline | 54.0% (the admission redesign adds 830 um2 of cells, the outline is capped) | `flow-ba38c4d` |
| scan chains | 24, each in one domain, balanced | 24, lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check and scan flush of `flow-ba38c4d` |
| SLVT share | at most 25% of cells | 6.36% of standard cells (own check) | `flow-f88f7a6` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 602.7 ps at most at SS, port mean 466.7 ps | clock table of `flow-f88f7a6` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 459.3, clk_div4 521.0 ps at most at SS | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 178.3 ps (SS), 145.8 ps (FF); clk_div4 105.4 ps (SS) | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | clk_core to clk_div2 141.8 (SS) and 115.5 ps (FF), clk_div2 to clk_core 80.8 ps and clk_div4 to clk_core 101.9 ps at SS; clk_core to clk_div4 within 80 ps | the same |
| clock slew at TT | 60 ps | 28 of 20,827 clock pins over, worst 123.8 ps (2,199 in `flow-ba38c4d`); clk_core port skew 58.2 ps at SS against 50 | `flow-f88f7a6` |
| hold | met at every corner | func: SS and TT met, FF -12.3 ps (36 endpoints); shift: -61.0 ps SS, -40.5 ps TT, -34.0 ps FF; ``scan_out[14]`` output hold -112.1 ps SS | `flow-f88f7a6` |
| signal slew | 320 ps at SS | 11 pins over, worst 329.5 ps | `flow-f88f7a6` |
| static IR drop | 2% per rail (1% design target) | 1.18% on VDD, 0.94% on VSS | `flow-f88f7a6` |
| power, func at the workload | | 103.4 mW at TT (typical-only SRAM models, an estimate) | `flow-f88f7a6` |
| drc, lvs | pass | drc fails: 86 markers in the drawn windows, lvs fails: 59 shorts, all at the router's 619 markers along the south edge (both passed in `flow-ba38c4d`) | `flow-f88f7a6` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | SIGNOFF FAIL: 22 checks pass (ir, power, gatesim, goals among them); drc and lvs fail; routing (619 router markers), slack (hold), clocks and electrical open | `flow-f88f7a6` |

## Closed and open

Closed: the specification, interface and integration documents, the Python
reference model, the Murphi message model, the RTL at full size with the
new admission, the testbench with its mutants and coverage, the divider sync
simulation (``divider-sync-9ad71f2``), the constraints of both modes, the
flow from RTL to GDS, the route ECO that keeps the router's patches and
closes setup with SLVT swaps guarded for hold, and `make handoff`, whose
views of ``flow-f88f7a6``'s database all read back (integration notes,
Hand-off views, and run ``handoff-flow-f88f7a6``).
``flow-ba38c4d`` closed the static drop, the drc markers of the grid and the
4 KB drain in sign-off; ``flow-f88f7a6`` closes setup in every mode and
corner, func hold at SS and TT, and 2,171 of the 2,199 TT clock slew pins.
The integration notes use the clock table and figures of ``flow-f88f7a6``.

Open, each with a row in `signoff/pending` and a line in
`runs/violations.rst` with its cause and fix:

- routing, drc and lvs: 619 router markers within 20 um of the south edge,
  beneath decoder ports 3, 6 and 7, with the drc markers and lvs shorts at
  them (``flow-ba38c4d`` on the same placement ended at 1 marker); the pin
  rows there took the hold buffers of the new repair after global route
  and 69 input port buffers resized to BUFx6f, and which of the two blocks
  pin access is not measured;
- hold: func closes but for 36 endpoints at FF (-12.3 ps) after the repair
  on global route parasitics; shift misses by up to 61.0 ps at SS and
  ``scan_out[14]`` by 112.1 ps, since the tree stage's shift repair reads
  its constraints before the wires have parasitics and the divided trees
  skip the divider flop in shift;
- the clock tree: the clock table's 11 misses (the core tree is padded to
  follow the divided trees, which the plan of the specification, tried in
  eight attempts, did not bring under their targets without widening the
  crossings); 28 clock pins over 60 ps at TT (2,199 before the leaf split)
  and clk_core port skew 58.2 ps at SS against 50;
- electrical: 11 pins over 320 ps, worst 329.5 ps;
- the sustained figure, 1000 on two of six workload seeds;
- release 1.0, which waits for the end of closure.

Known weaknesses: zero-delay simulation lets a divided-clock flop see a core
register's new value where hardware sees the old one; the RTL loads every
crossing whose function depends on it at a core edge that no divided clock
shares, and the others differ only in latency (specification, section
Clocks). Two mutants of the control group survive the bench (the command
table's ready term in its word enable and the decoder port's header drop
term), and neither has a test that the specification could justify. With
the admission reserve a full buffer holds at most 54 open commands, so no
run reaches every tag open with every slot taken. The Murphi pipeline model
still follows the window of four and has not been run against the new
admission. The flow's stage reports time both corners in one session,
which misstates the divided clocks at FF, so only sign-off's and the
one-corner hold reports are figures of record for hold. The drc check runs
its deck on a drawn sample of windows (98 of 486 in ``flow-ba38c4d``).
`make ci` took 1,599 s in the CI trials at c215e71 and f88f7a6, over its 20-minute aim.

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
