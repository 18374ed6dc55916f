// Ingress side connected as the top level connects it, for the unit testbench and trial synthesis
module ingress_slice
    import cra_pkg::*;
#(
    parameter int STAGE_DEPTH = 2
) (
    input  logic                          clk_core,
    input  logic                          clk_div4,
    input  logic                          block_div4,
    input  logic                          reset_div4,
    input  logic                          reset_core,
    input  logic                          test_enable,
    input  logic                          crossing_step,

    input  logic [PORTS-1:0]              dec_valid,
    output logic [PORTS-1:0]              dec_ready,
    input  logic [PORTS-1:0]              dec_first,
    input  logic [PORTS-1:0][127:0]       dec_data,
    input  logic [PORTS-1:0][5:0]         dec_tag,
    input  logic [PORTS-1:0][5:0]         dec_index,

    output logic [PORTS-1:0]              hdr_req,
    output logic [PORTS-1:0][5:0]         hdr_tag,
    output logic [PORTS-1:0][5:0]         hdr_index,
    output logic [PORTS-1:0]              hdr_flip,
    input  logic [PORTS-1:0]              hdr_ack,
    input  logic [PORTS-1:0]              hdr_accept,
    input  logic [PORTS-1:0][5:0]         hdr_slot,

    output logic [PORTS-1:0]              framing_toggle,

    input  logic                          read_valid,
    input  logic [5:0]                    read_slot,
    input  logic [3:0]                    read_beat,
    input  logic [1:0]                    read_bank,
    output logic                          read_data_valid,
    output logic [BEAT_BITS-1:0]          read_data,

    output logic                          chunk_done,
    output logic [5:0]                    chunk_done_slot
);

    logic [PORTS-1:0]                 stage_valid;
    logic [PORTS-1:0][5:0]            stage_slot;
    logic [PORTS-1:0][3:0]            stage_beat;
    logic [PORTS-1:0][1:0]            stage_bank;
    logic [PORTS-1:0][BEAT_BITS-1:0]  stage_data;
    logic [PORTS-1:0]                 stage_pop;
    logic [PORTS-1:0]                 pop_snapshot;
    logic [BANKS-1:0]                 write_valid;
    logic [1:0][7:0]                       write_row;
    logic [1:0][BEAT_BITS-1:0]             write_data;

    for (genvar p = 0; p < PORTS; p++) begin : port
        cra_ingress_port #(
            .STAGE_DEPTH (STAGE_DEPTH),
            .PORT_INDEX  (p)
        ) u_port (
            .clk_div4       (clk_div4),
            .clk_core       (clk_core),
            .block_div4     (block_div4),
            .reset_div4     (reset_div4),
            .reset_core     (reset_core),
            .test_enable    (test_enable),
            .crossing_step  (crossing_step),
            .dec_valid      (dec_valid[p]),
            .dec_ready      (dec_ready[p]),
            .dec_first      (dec_first[p]),
            .dec_data       (dec_data[p]),
            .dec_tag        (dec_tag[p]),
            .dec_index      (dec_index[p]),
            .hdr_req        (hdr_req[p]),
            .hdr_tag        (hdr_tag[p]),
            .hdr_index      (hdr_index[p]),
            .hdr_flip       (hdr_flip[p]),
            .hdr_ack        (hdr_ack[p]),
            .hdr_accept     (hdr_accept[p]),
            .hdr_slot       (hdr_slot[p]),
            .stage_valid    (stage_valid[p]),
            .stage_slot     (stage_slot[p]),
            .stage_beat     (stage_beat[p]),
            .stage_bank     (stage_bank[p]),
            .stage_data     (stage_data[p]),
            .stage_pop      (stage_pop[p]),
            .pop_snapshot   (pop_snapshot[p]),
            .framing_toggle (framing_toggle[p])
        );
    end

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
        .test_enable     (test_enable),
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

endmodule
