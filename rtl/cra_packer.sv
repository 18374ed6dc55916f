// Packer: reads each scheduled payload from the chunk buffer and builds host lines
// A payload record and its context word become an entry that gives the beats to read
// and the lane flags of each beat. One beat is issued a cycle while host queue credits
// cover the lines it completes. Four cycles later its data is rotated to the host lanes
// and merged into the line register, which is the host queue's input, with a carry
// register for the lanes that spill into the next line.
module cra_packer
    import cra_pkg::*;
(
    input  logic         clk_core,
    input  logic         reset_core,

    // payload record from the tracker and its context word
    input  logic         record_valid,
    input  logic [5:0]   record_tag,
    input  logic [5:0]   record_slot0,
    input  logic [5:0]   record_slot1,
    input  logic         record_flip0,
    input  logic         record_flip1,
    input  logic [5:0]   record_chunk,
    input  logic [1:0]   record_kind,
    input  logic         record_size,
    input  logic         record_aligned,
    input  logic         record_last,
    input  logic         record_entering,
    input  logic [23:0]  context_data,
    output logic [2:0]   entries,

    // chunk buffer
    output logic         read_valid,
    output logic [5:0]   read_slot,
    output logic [3:0]   read_beat,
    output logic [1:0]   read_bank,
    input  logic         read_data_valid,
    input  logic [255:0] read_data,

    // host queue
    output logic         host_push,
    output logic [511:0] host_line,
    output logic [63:0]  host_line_keep,
    output logic [5:0]   host_line_tag,
    output logic [14:0]  host_line_addr,
    output logic         host_line_sop,
    output logic         host_line_eop,
    input  logic         host_credit,

    // chunk sent in full
    output logic         sent_valid,
    output logic [5:0]   sent_tag,
    output logic [5:0]   sent_slot,
    output logic [2:0]   sent_position,
    output logic         sent_entering,

    // ended commands, once their lines have left
    input  logic         expire_valid,
    input  logic [5:0]   expire_tag,
    output logic         end_valid,
    output logic [5:0]   end_tag,
    output logic         end_timeout,
    input  logic         end_take,

    // timeout scanner query
    input  logic [5:0]   scan_tag,
    output logic         scan_busy
);

    localparam logic [1:0] KIND_FIRST = 2'd0;
    localparam logic [1:0] KIND_LOW = 2'd1;
    localparam logic [1:0] KIND_HIGH = 2'd2;
    localparam int QUEUE_DEPTH = 3;
    localparam int END_DEPTH = HOST_QUEUE_DEPTH;

    typedef struct packed {
        logic [4:0]  last_beat;
        logic        start_whole;
        logic [5:0]  rotation;
        logic        rotation_partial;
        logic [4:0]  rotation_less_one;
        logic        end_wrap;
        logic [4:0]  end_lane;
    } lanes_t;

    typedef struct packed {
        logic [5:0]  tag;
        logic [5:0]  slot0;
        logic [5:0]  slot1;
        logic        flip0;
        logic        flip1;
        logic [14:0] address;
        logic        frees;
        logic        entering;
        logic [2:0]  position;
        logic        command_last;
    } payload_t;

    typedef struct packed {
        payload_t    payload;
        lanes_t      lanes;
    } entry_t;

    typedef struct packed {
        logic [5:0]  lane_first;
        logic [5:0]  lane_last;
        logic        crossing;
        logic        completes;
        logic        first;
        logic        last;
        logic        command_last;
        logic [4:0]  rotation;
        logic [5:0]  tag;
        logic [14:0] address;
    } token_t;

    // payload geometry
    logic [5:0]  context_rotation;
    logic [8:0]  context_cut;
    logic [8:0]  context_cut_last;
    logic [8:0]  start_offset;
    logic [9:0]  last_offset;
    logic [5:0]  end_sum;
    entry_t      incoming;
    logic [3:0]  incoming_first_beat;

    assign context_rotation = context_data[5:0];
    assign context_cut = context_data[14:6];
    assign context_cut_last = context_data[23:15];

    always_comb begin
        case (record_kind)
            KIND_FIRST: begin
                start_offset = '0;
                last_offset = {1'b0, context_cut_last};
            end
            KIND_LOW: begin
                start_offset = record_aligned ? 9'd0 : context_cut;
                if (record_size) begin
                    last_offset = 10'd511;
                end else if (record_aligned) begin
                    last_offset = 10'd255;
                end else begin
                    last_offset = {2'b01, context_cut_last[7:0]};
                end
            end
            KIND_HIGH: begin
                start_offset = 9'd256;
                last_offset = 10'd511;
            end
            default: begin
                start_offset = record_size ? context_cut : {1'b1, context_cut[7:0]};
                last_offset = record_last ? 10'd511 : {1'b1, context_cut_last};
            end
        endcase
        end_sum = {1'b0, context_rotation[4:0]} + {1'b0, last_offset[4:0]};
        incoming_first_beat = start_offset[8:5];
        incoming.payload.tag = record_tag;
        incoming.payload.slot0 = record_slot0;
        incoming.payload.slot1 = record_slot1;
        incoming.payload.flip0 = record_flip0;
        incoming.payload.flip1 = record_flip1;
        incoming.payload.address = {record_chunk, start_offset};
        incoming.payload.frees = last_offset[9] || (last_offset[8:0] == 9'd511);
        incoming.payload.entering = record_entering;
        incoming.payload.position = record_chunk[2:0];
        incoming.payload.command_last = record_last;
        incoming.lanes.last_beat = last_offset[9:5];
        incoming.lanes.start_whole = (start_offset[4:0] == 5'd0);
        incoming.lanes.rotation = context_rotation;
        incoming.lanes.rotation_partial = (context_rotation[4:0] != 5'd0);
        incoming.lanes.rotation_less_one = context_rotation[4:0] - 5'd1;
        incoming.lanes.end_wrap = end_sum[5];
        incoming.lanes.end_lane = end_sum[4:0];
    end

    // entry queue behind the current payload
    entry_t                        queue [QUEUE_DEPTH];
    logic [3:0]                    queue_first_beat [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0]        queue_valid;
    logic [1:0]                    queue_head;
    logic [1:0]                    queue_tail;
    logic [1:0]                    queue_count;
    entry_t                        current;
    logic                          current_valid;
    logic [4:0]                    beat;
    logic                          at_first;
    logic [3:0]                    credits;
    token_t                        tokens [READ_LATENCY + 1];
    logic [READ_LATENCY:0]         token_valid;

    typedef struct packed {
        logic       last;
        logic [5:0] lane_first;
        logic [5:0] lane_last;
        logic       crossing;
        logic       completes;
        logic [4:0] rotation;
    } flags_t;

    // lanes of a beat
    function automatic flags_t beat_flags(input lanes_t lanes, input logic [4:0] index, input logic first);
        flags_t     flags;
        logic       half;
        logic       whole;
        half = lanes.rotation[5] ^ index[0];
        whole = !first || lanes.start_whole;
        flags.last = (index == lanes.last_beat);
        flags.lane_first = whole ? {half, lanes.rotation[4:0]} : 6'd0;
        if (flags.last) begin
            flags.lane_last = {half ^ lanes.end_wrap, lanes.end_lane};
            flags.crossing = whole && half && lanes.end_wrap;
        end else begin
            flags.lane_last = {half ^ lanes.rotation_partial, lanes.rotation_less_one};
            flags.crossing = whole && half && lanes.rotation_partial;
        end
        flags.completes = flags.crossing || (flags.lane_last == 6'd63) || flags.last;
        flags.rotation = lanes.rotation[4:0];
        return flags;
    endfunction

    // host lines that a beat completes
    function automatic logic [1:0] line_count(input logic last, input logic crossing, input logic completes);
        return {last && crossing, completes && !(last && crossing)};
    endfunction

    // The beat to issue comes from the current payload, or, when the packer is idle, it is
    // the first beat of the payload arriving from the geometry stage, which saves a cycle
    // of release latency. So that nothing but the request and its token hangs on the
    // context word, that first beat waits for two credits, the most lines one beat can
    // complete, takes no direct beat in the next cycle, and its lines leave the credit
    // count one cycle late. The beat after it sees the credits less those lines.
    flags_t     current_flags;
    flags_t     incoming_flags;
    flags_t     flags;
    logic [1:0] current_lines;
    logic [1:0] direct_lines;
    logic [3:0] spare_credits;
    payload_t   issuing;
    logic [4:0] issue_beat;
    logic       issue_first;
    logic       bubble;
    logic       direct_fired;
    logic       fire;

    assign current_flags = beat_flags(current.lanes, beat, at_first);
    assign incoming_flags = beat_flags(incoming.lanes, {1'b0, incoming_first_beat}, 1'b1);
    assign flags = current_valid ? current_flags : incoming_flags;
    assign issuing = current_valid ? current.payload : incoming.payload;
    assign issue_beat = current_valid ? beat : {1'b0, incoming_first_beat};
    assign issue_first = current_valid ? at_first : 1'b1;
    assign current_lines = line_count(current_flags.last, current_flags.crossing, current_flags.completes);
    assign direct_lines = line_count(tokens[0].last, tokens[0].crossing, tokens[0].completes);
    assign spare_credits = direct_fired ? credits - {2'b0, direct_lines} : credits;

    always_comb begin
        // the beat issued last cycle completes two lines: leave the carry line its push
        bubble = read_valid && tokens[0].last && tokens[0].crossing;
        if (current_valid) begin
            fire = !bubble && (spare_credits >= {2'b0, current_lines});
        end else begin
            fire = record_valid && !bubble && !direct_fired && (credits >= 4'd2);
        end
    end

    // payload hand-over
    logic from_queue;
    logic queue_push;
    logic queue_pop;

    assign from_queue = (queue_count != 2'd0);
    assign queue_pop = current_valid && fire && current_flags.last && from_queue;
    assign queue_push = record_valid && current_valid && !(fire && current_flags.last && !from_queue);
    assign entries = {1'b0, queue_count} + {2'b0, current_valid};

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
            queue_valid <= '0;
            current_valid <= 1'b0;
            beat <= '0;
            at_first <= 1'b0;
            direct_fired <= 1'b0;
            credits <= 4'(HOST_QUEUE_DEPTH);
        end else begin
            if (queue_push) begin
                queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (queue_push && (queue_tail == 2'(i))) begin
                    queue_valid[i] <= 1'b1;
                end else if (queue_pop && (queue_head == 2'(i))) begin
                    queue_valid[i] <= 1'b0;
                end
            end
            if (current_valid) begin
                if (fire && current_flags.last) begin
                    current_valid <= from_queue || record_valid;
                    beat <= {1'b0, from_queue ? queue_first_beat[queue_head] : incoming_first_beat};
                    at_first <= 1'b1;
                end else if (fire) begin
                    beat <= beat + 5'd1;
                    at_first <= 1'b0;
                end
            end else if (record_valid) begin
                current_valid <= !(fire && incoming_flags.last);
                beat <= {1'b0, incoming_first_beat} + {4'b0, fire};
                at_first <= !fire;
            end
            direct_fired <= fire && !current_valid;
            credits <= credits
                     - ((fire && current_valid) ? {2'b0, current_lines} : 4'd0)
                     - (direct_fired ? {2'b0, direct_lines} : 4'd0)
                     + {3'b0, host_credit};
        end
    end

    always_ff @(posedge clk_core) begin
        if (queue_push) begin
            queue[queue_tail] <= incoming;
            queue_first_beat[queue_tail] <= incoming_first_beat;
        end
        if (current_valid && fire && current_flags.last && from_queue) begin
            current <= queue[queue_head];
        end else if (!current_valid || (fire && current_flags.last)) begin
            current <= incoming;
        end
    end

    // read request and beat tokens

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            read_valid <= 1'b0;
            sent_valid <= 1'b0;
            token_valid <= '0;
        end else begin
            read_valid <= fire;
            sent_valid <= fire && issuing.frees && (issue_beat == 5'd15);
            token_valid <= {token_valid[READ_LATENCY-1:0], fire};
        end
    end

    always_ff @(posedge clk_core) begin
        read_slot <= issue_beat[4] ? issuing.slot1 : issuing.slot0;
        read_beat <= issue_beat[3:0];
        read_bank <= issue_beat[1:0] + {issue_beat[4] ? issuing.flip1 : issuing.flip0, 1'b0};
        sent_tag <= issuing.tag;
        sent_slot <= issuing.slot0;
        sent_position <= issuing.position;
        sent_entering <= issuing.entering;
        tokens[0].lane_first <= flags.lane_first;
        tokens[0].lane_last <= flags.lane_last;
        tokens[0].crossing <= flags.crossing;
        tokens[0].completes <= flags.completes;
        tokens[0].first <= issue_first;
        tokens[0].last <= flags.last;
        tokens[0].command_last <= flags.last && issuing.command_last;
        tokens[0].rotation <= flags.rotation;
        tokens[0].tag <= issuing.tag;
        tokens[0].address <= issuing.address;
        for (int stage = 1; stage <= READ_LATENCY; stage++) begin
            tokens[stage] <= tokens[stage - 1];
        end
    end

    // rotation to the host lanes
    token_t         arrival;
    logic [255:0]   rotated;
    logic [63:0]    lower_mask;
    logic [31:0]    upper_mask;

    assign arrival = tokens[READ_LATENCY];

    always_comb begin
        rotated = read_data;
        for (int step = 0; step < 5; step++) begin
            if (arrival.rotation[step]) begin
                rotated = (rotated << (8 << step)) | (rotated >> (256 - (8 << step)));
            end
        end
        for (int lane = 0; lane < 64; lane++) begin
            logic from_first;
            logic upto_last;
            from_first = (6'(lane) >= arrival.lane_first);
            upto_last = (6'(lane) <= arrival.lane_last);
            lower_mask[lane] = read_data_valid && from_first && (arrival.crossing || upto_last);
            if (lane < 32) begin
                upper_mask[lane] = read_data_valid && arrival.crossing && upto_last;
            end
        end
    end

    // line assembly
    logic [255:0] carry_data;
    logic [31:0]  carry_keep;
    logic         carry_full;
    logic         carry_eop;
    logic         carry_end;
    logic         line_end;
    logic [511:0] base_data;
    logic [63:0]  base_keep;
    logic         arrival_completes;

    assign base_data = host_push ? {host_line[511:256], carry_data} : host_line;
    assign base_keep = host_push ? {32'b0, carry_keep} : host_line_keep;
    assign arrival_completes = read_data_valid && arrival.completes;

    always_ff @(posedge clk_core) begin
        for (int lane = 0; lane < 64; lane++) begin
            host_line[lane * 8 +: 8] <= lower_mask[lane] ? rotated[(lane % 32) * 8 +: 8]
                                                         : base_data[lane * 8 +: 8];
        end
        if (read_data_valid) begin
            host_line_tag <= arrival.tag;
        end
        if (read_data_valid && arrival.first) begin
            host_line_addr <= arrival.address;
        end
        if (arrival_completes) begin
            carry_data <= rotated;
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            host_push <= 1'b0;
            host_line_keep <= '0;
            host_line_sop <= 1'b0;
            host_line_eop <= 1'b0;
            line_end <= 1'b0;
            carry_keep <= '0;
            carry_full <= 1'b0;
            carry_eop <= 1'b0;
            carry_end <= 1'b0;
        end else begin
            host_push <= arrival_completes || (host_push && carry_full);
            host_line_keep <= lower_mask | base_keep;
            host_line_sop <= (read_data_valid && arrival.first) || (!host_push && host_line_sop);
            if (read_data_valid) begin
                host_line_eop <= arrival.last && !arrival.crossing;
                line_end <= arrival.command_last && !arrival.crossing;
            end else if (host_push) begin
                host_line_eop <= carry_eop;
                line_end <= carry_end;
            end
            if (arrival_completes) begin
                carry_keep <= upper_mask;
                carry_full <= arrival.last && arrival.crossing;
                carry_eop <= arrival.last && arrival.crossing;
                carry_end <= arrival.command_last && arrival.crossing;
            end else if (host_push) begin
                carry_keep <= '0;
                carry_full <= 1'b0;
            end
        end
    end

    // Ended commands queue in the order they ended: a command at the push of its last line,
    // a timed-out one when the tracker ends it. Each waits until the host has accepted every
    // line pushed before it, which the line count tells from the credits. The tracker
    // reserves an entry for every command it lets end, so the queue cannot overflow.
    logic [5:0] end_tags [END_DEPTH];
    logic       end_timeouts [END_DEPTH];
    logic [3:0] end_numbers [END_DEPTH];
    logic [END_DEPTH-1:0] end_released;
    logic [2:0] end_head;
    logic [2:0] end_tail;
    logic [3:0] end_count;
    logic [3:0] push_number;
    logic [3:0] credit_number;
    logic       line_end_push;
    logic [3:0] pushed_lines;

    assign line_end_push = host_push && line_end;
    assign pushed_lines = push_number + {3'b0, host_push};
    assign end_valid = (end_count != 4'd0) && end_released[end_head];
    assign end_tag = end_tags[end_head];
    assign end_timeout = end_timeouts[end_head];

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            end_head <= '0;
            end_tail <= '0;
            end_count <= '0;
            push_number <= '0;
            credit_number <= '0;
        end else begin
            push_number <= pushed_lines;
            if (host_credit) begin
                credit_number <= credit_number + 4'd1;
            end
            end_tail <= end_tail + {2'b0, line_end_push} + {2'b0, expire_valid};
            if (end_take) begin
                end_head <= end_head + 3'd1;
            end
            end_count <= end_count + {3'b0, line_end_push} + {3'b0, expire_valid} - {3'b0, end_take};
        end
    end

    always_ff @(posedge clk_core) begin
        for (int i = 0; i < END_DEPTH; i++) begin
            logic line_slot;
            logic expire_slot;
            line_slot = line_end_push && (end_tail == 3'(i));
            expire_slot = expire_valid && (end_tail + {2'b0, line_end_push} == 3'(i));
            if (line_slot) begin
                end_tags[i] <= host_line_tag;
                end_timeouts[i] <= 1'b0;
                end_numbers[i] <= pushed_lines;
                end_released[i] <= 1'b0;
            end else if (expire_slot) begin
                end_tags[i] <= expire_tag;
                end_timeouts[i] <= 1'b1;
                end_numbers[i] <= pushed_lines;
                end_released[i] <= (pushed_lines == credit_number);
            end else if (end_numbers[i] == credit_number) begin
                end_released[i] <= 1'b1;
            end
        end
    end

    // A command stays busy for the scanner until its last line is pushed, and not only
    // while the packer holds its payload, because a timeout counts only the lines already
    // pushed when it ends the command. The carry line is pushed in the cycle after the
    // line register's, with host_push still set, so the push term covers it as well.
    always_comb begin
        scan_busy = current_valid && (current.payload.tag == scan_tag);
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            scan_busy = scan_busy || (queue_valid[i] && (queue[i].payload.tag == scan_tag));
        end
        for (int stage = 0; stage <= READ_LATENCY; stage++) begin
            scan_busy = scan_busy || (token_valid[stage] && (tokens[stage].tag == scan_tag));
        end
        scan_busy = scan_busy || (host_push && (host_line_tag == scan_tag));
    end

endmodule
