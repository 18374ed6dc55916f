// Chunk buffer: four banks of two 256x128 macros, 64 slots of 16 beats.
// Beat b of a chunk in slot s lies at row {s, b[3:2]} of bank
// (b + 2 * flip) mod 4, where flip is the chunk's bank flip from its port, and
// the packer sends the bank with each read as read_bank.
// A read request of cycle t is registered at its bank at the end of t, the
// macros read at the end of t+1, the bank read register takes the macro output
// at the end of t+2 and the 4:1 mux register at the end of t+3. Writes come
// from the arbiter's bank registers with its two lanes' data trees in the
// same cycle, lane 0 into banks 0 and 2 and lane 1 into banks 1 and 3. The
// arbiter keeps writes away from the bank being read, and an idle bank holds
// its chip enable low.
module cra_chunk_buffer
    import cra_pkg::*;
(
    input  logic                  clk_core,
    input  logic                  reset_core,
    input  logic                  test_enable,

    // read request from the packer
    input  logic                  read_valid,
    input  logic [5:0]            read_slot,
    input  logic [3:0]            read_beat,
    input  logic [1:0]            read_bank,

    // bank writes from the arbiter
    input  logic [BANKS-1:0]      write_valid,
    input  logic [1:0][7:0]       write_row,
    input  logic [1:0][BEAT_BITS-1:0] write_data,

    output logic                  read_data_valid,
    output logic [BEAT_BITS-1:0]  read_data
);

    // bank read registers
    logic [BANKS-1:0]      bank_read;
    logic [BANKS-1:0][7:0] bank_row;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            bank_read <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                bank_read[b] <= read_valid & (read_bank == 2'(b));
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int b = 0; b < BANKS; b++) begin
            if (read_valid & (read_bank == 2'(b))) begin
                bank_row[b] <= {read_slot, read_beat[3:2]};
            end
        end
    end

    // macro pins
    logic [BANKS-1:0]                macro_enable;
    logic [BANKS-1:0][7:0]           macro_address;
    logic [BANKS-1:0][BEAT_BITS-1:0] macro_data;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            macro_enable[b] = write_valid[b] | bank_read[b];
            macro_address[b] = write_valid[b] ? write_row[b % 2] : bank_row[b];
        end
    end

    cra_sram_256x128 u_bank_0_low (
        .clk          (clk_core),
        .enable       (macro_enable[0]),
        .write_enable (write_valid[0]),
        .address      (macro_address[0]),
        .write_data   (write_data[0][127:0]),
        .read_data    (macro_data[0][127:0])
    );

    cra_sram_256x128 u_bank_0_high (
        .clk          (clk_core),
        .enable       (macro_enable[0]),
        .write_enable (write_valid[0]),
        .address      (macro_address[0]),
        .write_data   (write_data[0][255:128]),
        .read_data    (macro_data[0][255:128])
    );

    cra_sram_256x128 u_bank_1_low (
        .clk          (clk_core),
        .enable       (macro_enable[1]),
        .write_enable (write_valid[1]),
        .address      (macro_address[1]),
        .write_data   (write_data[1][127:0]),
        .read_data    (macro_data[1][127:0])
    );

    cra_sram_256x128 u_bank_1_high (
        .clk          (clk_core),
        .enable       (macro_enable[1]),
        .write_enable (write_valid[1]),
        .address      (macro_address[1]),
        .write_data   (write_data[1][255:128]),
        .read_data    (macro_data[1][255:128])
    );

    cra_sram_256x128 u_bank_2_low (
        .clk          (clk_core),
        .enable       (macro_enable[2]),
        .write_enable (write_valid[2]),
        .address      (macro_address[2]),
        .write_data   (write_data[0][127:0]),
        .read_data    (macro_data[2][127:0])
    );

    cra_sram_256x128 u_bank_2_high (
        .clk          (clk_core),
        .enable       (macro_enable[2]),
        .write_enable (write_valid[2]),
        .address      (macro_address[2]),
        .write_data   (write_data[0][255:128]),
        .read_data    (macro_data[2][255:128])
    );

    cra_sram_256x128 u_bank_3_low (
        .clk          (clk_core),
        .enable       (macro_enable[3]),
        .write_enable (write_valid[3]),
        .address      (macro_address[3]),
        .write_data   (write_data[1][127:0]),
        .read_data    (macro_data[3][127:0])
    );

    cra_sram_256x128 u_bank_3_high (
        .clk          (clk_core),
        .enable       (macro_enable[3]),
        .write_enable (write_valid[3]),
        .address      (macro_address[3]),
        .write_data   (write_data[1][255:128]),
        .read_data    (macro_data[3][255:128])
    );

    // bank read data registers
    logic [BANKS-1:0]                macro_read;
    logic [BANKS-1:0]                held_read;
    logic [BANKS-1:0][BEAT_BITS-1:0] held_data;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            macro_read <= '0;
            held_read <= '0;
        end else begin
            macro_read <= bank_read;
            held_read <= macro_read;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : bank
        logic held_clock;

        cra_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (macro_read[b]),
            .test_enable (test_enable),
            .gated_clock (held_clock)
        );

        logic [BEAT_BITS-1:0] data;

        always_ff @(posedge held_clock) begin
            data <= macro_data[b];
        end

        assign held_data[b] = data;
    end

    // 4:1 read mux register
    logic [BEAT_BITS-1:0] selected;
    logic                 mux_clock;

    always_comb begin
        selected = '0;
        for (int b = 0; b < BANKS; b++) begin
            selected = selected | (held_data[b] & {BEAT_BITS{held_read[b]}});
        end
    end

    cra_clock_gate u_mux_gate (
        .clk         (clk_core),
        .enable      (|held_read),
        .test_enable (test_enable),
        .gated_clock (mux_clock)
    );

    always_ff @(posedge mux_clock) begin
        read_data <= selected;
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            read_data_valid <= 1'b0;
        end else begin
            read_data_valid <= |held_read;
        end
    end

endmodule
