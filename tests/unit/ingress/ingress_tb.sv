`timescale 1ps/1ps
// Unit testbench of the ingress side: eight decoder ports, write arbiter and chunk buffer
module ingress_tb;
    import cra_pkg::*;

    parameter int STAGE_DEPTH = 2;
    localparam int CAPACITY = 2 * STAGE_DEPTH + 2;
    localparam int PERIOD = 1000;

    // source chunk kinds
    localparam int NORMAL = 0;
    localparam int NO_FIRST = 1;
    localparam int EXTRA_FIRST = 2;
    localparam int PARTIAL = 3;

    // reference chunk states
    localparam int WAITING = 0;
    localparam int ACCEPTED = 1;
    localparam int DROPPED = 2;
    localparam int ABANDONED = 3;

    // run options
    string test;
    int    cycles;
    int    line_rate;
    int    exact_latency;
    int    ack_latency;
    int    ack_jitter;
    int    hold_pct;
    int    hold_cycles;
    int    hold_sweep;
    int    drop_pct;
    int    gap_pct;
    int    framing_pct;
    int    read_idle_pct;
    int    offsets;
    int    reset_count;
    int    serial;
    int    verbose = 0;
    int    trace_from = 0;

    // clocks, aligned as the divider makes them
    logic clk_core = 1'b0;
    logic clk_div2 = 1'b0;
    logic clk_div4 = 1'b0;
    logic crossing_step = 1'b0;
    int   phase = 3;

    initial begin
        forever begin
            #(PERIOD / 2);
            phase = (phase + 1) % 4;
            clk_core = 1'b1;
            #(PERIOD / 2);
            clk_core = 1'b0;
        end
    end

    // The divided clocks are clk_core flops, as in the divider, so in
    // simulation they rise after the core registers of the same edge have
    // changed.
    always @(posedge clk_core) begin
        clk_div2 <= (phase == 0) || (phase == 2);
        clk_div4 <= (phase == 0) || (phase == 1);
        crossing_step <= (phase == 2);
    end

    // design under test
    logic                        block = 1'b1;
    logic                        reset = 1'b1;
    logic [PORTS-1:0]            dec_valid = '0;
    logic [PORTS-1:0]            dec_ready;
    logic [PORTS-1:0]            dec_first = '0;
    logic [PORTS-1:0][127:0]     dec_data = '0;
    logic [PORTS-1:0][5:0]       dec_tag = '0;
    logic [PORTS-1:0][5:0]       dec_index = '0;
    logic [PORTS-1:0]            hdr_req;
    logic [PORTS-1:0][5:0]       hdr_tag;
    logic [PORTS-1:0][5:0]       hdr_index;
    logic [PORTS-1:0]            hdr_flip;
    logic [PORTS-1:0]            hdr_ack = '0;
    logic [PORTS-1:0]            hdr_accept = '0;
    logic [PORTS-1:0][5:0]       hdr_slot = '0;
    logic [PORTS-1:0]            framing_toggle;
    logic                        read_valid = 1'b0;
    logic [5:0]                  read_slot = '0;
    logic [3:0]                  read_beat = '0;
    logic [1:0]                  read_bank = '0;
    logic                        read_data_valid;
    logic [BEAT_BITS-1:0]        read_data;
    logic                        chunk_done;
    logic [5:0]                  chunk_done_slot;

    ingress_slice #(
        .STAGE_DEPTH (STAGE_DEPTH)
    ) dut (
        .clk_core        (clk_core),
        .clk_div4        (clk_div4),
        .block_div4      (block),
        .reset_div4      (reset),
        .reset_core      (reset),
        .test_enable     (1'b0),
        .crossing_step   (crossing_step),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_first       (dec_first),
        .dec_data        (dec_data),
        .dec_tag         (dec_tag),
        .dec_index       (dec_index),
        .hdr_req         (hdr_req),
        .hdr_tag         (hdr_tag),
        .hdr_index       (hdr_index),
        .hdr_flip        (hdr_flip),
        .hdr_ack         (hdr_ack),
        .hdr_accept      (hdr_accept),
        .hdr_slot        (hdr_slot),
        .framing_toggle  (framing_toggle),
        .read_valid      (read_valid),
        .read_slot       (read_slot),
        .read_beat       (read_beat),
        .read_bank       (read_bank),
        .read_data_valid (read_data_valid),
        .read_data       (read_data),
        .chunk_done      (chunk_done),
        .chunk_done_slot (chunk_done_slot)
    );

    // macro pins, seen from inside
    logic [BANKS-1:0]                macro_enable;
    logic [BANKS-1:0]                macro_write;
    logic [BANKS-1:0][7:0]           macro_address;
    logic [BANKS-1:0][BEAT_BITS-1:0] macro_data;
    logic [BANKS-1:0]                halves_agree;

    `define BANK_PINS(b) \
        assign macro_enable[b] = dut.u_buffer.u_bank_``b``_low.u_macro.ce_in; \
        assign macro_write[b] = dut.u_buffer.u_bank_``b``_low.u_macro.we_in; \
        assign macro_address[b] = dut.u_buffer.u_bank_``b``_low.u_macro.addr_in; \
        assign macro_data[b] = {dut.u_buffer.u_bank_``b``_high.u_macro.wd_in, dut.u_buffer.u_bank_``b``_low.u_macro.wd_in}; \
        assign halves_agree[b] = (dut.u_buffer.u_bank_``b``_high.u_macro.ce_in == macro_enable[b]) \
            && (dut.u_buffer.u_bank_``b``_high.u_macro.we_in == macro_write[b]) \
            && (dut.u_buffer.u_bank_``b``_high.u_macro.addr_in == macro_address[b]);

    `BANK_PINS(0)
    `BANK_PINS(1)
    `BANK_PINS(2)
    `BANK_PINS(3)

    logic [PORTS-1:0] stage_valid;
    logic [PORTS-1:0] stage_pop;

    assign stage_valid = dut.stage_valid;
    assign stage_pop = dut.stage_pop;

    // beats that the gearboxes stage at the next clk_div4 edge
    logic [PORTS-1:0]      staging;
    logic [PORTS-1:0][3:0] staging_beat;

    for (genvar p = 0; p < PORTS; p++) begin : staging_pins
        assign staging[p] = dut.port[p].u_port.move_beat;
        assign staging_beat[p] = dut.port[p].u_port.word_beat;
    end

    // failures
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ns: %s", $time / 1000, message);
        end
    endfunction

    // word contents
    function automatic logic [127:0] word_value(input int id, input int w);
        return {32'(id), 32'(w), 32'(id * 7919 + w * 104729), 32'h5A00_0000 ^ 32'(id)};
    endfunction

    // sources, one per port
    int               next_id = 1;
    int               source_active [PORTS];
    int               source_id [PORTS];
    int               source_word [PORTS];
    int               source_kind [PORTS];
    int               source_mark [PORTS];
    int               source_delay [PORTS];
    logic [5:0]       source_tag [PORTS];
    logic [5:0]       source_index [PORTS];
    bit               sources_on = 1'b1;

    // pin values for the next clk_div4 edge
    logic [PORTS-1:0]        next_valid = '0;
    logic [PORTS-1:0]        next_first = '0;
    logic [PORTS-1:0][127:0] next_data = '0;
    logic [PORTS-1:0][5:0]   next_tag = '0;
    logic [PORTS-1:0][5:0]   next_index = '0;

    always @(posedge clk_div4) begin
        dec_valid <= next_valid;
        dec_first <= next_first;
        dec_data <= next_data;
        dec_tag <= next_tag;
        dec_index <= next_index;
    end

    // reference ports, following the framing rule
    int               reference_position [PORTS];
    int               reference_current [PORTS];
    int               reference_framing [PORTS];
    int               seen_framing [PORTS];
    logic [PORTS-1:0] last_toggle = '0;
    int               header_queue [PORTS][$];

    // reference chunks
    int               chunk_count = 0;
    int               chunk_port [int];
    int               chunk_state [int];
    int               chunk_slot [int];
    int               chunk_words [int];
    int               chunk_beats [int];
    bit               chunk_done_seen [int];
    longint           chunk_last_time [int];
    logic [5:0]       chunk_tag [int];
    logic [5:0]       chunk_index [int];
    bit               chunk_flip [int];
    longint           chunk_start_edge [int];
    logic [127:0]     chunk_data [int];
    longint           chunk_time [int];
    int               wait_histogram [64];
    int               arbiter_cycles [3];

    // slot manager model
    int               manager_state [PORTS];
    int               manager_chunk [PORTS];
    longint           manager_due [PORTS];
    bit               manager_accept [PORTS];
    bit               manager_held [PORTS];
    int               manager_turn = 0;
    int               slot_chunk [SLOTS];
    int               free_slots [$];

    // packer model
    int               done_slots [$];
    bit               packer_active = 1'b0;
    int               packer_slot;
    int               packer_beat;
    bit               request_valid [6];
    int               request_slot [6];
    int               request_beat [6];
    // Slots whose last beat was written, each owed a chunk_done in the next
    // cycle, or in the one after when two were written in the same cycle.
    int               done_owed_slot [$];
    int               done_owed_age [$];
    bit               done_owed_pair [$];

    // figures
    int               stalls [PORTS];
    int               latency_min = 1000;
    int               latency_max = 0;
    int               held_words_max = 0;
    int               held_words_min = 1000;
    int               held_chunks = 0;
    int               held_phases [4] = '{0, 0, 0, 0};
    int               writes = 0;
    int               reads = 0;
    int               dropped_chunks = 0;
    int               discarded_beats = 0;
    int               shared_cycles = 0;
    int               framing_total = 0;
    int               reset_done = 0;
    longint           reset_at [$];

    // clk_div4 edges: the number of this edge, and the count that every port
    // keeps since the datapath reset, which chooses each chunk's bank flip
    longint           edge_number = 0;
    logic [2:0]       edge_count = '0;
    int               bank_most = 0;
    int               bank_most_steady = 0;
    int               steady_beats = 0;

    function automatic int wait_bin(input int wait_cycles);
        return wait_cycles > 63 ? 63 : wait_cycles;
    endfunction

    function automatic int chance(input int percent);
        return (percent > 0) && (($urandom % 100) < percent);
    endfunction

    function automatic logic [255:0] beat_value(input int chunk, input int beat);
        return {chunk_data[chunk * 32 + 2 * beat + 1], chunk_data[chunk * 32 + 2 * beat]};
    endfunction

    // transfer of one word into the reference port
    function automatic void take_word(input int p, input logic [127:0] data, input logic first,
                                      input logic [5:0] tag, input logic [5:0] index);
        int n;
        if (reference_position[p] == 0) begin
            if (first) begin
                n = chunk_count++;
                chunk_port[n] = p;
                chunk_state[n] = WAITING;
                chunk_slot[n] = -1;
                chunk_words[n] = 1;
                chunk_beats[n] = 0;
                chunk_done_seen[n] = 1'b0;
                chunk_last_time[n] = 0;
                chunk_tag[n] = tag;
                chunk_index[n] = index;
                chunk_flip[n] = edge_count[2] ^ 1'(p);
                chunk_start_edge[n] = edge_number;
                chunk_data[n * 32] = data;
                chunk_time[n * 32] = $time;
                reference_current[p] = n;
                reference_position[p] = 1;
                header_queue[p].push_back(n);
            end else begin
                reference_framing[p]++;
                framing_total++;
            end
        end else begin
            n = reference_current[p];
            if (first) begin
                reference_framing[p]++;
                framing_total++;
            end
            chunk_data[n * 32 + reference_position[p]] = data;
            chunk_time[n * 32 + reference_position[p]] = $time;
            chunk_words[n]++;
            reference_position[p] = (reference_position[p] + 1) % 32;
            if (reference_position[p] == 0) begin
                chunk_last_time[n] = $time;
            end
        end
    endfunction

    // next source chunk on a port
    function automatic void new_chunk(input int p);
        source_active[p] = 1;
        source_id[p] = next_id++;
        source_tag[p] = 6'($urandom);
        source_index[p] = 6'($urandom);
        source_word[p] = 0;
        source_kind[p] = NORMAL;
        if (chance(framing_pct)) begin
            source_kind[p] = 1 + ($urandom % 3);
            source_mark[p] = 1 + ($urandom % 31);
            if (source_kind[p] == PARTIAL) begin
                source_word[p] = source_mark[p];
            end
        end
    endfunction

    // one clk_div4 edge of a source
    task automatic drive_source(input int p);
        bit  transfer;
        bit  first;
        transfer = dec_valid[p] && dec_ready[p];
        if (transfer) begin
            take_word(p, dec_data[p], dec_first[p], dec_tag[p], dec_index[p]);
            source_word[p]++;
            if (source_word[p] == 32) begin
                source_active[p] = 0;
            end
        end
        if (dec_valid[p] && !transfer) begin
            return;
        end
        if (!source_active[p]) begin
            if (source_delay[p] > 0) begin
                source_delay[p]--;
            end else if (sources_on) begin
                new_chunk(p);
                if (serial != 0) begin
                    source_delay[p] = PORTS * serial - 32;
                end
            end
        end
        if (source_active[p] && !chance(gap_pct)) begin
            case (source_kind[p])
                NO_FIRST:    first = 1'b0;
                EXTRA_FIRST: first = (source_word[p] == 0) || (source_word[p] == source_mark[p]);
                PARTIAL:     first = 1'b0;
                default:     first = (source_word[p] == 0);
            endcase
            next_valid[p] = 1'b1;
            next_first[p] = first;
            next_data[p] = word_value(source_id[p], source_word[p]);
            next_tag[p] = source_tag[p];
            next_index[p] = source_index[p];
        end else begin
            next_valid[p] = 1'b0;
            next_first[p] = 1'b0;
            next_data[p] = '0;
        end
    endtask

    // slot manager: requests, one acknowledge a cycle round robin
    task automatic manage_headers();
        int p;
        int n;
        int pick;
        int index;
        for (p = 0; p < PORTS; p++) begin
            if (manager_state[p] == 2 && !hdr_req[p]) begin
                hdr_ack[p] <= 1'b0;
                manager_state[p] = 0;
            end else if (manager_state[p] == 0 && hdr_req[p] && !hdr_ack[p]) begin
                if (header_queue[p].size() == 0) begin
                    fail($sformatf("port %0d raised hdr_req with no chunk started", p));
                    manager_state[p] = 3;
                end else begin
                    n = header_queue[p].pop_front();
                    if (hdr_tag[p] != chunk_tag[n] || hdr_index[p] != chunk_index[n] || hdr_flip[p] != chunk_flip[n]) begin
                        fail($sformatf("port %0d header %0d/%0d flip %0d, expected %0d/%0d flip %0d", p,
                                       hdr_tag[p], hdr_index[p], hdr_flip[p], chunk_tag[n], chunk_index[n], chunk_flip[n]));
                    end
                    manager_chunk[p] = n;
                    manager_accept[p] = !chance(drop_pct);
                    manager_held[p] = chance(hold_pct);
                    manager_due[p] = $time + longint'(PERIOD) * (ack_latency + (ack_jitter > 0 ? $urandom % (ack_jitter + 1) : 0)
                                     + (manager_held[p] ? hold_cycles + (hold_sweep ? n % 8 : 0) : 0));
                    manager_state[p] = 1;
                end
            end
        end
        pick = -1;
        for (int k = 0; k < PORTS; k++) begin
            p = (manager_turn + k) % PORTS;
            if (pick < 0 && manager_state[p] == 1 && manager_due[p] <= $time
                && (!manager_accept[p] || free_slots.size() > 0)) begin
                pick = p;
            end
        end
        if (pick >= 0) begin
            p = pick;
            n = manager_chunk[p];
            manager_turn = (p + 1) % PORTS;
            manager_state[p] = 2;
            hdr_ack[p] <= 1'b1;
            hdr_accept[p] <= manager_accept[p];
            if (chunk_words[n] > CAPACITY) begin
                fail($sformatf("port %0d took %0d words of a chunk without a slot", p, chunk_words[n]));
            end
            if (manager_held[p]) begin
                held_chunks++;
                held_phases[phase]++;
                if (chunk_words[n] > held_words_max) begin
                    held_words_max = chunk_words[n];
                end
                if (chunk_words[n] < held_words_min) begin
                    held_words_min = chunk_words[n];
                end
            end
            if (manager_accept[p]) begin
                index = $urandom % free_slots.size();
                chunk_slot[n] = free_slots[index];
                free_slots.delete(index);
                slot_chunk[chunk_slot[n]] = n;
                chunk_state[n] = ACCEPTED;
                hdr_slot[p] <= 6'(chunk_slot[n]);
            end else begin
                chunk_state[n] = DROPPED;
                dropped_chunks++;
                hdr_slot[p] <= 6'($urandom);
            end
        end
    endtask

    // macro writes and reads at the edge that applies them
    function automatic void check_macros();
        int slot;
        int beat;
        int n;
        int read_bank;
        read_bank = request_valid[2] ? (request_beat[2] + 2 * chunk_flip[slot_chunk[request_slot[2]]]) % 4 : -1;
        if (read_bank >= 0 && (macro_enable & macro_write) != '0) begin
            shared_cycles++;
        end
        for (int b = 0; b < BANKS; b++) begin
            if (!halves_agree[b]) begin
                fail($sformatf("bank %0d macros disagree on their control pins", b));
            end
            if (b == read_bank) begin
                if (!macro_enable[b] || macro_write[b]
                    || macro_address[b] != 8'({request_slot[2], 2'(request_beat[2] / 4)})) begin
                    fail($sformatf("bank %0d read of slot %0d beat %0d not applied (enable %0d write %0d)",
                                   b, request_slot[2], request_beat[2], macro_enable[b], macro_write[b]));
                end
            end else if (macro_enable[b] && !macro_write[b]) begin
                fail($sformatf("bank %0d enabled with neither a read nor a write", b));
            end
            if (macro_enable[b] && macro_write[b]) begin
                writes++;
                slot = macro_address[b][7:2];
                beat = {macro_address[b][1:0], 2'(b - (slot_chunk[slot] >= 0 ? 2 * chunk_flip[slot_chunk[slot]] : 0))};
                n = slot_chunk[slot];
                if (n < 0) begin
                    fail($sformatf("write to slot %0d, which holds no accepted chunk", slot));
                end else if (beat != chunk_beats[n]) begin
                    fail($sformatf("slot %0d got beat %0d, expected beat %0d", slot, beat, chunk_beats[n]));
                end else if (macro_data[b] != beat_value(n, beat)) begin
                    fail($sformatf("slot %0d beat %0d written with wrong data", slot, beat));
                end else begin
                    wait_histogram[wait_bin(int'(($time - chunk_time[n * 32 + 2 * beat + 1]) / PERIOD) - INGRESS_LATENCY)]++;
                    chunk_beats[n]++;
                    if (beat == 15) begin
                        done_owed_pair.push_back(1'b0);
                        for (int i = 0; i < done_owed_age.size(); i++) begin
                            if (done_owed_age[i] == 0) begin
                                done_owed_pair[i] = 1'b1;
                                done_owed_pair[done_owed_pair.size() - 1] = 1'b1;
                            end
                        end
                        done_owed_slot.push_back(slot);
                        done_owed_age.push_back(0);
                        latency_check(n);
                    end
                end
            end
        end
    endfunction

    function automatic void latency_check(input int n);
        int latency;
        latency = int'(($time - chunk_last_time[n]) / PERIOD);
        if (chunk_last_time[n] == 0 || chunk_words[n] != 32) begin
            fail($sformatf("chunk %0d completed before its last word", n));
            return;
        end
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency < INGRESS_LATENCY || (exact_latency != 0 && latency != INGRESS_LATENCY)) begin
            fail($sformatf("chunk %0d on port %0d written %0d cycles after its last word", n, chunk_port[n], latency));
        end
    endfunction

    function automatic void check_done();
        int n;
        int owed;
        if (chunk_done) begin
            owed = -1;
            for (int i = 0; i < done_owed_slot.size(); i++) begin
                if (done_owed_slot[i] == int'(chunk_done_slot) && owed < 0) owed = i;
            end
            if (owed < 0) begin
                fail($sformatf("chunk_done for slot %0d, whose last beat was not written", chunk_done_slot));
            end else begin
                n = slot_chunk[done_owed_slot[owed]];
                chunk_done_seen[n] = 1'b1;
                done_slots.push_back(done_owed_slot[owed]);
                done_owed_slot.delete(owed);
                done_owed_age.delete(owed);
                done_owed_pair.delete(owed);
            end
        end
        for (int i = 0; i < done_owed_age.size(); i++) begin
            done_owed_age[i]++;
            if (done_owed_age[i] > (done_owed_pair[i] ? 1 : 0)) begin
                fail($sformatf("no chunk_done for slot %0d", done_owed_slot[i]));
                done_owed_slot.delete(i);
                done_owed_age.delete(i);
                done_owed_pair.delete(i);
                i--;
            end
        end
    endfunction

    // Beats staged at one clk_div4 edge, by bank. Of the beats staged for one
    // lane whose chunks have run without a pause since their first words, those
    // of even ports must share one bank and those of odd ports the other.
    function automatic void check_staging();
        int in_bank [BANKS];
        int steady_in_bank [BANKS];
        int parity_bank [2][2];
        int n;
        int bank;
        for (int b = 0; b < BANKS; b++) begin
            in_bank[b] = 0;
            steady_in_bank[b] = 0;
        end
        parity_bank = '{'{-1, -1}, '{-1, -1}};
        for (int p = 0; p < PORTS; p++) begin
            if (!staging[p]) continue;
            n = reference_current[p];
            bank = (staging_beat[p] + 2 * chunk_flip[n]) % 4;
            in_bank[bank]++;
            if (edge_number == chunk_start_edge[n] + 2 + 2 * staging_beat[p]) begin
                steady_beats++;
                steady_in_bank[bank]++;
                if (parity_bank[bank % 2][p % 2] < 0) begin
                    parity_bank[bank % 2][p % 2] = bank;
                end else if (parity_bank[bank % 2][p % 2] != bank) begin
                    fail($sformatf("port %0d staged beat %0d in bank %0d, other %s ports in bank %0d", p,
                                   staging_beat[p], bank, p % 2 ? "odd" : "even", parity_bank[bank % 2][p % 2]));
                end
            end
        end
        for (int l = 0; l < 2; l++) begin
            if (parity_bank[l][0] >= 0 && parity_bank[l][0] == parity_bank[l][1]) begin
                fail($sformatf("even and odd ports staged beats in bank %0d at one edge", parity_bank[l][0]));
            end
        end
        for (int b = 0; b < BANKS; b++) begin
            if (in_bank[b] > bank_most) bank_most = in_bank[b];
            if (steady_in_bank[b] > bank_most_steady) bank_most_steady = steady_in_bank[b];
        end
    endfunction

    function automatic void check_read_data();
        int n;
        if (read_data_valid != request_valid[5]) begin
            fail($sformatf("read_data_valid %0d, expected %0d", read_data_valid, request_valid[5]));
        end else if (read_data_valid) begin
            n = slot_chunk[request_slot[5]];
            reads++;
            if (read_data != beat_value(n, request_beat[5])) begin
                fail($sformatf("read of slot %0d beat %0d returned wrong data", request_slot[5], request_beat[5]));
            end
            if (request_beat[5] == 15) begin
                slot_chunk[request_slot[5]] = -1;
                free_slots.push_back(request_slot[5]);
            end
        end
    endfunction

    // packer: reads the beats of each completed slot in order
    task automatic drive_packer();
        for (int k = 5; k > 1; k--) begin
            request_valid[k] = request_valid[k-1];
            request_slot[k] = request_slot[k-1];
            request_beat[k] = request_beat[k-1];
        end
        if (!packer_active && done_slots.size() > 0) begin
            packer_active = 1'b1;
            packer_slot = done_slots.pop_front();
            packer_beat = 0;
        end
        request_valid[1] = 1'b0;
        if (packer_active && !chance(read_idle_pct)) begin
            request_valid[1] = 1'b1;
            request_slot[1] = packer_slot;
            request_beat[1] = packer_beat;
            packer_beat++;
            if (packer_beat == 16) begin
                packer_active = 1'b0;
            end
        end
        read_valid <= request_valid[1];
        read_slot <= 6'(request_slot[1]);
        read_beat <= 4'(request_beat[1]);
        read_bank <= 2'(request_beat[1] + (request_valid[1] ? 2 * chunk_flip[slot_chunk[request_slot[1]]] : 0));
    endtask

    // everything a datapath reset clears
    task automatic reset_models();
        for (int p = 0; p < PORTS; p++) begin
            if (reference_position[p] != 0) begin
                chunk_state[reference_current[p]] = ABANDONED;
            end
            while (header_queue[p].size() > 0) begin
                chunk_state[header_queue[p].pop_front()] = ABANDONED;
            end
            if (manager_state[p] == 1) begin
                chunk_state[manager_chunk[p]] = ABANDONED;
            end
            reference_position[p] = 0;
            manager_state[p] = 0;
            if (seen_framing[p] != reference_framing[p]) begin
                fail($sformatf("port %0d framing toggled %0d times for %0d words", p, seen_framing[p], reference_framing[p]));
            end
            seen_framing[p] = 0;
            reference_framing[p] = 0;
        end
        last_toggle = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_chunk[s] >= 0 && chunk_state[slot_chunk[s]] == ACCEPTED) begin
                chunk_state[slot_chunk[s]] = ABANDONED;
            end
            slot_chunk[s] = -1;
        end
        free_slots.delete();
        for (int s = 0; s < SLOTS; s++) begin
            free_slots.push_back(s);
        end
        done_slots.delete();
        packer_active = 1'b0;
        for (int k = 0; k < 6; k++) begin
            request_valid[k] = 1'b0;
        end
        done_owed_slot.delete();
        done_owed_age.delete();
        done_owed_pair.delete();
        hdr_ack <= '0;
        hdr_accept <= '0;
        read_valid <= 1'b0;
    endtask

    // reset sequence, changing only in the cycle before a clk_div4 edge
    longint reset_step_time = 0;
    int     reset_step = 0;

    task automatic drive_reset();
        if (phase != 3) begin
            return;
        end
        case (reset_step)
            0: begin
                if (reset_at.size() > 0 && $time >= reset_at[0]) begin
                    void'(reset_at.pop_front());
                    block <= 1'b1;
                    reset_step = 1;
                end
            end
            1: begin
                reset <= 1'b1;
                reset_step = 2;
                reset_step_time = $time + longint'(PERIOD) * 4 * (4 + $urandom % 8);
            end
            2: begin
                if ($time >= reset_step_time) begin
                    reset <= 1'b0;
                    reset_step = 3;
                end
            end
            default: begin
                block <= 1'b0;
                reset_step = 0;
                reset_done++;
            end
        endcase
    endtask

    // one core edge of the whole bench
    always @(posedge clk_core) begin
        // monitors on the values before the edge
        check_done();
        check_macros();
        check_read_data();
        if (verbose > 1 && $time >= longint'(trace_from) * 1000 && $time < longint'(trace_from + 300) * 1000) begin
            string line;
            line = $sformatf("%0d ph%0d rd %0d%0d |", $time / 1000, phase, read_valid, read_beat[1:0]);
            for (int p = 0; p < PORTS; p++) begin
                line = {line, $sformatf(" %0d:%s%0d%s", p, stage_valid[p] ? "v" : "-", dut.stage_beat[p],
                                        dut.u_arbiter.granted[p] ? "*" : " ")};
            end
            $display("%s", line);
        end
        if ((dut.u_arbiter.granted & ~stage_valid) != '0) begin
            fail("arbiter picked a port without a staged beat");
        end
        if (!reset) begin
            if (dut.u_arbiter.granted != '0) arbiter_cycles[0]++;
            else if (stage_valid != '0) arbiter_cycles[1]++;
            else arbiter_cycles[2]++;
        end
        if (block && dec_ready != '0) begin
            fail("dec_ready high while blocked");
        end

        if (reset) begin
            reset_models();
        end else begin
            manage_headers();
            drive_packer();
        end

        if (phase == 0) begin
            if (!reset) begin
                check_staging();
            end
            for (int p = 0; p < PORTS; p++) begin
                if (!reset && framing_toggle[p] != last_toggle[p]) begin
                    seen_framing[p]++;
                end
                if (dec_valid[p] && !dec_ready[p] && !block) begin
                    stalls[p]++;
                    if (verbose != 0) begin
                        $display("stall %0t ns port %0d position %0d", $time / 1000, p, reference_position[p]);
                    end
                end
                drive_source(p);
            end
            last_toggle = reset ? '0 : framing_toggle;
            edge_count = reset ? 3'd0 : edge_count + 3'd1;
            edge_number++;
        end

        drive_reset();
    end

    // run
    initial begin
        if (!$value$plusargs("test=%s", test)) test = "stream";
        cycles = 20000;
        line_rate = 0;
        exact_latency = 0;
        ack_latency = 3;
        ack_jitter = 0;
        hold_pct = 0;
        hold_cycles = 0;
        hold_sweep = 0;
        drop_pct = 0;
        gap_pct = 0;
        framing_pct = 0;
        read_idle_pct = 0;
        offsets = 0;
        reset_count = 0;
        serial = 0;
        case (test)
            "latency": begin
                exact_latency = 1;
                serial = 40;
                ack_jitter = 4;
            end
            "aligned": begin
                drop_pct = 5;
            end
            "stream": begin
                offsets = 1;
                ack_jitter = 4;
            end
            "gaps": begin
                gap_pct = 20;
                drop_pct = 15;
                ack_jitter = 30;
                hold_pct = 10;
                hold_cycles = 60;
                read_idle_pct = 30;
                offsets = 1;
            end
            "holds": begin
                drop_pct = 20;
                hold_pct = 30;
                hold_cycles = 200;
                ack_jitter = 20;
                offsets = 1;
            end
            "late_slot": begin
                serial = 40;
                hold_pct = 100;
                hold_cycles = 4 * CAPACITY + 8;
                hold_sweep = 1;
            end
            "framing": begin
                framing_pct = 25;
                drop_pct = 10;
                gap_pct = 10;
                ack_jitter = 10;
                offsets = 1;
            end
            "reset": begin
                framing_pct = 5;
                drop_pct = 10;
                gap_pct = 10;
                hold_pct = 10;
                hold_cycles = 40;
                ack_jitter = 10;
                offsets = 1;
                reset_count = 6;
            end
            default: begin
                $display("BENCH FAIL unknown test %s", test);
                $finish;
            end
        endcase
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("line_rate=%d", line_rate));
        void'($value$plusargs("ack_latency=%d", ack_latency));
        void'($value$plusargs("ack_jitter=%d", ack_jitter));
        void'($value$plusargs("read_idle_pct=%d", read_idle_pct));
        void'($value$plusargs("drop_pct=%d", drop_pct));
        void'($value$plusargs("offsets=%d", offsets));
        void'($value$plusargs("verbose=%d", verbose));
        void'($value$plusargs("trace_from=%d", trace_from));

        for (int p = 0; p < PORTS; p++) begin
            source_active[p] = 0;
            source_delay[p] = offsets ? $urandom % 32 : 0;
            reference_position[p] = 0;
            reference_framing[p] = 0;
            seen_framing[p] = 0;
            manager_state[p] = 0;
            stalls[p] = 0;
        end
        if (serial != 0) begin
            for (int p = 0; p < PORTS; p++) begin
                source_delay[p] = p * serial;
            end
        end
        for (int s = 0; s < SLOTS; s++) begin
            slot_chunk[s] = -1;
            free_slots.push_back(s);
        end
        for (int k = 0; k < 6; k++) begin
            request_valid[k] = 1'b0;
        end
        for (int r = 0; r < reset_count; r++) begin
            reset_at.push_back(longint'(PERIOD) * (2000 + r * (cycles - 4000) / reset_count + $urandom % 500));
        end

        // release the reset at the start as the reset control does
        repeat (9) @(posedge clk_core);
        @(posedge clk_core iff phase == 3);
        reset <= 1'b0;
        @(posedge clk_core iff phase == 3);
        block <= 1'b0;

        repeat (cycles - 1500) @(posedge clk_core);
        sources_on = 1'b0;
        repeat (1500) @(posedge clk_core);
        finish_run();
    end

    task automatic finish_run();
        int accepted;
        int total_stalls;
        accepted = 0;
        total_stalls = 0;
        for (int p = 0; p < PORTS; p++) begin
            if (seen_framing[p] != reference_framing[p]) begin
                fail($sformatf("port %0d framing toggled %0d times for %0d words", p, seen_framing[p], reference_framing[p]));
            end
            if (source_active[p]) begin
                fail($sformatf("port %0d source still busy at the end", p));
            end
            total_stalls += stalls[p];
        end
        for (int n = 0; n < chunk_count; n++) begin
            case (chunk_state[n])
                ACCEPTED: begin
                    accepted++;
                    if (chunk_beats[n] != 16 || !chunk_done_seen[n]) begin
                        fail($sformatf("chunk %0d in slot %0d has %0d beats written, done %0d", n, chunk_slot[n],
                                       chunk_beats[n], chunk_done_seen[n]));
                    end
                end
                WAITING: fail($sformatf("chunk %0d on port %0d never got a header answer", n, chunk_port[n]));
                default: ;
            endcase
        end
        if (reset_done != reset_count) begin
            fail($sformatf("%0d of %0d resets ran", reset_done, reset_count));
        end
        if (line_rate != 0 && total_stalls != 0) begin
            fail($sformatf("ports stalled %0d clk_div4 cycles at line rate", total_stalls));
        end
        if (test == "holds" && held_words_max != CAPACITY) begin
            fail($sformatf("a held chunk took at most %0d words, expected %0d", held_words_max, CAPACITY));
        end
        if (test == "late_slot") begin
            if (held_words_min != CAPACITY || held_words_max != CAPACITY) begin
                fail($sformatf("held chunks took %0d to %0d words before their slot, expected %0d",
                               held_words_min, held_words_max, CAPACITY));
            end
            for (int k = 0; k < 4; k++) begin
                if (held_phases[k] == 0) begin
                    fail($sformatf("no slot arrived in clk_div4 phase %0d", k));
                end
            end
        end
        if (accepted == 0 || reads == 0) begin
            fail("no chunk went through");
        end
        $display("test %s stage depth %0d: %0d chunks, %0d accepted, %0d dropped, %0d framing words, %0d resets",
                 test, STAGE_DEPTH, chunk_count, accepted, dropped_chunks, framing_total, reset_done);
        $display("writes %0d, reads %0d, cycles with both %0d, ingress latency %0d to %0d, held chunks %0d taking at most %0d words, stalls %0d",
                 writes, reads, shared_cycles, latency_min, latency_max, held_chunks, held_words_max, total_stalls);
        $display("beats staged in one bank at one edge: at most %0d, at most %0d of the %0d beats without a pause",
                 bank_most, bank_most_steady, steady_beats);
        if (verbose != 0) begin
            $display("cycles: picked %0d, blocked by the read %0d, nothing staged %0d",
                     arbiter_cycles[0], arbiter_cycles[1], arbiter_cycles[2]);
            for (int d = 0; d < 64; d++) begin
                if (wait_histogram[d] != 0) $display("pick wait %0d: %0d beats", d, wait_histogram[d]);
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    endtask

    // watchdog
    initial begin
        #(longint'(PERIOD) * 2_000_000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
