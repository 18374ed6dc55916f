// Flash channel response aggregator: eight decoder ports in, one host port out
module mebsuta_cra #(
    parameter int STAGE_DEPTH = 2
) (
    // clocks and resets
    input  logic          clk_core,
    input  logic          clk_ring,
    input  logic          rst_n,
    input  logic          rst_ring_n,

    // decoder ports, clk_div4
    input  logic [7:0]    dec_valid,
    output logic [7:0]    dec_ready,
    input  logic [7:0]    dec_first,
    input  logic [1023:0] dec_data,
    input  logic [47:0]   dec_tag,
    input  logic [47:0]   dec_index,

    // command port, clk_core
    input  logic          cmd_valid,
    output logic          cmd_ready,
    input  logic [63:0]   cmd_data,

    // divider sync and phase, clk_core
    input  logic          div_sync,
    output logic [1:0]    div_phase,

    // host data port, clk_div2
    output logic          host_valid,
    input  logic          host_ready,
    output logic [511:0]  host_data,
    output logic [63:0]   host_keep,
    output logic [5:0]    host_tag,
    output logic [14:0]   host_addr,
    output logic          host_sop,
    output logic          host_eop,

    // completion port, clk_div2
    output logic          cpl_valid,
    input  logic          cpl_ready,
    output logic [127:0]  cpl_data,

    // register ring, clk_ring
    input  logic          ring_in_valid,
    input  logic          ring_in_data,
    output logic          ring_out_valid,
    output logic          ring_out_data,
    input  logic [3:0]    ring_node_id,

    // scan
    input  logic          scan_mode,
    input  logic          scan_en,
    input  logic [23:0]   scan_in,
    output logic [23:0]   scan_out
);

endmodule
