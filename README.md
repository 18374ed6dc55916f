# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/final-b10952c.png)

*Routed database of run ``flow-b10952c`` (the flow's routing view): the
eight chunk-buffer macros in one row of facing bank pairs, the context
macro in the west column, and a cross at each of the router's 29 remaining
markers.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it. Run names are records in
runs/. ``flow-6e3c803`` is `make signoff` on a clean clone of commit 6e3c803
with an empty build folder: every stage from synthesis to GDS, the whole
sign-off and the project's own checks, in 2 h 57 min. Commits after it
(e5c990a, ed1260c) mend the route ECO stage and the sign-off configuration
from its reports and have not had a whole run yet. ``flow-b10952c`` is the
earlier sign-off, whose layout picture is above. "CI trial at 6e3c803" is
`make ci` on a clean clone of that commit, run with an empty home folder as
`.ci/run` does (green in 1,162 s).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns; placed slack no worse than -50 ps | -30.7 ps worst at detailed placement (`flow-0b018f1`); routed, sign-off in func: -74.9 ps worst, -10.4 ns total, 541 of 41,279 endpoints, with no threshold swap made (see below); the swaps of e5c990a on the same routed database: +11.8 ps with 3,238 SLVT cells | `flow-6e3c803` |
| sustained throughput | 1000 permille | 1000 permille, 0 idle host cycles (999 on three of six seeds) | CI at ed56ebb, run `workload` |
| 4 KB drain | 128 core cycles | 198 core cycles | CI at ed56ebb, run `alignment` |
| release latency | 14 core cycles | 12 core cycles (at most 13 in hardware, see the specification's Clocks section) | CI at ed56ebb, run `alignment` |
| testbench | every run passes | 15 of 15 runs pass; 22 of 22 gate-level runs on the final netlist | CI trial at 6e3c803; `flow-6e3c803` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | CI trial at b10952c |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | CI trial at b10952c |
| synthesized cells | about 50,000 | 80,019 at `STAGE_DEPTH` 2 (78,369 at 2 and 74,524 at 1 on the RTL of 6eb711e) | `flow-6e3c803`, `synth-d2`, `synth-d1` |
| utilization at start | 53%, 3:2 outline | 53.7%, core 260.4 x 173.6 um | `flow-0b018f1`, `place-6eb711e` |
| scan chains | 24, each in one domain, balanced | 24 (14 clk_core, 8 clk_div4, 1 clk_div2, 1 clk_ring), lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check and scan flush of `flow-b10952c` |
| SLVT share | at most 25% of cells | 0% (the route ECO made no swap); 3.3% with the swaps of e5c990a on the same routed database | `flow-6e3c803` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 558.0 ps at most (SRAM clock pins included), at SS | clock table of `flow-6e3c803` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 428.6, clk_div4 521.4 ps at most, at SS | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 113.7 ps (SS), 101.1 ps (FF); the other domains within 80 ps | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | clk_core to clk_div2 101.9 ps and clk_div4 to clk_core 90.2 ps at SS, clk_div4 to clk_core 93.6 ps at FF; the other pairs within 80 ps | the same |
| hold | met at every corner | sign-off in func: -7.9 ps at SS, -10.7 ps at TT, -37.3 ps at FF (215 endpoints, chunk-buffer write data); in shift: -73.9 ps at SS (rst_ring_n into the ring reset synchronizer), -89.6 ps at FF (1,029 endpoints), scan_out output hold -89.6 ps at SS; the ring-to-core misses of -255 ps are gone with the ring root padded | `flow-6e3c803` |
| static IR drop | 2% per rail (1% design target) | 1.67% on VDD, 1.87% on VSS (at the context macro); within the limit, not the design target | `flow-6e3c803` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | SIGNOFF FAIL: 19 checks pass; crossings fails (the ring chain now ends on a ring data flop, which the configuration's qualified entry took first; reordered at ed1260c), ir fails only because its pending row had nothing left to cover; routing, drc, lvs, slack, clocks, electrical and goals are open | `flow-6e3c803` |

## Closed and open

Closed: the specification and interface documents, the Python reference
model, the Murphi models, the RTL at full size, the testbench with its
mutants and coverage (both in CI), the constraints of both modes, and the
flow from RTL to GDS with its floorplan, macro, pin, grid, scan, clock tree,
hold repair, routing, route ECO and final hooks. `make signoff` builds every
stage whose inputs changed and then runs the whole sign-off, with its
figures recorded in `runs/signoff.csv`, and the project's own checks. Its
run ``flow-6e3c803`` from an empty build folder passes lock, size, structure,
placement, grid, design, bench, equiv, coverage, parasitics, corners, macros,
power, gatesim, mutants, rtl, sdc, constrained and exceptions, and the static
drop is within the 2% limit (1.67% and 1.87%). The own checks for scan flush,
reset x-check, SLVT share and floorplan pass. In CI,
`signoff run --only lock,design,bench,mutants,coverage` passes, and the
early run on the placed database passes every check.

RTL freeze: the RTL of commit da26981 (unchanged since, and the RTL of
``flow-0b018f1``, ``flow-b10952c`` and ``flow-6e3c803``) is frozen. The
routed design misses setup by 74.9 ps, which threshold swaps on the routed
database take up (+11.8 ps on the database of ``flow-6e3c803``), so no
report has called for an RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Open, each with a row in `signoff/pending` (the project's own checks under
keys without a colon), with the figures of ``flow-6e3c803``:

- routing, drc and lvs: 37 router markers after pass 6, mostly on M3
  against the via stacks under the M9 straps (the router's stubborn passes
  run out of memory, ``flow-8b47bc2``), and thousands of spacing markers
  where the route ECO wrote the database after extraction, which drops the
  router's wire patches (ed1260c writes it before; not yet run through);
- timing: setup at SS (no swap was made, see above), hold at every corner in
  func (-37.3 ps at FF on chunk-buffer write data) and in shift (-89.6 ps,
  scan_out output hold and the ring reset synchronizer), and 24 pins over
  the slew limit at SS;
- the clocks: 1,339 clock pins over 60 ps of slew at TT, on gated leaves
  that drive 40 flops over up to 60 um and on the leaves with SRAM clock pins
  (``trials-b10952c``);
- the clock table: insertion delay in every domain, the core skew and three
  crossing pairs over 80 ps (9 misses);
- crossings: the ring chain now ends on a ring data flop, which the
  configuration listed under the qualified ring data first; the entries are
  reordered at ed1260c, and ``signoff run --only crossings`` on the run's
  database gives the figure in ``runs/flow-6e3c803.rst``;
- the 4 KB drain figure, which the plan's window of four chunks cannot
  reach, and the cell count, 60% over the plan's 50,000.

`make handoff` builds the top level's views of a run's final database and
reads each one back. On the database of ``flow-6e3c803`` every check passes,
and the integration notes (Hand-off views) list what the timing models leave
to the top, such as output hold, which they read up to 160 ps better than the
netlist.

The next flow run takes the mended route ECO (patches kept, swaps made), and
then the hold misses need a repair on the routed database with routing of
its own. The block is one flat level, so the flat timing script for a
hierarchy does not apply to it.

Known weaknesses: zero-delay simulation lets a divided-clock flop see a core
register's new value where hardware sees the old one; the RTL loads every
crossing whose function depends on it at a core edge that no divided clock
shares, and the others differ only in latency (specification, section
Clocks). The sustained figure reads 999 on three of six workload seeds, from
start-up order that reaches into the measurement window. Two mutants of
the control group survive the bench (sign-off ``mutants`` at d532396, 30 of
30 and 18 of 20 caught). With the command table's ready term removed from
its word enable, the held command word also reloads while ``cmd_ready`` is
high, which changes nothing at the ports as long as the source holds a
valid's data until the transfer, as the interface requires. Without the
decoder port's header drop term, ``dec_ready`` can stay low one
``clk_div4`` cycle longer after a dropped header, for which the interface
gives no bound. Neither has a test
that the specification could justify. The tracker's orphan guard is caught
only by reusing a tag earlier than the interface allows the command source. The flow's stage
reports time both corners in one session, which misstates the divided
clocks at FF, so only sign-off's and the one-corner hold reports are
figures of record for hold.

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
