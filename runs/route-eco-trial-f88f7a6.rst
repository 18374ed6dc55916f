Route ECO with four threads on flow-f88f7a6 (trial eco4-f88f7a6)
=================================================================

The route ECO stage can rip up the nets on the router's markers and route
them again (``CRA_ECO_ROUTE_END_ITERATION``), but the flow keeps it off since
the ECO's stubborn pass ran out of memory at eight threads (eco-e8e5adf,
49 GB). This trial ran ``flow/route_eco.tcl`` (at beed11a) on the router's
own output of ``flow-f88f7a6`` (``5_2_route_drt.odb``, 619 markers on 322
signal nets), with four threads, ``CRA_ECO_ROUTE_END_ITERATION=12`` and no
parasitics step, in a folder of its own.

The tool's lines::

    route_eco: 619 markers in .../5_route_drc.rpt, 322 signal nets on them
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_core.u_packer.carry_data\[243\]$_DFFE_PP_/SE does not have access point
    Error: route_eco.tcl, 101 DRT-1231

The session stopped after 15 min 14 s at 18.6 GB peak: memory was not the
limit at four threads before the first pass, but the router found no access
point on a scan-enable pin in its first pass (its pin-access step before it
had covered 2,864 pins of 100 unique instance patterns); why that pin lost
its access points was not traced. No
rerouting was measured, so the ECO stays off and the markers are to be
removed before the router (runs/hold-cells.rst).
