// Host and completion queues: full rate, credits, backpressure and a datapath reset
module tb_output_queues;

    timeunit 1ns;
    timeprecision 1ps;

    import cra_pkg::*;

    logic         clk_core = 1'b0;
    logic         clk_ring = 1'b0;
    logic         div_sync = 1'b0;
    logic         rst_n = 1'b0;
    logic         clk_div2;
    logic         clk_div4;
    logic [1:0]   div_phase;
    logic         crossing_step;
    logic         block_core;
    logic         reset_core;
    logic         block_div2;
    logic         reset_div2;
    logic         block_div4;
    logic         reset_div4;
    logic         block_ring;
    logic         reset_ring;

    logic         host_push = 1'b0;
    logic [511:0] host_line = '0;
    logic [63:0]  host_line_keep = '0;
    logic [5:0]   host_line_tag = '0;
    logic [14:0]  host_line_addr = '0;
    logic         host_line_sop = 1'b0;
    logic         host_line_eop = 1'b0;
    logic         host_credit;
    logic         host_valid;
    logic         host_ready = 1'b0;
    logic [511:0] host_data;
    logic [63:0]  host_keep;
    logic [5:0]   host_tag;
    logic [14:0]  host_addr;
    logic         host_sop;
    logic         host_eop;

    logic         completion_push = 1'b0;
    logic [127:0] completion_entry = '0;
    logic         completion_credit;
    logic         cpl_valid;
    logic         cpl_ready = 1'b0;
    logic [127:0] cpl_data;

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
        .rst_ring_n    (1'b1),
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

    cra_host_queue u_host_queue (
        .clk_core       (clk_core),
        .clk_div2       (clk_div2),
        .scan_en        (1'b0),
        .reset_core     (reset_core),
        .reset_div2     (reset_div2),
        .block_div2     (block_div2),
        .host_push      (host_push),
        .host_line      (host_line),
        .host_line_keep (host_line_keep),
        .host_line_tag  (host_line_tag),
        .host_line_addr (host_line_addr),
        .host_line_sop  (host_line_sop),
        .host_line_eop  (host_line_eop),
        .host_credit    (host_credit),
        .host_valid     (host_valid),
        .host_ready     (host_ready),
        .host_data      (host_data),
        .host_keep      (host_keep),
        .host_tag       (host_tag),
        .host_addr      (host_addr),
        .host_sop       (host_sop),
        .host_eop       (host_eop)
    );

    cra_completion_queue u_completion_queue (
        .clk_core          (clk_core),
        .clk_div2          (clk_div2),
        .scan_en           (1'b0),
        .reset_core        (reset_core),
        .reset_div2        (reset_div2),
        .block_div2        (block_div2),
        .completion_push   (completion_push),
        .completion_entry  (completion_entry),
        .completion_credit (completion_credit),
        .cpl_valid         (cpl_valid),
        .cpl_ready         (cpl_ready),
        .cpl_data          (cpl_data)
    );

    always #0.5 clk_core = ~clk_core;
    always #5 clk_ring = ~clk_ring;

    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("FAIL at %0.1f ns: %s", $realtime, message);
    endtask

    // Line n carries n in every field, so order and integrity show at once.
    function automatic logic [598:0] line_of(int number);
        logic [31:0] word;
        word = 32'(number) * 32'h9E37_79B9 + 32'h0123_4567;
        return {{16{word}}, word, ~word, 6'(number), 15'(number * 7), number[0], number[1]};
    endfunction

    function automatic logic [127:0] entry_of(int number);
        return {32'(number), ~32'(number), 32'(number) ^ 32'h5A5A_5A5A, 32'(number) + 32'h1000};
    endfunction

    // traffic settings
    int host_push_mode = 0;   // 0 off, 1 every other cycle, 2 every cycle, 3 random
    int host_ready_mode = 1;  // 0 never, 1 always, 2 random
    int completion_push_mode = 0;
    int completion_ready_mode = 1;

    // packer and command table side, clk_core
    int host_credits;
    int host_pushed;
    int host_credit_pulses;
    int completion_credits;
    int completion_pushed;
    int completion_credit_pulses;
    logic push_turn = 1'b0;

    always @(posedge clk_core) begin
        if (reset_core) begin
            host_credits = HOST_QUEUE_DEPTH;
            host_pushed = 0;
            host_credit_pulses = 0;
            completion_credits = COMPLETION_QUEUE_DEPTH;
            completion_pushed = 0;
            completion_credit_pulses = 0;
            host_push <= 1'b0;
            completion_push <= 1'b0;
        end else begin
            if (host_credit) begin
                host_credits++;
                host_credit_pulses++;
            end
            if (completion_credit) begin
                completion_credits++;
                completion_credit_pulses++;
            end
            if (host_credits > HOST_QUEUE_DEPTH) begin
                fail("more host credits than entries");
            end
            if (completion_credits > COMPLETION_QUEUE_DEPTH) begin
                fail("more completion credits than entries");
            end

            push_turn <= !push_turn;
            if (host_credits > 0
                && (host_push_mode == 2 || (host_push_mode == 1 && push_turn) || (host_push_mode == 3 && $urandom_range(1) == 1))) begin
                host_push <= 1'b1;
                {host_line, host_line_keep, host_line_tag, host_line_addr, host_line_sop, host_line_eop} <= line_of(host_pushed);
                host_pushed++;
                host_credits--;
            end else begin
                host_push <= 1'b0;
            end

            if (completion_credits > 0
                && (completion_push_mode == 2 || (completion_push_mode == 1 && push_turn) || (completion_push_mode == 3 && $urandom_range(1) == 1))) begin
                completion_push <= 1'b1;
                completion_entry <= entry_of(completion_pushed);
                completion_pushed++;
                completion_credits--;
            end else begin
                completion_push <= 1'b0;
            end
        end
    end

    // host and completion sinks, clk_div2
    int host_received;
    int completion_received;
    logic block_before = 1'b0;
    logic host_waiting = 1'b0;
    logic completion_waiting = 1'b0;
    logic [598:0] held_line;
    logic [127:0] held_entry;

    always @(posedge clk_div2) begin
        if (block_before && (host_valid || cpl_valid)) begin
            fail("valid still high a clk_div2 edge after block");
        end
        block_before = block_div2;

        if (reset_div2) begin
            host_received = 0;
            completion_received = 0;
            if (host_valid || cpl_valid) begin
                fail("valid while the logic is in reset");
            end
        end else begin
            // a valid that saw no ready keeps its data
            if (host_waiting && !block_div2 && (!host_valid || {host_data, host_keep, host_tag, host_addr, host_sop, host_eop} != held_line)) begin
                fail("host line changed or dropped before it was taken");
            end
            if (completion_waiting && !block_div2 && (!cpl_valid || cpl_data != held_entry)) begin
                fail("completion changed or dropped before it was taken");
            end

            if (host_valid && host_ready) begin
                if ({host_data, host_keep, host_tag, host_addr, host_sop, host_eop} != line_of(host_received)) begin
                    fail($sformatf("host line %0d wrong", host_received));
                end
                host_received++;
            end
            if (cpl_valid && cpl_ready) begin
                if (cpl_data != entry_of(completion_received)) begin
                    fail($sformatf("completion %0d wrong", completion_received));
                end
                completion_received++;
            end
        end

        host_waiting = host_valid && !host_ready;
        completion_waiting = cpl_valid && !cpl_ready;
        held_line = {host_data, host_keep, host_tag, host_addr, host_sop, host_eop};
        held_entry = cpl_data;

        host_ready <= host_ready_mode == 1 || (host_ready_mode == 2 && $urandom_range(2) != 0);
        cpl_ready <= completion_ready_mode == 1 || (completion_ready_mode == 2 && $urandom_range(1) == 1);
    end

    // Count transfers over a window of clk_div2 edges.
    task automatic measure(int edges, output int host_lines, output int completions);
        int host_start;
        int completion_start;
        @(posedge clk_div2);
        #0.1;
        host_start = host_received;
        completion_start = completion_received;
        repeat (edges) @(posedge clk_div2);
        #0.1;
        host_lines = host_received - host_start;
        completions = completion_received - completion_start;
    endtask

    task automatic drain();
        host_push_mode = 0;
        completion_push_mode = 0;
        host_ready_mode = 1;
        completion_ready_mode = 1;
        repeat (60) @(posedge clk_core);
        #0.1;
        if (host_credits != HOST_QUEUE_DEPTH || completion_credits != COMPLETION_QUEUE_DEPTH) begin
            fail($sformatf("credits %0d and %0d after draining", host_credits, completion_credits));
        end
        if (host_received != host_pushed || completion_received != completion_pushed) begin
            fail($sformatf("pushed %0d/%0d, received %0d/%0d", host_pushed, completion_pushed, host_received, completion_received));
        end
        if (host_credit_pulses != host_received || completion_credit_pulses != completion_received) begin
            fail("credit pulses differ from accepted transfers");
        end
    endtask

    int host_lines;
    int completions;
    realtime block_fall_time;
    realtime first_line_time;

    initial begin
        // power-up
        repeat (3) @(negedge clk_core);
        div_sync = 1'b1;
        @(negedge clk_core);
        div_sync = 1'b0;
        repeat (30) @(posedge clk_core);
        rst_n = 1'b1;
        wait (!block_core);
        repeat (8) @(posedge clk_core);

        // packer at line rate, host always ready: one line on every clk_div2 edge
        host_push_mode = 1;
        completion_push_mode = 1;
        repeat (40) @(posedge clk_div2);
        measure(256, host_lines, completions);
        $display("line rate: %0d host lines and %0d completions in 256 clk_div2 edges", host_lines, completions);
        if (host_lines != 256 || completions != 256) begin
            fail("not back to back at line rate");
        end

        // packer faster than the port: the credits hold it to the port's rate
        host_push_mode = 2;
        completion_push_mode = 2;
        measure(256, host_lines, completions);
        $display("credit limited: %0d host lines and %0d completions in 256 clk_div2 edges", host_lines, completions);
        if (host_lines != 256 || completions != 256) begin
            fail("credits do not sustain one transfer per clk_div2 edge");
        end
        drain();

        // backpressure on both sides, random pushes
        host_push_mode = 3;
        completion_push_mode = 3;
        host_ready_mode = 2;
        completion_ready_mode = 2;
        repeat (3000) @(posedge clk_core);
        drain();
        $display("random: %0d host lines and %0d completions checked", host_received, completion_received);

        // host stalled: the queue fills, then resumes in order
        host_push_mode = 2;
        completion_push_mode = 2;
        host_ready_mode = 0;
        completion_ready_mode = 0;
        repeat (100) @(posedge clk_core);
        if (host_pushed != HOST_QUEUE_DEPTH + host_received || completion_pushed != COMPLETION_QUEUE_DEPTH + completion_received) begin
            fail("a stalled queue took more or fewer entries than its depth");
        end
        host_ready_mode = 1;
        completion_ready_mode = 1;
        repeat (100) @(posedge clk_core);
        drain();

        // datapath reset in mid-traffic, with the next push in the first cycle after it
        host_push_mode = 2;
        completion_push_mode = 2;
        host_ready_mode = 2;
        completion_ready_mode = 2;
        repeat (77) @(posedge clk_core);
        #0.3;
        rst_n = 1'b0;
        repeat (30) @(posedge clk_core);
        if (host_valid || cpl_valid) begin
            fail("valid during reset");
        end
        host_ready_mode = 1;
        completion_ready_mode = 1;
        rst_n = 1'b1;
        wait (!reset_core);
        wait (!block_core);
        block_fall_time = $realtime;
        wait (host_received == 1);
        first_line_time = $realtime;
        $display("after reset: first host line taken %0.1f ns after block fell", first_line_time - block_fall_time);
        if (first_line_time - block_fall_time > 6.0) begin
            fail("first line after reset too late");
        end
        repeat (200) @(posedge clk_core);
        drain();

        $display("output queues: %0d errors", errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #30000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
