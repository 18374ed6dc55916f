# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Placed design](runs/placed.png)

*Detailed placement of run ``place-6eb711e``: the eight chunk-buffer macros
in one row of facing bank pairs, the context macro in the west column.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it: `place-9a4d8d9` and the
other run names are records in runs/, and "CI at b0849e0" is the sign-off bench run of
`make ci` on that commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS, placed | 1.0 ns, placed slack no worse than -50 ps | -32.5 ps worst, -1.6 ns total; the divided and ring clocks meet | `place-9a4d8d9` |
| sustained throughput | 1000 permille | 1000 permille, 0 idle host cycles (999 on three of six seeds) | CI at b0849e0, run `workload` |
| 4 KB drain | 128 core cycles | 198 core cycles | CI at b0849e0, run `alignment` |
| release latency | 14 core cycles | 12 core cycles (at most 13 in hardware, see the specification's Clocks section) | CI at b0849e0, run `alignment` |
| testbench | every run passes | 11 of 11 runs pass | CI at b0849e0 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` at 1327f96 |
| coverage | 90% of lines and branches | 99.8% of lines, 97.8% of branches | sign-off `coverage` at 163c6bc |
| synthesized cells | about 50,000 | 78,369 at `STAGE_DEPTH` 2 (74,524 at 1) | `synth-d2`, `synth-d1` |
| utilization at start | 53%, 3:2 outline | 53.7%, core 260.4 x 173.6 um | `place-6eb711e` |
| scan chains | 24, each in one domain, balanced | 24 (14 clk_core, 8 clk_div4, 1 clk_div2, 1 clk_ring), flushed on the placed netlist | floorplan check in CI at b0849e0 |
| SLVT share | at most 25% of cells | 0% (all LVT) | `place-6eb711e` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | not yet measured (no routed tree) | |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | not yet measured | |
| skew in each domain, and core-to-divided | 80 ps at SS and FF | not yet measured | |
| static IR drop | 2% per rail (1% design target) | not yet measured | |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | not run on a routed design | |

## Closed and open

Closed: the specification and interface documents, the Python reference
model, the Murphi models, the RTL at full size, the testbench with its
mutants and coverage, the constraints of both modes, scan stitching, and the
flow through detailed placement with its floorplan, macro, pin, grid and scan
hooks. In CI, `signoff run --only lock,design,bench,mutants` passes, and the
early run on the placed database passes every check.

Open, each with a row in `signoff/pending`: the 4 KB drain figure, which the
plan's window of four chunks cannot reach, the clock tree, routing, GDS and
the whole sign-off, the gate-level runs, and the project's own checks on the
final database. The block is one flat level, so the flat timing script for a
hierarchy does not apply to it.

Known weaknesses: zero-delay simulation lets a divided-clock flop see a core
register's new value where hardware sees the old one; the RTL loads every
crossing whose function depends on it at a core edge that no divided clock
shares, and the others differ only in latency (specification, section
Clocks). The sustained figure reads 999 on three of six workload seeds, from
start-up ordering that reaches into the measurement window.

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
| `make place` | the flow through detailed placement |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |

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
