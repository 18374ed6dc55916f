// Divided clocks of mebsuta_cra against a reference restarted by div_sync
module tb_divider_sync;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHUNKS = 4;
    localparam int WORDS = 32;
    localparam int BEATS = CHUNKS * 512 / 64;
    localparam int MAX_FAILURES = 100;

    // ports
    logic          clk_core = 1'b0;
    logic          clk_ring = 1'b0;
    logic          rst_n = 1'b0;
    logic          rst_ring_n = 1'b0;
    logic [7:0]    dec_valid = '0;
    logic [7:0]    dec_ready;
    logic [7:0]    dec_first = '0;
    logic [1023:0] dec_data = '0;
    logic [47:0]   dec_tag = '0;
    logic [47:0]   dec_index = '0;
    logic          cmd_valid = 1'b0;
    logic          cmd_ready;
    logic [63:0]   cmd_data = '0;
    logic          div_sync = 1'b0;
    logic [1:0]    div_phase;
    logic          host_valid;
    logic          host_ready = 1'b1;
    logic [511:0]  host_data;
    logic [63:0]   host_keep;
    logic [5:0]    host_tag;
    logic [14:0]   host_addr;
    logic          host_sop;
    logic          host_eop;
    logic          cpl_valid;
    logic          cpl_ready = 1'b1;
    logic [127:0]  cpl_data;
    logic          ring_out_valid;
    logic          ring_out_data;
    logic [23:0]   scan_out;

    mebsuta_cra dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_n          (rst_n),
        .rst_ring_n     (rst_ring_n),
        .dec_valid      (dec_valid),
        .dec_ready      (dec_ready),
        .dec_first      (dec_first),
        .dec_data       (dec_data),
        .dec_tag        (dec_tag),
        .dec_index      (dec_index),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .div_sync       (div_sync),
        .div_phase      (div_phase),
        .host_valid     (host_valid),
        .host_ready     (host_ready),
        .host_data      (host_data),
        .host_keep      (host_keep),
        .host_tag       (host_tag),
        .host_addr      (host_addr),
        .host_sop       (host_sop),
        .host_eop       (host_eop),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .ring_in_valid  (1'b0),
        .ring_in_data   (1'b0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (4'd9),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (24'd0),
        .scan_out       (scan_out)
    );

    // clk_ring runs at an odd offset, so its edges never meet clk_core's
    always #0.5 clk_core = ~clk_core;

    initial begin
        #3.7;
        forever #5 clk_ring = ~clk_ring;
    end

    // The divided clocks are not ports. These are the roots that clock every
    // divided flop of the block, at the scan-bypass mux outputs.
    wire observed_div2 = dut.clk_div2;
    wire observed_div4 = dut.clk_div4;

    int errors = 0;
    longint edge_count = 0;

    function automatic void fail(string message);
        errors++;
        $display("FAIL at core edge %0d: %s", edge_count, message);
        if (errors >= MAX_FAILURES) begin
            $display("stopped after %0d failures", errors);
            $display("FAIL");
            $finish;
        end
    endfunction

    // ---------------------------------------------------------------- reference
    // Counted in core edges from the last pulse: a pulse sampled at edge k
    // makes the cycle from edge k+1 phase 0. Nothing here reads the divider.

    longint restart_edge = -1;
    logic   sync_seen = 1'b0;
    int     phase_now = -1;
    int     phase_next = -1;
    logic   reference_div2 = 1'b0;
    logic   reference_div4 = 1'b0;

    typedef struct {
        string  name;
        longint edge_k;
        int     phase_before;
        int     block_phase;
        int     first_rise[2];
        int     reference_rise[2];
        int     wrong;
        int     ports_valid;
        int     commands_open;
    } pulse_t;

    pulse_t pulses[$];
    string  case_name = "";

    function automatic void pulse_taken();
        pulse_t record;
        record.name = case_name;
        record.edge_k = edge_count;
        record.phase_before = phase_now;
        record.block_phase = -1;
        record.first_rise = '{-1, -1};
        record.reference_rise = '{-1, -1};
        record.wrong = 0;
        record.ports_valid = $countones(dec_valid);
        record.commands_open = 0;
        pulses.push_back(record);
    endfunction

    always @(posedge clk_core) begin
        edge_count++;
        if (sync_seen) restart_edge = edge_count;
        phase_now = restart_edge < 0 ? -1 : int'((edge_count - restart_edge) % 4);
        reference_div2 = phase_now == 0 || phase_now == 2;
        reference_div4 = phase_now == 0 || phase_now == 1;
        if (div_sync) pulse_taken();
        sync_seen = div_sync;
    end

    // ---------------------------------------------------------------- traffic
    // Port p carries command tag p + 8 * round, whose chunks it sends in order.

    logic [63:0] command_queue[$];
    bit     command_sent = 0;
    bit     taken[64];
    bit     done[64];
    int     beats[64];
    int     port_tag[8];
    int     port_chunk[8];
    int     port_word[8];
    longint words_taken = 0;
    longint host_beats = 0;
    int     completions = 0;

    function automatic void start_traffic(int round);
        for (int port = 0; port < 8; port++) begin
            int tag = port + 8 * round;
            command_queue.push_back({42'd0, 1'b1, 9'd0, 6'(CHUNKS - 1), 6'(tag)});
            taken[tag] = 0;
            done[tag] = 0;
            beats[tag] = 0;
            port_tag[port] = tag;
            port_chunk[port] = 0;
            port_word[port] = 0;
        end
    endfunction

    function automatic int commands_open();
        int count = 0;
        for (int tag = 0; tag < 64; tag++) count += int'(taken[tag] && !done[tag]);
        return count;
    endfunction

    function automatic void command_port();
        if (command_sent) begin
            taken[int'(command_queue[0][5:0])] = 1;
            void'(command_queue.pop_front());
            command_sent = 0;
        end
        cmd_valid = command_queue.size() > 0;
        cmd_data = cmd_valid ? command_queue[0] : '0;
        command_sent = cmd_valid && cmd_ready;
    endfunction

    function automatic void decoder_drive();
        for (int port = 0; port < 8; port++) begin
            int tag = port_tag[port];
            dec_valid[port] = tag >= 0 && taken[tag];
            dec_first[port] = port_word[port] == 0;
            dec_tag[6 * port +: 6] = 6'(tag);
            dec_index[6 * port +: 6] = 6'(port_chunk[port]);
            dec_data[128 * port +: 128] = {4{8'(tag), 8'(port_chunk[port]), 16'(port_word[port])}};
        end
    endfunction

    function automatic void decoder_judge();
        for (int port = 0; port < 8; port++) begin
            if (dec_valid[port] && dec_ready[port]) begin
                words_taken++;
                port_word[port]++;
                if (port_word[port] == WORDS) begin
                    port_word[port] = 0;
                    port_chunk[port]++;
                    if (port_chunk[port] == CHUNKS) port_tag[port] = -1;
                end
            end
        end
    endfunction

    function automatic void host_judge();
        int tag;
        if (host_valid && host_ready) begin
            beats[host_tag]++;
            host_beats++;
        end
        if (cpl_valid && cpl_ready) begin
            tag = int'(cpl_data[5:0]);
            completions++;
            if (cpl_data[7:6] != 0 || cpl_data[14:8] != CHUNKS || cpl_data[31:16] != CHUNKS * 512)
                fail($sformatf("completion of tag %0d: status %0d, %0d chunks, %0d bytes", tag, cpl_data[7:6],
                               cpl_data[14:8], cpl_data[31:16]));
            if (beats[tag] != BEATS)
                fail($sformatf("completion of tag %0d after %0d host beats, expected %0d", tag, beats[tag], BEATS));
            done[tag] = 1;
        end
    endfunction

    // ---------------------------------------------------------------- core tick
    // Mid-cycle, with every output settled: judge the divided clocks of the
    // cycle that has just started, then drive and judge the ports on the
    // reference's own divided edges.

    logic   seen_last[2] = '{1'b0, 1'b0};
    logic   wanted_last[2] = '{1'b0, 1'b0};
    bit     wanted_known = 0;
    longint reference_edges[2] = '{0, 0};
    longint observed_edges[2] = '{0, 0};
    longint judged_cycles = 0;
    logic [7:0]  dec_ready_last = '0;
    logic [95:0] div2_outputs_last = '0;
    bit     ports_checked = 0;
    string  clock_names[2] = '{"clk_div2", "clk_div4"};
    event   tick_done;

    function automatic string motion(logic level_last, logic level);
        if (level_last == level) return level ? "stays high" : "stays low";
        return level ? "rises" : "falls";
    endfunction

    function automatic logic [95:0] div2_outputs();
        return {host_valid, host_sop, host_eop, host_tag, host_addr, host_keep[7:0], cpl_valid, cpl_data[31:0], 31'd0};
    endfunction

    function automatic void judge_clocks();
        logic seen[2];
        logic wanted[2];
        int latest;
        seen = '{observed_div2, observed_div4};
        wanted = '{reference_div2, reference_div4};
        latest = -1;
        foreach (pulses[n]) if (pulses[n].edge_k < edge_count) latest = n;

        // The reference knows no level before the first pulse, so it takes the block's.
        if (!wanted_known) wanted_last = seen_last;
        wanted_known = 1;

        judged_cycles++;
        for (int c = 0; c < 2; c++) begin
            reference_edges[c] += longint'(wanted[c] !== wanted_last[c]);
            observed_edges[c] += longint'(seen[c] !== seen_last[c]);
            if (seen[c] !== wanted[c]) begin
                pulses[latest].wrong++;
                fail($sformatf("%s %s at core edge %0d (pulse at %0d + %0d, %s), the reference %s", clock_names[c],
                               motion(seen_last[c], seen[c]), edge_count, pulses[latest].edge_k,
                               edge_count - pulses[latest].edge_k, pulses[latest].name,
                               motion(wanted_last[c], wanted[c])));
            end
            foreach (pulses[n]) begin
                if (pulses[n].edge_k >= edge_count) continue;
                if (pulses[n].first_rise[c] < 0 && seen[c] && !seen_last[c])
                    pulses[n].first_rise[c] = int'(edge_count - pulses[n].edge_k);
                if (pulses[n].reference_rise[c] < 0 && wanted[c] && !wanted_last[c])
                    pulses[n].reference_rise[c] = int'(edge_count - pulses[n].edge_k);
            end
        end
    endfunction

    always @(negedge clk_core) begin
        bit div4_rose;
        bit div2_rose;
        bit div4_rises;
        bit div2_rises;

        // block phase in the cycle of each pulse, for the log only
        if (pulses.size() > 0 && pulses[$].edge_k == edge_count)
            pulses[$].block_phase = {observed_div4, observed_div2} == 2'b11 ? 0 :
                                    {observed_div4, observed_div2} == 2'b10 ? 1 :
                                    {observed_div4, observed_div2} == 2'b01 ? 2 : 3;
        if (pulses.size() > 0 && pulses[$].edge_k == edge_count)
            pulses[$].commands_open = commands_open();

        phase_next = restart_edge < 0 && !sync_seen ? -1 : sync_seen ? 0 : (phase_now + 1) % 4;
        div4_rose = wanted_known && phase_now == 0 && !wanted_last[1];
        div2_rose = wanted_known && (phase_now == 0 || phase_now == 2) && !wanted_last[0];
        div4_rises = phase_next == 0 && !reference_div4;
        div2_rises = (phase_next == 0 || phase_next == 2) && !reference_div2;

        if (phase_now >= 0) begin
            judge_clocks();

            // the port registers move only on the reference's divided edges
            if (ports_checked && dec_ready != dec_ready_last && !div4_rose)
                fail($sformatf("dec_ready changed from %b to %b at core edge %0d, not a clk_div4 edge of the reference",
                               dec_ready_last, dec_ready, edge_count));
            if (ports_checked && div2_outputs() != div2_outputs_last && !div2_rose)
                fail($sformatf("host or completion port changed at core edge %0d, not a clk_div2 edge of the reference",
                               edge_count));
            ports_checked = 1;

            if (div4_rose) decoder_drive();
            if (div4_rises) decoder_judge();
            if (div2_rises) host_judge();
            command_port();
        end

        seen_last = '{observed_div2, observed_div4};
        if (phase_now >= 0) wanted_last = '{reference_div2, reference_div4};
        dec_ready_last = dec_ready;
        div2_outputs_last = div2_outputs();
        -> tick_done;
    end

    // ---------------------------------------------------------------- cases

    task automatic ticks(int count);
        repeat (count) @(tick_done);
    endtask

    // A pulse sampled at the coming edge, whose cycle has the given phase before it.
    task automatic pulse(string name, int phase_before);
        case_name = name;
        while (phase_before >= 0 && phase_next != phase_before) @(tick_done);
        div_sync = 1'b1;
        @(tick_done);
        div_sync = 1'b0;
    endtask

    task automatic wait_resumed(string when);
        int limit = 60;
        while (limit > 0 && dec_ready != 8'hff) begin
            @(tick_done);
            limit--;
        end
        if (limit == 0) fail($sformatf("decoder ports not ready 60 core cycles after %s", when));
    endtask

    task automatic pair(string name, int gap);
        case_name = {name, ", first"};
        while (phase_next != 1) @(tick_done);
        div_sync = 1'b1;
        @(tick_done);
        case_name = {name, ", second"};
        div_sync = gap == 1;
        if (gap == 2) @(tick_done);
        div_sync = 1'b1;
        @(tick_done);
        div_sync = 1'b0;
    endtask

    initial begin
        string vcd;
        int limit;
        int powerup_cycles;

        if ($value$plusargs("vcd=%s", vcd)) begin
            $dumpfile(vcd);
            $dumpvars(1, tb_divider_sync);
        end
        for (int port = 0; port < 8; port++) port_tag[port] = -1;
        for (int tag = 0; tag < 64; tag++) begin
            taken[tag] = 0;
            done[tag] = 0;
            beats[tag] = 0;
        end

        // power-up: both resets asserted, the divider in whatever state it woke in
        if (!$value$plusargs("powerup_cycles=%d", powerup_cycles)) powerup_cycles = 5;
        ticks(powerup_cycles);
        pulse("power-up", -1);
        ticks(20);
        rst_ring_n = 1'b1;
        ticks(4);
        rst_n = 1'b1;
        wait_resumed("the power-up reset");
        ticks(20);

        // running divider, ports idle
        for (int phase = 0; phase < 4; phase++) begin
            pulse($sformatf("idle, phase %0d", phase), phase);
            ticks(14);
        end
        pair("one cycle apart", 1);
        ticks(14);
        pair("two cycles apart", 2);
        ticks(14);

        // datapath reset: a pulse while it runs and one in the cycle rst_n rises
        rst_n = 1'b0;
        ticks(6);
        pulse("in reset", 1);
        ticks(16);
        case_name = "reset release";
        while (phase_next != 2) @(tick_done);
        rst_n = 1'b1;
        div_sync = 1'b1;
        @(tick_done);
        div_sync = 1'b0;
        wait_resumed("the datapath reset");
        ticks(20);

        // traffic in flight on every port
        start_traffic(1);
        ticks(120);
        for (int phase = 0; phase < 4; phase++) begin
            pulse($sformatf("traffic, phase %0d", phase), phase);
            if (pulses[$].ports_valid == 0) fail($sformatf("no decoder port valid at the pulse of %s", pulses[$].name));
            ticks(24);
        end
        pair("traffic, one cycle apart", 1);
        ticks(24);
        pair("traffic, two cycles apart", 2);
        if (pulses[$].ports_valid == 0) fail("no decoder port valid at the last pulse pair");
        ticks(24);
        limit = 3000;
        while (limit > 0 && completions < 8) begin
            @(tick_done);
            limit--;
        end
        if (completions < 8) fail($sformatf("%0d of 8 completions after the traffic", completions));
        ticks(20);

        foreach (pulses[n]) begin
            string phase_before;
            phase_before = pulses[n].phase_before >= 0 ? $sformatf("%0d", pulses[n].phase_before)
                                                 : $sformatf("unknown (block in %0d)", pulses[n].block_phase);
            $display("pulse %0d, %s: core edge %0d, phase before %s, first rise clk_div2 +%0d (reference +%0d), clk_div4 +%0d (reference +%0d), %0d ports valid, %0d commands open, %0d wrong",
                     n, pulses[n].name, pulses[n].edge_k, phase_before, pulses[n].first_rise[0], pulses[n].reference_rise[0],
                     pulses[n].first_rise[1], pulses[n].reference_rise[1], pulses[n].ports_valid,
                     pulses[n].commands_open, pulses[n].wrong);
        end
        $display("divider sync: %0d pulses, %0d core cycles judged, clk_div2 %0d edges (reference %0d), clk_div4 %0d edges (reference %0d), %0d decoder words, %0d host beats, %0d completions, %0d errors",
                 pulses.size(), judged_cycles, observed_edges[0], reference_edges[0], observed_edges[1],
                 reference_edges[1], words_taken, host_beats, completions, errors);
        if (pulses.size() != 19) fail($sformatf("%0d pulses taken, expected 19", pulses.size()));
        if (host_beats != 8 * BEATS) fail($sformatf("%0d host beats, expected %0d", host_beats, 8 * BEATS));
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

    initial begin
        #20000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
