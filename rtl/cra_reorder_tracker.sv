// Reorder tracker: slot flops, command readiness, selection, slot match and advance
// Each slot keeps the tag and the low three index bits of its chunk, and each command
// keeps the next payload it will send and which of its chunks are complete, so readiness
// is a few gates on flops. A ready command is picked round robin in one cycle, unless
// the command table brings an operation of its own. In the next cycle the operation is
// carried out on the command's state and the context macro: a payload has its slots
// matched and its position advanced, an admission sets the state up, a timeout frees
// the command's slots, and a completion reads the macro.
module cra_reorder_tracker
    import cra_pkg::*;
(
    input  logic                 clk_core,
    input  logic                 reset_core,

    // slot assignment by the slot manager
    input  logic                 assign_valid,
    input  logic [SLOTS-1:0]     assign_slot,
    input  logic [5:0]           assign_tag,
    input  logic [2:0]           assign_position,
    input  logic                 assign_flip,

    // chunk completion from the write arbiter
    input  logic                 chunk_done,
    input  logic [5:0]           chunk_done_slot,
    output logic                 orphan_done,

    // chunk sent in full by the packer
    input  logic                 sent_valid,
    input  logic [5:0]           sent_tag,
    input  logic [5:0]           sent_slot,
    input  logic [2:0]           sent_position,

    // operations from the command table
    input  logic                 operation_valid,
    input  logic [1:0]           operation_kind,
    input  logic [5:0]           operation_tag,
    input  logic                 admit_size,
    input  logic                 admit_aligned,
    input  logic                 admit_single,
    output logic                 expire_valid,
    output logic [SPAN-1:0]      expire_complete,

    // command state
    input  logic [TAGS-1:0]      command_live,
    input  logic [TAGS-1:0][5:0] last_index,

    // payload throttle, and room in the packer's queue of ended commands
    input  logic [2:0]           packer_entries,
    input  logic                 end_take,
    output logic                 end_room,

    // payload record to the packer
    output logic                 record_valid,
    output logic [5:0]           record_tag,
    output logic [5:0]           record_slot0,
    output logic [5:0]           record_slot1,
    output logic                 record_flip0,
    output logic                 record_flip1,
    output logic [5:0]           record_chunk,
    output logic [1:0]           record_kind,
    output logic                 record_size,
    output logic                 record_aligned,
    output logic                 record_last,
    output logic                 record_entering,
    output logic [5:0]           record_last_index,

    // context macro port
    output logic                 context_select,
    output logic                 context_write,
    output logic [5:0]           context_tag,

    // command status
    output logic [TAGS-1:0]      command_ready,
    output logic [TAGS-1:0]      command_ended,

    // slots freed this cycle
    output logic [SLOTS-1:0]     release_mask,
    output logic [3:0]           release_count,

    // timeout scanner query
    input  logic [5:0]           scan_tag,
    output logic                 scan_busy
);

    localparam logic [1:0] KIND_FIRST = 2'd0;
    localparam logic [1:0] KIND_LOW = 2'd1;
    localparam logic [1:0] KIND_HIGH = 2'd2;
    localparam logic [1:0] KIND_SPAN = 2'd3;

    localparam logic [1:0] OPERATION_PAYLOAD = 2'd0;
    localparam logic [1:0] OPERATION_ADMIT = 2'd1;
    localparam logic [1:0] OPERATION_EXPIRE = 2'd2;
    localparam logic [1:0] OPERATION_COMPLETE = 2'd3;

    // bit i is the OR of value[i:0]
    function automatic logic [63:0] or_upto(input logic [63:0] value);
        logic [63:0] result;
        result = value;
        for (int step = 1; step < 64; step = step * 2) begin
            result = result | (result << step);
        end
        return result;
    endfunction

    function automatic logic [63:0] lowest_one(input logic [63:0] value);
        return value & ~(or_upto(value) << 1);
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
    // complete is indexed by the chunk index modulo 8. The chunks in the buffer lie in
    // [base, base + 8), and a payload's chunks at most five past the base, since the packer
    // holds no more than four payloads, so the bits never alias.
    logic [TAGS-1:0][5:0]      chunk;
    logic [TAGS-1:0][1:0]      kind;
    logic [TAGS-1:0]           size;
    logic [TAGS-1:0]           aligned;
    logic [TAGS-1:0]           at_last;
    logic [TAGS-1:0]           ended;
    logic [TAGS-1:0][SPAN-1:0] complete;

    // per-slot state
    logic [SLOTS-1:0]      slot_busy;
    logic [SLOTS-1:0]      slot_complete;
    logic [SLOTS-1:0]      slot_orphan;
    logic [SLOTS-1:0][5:0] slot_tag;
    logic [SLOTS-1:0][2:0] slot_position;
    logic [SLOTS-1:0]      slot_flip;

    // selection stage
    logic            select_valid;
    logic [1:0]      select_operation;
    logic [TAGS-1:0] select_grant;
    logic [TAGS-1:0] priority_mask;
    logic            select_payload;

    assign command_ended = ended;
    assign select_payload = select_valid && (select_operation == OPERATION_PAYLOAD);

    // readiness
    always_comb begin
        for (int t = 0; t < TAGS; t++) begin
            logic       spans;
            logic [2:0] second;
            logic       finishing;
            spans = (kind[t] == KIND_SPAN) && !at_last[t];
            second = chunk[t][2:0] + 3'd1;
            finishing = at_last[t] && ((kind[t] == KIND_HIGH) || (kind[t] == KIND_SPAN) || (size[t] && aligned[t]));
            command_ready[t] = command_live[t]
                             && !ended[t]
                             && complete[t][chunk[t][2:0]]
                             && (!spans || complete[t][second])
                             && (!finishing || end_room);
        end
    end

    // round-robin selection
    logic [TAGS-1:0] eligible;
    logic [TAGS-1:0] eligible_upper;
    logic [TAGS-1:0] grant;
    logic [TAGS-1:0] operation_grant;
    logic [3:0]      pipeline_entries;
    logic            select_now;

    always_comb begin
        operation_grant = '0;
        operation_grant[operation_tag] = 1'b1;
    end

    assign eligible = command_ready & ~(select_valid ? select_grant : '0);
    assign eligible_upper = eligible & priority_mask;
    assign grant = (|eligible_upper) ? lowest_one(eligible_upper) : lowest_one(eligible);
    assign pipeline_entries = {1'b0, packer_entries} + {3'b0, select_payload} + {3'b0, record_valid};
    assign select_now = (|eligible) && (pipeline_entries < 4'd4);

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            select_valid <= 1'b0;
            select_operation <= OPERATION_PAYLOAD;
            select_grant <= '0;
            priority_mask <= '0;
        end else begin
            select_valid <= operation_valid || select_now;
            select_operation <= operation_valid ? operation_kind : OPERATION_PAYLOAD;
            select_grant <= operation_valid ? operation_grant : grant;
            if (select_payload) begin
                priority_mask <= or_upto(select_grant) << 1;
            end
        end
    end

    // selected command
    logic [5:0] select_tag;
    logic [5:0] select_chunk;
    logic [1:0] select_kind;
    logic       select_size;
    logic       select_aligned;
    logic       select_at_last;
    logic [5:0] select_last_index;
    logic [SPAN-1:0] select_complete;

    always_comb begin
        select_chunk = '0;
        select_kind = '0;
        select_size = 1'b0;
        select_aligned = 1'b0;
        select_at_last = 1'b0;
        select_last_index = '0;
        select_complete = '0;
        for (int t = 0; t < TAGS; t++) begin
            select_complete = select_complete | (complete[t] & {SPAN{select_grant[t]}});
            select_chunk = select_chunk | (chunk[t] & {6{select_grant[t]}});
            select_kind = select_kind | (kind[t] & {2{select_grant[t]}});
            select_size = select_size | (size[t] & select_grant[t]);
            select_aligned = select_aligned | (aligned[t] & select_grant[t]);
            select_at_last = select_at_last | (at_last[t] & select_grant[t]);
            select_last_index = select_last_index | (last_index[t] & {6{select_grant[t]}});
        end
    end

    assign select_tag = encode(select_grant);
    assign context_select = select_valid && (select_operation != OPERATION_EXPIRE);
    assign context_write = select_valid && (select_operation == OPERATION_ADMIT);
    assign context_tag = select_tag;

    // slot match
    logic [SLOTS-1:0] owned;
    logic [SLOTS-1:0] match_first;
    logic [SLOTS-1:0] match_second;
    logic [2:0]       key_first;
    logic [2:0]       key_second;

    assign key_first = select_chunk[2:0];
    assign key_second = select_chunk[2:0] + 3'd1;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            owned[s] = slot_busy[s] && !slot_orphan[s] && (slot_tag[s] == select_tag);
            match_first[s] = owned[s] && (slot_position[s] == key_first);
            match_second[s] = owned[s] && (slot_position[s] == key_second);
        end
    end

    // advance
    logic [1:0] next_kind;
    logic       next_step;
    logic       next_at_last;
    logic       select_last;
    logic [5:0] select_remaining;

    always_comb begin
        case (select_kind)
            KIND_FIRST: begin
                next_kind = select_size ? KIND_SPAN : KIND_LOW;
                next_step = 1'b0;
            end
            KIND_LOW: begin
                if (select_size) begin
                    next_kind = KIND_LOW;
                    next_step = 1'b1;
                end else begin
                    next_kind = select_aligned ? KIND_HIGH : KIND_SPAN;
                    next_step = 1'b0;
                end
            end
            KIND_HIGH: begin
                next_kind = KIND_LOW;
                next_step = 1'b1;
            end
            default: begin
                next_kind = select_size ? KIND_SPAN : KIND_LOW;
                next_step = 1'b1;
            end
        endcase
        next_at_last = next_step ? (select_chunk + 6'd1 == select_last_index) : select_at_last;
        select_remaining = select_last_index - select_chunk;
        select_last = select_at_last
                    && ((select_kind == KIND_HIGH)
                     || (select_kind == KIND_SPAN)
                     || (select_size && select_aligned));
    end

    // payload record
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= select_payload;
        end
    end

    always_ff @(posedge clk_core) begin
        record_tag <= select_tag;
        record_slot0 <= encode(match_first);
        record_slot1 <= encode(match_second);
        record_flip0 <= |(match_first & slot_flip);
        record_flip1 <= |(match_second & slot_flip);
        record_chunk <= select_chunk;
        record_kind <= select_kind;
        record_size <= select_size;
        record_aligned <= select_aligned;
        record_last <= select_last;
        record_entering <= (select_remaining > 6'd1);
        record_last_index <= select_last_index;
    end

    // Entries of the packer's ended-command queue are reserved when a command's last payload
    // is scheduled or a timeout ends it. The room leaves two entries spare for decisions
    // that are already on their way.
    logic [3:0] end_free;

    assign end_room = (end_free > 4'd2);

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            end_free <= 4'(HOST_QUEUE_DEPTH);
        end else begin
            end_free <= end_free
                      - {3'b0, (select_payload && select_last) || expire_valid}
                      + {3'b0, end_take};
        end
    end

    // chunk completion lookup
    logic [5:0] done_tag;
    logic [2:0] done_position;
    logic       done_orphan;

    assign done_tag = slot_tag[chunk_done_slot];
    assign done_position = slot_position[chunk_done_slot];
    assign done_orphan = slot_orphan[chunk_done_slot];
    assign expire_valid = select_valid && (select_operation == OPERATION_EXPIRE);
    assign expire_complete = select_complete;

    // command state update
    logic [TAGS-1:0] sent_command;
    logic [TAGS-1:0] done_command;

    assign sent_command = decode(sent_tag, sent_valid);
    assign done_command = decode(done_tag, chunk_done && !done_orphan);

    always_ff @(posedge clk_core) begin
        for (int t = 0; t < TAGS; t++) begin
            logic            advance;
            logic [SPAN-1:0] complete_next;
            advance = select_payload && select_grant[t];
            complete_next = complete[t];
            if (sent_command[t]) begin
                complete_next[sent_position] = 1'b0;
            end
            if (done_command[t]) begin
                complete_next[done_position] = 1'b1;
            end
            if (expire_valid && select_grant[t]) begin
                complete_next = '0;
            end
            if (select_valid && (select_operation == OPERATION_ADMIT) && select_grant[t]) begin
                chunk[t] <= '0;
                kind[t] <= admit_aligned ? KIND_LOW : KIND_FIRST;
                size[t] <= admit_size;
                aligned[t] <= admit_aligned;
                at_last[t] <= admit_single;
                ended[t] <= 1'b0;
                complete[t] <= '0;
            end else begin
                if (advance) begin
                    kind[t] <= next_kind;
                    chunk[t] <= select_chunk + {5'b0, next_step};
                    at_last[t] <= next_at_last;
                    ended[t] <= select_last;
                end
                complete[t] <= complete_next;
            end
        end
    end

    // slot state update
    logic [SLOTS-1:0] expire_hit;
    logic [SLOTS-1:0] done_slot;
    logic [SLOTS-1:0] sent_slot_onehot;
    logic [SLOTS-1:0] orphan_slot;
    logic [5:0]       orphan_index;

    assign done_slot = decode(chunk_done_slot, chunk_done);
    assign sent_slot_onehot = decode(sent_slot, sent_valid);
    assign orphan_slot = decode(orphan_index, orphan_done);

    // An orphan's slot and credit are released in the cycle after its chunk_done. A chunk
    // that completes just as its command ends becomes such an orphan too, which keeps
    // chunk_done off the long paths of the timeout.
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            orphan_done <= 1'b0;
        end else begin
            orphan_done <= chunk_done && (done_orphan || (expire_valid && owned[chunk_done_slot]));
        end
    end

    always_ff @(posedge clk_core) begin
        orphan_index <= chunk_done_slot;
    end

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            expire_hit[s] = expire_valid && owned[s];
            release_mask[s] = orphan_slot[s]
                            || sent_slot_onehot[s]
                            || (expire_hit[s] && slot_complete[s]);
        end
        release_count = {3'b0, orphan_done}
                      + {3'b0, sent_valid}
                      + (expire_valid ? count_ones(expire_complete) : 4'd0);
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            slot_busy <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (assign_valid && assign_slot[s]) begin
                    slot_busy[s] <= 1'b1;
                end else if (orphan_slot[s] || sent_slot_onehot[s]) begin
                    slot_busy[s] <= 1'b0;
                end else if (expire_hit[s] && !done_slot[s]) begin
                    slot_busy[s] <= !slot_complete[s];
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (assign_valid && assign_slot[s]) begin
                slot_complete[s] <= 1'b0;
                slot_orphan[s] <= 1'b0;
            end else if (expire_hit[s]) begin
                slot_complete[s] <= 1'b0;
                slot_orphan[s] <= !slot_complete[s];
            end else if (done_slot[s]) begin
                slot_complete[s] <= !slot_orphan[s];
            end else if (sent_slot_onehot[s]) begin
                slot_complete[s] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (assign_valid && assign_slot[s]) begin
                slot_tag[s] <= assign_tag;
                slot_position[s] <= assign_position;
                slot_flip[s] <= assign_flip;
            end
        end
    end

    assign scan_busy = (select_valid && (select_tag == scan_tag))
                     || (record_valid && (record_tag == scan_tag));

endmodule
