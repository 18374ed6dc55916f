// Slot manager: header checks for the eight ports, slot assignment and the credit pool
// The ports' header signals are registered, one requesting port a cycle is picked round
// robin, and its header is checked in the next cycle against the tag's window state. An
// accepted chunk takes the lowest free slot. Credits taken at admission come back when
// chunks are sent, unless the command still has chunks beyond its window. A timeout
// borrows the check stage's lookups for one cycle to settle the command's credits.
module cra_slot_manager
    import cra_pkg::*;
(
    input  logic                  clk_core,
    input  logic                  reset_core,

    // header handshake with the ports
    input  logic [PORTS-1:0]      hdr_req,
    input  logic [PORTS-1:0][5:0] hdr_tag,
    input  logic [PORTS-1:0][5:0] hdr_index,
    output logic [PORTS-1:0]      hdr_ack,
    output logic [PORTS-1:0]      hdr_accept,
    output logic [PORTS-1:0][5:0] hdr_slot,

    // command state and operations
    input  logic [TAGS-1:0]       command_open,
    input  logic [TAGS-1:0]       command_dead,
    input  logic [TAGS-1:0][5:0]  last_index,
    input  logic                  operation_expire,
    input  logic [5:0]            operation_tag,
    input  logic [5:0]            applied_tag,
    input  logic                  admit_valid,
    input  logic [2:0]            admit_credits,
    input  logic                  expire_valid,
    input  logic [3:0]            expire_complete,
    input  logic                  tag_clear_valid,
    input  logic [5:0]            tag_clear_tag,

    // slot events
    input  logic                  sent_valid,
    input  logic [5:0]            sent_tag,
    input  logic [1:0]            sent_position,
    input  logic                  sent_return,
    input  logic                  orphan_done,
    input  logic [SLOTS-1:0]      release_mask,
    input  logic [2:0]            release_count,

    // assignment to the tracker, accept to the command table
    output logic                  assign_valid,
    output logic [SLOTS-1:0]      assign_slot,
    output logic [5:0]            assign_tag,
    output logic [1:0]            assign_position,

    // closing tags
    output logic [TAGS-1:0]       command_closing,

    // status and events
    output logic [6:0]            free_slots,
    output logic [6:0]            free_credits,
    output logic                  count_unknown_tag,
    output logic                  count_index_range,
    output logic                  count_repeat,
    output logic                  count_late
);

    // bit i is the OR of value[i:0]
    function automatic logic [63:0] or_upto(input logic [63:0] value);
        logic [63:0] result;
        result = value;
        for (int step = 1; step < 64; step = step * 2) begin
            result = result | (result << step);
        end
        return result;
    endfunction

    function automatic logic [5:0] encode(input logic [63:0] onehot);
        logic [5:0] index;
        index = '0;
        for (int i = 0; i < 64; i++) begin
            if (onehot[i]) begin
                index = index | 6'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [63:0] decode(input logic [5:0] index, input logic enable);
        return 64'(enable) << index;
    endfunction

    // window start past the chunks that have arrived, and the bits left
    function automatic logic [10:0] slide(input logic [5:0] base, input logic [3:0] seen);
        logic [3:0] ordered;
        logic [2:0] count;
        logic [3:0] left;
        ordered = (seen >> base[1:0]) | (seen << (3'd4 - {1'b0, base[1:0]}));
        if (!ordered[0]) begin
            count = 3'd0;
        end else if (!ordered[1]) begin
            count = 3'd1;
        end else if (!ordered[2]) begin
            count = 3'd2;
        end else if (!ordered[3]) begin
            count = 3'd3;
        end else begin
            count = 3'd4;
        end
        left = seen;
        for (int i = 0; i < 4; i++) begin
            if (3'(i) < count) begin
                left[base[1:0] + 2'(i)] = 1'b0;
            end
        end
        return {{1'b0, base} + {4'b0, count}, left};
    endfunction

    function automatic logic [2:0] count_ones(input logic [3:0] value);
        return 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
    endfunction

    // per-command window state
    // While a tag is closing, sent_base and received track the chunks still owed: the
    // window starts at the oldest chunk that has not arrived, and slides as late chunks
    // fill it. The window rule keeps every owed chunk inside it.
    logic [TAGS-1:0][5:0] sent_base;
    logic [TAGS-1:0][3:0] received;
    logic [SLOTS-1:0]     free_vector;

    // port registers
    logic [PORTS-1:0]      request;
    logic [PORTS-1:0][5:0] request_tag;
    logic [PORTS-1:0][5:0] request_index;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            request <= '0;
        end else begin
            request <= hdr_req;
        end
    end

    always_ff @(posedge clk_core) begin
        request_tag <= hdr_tag;
        request_index <= hdr_index;
    end

    // port pick, round robin
    logic             check_valid;
    logic [PORTS-1:0] check_port;
    logic [5:0]       check_tag;
    logic [5:0]       check_index;
    logic [PORTS-1:0] port_mask;
    logic [PORTS-1:0] waiting;
    logic [PORTS-1:0] waiting_upper;
    logic [PORTS-1:0] pick;
    logic [5:0]       pick_tag;
    logic [5:0]       pick_index;

    assign waiting = request & ~hdr_ack & ~(check_valid ? check_port : '0);
    assign waiting_upper = waiting & port_mask;

    always_comb begin
        logic [PORTS-1:0] source;
        source = (|waiting_upper) ? waiting_upper : waiting;
        pick = source & ~(PORTS'(or_upto(64'(source))) << 1);
        pick_tag = '0;
        pick_index = '0;
        for (int p = 0; p < PORTS; p++) begin
            pick_tag = pick_tag | (request_tag[p] & {6{pick[p]}});
            pick_index = pick_index | (request_index[p] & {6{pick[p]}});
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            check_valid <= 1'b0;
            port_mask <= '0;
        end else begin
            check_valid <= |waiting;
            if (|waiting) begin
                port_mask <= PORTS'(or_upto(64'(pick))) << 1;
            end
        end
    end

    // A timeout takes the lookups for one cycle, so their select is a register of its own.
    logic [5:0] lookup_tag;

    always_ff @(posedge clk_core) begin
        check_port <= pick;
        check_tag <= pick_tag;
        check_index <= pick_index;
        lookup_tag <= operation_expire ? operation_tag : pick_tag;
    end

    // header check
    logic       expire_apply;
    logic       open;
    logic       dead;
    logic       closing;
    logic [5:0] last;
    logic [5:0] base;
    logic [3:0] seen;
    logic [5:0] relative;
    logic       held;
    logic       late;
    logic       unknown;
    logic       out_of_range;
    logic       repeated;
    logic       accept;
    logic [SLOTS-1:0] free_slot;
    logic       taken;

    always_comb begin
        open = command_open[lookup_tag];
        dead = command_dead[lookup_tag];
        closing = command_closing[lookup_tag];
        last = last_index[lookup_tag];
        base = sent_base[lookup_tag];
        seen = received[lookup_tag];
        relative = check_index - base;
        held = 1'b0;
        late = 1'b0;
        unknown = 1'b0;
        out_of_range = 1'b0;
        repeated = 1'b0;
        accept = 1'b0;
        if (operation_expire || expire_valid || expire_apply) begin
            held = 1'b1;
        end else if (closing || (open && dead)) begin
            late = 1'b1;
        end else if (!open) begin
            unknown = 1'b1;
        end else if (check_index > last) begin
            out_of_range = 1'b1;
        end else if (check_index < base) begin
            repeated = 1'b1;
        end else if (relative > 6'd3) begin
            held = 1'b1;
        end else if (seen[check_index[1:0]]) begin
            repeated = 1'b1;
        end else begin
            accept = 1'b1;
        end
    end

    assign free_slot = free_vector & ~(or_upto(free_vector) << 1);
    assign taken = check_valid && accept;

    // The tracker writes the slot one cycle after the free vector, so a timeout holds
    // headers from the cycle before it reaches the tracker.
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            assign_valid <= 1'b0;
        end else begin
            assign_valid <= taken;
        end
    end

    always_ff @(posedge clk_core) begin
        assign_slot <= free_slot;
        assign_tag <= check_tag;
        assign_position <= check_index[1:0];
    end

    // acknowledge registers
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            hdr_ack <= '0;
            hdr_accept <= '0;
        end else begin
            for (int p = 0; p < PORTS; p++) begin
                if (check_valid && check_port[p] && !held) begin
                    hdr_ack[p] <= 1'b1;
                    hdr_accept[p] <= accept;
                end else if (!request[p]) begin
                    hdr_ack[p] <= 1'b0;
                    hdr_accept[p] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < PORTS; p++) begin
            if (check_valid && check_port[p] && !held) begin
                hdr_slot[p] <= encode(free_slot);
            end
        end
    end

    // event pulses
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            count_unknown_tag <= 1'b0;
            count_index_range <= 1'b0;
            count_repeat <= 1'b0;
            count_late <= 1'b0;
        end else begin
            count_unknown_tag <= check_valid && unknown;
            count_index_range <= check_valid && out_of_range;
            count_repeat <= check_valid && repeated;
            count_late <= check_valid && late;
        end
    end

    // The credits of an expired command, and the window of the chunks it is still owed,
    // are worked out in the cycle the command ends and applied in the next, while the
    // check stage holds its header once more.
    logic [6:0] expire_remaining;
    logic [2:0] expire_window;
    logic [2:0] expire_writing;
    logic [2:0] expire_return;
    logic [10:0] expire_slide;
    logic [2:0] apply_return;
    logic [5:0] apply_tag;
    logic [5:0] apply_base;
    logic [3:0] apply_seen;
    logic       apply_closing;

    always_comb begin
        expire_remaining = {1'b0, last} + 7'd1 - {1'b0, base};
        expire_window = (expire_remaining > 7'd4) ? 3'd4 : expire_remaining[2:0];
        expire_writing = count_ones(seen & ~expire_complete);
        expire_return = expire_window - expire_writing;
        expire_slide = slide(base, seen);
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            expire_apply <= 1'b0;
        end else begin
            expire_apply <= expire_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        apply_return <= expire_return;
        apply_tag <= applied_tag;
        apply_base <= expire_slide[9:4];
        apply_seen <= expire_slide[3:0];
        apply_closing <= (expire_slide[10:4] <= {1'b0, last});
    end

    // a late chunk of a closing tag fills the window of owed chunks
    logic [5:0] late_offset;
    logic       late_owed;
    logic [3:0] late_seen;
    logic [10:0] late_slide;
    logic       late_closing;

    always_comb begin
        late_offset = check_index - base;
        late_owed = (check_index >= base) && (late_offset <= 6'd3) && (check_index <= last);
        late_seen = seen;
        if (late_owed) begin
            late_seen[check_index[1:0]] = 1'b1;
        end
        late_slide = slide(base, late_seen);
        late_closing = (late_slide[10:4] <= {1'b0, last});
    end

    // pool and free slots
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            free_vector <= '1;
            free_slots <= 7'(SLOTS);
            free_credits <= 7'(SLOTS);
        end else begin
            free_vector <= (free_vector & ~(taken ? free_slot : '0)) | release_mask;
            free_slots <= free_slots - {6'b0, taken} + {4'b0, release_count};
            free_credits <= free_credits
                          - (admit_valid ? {4'b0, admit_credits} : 7'd0)
                          + {6'b0, sent_valid && sent_return}
                          + {6'b0, orphan_done}
                          + (expire_apply ? {4'b0, apply_return} : 7'd0);
        end
    end

    // window state update
    logic [TAGS-1:0] checked;
    logic [TAGS-1:0] applied;
    logic [TAGS-1:0] admitted;
    logic [TAGS-1:0] sent_command;
    logic [TAGS-1:0] cleared;

    assign checked = decode(check_tag, check_valid);
    assign applied = decode(apply_tag, 1'b1);
    assign admitted = decode(applied_tag, 1'b1);
    assign sent_command = decode(sent_tag, sent_valid);
    assign cleared = decode(tag_clear_tag, tag_clear_valid);

    always_ff @(posedge clk_core) begin
        for (int t = 0; t < TAGS; t++) begin
            logic [3:0] seen_next;
            logic       late_here;
            late_here = checked[t] && late && closing;
            seen_next = received[t];
            if (taken && checked[t]) begin
                seen_next[check_index[1:0]] = 1'b1;
            end
            if (sent_command[t]) begin
                seen_next[sent_position] = 1'b0;
            end
            if (admit_valid && admitted[t]) begin
                sent_base[t] <= '0;
                received[t] <= '0;
            end else if (expire_apply && applied[t]) begin
                sent_base[t] <= apply_base;
                received[t] <= apply_seen;
            end else if (late_here) begin
                sent_base[t] <= late_slide[9:4];
                received[t] <= late_slide[3:0];
            end else begin
                received[t] <= seen_next;
                if (sent_command[t]) begin
                    sent_base[t] <= sent_base[t] + 6'd1;
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            command_closing <= '0;
        end else begin
            for (int t = 0; t < TAGS; t++) begin
                if (expire_apply && applied[t]) begin
                    command_closing[t] <= apply_closing;
                end else if ((checked[t] && late && closing && !late_closing) || cleared[t]) begin
                    command_closing[t] <= 1'b0;
                end
            end
        end
    end

endmodule
