// Command table: command port, admission, context macro, timeout and completions
// The command under cmd_valid is sampled, and cmd_ready rises once the credit pool covers
// its reserved pair, so the transfer admits it. The admission, the end of a command by the
// timeout and the reading of a completion are operations that go through the tracker's
// selection stage, which owns the context macro port in the cycle after. A scanner visits
// one tag a cycle and ages commands that wait for a chunk in units that follow the limit.
// It stays at a tag whose expiry meets an admission or a completion until the expiry goes,
// and completions are built in the order in which the packer hands over the ended commands.
module cra_command_table
    import cra_pkg::*;
(
    input  logic                 clk_core,
    input  logic                 reset_core,
    input  logic                 block_core,

    // command port
    input  logic                 cmd_valid,
    output logic                 cmd_ready,
    input  logic [63:0]          cmd_data,

    // completion queue
    output logic                 completion_push,
    output logic [127:0]         completion_entry,
    input  logic                 completion_credit,

    // configuration
    input  logic [31:0]          timeout_limit,

    // slot manager
    input  logic [6:0]           free_credits,
    input  logic [TAGS-1:0]      command_closing,
    input  logic                 accept_valid,
    input  logic [5:0]           accept_tag,

    // tracker
    input  logic [TAGS-1:0]      command_ready,
    input  logic [TAGS-1:0]      command_ended,
    input  logic                 expire_valid,
    input  logic                 end_room,
    input  logic [5:0]           record_chunk,
    input  logic [1:0]           record_kind,
    input  logic                 record_size,
    input  logic                 record_aligned,
    input  logic [5:0]           record_last_index,
    input  logic                 context_select,
    input  logic                 context_write,
    input  logic [5:0]           context_tag,
    input  logic                 scan_busy,

    // ended commands from the packer, in order
    input  logic                 end_valid,
    input  logic [5:0]           end_tag,
    input  logic                 end_timeout,
    output logic                 end_take,

    // operations
    output logic                 operation_valid,
    output logic [1:0]           operation_kind,
    output logic [5:0]           operation_tag,
    output logic [5:0]           applied_tag,
    output logic                 admit_valid,
    output logic                 admit_pending,
    output logic [1:0]           admit_credits,
    input  logic                 pool_take,
    output logic                 admit_size,
    output logic                 admit_aligned,
    output logic                 admit_single,
    output logic                 operation_expire,

    // command state
    output logic [TAGS-1:0]      command_open,
    output logic [TAGS-1:0]      command_dead,
    output logic [TAGS-1:0]      command_live,
    output logic [TAGS-1:0][5:0] last_index,
    output logic [5:0]           scan_tag,

    // context word for the packer
    output logic [23:0]          context_data,

    // status and events
    output logic                 count_tag_busy,
    output logic                 count_reserved,
    output logic                 count_timeout,
    output logic [6:0]           open_commands
);

    localparam logic [1:0] KIND_FIRST = 2'd0;
    localparam logic [1:0] KIND_LOW = 2'd1;
    localparam logic [1:0] KIND_HIGH = 2'd2;

    localparam logic [1:0] OPERATION_ADMIT = 2'd1;
    localparam logic [1:0] OPERATION_EXPIRE = 2'd2;
    localparam logic [1:0] OPERATION_COMPLETE = 2'd3;

    function automatic logic [63:0] decode(input logic [5:0] index, input logic enable);
        return 64'(enable) << index;
    endfunction

    // per-command state
    logic [TAGS-1:0][7:0] age;

    assign command_live = command_open & ~command_dead;

    // Command port: the word under cmd_valid is sampled while no decision is pending, and
    // cmd_ready rises when the command can be admitted, or dropped for reserved bits. The
    // tag is checked at the transfer itself, and pool and tags settle before the next
    // decision because an admission in the operation pipeline holds the sampling.
    logic        sampled;
    logic        ready;
    logic [63:0] word;
    logic        transfer;
    logic        admitting;
    logic        admit_request;
    logic        drop;

    assign cmd_ready = ready && !block_core;
    assign transfer = cmd_valid && cmd_ready;

    always_ff @(posedge clk_core) begin
        if (!ready && !admitting) begin
            word <= cmd_data;
        end
    end

    // admission check
    logic [5:0]  word_tag;
    logic [5:0]  word_last;
    logic [8:0]  word_offset;
    logic        word_size;
    logic        reserved;
    logic        busy;
    logic        acceptable;
    logic [8:0]  cut;
    logic [8:0]  cut_last;

    always_comb begin
        word_tag = word[CMD_TAG_LSB +: 6];
        word_last = word[CMD_LAST_INDEX_LSB +: 6];
        word_offset = word[CMD_OFFSET_LSB +: 9];
        word_size = word[CMD_SIZE_BIT];
        admit_size = word_size;
        admit_aligned = word_size ? (word_offset == 9'd0) : (word_offset[7:0] == 8'd0);
        admit_single = (word_last == 6'd0);
        admit_credits = (word_last == 6'd0) ? 2'd1 : 2'd2;
        reserved = |word[63:CMD_RESERVED_LSB];
        busy = command_open[word_tag] || command_closing[word_tag];
        acceptable = sampled && !admitting
                     && (reserved || (free_credits >= 7'(ADMIT_RESERVE) + {5'b0, admit_credits}));
        admit_request = transfer && !reserved && !busy;
        drop = transfer && (reserved || busy);
        if (admit_aligned) begin
            cut = '0;
        end else if (word_size) begin
            cut = 9'd0 - word_offset;
        end else begin
            cut = {1'b0, 8'd0 - word_offset[7:0]};
        end
        cut_last = cut - 9'd1;
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            sampled <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (transfer) begin
                sampled <= 1'b0;
            end else if (!ready && !admitting) begin
                sampled <= cmd_valid;
            end
            ready <= ready ? !transfer : (acceptable && !pool_take);
        end
    end

    // From the decision to the admission the command's credits are promised, and a chunk
    // that takes a pool credit in the decision cycle itself makes the command decide again.
    assign admit_pending = (ready && !reserved) || admitting;

    // timeout limit in age units of 64 << shift cycles
    logic [31:0] limit;
    logic [4:0]  shift;
    logic [4:0]  unit_shift;
    logic [7:0]  threshold;
    logic        enabled;
    logic [4:0]  highest;
    logic [31:0] unit_mask;
    logic        rescale;
    logic        rescale_coarser;
    logic [4:0]  rescale_distance;

    always_comb begin
        highest = '0;
        for (int b = 0; b < 32; b++) begin
            if (timeout_limit[b]) begin
                highest = 5'(b);
            end
        end
        unit_mask = (32'd64 << shift) - 32'd1;
    end

    always_ff @(posedge clk_core) begin
        limit <= timeout_limit;
        shift <= (highest > 5'd12) ? highest - 5'd12 : 5'd0;
    end

    // A new limit is taken at the start of a scanner round, so that every age is converted
    // to a new unit at its visit in that round and no age is read in the wrong unit. It is
    // also taken throughout a reset, which holds the scanner at tag 0, so that no command
    // after the reset meets a limit from before it or from power-up.
    logic scan_hold;

    always_ff @(posedge clk_core) begin
        if (reset_core || ((scan_tag == 6'd63) && !scan_hold)) begin
            threshold <= 8'(limit >> (6 + shift)) + {7'b0, |(limit & unit_mask)};
            enabled <= (limit != 32'd0);
            unit_shift <= shift;
            rescale <= !reset_core && (shift != unit_shift);
            rescale_coarser <= (shift > unit_shift);
            rescale_distance <= (shift > unit_shift) ? shift - unit_shift : unit_shift - shift;
        end
    end

    // scanner, and the choice of the next operation
    logic [18:0] round;
    logic        tick;
    logic        visit_live;
    logic [7:0]  visit_age;
    logic        waiting;
    logic        visit_step;
    logic [7:0]  expire_bound;
    logic        complete_request;
    logic        expire_request;
    logic        expire_issue;
    logic        scan_stay;
    logic [2:0]  completion_credits;

    always_comb begin
        tick = ((32'(round) & ((32'd1 << unit_shift) - 32'd1)) == 32'd0);
        visit_step = tick && !scan_hold;
        visit_live = command_live[scan_tag];
        visit_age = age[scan_tag];
        waiting = visit_live
                && !command_ended[scan_tag]
                && !command_ready[scan_tag]
                && !scan_busy;
        // A completion waits while the scanner stays at a tag. Admissions never come in
        // consecutive cycles, so an expiry that lost its cycle goes within two.
        complete_request = end_valid && (completion_credits != 3'd0) && !scan_hold;
        // An age can step one cycle after it was set to 0, so a command ends once its age
        // has passed the rounded-up limit. The visit whose step takes the age past it counts,
        // so the command ends there or at any later visit, but not while its age is being
        // converted.
        expire_bound = visit_step ? threshold - 8'd1 : threshold;
        expire_request = enabled
                       && waiting
                       && end_room
                       && !rescale
                       && (visit_age > expire_bound)
                       && !(accept_valid && (accept_tag == scan_tag));
        end_take = complete_request && !admit_request;
        expire_issue = expire_request && !admit_request && !complete_request;
        scan_stay = expire_request && !expire_issue;
    end

    // operation pipeline: issue, apply, completion build
    logic       applied_valid;
    logic [1:0] applied_kind;
    logic       issued_timeout;
    logic       applied_timeout;
    logic       build_valid;
    logic       build_timeout;
    logic [5:0] build_tag;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            operation_valid <= 1'b0;
            applied_valid <= 1'b0;
            build_valid <= 1'b0;
        end else begin
            operation_valid <= admit_request || end_take || expire_issue;
            applied_valid <= operation_valid;
            build_valid <= applied_valid && (applied_kind == OPERATION_COMPLETE);
        end
    end

    always_ff @(posedge clk_core) begin
        if (admit_request) begin
            operation_kind <= OPERATION_ADMIT;
            operation_tag <= word_tag;
        end else if (complete_request) begin
            operation_kind <= OPERATION_COMPLETE;
            operation_tag <= end_tag;
        end else begin
            operation_kind <= OPERATION_EXPIRE;
            operation_tag <= scan_tag;
        end
        issued_timeout <= end_timeout;
        applied_kind <= operation_kind;
        applied_tag <= operation_tag;
        applied_timeout <= issued_timeout;
        build_timeout <= applied_timeout;
        build_tag <= applied_tag;
    end

    assign admit_valid = applied_valid && (applied_kind == OPERATION_ADMIT);
    assign admitting = (operation_valid && (operation_kind == OPERATION_ADMIT)) || admit_valid;
    assign operation_expire = operation_valid && (operation_kind == OPERATION_EXPIRE);

    // context macro
    logic [27:0] macro_read;

    cra_sram_64x28 u_context (
        .clk        (clk_core),
        .select     (context_select),
        .write      (context_write),
        .address    (context_tag),
        .write_data ({4'b0, cut_last, cut, word_offset[5:0]}),
        .read_data  (macro_read)
    );

    assign context_data = macro_read[23:0];

    // completion entry
    logic [8:0]  build_cut;
    logic [8:0]  start_offset;
    logic [6:0]  chunks;
    logic [15:0] bytes;

    always_comb begin
        build_cut = macro_read[14:6];
        case (record_kind)
            KIND_FIRST: start_offset = '0;
            KIND_LOW: start_offset = record_aligned ? 9'd0 : build_cut;
            KIND_HIGH: start_offset = 9'd256;
            default: start_offset = record_size ? build_cut : {1'b1, build_cut[7:0]};
        endcase
        if (build_timeout) begin
            chunks = {1'b0, record_chunk};
            bytes = {1'b0, record_chunk, start_offset};
        end else begin
            chunks = {1'b0, record_last_index} + 7'd1;
            bytes = {chunks, 9'd0};
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            completion_push <= 1'b0;
        end else begin
            completion_push <= build_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        completion_entry <= {96'b0, bytes, 1'b0, chunks, build_timeout ? STATUS_TIMEOUT : STATUS_DONE, build_tag};
    end

    // completion credits
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            completion_credits <= 3'(COMPLETION_QUEUE_DEPTH);
        end else begin
            completion_credits <= completion_credits
                                - {2'b0, end_take}
                                + {2'b0, completion_credit};
        end
    end

    // command state update
    logic [TAGS-1:0] releasing;
    logic [7:0]      age_next;
    logic            age_step;
    logic            age_write;
    logic [7:0]      age_base;
    logic [15:0]     age_finer;
    logic [7:0]      age_rescaled;

    // The tag is released once its entry is in the completion queue, which is no later
    // than the cycle the entry is offered.
    always_comb begin
        releasing = '0;
        releasing[completion_entry[5:0]] = completion_push;
        age_step = waiting && visit_step && (visit_age != 8'hff);
        age_write = age_step || (rescale && !scan_hold);
        age_next = rescale ? age_rescaled : visit_age + 8'd1;
    end

    // Age conversion to a new unit. One old unit is dropped first because the age may have
    // stepped as soon as it was set, and the rest is rounded down, so a converted age never
    // counts more than the command has waited.
    always_comb begin
        age_base = (visit_age == 8'd0) ? 8'd0 : visit_age - 8'd1;
        age_finer = {8'd0, age_base} << rescale_distance[2:0];
        if (rescale_coarser) begin
            age_rescaled = age_base >> rescale_distance;
        end else if ((age_base != 8'd0) && ((rescale_distance > 5'd7) || (age_finer[15:8] != 8'd0))) begin
            age_rescaled = 8'hff;
        end else begin
            age_rescaled = age_finer[7:0];
        end
    end

    logic [TAGS-1:0] applied;
    logic [TAGS-1:0] visited;
    logic [TAGS-1:0] accepted;

    assign applied = decode(applied_tag, 1'b1);
    assign visited = decode(scan_tag, 1'b1);
    assign accepted = decode(accept_tag, accept_valid);

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            command_open <= '0;
            command_dead <= '0;
            scan_tag <= '0;
            scan_hold <= 1'b0;
            round <= '0;
            open_commands <= '0;
            count_timeout <= 1'b0;
            count_reserved <= 1'b0;
            count_tag_busy <= 1'b0;
        end else begin
            for (int t = 0; t < TAGS; t++) begin
                if (admit_valid && applied[t]) begin
                    command_open[t] <= 1'b1;
                    command_dead[t] <= 1'b0;
                end else begin
                    if (releasing[t]) begin
                        command_open[t] <= 1'b0;
                        command_dead[t] <= 1'b0;
                    end
                    if (expire_valid && applied[t]) begin
                        command_dead[t] <= 1'b1;
                    end
                end
            end
            // The scanner stays at a tag whose expiry lost the cycle, and the visit's step,
            // conversion and round count take effect in its first cycle there only.
            scan_tag <= scan_stay ? scan_tag : scan_tag + 6'd1;
            scan_hold <= scan_stay;
            if ((scan_tag == 6'd63) && !scan_hold) begin
                round <= round + 19'd1;
            end
            open_commands <= open_commands + {6'b0, admit_valid} - {6'b0, completion_push};
            count_timeout <= expire_valid;
            count_reserved <= drop && reserved;
            count_tag_busy <= drop && !reserved;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int t = 0; t < TAGS; t++) begin
            if (accepted[t] || (admit_valid && applied[t])) begin
                age[t] <= '0;
            end else if (visited[t] && age_write) begin
                age[t] <= age_next;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int t = 0; t < TAGS; t++) begin
            if (admit_valid && applied[t]) begin
                last_index[t] <= word_last;
            end
        end
    end

endmodule
