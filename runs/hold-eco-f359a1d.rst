Hold ECO on the routed database (trial hold-eco-f359a1d)
=======================================================

The hold ECO of flow/hold_eco.tcl (route_eco stage, after the threshold
swaps) on the swapped database of ``flow-f359a1d`` (its ``5_2_route.odb``
before filler cells, with the SPEF that the route ECO extracted), in a build
folder of its own with four threads. The sign-off of ``flow-f359a1d`` had
hold at func FF -9.5 ps (18 endpoints), shift FF -50.4 ps (364) and shift
SS -61.7 ps (29), and output hold in shift at 433 of 668 outputs at SS.

Repair sessions
---------------

Each line is one OpenROAD session (one mode, one corner), with the routed
parasitics read after the constraints; figures are the session's own
before and after its repair, the new cells' nets without parasitics.

.. list-table::
   :header-rows: 1

   * - session
     - margin
     - hold before
     - buffers
     - hold after
   * - func, FF
     - 15 ps (the flow's HOLD_SLACK_MARGIN)
     - -9.5 ps
     - 1,398 (not kept: 18 endpoints under zero)
     -
   * - func, FF
     - 3 ps
     - -9.5 ps, as the sign-off
     - 35
     - met
   * - shift, FF
     - 3 ps
     - -65.9 ps, TNS -18.6 ns
     - 2,863, moved at most 8 um by the legalizer
     - met
   * - shift, SS
     - 3 ps
     - met (after the FF session's cells)
     - 3
     - met

The three sessions at 3 ps listed 5,036 nets for the router. The route step
found no detailed wires on them (the repair had left the changed nets
unrouted), and the router had passed 20% of its first pass with no
violation, at 15.4 GB with four threads, when the machine was stopped; the
trial's build folder did not survive it, so its routed result, setup at SS
after the buffers and its markers are not known. The flow takes the ECO
with the 3 ps margin (config.mk, CRA_HOLD_ECO_MARGIN_PS); the first whole
run with it is ``flow-c1e7a7c``.

Guards
------

FLW 930 (an unknown step) and FLW 931 (the routed SPEF missing) were seen
to fail on the settings file of the run ``flow-c1e7a7c`` before its routed
database existed; FLW 933 (a listed net missing from the database) and FLW
936 (unrouted nets at the end) on a copy of its global route database taken
as the routed one, with a list naming a net that is not there and with an
empty list. FLW 932, 934 and 935 (no global route guides, the router failing
after six attempts, no net on a DRT-1231 pin) were not seen to fail.
