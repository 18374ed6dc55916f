// Reset synchronizers and the block and reset registers of each domain.
// rst_n is synchronized on clk_core, and the block and reset registers follow
// it only at the core edge that starts phase 3 (crossing_step), so every core,
// clk_div2 and clk_div4 flop sees them change at the same clk_div4 edge. On
// assertion block rises first and reset one clk_div4 cycle later, and on
// release reset falls first and block one clk_div4 cycle later. Block is
// copied into a flop of each datapath clock, so a port that gates its
// handshake output with it changes at that clock's own edge. The ring does the
// same one ring cycle apart. In scan mode the reset ports drive every output
// directly.
module cra_reset_control (
    input  logic       clk_core,
    input  logic       clk_div2,
    input  logic       clk_div4,
    input  logic       clk_ring,
    input  logic       scan_mode,
    input  logic       rst_n,
    input  logic       rst_ring_n,
    input  logic       crossing_step,
    output logic       block_core,
    output logic       reset_core,
    output logic       block_div2,
    output logic       reset_div2,
    output logic       block_div4,
    output logic       reset_div4,
    output logic       block_ring,
    output logic       reset_ring
);

    logic rst_n_sync;
    logic datapath_block;
    logic datapath_reset;
    logic core_block;
    logic div2_block;
    logic div4_block;
    logic rst_ring_n_sync;
    logic ring_reset;
    logic ring_hold;
    logic ring_block;

    // datapath
    cra_sync u_core_sync (
        .clk      (clk_core),
        .data_in  (rst_n),
        .data_out (rst_n_sync)
    );

    // A div_sync pulse taken in phase 2 turns the edge after it into a
    // divided edge, so the step waits for the next phase 3 instead.
    always_ff @(posedge clk_core) begin
        if (crossing_step) begin
            if (!rst_n_sync) begin
                datapath_block <= 1'b1;
                datapath_reset <= datapath_block;
            end else begin
                datapath_reset <= 1'b0;
                datapath_block <= datapath_reset;
            end
        end
    end

    // block copies in each datapath clock
    always_ff @(posedge clk_core) begin
        core_block <= datapath_block;
    end

    always_ff @(posedge clk_div2) begin
        div2_block <= datapath_block;
    end

    always_ff @(posedge clk_div4) begin
        div4_block <= datapath_block;
    end

    // ring
    cra_sync u_ring_sync (
        .clk      (clk_ring),
        .data_in  (rst_ring_n),
        .data_out (rst_ring_n_sync)
    );

    always_ff @(posedge clk_ring) begin
        ring_reset <= ~rst_ring_n_sync;
        ring_hold <= ring_reset;
    end

    // Block leaves the synchronizer without a further flop so that
    // ring_out_valid falls within three ring cycles of rst_ring_n.
    assign ring_block = ~rst_ring_n_sync | ring_hold;

    // scan bypass
    assign block_core = scan_mode ? ~rst_n : core_block;
    assign reset_core = scan_mode ? ~rst_n : datapath_reset;
    assign block_div2 = scan_mode ? ~rst_n : div2_block;
    assign reset_div2 = scan_mode ? ~rst_n : datapath_reset;
    assign block_div4 = scan_mode ? ~rst_n : div4_block;
    assign reset_div4 = scan_mode ? ~rst_n : datapath_reset;
    assign block_ring = scan_mode ? ~rst_ring_n : ring_block;
    assign reset_ring = scan_mode ? ~rst_ring_n : ring_reset;

endmodule
