// Command table: command port, admission, context macro, timeout and completions
// A command waits in the port register until the credit pool covers its window. Its
// admission, the end of a command by the timeout and the reading of a completion are
// operations that go through the tracker's selection stage, which owns the context
// macro port in the cycle after. A scanner visits one tag a cycle, ages commands that
// wait for a chunk, and starts both timeouts and completions, so every per-command
// lookup here shares the scanner's multiplexers.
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
    input  logic [5:0]           record_chunk,
    input  logic [1:0]           record_kind,
    input  logic                 record_size,
    input  logic                 record_aligned,
    input  logic [5:0]           record_last_index,
    input  logic                 context_select,
    input  logic                 context_write,
    input  logic [5:0]           context_tag,
    input  logic                 scan_busy,

    // packer
    input  logic                 end_valid,
    input  logic [5:0]           end_tag,

    // operations
    output logic                 operation_valid,
    output logic [1:0]           operation_kind,
    output logic [5:0]           operation_tag,
    output logic [5:0]           applied_tag,
    output logic                 admit_valid,
    output logic [2:0]           admit_credits,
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
    logic [TAGS-1:0]      pending;
    logic [TAGS-1:0]      pending_timeout;
    logic [TAGS-1:0][7:0] age;

    assign command_live = command_open & ~command_dead;

    // command port register
    logic        held;
    logic        requested;
    logic        ready;
    logic [63:0] word;

    assign cmd_ready = ready && !block_core;

    always_ff @(posedge clk_core) begin
        if (!held) begin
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
    logic        admit_request;
    logic        drop;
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
        admit_credits = (word_last > 6'd2) ? 3'd4 : 3'(word_last) + 3'd1;
        reserved = |word[63:CMD_RESERVED_LSB];
        busy = command_open[word_tag] || command_closing[word_tag];
        drop = held && !requested && (reserved || busy);
        admit_request = held
                      && !requested
                      && !reserved
                      && !busy
                      && (free_credits >= {4'b0, admit_credits});
        if (admit_aligned) begin
            cut = '0;
        end else if (word_size) begin
            cut = 9'd0 - word_offset;
        end else begin
            cut = {1'b0, 8'd0 - word_offset[7:0]};
        end
        cut_last = cut - 9'd1;
    end

    // timeout limit in age units of 64 << shift cycles
    logic [31:0] limit;
    logic [4:0]  shift;
    logic [4:0]  unit_shift;
    logic [7:0]  threshold;
    logic        enabled;
    logic [4:0]  highest;
    logic [31:0] unit_mask;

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
        threshold <= 8'(limit >> (6 + shift)) + {7'b0, |(limit & unit_mask)};
        enabled <= (limit != 32'd0);
        unit_shift <= shift;
    end

    // scanner
    logic [18:0] round;
    logic        tick;
    logic        visit_live;
    logic        visit_pending;
    logic        visit_timeout;
    logic [7:0]  visit_age;
    logic        waiting;
    logic        complete_request;
    logic        expire_request;
    logic        scan_issue;
    logic [2:0]  completion_credits;

    always_comb begin
        tick = ((32'(round) & ((32'd1 << unit_shift) - 32'd1)) == 32'd0);
        visit_live = command_live[scan_tag];
        visit_pending = pending[scan_tag];
        visit_timeout = pending_timeout[scan_tag];
        visit_age = age[scan_tag];
        waiting = visit_live
                && !command_ended[scan_tag]
                && !command_ready[scan_tag]
                && !scan_busy;
        complete_request = visit_pending && (completion_credits != 3'd0);
        expire_request = enabled
                       && waiting
                       && (visit_age >= threshold)
                       && !(accept_valid && (accept_tag == scan_tag));
        scan_issue = (complete_request || expire_request) && !admit_request;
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
            operation_valid <= admit_request || scan_issue;
            applied_valid <= operation_valid;
            build_valid <= applied_valid && (applied_kind == OPERATION_COMPLETE);
        end
    end

    always_ff @(posedge clk_core) begin
        if (admit_request) begin
            operation_kind <= OPERATION_ADMIT;
            operation_tag <= word_tag;
        end else begin
            operation_kind <= complete_request ? OPERATION_COMPLETE : OPERATION_EXPIRE;
            operation_tag <= scan_tag;
        end
        issued_timeout <= visit_timeout;
        applied_kind <= operation_kind;
        applied_tag <= operation_tag;
        applied_timeout <= issued_timeout;
        build_timeout <= applied_timeout;
        build_tag <= applied_tag;
    end

    assign admit_valid = applied_valid && (applied_kind == OPERATION_ADMIT);
    assign operation_expire = operation_valid && (operation_kind == OPERATION_EXPIRE);

    // command port handshake
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            held <= 1'b0;
            requested <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (held) begin
                if (drop || admit_valid) begin
                    held <= 1'b0;
                    requested <= 1'b0;
                    ready <= 1'b1;
                end else if (admit_request) begin
                    requested <= 1'b1;
                end
            end else begin
                held <= cmd_valid && cmd_ready;
                ready <= !(cmd_valid && cmd_ready);
            end
        end
    end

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

    // tags in the completion queue
    logic [5:0] release_tags [COMPLETION_QUEUE_DEPTH];
    logic [1:0] release_head;
    logic [1:0] release_tail;
    logic [5:0] release_tag;
    logic       complete_issue;

    assign release_tag = release_tags[release_head];
    assign complete_issue = scan_issue && complete_request;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            release_head <= '0;
            release_tail <= '0;
            completion_credits <= 3'(COMPLETION_QUEUE_DEPTH);
        end else begin
            if (completion_push) begin
                release_tail <= release_tail + 2'd1;
            end
            if (completion_credit) begin
                release_head <= release_head + 2'd1;
            end
            completion_credits <= completion_credits
                                - {2'b0, complete_issue}
                                + {2'b0, completion_credit};
        end
    end

    always_ff @(posedge clk_core) begin
        if (completion_push) begin
            release_tags[release_tail] <= completion_entry[5:0];
        end
    end

    // command state update
    logic [TAGS-1:0] releasing;
    logic [7:0]      age_next;
    logic            age_step;

    always_comb begin
        releasing = '0;
        releasing[release_tag] = completion_credit;
        age_step = waiting && tick && (visit_age != 8'hff);
        age_next = visit_age + 8'd1;
    end

    logic [TAGS-1:0] applied;
    logic [TAGS-1:0] visited;
    logic [TAGS-1:0] ended_now;
    logic [TAGS-1:0] accepted;

    assign applied = decode(applied_tag, 1'b1);
    assign visited = decode(scan_tag, 1'b1);
    assign ended_now = decode(end_tag, end_valid);
    assign accepted = decode(accept_tag, accept_valid);

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            command_open <= '0;
            command_dead <= '0;
            pending <= '0;
            scan_tag <= '0;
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
                    pending[t] <= 1'b0;
                end else begin
                    if (releasing[t]) begin
                        command_open[t] <= 1'b0;
                        command_dead[t] <= 1'b0;
                    end
                    if (expire_valid && applied[t]) begin
                        command_dead[t] <= 1'b1;
                        pending[t] <= 1'b1;
                    end else if (ended_now[t]) begin
                        pending[t] <= 1'b1;
                    end else if (complete_issue && visited[t]) begin
                        pending[t] <= 1'b0;
                    end
                end
            end
            scan_tag <= scan_tag + 6'd1;
            if (scan_tag == 6'd63) begin
                round <= round + 19'd1;
            end
            open_commands <= open_commands + {6'b0, admit_valid} - {6'b0, completion_credit};
            count_timeout <= expire_valid;
            count_reserved <= drop && reserved;
            count_tag_busy <= drop && !reserved;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int t = 0; t < TAGS; t++) begin
            if (expire_valid && applied[t]) begin
                pending_timeout[t] <= 1'b1;
            end else if (ended_now[t]) begin
                pending_timeout[t] <= 1'b0;
            end
            if (accepted[t] || (admit_valid && applied[t])) begin
                age[t] <= '0;
            end else if (visited[t] && age_step) begin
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
