Synthesis size and staging depth
================================

At ``STAGE_DEPTH`` 2 the block synthesizes to 80,019 standard cells and nine
macros, with 20,053 flops (run ``flow-6e3c803``, RTL of commit da26981). The
plan expected about 50,000 cells. This record gives the breakdown by unit, the
settings behind the count, and the depth choice.

Synthesis settings
------------------

Every run here uses the flow's own synthesis (ORFS ``synth.tcl`` with
``flow/config.mk`` and the don't-use list of ``flow/flow.mk``):

- ``read_slang`` of the files in ``design.json`` with ``STAGE_DEPTH`` as the
  top parameter, the two fakeram views as black boxes
- ``synth -flatten -run :fine`` with ``SYNTH_ARGS`` (``-noabc``) and the
  Kogge-Stone adder map, then ``synth -run fine:``
- ``dfflibmap``, then ``abc`` with the ABC speed script on the LVT Liberty
  files at SS, a 1000 ps clock period, a BUFx2 driver and 3.898 fF of load
- don't use: ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``, ``DFFHQx4``, every SLVT
  cell

The first version of this record said that the runs had no ABC. That was
wrong. ``SYNTH_ARGS`` reaches only Yosys's generic ``synth`` command, where
``-noabc`` drops the generic gate-level ``abc`` pass at the end of its fine
step. ORFS then maps to the kit's cells with an ``abc`` call of its own, which
always runs, so every netlist here was mapped by ABC. The setting still
changes the result a little: without it the same flat synthesis gives 346
fewer cells (run ``synth-abc-da26981`` below). Once the setting is gone from
``flow/config.mk``, the flow's count on this RTL should read 79,673 standard
cells.

Size by unit
------------

Yosys's statistics of a flat netlist have no units, so ``make sizes`` runs the
same synthesis once more with every module kept (ORFS's hierarchical mode with
no size threshold, in a flow variant of its own called ``sizes``) and
``scripts/unit_sizes.py`` sums the cells under each unit instance. The helper
stops when its total disagrees with Yosys's own statistics of that netlist.
The table below is the helper's output, copied unchanged from run
``sizes-da26981`` (``make sizes`` at commit 0ff13dd, RTL of da26981, 2 min
35 s on one thread). Cells include the macros, and the area
column is standard cells only::

    instance                     module                      cells   flops macros  area (um2)
    u_arbiter                    cra_write_arbiter           1,900      99      0       236.1
    u_buffer                     cra_chunk_buffer            2,676   1,325      8       520.8
    u_completion_queue           cra_completion_queue        1,979     650      0       300.9
    u_core/u_commands            cra_command_table           7,654   1,231      1       910.6
    u_core/u_packer              cra_packer                 10,550   1,570      0     1,243.2
    u_core/u_slots               cra_slot_manager           10,225   1,082      0     1,197.2
    u_core/u_tracker             cra_reorder_tracker        14,843   2,098      0     1,861.0
    u_core, own cells            cra_core                        1       0      0         0.2
    u_counters                   cra_event_counters          2,396     343      0       296.6
    u_divider                    cra_clock_divider              22       6      0         3.2
    u_host_queue                 cra_host_queue             14,627   5,403      0     2,470.5
    u_port_0                     cra_ingress_port            1,618     828      0       316.4
    u_port_1                     cra_ingress_port            1,619     828      0       316.1
    u_port_2                     cra_ingress_port            1,619     828      0       316.1
    u_port_3                     cra_ingress_port            1,619     828      0       316.1
    u_port_4                     cra_ingress_port            1,619     828      0       316.1
    u_port_5                     cra_ingress_port            1,619     828      0       316.1
    u_port_6                     cra_ingress_port            1,619     828      0       316.1
    u_port_7                     cra_ingress_port            1,618     828      0       316.4
    u_reset                      cra_reset_control              38      11      0         5.5
    u_ring_mux                   cra_clock_mux                   2       0      0         0.2
    u_ring_node                  cra_ring_node                 765     143      0       101.1
    mebsuta_cra, own cells       mebsuta_cra                    25       0      0         1.8
    total                                                   80,653  20,585      9    11,678.3
    macro area (um2) 11,082.8

The four units of the core hold 43,272 cells (54%), led by the tracker
(14,843). The host queue has 14,627 cells and 5,403 flops, a quarter of all
flops, because it holds eight 512-bit host lines with their byte enables
besides its port registers.
The eight ingress ports together have 12,950 cells and 6,624 flops, close to
the plan's 6,400 flops. The top level's own cells are the 24 buffers that
drive the ``scan_out`` ports before the chains are stitched and one tie cell.

Kept hierarchy against the flat netlist
---------------------------------------

We repeated the flow's flat synthesis on the same RTL (``synth-da26981``,
``make build/flow/stamps/base/yosys.done``). Its statistics list 80,028
cells, and the nine macros among them leave 80,019 standard cells, the count
recorded by ``flow-6e3c803``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - standard cells
     - flops
     - standard-cell area (um2)
   * - ``synth-da26981``
     - flat, the flow's settings
     - 80,019
     - 20,053
     - 11,353.1
   * - ``sizes-da26981``
     - every module kept
     - 80,644
     - 20,585
     - 11,678.3
   * - ``synth-abc-da26981``
     - flat, ``SYNTH_ARGS`` empty
     - 79,673
     - 20,053
     - 11,314.4

Kept modules cost 625 cells (0.8%), 532 flops and 325 um2 (2.9%). With the
hierarchy flattened, Yosys and ABC optimize across unit boundaries: logic and
flops that only matter together with another unit's logic are simplified or
dropped, identical flops in two units are merged, and a flop whose load was
optimized away is removed after mapping. With every module kept, none of
that happens. Our checks on the kept netlist found no output bit of a unit
left unread and no input bit unused inside its unit, and only 11 flops whose
inputs equal another flop's (6 between the command table and the slot
manager, 5 inside the packer). Which 532 flops the flat synthesis drops has
not been traced. The unit figures are therefore upper bounds by about 1% of
cells and 3% of flops, and they are shares of the flat count rather than
parts of it.

Flops take 5,847 um2 of the flat netlist's 11,353 um2 of standard cells
(51.5%, ``synth_stat.txt``). The earlier version of this record gave 26.2%,
against the total that includes the macros.

Staging depth
-------------

Runs ``synth-d2`` and ``synth-d1`` are the flow's flat synthesis on the RTL
of commit 6eb711e with the flow settings of a7e0257. Those are the settings
above, ``-noabc`` included, except that the don't-use list did not yet name
the SLVT cells, which synthesis does not read.

.. list-table::
   :header-rows: 1

   * - run
     - ``STAGE_DEPTH``
     - cells
     - flops
     - cell area with macros (um2)
   * - ``synth-d2``
     - 2
     - 78,369
     - 20,009
     - 22,266
   * - ``synth-d1``
     - 1
     - 74,524
     - 17,873
     - 21,391

Lines from ``synth_stat.txt`` of each run::

    synth-d2:    78369 2.23E+04 cells
    synth-d1:    74524 2.14E+04 cells

Depth 1 comes nearer to 50,000 cells, but a port with a single staging beat
cannot take words at line rate while the arbiter serves the other seven ports:
the ingress unit testbench (``tests/unit/ingress``, test ``stream`` at depth 1)
reports stalls on the decoder port. That would cut the throughput target, so
the design stays at depth 2.

The admission redesign
----------------------

Run ``sizes-67db4bc`` is ``make sizes`` on the RTL of 67db4bc (reserved
pair, span of eight chunks, closing mask and count, admission reserve), with
the settings of ``synth-abc-da26981``. The table is the script's output, cut
to the units that changed::

    instance                     module                      cells   flops macros  area (um2)
    u_core/u_commands            cra_command_table           7,782   1,231      1       938.6
    u_core/u_packer              cra_packer                 10,390   1,570      0     1,265.0
    u_core/u_slots               cra_slot_manager           15,017   1,728      0     1,760.9
    u_core/u_tracker             cra_reorder_tracker        17,355   2,226      0     2,111.1
    total                                                   87,926  21,359      9    12,544.2

Against ``sizes-da26981`` the slot manager grows by 4,792 cells and 646
flops, and the tracker by 2,512 cells and 128 flops, for 7,273 cells and
866 um2 in all. The flat synthesis of the whole run ``flow-67db4bc`` gives
86,209 standard cells (``synth_stat.txt``: 86218 cells with the nine macros)
against 79,673 for the same settings on the RTL of da26981.

What was not run
----------------

``make sizes`` was not run at depth 1, and no run of the kept hierarchy went
past synthesis. The per-unit figures come from one netlist that no later
stage reads.
