// Faulty divider for tests/divider: a restart acts only in the first cycle of
// a div_sync pulse, so the second of two pulses one core cycle apart is ignored.
module cra_clock_divider (
    input  logic       clk_core,
    input  logic       scan_mode,
    input  logic       div_sync,
    output logic       clk_div2,
    output logic       clk_div4,
    output logic [1:0] div_phase,
    output logic       crossing_step
);

    logic sync_taken;
    logic sync_last;
    logic sync_start;
    logic phase_two;
    logic div2_wave;
    logic div4_wave;
    logic div2_next;
    logic div4_next;
    logic [1:0] phase_next;

    always_ff @(posedge clk_core) begin
        sync_taken <= div_sync;
        sync_last <= sync_taken;
    end

    // fault: rising edge of the sampled pulse instead of the pulse
    assign sync_start = sync_taken & ~sync_last;

    assign div2_next = sync_start | ~div2_wave;
    assign div4_next = sync_start | ~(div2_wave ^ div4_wave);
    assign phase_next = {~div4_next, ~div2_next};

    always_ff @(posedge clk_core) begin
        div2_wave <= div2_next;
        div4_wave <= div4_next;
    end

    always_ff @(posedge clk_core) begin
        div_phase <= phase_next;
        phase_two <= phase_next == 2'd2;
    end

    assign crossing_step = phase_two & ~sync_start;

    cra_clock_mux u_div2_mux (
        .clk_0   (div2_wave),
        .clk_1   (clk_core),
        .select  (scan_mode),
        .clk_out (clk_div2)
    );

    cra_clock_mux u_div4_mux (
        .clk_0   (div4_wave),
        .clk_1   (clk_core),
        .select  (scan_mode),
        .clk_out (clk_div4)
    );

endmodule
