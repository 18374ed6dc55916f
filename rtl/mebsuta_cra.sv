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

    import cra_pkg::*;

    // clocks and resets
    logic       clk_div2;
    logic       clk_div4;
    logic       ring_clock;
    logic       crossing_step;
    logic       block_core;
    logic       reset_core;
    logic       block_div2;
    logic       reset_div2;
    logic       block_div4;
    logic       reset_div4;
    logic       block_ring;
    logic       reset_ring;

    // ingress ports to the core and the arbiter
    logic [PORTS-1:0]                hdr_req;
    logic [PORTS-1:0][5:0]           hdr_tag;
    logic [PORTS-1:0][5:0]           hdr_index;
    logic [PORTS-1:0]                hdr_flip;
    logic [PORTS-1:0]                hdr_ack;
    logic [PORTS-1:0]                hdr_accept;
    logic [PORTS-1:0][5:0]           hdr_slot;
    logic [PORTS-1:0]                stage_valid;
    logic [PORTS-1:0][5:0]           stage_slot;
    logic [PORTS-1:0][3:0]           stage_beat;
    logic [PORTS-1:0][1:0]           stage_bank;
    logic [PORTS-1:0][BEAT_BITS-1:0] stage_data;
    logic [PORTS-1:0]                stage_pop;
    logic [PORTS-1:0]                pop_snapshot;
    logic [PORTS-1:0]                framing_toggle;

    // chunk buffer
    logic                        read_valid;
    logic [5:0]                  read_slot;
    logic [3:0]                  read_beat;
    logic [1:0]                  read_bank;
    logic                        read_data_valid;
    logic [BEAT_BITS-1:0]        read_data;
    logic [BANKS-1:0]            write_valid;
    logic [1:0][7:0]             write_row;
    logic [1:0][BEAT_BITS-1:0]   write_data;
    logic                        chunk_done;
    logic [5:0]                  chunk_done_slot;

    // output queues
    logic                 host_push;
    logic [LINE_BITS-1:0] host_line;
    logic [63:0]          host_line_keep;
    logic [5:0]           host_line_tag;
    logic [14:0]          host_line_addr;
    logic                 host_line_sop;
    logic                 host_line_eop;
    logic                 host_credit;
    logic                 completion_push;
    logic [127:0]         completion_entry;
    logic                 completion_credit;

    // configuration, events and status
    logic [31:0] timeout_limit;
    logic        tag_clear_valid;
    logic [5:0]  tag_clear_tag;
    logic        count_unknown_tag;
    logic        count_index_range;
    logic        count_repeat;
    logic        count_late;
    logic        count_tag_busy;
    logic        count_reserved;
    logic        count_timeout;
    logic [6:0]  free_slots;
    logic [6:0]  free_credits;
    logic [6:0]  open_commands;

    // ring handshake
    logic        ring_request;
    logic [1:0]  ring_request_op;
    logic [7:0]  ring_request_address;
    logic [31:0] ring_request_data;
    logic        ring_acknowledge;
    logic [31:0] ring_response_data;
    logic        ring_response_error;

    // Scan chains are stitched in the flow after placement.
    assign scan_out = '0;

    // clocks
    cra_clock_divider u_divider (
        .clk_core      (clk_core),
        .scan_mode     (scan_mode),
        .div_sync      (div_sync),
        .clk_div2      (clk_div2),
        .clk_div4      (clk_div4),
        .div_phase     (div_phase),
        .crossing_step (crossing_step)
    );

    cra_clock_mux u_ring_mux (
        .clk_0   (clk_ring),
        .clk_1   (clk_core),
        .select  (scan_mode),
        .clk_out (ring_clock)
    );

    // resets
    cra_reset_control u_reset (
        .clk_core      (clk_core),
        .clk_div2      (clk_div2),
        .clk_div4      (clk_div4),
        .clk_ring      (ring_clock),
        .scan_mode     (scan_mode),
        .rst_n         (rst_n),
        .rst_ring_n    (rst_ring_n),
        .crossing_step (crossing_step),
        .block_core    (block_core),
        .reset_core    (reset_core),
        .block_div2    (block_div2),
        .reset_div2    (reset_div2),
        .block_div4    (block_div4),
        .reset_div4    (reset_div4),
        .block_ring    (block_ring),
        .reset_ring    (reset_ring)
    );

    // decoder ports
    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (0)
    ) u_port_0 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[0]),
        .dec_ready      (dec_ready[0]),
        .dec_first      (dec_first[0]),
        .dec_data       (dec_data[127:0]),
        .dec_tag        (dec_tag[5:0]),
        .dec_index      (dec_index[5:0]),
        .hdr_req        (hdr_req[0]),
        .hdr_tag        (hdr_tag[0]),
        .hdr_index      (hdr_index[0]),
        .hdr_flip       (hdr_flip[0]),
        .hdr_ack        (hdr_ack[0]),
        .hdr_accept     (hdr_accept[0]),
        .hdr_slot       (hdr_slot[0]),
        .stage_valid    (stage_valid[0]),
        .stage_slot     (stage_slot[0]),
        .stage_beat     (stage_beat[0]),
        .stage_bank     (stage_bank[0]),
        .stage_data     (stage_data[0]),
        .stage_pop      (stage_pop[0]),
        .pop_snapshot   (pop_snapshot[0]),
        .framing_toggle (framing_toggle[0])
    );

    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (1)
    ) u_port_1 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[1]),
        .dec_ready      (dec_ready[1]),
        .dec_first      (dec_first[1]),
        .dec_data       (dec_data[255:128]),
        .dec_tag        (dec_tag[11:6]),
        .dec_index      (dec_index[11:6]),
        .hdr_req        (hdr_req[1]),
        .hdr_tag        (hdr_tag[1]),
        .hdr_index      (hdr_index[1]),
        .hdr_flip       (hdr_flip[1]),
        .hdr_ack        (hdr_ack[1]),
        .hdr_accept     (hdr_accept[1]),
        .hdr_slot       (hdr_slot[1]),
        .stage_valid    (stage_valid[1]),
        .stage_slot     (stage_slot[1]),
        .stage_beat     (stage_beat[1]),
        .stage_bank     (stage_bank[1]),
        .stage_data     (stage_data[1]),
        .stage_pop      (stage_pop[1]),
        .pop_snapshot   (pop_snapshot[1]),
        .framing_toggle (framing_toggle[1])
    );

    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (2)
    ) u_port_2 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[2]),
        .dec_ready      (dec_ready[2]),
        .dec_first      (dec_first[2]),
        .dec_data       (dec_data[383:256]),
        .dec_tag        (dec_tag[17:12]),
        .dec_index      (dec_index[17:12]),
        .hdr_req        (hdr_req[2]),
        .hdr_tag        (hdr_tag[2]),
        .hdr_index      (hdr_index[2]),
        .hdr_flip       (hdr_flip[2]),
        .hdr_ack        (hdr_ack[2]),
        .hdr_accept     (hdr_accept[2]),
        .hdr_slot       (hdr_slot[2]),
        .stage_valid    (stage_valid[2]),
        .stage_slot     (stage_slot[2]),
        .stage_beat     (stage_beat[2]),
        .stage_bank     (stage_bank[2]),
        .stage_data     (stage_data[2]),
        .stage_pop      (stage_pop[2]),
        .pop_snapshot   (pop_snapshot[2]),
        .framing_toggle (framing_toggle[2])
    );

    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (3)
    ) u_port_3 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[3]),
        .dec_ready      (dec_ready[3]),
        .dec_first      (dec_first[3]),
        .dec_data       (dec_data[511:384]),
        .dec_tag        (dec_tag[23:18]),
        .dec_index      (dec_index[23:18]),
        .hdr_req        (hdr_req[3]),
        .hdr_tag        (hdr_tag[3]),
        .hdr_index      (hdr_index[3]),
        .hdr_flip       (hdr_flip[3]),
        .hdr_ack        (hdr_ack[3]),
        .hdr_accept     (hdr_accept[3]),
        .hdr_slot       (hdr_slot[3]),
        .stage_valid    (stage_valid[3]),
        .stage_slot     (stage_slot[3]),
        .stage_beat     (stage_beat[3]),
        .stage_bank     (stage_bank[3]),
        .stage_data     (stage_data[3]),
        .stage_pop      (stage_pop[3]),
        .pop_snapshot   (pop_snapshot[3]),
        .framing_toggle (framing_toggle[3])
    );

    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (4)
    ) u_port_4 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[4]),
        .dec_ready      (dec_ready[4]),
        .dec_first      (dec_first[4]),
        .dec_data       (dec_data[639:512]),
        .dec_tag        (dec_tag[29:24]),
        .dec_index      (dec_index[29:24]),
        .hdr_req        (hdr_req[4]),
        .hdr_tag        (hdr_tag[4]),
        .hdr_index      (hdr_index[4]),
        .hdr_flip       (hdr_flip[4]),
        .hdr_ack        (hdr_ack[4]),
        .hdr_accept     (hdr_accept[4]),
        .hdr_slot       (hdr_slot[4]),
        .stage_valid    (stage_valid[4]),
        .stage_slot     (stage_slot[4]),
        .stage_beat     (stage_beat[4]),
        .stage_bank     (stage_bank[4]),
        .stage_data     (stage_data[4]),
        .stage_pop      (stage_pop[4]),
        .pop_snapshot   (pop_snapshot[4]),
        .framing_toggle (framing_toggle[4])
    );

    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (5)
    ) u_port_5 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[5]),
        .dec_ready      (dec_ready[5]),
        .dec_first      (dec_first[5]),
        .dec_data       (dec_data[767:640]),
        .dec_tag        (dec_tag[35:30]),
        .dec_index      (dec_index[35:30]),
        .hdr_req        (hdr_req[5]),
        .hdr_tag        (hdr_tag[5]),
        .hdr_index      (hdr_index[5]),
        .hdr_flip       (hdr_flip[5]),
        .hdr_ack        (hdr_ack[5]),
        .hdr_accept     (hdr_accept[5]),
        .hdr_slot       (hdr_slot[5]),
        .stage_valid    (stage_valid[5]),
        .stage_slot     (stage_slot[5]),
        .stage_beat     (stage_beat[5]),
        .stage_bank     (stage_bank[5]),
        .stage_data     (stage_data[5]),
        .stage_pop      (stage_pop[5]),
        .pop_snapshot   (pop_snapshot[5]),
        .framing_toggle (framing_toggle[5])
    );

    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (6)
    ) u_port_6 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[6]),
        .dec_ready      (dec_ready[6]),
        .dec_first      (dec_first[6]),
        .dec_data       (dec_data[895:768]),
        .dec_tag        (dec_tag[41:36]),
        .dec_index      (dec_index[41:36]),
        .hdr_req        (hdr_req[6]),
        .hdr_tag        (hdr_tag[6]),
        .hdr_index      (hdr_index[6]),
        .hdr_flip       (hdr_flip[6]),
        .hdr_ack        (hdr_ack[6]),
        .hdr_accept     (hdr_accept[6]),
        .hdr_slot       (hdr_slot[6]),
        .stage_valid    (stage_valid[6]),
        .stage_slot     (stage_slot[6]),
        .stage_beat     (stage_beat[6]),
        .stage_bank     (stage_bank[6]),
        .stage_data     (stage_data[6]),
        .stage_pop      (stage_pop[6]),
        .pop_snapshot   (pop_snapshot[6]),
        .framing_toggle (framing_toggle[6])
    );

    cra_ingress_port #(
        .STAGE_DEPTH (STAGE_DEPTH),
        .PORT_INDEX  (7)
    ) u_port_7 (
        .clk_div4       (clk_div4),
        .clk_core       (clk_core),
        .block_div4     (block_div4),
        .reset_div4     (reset_div4),
        .reset_core     (reset_core),
        .test_enable    (scan_en),
        .crossing_step  (crossing_step),
        .dec_valid      (dec_valid[7]),
        .dec_ready      (dec_ready[7]),
        .dec_first      (dec_first[7]),
        .dec_data       (dec_data[1023:896]),
        .dec_tag        (dec_tag[47:42]),
        .dec_index      (dec_index[47:42]),
        .hdr_req        (hdr_req[7]),
        .hdr_tag        (hdr_tag[7]),
        .hdr_index      (hdr_index[7]),
        .hdr_flip       (hdr_flip[7]),
        .hdr_ack        (hdr_ack[7]),
        .hdr_accept     (hdr_accept[7]),
        .hdr_slot       (hdr_slot[7]),
        .stage_valid    (stage_valid[7]),
        .stage_slot     (stage_slot[7]),
        .stage_beat     (stage_beat[7]),
        .stage_bank     (stage_bank[7]),
        .stage_data     (stage_data[7]),
        .stage_pop      (stage_pop[7]),
        .pop_snapshot   (pop_snapshot[7]),
        .framing_toggle (framing_toggle[7])
    );

    // chunk buffer and its write arbiter
    cra_write_arbiter #(
        .STAGE_DEPTH (STAGE_DEPTH)
    ) u_arbiter (
        .clk_core        (clk_core),
        .reset_core      (reset_core),
        .crossing_step   (crossing_step),
        .stage_valid     (stage_valid),
        .stage_slot      (stage_slot),
        .stage_beat      (stage_beat),
        .stage_bank      (stage_bank),
        .stage_data      (stage_data),
        .stage_pop       (stage_pop),
        .pop_snapshot    (pop_snapshot),
        .read_valid      (read_valid),
        .read_bank       (read_bank),
        .write_valid     (write_valid),
        .write_row       (write_row),
        .write_data      (write_data),
        .chunk_done      (chunk_done),
        .chunk_done_slot (chunk_done_slot)
    );

    cra_chunk_buffer u_buffer (
        .clk_core        (clk_core),
        .reset_core      (reset_core),
        .test_enable     (scan_en),
        .read_valid      (read_valid),
        .read_slot       (read_slot),
        .read_beat       (read_beat),
        .read_bank       (read_bank),
        .write_valid     (write_valid),
        .write_row       (write_row),
        .write_data      (write_data),
        .read_data_valid (read_data_valid),
        .read_data       (read_data)
    );

    // command table, slot manager, reorder tracker and packer
    cra_core u_core (
        .clk_core          (clk_core),
        .reset_core        (reset_core),
        .block_core        (block_core),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_data          (cmd_data),
        .hdr_req           (hdr_req),
        .hdr_tag           (hdr_tag),
        .hdr_index         (hdr_index),
        .hdr_flip          (hdr_flip),
        .hdr_ack           (hdr_ack),
        .hdr_accept        (hdr_accept),
        .hdr_slot          (hdr_slot),
        .chunk_done        (chunk_done),
        .chunk_done_slot   (chunk_done_slot),
        .read_valid        (read_valid),
        .read_slot         (read_slot),
        .read_beat         (read_beat),
        .read_bank         (read_bank),
        .read_data_valid   (read_data_valid),
        .read_data         (read_data),
        .host_push         (host_push),
        .host_line         (host_line),
        .host_line_keep    (host_line_keep),
        .host_line_tag     (host_line_tag),
        .host_line_addr    (host_line_addr),
        .host_line_sop     (host_line_sop),
        .host_line_eop     (host_line_eop),
        .host_credit       (host_credit),
        .completion_push   (completion_push),
        .completion_entry  (completion_entry),
        .completion_credit (completion_credit),
        .timeout_limit     (timeout_limit),
        .tag_clear_valid   (tag_clear_valid),
        .tag_clear_tag     (tag_clear_tag),
        .count_unknown_tag (count_unknown_tag),
        .count_index_range (count_index_range),
        .count_repeat      (count_repeat),
        .count_late        (count_late),
        .count_tag_busy    (count_tag_busy),
        .count_reserved    (count_reserved),
        .count_timeout     (count_timeout),
        .free_slots        (free_slots),
        .free_credits      (free_credits),
        .open_commands     (open_commands)
    );

    // output queues
    cra_host_queue u_host_queue (
        .clk_core       (clk_core),
        .clk_div2       (clk_div2),
        .scan_en        (scan_en),
        .reset_core     (reset_core),
        .reset_div2     (reset_div2),
        .block_div2     (block_div2),
        .host_push      (host_push),
        .host_line      (host_line),
        .host_line_keep (host_line_keep),
        .host_line_tag  (host_line_tag),
        .host_line_addr (host_line_addr),
        .host_line_sop  (host_line_sop),
        .host_line_eop  (host_line_eop),
        .host_credit    (host_credit),
        .host_valid     (host_valid),
        .host_ready     (host_ready),
        .host_data      (host_data),
        .host_keep      (host_keep),
        .host_tag       (host_tag),
        .host_addr      (host_addr),
        .host_sop       (host_sop),
        .host_eop       (host_eop)
    );

    cra_completion_queue u_completion_queue (
        .clk_core          (clk_core),
        .clk_div2          (clk_div2),
        .scan_en           (scan_en),
        .reset_core        (reset_core),
        .reset_div2        (reset_div2),
        .block_div2        (block_div2),
        .completion_push   (completion_push),
        .completion_entry  (completion_entry),
        .completion_credit (completion_credit),
        .cpl_valid         (cpl_valid),
        .cpl_ready         (cpl_ready),
        .cpl_data          (cpl_data)
    );

    // register ring
    cra_ring_node u_ring_node (
        .clk_ring             (ring_clock),
        .block_ring           (block_ring),
        .reset_ring           (reset_ring),
        .ring_node_id         (ring_node_id),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .ring_request         (ring_request),
        .ring_request_op      (ring_request_op),
        .ring_request_address (ring_request_address),
        .ring_request_data    (ring_request_data),
        .ring_acknowledge     (ring_acknowledge),
        .ring_response_data   (ring_response_data),
        .ring_response_error  (ring_response_error)
    );

    cra_event_counters u_counters (
        .clk_core             (clk_core),
        .reset_core           (reset_core),
        .framing_toggle       (framing_toggle),
        .count_unknown_tag    (count_unknown_tag),
        .count_index_range    (count_index_range),
        .count_repeat         (count_repeat),
        .count_late           (count_late),
        .count_tag_busy       (count_tag_busy),
        .count_reserved       (count_reserved),
        .count_timeout        (count_timeout),
        .free_slots           (free_slots),
        .free_credits         (free_credits),
        .open_commands        (open_commands),
        .timeout_limit        (timeout_limit),
        .tag_clear_valid      (tag_clear_valid),
        .tag_clear_tag        (tag_clear_tag),
        .ring_request         (ring_request),
        .ring_request_op      (ring_request_op),
        .ring_request_address (ring_request_address),
        .ring_request_data    (ring_request_data),
        .ring_acknowledge     (ring_acknowledge),
        .ring_response_data   (ring_response_data),
        .ring_response_error  (ring_response_error)
    );

endmodule
