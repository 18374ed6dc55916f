Clock tree study on the placed trial netlist (cts-study-6eb711e)
=================================================================

RTL of commit 6eb711e, flow of 5e44e61 to e728e99, on the placed database of
``place-6eb711e``. Each variant was built in a scratch openroad session with
the flow's own hooks (``flow/cts_prepare.tcl``, the tree part of
``flow/cts.tcl``) around ``clock_tree_synthesis``, and no timing repair. Clock
wires are estimated on M5 and latencies are at SS.

The first runs measured latency as the midpoint of early and late arrival with
both corners loaded. That is right for ``clk_core``, but a divided clock's
early source latency then comes from FF, and its figures read about 55 ps low
against a session with SS alone (``clk_div2`` 437 against 491 ps on variant
d). The flow now takes the late arrival less the 5% late derate, and the
last two rows are from ``scripts/clock_table.tcl`` with SS alone.

.. list-table::
   :header-rows: 1

   * - variant
     - clk_core min / max / mean (ps)
     - clk_div2 mean
     - clk_div4 min / max / mean
     - worst crossing
   * - c: stock arguments, BUFx12, divider behind a BUFx4 branch
     - 356 / 438 / 384
     - 529 *
     - 598 / 649 / 618 *
     -
   * - a: clusters of 40 within 60 um
     - 350 / 425 / 373
     - 522 *
     - 579 / 638 / 604 *
     -
   * - e: a with ``-no_insertion_delay``
     - 289 / 490 / 385
     - 437 *
     - 312 / 540 / 505 *
     -
   * - e with each clock gate moved up the core tree
     - 326 / 423 / 356
     - 410 *
     - 569 / 744 / 706 *
     -
   * - d: a, port buffer, muxes put back, root pad (SS alone)
     - 371 / 447 / 394
     - 491
     - 554 / 613 / 579
     - 213 (clk_div4 to clk_core)
   * - v2: d with the divider on the port net and a driver at each mux, no pad (SS alone)
     - 356 / 431 / 379
     - 398
     - 460 / 519 / 485
     - 135 (clk_div4 to clk_core)

Figures marked * are from sessions with both corners, so low by about 55 ps.

What the paths showed
---------------------

The first tree put the divided clocks 200 to 300 ps after the core tree. Three
causes were found in the clock paths. The tree builder moves each clock mux
towards its sinks, about 170 um from the divider flop, so the minimum inverter
between flop and mux drove that wire with a 265 ps edge, and the mux then
drove another long wire to the root buffer: early and late arrival at the mux
were 233 and 452 ps. The port's own driver took three long wires to the roots
of the register and clock gate trees (111 ps edge). And the BUFx4 branch to
the divider carried 42 fF. Putting the muxes back and a port buffer took
``clk_div2`` to 491 ps (variant d), and a BUFx12 at each mux output, the flops
and inverters sized up and the divider on the port net took it to 398 ps.

The rest is depth. The register tree has six levels of BUFx12 at 30 to 40 ps
each, and the tree builder adds a 50 ps delay buffer at its root to meet the
clock gate branches. Each clock gate's own tree is three levels (ICG and 120
to 150 ps), and ``clk_div4`` holds 40 gates against 241 ungated registers, so
its gated registers set the latency. Moving the gates up the core tree
(``-no_insertion_delay``, then each gate's clock pin on the tree net whose
arrival plus the gate's subtree meets the ungated mean) took ``clk_core`` to a
mean of 356 ps, but put 35 gates on the ``clk_div4`` root and made it worse.
A trunk with repeaters to groups of gates left the ``clk_div4`` gated registers
at 380 to 540 ps against 316 ps ungated, so the flow keeps the tree builder's
own balance between gated and ungated branches.

Decision
--------

The flow (``flow/cts.tcl`` of e728e99) builds the stock balanced tree with
clusters of 40, puts the divider flops and mux bypass pins on the port net,
drives each mux output with a BUFx12, and pads the core root to 60 ps under
``clk_div4`` and ``clk_div2`` to 30 ps over the core. On the placed trial
netlist that left, after timing repair, a fast-corner hold TNS of 4.4 ns
against 23.3 ns with the first tree (``timing_cts.rpt`` of the ``tree2`` and
``base`` variants)::

    base   fast setup WNS  0.0 ps TNS  0.0 ns, hold WNS -124.3 ps TNS -23.3 ns
    tree2  fast setup WNS  0.0 ps TNS  0.0 ns, hold WNS -144.9 ps TNS  -4.4 ns

Neither tree meets the insertion delay targets (``clk_core`` at most 350 ps,
divided at most 420 ps) nor 80 ps on the ``clk_core`` to ``clk_div4``
crossing. What is left is the depth of the clock gate branches in
``clk_div4``: splitting the large gates (261 registers each on the staging
buffer entries) into clones near their registers, and a tree over the gates'
clock pins built before the ungated one, are the next steps. The worst hold
miss after repair, 182 ps on ``u_divider.reset_step``, comes from the divider
flops on the port net feeding core registers 430 ps later.

The stitched netlist
--------------------

The same tree on RTL of 9a4d8d9 with the chains stitched (``make final`` in
variant ``tree2``) put ``clk_core`` at 396 to 492 ps (mean 431), ``clk_div2``
at 509 and ``clk_div4`` at 498 ps. Hold repair after the tree then found
15,669 endpoints and stopped at the default limit of buffers (``RSZ-0060
Max buffer count reached`` after 17,698). With a limit of 40% it inserted
19,705 and left::

    slow setup WNS  -111.7 ps TNS   -3.4 ns, hold WNS -236.6 ps TNS  -14.5 ns
    fast setup WNS     0.0 ps TNS    0.0 ns, hold WNS -146.6 ps TNS -101.4 ns

The run was stopped there. With FF alone loaded the hold TNS reads -167.6 ns,
so these misses are real and not the two-corner error. The worst endpoints::

    u_buffer.bank_read[3]$_SDFF_PP0_/SI        -193.6  chain from the divider flop on the port net
    u_divider.phase_two$_DFF_P_/D              -149.2  divider flops into core registers
    u_core.u_packer.host_line[401]$_DFFE_PP_/SI -82.5  chain between gated and ungated core branches
    u_completion_queue.cpl_data[25]$_DFFE_PP_/D -230.3  core queue into the clk_div2 port registers

The completion entries cross from core flops to ``clk_div2`` flops through the
queue's read mux, 78 ps later at SS and more at FF. A scan chain should
neither leave the divider flops for a core flop nor step between a clock
gate's branch and the ungated tree, and ``clk_div2`` must come down to the
core tree's latency before the later stages are worth running.
