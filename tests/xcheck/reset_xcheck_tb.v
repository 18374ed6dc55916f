// Power-up of the gate-level netlist with every input idle, reporting unknown outputs
`timescale 1ns/1ps
module reset_xcheck_tb;

    integer sync_cycle;
    integer release_cycle;
    integer ring_release_cycle;
    integer run_cycles;
    integer core_point;
    integer ring_point;
    integer end_cycle;

    reg          clk_core = 1'b0;
    reg          clk_ring = 1'b0;
    reg          rst_n = 1'b0;
    reg          rst_ring_n = 1'b0;
    reg          div_sync = 1'b0;

    wire [7:0]   dec_ready;
    wire         cmd_ready;
    wire [1:0]   div_phase;
    wire         host_valid;
    wire [511:0] host_data;
    wire [63:0]  host_keep;
    wire [5:0]   host_tag;
    wire [14:0]  host_addr;
    wire         host_sop;
    wire         host_eop;
    wire         cpl_valid;
    wire [127:0] cpl_data;
    wire         ring_out_valid;
    wire         ring_out_data;
    wire [23:0]  scan_out;

    mebsuta_cra dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_n          (rst_n),
        .rst_ring_n     (rst_ring_n),
        .dec_valid      (8'd0),
        .dec_ready      (dec_ready),
        .dec_first      (8'd0),
        .dec_data       (1024'd0),
        .dec_tag        (48'd0),
        .dec_index      (48'd0),
        .cmd_valid      (1'b0),
        .cmd_ready      (cmd_ready),
        .cmd_data       (64'd0),
        .div_sync       (div_sync),
        .div_phase      (div_phase),
        .host_valid     (host_valid),
        .host_ready     (1'b1),
        .host_data      (host_data),
        .host_keep      (host_keep),
        .host_tag       (host_tag),
        .host_addr      (host_addr),
        .host_sop       (host_sop),
        .host_eop       (host_eop),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (1'b1),
        .cpl_data       (cpl_data),
        .ring_in_valid  (1'b0),
        .ring_in_data   (1'b0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (4'd1),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (24'd0),
        .scan_out       (scan_out)
    );

    // clocks: clk_core rises at n + 0.5 ns, so inputs change on whole nanoseconds
    always #0.5 clk_core = ~clk_core;
    always #5 clk_ring = ~clk_ring;

    function [511:0] unknown_bits(input [511:0] value);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1) begin
                unknown_bits[bit_index] = value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1;
            end
        end
    endfunction

    // one mask per output, printed when it changes
    reg [511:0] masks [0:14];
    reg [511:0] mask;
    reg [8*16-1:0] names [0:14];
    integer port;
    integer sample;

    initial begin
        names[0] = "dec_ready";
        names[1] = "cmd_ready";
        names[2] = "div_phase";
        names[3] = "host_valid";
        names[4] = "host_sop";
        names[5] = "host_eop";
        names[6] = "host_keep";
        names[7] = "host_tag";
        names[8] = "host_addr";
        names[9] = "cpl_valid";
        names[10] = "ring_out_valid";
        names[11] = "host_data";
        names[12] = "cpl_data";
        names[13] = "ring_out_data";
        names[14] = "scan_out";
    end

    task take_sample;
        begin
            for (port = 0; port < 15; port = port + 1) begin
                case (port)
                    0: mask = unknown_bits(dec_ready);
                    1: mask = unknown_bits(cmd_ready);
                    2: mask = unknown_bits(div_phase);
                    3: mask = unknown_bits(host_valid);
                    4: mask = unknown_bits(host_sop);
                    5: mask = unknown_bits(host_eop);
                    6: mask = unknown_bits(host_keep);
                    7: mask = unknown_bits(host_tag);
                    8: mask = unknown_bits(host_addr);
                    9: mask = unknown_bits(cpl_valid);
                    10: mask = unknown_bits(ring_out_valid);
                    11: mask = unknown_bits(host_data);
                    12: mask = unknown_bits(cpl_data);
                    13: mask = unknown_bits(ring_out_data);
                    default: mask = unknown_bits(scan_out);
                endcase
                if (sample == 0 || mask !== masks[port]) begin
                    $display("XCHECK mask %0d %0s %0h", $rtoi($realtime * 1000.0), names[port], mask);
                end
                masks[port] = mask;
            end
            sample = sample + 1;
        end
    endtask

    // stimulus
    initial begin
        if (!$value$plusargs("sync_cycle=%d", sync_cycle)) sync_cycle = 10;
        if (!$value$plusargs("release_cycle=%d", release_cycle)) release_cycle = 40;
        if (!$value$plusargs("ring_release_cycle=%d", ring_release_cycle)) ring_release_cycle = 40;
        if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 200;

        // Handshakes resume one clk_div4 cycle after the logic leaves reset,
        // which is at most seven core cycles after rst_n rises. The ring takes
        // three ring cycles and one more.
        core_point = release_cycle + 7 + 4;
        ring_point = ring_release_cycle + 40;
        end_cycle = (release_cycle > ring_release_cycle ? release_cycle : ring_release_cycle) + run_cycles;
        $display("XCHECK point core %0d", core_point * 1000);
        $display("XCHECK point ring %0d", ring_point * 1000);

        sample = 0;
        take_sample;
        while ($realtime < end_cycle) begin
            #1;
            if ($rtoi($realtime) == sync_cycle) div_sync = 1'b1;
            if ($rtoi($realtime) == sync_cycle + 1) div_sync = 1'b0;
            if ($rtoi($realtime) == release_cycle) rst_n = 1'b1;
            if ($rtoi($realtime) == ring_release_cycle) rst_ring_n = 1'b1;
            take_sample;
        end
        $display("XCHECK end %0d", end_cycle * 1000);
        $finish;
    end

endmodule
