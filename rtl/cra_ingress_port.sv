// Decoder port: port registers, header capture, gearbox and staging buffer.
// Words are classified at the pins: a dec_first at word position 0 starts a
// chunk and raises the header request, and words before it are dropped for
// framing. An even word waits in the gearbox, and the odd word after it
// completes a beat into the next free staging entry on clk_div4. The core side
// shows the oldest entry once its chunk's slot is known, and discards the
// entries of a chunk whose header was dropped.
module cra_ingress_port #(
    parameter int STAGE_DEPTH = 2,
    parameter int PORT_INDEX = 0
) (
    input  logic         clk_div4,
    input  logic         clk_core,
    input  logic         block_div4,
    input  logic         reset_div4,
    input  logic         reset_core,
    input  logic         test_enable,
    input  logic         crossing_step,

    // decoder pins
    input  logic         dec_valid,
    output logic         dec_ready,
    input  logic         dec_first,
    input  logic [127:0] dec_data,
    input  logic [5:0]   dec_tag,
    input  logic [5:0]   dec_index,

    // header handshake
    output logic         hdr_req,
    output logic [5:0]   hdr_tag,
    output logic [5:0]   hdr_index,
    output logic         hdr_flip,
    input  logic         hdr_ack,
    input  logic         hdr_accept,
    input  logic [5:0]   hdr_slot,

    // staged beats
    output logic         stage_valid,
    output logic [5:0]   stage_slot,
    output logic [3:0]   stage_beat,
    output logic [1:0]   stage_bank,
    output logic [255:0] stage_data,
    input  logic         stage_pop,
    input  logic         pop_snapshot,

    output logic         framing_toggle
);

    localparam int CAPACITY = 2 * STAGE_DEPTH + 2;

    // entry count
    function automatic logic [3:0] ones(input logic [STAGE_DEPTH-1:0] bits);
        logic [3:0] count;
        count = 4'd0;
        for (int e = 0; e < STAGE_DEPTH; e++) begin
            count = count + {3'd0, bits[e]};
        end
        return count;
    endfunction

    function automatic logic [STAGE_DEPTH-1:0] rotate(input logic [STAGE_DEPTH-1:0] bits);
        logic [STAGE_DEPTH-1:0] result;
        for (int e = 0; e < STAGE_DEPTH; e++) begin
            result[(e + 1) % STAGE_DEPTH] = bits[e];
        end
        return result;
    endfunction

    logic                   ready;
    logic [4:0]             position;
    logic                   chunk_phase;
    logic                   word_valid;
    logic [127:0]           word_data;
    logic [127:0]           low_word;
    logic [STAGE_DEPTH-1:0] write_pointer;
    logic [STAGE_DEPTH-1:0] write_toggle;
    logic [STAGE_DEPTH-1:0] read_pointer;
    logic [STAGE_DEPTH-1:0] read_toggle;
    logic [STAGE_DEPTH-1:0] read_pointer_snapshot;
    logic [STAGE_DEPTH-1:0] read_toggle_snapshot;
    logic [255:0]           entry_data [STAGE_DEPTH];
    logic [3:0]             entry_beat [STAGE_DEPTH];
    logic [STAGE_DEPTH-1:0] entry_phase;
    logic [1:0]             slot_known;
    logic [1:0]             slot_accept;
    logic [5:0]             slot_number [2];

    // pin classification
    logic accept;
    logic expect_first;
    logic start;
    logic keep;
    logic framing;

    assign dec_ready = ready & ~block_div4;
    assign accept = dec_valid & dec_ready;
    assign expect_first = (position == 5'd0);
    assign start = accept & dec_first & expect_first;
    assign keep = accept & (dec_first | ~expect_first);
    assign framing = accept & (dec_first ^ expect_first);

    // gearbox moves
    logic [STAGE_DEPTH-1:0] full;
    logic [STAGE_DEPTH-1:0] full_seen;
    logic                   word_odd;
    logic                   chunk_dropped;
    logic                   entry_free;
    logic                   move_low;
    logic                   move_beat;
    logic                   stall;
    logic [3:0]             word_beat;

    // An entry counts as free in the cycle the arbiter pops it, because the
    // macros take the popped data at the same edge as a new write. The read
    // side comes from the snapshot registers of the core side.
    assign full = write_toggle ^ read_toggle;
    assign full_seen = (write_toggle ^ read_toggle_snapshot)
                     & ~(read_pointer_snapshot & {STAGE_DEPTH{pop_snapshot}});
    assign entry_free = ~|(full_seen & write_pointer);

    assign word_odd = ~position[0];
    assign word_beat = position[4:1] - 4'd1;
    assign chunk_dropped = slot_known[chunk_phase] & ~slot_accept[chunk_phase];
    assign move_low = word_valid & ~word_odd & ~chunk_dropped;
    assign move_beat = word_valid & word_odd & ~chunk_dropped & entry_free;
    assign stall = word_valid & word_odd & ~chunk_dropped & ~entry_free;

    // ready one clk_div4 cycle ahead
    logic [3:0] unstaged;
    logic [3:0] staged;
    logic [3:0] occupancy;

    // We assume a word arrives at every edge where ready is high, so ready
    // falls while one word of room is left.
    assign unstaged = position[0] ? 4'd1 : (word_valid ? 4'd2 : 4'd0);
    assign staged = ones(full_seen);
    assign occupancy = unstaged + staged + staged + {3'd0, ready};

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            ready <= 1'b0;
        end else begin
            ready <= (occupancy < 4'(CAPACITY));
        end
    end

    // framing and position
    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            position <= 5'd0;
            framing_toggle <= 1'b0;
        end else begin
            if (keep) begin
                position <= position + 5'd1;
            end
            framing_toggle <= framing_toggle ^ framing;
        end
    end

    // port register
    logic word_clock;

    cra_clock_gate u_word_gate (
        .clk         (clk_div4),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
        word_data <= dec_data;
    end

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= keep | stall;
        end
    end

    // gearbox
    logic low_clock;

    cra_clock_gate u_low_gate (
        .clk         (clk_div4),
        .enable      (move_low),
        .test_enable (test_enable),
        .gated_clock (low_clock)
    );

    always_ff @(posedge low_clock) begin
        low_word <= word_data;
    end

    // staging entries
    for (genvar e = 0; e < STAGE_DEPTH; e++) begin : entry
        logic entry_clock;

        cra_clock_gate u_gate (
            .clk         (clk_div4),
            .enable      (move_beat & write_pointer[e]),
            .test_enable (test_enable),
            .gated_clock (entry_clock)
        );

        logic [255:0] data;
        logic [3:0]   beat;
        logic         phase;

        always_ff @(posedge entry_clock) begin
            data <= {word_data, low_word};
            beat <= word_beat;
            phase <= chunk_phase;
        end

        assign entry_data[e] = data;
        assign entry_beat[e] = beat;
        assign entry_phase[e] = phase;
    end

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            write_pointer <= STAGE_DEPTH'(1);
            write_toggle <= '0;
        end else if (move_beat) begin
            write_pointer <= rotate(write_pointer);
            write_toggle <= write_toggle ^ write_pointer;
        end
    end

    // header capture
    logic header_taken;

    assign header_taken = hdr_req & hdr_ack;

    logic header_clock;

    cra_clock_gate u_header_gate (
        .clk         (clk_div4),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clock (header_clock)
    );

    always_ff @(posedge header_clock) begin
        hdr_tag <= dec_tag;
        hdr_index <= dec_index;
    end

    // Headers are at least 32 words apart, so hdr_ack from the last request
    // has long fallen when the next chunk starts.
    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            hdr_req <= 1'b0;
            chunk_phase <= 1'b0;
            slot_known <= 2'b00;
        end else begin
            if (start) begin
                hdr_req <= 1'b1;
                chunk_phase <= ~chunk_phase;
                slot_known[~chunk_phase] <= 1'b0;
            end else if (header_taken) begin
                hdr_req <= 1'b0;
                slot_known[chunk_phase] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_div4) begin
        if (header_taken) begin
            slot_accept[chunk_phase] <= hdr_accept;
            slot_number[chunk_phase] <= hdr_slot;
        end
    end

    // bank flip of each phase's chunk
    // Beat b of a chunk lies in bank (b + 2 * flip) mod 4. The flip is bit 2
    // of a clk_div4 edge count at the chunk's first word, inverted on odd
    // ports. The count is the same in every port, so of the ports that stage
    // beats for one lane at one edge without a pause since their first words,
    // the even ones write one bank of the lane and the odd ones the other,
    // whatever their tags and start edges.
    logic [2:0] edge_count;
    logic       chunk_flip [2];

    always_ff @(posedge clk_div4) begin
        if (reset_div4) begin
            edge_count <= 3'd0;
        end else begin
            edge_count <= edge_count + 3'd1;
        end
    end

    always_ff @(posedge clk_div4) begin
        if (start) begin
            chunk_flip[~chunk_phase] <= edge_count[2] ^ PORT_INDEX[0];
        end
    end

    assign hdr_flip = chunk_flip[chunk_phase];

    // read side on clk_core
    logic [1:0]             phase_pass;
    logic [1:0]             phase_drop;
    logic [5:0]             phase_slot [2];

    // A chunk whose slot register is not yet set is the one being requested,
    // so hdr_ack and its outcome stand in until the register is set.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            phase_pass[h] = slot_known[h] ? slot_accept[h] : (hdr_ack & hdr_accept);
            phase_drop[h] = slot_known[h] ? ~slot_accept[h] : (hdr_ack & ~hdr_accept);
            phase_slot[h] = slot_known[h] ? slot_number[h] : hdr_slot;
        end
    end

    // head entry and the one behind it
    logic [STAGE_DEPTH-1:0] next_pointer;
    logic                   head_full;
    logic                   head_phase;
    logic [3:0]             head_beat;
    logic                   next_full;
    logic                   next_phase;
    logic [3:0]             next_beat;

    assign next_pointer = rotate(read_pointer) & ~read_pointer;

    always_comb begin
        head_full = 1'b0;
        head_phase = 1'b0;
        head_beat = 4'd0;
        next_full = 1'b0;
        next_phase = 1'b0;
        next_beat = 4'd0;
        stage_data = '0;
        for (int e = 0; e < STAGE_DEPTH; e++) begin
            if (read_pointer[e]) begin
                head_full = head_full | full[e];
                head_phase = head_phase | entry_phase[e];
                head_beat = head_beat | entry_beat[e];
                stage_data = stage_data | entry_data[e];
            end
            if (next_pointer[e]) begin
                next_full = next_full | full[e];
                next_phase = next_phase | entry_phase[e];
                next_beat = next_beat | entry_beat[e];
            end
        end
    end

    // While the arbiter pops the head, stage_data still carries the head for
    // the write tree, and the other outputs already show the entry behind it,
    // so the arbiter can pick the port again in the same cycle.
    logic                   discard;
    logic [STAGE_DEPTH-1:0] read_pointer_next;
    logic [STAGE_DEPTH-1:0] read_toggle_next;

    assign stage_valid = stage_pop ? (next_full & phase_pass[next_phase]) : (head_full & phase_pass[head_phase]);
    assign stage_slot = stage_pop ? phase_slot[next_phase] : phase_slot[head_phase];
    assign stage_beat = stage_pop ? next_beat : head_beat;

    // Both banks are formed ahead of the late stage_pop.
    logic [1:0] head_bank;
    logic [1:0] next_bank;

    assign head_bank = head_beat[1:0] + {chunk_flip[head_phase], 1'b0};
    assign next_bank = next_beat[1:0] + {chunk_flip[next_phase], 1'b0};
    assign stage_bank = stage_pop ? next_bank : head_bank;
    assign discard = ~stage_pop & head_full & phase_drop[head_phase];

    assign read_pointer_next = (stage_pop | discard) ? rotate(read_pointer) : read_pointer;
    assign read_toggle_next = (stage_pop | discard) ? (read_toggle ^ read_pointer) : read_toggle;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            read_pointer <= STAGE_DEPTH'(1);
            read_toggle <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_toggle <= read_toggle_next;
        end
    end

    // read side snapshot for the clk_div4 side
    // The clk_div4 flops and the entries' clock gates never read read_pointer,
    // read_toggle or stage_pop, because these change at the clk_div4 edge
    // itself. In a zero-delay simulation clk_div4, a flop output of clk_core,
    // rises after them, so the gates would latch the old values while the flops
    // take the new ones. The snapshot loads only at the core edge that starts
    // phase 3 and holds the read side of phase 3 across the clk_div4 edge.
    always_ff @(posedge clk_core) begin
        if (crossing_step) begin
            if (reset_core) begin
                read_pointer_snapshot <= STAGE_DEPTH'(1);
                read_toggle_snapshot <= '0;
            end else begin
                read_pointer_snapshot <= read_pointer_next;
                read_toggle_snapshot <= read_toggle_next;
            end
        end
    end

endmodule
