// Divider phase, restarts at every phase, and the scan bypass
module tb_clock_divider;

    timeunit 1ns;
    timeprecision 1ps;

    logic       clk_core = 1'b0;
    logic       scan_mode = 1'b0;
    logic       div_sync = 1'b0;
    logic       clk_div2;
    logic       clk_div4;
    logic [1:0] div_phase;
    logic       crossing_step;

    cra_clock_divider dut (
        .clk_core      (clk_core),
        .scan_mode     (scan_mode),
        .div_sync      (div_sync),
        .clk_div2      (clk_div2),
        .clk_div4      (clk_div4),
        .div_phase     (div_phase),
        .crossing_step (crossing_step)
    );

    always #0.5 clk_core = ~clk_core;

    int errors = 0;
    int edge_count = 0;
    int expected_phase = -1;
    int last_sync_edge = -100;
    int checked_cycles = 0;
    int restarts = 0;
    logic checking = 1'b1;

    // run lengths of each divided clock, in core cycles
    int div4_run = 0;
    logic div2_last = 1'b0;
    logic div4_last = 1'b0;
    int div2_rise_edge = -1;
    int div4_rise_edge = -1;

    task automatic fail(string message);
        errors++;
        $display("FAIL at core edge %0d: %s", edge_count, message);
    endtask

    // A pulse sampled at core edge k gives phase 0 from edge k+1.
    logic sync_sampled = 1'b0;
    logic step_taken = 1'b0;
    int steps = 0;
    int steps_skipped = 0;

    always @(posedge clk_core) begin
        edge_count++;
        step_taken = crossing_step;
        steps += int'(crossing_step);
        steps_skipped += int'(expected_phase == 2 && sync_sampled);
        if (sync_sampled) begin
            expected_phase = 0;
            last_sync_edge = edge_count;
            restarts++;
        end else if (expected_phase >= 0) begin
            expected_phase = (expected_phase + 1) % 4;
        end
        sync_sampled = div_sync;
    end

    // Sampled in the middle of each core cycle, while clk_core is low.
    always @(negedge clk_core) begin
        if (expected_phase >= 0 && checking) begin
            checked_cycles++;
            if (div_phase != 2'(expected_phase)) begin
                fail($sformatf("div_phase %0d, expected %0d", div_phase, expected_phase));
            end
            if (crossing_step != (expected_phase == 2 && !sync_sampled)) begin
                fail($sformatf("crossing_step %0b in phase %0d, sync %0b", crossing_step, expected_phase, sync_sampled));
            end
            if (step_taken && ((clk_div2 && !div2_last) || (clk_div4 && !div4_last))) begin
                fail("a divided clock rose at the edge after crossing_step");
            end
            if (clk_div2 != (expected_phase == 0 || expected_phase == 2)) begin
                fail($sformatf("clk_div2 %0b in phase %0d", clk_div2, expected_phase));
            end
            if (clk_div4 != (expected_phase == 0 || expected_phase == 1)) begin
                fail($sformatf("clk_div4 %0b in phase %0d", clk_div4, expected_phase));
            end

            // Only the clk_div4 low phase right before a restart may be short.
            if (clk_div4 != div4_last) begin
                if (div4_last && div4_run < 2) begin
                    fail($sformatf("clk_div4 high for %0d cycle", div4_run));
                end
                if (!div4_last && div4_run < 2 && edge_count != last_sync_edge) begin
                    fail($sformatf("clk_div4 low for %0d cycle without a restart", div4_run));
                end
                if (clk_div4 && div4_rise_edge >= 0 && edge_count - div4_rise_edge < 3) begin
                    fail($sformatf("clk_div4 period of %0d cycles", edge_count - div4_rise_edge));
                end
                if (clk_div4) begin
                    div4_rise_edge = edge_count;
                end
                div4_run = 0;
            end
            if (clk_div2 && !div2_last) begin
                if (div2_rise_edge >= 0 && edge_count - div2_rise_edge < 2) begin
                    fail("clk_div2 rose on consecutive edges");
                end
                div2_rise_edge = edge_count;
            end
            div4_run++;
            div2_last = clk_div2;
            div4_last = clk_div4;
        end
    end

    // One-cycle pulse, driven between edges and taken at the next one
    task automatic sync_pulse();
        @(negedge clk_core);
        div_sync = 1'b1;
        @(negedge clk_core);
        div_sync = 1'b0;
    endtask

    // Pulse that restarts at an edge that would have started the given phase
    task automatic sync_in_phase(int natural_phase);
        do begin
            @(negedge clk_core);
        end while (expected_phase != (natural_phase + 2) % 4);
        div_sync = 1'b1;
        @(negedge clk_core);
        div_sync = 1'b0;
        repeat (13) @(posedge clk_core);
    endtask

    initial begin
        repeat (5) @(posedge clk_core);
        sync_pulse();
        repeat (20) @(posedge clk_core);

        // restart from each phase, twice
        for (int round = 0; round < 2; round++) begin
            for (int phase = 0; phase < 4; phase++) begin
                sync_in_phase(phase);
            end
        end

        // a pulse held for three cycles keeps phase 0
        @(negedge clk_core);
        div_sync = 1'b1;
        repeat (3) @(negedge clk_core);
        div_sync = 1'b0;
        repeat (12) @(posedge clk_core);

        // scan bypass: both roots carry clk_core
        checking = 1'b0;
        scan_mode = 1'b1;
        repeat (4) begin
            @(posedge clk_core);
            #0.25;
            if (clk_div2 !== 1'b1 || clk_div4 !== 1'b1) begin
                fail("divided clocks low while clk_core is high in scan mode");
            end
            @(negedge clk_core);
            #0.25;
            if (clk_div2 !== 1'b0 || clk_div4 !== 1'b0) begin
                fail("divided clocks high while clk_core is low in scan mode");
            end
        end
        @(negedge clk_core);
        scan_mode = 1'b0;
        #0.1;
        div2_last = clk_div2;
        div4_last = clk_div4;
        div4_run = 2;
        div2_rise_edge = -1;
        div4_rise_edge = -1;
        checking = 1'b1;
        repeat (12) @(posedge clk_core);
        sync_in_phase(2);

        if (restarts != 13) begin
            fail($sformatf("%0d restarts, expected 13", restarts));
        end
        if (steps_skipped != 2) begin
            fail($sformatf("%0d pulses taken in phase 2, expected 2", steps_skipped));
        end
        if (checked_cycles < 180) begin
            fail($sformatf("only %0d cycles checked", checked_cycles));
        end
        $display("divider: %0d cycles checked, %0d restarts, %0d crossing steps, %0d skipped by a pulse in phase 2, %0d errors",
                 checked_cycles, restarts, steps, steps_skipped, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #5000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
