Placement of the trial netlist (place-6eb711e)
==============================================

RTL of commit 6eb711e, flow of a7e0257, ``STAGE_DEPTH`` 2, 8 threads, run by
``make place``. Timing is at SS in ``func`` with ideal clocks, the
specification's setup uncertainty and the placement's estimated parasitics.
The scan flops are in (SDFH for every flop), the clock gates are ICGs, and the
chains are not stitched yet.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - worst setup slack (ps)
     - TNS (ns)
   * - global placement
     - 78,295
     - 53.7%
     - -46.8
     - -9.72
   * - detailed placement
     - 78,297
     - 53.7%
     - -43.9
     - -6.51

By clock group after detailed placement (``placement_detail_place.rpt``)::

    max_delay/setup group clk_core
    u_core.u_slots.sent_base[19]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  933.62  977.54  -43.92 (VIOLATED)
    max_delay/setup group clk_div2
    u_host_queue.host_addr[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1904.50 1589.64  314.85 (MET)
    max_delay/setup group clk_div4
    u_port_5.write_toggle[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 3851.51 3546.79  304.72 (MET)
    max_delay/setup group clk_ring
    u_ring_node.packet[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 9677.10 5442.78 4234.31 (MET)

Every clock is within 5% of its period, and ``clk_core`` is within the 50 ps
allowed. The worst ``clk_core`` paths end in the slot manager's window state
(``sent_base`` and ``received``), which the header check and the packer's
frees both update. The cell area is 12,946 um2 beside 11,324 um2 of macros in
a 45,215 um2 core, and every cell is LVT. The layout picture is
``runs/placed.png``: the logic fills the north band, the west column and the
south band, and the channels between the banks take logic from both sides.
