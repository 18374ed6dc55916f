// Write arbiter: up to two staged beats a cycle into the chunk buffer, one
// into an even bank on lane 0 and one into an odd bank on lane 1.
// In cycle t each lane picks, round robin over the ports, a staged beat of its
// banks whose bank is not the one the packer's read request of cycle t will
// use, taking a beat that has waited half its time first and then a chunk's
// last beat. It registers the one-hot port select, which is stage_pop in cycle
// t+1, with every port's row and bank. In cycle t+1 the registered selects
// drive the lanes' AND-OR trees of bank, row and data, whose outputs go
// straight to the macro pins, so the macros write beside the read of t.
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
    input  logic [PORTS-1:0][1:0]           stage_bank,
    input  logic [PORTS-1:0][BEAT_BITS-1:0] stage_data,
    output logic [PORTS-1:0]                stage_pop,
    output logic [PORTS-1:0]                pop_snapshot,

    // bank of the packer's read request
    input  logic                            read_valid,
    input  logic [1:0]                      read_bank,

    // bank writes, lane 0 to banks 0 and 2, lane 1 to banks 1 and 3
    output logic [BANKS-1:0]                write_valid,
    output logic [1:0][7:0]                 write_row,
    output logic [1:0][BEAT_BITS-1:0]       write_data,

    output logic                            chunk_done,
    output logic [5:0]                      chunk_done_slot
);

    // eligible ports of each lane
    logic [1:0][PORTS-1:0] eligible;

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            for (int p = 0; p < PORTS; p++) begin
                eligible[l][p] = stage_valid[p] & (stage_bank[p][0] == 1'(l))
                               & ~(read_valid & (stage_bank[p] == read_bank));
            end
        end
    end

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

    function automatic logic [PORTS-1:0] at_and_above(input logic [PORTS-1:0] bits);
        logic [PORTS-1:0] result;
        for (int p = 0; p < PORTS; p++) begin
            result[p] = 1'b0;
            for (int q = 0; q <= p; q++) begin
                result[p] = result[p] | bits[q];
            end
        end
        return result;
    endfunction

    // head age
    // A head that has waited half of the 8 * STAGE_DEPTH - 6 cycles that keep
    // its port ready goes ahead of the round robin, because at line rate a port
    // stall is a write that the ports never make up. Next come the chunks'
    // last beats, whose writes complete chunks for the packer.
    localparam int AGE_LIMIT = (8 * STAGE_DEPTH - 6) / 2;

    logic [PORTS-1:0][3:0]  head_age;
    logic [1:0][PORTS-1:0]  aged;
    logic [1:0][PORTS-1:0]  grant;
    logic [PORTS-1:0]       granted;

    assign granted = grant[0] | grant[1];

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < PORTS; p++) begin
            if (reset_core || !stage_valid[p] || granted[p]) begin
                head_age[p] <= 4'd0;
            end else if (head_age[p] != 4'hf) begin
                head_age[p] <= head_age[p] + 4'd1;
            end
        end
    end

    // round robin of each lane
    // A lane's turn moves past a port once the lane picks it. A port passed
    // over because its bank is being read, or for an aged beat, keeps the turn,
    // because the read bank moves on with each cycle just as the turn does, and
    // would otherwise meet the same port again and again.
    logic [1:0][PORTS-1:0] priority_from;
    logic [1:0][PORTS-1:0] turn;
    logic [1:0][PORTS-1:0] waiting;
    logic [1:0][PORTS-1:0] closing;

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            for (int p = 0; p < PORTS; p++) begin
                aged[l][p] = eligible[l][p] & (head_age[p] >= 4'(AGE_LIMIT));
                closing[l][p] = eligible[l][p] & (stage_beat[p] == 4'd15);
                waiting[l][p] = stage_valid[p] & (stage_bank[p][0] == 1'(l));
            end
            grant[l] = (|aged[l]) ? first_from(aged[l], priority_from[l])
                     : (|closing[l]) ? first_from(closing[l], priority_from[l])
                     : first_from(eligible[l], priority_from[l]);
            turn[l] = first_from(waiting[l], priority_from[l]);
        end
    end

    always_ff @(posedge clk_core) begin
        for (int l = 0; l < 2; l++) begin
            if (reset_core) begin
                priority_from[l] <= '0;
            end else if (|waiting[l]) begin
                priority_from[l] <= at_and_above(turn[l]) & ~(turn[l] & grant[l]);
            end
        end
    end

    // pick registers
    // Every port's row and bank are registered, so that the picked one is
    // selected in the write cycle and not behind the round robin.
    logic [1:0][PORTS-1:0] select;
    logic [PORTS-1:0][7:0] shown_row;
    logic [PORTS-1:0]      shown_upper;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            select <= '0;
        end else begin
            select <= grant;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < PORTS; p++) begin
            shown_row[p] <= {stage_slot[p], stage_beat[p][3:2]};
            shown_upper[p] <= stage_bank[p][1];
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            write_valid[b] = 1'b0;
            for (int p = 0; p < PORTS; p++) begin
                write_valid[b] = write_valid[b] | (select[b % 2][p] & (shown_upper[p] == 1'(b / 2)));
            end
        end
    end

    assign stage_pop = select[0] | select[1];

    // The ports' clk_div4 side sees the pops of phase 3 through this copy of
    // the selects, which loads only at the edge that starts phase 3 and so
    // never changes at a clk_div4 edge.
    always_ff @(posedge clk_core) begin
        if (crossing_step) begin
            if (reset_core) begin
                pop_snapshot <= '0;
            end else begin
                pop_snapshot <= granted;
            end
        end
    end

    // row and data trees of each lane
    always_comb begin
        for (int l = 0; l < 2; l++) begin
            write_row[l] = 8'd0;
            write_data[l] = '0;
            for (int p = 0; p < PORTS; p++) begin
                write_row[l] = write_row[l] | (shown_row[p] & {8{select[l][p]}});
                write_data[l] = write_data[l] | (stage_data[p] & {BEAT_BITS{select[l][p]}});
            end
        end
    end

    // A slot's sixteenth beat is beat 15, which always lands in an odd bank.
    logic [PORTS-1:0] shown_final;

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < PORTS; p++) begin
            shown_final[p] <= stage_beat[p] == 4'd15;
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            chunk_done <= 1'b0;
        end else begin
            chunk_done <= |(select[1] & shown_final);
        end
    end

    always_ff @(posedge clk_core) begin
        chunk_done_slot <= write_row[1][7:2];
    end

endmodule
