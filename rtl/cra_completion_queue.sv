// Completion queue: clk_core storage read into the clk_div2 completion port registers.
// The command table pushes one entry per credit into clock-gated core entries.
// The port registers load the oldest entry through the read mux whenever they
// are empty or the neighbour takes their entry. Each accepted entry returns
// its credit as a one-cycle pulse on clk_core.
module cra_completion_queue
    import cra_pkg::*;
(
    input  logic         clk_core,
    input  logic         clk_div2,
    input  logic         scan_en,
    input  logic         reset_core,
    input  logic         reset_div2,
    input  logic         block_div2,

    // command table
    input  logic         completion_push,
    input  logic [127:0] completion_entry,
    output logic         completion_credit,

    // completion port
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [127:0] cpl_data
);

    localparam int POINTER_BITS = $clog2(COMPLETION_QUEUE_DEPTH);

    logic [127:0] entries [COMPLETION_QUEUE_DEPTH];

    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] read_pointer;
    logic                  accept_toggle;
    logic                  accept_toggle_seen;
    logic                  queue_empty;
    logic                  port_free;
    logic                  load;

    // storage, one gated clock per entry
    for (genvar entry = 0; entry < COMPLETION_QUEUE_DEPTH; entry++) begin : gen_entry
        logic entry_clock;
        logic [127:0] stored;

        cra_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (completion_push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= completion_entry;
        end

        assign entries[entry] = stored;
    end

    // write pointer, and one credit for each accepted transfer
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            write_pointer <= '0;
            accept_toggle_seen <= 1'b0;
            completion_credit <= 1'b0;
        end else begin
            if (completion_push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            accept_toggle_seen <= accept_toggle;
            completion_credit <= accept_toggle ^ accept_toggle_seen;
        end
    end

    // The handshake drops with block at the clk_div2 edge where block changes,
    // not one clk_div2 cycle later through the port register.
    logic entry_valid;

    assign cpl_valid = entry_valid & ~block_div2;

    // read side
    assign queue_empty = read_pointer == write_pointer;
    assign port_free = !cpl_valid || cpl_ready;
    assign load = port_free && !queue_empty && !block_div2;

    always_ff @(posedge clk_div2) begin
        if (reset_div2) begin
            read_pointer <= '0;
            entry_valid <= 1'b0;
            accept_toggle <= 1'b0;
        end else begin
            if (cpl_valid && cpl_ready) begin
                accept_toggle <= !accept_toggle;
            end
            if (load) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (block_div2) begin
                entry_valid <= 1'b0;
            end else if (port_free) begin
                entry_valid <= !queue_empty;
            end
        end
    end

    // port register
    always_ff @(posedge clk_div2) begin
        if (load) begin
            cpl_data <= entries[read_pointer[POINTER_BITS-1:0]];
        end
    end

endmodule
