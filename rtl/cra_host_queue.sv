// Host output queue: clk_core storage read into the clk_div2 host port registers.
// The packer pushes one host line per credit into clock-gated core entries.
// The port registers load the oldest entry through the read mux whenever they
// are empty or the host takes their line, so a line can leave on every
// clk_div2 edge. Each line that the host accepts returns its credit as a
// one-cycle pulse on clk_core.
module cra_host_queue
    import cra_pkg::*;
(
    input  logic         clk_core,
    input  logic         clk_div2,
    input  logic         scan_en,
    input  logic         reset_core,
    input  logic         reset_div2,
    input  logic         block_div2,

    // packer
    input  logic         host_push,
    input  logic [511:0] host_line,
    input  logic [63:0]  host_line_keep,
    input  logic [5:0]   host_line_tag,
    input  logic [14:0]  host_line_addr,
    input  logic         host_line_sop,
    input  logic         host_line_eop,
    output logic         host_credit,

    // host port
    output logic         host_valid,
    input  logic         host_ready,
    output logic [511:0] host_data,
    output logic [63:0]  host_keep,
    output logic [5:0]   host_tag,
    output logic [14:0]  host_addr,
    output logic         host_sop,
    output logic         host_eop
);

    localparam int POINTER_BITS = $clog2(HOST_QUEUE_DEPTH);

    typedef struct packed {
        logic [511:0] data;
        logic [63:0]  keep;
        logic [5:0]   tag;
        logic [14:0]  addr;
        logic         sop;
        logic         eop;
    } host_entry_t;

    host_entry_t entries [HOST_QUEUE_DEPTH];
    host_entry_t push_entry;
    host_entry_t read_entry;

    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] read_pointer;
    logic                  accept_toggle;
    logic                  accept_toggle_seen;
    logic                  queue_empty;
    logic                  port_free;
    logic                  load;

    // storage, one gated clock per entry
    assign push_entry = {host_line, host_line_keep, host_line_tag, host_line_addr, host_line_sop, host_line_eop};

    for (genvar entry = 0; entry < HOST_QUEUE_DEPTH; entry++) begin : gen_entry
        logic entry_clock;
        host_entry_t stored;

        cra_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (host_push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= push_entry;
        end

        assign entries[entry] = stored;
    end

    // write pointer, and one credit for each accepted transfer
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            write_pointer <= '0;
            accept_toggle_seen <= 1'b0;
            host_credit <= 1'b0;
        end else begin
            if (host_push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            accept_toggle_seen <= accept_toggle;
            host_credit <= accept_toggle ^ accept_toggle_seen;
        end
    end

    // The handshake drops with block at the clk_div2 edge where block changes,
    // not one clk_div2 cycle later through the port register.
    logic line_valid;

    assign host_valid = line_valid & ~block_div2;

    // read side
    assign queue_empty = read_pointer == write_pointer;
    assign port_free = !host_valid || host_ready;
    assign load = port_free && !queue_empty && !block_div2;
    assign read_entry = entries[read_pointer[POINTER_BITS-1:0]];

    always_ff @(posedge clk_div2) begin
        if (reset_div2) begin
            read_pointer <= '0;
            line_valid <= 1'b0;
            accept_toggle <= 1'b0;
        end else begin
            if (host_valid && host_ready) begin
                accept_toggle <= !accept_toggle;
            end
            if (load) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (block_div2) begin
                line_valid <= 1'b0;
            end else if (port_free) begin
                line_valid <= !queue_empty;
            end
        end
    end

    // port registers
    // The sideband is reset so that no unknown reaches the DMA's control
    // logic while host_valid is low. The data lanes are not.
    always_ff @(posedge clk_div2) begin
        if (reset_div2) begin
            host_keep <= '0;
            host_tag <= '0;
            host_addr <= '0;
            host_sop <= 1'b0;
            host_eop <= 1'b0;
        end else if (load) begin
            host_keep <= read_entry.keep;
            host_tag <= read_entry.tag;
            host_addr <= read_entry.addr;
            host_sop <= read_entry.sop;
            host_eop <= read_entry.eop;
        end
    end

    always_ff @(posedge clk_div2) begin
        if (load) begin
            host_data <= read_entry.data;
        end
    end

endmodule
