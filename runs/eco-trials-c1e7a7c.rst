Route ECO trials on the database of flow-c1e7a7c (eco-trials-c1e7a7c)
=====================================================================

Sessions of the route ECO stage's scripts run by hand on copies of
``flow-c1e7a7c``'s routed database (``5_2_route.odb`` after its hold ECO)
with the parasitics that its route ECO had extracted before the hold ECO
(``5_2_route_eco.spef``), each through ``flow/one_corner.sh`` with 8 threads
and a settings file of that run pointed at a scratch folder. The database
is newer than the parasitics, so the nets of the hold ECO's 1,082 cells
carry stale or no parasitics here: the trials show what a session sees and
does, and the next run's sign-off gives the figures. Sign-off figures below
are those of ``flow-c1e7a7c``.

Clock gates in shift (icg_libs.tcl, 104917b)
--------------------------------------------

Sign-off found shift hold at -46.7 ps at FF (375 endpoints) where the hold
ECO's shift session at FF had seen -24.6 ps and met it. Sign-off reads the
sequential libraries in copies whose clock gates' CLK to GCLK arcs have no
``when`` condition; in shift, ``scan_en`` holds every gate's SE at 1, and
OpenSTA takes a conditional arc whose condition is constant as absent, so
in the flow's sessions no register behind a gate had a clock.
``cra_icg_timed_libs`` writes the same copies for the flow (its copies of
the SS LVT and FF LVT libraries are byte for byte those of sign-off's
liberty folder). A probe session with the copies on sign-off's own
``final.odb`` and its FF parasitics gave -46.75 ps at
``u_host_queue.entries[4784]`` and -43.13 ps at
``u_buffer.bank[2].data[68]``, as sign-off; on the flow's database and
parasitics -46.77 and -43.24 ps, with the tester ports' reference register
taken at a mean of 296.4 ps (sign-off 296.5). The hold ECO's shift session
at FF then started from -46.8 ps (TNS -4.7 ns) and met it with 1,374
cells. Guards FLW 940 (a compressed library) and FLW 941 (a list with no
such arc: the function called on its own copies) were seen to fail.

Slew on the routed parasitics (hold_eco.tcl, step design)
---------------------------------------------------------

``repair_design`` at SS with a 10% margin (104917b) reported 21 slew
violations and inserted 18 buffers in 21 nets, but with the SPEF read it has
no estimated parasitics (EST-0027: wire load models), and a probe on its
database found net18311 still with 99 loads and 36 pins over 300 ps. The
split of 8811ea5 (each signal net with an input pin over 288 ps gets a
buffer at the middle of the far half of its loads) split 20 nets at SS,
net18311 (99 loads, 50 on the new buffer) and net18061 (74) among them.

Hold buffer trim (scripts/hold_trim_trial.tcl)
----------------------------------------------

On the paths under 5 ps of setup slack at SS (18 paths), the list step found
the five hold buffers of the ``cmd_valid`` stem (``hold38718``,
``hold36516``, ``hold38719``, ``hold22714`` and ``hold36517`` on the branch
to ``u_core.u_commands.operation_valid``). Their hold figures (worst slack
at the output, own delay):

.. list-table::
   :header-rows: 1

   * - session
     - stem buffers
     - branch buffer ``hold36517``
   * - func SS
     - 133.2 ps; 18.5 to 26.3 ps
     - 153.3 ps; 41.1 ps
   * - shift SS
     - 82.0 ps; the same delays
     - 102.1 ps; 41.1 ps
   * - shift FF
     - 10.9 ps; 9.5 to 12.6 ps
     - 17.7 ps; 20.7 ps
   * - func FF (a probe on sign-off's database and parasitics)
     - 29.4 ps at the stem's last buffer
     - 36.2 ps

With 8 ps to keep, shift at FF allows none of them out, so the remove step
removed nothing: the stem's delay is needed by the shift mode's hold
checks at the D pins, which sign-off times with ``scan_en`` at 1. Run
again with the keep margin at -100 ps to see a removal, the step stopped
in ``global_route -end_incremental`` with GRT-0703 on a merged net. The
script stays out of the flow.
