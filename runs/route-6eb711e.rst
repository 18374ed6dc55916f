First pass to GDS on the trial netlist (route-6eb711e)
======================================================

RTL of commit 6eb711e, placed database of ``place-6eb711e`` (chains not
stitched), flow of 5e44e61 for the tree and of e728e99 for global routing,
8 threads, in ``build/flow_route`` variant ``base``. The clock tree is the
first one of the clock tree study (``cts-study-6eb711e``): the stock balanced
tree with the divider behind a BUFx4 branch. The aim was a routed database
quickly, so the later stages were run without the repairs that did not
converge.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps) / TNS (ns)
     - SS hold WNS (ps)
     - FF hold WNS (ps) / TNS (ns)
     - cells
     - cell area (um2)
   * - detailed placement
     - -43.9 / -6.51
     -
     -
     - 78,297
     - 12,946
   * - clock tree and repair
     - -18.1 / -0.9
     - -138.8
     - -124.3 / -23.3
     - 97,258
     - 14,293
   * - global route, no repair
     - -174.2 / -31.2
     - -145.0
     - -271.3 / -150.2
     - 98,132
     - 14,382

Global routing
--------------

The first global route ran 20 minutes in its overflow iterations without
ending. ``scan_en`` reached 20,067 scan enable pins as one net
(``GRT-0281 Net scan_en has a large fanout of 20067 terminals``): it is held
at 0 in ``func``, so ``repair_design`` never buffers it. ``flow/global_route.tcl``
now builds a tree for it before routing (874 BUFx4 in three levels here), and
the global route then took 100 s with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              872848        305482           35.00%             0 /  0 /  0
    M3             1193449        403934           33.85%             0 /  0 /  0
    M4              960791        241179           25.10%             0 /  0 /  0
    M5             1032646        112307           10.88%             0 /  0 /  0
    M6              864204        235440           27.24%             0 /  0 /  0
    M7              820461          7772            0.95%             0 /  0 /  0
    Total          5744399       1306114           22.74%             0 /  0 /  0

That tree's upper level was BUFx4 with 24 loads and reached 600 ps slews at
SS. The flow now uses BUFx12 with 8 loads above the first level.

The repair after global routing did not converge: setup stayed at -125.8 ps
on ``u_arbiter.write_valid[1]`` (a ``clk_div4`` staging flop into the core
arbiter), and the hold repair found 4,897 endpoints at -271 ps with a TNS of
-150 ns and fixed about 27 a minute. It was stopped and the stage run again
with ``SKIP_INCREMENTAL_REPAIR=1``. The cause is the tree: ``clk_div4`` was
210 ps later than ``clk_core`` on the crossings (clock table of variant d), so
every core flop that feeds a ``clk_div4`` flop needed 200 ps of hold delay,
and every ``clk_div4`` flop into the core lost that much setup.

While it ran, the scan stitcher was added to the placement stage
(POST_GLOBAL_PLACE_SKIP_IO_TCL), which made the stamped placement stale. This
pass therefore ran global route, detailed route and final from the existing
clock tree database through the ORFS steps directly (``do-5_1_grt``,
``do-5_2_route`` and the rest), not through ``make final``. Its database has
no scan chains and is a record of the flow only.

Detailed routing and final
--------------------------

Detailed routing needed 32 GB in its first iterations (about 12,600
violations after the second).
The first detailed route was killed by the kernel at 49 GB in its eighth
iteration (37 violations left). A second one, limited to six iterations
(``DETAILED_ROUTE_END_ITERATION=6``), was cut off with the machine before it
ended, so this pass left no routed database. What it decided: the scan enable
tree before global routing, the clock tree study's causes, and that detailed
routing at 8 threads needs a bound on its memory before it is run beside
anything else.
