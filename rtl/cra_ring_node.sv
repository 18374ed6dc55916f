// Register ring node: store and forward of 48-bit packets, the ring-domain
// registers, and the request handshake to the core domain.
// A whole packet is shifted into one register, decided on, and shifted out of
// the same register. Requests for id and timeout, and reserved ops, are
// answered here. Other requests for this node cross to the event counters in
// a four-phase handshake with held data, and while no packet needs it the
// handshake repeats a write of the timeout so that the core copy follows it.
module cra_ring_node
    import cra_pkg::*;
(
    input  logic        clk_ring,
    input  logic        block_ring,
    input  logic        reset_ring,
    input  logic [3:0]  ring_node_id,

    // ring ports
    input  logic        ring_in_valid,
    input  logic        ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_data,

    // handshake to the event counters
    output logic        ring_request,
    output logic [1:0]  ring_request_op,
    output logic [7:0]  ring_request_address,
    output logic [31:0] ring_request_data,
    input  logic        ring_acknowledge,
    input  logic [31:0] ring_response_data,
    input  logic        ring_response_error
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_TIMEOUT = 8'h01;
    localparam logic [1:0] RING_RESERVED = 2'd3;
    localparam logic [5:0] LAST_BIT = 6'(RING_PACKET_BITS - 1);

    typedef enum logic [1:0] {
        NODE_RECEIVE,
        NODE_DECIDE,
        NODE_CORE,
        NODE_SEND
    } node_state_t;

    typedef enum logic [1:0] {
        REQUEST_IDLE,
        REQUEST_RAISED,
        REQUEST_RELEASED
    } request_state_t;

    logic                        in_valid;
    logic                        in_data;
    node_state_t                 node_state;
    logic [5:0]                  bit_count;
    logic [RING_PACKET_BITS-1:0] packet;
    logic [31:0]                 timeout;
    request_state_t              request_state;
    logic                        request_for_packet;
    logic                        acknowledge_seen;

    logic [3:0]  packet_node;
    logic [1:0]  packet_op;
    logic        packet_response;
    logic [7:0]  packet_address;
    logic [31:0] packet_data;
    logic        addressed;
    logic        answered_here;
    logic        local_error;
    logic [31:0] local_value;
    logic        timeout_write;
    logic        request_start;
    logic        response_taken;

    // packet fields
    assign packet_node = packet[3:0];
    assign packet_op = packet[5:4];
    assign packet_response = packet[6];
    assign packet_address = packet[15:8];
    assign packet_data = packet[47:16];

    // requests answered in the ring domain
    assign addressed = !packet_response && packet_node == ring_node_id;
    assign answered_here = packet_op == RING_RESERVED
                        || packet_address == ADDRESS_ID
                        || packet_address == ADDRESS_TIMEOUT;
    assign local_error = packet_op == RING_RESERVED
                      || (packet_address == ADDRESS_ID && packet_op != RING_READ)
                      || (packet_address == ADDRESS_TIMEOUT && packet_op == RING_CLEAR);
    assign timeout_write = packet_address == ADDRESS_TIMEOUT && packet_op == RING_WRITE;

    always_comb begin
        if (local_error) begin
            local_value = '0;
        end else if (packet_address == ADDRESS_ID) begin
            local_value = BLOCK_ID;
        end else if (timeout_write) begin
            local_value = packet_data;
        end else begin
            local_value = timeout;
        end
    end

    // port registers
    always_ff @(posedge clk_ring) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
    end

    // packet sequence
    always_ff @(posedge clk_ring) begin
        if (reset_ring) begin
            node_state <= NODE_RECEIVE;
            bit_count <= '0;
            timeout <= TIMEOUT_DEFAULT;
        end else begin
            case (node_state)
                NODE_RECEIVE: begin
                    if (in_valid && !block_ring) begin
                        if (bit_count == LAST_BIT) begin
                            node_state <= NODE_DECIDE;
                            bit_count <= '0;
                        end else begin
                            bit_count <= bit_count + 1'b1;
                        end
                    end else begin
                        bit_count <= '0;
                    end
                end
                NODE_DECIDE: begin
                    if (!addressed || answered_here) begin
                        node_state <= NODE_SEND;
                    end else begin
                        node_state <= NODE_CORE;
                    end
                    if (addressed && timeout_write) begin
                        timeout <= packet_data;
                    end
                end
                NODE_CORE: begin
                    if (response_taken) begin
                        node_state <= NODE_SEND;
                    end
                end
                default: begin
                    if (bit_count == LAST_BIT || block_ring) begin
                        node_state <= NODE_RECEIVE;
                        bit_count <= '0;
                    end else begin
                        bit_count <= bit_count + 1'b1;
                    end
                end
            endcase
        end
    end

    // packet register, shifted in and out least significant bit first
    always_ff @(posedge clk_ring) begin
        case (node_state)
            NODE_RECEIVE: begin
                if (in_valid) begin
                    packet <= {in_data, packet[RING_PACKET_BITS-1:1]};
                end
            end
            NODE_DECIDE: begin
                if (addressed && answered_here) begin
                    packet[6] <= 1'b1;
                    packet[7] <= local_error;
                    packet[47:16] <= local_value;
                end
            end
            NODE_CORE: begin
                if (response_taken) begin
                    packet[6] <= 1'b1;
                    packet[7] <= ring_response_error;
                    packet[47:16] <= ring_response_data;
                end
            end
            default: begin
                packet <= {1'b0, packet[RING_PACKET_BITS-1:1]};
            end
        endcase
    end

    always_ff @(posedge clk_ring) begin
        if (reset_ring) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 1'b0;
        end else begin
            ring_out_valid <= node_state == NODE_SEND && !block_ring;
            ring_out_data <= node_state == NODE_SEND && packet[0];
        end
    end

    // handshake to the core domain
    cra_sync u_acknowledge_sync (
        .clk      (clk_ring),
        .data_in  (ring_acknowledge),
        .data_out (acknowledge_seen)
    );

    assign request_start = request_state == REQUEST_IDLE && !acknowledge_seen;
    assign response_taken = request_state == REQUEST_RAISED && acknowledge_seen && request_for_packet;

    always_ff @(posedge clk_ring) begin
        if (reset_ring) begin
            request_state <= REQUEST_IDLE;
            ring_request <= 1'b0;
            request_for_packet <= 1'b0;
        end else begin
            case (request_state)
                REQUEST_IDLE: begin
                    if (request_start) begin
                        request_state <= REQUEST_RAISED;
                        ring_request <= 1'b1;
                        request_for_packet <= node_state == NODE_CORE;
                    end
                end
                REQUEST_RAISED: begin
                    if (acknowledge_seen) begin
                        request_state <= REQUEST_RELEASED;
                        ring_request <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        request_state <= REQUEST_IDLE;
                    end
                end
            endcase
        end
    end

    // Request data is loaded only as the request rises and is held until the
    // next one, so the core may read it at any time while it answers.
    always_ff @(posedge clk_ring) begin
        if (!reset_ring && request_start) begin
            if (node_state == NODE_CORE) begin
                ring_request_op <= packet_op;
                ring_request_address <= packet_address;
                ring_request_data <= packet_data;
            end else begin
                ring_request_op <= RING_WRITE;
                ring_request_address <= ADDRESS_TIMEOUT;
                ring_request_data <= timeout;
            end
        end
    end

endmodule
