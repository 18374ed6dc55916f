# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/final-ba38c4d.png)

*Routed database of run ``flow-ba38c4d`` (the flow's routing view): the
eight chunk-buffer macros in one row of facing bank pairs across the middle,
and a cross at the router's one remaining marker.*

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it; the figures are those of
commit ba38c4d unless a row says otherwise. Run names are records in runs/.
``flow-ba38c4d`` is the flow of commit ba38c4d in one build folder begun
empty, through GDS, the whole sign-off and the project's own checks (its
stages ran as the commits that changed them landed, and none of their
inputs changed up to ba38c4d). ``gatesim-2373bf0`` is sign-off's bench and
gatesim checks on that run's final netlist with the bench of 2373bf0.
``eco-6f16810`` and ``flow-67db4bc`` are the earlier runs whose figures the
rows compare against. "CI trial" is `make ci` on a clean clone with an
empty home folder, as `.ci/run` runs it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns | func SS -2.0 ps at one endpoint (``cmd_valid`` input), every other setup path met at every corner, with 5,913 cells swapped to SLVT on the routed database | `flow-ba38c4d` |
| sustained throughput | 1000 permille on every workload seed | 1000 on seed 1 (the bench run); 999, 998, 999, 1000 and 999 on seeds 2 to 6 | `flow-ba38c4d` (bench); bench at 4ac6734 for seeds 2 to 6 |
| 4 KB drain | 128 core cycles | 128 core cycles; sign-off's goals check passes | `flow-ba38c4d` |
| release latency | 14 core cycles | 12 core cycles | `flow-ba38c4d` |
| testbench | every run passes | 15 of 15 runs; gate-level 22 of 22 on the final netlist with the bench of 2373bf0 (11 of 22 with the earlier bench, whose ring reset check was stricter than the interface) | `gatesim-2373bf0`; `flow-ba38c4d` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `flow-ba38c4d`; CI trial at 2373bf0 |
| coverage | 90% of lines and branches | 99.84% of lines, 99.56% of branches | `flow-ba38c4d` |
| synthesized cells | the specification's Size section | 86,209 standard cells | `flow-ba38c4d` |
| die area | 46,800 to 48,000 um2 | 47,974 um2, capped at the limit | `flow-ba38c4d` |
| utilization at start | 53%, 3:2 outline | 54.0% (the admission redesign adds 830 um2 of cells, the outline is capped) | `flow-ba38c4d` |
| scan chains | 24, each in one domain, balanced | 24, lengths within one flop in each domain; every chain flushes in the shift simulation of the final netlist | floorplan check and scan flush of `flow-ba38c4d` |
| SLVT share | at most 25% of cells | 5.67% | `flow-ba38c4d` |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | 663.7 ps at most at SS, port mean 529.1 ps | clock table of `flow-ba38c4d` (routed, SPEF) |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | clk_div2 482.0, clk_div4 505.8 ps at most at SS | the same |
| skew in each domain | 80 ps at SS and FF | clk_core 172.7 ps (SS), 127.4 ps (FF); clk_div4 85.0 ps (SS) | the same |
| skew on core-to-divided crossings | 80 ps at SS and FF | clk_core to clk_div2 166.4, clk_core to clk_div4 126.9, clk_div4 to clk_core 141.3 ps at SS; 141.9, 102.1 and 127.7 ps at FF | the same |
| clock slew at TT | 60 ps | 2,199 of 20,827 clock pins over, worst 264.5 ps | `flow-ba38c4d` |
| hold | met at every corner | func: -100.6 ps SS, -78.6 ps TT, -89.2 ps FF; shift: -141.2 ps SS, -125.2 ps TT, -125.1 ps FF; ``scan_out[14]`` output hold -163.6 ps SS | `flow-ba38c4d` |
| signal slew | 320 ps at SS | 1 pin over, 342.6 ps | `flow-ba38c4d` |
| static IR drop | 2% per rail (1% design target) | 1.10% on VDD, 1.21% on VSS | `flow-ba38c4d` |
| power, func at the workload | | 100.1 mW at TT, 66.9 mW of it in the macros (typical-only SRAM models, an estimate) | `flow-ba38c4d` |
| drc, lvs | pass | drc passes on the 98 of 486 windows that the deck draws; lvs 7 of 7 | `flow-ba38c4d` |
| sign-off | SIGNOFF PASS, both modes, SS, TT and FF | SIGNOFF FAIL: 23 checks pass (ir, drc, lvs and goals among them); gatesim failed on the bench's ring reset check (passes with the bench of 2373bf0); routing (1 router marker), slack (hold), clocks and electrical (1 pin) open | `flow-ba38c4d` |

## Closed and open

Closed: the specification, interface and integration documents, the Python
reference model, the Murphi message model, the RTL at full size with the
new admission, the testbench with its mutants and coverage, the divider sync
simulation (``divider-sync-9ad71f2``), the constraints of both modes, the
flow from RTL to GDS, the route ECO that keeps the router's patches and
closes setup with SLVT swaps guarded for hold, and `make handoff`, whose
views of ``flow-6e3c803``'s database all read back (integration notes,
Hand-off views; not yet run on ``flow-ba38c4d``). Against the earlier runs,
``flow-ba38c4d`` closes the static drop (a grid of twice the stacks), the
drc markers, the 4 KB drain in sign-off and six of the seven slew pins. The
generated clock table of the run is in the integration notes.

Open, each with a row in `signoff/pending` and a line in
`runs/violations.rst` with its cause and fix:

- hold after routing, in both modes at every corner: the tree stage repairs
  hold on placement parasitics, and the routed tree's skew takes up to
  100 ps at SS from scan shift paths and chunk-buffer write data before any
  threshold swap; a hold repair on the routed database with its own
  placement and routing is the fix, not yet built. ``scan_out[14]`` misses
  output hold against the reference that sign-off takes for it;
- the clock tree: insertion delay, skew and crossings (the clock table's 13
  misses) and 2,199 clock pins over 60 ps at TT. The plan in the
  specification (Clock tree) was tried in eight attempts at the tree stage
  (``cts-d901fea`` to ``cts-a35eb14``): insertion delay came near its limits
  (core 376 ps, clk_div4 448 ps) and the TT slew clean, but the clk_div4
  crossings rose to 135 to 155 ps, so the flow keeps the earlier tree. This
  run's tree is worse than ``eco-6f16810``'s (core 663.7 against 532.3 ps
  at SS); its builder's nets were on the default rule and the straps twice
  as many, and which of the two took the difference is not measured;
- routing: one router marker (M5, a signal wire against a stack pad); the
  route ECO does not reroute;
- electrical: one port wire of 150 um behind a BUFx2 port buffer;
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
`make ci` took 1,769 s in the CI trial at 2373bf0, over its 20-minute aim.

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
