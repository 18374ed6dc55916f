// Write arbiter: one staged beat a cycle into the chunk buffer.
// In cycle t we pick, round robin over the ports, a staged beat whose bank is
// not the one the packer's read request of cycle t will use, taking a beat
// that has waited half its time first, and register the
// one-hot port select, which is stage_pop in cycle t+1, with the bank's write
// valid and every port's row. In cycle t+1 the registered select drives the
// AND-OR trees of row and data, whose outputs go straight to the macro pins,
// so the macros take the write at the end of t+1 beside the read of cycle t.
module cra_write_arbiter
    import cra_pkg::*;
#(
    parameter int STAGE_DEPTH = 2
) (
    input  logic                          clk_core,
    input  logic                          reset_core,
    input  logic                          crossing_step,

    // staged beats
    input  logic [PORTS-1:0]                stage_valid,
    input  logic [PORTS-1:0][5:0]           stage_slot,
    input  logic [PORTS-1:0][3:0]           stage_beat,
    input  logic [PORTS-1:0][BEAT_BITS-1:0] stage_data,
    output logic [PORTS-1:0]                stage_pop,
    output logic [PORTS-1:0]                pop_snapshot,

    // bank bits of the packer's read request
    input  logic                            read_valid,
    input  logic [1:0]                      read_beat,

    // bank writes
    output logic [BANKS-1:0]                write_valid,
    output logic [7:0]                      write_row,
    output logic [BEAT_BITS-1:0]            write_data,

    output logic                            chunk_done,
    output logic [5:0]                      chunk_done_slot
);

    // eligible ports
    logic [PORTS-1:0] eligible;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            eligible[p] = stage_valid[p] & ~(read_valid & (stage_beat[p][1:0] == read_beat));
        end
    end

    // round robin
    logic [PORTS-1:0] priority_from;
    logic [PORTS-1:0] grant;
    logic [PORTS-1:0] turn;
    logic [PORTS-1:0] turn_from;

    function automatic logic [PORTS-1:0] first_from(input logic [PORTS-1:0] request,
                                                    input logic [PORTS-1:0] from);
        logic [PORTS-1:0] upper;
        logic [PORTS-1:0] pool;
        logic [PORTS-1:0] first;
        upper = request & from;
        pool = (|upper) ? upper : request;
        for (int p = 0; p < PORTS; p++) begin
            first[p] = pool[p];
            for (int q = 0; q < p; q++) begin
                first[p] = first[p] & ~pool[q];
            end
        end
        return first;
    endfunction

    // head age
    // A head that has waited half of the 8 * STAGE_DEPTH - 6 cycles that keep
    // its port ready goes ahead of the round robin, because at line rate a port
    // stall is a write that the ports never make up.
    localparam int AGE_LIMIT = (8 * STAGE_DEPTH - 6) / 2;

    logic [PORTS-1:0][3:0] head_age;
    logic [PORTS-1:0]      aged;

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < PORTS; p++) begin
            if (reset_core || !stage_valid[p] || grant[p]) begin
                head_age[p] <= 4'd0;
            end else if (head_age[p] != 4'hf) begin
                head_age[p] <= head_age[p] + 4'd1;
            end
        end
    end

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            aged[p] = eligible[p] & (head_age[p] >= 4'(AGE_LIMIT));
        end
    end

    assign grant = (|aged) ? first_from(aged, priority_from) : first_from(eligible, priority_from);
    assign turn = first_from(stage_valid, priority_from);

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            turn_from[p] = 1'b0;
            for (int q = 0; q <= p; q++) begin
                turn_from[p] = turn_from[p] | turn[q];
            end
        end
    end

    // The turn moves past a port once it is picked. A port passed over
    // because its bank is being read, or for an aged beat, keeps the turn,
    // because the read bank moves on with each cycle just as the turn does, and
    // would otherwise meet the same port again and again.
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            priority_from <= '0;
        end else if (|stage_valid) begin
            priority_from <= turn_from & ~(turn & grant);
        end
    end

    // pick registers
    logic [PORTS-1:0]      select;
    logic [PORTS-1:0][7:0] shown_row;
    logic [BANKS-1:0]      bank_pick;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_pick[b] = 1'b0;
            for (int p = 0; p < PORTS; p++) begin
                bank_pick[b] = bank_pick[b] | (grant[p] & (stage_beat[p][1:0] == 2'(b)));
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            select <= '0;
            write_valid <= '0;
        end else begin
            select <= grant;
            write_valid <= bank_pick;
        end
    end

    // Every port's row is registered, so that the picked one is selected in
    // the write cycle and not behind the round robin.
    always_ff @(posedge clk_core) begin
        for (int p = 0; p < PORTS; p++) begin
            shown_row[p] <= {stage_slot[p], stage_beat[p][3:2]};
        end
    end

    assign stage_pop = select;

    // The ports' clk_div4 side sees the pops of phase 3 through this copy of
    // select, which loads only at the edge that starts phase 3 and so never
    // changes at a clk_div4 edge.
    always_ff @(posedge clk_core) begin
        if (crossing_step) begin
            if (reset_core) begin
                pop_snapshot <= '0;
            end else begin
                pop_snapshot <= grant;
            end
        end
    end

    always_comb begin
        write_row = 8'd0;
        for (int p = 0; p < PORTS; p++) begin
            write_row = write_row | (shown_row[p] & {8{select[p]}});
        end
    end

    // write data tree
    always_comb begin
        write_data = '0;
        for (int p = 0; p < PORTS; p++) begin
            write_data = write_data | (stage_data[p] & {BEAT_BITS{select[p]}});
        end
    end

    // A slot's sixteenth beat is beat 15, which always lands in bank 3.
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            chunk_done <= 1'b0;
        end else begin
            chunk_done <= write_valid[3] & (write_row[1:0] == 2'd3);
        end
    end

    always_ff @(posedge clk_core) begin
        chunk_done_slot <= write_row[7:2];
    end

endmodule
