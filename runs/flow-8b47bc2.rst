Clean run killed in detailed route (flow-8b47bc2)
================================================

``make signoff`` on a clean clone of commit 8b47bc2 with an empty build
folder, 8 threads. It carried the fixes tried in ``trials-b10952c``: the new
macro grid, the divider branch buffer, the ring root padding, the scan input
and ``scan_mode`` buffers, the scan enable buffers beside the straps (the
version with legalization rounds) and the threshold swaps of the route ECO
stage. It ran from 10:02 to 12:14 and stopped in detailed routing.

Stages up to global route
-------------------------

The tree step, at SS from the ``clk_core`` port::

    Clock tree balanced: clk_core  12709 sinks at SS  min 458.7  max 540.3  mean 488.8  port mean 485.5  skew  81.6 ps
    Clock tree balanced: clk_div2    634 sinks at SS  min 505.0  max 534.2  mean 514.3  port mean 514.3  skew  29.1 ps
    Clock tree balanced: clk_div4   6561 sinks at SS  min 487.8  max 543.9  mean 522.4  port mean 516.3  skew  56.1 ps
    Clock tree balanced: clk_ring    147 sinks at SS  min 483.6  max 486.3  mean 484.8  port mean 484.8  skew   2.7 ps

The ring root took 15 buffers, from a mean of 162.2 ps to 484.8 ps. Hold
repair met hold at FF alone and at SS alone, with setup at -81.4 ps at SS
afterwards. The scan control repair found 13 slew violations (16 buffers in
11 nets), and 72 of the 959 scan enable buffers stayed under a strap. Global
route had no overflow, with 1,052,693 um of wire, and its repair left setup
at -64.4 ps (TNS -10.6 ns) at SS; 89,943 cells, 13,910.9 um2.

Detailed route
--------------

::

    pass        0      1     2     3    4    5    6    7
    kind        optimization                 guides    stubborn
    violations  37719  5950  4941  266  42   29   29   killed
    minutes     20.7   23.8  18.2  11.5 4.1  2.5  0.9

Pass 4 left fewer violations than in ``route-44e8290`` (62), and the router
started its guide passes one pass earlier and its first stubborn pass at
pass 7, inside the stage's end at pass 7. That pass grew to 49 GB and the
kernel killed it (``Out of memory: Killed process 31341 (openroad.bin)
total-vm:49637744kB``). The router starts its stubborn passes three passes
after the first pass under about 50 violations, so the route stage now ends
after pass 6: a run reaches a stubborn pass by then only if pass 3 leaves
fewer than about 50. A trial of the global route step ran beside the router
then, at 4 GB, and was stopped after the kill.

Not run: everything after detailed route. The next clean run is
``flow-6e3c803``.
