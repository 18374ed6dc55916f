Placement with scan chains (place-9a4d8d9)
==========================================

The flow of ``make ci`` on a clean clone of commit 9a4d8d9, 8 threads: the
RTL with the ingress, reset and packer fixes, and the 24 scan chains stitched
after the first global placement. Timing is at SS in ``func`` with ideal
clocks and the placement's estimated parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - worst setup slack (ps)
     - TNS (ns)
   * - global placement
     - 79,442
     - 53.7%
     - -41.2
     - -2.62
   * - detailed placement
     - 79,446
     - 53.7%
     - -32.5
     - -1.62

By clock group after detailed placement::

    max_delay/setup group clk_core
    u_core.u_slots.sent_base[374]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  946.82  979.33  -32.51 (VIOLATED)
    max_delay/setup group clk_div2
    u_host_queue.host_data[91]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1911.26 1676.59  234.67 (MET)
    max_delay/setup group clk_div4
    u_port_0.position[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 3850.91 3451.77  399.14 (MET)
    max_delay/setup group clk_ring
    u_ring_node.packet[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 9677.29 5457.22 4220.07 (MET)

Against ``place-6eb711e`` the worst ``clk_core`` slack improved from -43.9 to
-32.5 ps and the total from -6.51 to -1.62 ns, while 1,149 cells were added
(the scan chains' repair buffers and the ingress snapshots). The worst paths
still end in the slot manager's window state. The floorplan check, the chain
checks among it, is clean on this database, and the early sign-off run passes
lock, placement, exceptions, constrained and sdc.
