`timescale 1ns/1ps
// Unit testbench of the core control, with models of its neighbours
module cra_core_tb;
    import cra_pkg::*;

    localparam int MAX_COMMANDS = 4096;
    localparam int MEASURE_WINDOW = 16384;

    // clock and edge count
    logic clk_core = 1'b0;
    int   now = 0;

    always #0.5 clk_core = ~clk_core;

    // device under test
    logic                 reset_core;
    logic                 block_core;
    logic                 cmd_valid;
    logic                 cmd_ready;
    logic [63:0]          cmd_data;
    logic [7:0]           hdr_req;
    logic [7:0][5:0]      hdr_tag;
    logic [7:0][5:0]      hdr_index;
    logic [7:0]           hdr_flip;
    logic [7:0]           hdr_ack;
    logic [7:0]           hdr_accept;
    logic [7:0][5:0]      hdr_slot;
    logic                 chunk_done;
    logic [5:0]           chunk_done_slot;
    logic                 read_valid;
    logic [5:0]           read_slot;
    logic [3:0]           read_beat;
    logic [1:0]           read_bank;
    logic                 read_data_valid;
    logic [255:0]         read_data;
    logic                 host_push;
    logic [511:0]         host_line;
    logic [63:0]          host_line_keep;
    logic [5:0]           host_line_tag;
    logic [14:0]          host_line_addr;
    logic                 host_line_sop;
    logic                 host_line_eop;
    logic                 host_credit;
    logic                 completion_push;
    logic [127:0]         completion_entry;
    logic                 completion_credit;
    logic [31:0]          timeout_limit;
    logic                 tag_clear_valid;
    logic [5:0]           tag_clear_tag;
    logic                 count_unknown_tag;
    logic                 count_index_range;
    logic                 count_repeat;
    logic                 count_late;
    logic                 count_tag_busy;
    logic                 count_reserved;
    logic                 count_timeout;
    logic [6:0]           free_slots;
    logic [6:0]           free_credits;
    logic [6:0]           open_commands;

    cra_core dut (.*);

    // run settings
    string test;
    int    seed;
    int    errors = 0;
    int    host_ready_percent = 100;
    int    completion_ready_percent = 100;
    int    write_delay_min = 16;
    int    write_delay_max = 48;
    bit    auto_source = 1'b0;
    bit    host_stalls = 1'b0;
    int    host_stall_end = 0;
    int    host_spacing = 0;
    int    host_next_take = 0;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH ERROR at edge %0d: %s", now, message);
        $display("  event counters %0d %0d %0d %0d %0d %0d %0d, %0d free slots, %0d free credits", count[0], count[1],
                 count[2], count[3], count[4], count[5], count[6], free_slots, free_credits);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic logic [7:0] pattern(input int serial, input int position);
        logic [31:0] mix;
        mix = (32'(serial) * 32'h9E37_79B1) ^ (32'(position) * 32'h85EB_CA77);
        mix = mix ^ (mix >> 13);
        mix = mix * 32'hC2B2_AE35;
        return mix[7:0] ^ mix[23:16];
    endfunction

    // commands
    int command_count = 0;
    int command_tag [MAX_COMMANDS];
    int command_last [MAX_COMMANDS];
    int command_offset [MAX_COMMANDS];
    int command_size [MAX_COMMANDS];
    int command_sent [MAX_COMMANDS];
    int command_state [MAX_COMMANDS];
    int command_last_accept [MAX_COMMANDS];
    int command_lines [MAX_COMMANDS];
    int command_lines_accepted [MAX_COMMANDS];
    bit command_auto [MAX_COMMANDS];
    bit command_timeout [MAX_COMMANDS];
    bit command_may_time_out [MAX_COMMANDS];
    bit command_timed_out [MAX_COMMANDS];
    int command_withheld [MAX_COMMANDS];
    int command_withheld_until [MAX_COMMANDS];
    bit chunk_started [MAX_COMMANDS][64];
    bit chunk_accepted [MAX_COMMANDS][64];
    int chunk_written [MAX_COMMANDS][64];
    int chunk_offered [MAX_COMMANDS][64];
    int payload_offered [MAX_COMMANDS][64];
    int tag_command [64];
    int completions = 0;
    int issue_queue [$];
    logic [63:0] raw_command [$];

    localparam int STATE_QUEUED = 0;
    localparam int STATE_ISSUED = 1;
    localparam int STATE_OPEN = 2;
    localparam int STATE_COMPLETED = 3;

    function automatic int new_command(input int tag, input int last, input int offset,
                                       input int size, input bit automatic_chunks);
        int serial;
        serial = command_count;
        command_count++;
        command_tag[serial] = tag;
        command_last[serial] = last;
        command_offset[serial] = offset;
        command_size[serial] = size;
        command_sent[serial] = 0;
        command_state[serial] = STATE_QUEUED;
        command_last_accept[serial] = -1;
        command_lines[serial] = 0;
        command_lines_accepted[serial] = 0;
        command_auto[serial] = automatic_chunks;
        command_timeout[serial] = 1'b0;
        command_may_time_out[serial] = 1'b0;
        command_timed_out[serial] = 1'b0;
        command_withheld[serial] = -1;
        command_withheld_until[serial] = 0;
        for (int i = 0; i < 64; i++) begin
            chunk_started[serial][i] = 1'b0;
            chunk_accepted[serial][i] = 1'b0;
            chunk_written[serial][i] = -1;
            chunk_offered[serial][i] = -1;
            payload_offered[serial][i] = -1;
        end
        issue_queue.push_back(serial);
        raw_command.push_back(64'(tag) | (64'(last) << 6) | (64'(offset) << 12)
                              | (64'(size == 512) << 21));
        return serial;
    endfunction

    // command port
    always @(posedge clk_core) begin
        if (cmd_valid && cmd_ready) begin
            int serial;
            serial = issue_queue.pop_front();
            void'(raw_command.pop_front());
            if (serial >= 0) begin
                command_state[serial] = STATE_ISSUED;
            end
        end
        cmd_valid <= (raw_command.size() != 0) && !reset_core;
        cmd_data <= (raw_command.size() != 0) ? raw_command[0] : 64'd0;
    end

    // admission is seen on the command table's open flags
    always @(posedge clk_core) begin
        for (int s = 0; s < command_count; s++) begin
            if ((command_state[s] == STATE_ISSUED) && dut.u_commands.command_open[command_tag[s]]) begin
                command_state[s] = STATE_OPEN;
                tag_command[command_tag[s]] = s;
            end
        end
    end

    // decoder ports, four-phase header handshake on clk_div4 edges
    typedef struct {
        int serial;
        int tag;
        int index;
        int delay;
        bit flip;
    } header_t;

    header_t header_queue [$];
    int      port_state [8];
    header_t port_header [8];
    int      accepted_headers = 0;
    int      dropped_headers = 0;

    function automatic void send_header(input int serial, input int tag, input int index, input int delay);
        header_t header;
        header.serial = serial;
        header.tag = tag;
        header.index = index;
        header.delay = delay;
        // bank flips that vary from chunk to chunk without drawing random numbers
        header.flip = 1'((serial * 37 + index * 11) >> 2);
        header_queue.push_back(header);
        if (serial >= 0) begin
            chunk_started[serial][index] = 1'b1;
        end
    endfunction

    // writes into the chunk buffer, one chunk_done a cycle
    typedef struct {
        int serial;
        int index;
        int slot;
        int due;
        bit flip;
    } write_t;

    write_t write_list [$];
    int     race_serial = -1;
    int     slot_serial [64];
    int     slot_index [64];
    bit     slot_flip [64];
    bit     slot_written [64];

    // The pool starts each command's chunks in index order, and a withheld chunk holds
    // back the ones after it.
    function automatic void pick_automatic_header();
        int candidates [$];
        int pick;
        for (int s = 0; s < command_count; s++) begin
            if (command_auto[s] && (command_state[s] == STATE_OPEN)) begin
                for (int i = 0; i <= command_last[s]; i++) begin
                    if (!chunk_started[s][i]) begin
                        if ((i != command_withheld[s]) || (now >= command_withheld_until[s])) begin
                            candidates.push_back(s * 64 + i);
                        end
                        break;
                    end
                end
            end
        end
        if (candidates.size() != 0) begin
            pick = candidates[$urandom_range(candidates.size() - 1)];
            send_header(pick / 64, command_tag[pick / 64], pick % 64,
                        $urandom_range(write_delay_max, write_delay_min));
        end
    endfunction

    always @(posedge clk_core) begin
        if (now % 4 == 0) begin
            int idle;
            idle = 0;
            for (int p = 0; p < 8; p++) begin
                idle += (port_state[p] == 0) ? 1 : 0;
            end
            if (auto_source) begin
                for (int k = header_queue.size(); k < idle; k++) begin
                    pick_automatic_header();
                end
            end
            for (int p = 0; p < 8; p++) begin
                case (port_state[p])
                    0: begin
                        if (header_queue.size() != 0) begin
                            port_header[p] = header_queue.pop_front();
                            hdr_req[p] <= 1'b1;
                            hdr_tag[p] <= 6'(port_header[p].tag);
                            hdr_index[p] <= 6'(port_header[p].index);
                            hdr_flip[p] <= port_header[p].flip;
                            port_state[p] = 1;
                        end
                    end
                    1: begin
                        if (hdr_ack[p]) begin
                            int serial;
                            int index;
                            serial = port_header[p].serial;
                            index = port_header[p].index;
                            hdr_req[p] <= 1'b0;
                            port_state[p] = 2;
                            if (hdr_accept[p]) begin
                                write_t write;
                                accepted_headers++;
                                if (serial < 0) begin
                                    fail($sformatf("port %0d: header for no command accepted", p));
                                end else begin
                                    chunk_accepted[serial][index] = 1'b1;
                                    write.serial = serial;
                                    write.index = index;
                                    write.slot = hdr_slot[p];
                                    write.flip = port_header[p].flip;
                                    write.due = now + port_header[p].delay;
                                    write_list.push_back(write);
                                end
                            end else begin
                                dropped_headers++;
                                if ((serial >= 0) && command_auto[serial] && !command_may_time_out[serial]) begin
                                    fail($sformatf("port %0d: chunk %0d of command %0d dropped", p, index, serial));
                                end
                            end
                        end
                    end
                    default: begin
                        if (!hdr_ack[p]) begin
                            port_state[p] = 0;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk_core) begin
        int best;
        best = -1;
        for (int i = 0; i < write_list.size(); i++) begin
            if ((write_list[i].due <= now) && ((best < 0) || (write_list[i].due < write_list[best].due))) begin
                best = i;
            end
        end
        // Complete a chunk of race_serial in the cycle its timeout is carried out.
        if ((race_serial >= 0) && dut.u_commands.operation_valid && (dut.u_commands.operation_kind == 2'd2)
            && (dut.u_commands.operation_tag == 6'(command_tag[race_serial]))) begin
            for (int i = 0; i < write_list.size(); i++) begin
                if (write_list[i].serial == race_serial) begin
                    best = i;
                end
            end
            race_serial = -1;
        end
        if (best >= 0) begin
            write_t write;
            write = write_list[best];
            write_list.delete(best);
            slot_serial[write.slot] = write.serial;
            slot_index[write.slot] = write.index;
            slot_flip[write.slot] = write.flip;
            slot_written[write.slot] = 1'b1;
            chunk_written[write.serial][write.index] = now;
            chunk_done <= 1'b1;
            chunk_done_slot <= 6'(write.slot);
        end else begin
            chunk_done <= 1'b0;
        end
    end

    // chunk buffer reads, data four cycles after the request
    logic [255:0] read_pipe_data [8];
    bit           read_pipe_valid [8];

    always @(posedge clk_core) begin
        int arrive;
        arrive = (now + 3) % 8;
        read_pipe_valid[arrive] = 1'b0;
        if (read_valid) begin
            logic [255:0] data;
            if (!slot_written[read_slot]) begin
                fail($sformatf("read of slot %0d that holds no chunk", read_slot));
            end
            if (read_bank != 2'(read_beat + 2 * slot_flip[read_slot])) begin
                fail($sformatf("read of slot %0d beat %0d names bank %0d", read_slot, read_beat, read_bank));
            end
            for (int i = 0; i < 32; i++) begin
                data[i * 8 +: 8] = pattern(slot_serial[read_slot], slot_index[read_slot] * 512 + read_beat * 32 + i);
            end
            read_pipe_data[arrive] = data;
            read_pipe_valid[arrive] = 1'b1;
        end
        read_data_valid <= read_pipe_valid[now % 8];
        read_data <= read_pipe_valid[now % 8] ? read_pipe_data[now % 8] : 256'd0;
        read_pipe_valid[now % 8] = 1'b0;
    end

    // host line check at the push
    typedef struct {
        int serial;
        int first;
        int count;
        bit sop;
        bit last;
        int loadable;
    } line_t;

    line_t host_store [$];
    int    ended_order [$];
    line_t host_port;
    bit    host_port_valid = 1'b0;
    bit    host_ready_now = 1'b1;
    int    open_payload = -1;
    int    host_lines = 0;

    function automatic void check_line();
        int   serial;
        int   offset;
        int   size;
        int   total;
        int   first;
        int   address;
        int   lane;
        int   cut;
        int   payload_end;
        int   count;
        bit   start;
        bit   finish;
        logic [63:0] keep;
        line_t line;
        serial = tag_command[host_line_tag];
        if ((serial < 0) || (command_state[serial] != STATE_OPEN)) begin
            fail($sformatf("host line for tag %0d with no open command", host_line_tag));
            return;
        end
        offset = command_offset[serial];
        size = command_size[serial];
        total = (command_last[serial] + 1) * 512;
        first = command_sent[serial];
        address = offset + first;
        lane = address % 64;
        cut = (address / size + 1) * size - offset;
        payload_end = (cut < total) ? cut : total;
        count = (64 - lane < payload_end - first) ? 64 - lane : payload_end - first;
        start = (first == 0) || (address % size == 0);
        finish = (first + count == payload_end);
        keep = '0;
        for (int b = 0; b < count; b++) begin
            keep[lane + b] = 1'b1;
        end
        if (host_line_keep !== keep) begin
            fail($sformatf("command %0d byte %0d: keep %h, expected %h", serial, first, host_line_keep, keep));
        end
        if (host_line_sop !== start) begin
            fail($sformatf("command %0d byte %0d: sop %b", serial, first, host_line_sop));
        end
        if (host_line_eop !== finish) begin
            fail($sformatf("command %0d byte %0d: eop %b", serial, first, host_line_eop));
        end
        if (start && (host_line_addr !== 15'(first))) begin
            fail($sformatf("command %0d: addr %0d, expected %0d", serial, host_line_addr, first));
        end
        for (int b = 0; b < count; b++) begin
            if (host_line[(lane + b) * 8 +: 8] !== pattern(serial, first + b)) begin
                fail($sformatf("command %0d byte %0d: data %h, expected %h", serial, first + b,
                               host_line[(lane + b) * 8 +: 8], pattern(serial, first + b)));
                break;
            end
        end
        if ((open_payload >= 0) && (open_payload != serial)) begin
            fail($sformatf("line of command %0d inside a payload of command %0d", serial, open_payload));
        end
        open_payload = finish ? -1 : serial;
        command_sent[serial] = first + count;
        command_lines[serial]++;
        line.serial = serial;
        line.first = first;
        line.count = count;
        line.sop = start;
        line.last = (first + count == total);
        line.loadable = now + 1;
        host_store.push_back(line);
        host_lines++;
    endfunction

    // host queue: core-side store, clk_div2 port register, credit on acceptance
    int  credit_due = -1;
    int  window_start = -1;
    int  window_bytes = 0;
    int  window_idle = 0;
    int  first_offer = -1;
    int  last_offer = -1;
    int  measure_serial = -1;

    always @(posedge clk_core) begin
        if (!reset_core && host_push) begin
            check_line();
            if (host_store.size() + (host_port_valid ? 1 : 0) > HOST_QUEUE_DEPTH) begin
                fail("host queue overflow: push without a credit");
            end
        end
        host_credit <= (credit_due == now);
        if (now % 2 == 0) begin
            bit accepted;
            accepted = host_port_valid && host_ready_now;
            if ((window_start >= 0) && (now >= window_start) && (now < window_start + MEASURE_WINDOW)) begin
                if (accepted) begin
                    window_bytes += host_port.count;
                end else begin
                    window_idle += 2;
                end
            end
            if (accepted) begin
                credit_due = now + 1;
                host_next_take = now + host_spacing;
                command_lines_accepted[host_port.serial]++;
                if (host_port.last) begin
                    command_last_accept[host_port.serial] = now;
                    ended_order.push_back(host_port.serial);
                end
            end
            // The host queue writes a pushed line at the next edge, and its port register
            // takes it at a later clk_div2 edge.
            if (!host_port_valid || accepted) begin
                host_port_valid = (host_store.size() != 0) && (host_store[0].loadable <= now);
                if (host_port_valid) begin
                    int chunk;
                    host_port = host_store.pop_front();
                    chunk = host_port.first / 512;
                    if (chunk_offered[host_port.serial][chunk] < 0) begin
                        chunk_offered[host_port.serial][chunk] = now;
                    end
                    chunk = (host_port.first + host_port.count - 1) / 512;
                    if (chunk_offered[host_port.serial][chunk] < 0) begin
                        chunk_offered[host_port.serial][chunk] = now;
                    end
                    if (host_port.sop) begin
                        chunk = (host_port.first + command_offset[host_port.serial]) / command_size[host_port.serial];
                        payload_offered[host_port.serial][chunk % 64] = now;
                    end
                    if (host_port.serial == measure_serial) begin
                        if (first_offer < 0) begin
                            first_offer = now;
                        end
                        last_offer = now;
                    end
                end
            end
            if (host_stalls && (now >= host_stall_end) && ($urandom_range(39) == 0)) begin
                host_stall_end = now + $urandom_range(150, 10);
            end
            host_ready_now = ($urandom_range(99) < host_ready_percent) && (now >= host_stall_end)
                             && (now >= host_next_take);
        end
    end

    // completion queue: core-side store, clk_div2 port register, credit when offered
    logic [127:0] completion_store [$];
    int           completion_loadable [$];
    logic [127:0] completion_port;
    bit           completion_port_valid = 1'b0;
    bit           completion_ready_now = 1'b1;
    int           completion_credit_due = -1;

    function automatic void check_completion(input logic [127:0] entry);
        int serial;
        int tag;
        int status;
        int chunks;
        int bytes;
        tag = entry[5:0];
        status = entry[7:6];
        chunks = entry[14:8];
        bytes = entry[31:16];
        serial = tag_command[tag];
        if ((serial < 0) || (command_state[serial] != STATE_OPEN)) begin
            fail($sformatf("completion for tag %0d with no open command", tag));
            return;
        end
        if ((entry[127:32] != '0) || entry[15]) begin
            fail($sformatf("completion of command %0d: reserved bits set", serial));
        end
        command_timed_out[serial] = (status == 1);
        if (command_lines_accepted[serial] != command_lines[serial]) begin
            fail($sformatf("completion of command %0d offered with %0d of its %0d host lines accepted", serial,
                           command_lines_accepted[serial], command_lines[serial]));
        end
        if (status == 0) begin
            if (command_timeout[serial] && !command_may_time_out[serial]) begin
                fail($sformatf("completion of command %0d: done, expected a timeout", serial));
            end
            if ((chunks != command_last[serial] + 1) || (bytes != (command_last[serial] + 1) * 512)
                || (command_sent[serial] != bytes)) begin
                fail($sformatf("completion of command %0d: %0d chunks, %0d bytes, %0d sent", serial, chunks,
                               bytes, command_sent[serial]));
            end
            if ((command_last_accept[serial] < 0) || (command_last_accept[serial] >= now)) begin
                fail($sformatf("completion of command %0d offered before its last line was accepted", serial));
            end
            // completions leave in the order in which the commands' last lines were accepted
            if ((ended_order.size() == 0) || (ended_order[0] != serial)) begin
                fail($sformatf("completion of command %0d out of order", serial));
                foreach (ended_order[n]) begin
                    if (ended_order[n] == serial) begin
                        ended_order.delete(n);
                        break;
                    end
                end
            end else begin
                void'(ended_order.pop_front());
            end
        end else if (status == 1) begin
            if (!command_timeout[serial] && !command_may_time_out[serial]) begin
                fail($sformatf("completion of command %0d: unexpected timeout", serial));
            end
            if ((bytes != command_sent[serial]) || (chunks != bytes / 512)) begin
                fail($sformatf("timeout of command %0d: %0d chunks, %0d bytes, %0d sent", serial, chunks,
                               bytes, command_sent[serial]));
            end
        end else begin
            fail($sformatf("completion of command %0d: status %0d", serial, status));
        end
    endfunction

    always @(posedge clk_core) begin
        if (!reset_core && completion_push) begin
            int serial;
            serial = tag_command[completion_entry[5:0]];
            if ((completion_entry[7:6] == 2'd0) && (serial >= 0) && (command_last_accept[serial] < 0)) begin
                fail($sformatf("completion of command %0d pushed before its last line was accepted", serial));
            end
            completion_store.push_back(completion_entry);
            completion_loadable.push_back(now + 1);
            if (completion_store.size() + (completion_port_valid ? 1 : 0) > COMPLETION_QUEUE_DEPTH) begin
                fail("completion queue overflow");
            end
        end
        completion_credit <= (completion_credit_due == now);
        if (now % 2 == 0) begin
            bit accepted;
            accepted = completion_port_valid && completion_ready_now;
            if (accepted) begin
                int serial;
                serial = tag_command[completion_port[5:0]];
                command_state[serial] = STATE_COMPLETED;
                completions++;
                completion_credit_due = now + 1;
            end
            if (!completion_port_valid || accepted) begin
                completion_port_valid = (completion_store.size() != 0) && (completion_loadable[0] <= now);
                if (completion_port_valid) begin
                    completion_port = completion_store.pop_front();
                    void'(completion_loadable.pop_front());
                    check_completion(completion_port);
                end
            end
            completion_ready_now = ($urandom_range(99) < completion_ready_percent);
        end
    end

    // event counters
    int count [7];
    int expire_races = 0;

    always @(posedge clk_core) begin
        if (dut.u_tracker.expire_valid && chunk_done && dut.u_tracker.owned[chunk_done_slot]) begin
            expire_races++;
        end
    end

    always @(posedge clk_core) begin
        if (!reset_core) begin
            count[0] += count_unknown_tag;
            count[1] += count_index_range;
            count[2] += count_repeat;
            count[3] += count_late;
            count[4] += count_tag_busy;
            count[5] += count_reserved;
            count[6] += count_timeout;
        end
        now <= now + 1;
    end

    // Free slots are the pool and the reserved pair chunks of the open commands that have not
    // arrived. In the cycle after a timeout the slots are free and the credits not yet back.
    int pool_checks = 0;
    int largest_lead = 0;
    int entering_races = 0;
    int decision_races = 0;
    int credit_holds = 0;

    always @(negedge clk_core) begin
        if (!reset_core && !dut.u_slots.expire_apply) begin
            int reserved;
            reserved = 0;
            for (int t = 0; t < 64; t++) begin
                if (dut.u_commands.command_live[t] && !dut.u_tracker.command_ended[t]) begin
                    for (int k = 0; k < 2; k++) begin
                        int index;
                        index = int'(dut.u_slots.sent_base[t]) + k;
                        if ((index <= int'(dut.u_commands.last_index[t])) && !dut.u_slots.received[t][index % 8]) begin
                            reserved++;
                        end
                    end
                end
            end
            if (int'(free_slots) != int'(free_credits) + reserved) begin
                fail($sformatf("%0d free slots against %0d pool credits and %0d reserved", free_slots,
                               free_credits, reserved));
            end
            pool_checks++;
        end
        if (!reset_core && dut.u_tracker.select_payload) begin
            int lead;
            lead = (int'(dut.u_tracker.select_chunk) - int'(dut.u_slots.sent_base[dut.u_tracker.select_tag]) + 64) % 64;
            largest_lead = (lead > largest_lead) ? lead : largest_lead;
            if (lead > 4) begin
                fail($sformatf("payload of tag %0d at chunk %0d, %0d past its base", dut.u_tracker.select_tag,
                               dut.u_tracker.select_chunk, lead));
            end
        end
        if (!reset_core && dut.u_slots.taken && dut.u_slots.entering_match) begin
            entering_races++;
        end
        if (!reset_core && dut.u_commands.acceptable && !dut.u_commands.ready && dut.u_slots.pool_take) begin
            decision_races++;
        end
        if (!reset_core && dut.u_slots.check_valid && dut.u_slots.held && !dut.u_slots.spare
            && !dut.u_slots.in_pair && !dut.u_slots.late && dut.u_slots.open && !dut.u_slots.below
            && (dut.u_slots.relative < 8) && !dut.u_slots.seen[dut.u_slots.check_index[2:0]]
            && !dut.u_slots.expire_apply && !dut.u_slots.expire_valid && !dut.u_slots.operation_expire) begin
            credit_holds++;
        end
    end

    // Admission leaves eight pool credits besides the command's own. The command table
    // decides on the pool of the cycle before its ready flop rises, and a chunk may still
    // take a credit in the decision cycle, which makes it decide again.
    localparam int RESERVE = 8;
    int admission_checks = 0;
    int least_margin = SLOTS;
    bit ready_before = 1'b0;
    int credits_before = 0;

    always @(negedge clk_core) begin
        if (!reset_core && dut.u_commands.ready && !ready_before
            && (dut.u_commands.word[63:CMD_RESERVED_LSB] == '0)) begin
            int need;
            int margin;
            need = (dut.u_commands.word[CMD_LAST_INDEX_LSB +: 6] == 6'd0) ? 1 : 2;
            margin = credits_before - need - RESERVE;
            if (margin < 0) begin
                fail($sformatf("command for tag %0d of %0d chunks admitted on %0d pool credits",
                               dut.u_commands.word[5:0], dut.u_commands.word[CMD_LAST_INDEX_LSB +: 6] + 1,
                               credits_before));
            end
            least_margin = (margin < least_margin) ? margin : least_margin;
            admission_checks++;
        end
        ready_before = !reset_core && dut.u_commands.ready;
        credits_before = int'(free_credits);
    end

    task automatic expect_counts(input int unknown, input int range, input int repeated, input int late,
                                 input int busy, input int reserved, input int timeouts);
        int wanted [7];
        $display("errors: counters at edge %0d: %0d %0d %0d %0d %0d %0d %0d, %0d free slots, %0d free credits",
                 now, count[0], count[1], count[2], count[3], count[4], count[5], count[6], free_slots, free_credits);
        wanted = '{unknown, range, repeated, late, busy, reserved, timeouts};
        for (int i = 0; i < 7; i++) begin
            if (count[i] != wanted[i]) begin
                fail($sformatf("event counter %0d is %0d, expected %0d", i, count[i], wanted[i]));
            end
        end
    endtask

    // Scripts act a little after an edge, so that the models and the DUT see their changes
    // at the next edge.
    task automatic cycles(input int number);
        repeat (number) @(posedge clk_core);
        #0.1;
    endtask

    task automatic wait_state(input int serial, input int state, input int limit);
        int start;
        start = now;
        while (command_state[serial] < state) begin
            @(posedge clk_core);
            if (now - start > limit) begin
                fail($sformatf("command %0d did not reach state %0d", serial, state));
                return;
            end
        end
        #0.1;
    endtask

    task automatic wait_sent(input int serial, input int bytes, input int limit);
        int start;
        start = now;
        while (command_sent[serial] < bytes) begin
            @(posedge clk_core);
            if (now - start > limit) begin
                fail($sformatf("command %0d did not send %0d bytes", serial, bytes));
                return;
            end
        end
        #0.1;
    endtask

    task automatic wait_idle(input int limit);
        int start;
        start = now;
        while ((free_slots != 7'd64) || (free_credits != 7'd64) || (open_commands != 7'd0)) begin
            @(posedge clk_core);
            if (now - start > limit) begin
                fail($sformatf("not idle: %0d free slots, %0d free credits, %0d open", free_slots,
                               free_credits, open_commands));
                return;
            end
        end
        #0.1;
    endtask

    // free tag for a new command
    function automatic int free_tag();
        int tags [$];
        bit used [64];
        for (int t = 0; t < 64; t++) begin
            used[t] = 1'b0;
        end
        for (int s = 0; s < command_count; s++) begin
            if (command_state[s] != STATE_COMPLETED) begin
                used[command_tag[s]] = 1'b1;
            end
        end
        for (int t = 0; t < 64; t++) begin
            // A tag is released a few cycles after its completion is accepted.
            if (!used[t] && !dut.u_commands.command_open[t] && !dut.u_slots.command_closing[t]) begin
                tags.push_back(t);
            end
        end
        return (tags.size() == 0) ? -1 : tags[$urandom_range(tags.size() - 1)];
    endfunction

    function automatic int active_commands();
        int active;
        active = 0;
        for (int s = 0; s < command_count; s++) begin
            active += (command_state[s] != STATE_COMPLETED) ? 1 : 0;
        end
        return active;
    endfunction

    // tests
    task automatic run_random(input int commands);
        int made;
        int concurrency;
        int phases [4];
        phases = '{20, 1, 3, 8};
        made = 0;
        auto_source = 1'b1;
        host_stalls = 1'b1;
        host_ready_percent = 80;
        completion_ready_percent = 60;
        write_delay_min = 2;
        write_delay_max = 200;
        while (completions < commands) begin
            concurrency = phases[(made / 40) % 4];
            if ((made < commands) && (active_commands() < concurrency)) begin
                int tag;
                int last;
                tag = free_tag();
                if (tag >= 0) begin
                    last = ($urandom_range(3) == 0) ? $urandom_range(63) : $urandom_range(7);
                    void'(new_command(tag, last, $urandom_range(511), ($urandom_range(1) == 1) ? 512 : 256, 1'b1));
                    made++;
                end
            end
            @(posedge clk_core);
            if (now > 400000) begin
                fail($sformatf("random run stalled at %0d completions", completions));
                return;
            end
        end
        wait_idle(2000);
        $display("random: %0d commands, %0d host lines, %0d chunks", commands, host_lines, accepted_headers);
    endtask

    task automatic run_timeouts(input int commands);
        int made;
        int late_sent;
        int cleared_tags;
        made = 0;
        late_sent = 0;
        cleared_tags = 0;
        auto_source = 1'b1;
        host_stalls = 1'b1;
        host_ready_percent = 90;
        completion_ready_percent = 80;
        write_delay_min = 2;
        write_delay_max = 500;
        timeout_limit = 32'd700;
        while (completions < commands) begin
            if ((made < commands) && (active_commands() < 12)) begin
                int tag;
                int serial;
                tag = free_tag();
                if (tag >= 0) begin
                    serial = new_command(tag, $urandom_range(7), $urandom_range(511),
                                         ($urandom_range(1) == 1) ? 512 : 256, 1'b1);
                    command_may_time_out[serial] = 1'b1;
                    if ($urandom_range(2) == 0) begin
                        command_withheld[serial] = $urandom_range(command_last[serial]);
                        command_withheld_until[serial] = ($urandom_range(3) == 0) ? 32'h7fff_ffff
                                                                                 : now + $urandom_range(3000);
                    end
                    made++;
                end
            end
            // owed chunks of a timed-out command still arrive now and then, and are dropped
            for (int s = 0; s < command_count; s++) begin
                if (command_timed_out[s] && (command_state[s] == STATE_COMPLETED) && (command_withheld[s] != -2)) begin
                    if ($urandom_range(1) == 0) begin
                        for (int i = 0; i <= command_last[s]; i++) begin
                            if (!chunk_started[s][i]) begin
                                send_header(s, command_tag[s], i, 5);
                                late_sent++;
                            end
                        end
                    end
                    command_withheld[s] = -2;
                end
            end
            @(posedge clk_core);
            if (now > 400000) begin
                fail($sformatf("timeout run stalled at %0d completions", completions));
                return;
            end
        end
        cycles(400);
        for (int t = 0; t < 64; t++) begin
            if (dut.u_slots.command_closing[t]) begin
                tag_clear_tag = 6'(t);
                tag_clear_valid = 1'b1;
                cycles(1);
                tag_clear_valid = 1'b0;
                cleared_tags++;
            end
        end
        wait_idle(4000);
        timeout_limit = 32'd0;
        $display("timeouts: %0d commands, %0d timed out, %0d late chunks sent, %0d tags cleared, %0d late counted",
                 commands, count[6], late_sent, cleared_tags, count[3]);
        $display("timeouts: %0d chunks completed in the cycle their command ended", expire_races);
        if (count[6] == 0) begin
            fail("no command timed out");
        end
    endtask

    // Timeouts around a payload's last lines. In every round the command's chunk 0 is written
    // so that its payload is issued a little earlier before the visit that ends the command,
    // one cycle more each round, and the host takes one line every 32 cycles, so a
    // completion that does not wait for the command's last lines is offered before them.
    int gap_serial = -1;
    int gap_reads = 0;
    int gap_pushes = 0;
    bit gap_visited = 1'b0;

    always @(posedge clk_core) begin
        if (gap_serial >= 0) begin
            int tag;
            tag = command_tag[gap_serial];
            if (read_valid && (slot_serial[read_slot] == gap_serial)) begin
                gap_reads++;
            end
            if (host_push && (host_line_tag == 6'(tag))) begin
                gap_pushes++;
            end
            if ((dut.u_commands.scan_tag == 6'(tag)) && dut.u_commands.command_live[tag]
                && (gap_reads == 16) && (gap_pushes < 8)) begin
                gap_visited = 1'b1;
            end
        end
    end

    task automatic run_timeout_gap();
        int tag;
        int offsets [3];
        int sizes [3];
        int in_gap;
        int after_payload;
        int in_flight;
        tag = 2;
        offsets = '{0, 16, 0};
        sizes = '{512, 512, 256};
        timeout_limit = 32'd256;
        host_spacing = 32;
        for (int mode = 0; mode < 3; mode++) begin
            in_gap = 0;
            after_payload = 0;
            in_flight = 0;
            for (int lead = 0; lead < 63; lead++) begin
                int serial;
                int start;
                int until_visit;
                serial = new_command(tag, 1, offsets[mode], sizes[mode], 1'b0);
                command_timeout[serial] = 1'b1;
                wait_state(serial, STATE_OPEN, 200);
                send_header(serial, tag, 0, 1000000);
                start = now;
                // with a limit of four age units the command ends at the visit whose step takes its age to five
                while (!chunk_accepted[serial][0] || (dut.u_commands.age[tag] != 8'd4)) begin
                    cycles(1);
                    if (now - start > 1000) begin
                        fail("command did not age past the limit");
                        return;
                    end
                end

                // chunk_done lead cycles before the visit that ends the command
                until_visit = (tag - int'(dut.u_commands.scan_tag) + 64) % 64;
                if (until_visit <= lead) begin
                    fail($sformatf("visit in %0d cycles, too close for a lead of %0d", until_visit, lead));
                end
                foreach (write_list[i]) begin
                    if (write_list[i].serial == serial) begin
                        write_list[i].due = now + until_visit - lead - 1;
                    end
                end
                gap_reads = 0;
                gap_pushes = 0;
                gap_visited = 1'b0;
                gap_serial = serial;
                wait_state(serial, STATE_COMPLETED, 2000);
                gap_serial = -1;
                in_gap += gap_visited ? 1 : 0;
                after_payload += (command_sent[serial] != 0) ? 1 : 0;
                in_flight += (command_sent[serial] == 0) ? 1 : 0;

                // chunk 1 never comes
                if (dut.u_slots.command_closing[tag]) begin
                    tag_clear_tag = 6'(tag);
                    tag_clear_valid = 1'b1;
                    cycles(1);
                    tag_clear_valid = 1'b0;
                end
                wait_idle(2000);
            end
            $display("timeout_gap: offset %0d, %0d-byte payloads: 63 rounds, %0d with the visit in the gap, %0d timed out after the payload, %0d with chunk 0 unsent",
                     offsets[mode], sizes[mode], in_gap, after_payload, in_flight);
            if (in_gap == 0) begin
                fail("no round had the scanner visit the command between its last beat and its last line");
            end
        end
        timeout_limit = 32'd0;
        host_spacing = 0;
    endtask

    // Datapath reset in mid-traffic: every model starts again, and the core must come back
    // empty and take a command in the first cycle that cmd_ready allows.
    int reset_cycles = 0;

    always @(posedge clk_core) begin
        reset_cycles = reset_core ? reset_cycles + 1 : 0;
        if ((reset_cycles > 1) && (cmd_ready || host_push || completion_push || read_valid || (hdr_ack != '0))) begin
            fail("a handshake or request is active in reset");
        end
    end

    task automatic clear_models();
        header_queue.delete();
        write_list.delete();
        host_store.delete();
        completion_store.delete();
        completion_loadable.delete();
        issue_queue.delete();
        raw_command.delete();
        host_port_valid = 1'b0;
        completion_port_valid = 1'b0;
        credit_due = -1;
        completion_credit_due = -1;
        open_payload = -1;
        ended_order.delete();
        for (int p = 0; p < 8; p++) begin
            port_state[p] = 0;
        end
        for (int i = 0; i < 8; i++) begin
            read_pipe_valid[i] = 1'b0;
        end
        for (int t = 0; t < 64; t++) begin
            tag_command[t] = -1;
            slot_written[t] = 1'b0;
        end
        for (int s = 0; s < command_count; s++) begin
            command_state[s] = STATE_COMPLETED;
        end
        hdr_req = '0;
    endtask

    task automatic run_reset();
        int done_before;
        auto_source = 1'b1;
        host_stalls = 1'b0;
        for (int round = 0; round < 3; round++) begin
            while (now < 3000 * (round + 1)) begin
                if (active_commands() < 12) begin
                    int tag;
                    tag = free_tag();
                    if (tag >= 0) begin
                        void'(new_command(tag, $urandom_range(15), $urandom_range(511),
                                          ($urandom_range(1) == 1) ? 512 : 256, 1'b1));
                    end
                end
                @(posedge clk_core);
            end
            #0.1;
            auto_source = 1'b0;
            block_core = 1'b1;
            cycles(4);
            reset_core = 1'b1;
            cycles(2);
            clear_models();
            cycles(16);
            if ((free_slots != 7'd64) || (free_credits != 7'd64) || (open_commands != 7'd0)) begin
                fail($sformatf("after reset: %0d free slots, %0d free credits, %0d open", free_slots, free_credits,
                               open_commands));
            end
            void'(new_command(free_tag(), 2, 64, 512, 1'b1));
            reset_core = 1'b0;
            cycles(4);
            if (command_state[command_count - 1] != STATE_QUEUED) begin
                fail("command taken while block_core is high");
            end
            block_core = 1'b0;
            cycles(1);
            if (command_state[command_count - 1] != STATE_ISSUED) begin
                fail("command not taken in the first cycle after block_core falls");
            end
            auto_source = 1'b1;
        end
        done_before = completions;
        while (completions < done_before + 1) begin
            @(posedge clk_core);
        end
        auto_source = 1'b1;
        wait_state(command_count - 1, STATE_COMPLETED, 5000);
        wait_idle(5000);
        $display("reset: three resets in mid-traffic, %0d completions", completions);
    endtask

    task automatic run_stream();
        int made;
        int windows_done;
        made = 0;
        auto_source = 1'b1;
        write_delay_min = 16;
        write_delay_max = 48;
        windows_done = 0;
        while (1) begin
            if (active_commands() < 20) begin
                int tag;
                tag = free_tag();
                if (tag >= 0) begin
                    void'(new_command(tag, 7, 64 * $urandom_range(7), ($urandom_range(1) == 1) ? 512 : 256, 1'b1));
                    made++;
                end
            end
            if ((window_start < 0) && (completions >= 16) && (now % 2 == 1)) begin
                window_start = now + 1;
            end
            if ((window_start >= 0) && (now > window_start + MEASURE_WINDOW)) begin
                break;
            end
            @(posedge clk_core);
        end
        $display("stream: %0d commands started, window of %0d cycles from edge %0d", made, MEASURE_WINDOW,
                 window_start);
        $display("FIGURE sustained_permille %0d", (window_bytes * 1000) / (32 * MEASURE_WINDOW));
        $display("FIGURE idle_host_cycles %0d", window_idle);
        if (window_idle != 0) begin
            fail($sformatf("%0d idle host cycles in the window", window_idle));
        end
    endtask

    // The pool starts all eight chunks at once, chunk 0 first, and chunk 0 is written last,
    // so every chunk is in the buffer when the first line leaves.
    task automatic run_drain(input int offset);
        int serial;
        int tag;
        tag = free_tag();
        serial = new_command(tag, 7, offset, 512, 1'b0);
        wait_state(serial, STATE_OPEN, 200);
        first_offer = -1;
        measure_serial = serial;
        send_header(serial, tag, 0, 120);
        for (int i = 1; i < 8; i++) begin
            send_header(serial, tag, i, 8 + 2 * i);
        end
        cycles(40);
        if (free_credits != 7'd56) begin
            fail($sformatf("a lone 4 KB command with all its chunks in holds %0d credits, expected 8",
                           64 - int'(free_credits)));
        end
        wait_state(serial, STATE_COMPLETED, 2000);
        for (int i = 1; i < 8; i++) begin
            if ((chunk_written[serial][i] < 0) || (chunk_written[serial][i] >= chunk_written[serial][0])) begin
                fail($sformatf("chunk %0d was not in the buffer before chunk 0", i));
            end
        end
        $display("drain at offset %0d: first line offered at edge %0d, last at %0d", offset, first_offer, last_offer);
        $display("FIGURE drain_4k_cycles %0d", last_offer + 2 - first_offer);
        if ((offset % 64 == 0) && (last_offer + 2 - first_offer != 128)) begin
            fail($sformatf("4 KB drain took %0d cycles", last_offer + 2 - first_offer));
        end
        measure_serial = -1;
        wait_idle(200);
    endtask

    task automatic run_latency(input int offset, input int size, output int worst_chunk, output int worst_payload);
        int serial;
        int tag;
        worst_chunk = 0;
        worst_payload = 0;
        tag = free_tag();
        serial = new_command(tag, 7, offset, size, 1'b0);
        wait_state(serial, STATE_OPEN, 200);
        for (int i = 0; i < 8; i++) begin
            int latency;
            int payload;
            if (i > 0) begin
                wait_sent(serial, (512 * i - offset % size > 0) ? 512 * i - offset % size : 0, 1000);
                cycles(40 + $urandom_range(7));
            end
            send_header(serial, tag, i, 6 + $urandom_range(3));
            while (chunk_offered[serial][i] < 0) begin
                @(posedge clk_core);
            end
            latency = chunk_offered[serial][i] - chunk_written[serial][i];
            worst_chunk = (latency > worst_chunk) ? latency : worst_chunk;
            payload = (512 * i + offset) / size;
            if (i > 0 && payload_offered[serial][payload % 64] >= chunk_written[serial][i]) begin
                latency = payload_offered[serial][payload % 64] - chunk_written[serial][i];
                worst_payload = (latency > worst_payload) ? latency : worst_payload;
            end
        end
        wait_state(serial, STATE_COMPLETED, 2000);
    endtask

    task automatic run_errors();
        int a;
        int b;
        int c;
        int d;
        int e;
        int tag_a;
        $display("errors: start at edge %0d", now);
        // wrong headers and commands
        a = new_command(5, 3, 0, 512, 1'b0);
        wait_state(a, STATE_OPEN, 200);
        send_header(-1, 9, 0, 4);
        send_header(-1, 5, 7, 4);
        send_header(a, 5, 0, 4);
        cycles(40);
        send_header(-1, 5, 0, 4);
        raw_command.push_back(64'(5) | (64'(2) << 6));
        issue_queue.push_back(-1);
        raw_command.push_back(64'(6) | (64'(1) << 40));
        issue_queue.push_back(-1);
        cycles(60);
        expect_counts(1, 1, 1, 0, 1, 1, 0);
        for (int i = 1; i < 4; i++) begin
            send_header(a, 5, i, 10);
        end
        wait_state(a, STATE_COMPLETED, 1000);
        send_header(-1, 5, 1, 4);
        cycles(40);
        expect_counts(2, 1, 1, 0, 1, 1, 0);
        wait_idle(200);

        // command block while the port is blocked
        block_core = 1'b1;
        b = new_command(12, 0, 0, 512, 1'b0);
        cycles(30);
        if (command_state[b] != STATE_QUEUED) begin
            fail("command taken while block_core is high");
        end
        block_core = 1'b0;
        wait_state(b, STATE_OPEN, 100);
        send_header(b, 12, 0, 5);
        wait_state(b, STATE_COMPLETED, 1000);

        // timeout of a command whose chunk 0 never comes
        timeout_limit = 32'd1000;
        c = new_command(7, 3, 0, 512, 1'b0);
        command_timeout[c] = 1'b1;
        wait_state(c, STATE_OPEN, 200);
        send_header(c, 7, 1, 5);
        cycles(900);
        if (command_state[c] == STATE_COMPLETED) begin
            fail("timeout before the limit");
        end
        wait_state(c, STATE_COMPLETED, 400);
        $display("errors: first timeout done at edge %0d", now);
        expect_counts(2, 1, 1, 0, 1, 1, 1);
        if ((free_slots != 7'd64) || (free_credits != 7'd64)) begin
            fail($sformatf("after a timeout: %0d free slots, %0d free credits", free_slots, free_credits));
        end
        // the tag is closing with three chunks owed
        raw_command.push_back(64'(7));
        issue_queue.push_back(-1);
        cycles(20);
        send_header(-1, 7, 0, 4);
        send_header(-1, 7, 2, 4);
        cycles(60);
        raw_command.push_back(64'(7));
        issue_queue.push_back(-1);
        cycles(20);
        expect_counts(2, 1, 1, 2, 3, 1, 1);
        // a late copy of a chunk that had arrived settles nothing
        send_header(-1, 7, 1, 4);
        cycles(40);
        raw_command.push_back(64'(7));
        issue_queue.push_back(-1);
        cycles(20);
        expect_counts(2, 1, 1, 3, 4, 1, 1);
        send_header(-1, 7, 3, 4);
        cycles(40);
        tag_a = 7;
        d = new_command(tag_a, 1, 100, 256, 1'b0);
        wait_state(d, STATE_OPEN, 200);
        send_header(d, tag_a, 1, 5);
        send_header(d, tag_a, 0, 5);
        wait_state(d, STATE_COMPLETED, 1000);
        expect_counts(2, 1, 1, 4, 4, 1, 1);

        // timeout with a chunk still being written, then a tag clear and reuse
        e = new_command(8, 2, 64, 512, 1'b0);
        command_timeout[e] = 1'b1;
        wait_state(e, STATE_OPEN, 200);
        send_header(e, 8, 1, 2500);
        wait_state(e, STATE_COMPLETED, 2000);
        if ((free_slots != 7'd63) || (free_credits != 7'd63)) begin
            fail($sformatf("orphan chunk: %0d free slots, %0d free credits", free_slots, free_credits));
        end
        tag_clear_tag = 6'd8;
        tag_clear_valid = 1'b1;
        cycles(1);
        tag_clear_valid = 1'b0;
        c = new_command(8, 2, 32, 512, 1'b0);
        wait_state(c, STATE_OPEN, 200);
        send_header(c, 8, 1, 5);
        send_header(c, 8, 0, 5);
        send_header(c, 8, 2, 5);
        wait_state(c, STATE_COMPLETED, 3000);
        wait_idle(3000);
        expect_counts(2, 1, 1, 4, 4, 1, 2);

        // timeout after part of a command was sent
        e = new_command(10, 5, 64, 256, 1'b0);
        command_timeout[e] = 1'b1;
        wait_state(e, STATE_OPEN, 200);
        send_header(e, 10, 0, 5);
        send_header(e, 10, 1, 5);
        wait_state(e, STATE_COMPLETED, 3000);
        if (command_sent[e] != 960) begin
            fail($sformatf("partial timeout sent %0d bytes", command_sent[e]));
        end
        tag_clear_tag = 6'd10;
        tag_clear_valid = 1'b1;
        cycles(1);
        tag_clear_valid = 1'b0;
        wait_idle(3000);
        expect_counts(2, 1, 1, 4, 4, 1, 3);

        // a chunk that completes in the cycle its command ends
        e = new_command(11, 2, 0, 512, 1'b0);
        command_timeout[e] = 1'b1;
        wait_state(e, STATE_OPEN, 200);
        send_header(e, 11, 1, 100000);
        race_serial = e;
        wait_state(e, STATE_COMPLETED, 3000);
        if (expire_races != 1) begin
            fail($sformatf("%0d chunks completed as their command ended, expected 1", expire_races));
        end
        tag_clear_tag = 6'd11;
        tag_clear_valid = 1'b1;
        cycles(1);
        tag_clear_valid = 1'b0;
        timeout_limit = 32'd0;
        wait_idle(3000);
        expect_counts(2, 1, 1, 4, 4, 1, 4);

        // A repeated chunk after a 64-chunk command has sent its last chunk, whose base has
        // wrapped to 0. The host is stalled once chunk 62 has left, so that the command
        // stays open with chunk 63 in the host queue.
        e = new_command(13, 63, 0, 512, 1'b0);
        wait_state(e, STATE_OPEN, 200);
        for (int i = 0; i < 63; i++) begin
            send_header(e, 13, i, 5);
        end
        wait_sent(e, 63 * 512, 20000);
        while (command_lines_accepted[e] != command_lines[e]) begin
            @(posedge clk_core);
        end
        host_stall_end = now + 3000;
        send_header(e, 13, 63, 5);
        while (!dut.u_tracker.command_ended[13] || (dut.u_slots.sent_base[13] != 6'd0)) begin
            @(posedge clk_core);
        end
        send_header(-1, 13, 5, 4);
        cycles(60);
        if (command_state[e] != STATE_OPEN) begin
            fail("the 64-chunk command was not open when its chunk 5 came again");
        end
        wait_state(e, STATE_COMPLETED, 5000);
        wait_idle(3000);
        expect_counts(2, 1, 2, 4, 4, 1, 4);
    endtask

    // helpers for the scripted pool
    task automatic release_writes(input int serial, input int index);
        foreach (write_list[i]) begin
            if ((write_list[i].serial == serial) && ((index < 0) || (write_list[i].index == index))) begin
                write_list[i].due = now;
            end
        end
    endtask

    task automatic wait_accepted(input int serial, input int index, input int limit);
        int start;
        start = now;
        while (!chunk_accepted[serial][index]) begin
            @(posedge clk_core);
            if (now - start > limit) begin
                fail($sformatf("chunk %0d of command %0d not accepted", index, serial));
                return;
            end
        end
        #0.1;
    endtask

    task automatic expect_held(input int serial, input int index);
        if (chunk_accepted[serial][index]) begin
            fail($sformatf("chunk %0d of command %0d accepted, expected it held", index, serial));
        end
    endtask

    task automatic expect_pool(input int credits, input int slots);
        if ((free_credits != 7'(credits)) || (free_slots != 7'(slots))) begin
            fail($sformatf("%0d free credits and %0d free slots, expected %0d and %0d", free_credits, free_slots,
                           credits, slots));
        end
    endtask

    // admission helpers
    task automatic expect_waiting(input int serial, input int credits);
        if (command_state[serial] != STATE_QUEUED) begin
            fail($sformatf("command %0d of %0d chunks admitted with %0d pool credits", serial,
                           command_last[serial] + 1, credits));
        end
    endtask

    task automatic wait_admitted(input int serial, input int credits, output int delay);
        int start;
        start = now;
        while (int'(free_credits) < credits) begin
            @(posedge clk_core);
            if (now - start > 1000) begin
                fail($sformatf("the pool did not reach %0d credits", credits));
                return;
            end
        end
        start = now;
        wait_state(serial, STATE_OPEN, 200);
        delay = now - start;
    endtask

    // Admission against the reserve, the reserved pair with the pool empty, chunks beyond the
    // pair that wait for a pool credit or for the pair, and a chunk eight past the base held
    // until the base moves.
    task automatic run_span();
        int single;
        int group [7];
        int wide;
        int late;
        int tiny;
        int tag;
        int delay [2];

        single = new_command(free_tag(), 0, 0, 512, 1'b0);
        wait_state(single, STATE_OPEN, 200);
        cycles(2);
        expect_pool(63, 64);
        send_header(single, command_tag[single], 0, 5);
        wait_state(single, STATE_COMPLETED, 1000);
        wait_idle(200);

        // six 4 KB commands with every chunk in the buffer and none written
        for (int k = 0; k < 6; k++) begin
            group[k] = new_command(free_tag(), 7, 0, 512, 1'b0);
            wait_state(group[k], STATE_OPEN, 200);
            for (int i = 0; i < 8; i++) begin
                send_header(group[k], command_tag[group[k]], i, 1000000);
            end
        end
        for (int k = 0; k < 6; k++) begin
            wait_accepted(group[k], 7, 2000);
        end
        cycles(4);
        expect_pool(16, 16);

        // an empty 4 KB command and one with chunks 0 to 4 in leave 9 credits
        late = new_command(free_tag(), 7, 0, 512, 1'b0);
        wait_state(late, STATE_OPEN, 200);
        group[6] = new_command(free_tag(), 7, 0, 512, 1'b0);
        wait_state(group[6], STATE_OPEN, 200);
        for (int i = 0; i < 5; i++) begin
            send_header(group[6], command_tag[group[6]], i, 1000000);
        end
        wait_accepted(group[6], 4, 500);
        cycles(4);
        expect_pool(9, 11);

        // admission waits for 2 + 8 credits, then for 1 + 8
        wide = new_command(free_tag(), 15, 0, 512, 1'b0);
        cycles(100);
        expect_waiting(wide, 9);
        expect_pool(9, 11);
        release_writes(group[5], 0);
        wait_admitted(wide, 10, delay[0]);
        cycles(2);
        expect_pool(8, 12);
        tiny = new_command(free_tag(), 0, 0, 512, 1'b0);
        cycles(100);
        expect_waiting(tiny, 8);
        release_writes(group[5], 1);
        wait_admitted(tiny, 9, delay[1]);
        cycles(2);
        expect_pool(8, 13);
        $display("span: admitted %0d and %0d cycles after the pool reached 2 + 8 and 1 + 8 credits",
                 delay[0], delay[1]);
        if ((delay[0] > 8) || (delay[1] > 8)) begin
            fail("admission more than 8 cycles after the pool held the credits");
        end

        // span chunks take the last credits
        tag = command_tag[wide];
        for (int i = 0; i < 7; i++) begin
            send_header(wide, tag, i, 1000000);
        end
        for (int i = 5; i < 8; i++) begin
            send_header(group[6], command_tag[group[6]], i, 1000000);
        end
        wait_accepted(wide, 6, 500);
        wait_accepted(group[6], 7, 500);
        cycles(4);
        expect_pool(0, 3);

        // pool empty: the pairs are accepted, the rest wait
        send_header(wide, tag, 7, 1000000);
        send_header(wide, tag, 8, 1000000);
        for (int i = 0; i < 3; i++) begin
            send_header(late, command_tag[late], i, 1000000);
        end
        send_header(tiny, command_tag[tiny], 0, 1000000);
        wait_accepted(late, 1, 500);
        wait_accepted(tiny, 0, 500);
        cycles(100);
        expect_held(wide, 7);
        expect_held(wide, 8);
        expect_held(late, 2);
        expect_pool(0, 0);

        // the pair moves onto a waiting chunk, whose credit stays with the command
        release_writes(late, 0);
        release_writes(late, 1);
        wait_accepted(late, 2, 1000);
        wait_sent(late, 1024, 1000);
        cycles(20);
        expect_held(wide, 7);
        if (free_credits != 7'd0) begin
            fail($sformatf("%0d free credits after the pair moved, expected 0", free_credits));
        end

        // a command that drains returns credits to the pool, and the chunk eight past the base waits
        release_writes(group[0], -1);
        wait_state(group[0], STATE_COMPLETED, 2000);
        wait_accepted(wide, 7, 200);
        cycles(100);
        expect_held(wide, 8);
        expect_pool(7, 8);

        // the base moves and chunk 8 enters the span
        release_writes(wide, 0);
        wait_accepted(wide, 8, 1000);

        // the rest in order
        for (int i = 9; i < 16; i++) begin
            send_header(wide, tag, i, 10);
        end
        for (int i = 3; i < 8; i++) begin
            send_header(late, command_tag[late], i, 10);
        end
        for (int k = 0; k < 7; k++) begin
            release_writes(group[k], -1);
        end
        release_writes(wide, -1);
        release_writes(late, -1);
        release_writes(tiny, -1);
        for (int k = 1; k < 7; k++) begin
            wait_state(group[k], STATE_COMPLETED, 4000);
        end
        wait_state(wide, STATE_COMPLETED, 4000);
        wait_state(late, STATE_COMPLETED, 4000);
        wait_state(tiny, STATE_COMPLETED, 4000);
        wait_idle(1000);
        $display("span: %0d checks held for a pool credit, done at edge %0d", credit_holds, now);
        expect_counts(0, 0, 0, 0, 0, 0, 0);
    endtask

    // Closing state: the owed chunks of [base, base + 8) as a mask, those beyond as a count,
    // with a chunk still being written at the timeout, and a repeated late chunk beyond the
    // span that settles one index early.
    task automatic run_closing();
        int owing;
        int faulty;
        int reuse;
        timeout_limit = 32'd1000;

        owing = new_command(30, 20, 0, 512, 1'b0);
        command_timeout[owing] = 1'b1;
        wait_state(owing, STATE_OPEN, 200);
        send_header(owing, 30, 1, 5);
        send_header(owing, 30, 2, 5);
        send_header(owing, 30, 3, 5);
        send_header(owing, 30, 5, 1500);
        wait_state(owing, STATE_COMPLETED, 2000);
        if (!dut.u_slots.command_closing[30]) begin
            fail("tag 30 not closing after its timeout");
        end
        cycles(4);
        expect_pool(63, 63);
        while (write_list.size() != 0) begin
            @(posedge clk_core);
        end
        cycles(4);
        expect_pool(64, 64);

        // the mask: chunks 0, 4, 6 and 7, then a copy of chunk 2, which settles nothing
        send_header(-1, 30, 0, 4);
        send_header(-1, 30, 4, 4);
        send_header(-1, 30, 6, 4);
        send_header(-1, 30, 7, 4);
        send_header(-1, 30, 2, 4);
        cycles(80);
        if (!dut.u_slots.command_closing[30]) begin
            fail("tag 30 left closing with 13 chunks owed beyond its span");
        end
        raw_command.push_back(64'(30));
        issue_queue.push_back(-1);
        cycles(20);
        expect_counts(0, 0, 0, 5, 1, 0, 1);

        // the count: chunks 8 to 20
        for (int i = 8; i < 20; i++) begin
            send_header(-1, 30, i, 4);
        end
        cycles(120);
        if (!dut.u_slots.command_closing[30]) begin
            fail("tag 30 left closing with chunk 20 owed");
        end
        send_header(-1, 30, 20, 4);
        cycles(40);
        if (dut.u_slots.command_closing[30]) begin
            fail("tag 30 still closing with nothing owed");
        end
        expect_counts(0, 0, 0, 18, 1, 0, 1);
        reuse = new_command(30, 1, 0, 512, 1'b0);
        wait_state(reuse, STATE_OPEN, 200);
        send_header(reuse, 30, 0, 5);
        send_header(reuse, 30, 1, 5);
        wait_state(reuse, STATE_COMPLETED, 1000);

        // a pool fault: chunk 8 twice, chunk 9 never
        faulty = new_command(31, 9, 0, 512, 1'b0);
        command_timeout[faulty] = 1'b1;
        wait_state(faulty, STATE_OPEN, 200);
        send_header(faulty, 31, 1, 5);
        wait_state(faulty, STATE_COMPLETED, 2000);
        send_header(-1, 31, 0, 4);
        for (int i = 2; i < 9; i++) begin
            send_header(-1, 31, i, 4);
        end
        cycles(80);
        if (!dut.u_slots.command_closing[31]) begin
            fail("tag 31 left closing with chunk 9 owed");
        end
        send_header(-1, 31, 8, 4);
        cycles(40);
        if (dut.u_slots.command_closing[31]) begin
            fail("tag 31 still closing after a second chunk 8");
        end
        expect_counts(0, 0, 0, 27, 1, 0, 2);
        timeout_limit = 32'd0;
        wait_idle(1000);
        $display("closing: mask and count settled, tag reused, a repeated late chunk settled one index early");
    endtask

    // reset and run
    initial begin
        int worst_chunk;
        int worst_payload;
        int result_chunk;
        int result_payload;
        if (!$value$plusargs("test=%s", test)) begin
            test = "random";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int t = 0; t < 64; t++) begin
            tag_command[t] = -1;
            slot_written[t] = 1'b0;
        end
        for (int p = 0; p < 8; p++) begin
            port_state[p] = 0;
        end
        for (int i = 0; i < 7; i++) begin
            count[i] = 0;
        end
        reset_core = 1'b1;
        block_core = 1'b1;
        hdr_req = '0;
        hdr_tag = '0;
        hdr_index = '0;
        hdr_flip = '0;
        chunk_done = 1'b0;
        chunk_done_slot = '0;
        read_data_valid = 1'b0;
        read_data = '0;
        host_credit = 1'b0;
        completion_credit = 1'b0;
        timeout_limit = 32'd0;
        tag_clear_valid = 1'b0;
        tag_clear_tag = '0;
        cmd_valid = 1'b0;
        cmd_data = '0;
        cycles(12);
        reset_core = 1'b0;
        block_core = 1'b0;
        cycles(4);
        case (test)
            "random": run_random(400);
            "stream": run_stream();
            "drain": begin
                run_drain(0);
                run_drain(192);
            end
            "latency": begin
                result_chunk = 0;
                result_payload = 0;
                for (int round = 0; round < 4; round++) begin
                    run_latency(0, 512, worst_chunk, worst_payload);
                    result_chunk = (worst_chunk > result_chunk) ? worst_chunk : result_chunk;
                    run_latency(0, 256, worst_chunk, worst_payload);
                    result_chunk = (worst_chunk > result_chunk) ? worst_chunk : result_chunk;
                    run_latency(64 * (round + 1), 512, worst_chunk, worst_payload);
                    result_payload = (worst_payload > result_payload) ? worst_payload : result_payload;
                end
                $display("FIGURE release_latency_cycles %0d", result_chunk);
                $display("FIGURE release_latency_payload_cycles %0d", result_payload);
                if ((result_chunk > 14) || (result_payload > 14)) begin
                    fail("release latency above 14 cycles");
                end
            end
            "errors": run_errors();
            "span": run_span();
            "closing": run_closing();
            "timeouts": run_timeouts(200);
            "timeout_gap": run_timeout_gap();
            "reset": run_reset();
            default: fail($sformatf("unknown test %s", test));
        endcase
        $display("pool: %0d checks of the free slots, payloads at most %0d chunks past the base, %0d sends with the entering chunk accepted at once, %0d admission decisions taken back, %0d checks held for a pool credit, %0d admissions at least %0d credits above the reserve",
                 pool_checks, largest_lead, entering_races, decision_races, credit_holds, admission_checks,
                 least_margin);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
