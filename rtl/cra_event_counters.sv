// Error counters, status and the core copy of the ring configuration.
// Ring requests arrive in a four-phase handshake: the synchronized request
// starts one core cycle that reads, clears or writes with the held request
// data, and the response stays on held registers under the acknowledge until
// the request falls. Counters are 32 bits, stop at their maximum, and a clear
// returns the value before it while keeping the increment of its own cycle.
module cra_event_counters
    import cra_pkg::*;
(
    input  logic        clk_core,
    input  logic        reset_core,

    // events and levels
    input  logic [7:0]  framing_toggle,
    input  logic        count_unknown_tag,
    input  logic        count_index_range,
    input  logic        count_repeat,
    input  logic        count_late,
    input  logic        count_tag_busy,
    input  logic        count_reserved,
    input  logic        count_timeout,
    input  logic [6:0]  free_slots,
    input  logic [6:0]  free_credits,
    input  logic [6:0]  open_commands,

    // configuration to the command table
    output logic [31:0] timeout_limit,
    output logic        tag_clear_valid,
    output logic [5:0]  tag_clear_tag,

    // handshake from the ring node
    input  logic        ring_request,
    input  logic [1:0]  ring_request_op,
    input  logic [7:0]  ring_request_address,
    input  logic [31:0] ring_request_data,
    output logic        ring_acknowledge,
    output logic [31:0] ring_response_data,
    output logic        ring_response_error
);

    localparam int COUNTERS = 8;
    localparam logic [7:0] ADDRESS_TIMEOUT = 8'h01;
    localparam logic [7:0] ADDRESS_TAG_CLEAR = 8'h02;
    localparam logic [7:0] ADDRESS_STATUS = 8'h03;
    localparam logic [4:0] COUNTER_PAGE = 5'b00010;

    logic [31:0] counters [COUNTERS];
    logic [3:0]  increments [COUNTERS];
    logic [7:0]  framing_seen;
    logic [3:0]  framing_words;
    logic [3:0]  framing_increment;
    logic        request_seen;
    logic        request_start;
    logic        counter_address;
    logic [2:0]  counter_select;
    logic        counter_read;
    logic        counter_clear;
    logic        timeout_write;
    logic        tag_clear_write;
    logic        status_read;
    logic [31:0] status_value;
    logic [31:0] response_value;
    logic        response_error;

    // framing words, one per toggle of each port
    always_comb begin
        framing_words = '0;
        for (int port = 0; port < 8; port++) begin
            framing_words = framing_words + 4'(framing_toggle[port] ^ framing_seen[port]);
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            framing_seen <= '0;
            framing_increment <= '0;
        end else begin
            framing_seen <= framing_toggle;
            framing_increment <= framing_words;
        end
    end

    assign increments[0] = framing_increment;
    assign increments[1] = 4'(count_unknown_tag);
    assign increments[2] = 4'(count_index_range);
    assign increments[3] = 4'(count_repeat);
    assign increments[4] = 4'(count_late);
    assign increments[5] = 4'(count_tag_busy);
    assign increments[6] = 4'(count_reserved);
    assign increments[7] = 4'(count_timeout);

    // request decode
    cra_sync u_request_sync (
        .clk      (clk_core),
        .data_in  (ring_request),
        .data_out (request_seen)
    );

    assign request_start = request_seen && !ring_acknowledge && !reset_core;
    assign counter_address = ring_request_address[7:3] == COUNTER_PAGE;
    assign counter_select = ring_request_address[2:0];
    assign counter_read = counter_address && ring_request_op == RING_READ;
    assign counter_clear = counter_address && ring_request_op == RING_CLEAR;
    assign timeout_write = ring_request_address == ADDRESS_TIMEOUT && ring_request_op == RING_WRITE;
    assign tag_clear_write = ring_request_address == ADDRESS_TAG_CLEAR && ring_request_op == RING_WRITE;
    assign status_read = ring_request_address == ADDRESS_STATUS && ring_request_op == RING_READ;
    assign status_value = {9'd0, open_commands, 1'b0, free_credits, 1'b0, free_slots};

    always_comb begin
        response_error = 1'b0;
        if (counter_read || counter_clear) begin
            response_value = counters[counter_select];
        end else if (status_read) begin
            response_value = status_value;
        end else if (timeout_write) begin
            response_value = ring_request_data;
        end else begin
            response_value = '0;
            response_error = !tag_clear_write;
        end
    end

    // counters
    for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
        logic        clear;
        logic [31:0] base;
        logic [32:0] sum;

        assign clear = request_start && counter_clear && counter_select == 3'(counter);
        assign base = clear ? '0 : counters[counter];
        assign sum = {1'b0, base} + 33'(increments[counter]);

        always_ff @(posedge clk_core) begin
            if (reset_core) begin
                counters[counter] <= '0;
            end else if (sum[32]) begin
                counters[counter] <= '1;
            end else begin
                counters[counter] <= sum[31:0];
            end
        end
    end

    // configuration
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            timeout_limit <= TIMEOUT_DEFAULT;
            tag_clear_valid <= 1'b0;
            tag_clear_tag <= '0;
        end else begin
            tag_clear_valid <= 1'b0;
            if (request_start) begin
                if (timeout_write) begin
                    timeout_limit <= ring_request_data;
                end
                if (tag_clear_write) begin
                    tag_clear_valid <= 1'b1;
                    tag_clear_tag <= ring_request_data[5:0];
                end
            end
        end
    end

    // The datapath reset holds off a new request but leaves the acknowledge
    // and the response as they are. The ring node loads the response two ring
    // edges after its synchronizer takes the acknowledge, so a clear, or a
    // second answer to the same request after a short reset, could change
    // the bits that it samples.
    always_ff @(posedge clk_core) begin
        if (request_start) begin
            ring_acknowledge <= 1'b1;
            ring_response_data <= response_value;
            ring_response_error <= response_error;
        end else if (!request_seen) begin
            ring_acknowledge <= 1'b0;
        end
    end

endmodule
