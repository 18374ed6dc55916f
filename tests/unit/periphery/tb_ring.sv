// Ring node and event counters: packets, registers, counters, crossings and resets
module tb_ring;

    timeunit 1ns;
    timeprecision 1ps;

    import cra_pkg::*;

    // asynchronous to clk_core, so the crossings see every phase
    localparam real RING_PERIOD = 10.03;
    localparam logic [3:0] NODE_ID = 4'd9;

    logic        clk_core = 1'b0;
    logic        clk_ring = 1'b0;
    logic        div_sync = 1'b0;
    logic        rst_n = 1'b0;
    logic        rst_ring_n = 1'b0;
    logic        clk_div2;
    logic        clk_div4;
    logic [1:0]  div_phase;
    logic        crossing_step;
    logic        block_core;
    logic        reset_core;
    logic        block_div2;
    logic        reset_div2;
    logic        block_div4;
    logic        reset_div4;
    logic        block_ring;
    logic        reset_ring;

    logic        ring_in_valid = 1'b0;
    logic        ring_in_data = 1'b0;
    logic        ring_out_valid;
    logic        ring_out_data;
    logic        ring_request;
    logic [1:0]  ring_request_op;
    logic [7:0]  ring_request_address;
    logic [31:0] ring_request_data;
    logic        ring_acknowledge;
    logic [31:0] ring_response_data;
    logic        ring_response_error;

    logic [7:0]  framing_toggle = '0;
    logic [7:1]  count_events = '0;
    logic [6:0]  free_slots = 7'd42;
    logic [6:0]  free_credits = 7'd21;
    logic [6:0]  open_commands = 7'd51;
    logic [31:0] timeout_limit;
    logic        tag_clear_valid;
    logic [5:0]  tag_clear_tag;

    cra_clock_divider u_divider (
        .clk_core      (clk_core),
        .scan_mode     (1'b0),
        .div_sync      (div_sync),
        .clk_div2      (clk_div2),
        .clk_div4      (clk_div4),
        .div_phase     (div_phase),
        .crossing_step (crossing_step)
    );

    cra_reset_control u_reset (
        .clk_core      (clk_core),
        .clk_div2      (clk_div2),
        .clk_div4      (clk_div4),
        .clk_ring      (clk_ring),
        .scan_mode     (1'b0),
        .rst_n         (rst_n),
        .rst_ring_n    (rst_ring_n),
        .crossing_step (crossing_step),
        .block_core    (block_core),
        .reset_core    (reset_core),
        .block_div2    (block_div2),
        .reset_div2    (reset_div2),
        .block_div4    (block_div4),
        .reset_div4    (reset_div4),
        .block_ring    (block_ring),
        .reset_ring    (reset_ring)
    );

    cra_ring_node u_ring_node (
        .clk_ring             (clk_ring),
        .block_ring           (block_ring),
        .reset_ring           (reset_ring),
        .ring_node_id         (NODE_ID),
        .ring_in_valid        (ring_in_valid),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_data        (ring_out_data),
        .ring_request         (ring_request),
        .ring_request_op      (ring_request_op),
        .ring_request_address (ring_request_address),
        .ring_request_data    (ring_request_data),
        .ring_acknowledge     (ring_acknowledge),
        .ring_response_data   (ring_response_data),
        .ring_response_error  (ring_response_error)
    );

    cra_event_counters u_counters (
        .clk_core             (clk_core),
        .reset_core           (reset_core),
        .framing_toggle       (framing_toggle),
        .count_unknown_tag    (count_events[1]),
        .count_index_range    (count_events[2]),
        .count_repeat         (count_events[3]),
        .count_late           (count_events[4]),
        .count_tag_busy       (count_events[5]),
        .count_reserved       (count_events[6]),
        .count_timeout        (count_events[7]),
        .free_slots           (free_slots),
        .free_credits         (free_credits),
        .open_commands        (open_commands),
        .timeout_limit        (timeout_limit),
        .tag_clear_valid      (tag_clear_valid),
        .tag_clear_tag        (tag_clear_tag),
        .ring_request         (ring_request),
        .ring_request_op      (ring_request_op),
        .ring_request_address (ring_request_address),
        .ring_request_data    (ring_request_data),
        .ring_acknowledge     (ring_acknowledge),
        .ring_response_data   (ring_response_data),
        .ring_response_error  (ring_response_error)
    );

    always #0.5 clk_core = ~clk_core;

    initial begin
        #0.21;
        forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
    end

    int errors = 0;
    int checks = 0;

    task automatic fail(string message);
        errors++;
        $display("FAIL at %0.2f ns: %s", $realtime, message);
    endtask

    task automatic expect_equal(string what, longint actual, longint expected);
        checks++;
        if (actual != expected) begin
            fail($sformatf("%s: %h, expected %h", what, actual, expected));
        end
    endtask

    function automatic logic [47:0] packet_of(logic [3:0] node, logic [1:0] op, logic response, logic error,
                                              logic [7:0] address, logic [31:0] data);
        return {data, address, error, response, op, node};
    endfunction

    // ring output, collected 48 bits at a time
    logic [47:0] received [$];
    logic [47:0] shifter;
    int          out_bits = 0;
    logic        allow_short = 1'b0;

    always @(posedge clk_ring) begin
        if (ring_out_valid) begin
            shifter = {ring_out_data, shifter[47:1]};
            out_bits++;
            if (out_bits == 48) begin
                received.push_back(shifter);
                out_bits = 0;
            end
        end else if (out_bits != 0) begin
            if (!allow_short) begin
                fail($sformatf("ring_out_valid high for %0d cycles", out_bits));
            end
            out_bits = 0;
        end
    end

    // Send one packet, driven between ring edges.
    realtime last_bit_time;

    task automatic send(logic [47:0] packet);
        for (int index = 0; index < 48; index++) begin
            @(negedge clk_ring);
            ring_in_valid = 1'b1;
            ring_in_data = packet[index];
        end
        last_bit_time = $realtime;
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = 1'b0;
    endtask

    task automatic collect(output logic [47:0] packet, output bit arrived, input int limit);
        arrived = 1'b0;
        for (int cycle = 0; cycle < limit && !arrived; cycle++) begin
            @(posedge clk_ring);
            #0.01;
            if (received.size() != 0) begin
                packet = received.pop_front();
                arrived = 1'b1;
            end
        end
    endtask

    // One request and its response; checks the echoed fields.
    task automatic access(logic [1:0] op, logic [7:0] address, logic [31:0] data,
                          output logic [31:0] value, output logic error);
        logic [47:0] response;
        bit          arrived;
        send(packet_of(NODE_ID, op, 1'b0, 1'b0, address, data));
        collect(response, arrived, 200);
        checks++;
        if (!arrived) begin
            fail($sformatf("no response to op %0d at %h", op, address));
            value = 'x;
            error = 1'bx;
        end else begin
            if (response[3:0] != NODE_ID || response[5:4] != op || response[6] != 1'b1 || response[15:8] != address) begin
                fail($sformatf("response header %h to op %0d at %h", response[15:0], op, address));
            end
            value = response[47:16];
            error = response[7];
        end
    endtask

    task automatic read_expect(logic [7:0] address, logic [31:0] expected);
        logic [31:0] value;
        logic        error;
        access(RING_READ, address, 32'h0, value, error);
        expect_equal($sformatf("read %h error", address), error, 0);
        expect_equal($sformatf("read %h", address), value, expected);
    endtask

    task automatic expect_error(logic [1:0] op, logic [7:0] address);
        logic [31:0] value;
        logic        error;
        access(op, address, 32'hDEAD_BEEF, value, error);
        expect_equal($sformatf("op %0d at %h error", op, address), error, 1);
        expect_equal($sformatf("op %0d at %h data", op, address), value, 0);
    endtask

    // Ring cycles from an event until timeout_limit shows the value
    realtime timeout_limit_change;

    logic [31:0] timeout_limit_before;

    always @(negedge clk_core) begin
        if (timeout_limit != timeout_limit_before) begin
            timeout_limit_change = $realtime;
        end
        timeout_limit_before = timeout_limit;
    end

    task automatic expect_timeout_limit(logic [31:0] value, realtime from);
        int cycles = 0;
        while (timeout_limit != value && cycles < 40) begin
            @(posedge clk_ring);
            cycles++;
        end
        if (timeout_limit != value) begin
            fail($sformatf("timeout_limit %h, expected %h", timeout_limit, value));
        end else if (timeout_limit_change - from > 20 * RING_PERIOD) begin
            fail($sformatf("timeout_limit followed after %0.1f ring cycles", (timeout_limit_change - from) / RING_PERIOD));
        end else begin
            $display("timeout_limit followed %0.1f ring cycles after the event", (timeout_limit_change - from) / RING_PERIOD);
        end
        checks++;
    endtask

    // events on clk_core and framing toggles on clk_div4
    int          event_totals [8];
    int          late_stream = 0;
    logic [7:1]  pulse_request = '0;
    int          tag_clear_pulses = 0;
    logic [5:0]  tag_clear_last;

    always @(posedge clk_core) begin
        count_events <= pulse_request;
        for (int counter = 1; counter < 8; counter++) begin
            if (pulse_request[counter]) event_totals[counter]++;
        end
        pulse_request = '0;
        if (late_stream != 0) begin
            count_events[4] <= 1'b1;
            event_totals[4]++;
        end
        if (tag_clear_valid) begin
            tag_clear_pulses++;
            tag_clear_last = tag_clear_tag;
        end
    end

    // The node loads the response two ring edges after its synchronizer
    // takes the acknowledge, so the response must hold while that is high.
    always @(ring_response_data or ring_response_error) begin
        if (u_ring_node.acknowledge_seen === 1'b1) begin
            fail("ring response changed while the node's synchronized acknowledge is high");
        end
    end

    task automatic pulse(int counter, int times);
        for (int count = 0; count < times; count++) begin
            @(negedge clk_core);
            pulse_request[counter] = 1'b1;
            @(negedge clk_core);
        end
    endtask

    task automatic toggle_ports(logic [7:0] ports);
        @(posedge clk_div4);
        framing_toggle <= framing_toggle ^ ports;
        @(posedge clk_div4);
    endtask

    logic [31:0] value;
    logic        error;
    logic [31:0] cleared;
    logic [47:0] packet;
    bit          arrived;
    realtime     release_time;

    initial begin
        // power-up: sync pulse, then both resets released
        repeat (3) @(negedge clk_core);
        div_sync = 1'b1;
        @(negedge clk_core);
        div_sync = 1'b0;
        repeat (40) @(posedge clk_core);
        rst_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (6) @(posedge clk_ring);

        // ring-domain registers
        read_expect(8'h00, BLOCK_ID);
        read_expect(8'h01, TIMEOUT_DEFAULT);
        expect_equal("timeout_limit after power-up", timeout_limit, TIMEOUT_DEFAULT);
        access(RING_WRITE, 8'h01, 32'h0000_1234, value, error);
        expect_equal("timeout write response", value, 32'h0000_1234);
        expect_equal("timeout write error", error, 0);
        expect_timeout_limit(32'h0000_1234, last_bit_time);
        read_expect(8'h01, 32'h0000_1234);

        // pass-through: another node's request, and a response for this node
        begin
            logic [47:0] passed;
            send(packet_of(4'd3, RING_WRITE, 1'b0, 1'b0, 8'h01, 32'hCAFE_F00D));
            collect(passed, arrived, 100);
            expect_equal("pass-through of another node's request", passed, packet_of(4'd3, RING_WRITE, 1'b0, 1'b0, 8'h01, 32'hCAFE_F00D));
            send(packet_of(NODE_ID, RING_READ, 1'b1, 1'b0, 8'h00, 32'h0BAD_CAFE));
            collect(passed, arrived, 100);
            expect_equal("pass-through of a response", passed, packet_of(NODE_ID, RING_READ, 1'b1, 1'b0, 8'h00, 32'h0BAD_CAFE));
            read_expect(8'h01, 32'h0000_1234);
        end

        // core registers
        read_expect(8'h03, {9'd0, 7'd51, 1'b0, 7'd21, 1'b0, 7'd42});
        access(RING_WRITE, 8'h02, 32'hFFFF_FFEB, value, error);
        expect_equal("tag_clear write response", value, 0);
        expect_equal("tag_clear write error", error, 0);
        expect_equal("tag_clear pulses", tag_clear_pulses, 1);
        expect_equal("tag_clear tag", tag_clear_last, 6'h2B);
        expect_error(RING_READ, 8'h02);
        expect_equal("tag_clear pulses after a read", tag_clear_pulses, 1);

        // each counter counts its own events
        for (int counter = 1; counter < 8; counter++) begin
            pulse(counter, counter + 2);
        end
        toggle_ports(8'hFF);
        toggle_ports(8'h05);
        toggle_ports(8'h80);
        repeat (4) @(posedge clk_core);
        read_expect(8'h10, 32'd11);
        for (int counter = 1; counter < 8; counter++) begin
            read_expect(8'h10 + 8'(counter), 32'(counter + 2));
        end

        // clears return the value before them
        for (int counter = 0; counter < 8; counter++) begin
            access(RING_CLEAR, 8'h10 + 8'(counter), 32'h0, cleared, error);
            expect_equal($sformatf("clear %0d error", counter), error, 0);
            expect_equal($sformatf("clear %0d value", counter), cleared, counter == 0 ? 11 : counter + 2);
            read_expect(8'h10 + 8'(counter), 32'h0);
        end

        // a clear among increments on every cycle loses and doubles nothing
        event_totals[4] = 0;
        late_stream = 1;
        repeat (30) @(posedge clk_core);
        access(RING_CLEAR, 8'h14, 32'h0, cleared, error);
        repeat (17) @(posedge clk_core);
        late_stream = 0;
        repeat (3) @(posedge clk_core);
        access(RING_READ, 8'h14, 32'h0, value, error);
        $display("clear among increments: %0d before the clear, %0d after, %0d events", cleared, value, event_totals[4]);
        expect_equal("events across a clear", cleared + value, event_totals[4]);
        if (cleared == 0 || value == 0) begin
            fail("the clear did not fall among the increments");
        end

        // counters stop at their maximum
        @(negedge clk_core);
        u_counters.counters[3] = 32'hFFFF_FFFE;
        u_counters.counters[0] = 32'hFFFF_FFFC;
        pulse(3, 3);
        toggle_ports(8'hFF);
        repeat (4) @(posedge clk_core);
        read_expect(8'h13, 32'hFFFF_FFFF);
        read_expect(8'h10, 32'hFFFF_FFFF);
        access(RING_CLEAR, 8'h13, 32'h0, cleared, error);
        expect_equal("clear of a full counter", cleared, 32'hFFFF_FFFF);
        read_expect(8'h13, 32'h0);

        // accesses that the register table does not list
        pulse(2, 4);
        expect_error(2'd3, 8'h00);
        expect_error(2'd3, 8'h12);
        expect_error(RING_WRITE, 8'h00);
        expect_error(RING_CLEAR, 8'h00);
        expect_error(RING_CLEAR, 8'h01);
        expect_error(RING_CLEAR, 8'h02);
        expect_error(RING_WRITE, 8'h03);
        expect_error(RING_CLEAR, 8'h03);
        expect_error(RING_WRITE, 8'h12);
        expect_error(RING_READ, 8'h04);
        expect_error(RING_READ, 8'h0F);
        expect_error(RING_READ, 8'h18);
        expect_error(RING_WRITE, 8'hFF);
        read_expect(8'h01, 32'h0000_1234);
        read_expect(8'h12, 32'd4);
        expect_equal("tag_clear pulses after errors", tag_clear_pulses, 1);

        // datapath reset: counters cleared, configuration kept and copied back
        pulse(5, 3);
        @(posedge clk_core);
        rst_n = 1'b0;
        repeat (40) @(posedge clk_core);
        expect_equal("timeout_limit in datapath reset", timeout_limit, TIMEOUT_DEFAULT);
        rst_n = 1'b1;
        wait (!reset_core);
        expect_timeout_limit(32'h0000_1234, $realtime);
        read_expect(8'h15, 32'h0);
        read_expect(8'h01, 32'h0000_1234);

        // a read during a datapath reset waits for its end and sees the cleared counter
        pulse(2, 5);
        rst_n = 1'b0;
        repeat (20) @(posedge clk_core);
        send(packet_of(NODE_ID, RING_READ, 1'b0, 1'b0, 8'h12, 32'h0));
        repeat (20) @(posedge clk_ring);
        if (received.size() != 0) begin
            fail("response while the datapath is in reset");
        end
        rst_n = 1'b1;
        release_time = $realtime;
        collect(packet, arrived, 60);
        expect_equal("response after the datapath reset", arrived, 1);
        expect_equal("counter read across a datapath reset", packet[47:16], 0);
        $display("read held by a datapath reset answered %0.1f ring cycles after release", ($realtime - release_time) / RING_PERIOD);

        // ring reset cancels a read in flight, with the core held in reset so that it cannot answer
        access(RING_WRITE, 8'h01, 32'h0000_0777, value, error);
        expect_timeout_limit(32'h0000_0777, last_bit_time);
        pulse(6, 2);
        rst_n = 1'b0;
        send(packet_of(NODE_ID, RING_READ, 1'b0, 1'b0, 8'h16, 32'h0));
        repeat (3) @(posedge clk_ring);
        #1.3;
        rst_ring_n = 1'b0;
        repeat (5) @(posedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (10) @(posedge clk_ring);
        rst_n = 1'b1;
        repeat (150) @(posedge clk_ring);
        expect_equal("packets after a cancelled read", received.size(), 0);
        read_expect(8'h01, TIMEOUT_DEFAULT);
        read_expect(8'h16, 32'h0);

        // ring reset alone: defaults reach the core, the counters stay
        access(RING_WRITE, 8'h01, 32'h0000_0999, value, error);
        expect_timeout_limit(32'h0000_0999, last_bit_time);
        pulse(7, 6);
        @(posedge clk_ring);
        rst_ring_n = 1'b0;
        repeat (4) @(posedge clk_ring);
        rst_ring_n = 1'b1;
        release_time = $realtime;
        expect_timeout_limit(TIMEOUT_DEFAULT, release_time);

        // an access in the first ring cycle after the reset ends
        wait (!block_ring);
        read_expect(8'h17, 32'd6);
        read_expect(8'h01, TIMEOUT_DEFAULT);

        // ring reset while a packet leaves: ring_out_valid falls within three ring cycles
        send(packet_of(4'd2, RING_READ, 1'b0, 1'b0, 8'h00, 32'h5555_AAAA));
        wait (ring_out_valid);
        repeat (10) @(posedge clk_ring);
        #2.0;
        allow_short = 1'b1;
        rst_ring_n = 1'b0;
        release_time = $realtime;
        wait (!ring_out_valid);
        $display("ring_out_valid fell %0.2f ns after rst_ring_n", $realtime - release_time);
        if ($realtime - release_time > 3 * RING_PERIOD) begin
            fail("ring_out_valid did not fall within three ring cycles");
        end
        repeat (4) @(posedge clk_ring);
        rst_ring_n = 1'b1;
        wait (!block_ring);
        allow_short = 1'b0;
        received.delete();
        read_expect(8'h00, BLOCK_ID);

        // datapath resets against a read in flight: the response is the
        // count from before the reset or the cleared one, and never changes
        // while the node's synchronized acknowledge is high
        for (int offset = 0; offset < 150; offset++) begin
            pulse(3, 2);
            repeat (10) @(posedge clk_core);
            cleared = u_counters.counters[3];
            send(packet_of(NODE_ID, RING_READ, 1'b0, 1'b0, 8'h13, 32'h0));
            #(offset);
            rst_n = 1'b0;
            repeat (16 + offset % 9) @(posedge clk_core);
            rst_n = 1'b1;
            collect(packet, arrived, 80);
            expect_equal($sformatf("response to a read with rst_n falling %0d ns after its last bit", offset),
                         arrived, 1);
            checks++;
            if (arrived && packet[47:16] != cleared && packet[47:16] != 0) begin
                fail($sformatf("read with rst_n falling %0d ns after its last bit answered %h, expected %h or 0",
                               offset, packet[47:16], cleared));
            end
            wait (!reset_core);
            repeat (10) @(posedge clk_ring);
        end

        $display("ring: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #700000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
