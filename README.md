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
runs/. ``flow-0b018f1`` is `make signoff` on a clean clone of commit
0b018f1, which stopped in detailed routing. ``flow-b10952c`` is `make
signoff` at commit b10952c in the same clone: the flow reran only the stages
whose inputs had changed (detailed routing came from ``route-44e8290``),
then wrote the GDS and ran the whole sign-off and the project's own checks.
"CI at ed56ebb" and "CI trial at b10952c" are `make ci` on clean clones of
those commits, run with an empty home folder as `.ci/run` does.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns; placed slack no worse than -50 ps | -30.7 ps worst, -2.15 ns total at detailed placement (`flow-0b018f1`); routed, sign-off in func: -60.6 ps worst, -7.7 ns total, 446 of 41,279 endpoints; the divided and ring clocks meet | `flow-b10952c` |
| sustained throughput | 1000 permille | 1000 permille, 0 idle host cycles (999 on three of six seeds) | CI at ed56ebb, run `workload` |
| 4 KB drain | 128 core cycles | 198 core cycles | CI at ed56ebb, run `alignment` |
| release latency | 14 core cycles | 12 core cycles (at most 13 in hardware, see the specification's Clocks section) | CI at ed56ebb, run `alignment` |
| testbench | every run passes | 15 of 15 runs pass; 22 of 22 gate-level runs on the final netlist | CI trial at b10952c; `flow-b10952c` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | CI trial at b10952c |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | CI trial at b10952c |
| synthesized cells | about 50,000 | 80,028 at `STAGE_DEPTH` 2 (78,369 at 2 and 74,524 at 1 on the RTL of 6eb711e) | `flow-0b018f1`, `synth-d2`, `synth-d1` |
| utilization at start | 53%, 3:2 outline | 53.7%, core 260.4 x 173.6 um | `flow-0b018f1`, `place-6eb711e` |
| scan chains | 24, each in one domain, balanced | 24 (14 clk_core, 8 clk_div4, 1 clk_div2, 1 clk_ring), lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check and scan flush of `flow-b10952c` |
| SLVT share | at most 25% of cells | 0% (all LVT) | `flow-b10952c` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 541.2 ps at most (SRAM clock pins included), port mean 453.1 ps, at SS | clock table of `flow-b10952c` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 423.2, clk_div4 530.8 ps at most; port means 405.7 and 505.7 ps, at SS | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 121.9 ps (SS), 106.9 ps (FF); clk_div2 27.9, clk_div4 56.9, clk_ring 4.4 ps (SS) | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | at most 75.2 ps (core to clk_div2) but 89.1 and 85.4 ps between clk_core and clk_div4 at SS; at most 64.4 ps at FF | the same |
| hold | met at every corner | sign-off in func: met at SS, -6.8 ps at TT (10 endpoints), -19.4 ps at FF (105 endpoints, chunk-buffer write data); in shift: -255 ps at SS (402 endpoints, ring-to-core synchronizer inputs), as the flow repairs hold in func only | `flow-b10952c` |
| static IR drop | 2% per rail (1% design target) | 14.9% on VDD and 15.7% on VSS, both at the context macro | `flow-b10952c` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | SIGNOFF OPEN: 20 checks pass; routing, ir, drc, lvs, slack, clocks, electrical and goals are open | `flow-b10952c` |

## Closed and open

Closed: the specification and interface documents, the Python reference
model, the Murphi models, the RTL at full size, the testbench with its
mutants and coverage (both in CI), the constraints of both modes, and the
flow from RTL to GDS with its floorplan, macro, pin, grid, scan, clock tree,
hold repair, routing, route ECO and final hooks. `make signoff` builds every
stage whose inputs changed and then runs the whole sign-off, with its
figures recorded in `runs/signoff.csv`, and the project's own checks. Its
run ``flow-b10952c`` is the first sign-off of a routed design, and these
checks pass there: lock, size, structure, placement, grid, design, bench,
crossings, coverage, equiv, parasitics, corners, macros, power, gatesim,
mutants, rtl, sdc, constrained and exceptions, and the own checks for scan
flush, reset x-check, SLVT share and floorplan. In CI,
`signoff run --only lock,design,bench,mutants,coverage` passes, and the
early run on the placed database passes every check.

RTL freeze: the RTL of commit da26981 (unchanged since, and the RTL of
``flow-0b018f1`` and ``flow-b10952c``) is frozen. The routed design misses
setup by 60.6 ps on 446 core endpoints, which a timing ECO on the routed
database (sizing, buffering and useful skew) can take up, so no report has
called for an RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Open, each with a row in `signoff/pending` (the project's own checks under
keys without a colon), with the figures of ``flow-b10952c``:

- routing: 29 M3 markers against the via stacks' M3 pads under the M9
  straps, which the router's stubborn passes cannot clear within the
  machine's memory, and the two supply shorts in LVS that they make;
- the grid: 14.9% (VDD) and 15.7% (VSS) of static drop at the context
  macro, whose supply strips meet the grid through one strap each, and a
  V8 and M8 rule miss at one place in the macro grid;
- timing: setup at SS, hold at TT and FF in func, hold in shift (the flow
  repairs hold in func only), slew on the unbuffered ``scan_mode`` net and
  eight unbuffered ``scan_in`` ports, and clock slew at TT with the divider
  flops on the port net;
- the clock trees' insertion delay, the core skew and the skew between
  ``clk_core`` and ``clk_div4`` at SS (89.1 ps), which the balanced trees
  miss because the gated ``clk_div4`` branches set every tree's depth;
- the 4 KB drain figure, which the plan's window of four chunks cannot
  reach, and the cell count, 60% over the plan's 50,000.

The next flow run is to keep cell pins out from under the stack columns,
feed the context macro from every supply strip, buffer ``scan_mode`` and the
scan inputs, repair hold in shift mode too, and end with a timing ECO stage
on the routed database. The block is one flat level, so the flat timing
script for a hierarchy does not apply to it.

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
