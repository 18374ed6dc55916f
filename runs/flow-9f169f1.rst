Whole run of 9f169f1 (flow-9f169f1)
===================================

A clean clone of 9f169f1 (the write arbiter's aged beats) in an empty build
folder, 8 threads, ``make global_route`` and then ``make route``: synthesis
to placement 01:44 to 02:12, tree stage to 02:52, global route to 04:07,
route 04:15 to 06:07. Its stage hashes equal those of 655fa31 and 740415b,
which change only the testbench and records.

Synthesis and tree stage
------------------------

::

    synthesis         86,789 cells (86,218 in flow-76a2bf4's, at b3342d8)
    handed sinks      588 sinks of 59 leaves; 19 registers moved from
                      branch nets; 2 delay buffer twins; 967 leaves cut
                      into 1,349
    tree means at SS  clk_core 499.9 ps after 5 root buffers, clk_div2
                      518.7 ps (463.5 and 491.3 in flow-76a2bf4); divider
                      repeater at (123.6, 90.2) um against (101.0, 57.2)
    hold passes       func FF decoder 995 cells (772 endpoints); shift FF
                      decoder 603 (603); func FF 10,563 (10,794); func SS
                      256 (192); shift FF 2,440 (1,134); shift SS 8 (8)
    stage report      setup at SS -62.2 ps (both corners in one session)

Global route
------------

::

    overflow          0 on every layer
    hold pass FF      -53.7 ps before, 3,848 cells, met
    hold pass SS      -58.7 ps before, 290 cells, met
    setup at SS       -129.2 ps (TNS -51.6 ns) after the hold passes,
                      against -98.9 in flow-76a2bf4; the worst endpoints
                      are the slot manager's received masks
                      (u_core.u_slots.received[346], as in flow-76a2bf4's
                      global route repair), not the arbiter
    cells             106,047 (26,701 buffers), 15,675.9 um2
    TT clock slew     1 clock pin over 60 ps, 84.3 ps on
                      clknet_leaf_275_clk_core_regs_split0 (probe, global
                      route parasitics)
    pin-row windows   248 and 471 hold cells (702 and 573 in
                      flow-76a2bf4), 114 and 233 of them from decoder inputs

Detailed route
--------------

Route stage 04:15 to 06:07 (the router 96 minutes), beside the route ECO
of ``flow-76a2bf4``. Violations after each pass: 52,120, 8,135, 6,205, 382,
40, 7 and 6 (56,402 to 16 in ``flow-76a2bf4``).

The run stops here: its tree has the handing of sinks across the clock-gate
branch that the clock table of ``flow-76a2bf4`` showed, and 6192251 changes
the tree stage, so the next run rebuilds this build folder from it.

Tree stage of 6192251
---------------------

Started again at 06:17 in the same build folder at 692550e (tree stage
hashes of 6192251). Its script handed 578 sinks of 57 leaves (588 of 59
before) and made 3 delay buffer twins. On its database after the script
(before the hold passes) the leaves of clk_core's clock-gate branch hold
clock gates and load cells only; before 6192251 they also held packer
token, host line keep and held-read registers (probe of both databases).

The stage ended at 06:53. Clock arrival at SS of the registers on clk_core
leaves (own probe, placement parasitics): 496.4 to 569.4 ps, against 268.6
to 559.6 ps on ``flow-8d3f90c``'s tree-stage database. The func SS hold
pass took 91 cells for 56 endpoints (256 for 192 at 9f169f1's tree stage),
and the stage report's setup at SS is -60.4 ps (-62.2). Global route and the
later stages of this tree have not run.
