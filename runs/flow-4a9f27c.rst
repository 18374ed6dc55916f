Whole run of 4a9f27c (flow-4a9f27c)
===================================

A clean clone of 4a9f27c (the three repairs of run ``repairs-4a9f27c``) in
an empty build folder, 8 threads, ``make final``: synthesis 17:21 to 17:25,
floorplan to 17:26, placement to 17:43, tree stage to 18:07, global route
to 19:02, route stage to 20:20. The route ECO stage stopped with an error at
21:05.

Synthesis, floorplan and placement
----------------------------------

::

    synthesis         89,599 cells, 23,548 um2 (86,789 cells in
                      flow-9f169f1)
    floorplan         core 262.87 x 175.23 um, die 47,974 um2 (at the
                      limit), start utilization 55.0% (54.0% before)
    placement         90,821 cells, 56.0%; setup at SS -64.6 ps on
                      placement parasitics (u_core.u_slots.command_closing)

The start utilization is over its target of 53 +/- 1.5%. The die is at the
specification's limit, so the cells that the repairs add raise the
utilization instead of the outline (row ``floorplan-check`` in
signoff/pending). Every other item of the floorplan check passes on the CI
trial's placement of the same commit.

Tree stage
----------

::

    tree script       19 registers moved from branch nets; 572 sinks of
                      48 leaves handed across a macro; 5 delay buffer
                      twins; 964 leaves cut into 1,422
    balanced at SS    clk_core 470.7 to 544.3 ps (skew 73.5, port mean
                      506.5); clk_div2 530.1 to 565.3; clk_div4 523.5 to
                      567.6; clk_ring 500.0 to 504.2 (placement
                      parasitics)
    hold passes       func FF 10,217 cells; func FF decoder 1,047; shift
                      FF 4,253; shift FF decoder 951; func SS 98; shift
                      SS 4
    stage report      setup at SS -40.9 ps (TNS -6.6 ns), both corners in
                      one session

The tree stage of 6192251 in ``flow-9f169f1``'s build folder had clk_core
registers within 496.4 to 569.4 ps and a stage report of -60.4 ps.

Global route
------------

::

    overflow          0 on every layer, 1,399,422 um of wire
    hold pass FF      -98.6 ps before, 5,454 cells, -8.8 ps after
                      (u_host_queue.entries[4201])
    hold pass SS      met before and after
    setup at SS       -104.0 ps (TNS -43.7 ns) after the hold passes,
                      against -129.2 in flow-9f169f1 and -98.9 in
                      flow-76a2bf4; the worst endpoints are the command
                      table's age registers (u_core.u_commands.age[374]),
                      which 1cff38f's age conversion lengthened
    cells             115,851 (34,010 buffers), 16,622.7 um2 (106,047 and
                      15,675.9 in flow-9f169f1)
    signal slew       SS stage report up to 345.3 ps at scan enable pins
                      of the host queue's clock gates and the chunk
                      buffer's read register, over 320 (both corners in one
                      session; the slew step of the route ECO stage acts on
                      routed parasitics)

The age registers now hold the worst setup path. The route ECO's threshold
swaps on routed parasitics took a similar miss in ``flow-76a2bf4`` from
-98.9 ps at global route to -18.1 ps, and they have not run on
this database.

The clock table (``scripts/clock_table.py`` on the global route database,
parasitics estimated from placement, not a table of record) has 5 misses,
against 10 on the routed SPEF of ``flow-76a2bf4``:

::

    clk_core   SS 464.5 to 537.5 ps, port mean 498.5, skew 73.0 (432.1 in
               flow-76a2bf4, routed); FF skew 54.2 (283.3)
    clk_div2   SS max 549.7, skew 33.9;  clk_div4 SS max 535.6, skew 42.9
    crossings  clk_core to clk_div2 80.3 ps at SS (the only one over 80),
               72.4 at FF; clk_div4 to clk_core 55.3 (89.4)
    misses     the insertion delay maxima of clk_core, its macros, clk_div2
               and clk_div4 (350 and 420 ps), and clk_core to clk_div2 at SS

So the tree of 6192251 keeps clk_core's registers within one tree, and its
skew is within 80 ps at both corners on these parasitics. An own probe of
the same database at TT with placement parasitics finds no clock pin over
60 ps (worst 59.1 ps at a packer host-line register); the pin-row hold
windows were not probed on this run.

Detailed route
--------------

Route stage 19:02 to 20:20. Violations after each of the router's passes:
64,552, 12,927, 10,344, 922, 313, 179 and 160 (52,120 to 6 in
``flow-9f169f1``, 56,402 to 16 in ``flow-76a2bf4``). The 160 markers are 54
end-of-line keep-outs, 43 shorts, 40 metal spacings, 12 end-of-line spacings,
9 cut spacings and 2 rechecks on M2 to M6, and all but one lie in one window
at x 171 to 174 um, y 4 to 10 um, in the pin row under decoder port 5.

Route ECO stage
---------------

Started at 20:20. Its threshold swaps on the routed parasitics at SS:

::

    before   setup WNS -110.6 ps, TNS -62.7 ns, hold WNS +1.5 ps
    pass 1   7,744 cells to SLVT, -43.6 ps
    pass 2   128 cells, -39.0 ps
    pass 3   64 cells, -4.0 ps (TNS -0.005 ns)
    pass 4   none; 7,936 SLVT cells of 129,091 (6.15%), 121 held at
             LVT for hold

Its hold ECO, one corner a session on routed parasitics, then met hold:

::

    func FF    -25.8 ps (TNS -0.9 ns), 381 cells, met
    shift FF   -104.7 ps (TNS -0.2 ns), 51 cells, met
    shift SS   met, no cell

The hold ECO's router then stopped in its first pass:

::

    [ERROR DRT-1231] Pin u_port_0.entry\[0\].data\[12\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0934] hold_eco: detailed route failed after 1 attempts: DRT-1231

So the route ECO stage failed and the final stage did not run. The pin
belongs to a staging register of decoder port 0, and the 915 nets of the
hold ECO's cells were listed for routing. The cause was not traced:
whether a hold cell placed by the ECO's legalization covers that pin's
access points is the first thing to read on this database. Sign-off has not
run on it.

The route ECO stage and the stages after it ran again at 51e49e4, whose
router retry reads the pins of DRT-1231 from the router's log
(``eco-51e49e4``).
