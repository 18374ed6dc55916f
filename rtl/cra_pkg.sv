// Block-wide sizes
package cra_pkg;

    localparam int PORTS = 8;
    localparam int TAGS = 64;
    localparam int SLOTS = 64;
    localparam int SPAN = 8;
    // Admission leaves this many pool credits for span chunks. With every credit held
    // by reserved pairs (32 open commands), a chunk two past its base that starts
    // early holds its port, and the sixteen-channel workload lost up to 6 permille.
    localparam int ADMIT_RESERVE = 8;
    localparam int BANKS = 4;

    localparam int WORD_BITS = 128;
    localparam int BEAT_BITS = 256;
    localparam int LINE_BITS = 512;
    localparam int WORDS_PER_CHUNK = 32;
    localparam int BEATS_PER_CHUNK = 16;
    localparam int LINES_PER_CHUNK = 8;

    localparam int READ_LATENCY = 4;
    localparam int INGRESS_LATENCY = 6;
    localparam int HOST_QUEUE_DEPTH = 8;
    localparam int COMPLETION_QUEUE_DEPTH = 4;

    // command word fields
    localparam int CMD_TAG_LSB = 0;
    localparam int CMD_LAST_INDEX_LSB = 6;
    localparam int CMD_OFFSET_LSB = 12;
    localparam int CMD_SIZE_BIT = 21;
    localparam int CMD_RESERVED_LSB = 22;

    // completion status
    localparam logic [1:0] STATUS_DONE = 2'd0;
    localparam logic [1:0] STATUS_TIMEOUT = 2'd1;

    // ring ops and registers
    localparam logic [1:0] RING_READ = 2'd0;
    localparam logic [1:0] RING_WRITE = 2'd1;
    localparam logic [1:0] RING_CLEAR = 2'd2;
    localparam int RING_PACKET_BITS = 48;
    localparam logic [31:0] BLOCK_ID = 32'h4D43_5241;
    localparam logic [31:0] TIMEOUT_DEFAULT = 32'h0010_0000;

endpackage
