// Behavioural clock gate for the unit testbench: latch open while the clock is low
module cra_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    logic enable_latched;

    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clock = clk & enable_latched;

endmodule
