# Mebsuta-CRA

Mebsuta-CRA is the flash channel response aggregator of a flash-array
controller. Eight 250 MHz LDPC decoder ports deliver corrected 512-byte chunks
in any order; the block keeps them in a 32 KB chunk buffer of eight SRAM
macros, puts each command's chunks back in order with a reorder tracker and a
64x28 context macro, and sends them to the host DMA as aligned 256- or
512-byte payloads on a 512-bit 500 MHz port, followed by a completion entry.
It runs on a 1.0 GHz core clock with on-block 2:1 and 4:1 dividers, and is
taken from SystemVerilog to GDS on ASAP7 with OpenROAD-flow-scripts.

The design is not signed off. This page states what is closed and what is
open, and each figure names the run that gave it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 1.0 ns | not yet measured | |
| sustained throughput | 1000 permille | not yet measured | |
| 4 KB drain | 128 core cycles | not yet measured | |
| release latency | 14 core cycles | not yet measured | |
| insertion delay, core sinks | at most 350 ps, port mean at least 310 ps | not yet measured | |
| insertion delay, divided sinks | at most 420 ps, port mean at least 370 ps | not yet measured | |
| skew in each domain, and core-to-divided | 80 ps at SS and FF | not yet measured | |
| SLVT share | at most 25% of cells | not yet measured | |
| utilization at start | 53%, 3:2 outline | not yet measured | |
| static IR drop | 2% per rail (1% design target) | not yet measured | |
| sign-off | SIGNOFF PASS, both modes, SS and FF | not run | |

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
