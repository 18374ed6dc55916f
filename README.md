# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/final-625d168.png)

*Routed database of run ``flow-625d168`` (the flow's routing view): the
eight chunk-buffer macros in one row of facing bank pairs, the context
macro in the west column, and a cross at each of the router's 29 remaining
markers.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it. Run names are records in
runs/. ``flow-0b018f1`` is `make signoff` on a clean clone of commit
0b018f1, which stopped in detailed routing. ``flow-625d168`` is `make
signoff` at commit 625d168 in the same clone: the flow reran only the stages
whose inputs had changed (detailed routing came from ``route-44e8290``),
then wrote the GDS and ran the whole sign-off and the project's own checks.
"CI at ed56ebb" is `make ci` on a clean clone of that commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns; placed slack no worse than -50 ps | -30.7 ps worst, -2.15 ns total at detailed placement; -28.0 ps, -0.8 ns after the tree and hold repair (SS alone); -63.1 ps, -8.4 ns at global route (both corners loaded); the divided and ring clocks meet | `flow-0b018f1` |
| sustained throughput | 1000 permille | 1000 permille, 0 idle host cycles (999 on three of six seeds) | CI at ed56ebb, run `workload` |
| 4 KB drain | 128 core cycles | 198 core cycles | CI at ed56ebb, run `alignment` |
| release latency | 14 core cycles | 12 core cycles (at most 13 in hardware, see the specification's Clocks section) | CI at ed56ebb, run `alignment` |
| testbench | every run passes | 15 of 15 runs pass | CI at ed56ebb |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff run --only mutants` at d532396 |
| coverage | 90% of lines and branches | 99.8% of lines, 97.8% of branches | CI at ed56ebb |
| synthesized cells | about 50,000 | 80,028 at `STAGE_DEPTH` 2 (78,369 at 2 and 74,524 at 1 on the RTL of 6eb711e) | `flow-0b018f1`, `synth-d2`, `synth-d1` |
| utilization at start | 53%, 3:2 outline | 53.7%, core 260.4 x 173.6 um | `flow-0b018f1`, `place-6eb711e` |
| scan chains | 24, each in one domain, balanced | 24 (14 clk_core, 8 clk_div4, 1 clk_div2, 1 clk_ring), lengths within one flop in each domain | floorplan check in CI at ed56ebb |
| SLVT share | at most 25% of cells | 0% (all LVT) | `flow-0b018f1`, detailed placement |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 566.9 ps at most (SRAM clock pins included), port mean 491.0 ps, at SS | clock table of `flow-0b018f1` at global route |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 461.5, clk_div4 541.6 ps at most; port means 441.3 and 521.3 ps, at SS | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 113.8 ps (SS), 93.9 ps (FF); clk_div2 29.5, clk_div4 50.3, clk_ring 2.7 ps (SS) | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | at most 72.3 ps at SS and 58.4 ps at FF, all four directions | the same |
| hold | met at every corner | met at FF and SS alone after the tree's repair, with placement parasitics (3,922 hold buffers); not yet judged after routing | `flow-0b018f1` |
| static IR drop | 2% per rail (1% design target) | not yet measured | |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | not run on a routed design: detailed routing reached 29 violations, then ran out of memory | `flow-0b018f1` |

## Closed and open

Closed: the specification and interface documents, the Python reference
model, the Murphi models, the RTL at full size, the testbench with its
mutants and coverage (both in CI), the constraints of both modes, and the
flow through global routing with its floorplan, macro, pin, grid, scan,
clock tree, hold repair and routing hooks. `make signoff` rebuilds every
stage from a clean checkout and then runs the whole sign-off and the
project's own checks; its one run so far (``flow-0b018f1``) reached detailed
routing. In CI,
`signoff run --only lock,design,bench,mutants,coverage` passes, and the
early run on the placed database passes every check.

RTL freeze: the RTL of commit da26981 (unchanged since, and the RTL of
``flow-0b018f1``) is frozen. The reports of that run up to global route
leave tens of picoseconds of setup on core paths, which the layout can still
take up (sizing and useful skew after routing), so none called for an RTL
change; the routed reports have still to confirm it. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

Open, each with a row in `signoff/pending` (the project's own checks under
keys without a colon): detailed routing, which in ``flow-0b018f1`` came down
from 37,839 violations to 29 (all on M3) in passes 0 to 7, until the
kernel killed its first stubborn pass (pass 8) at 49 GB, and so the GDS, the whole sign-off and the
project's own checks on the final database; the clock trees'
insertion delay and the core skew, which the balanced trees miss because the
gated ``clk_div4`` branches set every tree's depth; the 4 KB drain figure,
which the plan's window of four chunks cannot reach; and the cell count,
60% over the plan's 50,000. The block is one flat level, so the flat
timing script for a hierarchy does not apply to it.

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
