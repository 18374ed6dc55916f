// Clock divider for clk_div2 and clk_div4, restarted by div_sync.
// Two clk_core flops hold the divided waveforms themselves, so both divided
// clocks leave one flop stage after the core tree and rise on the same core
// edge. The pair also encodes the phase, (div2, div4) being (1,1) in phase 0,
// (0,1) in 1, (1,0) in 2 and (0,0) in 3. A div_sync pulse taken by its port
// register at core edge k loads phase 0 at edge k+1. Each divided clock leaves
// through a scan-bypass mux.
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
    logic phase_two;
    logic div2_wave;
    logic div4_wave;
    logic div2_next;
    logic div4_next;
    logic [1:0] phase_next;

    // div_sync port register
    always_ff @(posedge clk_core) begin
        sync_taken <= div_sync;
    end

    // next phase, or phase 0 after a sync pulse
    assign div2_next = sync_taken | ~div2_wave;
    assign div4_next = sync_taken | ~(div2_wave ^ div4_wave);
    assign phase_next = {~div4_next, ~div2_next};

    // No reset: only div_sync sets the phase, so rst_n never moves the edges.
    always_ff @(posedge clk_core) begin
        div2_wave <= div2_next;
        div4_wave <= div4_next;
    end

    // phase for the pins, and phase 2 for the crossing step
    always_ff @(posedge clk_core) begin
        div_phase <= phase_next;
        phase_two <= phase_next == 2'd2;
    end

    // step of the core registers that divided logic reads
    // The edge after a phase 2 cycle starts phase 3 and is an edge of neither
    // divided clock, unless a sync pulse taken in phase 2 makes it start phase 0.
    assign crossing_step = phase_two & ~sync_taken;

    // scan bypass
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
