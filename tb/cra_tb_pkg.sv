// Mebsuta-CRA testbench types: commands, chunk jobs and the host-side geometry
package cra_tb_pkg;

  localparam int CHUNK_BYTES = 512;
  localparam int CHUNK_WORDS = 32;
  localparam int LINE_BYTES = 64;
  localparam int CREDITS = 64;
  localparam int PAIR = 2;
  localparam int SPAN = 8;
  // credits that admission leaves in the pool for span chunks
  localparam int ADMIT_RESERVE = 8;

  // chunk header outcomes, as the interface's header table lists them
  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_STORED,
    OUTCOME_UNKNOWN_TAG,
    OUTCOME_INDEX_RANGE,
    OUTCOME_REPEAT,
    OUTCOME_LATE
  } outcome_t;

  // event counter addresses 0x10 to 0x17, in this order
  typedef enum int {
    COUNT_FRAMING,
    COUNT_UNKNOWN_TAG,
    COUNT_INDEX_RANGE,
    COUNT_REPEAT,
    COUNT_LATE,
    COUNT_TAG_BUSY,
    COUNT_RESERVED,
    COUNT_TIMEOUTS
  } counter_t;

  localparam string COUNTER_NAMES[8] = '{
    "framing_words", "unknown_tag_chunks", "index_range_chunks", "repeat_chunks",
    "late_chunks", "tag_busy_commands", "reserved_commands", "timeouts"
  };

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OUTCOME_STORED: return "stored";
      OUTCOME_UNKNOWN_TAG: return "unknown tag";
      OUTCOME_INDEX_RANGE: return "index range";
      OUTCOME_REPEAT: return "repeat";
      OUTCOME_LATE: return "late";
      default: return "none";
    endcase
  endfunction

  // chunk data pattern
  // Every 32-bit word of a command's data depends on the command's serial and
  // the word's position, so a chunk or word landing in the wrong place shows.
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] data_word(int serial, int position);
    logic [31:0] seed;
    seed = 32'(serial) * 32'h9e3779b1;
    return mix32(seed ^ 32'(position));
  endfunction

  function automatic logic [7:0] data_byte(int serial, int position);
    logic [31:0] word;
    word = data_word(serial, position >> 2);
    return word[8 * (position & 3) +: 8];
  endfunction

  function automatic logic [127:0] decoder_word(int serial, int index, int word);
    logic [127:0] data;
    int base;
    base = (index * CHUNK_BYTES + word * 16) >> 2;
    for (int k = 0; k < 4; k++) begin
      data[32 * k +: 32] = data_word(serial, base + k);
    end
    return data;
  endfunction

  // one command as the command source issued it, and what the bench has seen of it
  class Command;
    int serial;
    logic [5:0] tag;
    int chunks;
    int offset;
    int payload;
    int total;
    logic [41:0] reserved;

    // command port
    longint not_before;
    bit accepted;
    bit admitted;
    bit dropped;
    longint accept_cycle;

    // decoder side
    logic [63:0] offered;
    logic [63:0] started;
    logic [63:0] delivered;
    longint last_slot_cycle;
    longint last_word_cycle;

    // host side
    int sent;
    int beats;
    bit in_payload;
    longint first_offer_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint payload_offers[$];
    longint payload_ends[$];

    // end
    bit may_time_out;
    bit ended;
    bit completion_accepted;
    int end_status;
    int end_bytes;
    longint end_cycle;
    bit dead;

    function new(int serial, logic [5:0] tag, int chunks, int offset, int payload);
      this.serial = serial;
      this.tag = tag;
      this.chunks = chunks;
      this.offset = offset;
      this.payload = payload;
      this.total = chunks * CHUNK_BYTES;
      this.reserved = '0;
      this.not_before = 0;
      this.accepted = 0;
      this.admitted = 0;
      this.dropped = 0;
      this.accept_cycle = -1;
      this.offered = '0;
      this.started = '0;
      this.delivered = '0;
      this.last_slot_cycle = -1;
      this.last_word_cycle = -1;
      this.sent = 0;
      this.beats = 0;
      this.in_payload = 0;
      this.first_offer_cycle = -1;
      this.first_beat_cycle = -1;
      this.last_beat_cycle = -1;
      this.may_time_out = 0;
      this.ended = 0;
      this.completion_accepted = 0;
      this.end_status = -1;
      this.end_bytes = -1;
      this.end_cycle = -1;
      this.dead = 0;
    endfunction

    function logic [63:0] word();
      logic [5:0] last_index;
      logic [8:0] host_offset;
      last_index = 6'(chunks - 1);
      host_offset = 9'(offset);
      return {reserved, payload == 512, host_offset, last_index, tag};
    endfunction

    // j just past the payload that holds byte j
    function int payload_end(int position);
      int boundary;
      boundary = ((offset + position) / payload + 1) * payload - offset;
      return boundary < total ? boundary : total;
    endfunction

    // the oldest chunk not yet sent to the host in full, as seen at the port
    function int base();
      return sent / CHUNK_BYTES;
    endfunction

    // credits the command takes at admission
    function int admission_credits();
      return chunks < PAIR ? chunks : PAIR;
    endfunction

    // pool credits it waits for at the command port
    function int admission_need();
      return admission_credits() + ADMIT_RESERVE;
    endfunction

    function string name();
      return $sformatf("command %0d (tag %0d, %0d chunks, offset %0d, %0d-byte payloads)",
                       serial, tag, chunks, offset, payload);
    endfunction
  endclass

  // one chunk, or a burst of unframed words, queued on a decoder port
  class ChunkJob;
    Command command;
    logic [5:0] tag;
    logic [5:0] index;
    int data_serial;
    int words;
    bit burst;
    int first_again;
    bit gated;
    bit wait_admitted;
    int gap_permille;
    longint not_before;
    int pause_at_word;
    int pause_cycles;
    outcome_t expected_outcome;

    // progress
    int word;
    bit framing_rest;
    bit presented_first;
    outcome_t outcome;
    longint start_cycle;
    longint end_cycle;
    longint pause_until;
    longint hold_since;
    longint held_since;
    bit hold_reported;
    bit held;

    function new(Command command, int index);
      this.command = command;
      this.tag = command == null ? 6'd0 : command.tag;
      this.index = 6'(index);
      this.data_serial = command == null ? 0 : command.serial;
      this.words = CHUNK_WORDS;
      this.burst = 0;
      this.first_again = -1;
      this.gated = 1;
      this.wait_admitted = 1;
      this.gap_permille = 0;
      this.not_before = 0;
      this.pause_at_word = -1;
      this.pause_cycles = 0;
      this.expected_outcome = OUTCOME_NONE;
      this.word = 0;
      this.framing_rest = 0;
      this.presented_first = 0;
      this.outcome = OUTCOME_NONE;
      this.start_cycle = -1;
      this.end_cycle = -1;
      this.pause_until = -1;
      this.hold_since = -1;
      this.held_since = -1;
      this.hold_reported = 0;
      this.held = 0;
    endfunction

    function string name();
      if (burst) return $sformatf("burst of %0d unframed words", words);
      return $sformatf("chunk %0d of tag %0d (serial %0d)", index, tag, data_serial);
    endfunction
  endclass

endpackage
