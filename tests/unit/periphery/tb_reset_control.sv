// Reset sequences of the datapath and the ring, and the scan bypass
module tb_reset_control;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real RING_PERIOD = 10.0;

    logic       clk_core = 1'b0;
    logic       clk_ring = 1'b0;
    logic       scan_mode = 1'b0;
    logic       div_sync = 1'b0;
    logic       rst_n = 1'b0;
    logic       rst_ring_n = 1'b0;
    logic       clk_div2;
    logic       clk_div4;
    logic [1:0] div_phase;
    logic       crossing_step;
    logic       block_core;
    logic       reset_core;
    logic       block_div2;
    logic       reset_div2;
    logic       block_div4;
    logic       reset_div4;
    logic       block_ring;
    logic       reset_ring;

    cra_clock_divider u_divider (
        .clk_core      (clk_core),
        .scan_mode     (scan_mode),
        .div_sync      (div_sync),
        .clk_div2      (clk_div2),
        .clk_div4      (clk_div4),
        .div_phase     (div_phase),
        .crossing_step (crossing_step)
    );

    cra_reset_control dut (
        .clk_core      (clk_core),
        .clk_div2      (clk_div2),
        .clk_div4      (clk_div4),
        .clk_ring      (clk_ring),
        .scan_mode     (scan_mode),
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

    always #0.5 clk_core = ~clk_core;

    initial begin
        #0.37;
        forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
    end

    int errors = 0;

    function automatic bit near(real value, real target);
        return value - target < 0.01 && target - value < 0.01;
    endfunction

    task automatic fail(string message);
        errors++;
        $display("FAIL at %0.3f ns: %s", $realtime, message);
    endtask

    // edge times of the datapath outputs
    realtime block_rise;
    realtime block_fall;
    realtime reset_rise;
    realtime reset_fall;

    // A handshake gated by block, as the ports gate theirs.
    logic handshake;
    realtime handshake_fall;
    realtime handshake_rise;

    assign handshake = !block_div4;

    always @(negedge handshake) handshake_fall = $realtime;
    always @(posedge handshake) handshake_rise = $realtime;

    // The domain copies must agree. Block changes only where phase 0 starts,
    // at a clk_div4 edge, and reset where phase 3 starts, so that every flop
    // takes it at the next clk_div4 edge.
    always @(negedge clk_core) begin
        if (!scan_mode) begin
            if (block_div2 !== block_core || block_div4 !== block_core) begin
                fail("block copies differ");
            end
            if (reset_div2 !== reset_core || reset_div4 !== reset_core) begin
                fail("reset copies differ");
            end
        end
    end

    logic block_before;
    logic reset_before;

    always @(posedge clk_core) begin
        block_before = block_core;
        reset_before = reset_core;
        #0.1;
        if (!scan_mode) begin
            if (block_core !== block_before && div_phase != 2'd0) begin
                fail($sformatf("block changed into phase %0d", div_phase));
            end
            if (reset_core !== reset_before && div_phase != 2'd3) begin
                fail($sformatf("reset changed into phase %0d", div_phase));
            end
            if (block_core !== block_before || reset_core !== reset_before) begin
                if (block_core !== block_before) begin
                    if (block_core) block_rise = $realtime - 0.1;
                    else block_fall = $realtime - 0.1;
                end
                if (reset_core !== reset_before) begin
                    if (reset_core) reset_rise = $realtime - 0.1;
                    else reset_fall = $realtime - 0.1;
                end
            end
        end
    end

    // ring outputs
    logic ring_handshake = 1'b0;
    realtime ring_handshake_fall;
    realtime ring_block_rise;
    realtime ring_block_fall;
    realtime ring_reset_rise;
    realtime ring_reset_fall;

    always @(posedge clk_ring) begin
        ring_handshake <= !block_ring;
    end

    always @(negedge ring_handshake) ring_handshake_fall = $realtime;
    always @(posedge block_ring) ring_block_rise = $realtime;
    always @(negedge block_ring) ring_block_fall = $realtime;
    always @(posedge reset_ring) ring_reset_rise = $realtime;
    always @(negedge reset_ring) ring_reset_fall = $realtime;

    int datapath_cases = 0;
    int ring_cases = 0;
    real worst_assert = 0.0;
    real worst_release = 0.0;
    real worst_ring_assert = 0.0;
    real worst_ring_release = 0.0;

    // One datapath reset, asserted and released at the given offsets in ns
    task automatic datapath_reset(real assert_offset, real release_offset, int length);
        realtime fall_time;
        realtime rise_time;

        @(posedge clk_core);
        #(assert_offset);
        rst_n = 1'b0;
        fall_time = $realtime;
        repeat (12) @(posedge clk_core);
        if (!(block_rise > fall_time)) begin
            fail("block did not rise");
        end
        if (handshake !== 1'b0 || !(handshake_fall > fall_time)) begin
            fail("handshake did not fall");
        end else if (handshake_fall - fall_time > 7.0) begin
            fail($sformatf("handshake fell %0.2f ns after rst_n", handshake_fall - fall_time));
        end
        if (handshake_fall - fall_time > worst_assert) begin
            worst_assert = handshake_fall - fall_time;
        end
        if (handshake_fall - block_rise > 0.11) begin
            fail("handshake did not fall at the clk_div4 edge of block");
        end
        if (reset_core && !near(reset_rise - block_rise, 3.0)) begin
            fail($sformatf("reset rose %0.2f ns after block", reset_rise - block_rise));
        end
        repeat (length) @(posedge clk_core);
        if (!reset_core || !block_core) begin
            fail("datapath not in reset");
        end

        #(release_offset);
        rst_n = 1'b1;
        rise_time = $realtime;
        repeat (14) @(posedge clk_core);
        if (!(reset_fall > rise_time) || reset_core) begin
            fail("reset did not fall");
        end else if (reset_fall + 1.0 - rise_time > 7.0) begin
            fail($sformatf("logic left reset %0.2f ns after rst_n", reset_fall + 1.0 - rise_time));
        end
        if (reset_fall + 1.0 - rise_time > worst_release) begin
            worst_release = reset_fall + 1.0 - rise_time;
        end
        if (block_core || !near(block_fall - reset_fall, 5.0)) begin
            fail($sformatf("block fell %0.2f ns after reset", block_fall - reset_fall));
        end
        if (!handshake || handshake_rise - block_fall > 0.11) begin
            fail("handshake did not resume at the clk_div4 edge of block");
        end
        datapath_cases++;
    endtask

    // A div_sync pulse taken in phase 2 makes the next edge a divided edge, so
    // the step of that cycle must wait for the next phase 3. One datapath
    // reset, with such a pulse before the step given by its number (0 block
    // rises, 1 reset rises, 2 reset falls, 3 block falls).
    real worst_restart_assert = 0.0;
    real worst_restart_release = 0.0;
    int restart_cases = 0;

    task automatic pulse_before_step();
        do begin
            @(negedge clk_core);
        end while (div_phase != 2'd1);
        div_sync = 1'b1;
        @(negedge clk_core);
        div_sync = 1'b0;
    endtask

    task automatic datapath_reset_restart(int step);
        realtime fall_time;
        realtime rise_time;
        real block_gap;
        real reset_gap;

        do begin
            @(negedge clk_core);
        end while (div_phase != 2'd3);
        rst_n = 1'b0;
        fall_time = $realtime;
        if (step == 1) begin
            @(posedge block_core);
        end
        if (step <= 1) begin
            pulse_before_step();
        end
        repeat (16) @(posedge clk_core);
        block_gap = (step == 1) ? 6.0 : 3.0;
        if (!reset_core || !block_core || !near(reset_rise - block_rise, block_gap)) begin
            fail($sformatf("restart before step %0d: reset rose %0.2f ns after block", step, reset_rise - block_rise));
        end
        if (handshake !== 1'b0 || handshake_fall - block_rise > 0.11) begin
            fail($sformatf("restart before step %0d: handshake did not fall at the clk_div4 edge of block", step));
        end
        if (handshake_fall - fall_time > 10.0) begin
            fail($sformatf("restart before step %0d: handshake fell %0.2f ns after rst_n", step, handshake_fall - fall_time));
        end
        if (handshake_fall - fall_time > worst_restart_assert) begin
            worst_restart_assert = handshake_fall - fall_time;
        end

        do begin
            @(negedge clk_core);
        end while (div_phase != 2'd3);
        rst_n = 1'b1;
        rise_time = $realtime;
        if (step == 3) begin
            @(negedge reset_core);
        end
        if (step >= 2) begin
            pulse_before_step();
        end
        repeat (16) @(posedge clk_core);
        reset_gap = (step == 3) ? 8.0 : 5.0;
        if (reset_core || block_core || !near(block_fall - reset_fall, reset_gap)) begin
            fail($sformatf("restart before step %0d: block fell %0.2f ns after reset", step, block_fall - reset_fall));
        end
        if (reset_fall + 1.0 - rise_time > 10.0) begin
            fail($sformatf("restart before step %0d: logic left reset %0.2f ns after rst_n", step, reset_fall + 1.0 - rise_time));
        end
        if (reset_fall + 1.0 - rise_time > worst_restart_release) begin
            worst_restart_release = reset_fall + 1.0 - rise_time;
        end
        if (!handshake || handshake_rise - block_fall > 0.11) begin
            fail($sformatf("restart before step %0d: handshake did not resume at the clk_div4 edge of block", step));
        end
        restart_cases++;
    endtask

    // One ring reset, asserted and released at the given offsets in ns
    task automatic ring_reset(real assert_offset, real release_offset);
        realtime fall_time;
        realtime rise_time;

        @(posedge clk_ring);
        #(assert_offset);
        rst_ring_n = 1'b0;
        fall_time = $realtime;
        repeat (5) @(posedge clk_ring);
        if (!(ring_handshake_fall > fall_time) || ring_handshake) begin
            fail("ring handshake did not fall");
        end else if (ring_handshake_fall - fall_time > 3 * RING_PERIOD) begin
            fail($sformatf("ring handshake fell %0.2f ns after rst_ring_n", ring_handshake_fall - fall_time));
        end
        if (ring_handshake_fall - fall_time > worst_ring_assert) begin
            worst_ring_assert = ring_handshake_fall - fall_time;
        end
        if (!reset_ring || !near(ring_reset_rise - ring_block_rise, RING_PERIOD)) begin
            fail("ring reset did not follow block by one ring cycle");
        end

        #(release_offset);
        rst_ring_n = 1'b1;
        rise_time = $realtime;
        repeat (6) @(posedge clk_ring);
        if (reset_ring || !(ring_reset_fall > rise_time)) begin
            fail("ring reset did not fall");
        end else if (ring_reset_fall - rise_time > 3 * RING_PERIOD) begin
            fail($sformatf("ring logic left reset %0.2f ns after rst_ring_n", ring_reset_fall - rise_time));
        end
        if (ring_reset_fall - rise_time > worst_ring_release) begin
            worst_ring_release = ring_reset_fall - rise_time;
        end
        if (block_ring || !near(ring_block_fall - ring_reset_fall, RING_PERIOD)) begin
            fail("ring block did not follow reset by one ring cycle");
        end
        ring_cases++;
    endtask

    initial begin
        // power-up: sync pulse while both resets are held
        repeat (4) @(negedge clk_core);
        div_sync = 1'b1;
        @(negedge clk_core);
        div_sync = 1'b0;
        repeat (30) @(posedge clk_core);
        rst_n = 1'b1;
        repeat (4) @(posedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (4) @(posedge clk_ring);
        if (block_core || reset_core || block_ring || reset_ring) begin
            fail("still in reset after power-up");
        end

        // datapath reset asserted and released at every point of the clk_div4 cycle
        for (int offset = 0; offset < 8; offset++) begin
            datapath_reset(0.5 * offset + 0.05, 0.5 * ((offset * 3) % 8) + 0.05, 16 + offset);
            if (block_ring || reset_ring) begin
                fail("ring reset by rst_n");
            end
        end

        // ring reset at several points of the ring cycle, with the datapath running
        for (int offset = 0; offset < 4; offset++) begin
            ring_reset(2.4 * offset + 0.2, 2.4 * (3 - offset) + 0.3);
            if (block_core || reset_core) begin
                fail("datapath reset by rst_ring_n");
            end
        end

        // both at once
        fork
            datapath_reset(0.25, 0.75, 30);
            ring_reset(1.0, 4.0);
        join

        // a restart in the phase 2 cycle of each step
        for (int step = 0; step < 4; step++) begin
            datapath_reset_restart(step);
        end

        // scan bypass
        scan_mode = 1'b1;
        #0.2;
        if (block_core !== 1'b0 || reset_core !== 1'b0 || block_ring !== 1'b0 || reset_ring !== 1'b0) begin
            fail("scan bypass: outputs set with both resets released");
        end
        rst_n = 1'b0;
        #0.2;
        if (block_core !== 1'b1 || reset_div2 !== 1'b1 || block_div4 !== 1'b1 || block_ring !== 1'b0) begin
            fail("scan bypass: rst_n does not reach the datapath outputs at once");
        end
        rst_ring_n = 1'b0;
        rst_n = 1'b1;
        #0.2;
        if (block_ring !== 1'b1 || reset_ring !== 1'b1 || reset_core !== 1'b0) begin
            fail("scan bypass: rst_ring_n does not reach the ring outputs at once");
        end
        rst_ring_n = 1'b1;
        scan_mode = 1'b0;

        $display("reset control: %0d datapath and %0d ring resets, %0d errors", datapath_cases, ring_cases, errors);
        $display("worst datapath: handshakes fall %0.2f ns after rst_n, logic leaves reset %0.2f ns after release",
                 worst_assert, worst_release);
        $display("worst ring: handshake falls %0.2f ns after rst_ring_n, logic leaves reset %0.2f ns after release",
                 worst_ring_assert, worst_ring_release);
        $display("restarts in a step cycle: %0d resets, handshakes fall %0.2f ns after rst_n, logic leaves reset %0.2f ns after release",
                 restart_cases, worst_restart_assert, worst_restart_release);
        if (datapath_cases != 9 || ring_cases != 5 || restart_cases != 4) begin
            fail("not every reset case ran");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #20000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
