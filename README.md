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
macro in the west column, and a cross at each of the router's remaining
markers.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it. Run names are records in
runs/. ``flow-6e3c803`` is `make signoff` on a clean clone of commit 6e3c803
with an empty build folder, through GDS, the whole sign-off and the
project's own checks. ``eco-6f16810`` is the mended route ECO stage, the
final stage and the whole sign-off on its routed database. Both carry the
RTL of da26981, with the admission window of four credits.

Commit 67db4bc changes the admission (a reserved pair of two chunks for each
open command, a span of eight chunks on free pool credits, a pool that
starts each command's chunks in index order, and an admission reserve of
eight credits), because the window of four could not reach the 4 KB drain
target. The benches and models follow it, and the figures of the RTL rows
below are of that RTL. The flow changes after ``eco-6f16810`` (one-cut via
stacks, hold repair in shift mode, slew margin, the outline cap) have not
had a whole run yet. "CI trial" is `make ci` on a clean clone with an empty
home folder, as `.ci/run` runs it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns | sign-off in func: +10.6 ps with 3,238 cells swapped to SLVT on the routed database | `eco-6f16810` |
| sustained throughput | 1000 permille on every workload seed | 1000 on seed 1 (the bench run), 999, 998, 999, 1000 and 999 on seeds 2 to 6 | bench at 4ac6734, run `workload` |
| 4 KB drain | 128 core cycles | 128 core cycles (198 with the window of four) | bench at 4ac6734, run `alignment`; `flow-6e3c803` |
| release latency | 14 core cycles | 12 core cycles | bench at 4ac6734, run `alignment` |
| testbench | every run passes | 15 of 15 runs; 22 of 22 gate-level runs on the final netlist of the earlier RTL | bench at 4ac6734; `eco-6f16810` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | CI trial at 904ac05 |
| coverage | 90% of lines and branches | 99.84% of lines, 99.56% of branches | CI trial at 904ac05 |
| synthesized cells | the specification's Size section | 86,209 standard cells; 79,673 on the RTL of da26981 | `flow-67db4bc` synthesis; `synth-abc-da26981` |
| die area | 46,800 to 48,000 um2 | 47,974 um2, capped at the limit; 47,396.6 um2 on the earlier RTL | `flow-67db4bc` floorplan; `flow-6e3c803` |
| utilization at start | 53%, 3:2 outline | 54.0% (the admission redesign adds 830 um2 of cells, the outline is capped) | `flow-67db4bc` floorplan |
| scan chains | 24, each in one domain, balanced | 24, lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check and scan flush of `flow-6e3c803` |
| SLVT share | at most 25% of cells | 3.3% | `eco-6f16810` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 532.3 ps at most at SS | clock table of `eco-6f16810` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 428.8, clk_div4 521.6 ps at most at SS | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 140.3 ps (SS), 101.2 ps (FF) | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | clk_core to clk_div2 80.1 ps, clk_core to clk_div4 108.0 ps, clk_div4 to clk_core 122.3 ps at SS, 83.1 ps at FF | the same |
| hold | met at every corner | func: -12.3 ps SS, -10.7 ps TT, -26.0 ps FF; shift: -95.9 ps SS, -67.3 ps TT, -78.3 ps FF; no shift-mode hold repair had run | `eco-6f16810` |
| static IR drop | 2% per rail (1% design target) | 1.74% on VDD, 1.87% on VSS | `eco-6f16810` |
| power, func at the workload | | 97.2 mW at TT, 66.8 mW of it in the macros (typical-only SRAM models, an estimate) | `eco-6f16810` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | SIGNOFF FAIL: 20 checks pass, drc passes; routing (37 router markers), lvs (2 shorts), slack (hold), clocks, electrical and goals (drain) open | `eco-6f16810` |

## Closed and open

Closed: the specification, interface and integration documents, the Python
reference model, the Murphi message model, the RTL at full size with the
new admission, the testbench with its mutants and coverage, the divider sync
simulation (``divider-sync-9ad71f2``), the constraints of both modes, the
flow from RTL to GDS, the route ECO that keeps the router's patches and
closes setup with SLVT swaps, and `make handoff`, whose views of
``flow-6e3c803``'s database all read back (integration notes, Hand-off
views). The generated clock table of a run goes into the integration notes.

Open, each with a row in `signoff/pending` and a line in
`runs/violations.rst` with its cause and fix:

- routing and lvs: 37 M3 markers against the four-cut pads of the M2-to-M9
  stacks (25 on scan-enable nets) and the 2 supply shorts they make; the
  stacks are one cut wide from 95d1b3e;
- hold in shift mode and at the scan outputs, which no hold repair covered
  (repair passes in shift from 71db9dc), and in func at FF on the chunk-buffer
  write data, whose SRAM clock pins hang on large leaves;
- electrical: 22 pins over 0.32 ns at SS; repair aims 20% under the limit
  from 52f380f;
- the clock tree: insertion delay, core skew and crossings (the clock table's
  10 misses) and 1,339 clock pins over 60 ps at TT. The plan in the
  specification (Clock tree) was tried in eight attempts at the tree stage
  (``cts-d901fea`` to ``cts-a35eb14``): insertion delay came near its limits
  (core 376 ps, clk_div4 448 ps) and the TT slew clean, but the clk_div4
  crossings rose to 135 to 155 ps, so the flow keeps the earlier tree;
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
one-corner hold reports are figures of record for hold. `make ci` took
1,850 s in the CI trial at 904ac05, over its 20-minute aim.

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
