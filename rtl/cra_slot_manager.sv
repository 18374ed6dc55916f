// Slot manager: header checks for the eight ports, slot assignment and the credit pool
// The ports' header signals are registered, one requesting port a cycle is picked round
// robin, and its header is checked in the next cycle against the tag's state. Each open
// command keeps the pair of chunks at its base reserved, and a chunk two to seven past
// the base takes a credit from the pool or waits at its port. An accepted chunk takes the
// lowest free slot. A timeout borrows the check stage's lookups
// for one cycle to settle the command's credits and the chunks it is still owed.
module cra_slot_manager
    import cra_pkg::*;
(
    input  logic                  clk_core,
    input  logic                  reset_core,

    // header handshake with the ports
    input  logic [PORTS-1:0]      hdr_req,
    input  logic [PORTS-1:0][5:0] hdr_tag,
    input  logic [PORTS-1:0][5:0] hdr_index,
    input  logic [PORTS-1:0]      hdr_flip,
    output logic [PORTS-1:0]      hdr_ack,
    output logic [PORTS-1:0]      hdr_accept,
    output logic [PORTS-1:0][5:0] hdr_slot,

    // command state and operations
    input  logic [TAGS-1:0]       command_open,
    input  logic [TAGS-1:0]       command_dead,
    input  logic [TAGS-1:0]       command_ended,
    input  logic [TAGS-1:0][5:0]  last_index,
    input  logic                  operation_expire,
    input  logic [5:0]            operation_tag,
    input  logic [5:0]            applied_tag,
    input  logic                  admit_valid,
    input  logic                  admit_pending,
    input  logic [1:0]            admit_credits,
    output logic                  pool_take,
    input  logic                  expire_valid,
    input  logic [SPAN-1:0]       expire_complete,
    input  logic                  tag_clear_valid,
    input  logic [5:0]            tag_clear_tag,

    // slot events
    input  logic                  sent_valid,
    input  logic [5:0]            sent_tag,
    input  logic [2:0]            sent_position,
    input  logic                  sent_entering,
    input  logic                  orphan_done,
    input  logic [SLOTS-1:0]      release_mask,
    input  logic [3:0]            release_count,

    // assignment to the tracker, accept to the command table
    output logic                  assign_valid,
    output logic [SLOTS-1:0]      assign_slot,
    output logic [5:0]            assign_tag,
    output logic [2:0]            assign_position,
    output logic                  assign_flip,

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

    function automatic logic [3:0] count_ones(input logic [SPAN-1:0] value);
        logic [3:0] total;
        total = '0;
        for (int i = 0; i < SPAN; i++) begin
            total = total + 4'(value[i]);
        end
        return total;
    endfunction

    // per-command state
    // received holds the chunks of [base, base + 8) that have arrived, by index modulo 8.
    // While a tag is closing it holds the owed chunks of that span instead, and
    // owed_beyond counts the owed chunks from base + 8 on.
    logic [TAGS-1:0][5:0]      sent_base;
    logic [TAGS-1:0][SPAN-1:0] received;
    logic [TAGS-1:0][5:0]      owed_beyond;
    logic [SLOTS-1:0]          free_vector;

    // port registers
    logic [PORTS-1:0]      request;
    logic [PORTS-1:0][5:0] request_tag;
    logic [PORTS-1:0][5:0] request_index;
    logic [PORTS-1:0]      request_flip;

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
        request_flip <= hdr_flip;
    end

    // port pick, round robin
    logic             check_valid;
    logic [PORTS-1:0] check_port;
    logic [5:0]       check_tag;
    logic [5:0]       check_index;
    logic             check_flip;
    logic [PORTS-1:0] port_mask;
    logic [PORTS-1:0] waiting;
    logic [PORTS-1:0] waiting_upper;
    logic [PORTS-1:0] pick;
    logic [5:0]       pick_tag;
    logic [5:0]       pick_index;
    logic             pick_flip;

    assign waiting = request & ~hdr_ack & ~(check_valid ? check_port : '0);
    assign waiting_upper = waiting & port_mask;

    always_comb begin
        logic [PORTS-1:0] source;
        source = (|waiting_upper) ? waiting_upper : waiting;
        pick = source & ~(PORTS'(or_upto(64'(source))) << 1);
        pick_tag = '0;
        pick_index = '0;
        pick_flip = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
            pick_tag = pick_tag | (request_tag[p] & {6{pick[p]}});
            pick_index = pick_index | (request_index[p] & {6{pick[p]}});
            pick_flip = pick_flip | (request_flip[p] & pick[p]);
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
        check_flip <= pick_flip;
        lookup_tag <= operation_expire ? operation_tag : pick_tag;
    end

    // header check
    logic            expire_apply;
    logic            open;
    logic            dead;
    logic            ended;
    logic            closing;
    logic [5:0]      last;
    logic [5:0]      base;
    logic [SPAN-1:0] seen;
    logic [5:0]      beyond;
    logic [5:0]      relative;
    logic            below;
    logic            in_pair;
    logic            spare;
    logic            held;
    logic            late;
    logic            unknown;
    logic            out_of_range;
    logic            repeated;
    logic            accept;
    logic [SLOTS-1:0] free_slot;
    logic            taken;

    // Credits that an admission has been promised stay out of reach of the chunks.
    assign spare = free_credits > {5'b0, admit_pending ? admit_credits : 2'd0};

    // Once every payload is scheduled, every chunk has arrived. A 64-chunk command's base
    // wraps to 0 when its last chunk is sent, so ended marks its repeats until release.
    always_comb begin
        open = command_open[lookup_tag];
        dead = command_dead[lookup_tag];
        ended = command_ended[lookup_tag];
        closing = command_closing[lookup_tag];
        last = last_index[lookup_tag];
        base = sent_base[lookup_tag];
        seen = received[lookup_tag];
        beyond = owed_beyond[lookup_tag];
        relative = check_index - base;
        below = check_index < base;
        in_pair = (relative[5:1] == 5'd0);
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
        end else if (below || ended) begin
            repeated = 1'b1;
        end else if (relative > 6'(SPAN - 1)) begin
            held = 1'b1;
        end else if (seen[check_index[2:0]]) begin
            repeated = 1'b1;
        end else if (!in_pair && !spare) begin
            held = 1'b1;
        end else begin
            accept = 1'b1;
        end
    end

    assign free_slot = free_vector & ~(or_upto(free_vector) << 1);
    assign taken = check_valid && accept;
    assign pool_take = taken && !in_pair;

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
        assign_position <= check_index[2:0];
        assign_flip <= check_flip;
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

    // tag decodes
    logic [TAGS-1:0] checked;
    logic [TAGS-1:0] applied;
    logic [TAGS-1:0] admitted;
    logic [TAGS-1:0] sent_command;
    logic [TAGS-1:0] cleared;
    logic [5:0]      apply_tag;

    assign checked = decode(check_tag, check_valid);
    assign applied = decode(apply_tag, 1'b1);
    assign admitted = decode(applied_tag, 1'b1);
    assign sent_command = decode(sent_tag, sent_valid);
    assign cleared = decode(tag_clear_tag, tag_clear_valid);

    // A sent chunk's credit stays with its command when the chunk two past it is in range
    // and has not arrived, since that chunk enters the pair. A chunk accepted in the same
    // cycle has already taken a pool credit, so the sent one goes back.
    logic [2:0] entering_position;
    logic       entering_seen;
    logic       entering_match;
    logic       sent_return;

    always_comb begin
        entering_position = sent_position + 3'd2;
        entering_seen = 1'b0;
        for (int t = 0; t < TAGS; t++) begin
            entering_seen = entering_seen | (received[t][entering_position] & sent_command[t]);
        end
        entering_match = sent_valid && (check_tag == sent_tag) && (check_index[2:0] == entering_position);
        sent_return = sent_valid && (!sent_entering || entering_seen);
    end

    // The credits of an expired command and the chunks it is still owed are worked out in
    // the cycle the command ends and applied in the next, while the check stage holds its
    // header once more. The base of an expiring command is never past its last chunk.
    logic [5:0]      expire_remaining;
    logic [3:0]      expire_return;
    logic [SPAN-1:0] expire_owed;
    logic [5:0]      expire_beyond;
    logic [2:0]      pair_second;
    logic [3:0]      apply_return;
    logic [SPAN-1:0] apply_owed;
    logic [5:0]      apply_beyond;
    logic            apply_closing;

    always_comb begin
        expire_remaining = last - base;
        pair_second = base[2:0] + 3'd1;
        expire_return = {3'b0, !seen[base[2:0]]}
                      + {3'b0, (expire_remaining != 6'd0) && !seen[pair_second]}
                      + count_ones(expire_complete);
        for (int i = 0; i < SPAN; i++) begin
            expire_owed[i] = !seen[i] && ({3'b0, 3'(i) - base[2:0]} <= expire_remaining);
        end
        expire_beyond = (expire_remaining > 6'(SPAN - 1)) ? expire_remaining - 6'(SPAN - 1) : 6'd0;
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
        apply_owed <= expire_owed;
        apply_beyond <= expire_beyond;
        apply_closing <= (expire_owed != '0) || (expire_beyond != 6'd0);
    end

    // a late chunk of a closing tag settles its owed bit, or one of the owed chunks beyond
    logic [SPAN-1:0] late_owed;
    logic [5:0]      late_beyond;
    logic            late_closing;

    always_comb begin
        late_owed = seen;
        late_beyond = beyond;
        if (!below && (check_index <= last)) begin
            if (relative < 6'(SPAN)) begin
                late_owed[check_index[2:0]] = 1'b0;
            end else if (beyond != 6'd0) begin
                late_beyond = beyond - 6'd1;
            end
        end
        late_closing = (late_owed != '0) || (late_beyond != 6'd0);
    end

    // pool and free slots
    // The pool's sum is formed without the header check, which only picks the result at
    // the end, because the check's outcome arrives late in the cycle.
    logic [6:0] pool_base;
    logic [6:0] pool_kept;
    logic [6:0] pool_taken;

    always_comb begin
        pool_base = free_credits
                  - (admit_valid ? {5'b0, admit_credits} : 7'd0)
                  + {6'b0, orphan_done}
                  + (expire_apply ? {3'b0, apply_return} : 7'd0);
        pool_kept = pool_base + {6'b0, sent_return};
        pool_taken = entering_match ? pool_base : pool_kept - 7'd1;
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            free_vector <= '1;
            free_slots <= 7'(SLOTS);
            free_credits <= 7'(SLOTS);
        end else begin
            free_vector <= (free_vector & ~(taken ? free_slot : '0)) | release_mask;
            free_slots <= free_slots - {6'b0, taken} + {3'b0, release_count};
            free_credits <= pool_take ? pool_taken : pool_kept;
        end
    end

    // per-command state update
    always_ff @(posedge clk_core) begin
        for (int t = 0; t < TAGS; t++) begin
            logic [SPAN-1:0] seen_next;
            logic            late_here;
            late_here = checked[t] && late && closing;
            seen_next = received[t];
            if (taken && checked[t]) begin
                seen_next[check_index[2:0]] = 1'b1;
            end
            if (sent_command[t]) begin
                seen_next[sent_position] = 1'b0;
            end
            if (admit_valid && admitted[t]) begin
                sent_base[t] <= '0;
                received[t] <= '0;
            end else if (expire_apply && applied[t]) begin
                received[t] <= apply_owed;
                owed_beyond[t] <= apply_beyond;
            end else if (late_here) begin
                received[t] <= late_owed;
                owed_beyond[t] <= late_beyond;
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
