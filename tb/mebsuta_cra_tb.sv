`timescale 1ns/1ps
// Mebsuta-CRA top-level testbench
module mebsuta_cra_tb
  import cra_tb_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
);

  // The design's staging depth, set by the build. A held chunk stops within
  // 2 * depth + 2 words.
  localparam int HELD_WORDS = 2 * STAGE_DEPTH + 2;
  localparam int INGRESS_LATENCY = 6;
  localparam int HOLD_LIMIT = 100;
  localparam int ADMIT_MARGIN = 16;
  localparam int ADMIT_LIMIT = 64;
  localparam int RING_RESPONSE_LIMIT = 400;
  // An expiry that meets an admission or a completion waits up to two cycles, and the
  // scanner waits with it, so each such expiry can delay every command waiting meanwhile.
  localparam int EXPIRY_WAIT = 2;
  // the admission's cycles before an age starts, and a timeout's way to the completion port
  localparam int COMPLETION_AFTER_END = 32;
  localparam logic [3:0] NODE_ID = 4'd9;
  localparam logic [31:0] ID_VALUE = 32'h4D435241;
  localparam logic [31:0] TIMEOUT_DEFAULT = 32'h00100000;
  // status with one two-chunk command open, and after a datapath reset
  localparam logic [31:0] STATUS_ONE_OPEN = 32'h00013E40;
  localparam logic [31:0] STATUS_CLEARED = 32'h00004040;

  // ring addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h01;
  localparam logic [7:0] ADDRESS_TAG_CLEAR = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // ---------------------------------------------------------------- design

  logic clk_core;
  logic clk_ring;
  logic rst_n;
  logic rst_ring_n;
  logic [7:0] dec_valid;
  logic [7:0] dec_ready;
  logic [7:0] dec_first;
  logic [1023:0] dec_data;
  logic [47:0] dec_tag;
  logic [47:0] dec_index;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic div_sync;
  logic [1:0] div_phase;
  logic host_valid;
  logic host_ready;
  logic [511:0] host_data;
  logic [63:0] host_keep;
  logic [5:0] host_tag;
  logic [14:0] host_addr;
  logic host_sop;
  logic host_eop;
  logic cpl_valid;
  logic cpl_ready;
  logic [127:0] cpl_data;
  logic ring_in_valid;
  logic ring_in_data;
  logic ring_out_valid;
  logic ring_out_data;
  logic scan_mode;
  logic [23:0] scan_out;

  mebsuta_cra dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_first(dec_first),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .dec_index(dec_index),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .div_sync(div_sync),
    .div_phase(div_phase),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_data(host_data),
    .host_keep(host_keep),
    .host_tag(host_tag),
    .host_addr(host_addr),
    .host_sop(host_sop),
    .host_eop(host_eop),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(NODE_ID),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------- run control

  string test_name;
  int errors;
  int max_failures;
  int seed;
  longint cycle;
  longint ring_cycle;
  longint watchdog_cycles;
  bit checks_on;
  // Until the power-up reset has reached the ports, they show whatever the
  // flops started with, so the host and completion sides take nothing.
  bit powered_up;
  event tick_done;
  event ring_tick_done;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_failures) begin
      $display("BENCH FAIL: stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // xorshift generator, so a run repeats on any simulator
  logic [63:0] rng;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------- clocks

  real period_ns;
  real ring_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk_core = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_ring starts at an odd offset, so its edges never meet clk_core's
  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 10.0;
    clk_ring = 0;
    #3.7;
    forever begin
      #(ring_period_ns / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // ---------------------------------------------------------------- bench divider
  // The bench keeps its own phase, restarted by its own div_sync pulses. phase
  // is the phase of the current core cycle; at each tick the bench works out
  // whether the coming core edge is a clk_div2 or clk_div4 rising edge.

  int phase;
  bit phase_known;
  bit sync_previous;
  bit div4_now;
  bit div2_now;
  bit div4_next;
  bit div2_next;
  int sync_request;
  bit sync_force;

  typedef struct {
    longint edge_k;
    int phase_before;
    int dut_phase[10];
    int seen;
    int div2_changes;
    int div4_changes;
    string div2_edges;
    string div4_edges;
  } pulse_record_t;

  pulse_record_t pulse_records[$];
  int pulse_open;

  function automatic void divider_step(output int next_phase);
    if (phase_known && checks_on && div_phase != 2'(phase))
      fail($sformatf("div_phase: expected %0d from the bench divider, seen %0d", phase, div_phase));
    next_phase = sync_previous ? 0 : (phase + 1) % 4;
    if (!phase_known) begin
      div4_next = sync_previous;
      div2_next = sync_previous;
    end else begin
      div4_next = next_phase == 0 && (phase == 2 || phase == 3);
      div2_next = (next_phase == 0 || next_phase == 2) && (phase == 1 || phase == 3);
    end
  endfunction

  // ---------------------------------------------------------------- expected counters and tag state

  longint expected_count[8];
  Command open_command[64];
  bit closing[64];
  // closing tags: owed indexes in [base, base + SPAN), and a count of those beyond
  logic [63:0] owed[64];
  int owed_beyond[64];
  int closing_base[64];
  int closing_chunks[64];
  int payload_owner;
  int ended_order[$];
  logic [31:0] timeout_limit;

  // ring writes of the timeout register, with the cycle by which each applies
  typedef struct {
    longint applied;               // -1 while the write is under way
    logic [31:0] previous;
    logic [31:0] written;
  } limit_change_t;
  limit_change_t limit_changes[$];
  // cycles at which timeout completions were offered
  longint timeout_offers[$];

  function automatic void count(counter_t which);
    expected_count[which]++;
  endfunction

  function automatic void settle_closing(int tag);
    if (closing[tag] && owed[tag] == '0 && owed_beyond[tag] == 0) begin
      closing[tag] = 0;
      note($sformatf("tag %0d leaves the closing state", tag));
    end
  endfunction

  function automatic void clear_closing(int tag);
    closing[tag] = 0;
    owed[tag] = '0;
    owed_beyond[tag] = 0;
  endfunction

  // A late chunk settles its own index inside the span, and any one index beyond it
  // up to the chunk count.
  function automatic void settle_late(int tag, int index);
    if (index < closing_chunks[tag]) begin
      if (index >= closing_base[tag] + SPAN) begin
        if (owed_beyond[tag] > 0) owed_beyond[tag]--;
      end else if (index >= closing_base[tag]) begin
        owed[tag][index] = 1'b0;
      end
    end
    settle_closing(tag);
  endfunction

  // ---------------------------------------------------------------- datapath reset checker

  typedef enum int { RESET_NONE, RESET_BLOCK_WAIT, RESET_BLOCKED, RESET_RELEASE } reset_state_t;

  reset_state_t core_state;
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint core_block_cycle;
  bit core_late_reported;
  longint core_first_edge;
  longint core_resume_cycle;
  longint dec_resume_edge[8];
  bit expect_full_resume;

  function automatic bit any_handshake();
    return dec_ready != 8'd0 || cmd_ready || host_valid || cpl_valid;
  endfunction

  // ---------------------------------------------------------------- decoder ports

  ChunkJob port_jobs[8][$];
  ChunkJob pool[$];
  bit pool_on;
  logic [7:0] pool_ports;
  int pool_rotate;
  bit presenting[8];
  int gap_permille;
  longint port_words[8];
  longint port_stalls[8];
  longint port_idle[8];
  ChunkJob probe_job;
  longint probe_edge;
  longint first_word_edge[8];
  longint cmd_resume_edge;

  // The pool starts a command's chunks in index order, and each port delivers
  // its chunks in the order they started on it.
  function automatic bit order_rule_met(ChunkJob job);
    Command command;
    command = job.command;
    if (command == null || !job.gated || job.index == 0) return 1;
    return command.offered[job.index - 1];
  endfunction

  function automatic bit chunk_may_start(ChunkJob job);
    if (cycle < job.not_before) return 0;
    if (job.burst || job.framing_rest) return 1;
    // chunks of commands lost in a datapath reset arrive whenever the pool has them
    if (job.command != null && job.command.dead) return 1;
    if (job.wait_admitted && job.command != null) begin
      if (!job.command.admitted) return 0;
      if (cycle < job.command.accept_cycle + ADMIT_MARGIN) return 0;
    end
    return order_rule_met(job);
  endfunction

  function automatic bit word_may_start(ChunkJob job);
    if (job.word == 0 && !chunk_may_start(job)) return 0;
    if (job.word == job.pause_at_word && job.pause_cycles > 0) begin
      if (job.pause_until < 0) job.pause_until = cycle + job.pause_cycles;
      if (cycle < job.pause_until) return 0;
    end
    if (job.word > 0 && job.gap_permille > 0 && chance(job.gap_permille)) return 0;
    return 1;
  endfunction

  function automatic void pool_assign(int port);
    for (int i = 0; i < pool.size(); i++) begin
      if (chunk_may_start(pool[i])) begin
        pool[i].gap_permille = gap_permille;
        port_jobs[port].push_back(pool[i]);
        pool.delete(i);
        return;
      end
    end
  endfunction

  function automatic void present_word(int port, ChunkJob job);
    bit first;
    first = (job.word == 0 && !job.burst && !job.framing_rest) || job.word == job.first_again;
    dec_valid[port] = 1'b1;
    dec_first[port] = first;
    if (job.burst) dec_data[128 * port +: 128] = random128();
    else dec_data[128 * port +: 128] = decoder_word(job.data_serial, job.index, job.word);
    dec_tag[6 * port +: 6] = first ? job.tag : 6'(random32());
    dec_index[6 * port +: 6] = first ? job.index : 6'(random32());
    presenting[port] = 1;
    if (job.word == 0 && !job.burst && !job.framing_rest && job.command != null)
      job.command.offered[job.index] = 1'b1;
  endfunction

  // drive each port at the start of a clk_div4 cycle
  // Chunk i may start in the same clk_div4 cycle as chunk i-1 on a port visited
  // later, so the ports still waiting at word 0 are visited again until none starts.
  function automatic void decoder_drive();
    int port;
    bit started;
    for (int n = 0; n < 8; n++) begin
      port = (pool_rotate + n) % 8;
      if (!presenting[port]) begin
        if (port_jobs[port].size() == 0 && pool_on && pool_ports[port]) pool_assign(port);
        if (port_jobs[port].size() > 0 && word_may_start(port_jobs[port][0]))
          present_word(port, port_jobs[port][0]);
      end
    end
    do begin
      started = 0;
      for (int n = 0; n < 8; n++) begin
        port = (pool_rotate + n) % 8;
        if (!presenting[port]) begin
          if (port_jobs[port].size() == 0 && pool_on && pool_ports[port]) pool_assign(port);
          if (port_jobs[port].size() > 0 && port_jobs[port][0].word == 0 && word_may_start(port_jobs[port][0])) begin
            present_word(port, port_jobs[port][0]);
            started = 1;
          end
        end
      end
    end while (started);
    for (int n = 0; n < 8; n++) begin
      port = (pool_rotate + n) % 8;
      if (!presenting[port]) begin
        dec_valid[port] = 1'b0;
        dec_first[port] = random32() % 4 == 0;
        dec_data[128 * port +: 128] = random128();
        dec_tag[6 * port +: 6] = 6'(random32());
        dec_index[6 * port +: 6] = 6'(random32());
      end
    end
    pool_rotate = (pool_rotate + 1) % 8;
  endfunction

  function automatic void classify(ChunkJob job, longint at);
    int tag;
    Command command;
    outcome_t outcome;
    tag = job.tag;
    if (closing[tag]) begin
      outcome = OUTCOME_LATE;
      count(COUNT_LATE);
      settle_late(tag, job.index);
    end else if (open_command[tag] == null) begin
      outcome = OUTCOME_UNKNOWN_TAG;
      count(COUNT_UNKNOWN_TAG);
    end else begin
      command = open_command[tag];
      if (int'(job.index) >= command.chunks) begin
        outcome = OUTCOME_INDEX_RANGE;
        count(COUNT_INDEX_RANGE);
      end else if (command.started[job.index]) begin
        outcome = OUTCOME_REPEAT;
        count(COUNT_REPEAT);
      end else begin
        outcome = OUTCOME_STORED;
        command.started[job.index] = 1'b1;
        if (job.command != command || job.data_serial != command.serial)
          fail($sformatf("bench case: %s would be stored in %s", job.name(), command.name()));
      end
    end
    if (job.expected_outcome != OUTCOME_NONE && job.expected_outcome != outcome)
      fail($sformatf("bench case: %s expected as %s, classified %s", job.name(),
                     outcome_name(job.expected_outcome), outcome_name(outcome)));
    job.outcome = outcome;
    job.start_cycle = at;
  endfunction

  function automatic void accept_word(int port, longint at);
    ChunkJob job;
    Command command;
    job = port_jobs[port][0];
    presenting[port] = 0;
    job.hold_since = -1;
    port_words[port]++;
    if (first_word_edge[port] < 0) first_word_edge[port] = at;
    if (job.burst || job.framing_rest) count(COUNT_FRAMING);
    else if (job.word == 0) classify(job, at);
    else if (job.word == job.first_again) count(COUNT_FRAMING);

    command = job.command;
    if (command != null && job.outcome == OUTCOME_STORED && !job.framing_rest) begin
      command.last_word_cycle = at;
      if (job.word == HELD_WORDS) begin
        if (job.start_cycle > command.last_slot_cycle) command.last_slot_cycle = job.start_cycle;
        span_check(port, job);
      end
    end

    job.word++;
    if (job.word == job.words) begin
      job.end_cycle = at;
      void'(port_jobs[port].pop_front());
      if (job.outcome == OUTCOME_STORED && !job.framing_rest && command != null && !command.dead)
        command.delivered[job.index] = 1'b1;
      if (probe_job == job) probe_edge = at;
    end
  endfunction

  // Free pool credits as far as the ports show them. The bench frees a chunk when
  // the host takes its last byte and the block when the packer reads it, and a
  // header that is moving counts as accepted, so the figure is never above the
  // block's own count for long. A port that has stopped at a header is taken as held.
  function automatic int pool_estimate();
    logic [63:0] arrived[64];
    logic [63:0] above_base;
    Command command;
    ChunkJob job;
    int used;
    int base;
    for (int tag = 0; tag < 64; tag++) arrived[tag] = open_command[tag] == null ? '0 : open_command[tag].delivered;
    used = 0;
    for (int port = 0; port < 8; port++) begin
      if (port_jobs[port].size() == 0) continue;
      job = port_jobs[port][0];
      command = job.command;
      if (command == null || command.dead || job.outcome != OUTCOME_STORED || job.framing_rest || job.word == 0) continue;
      if (job.word <= HELD_WORDS && job.hold_since >= 0) continue;
      if (open_command[command.tag] == command) arrived[command.tag][job.index] = 1'b1;
      else if (command.ended) used++;
    end
    for (int tag = 0; tag < 64; tag++) begin
      command = open_command[tag];
      if (command == null) continue;
      base = command.base();
      above_base = base >= 64 ? '0 : ~64'(0) << base;
      used += $countones(arrived[tag] & above_base);
      for (int i = base; i < base + PAIR && i < command.chunks; i++) if (!arrived[tag][i]) used++;
    end
    return CREDITS - used;
  endfunction

  // a header at b + 8 or beyond is held until the span reaches it
  // A chunk counts as sent once the packer has issued the read of its last beat,
  // and the packer issues at most 575 bytes of a command beyond those the host
  // has taken: eight lines in the host queue and less than a line that it is
  // still building. The block's base is therefore at most (sent + 575) / 512.
  localparam int PACKER_LEAD = 9 * LINE_BYTES - 1;

  function automatic void span_check(int port, ChunkJob job);
    Command command;
    int span_end;
    command = job.command;
    if (open_command[job.tag] != command || command.ended) return;
    span_end = (command.sent + PACKER_LEAD) / CHUNK_BYTES + SPAN;
    if (int'(job.index) >= span_end)
      fail($sformatf("port %0d: %s given a slot while %0d bytes of its command had reached the host, so its span ends below chunk %0d",
                     port, job.name(), command.sent, span_end));
  endfunction

  // why a port may hold a header: beyond the span, or in it with the pool empty
  function automatic bit hold_allowed(ChunkJob job);
    Command command;
    int base;
    command = job.command;
    if (job.outcome != OUTCOME_STORED || job.framing_rest || command == null || command.ended || command.dead
        || job.word == 0)
      return 0;
    base = command.base();
    if (int'(job.index) >= base + SPAN) return 1;
    if (int'(job.index) < base + PAIR) return 0;
    return pool_estimate() <= 0;
  endfunction

  function automatic void hold_check(int port);
    ChunkJob job;
    Command command;
    bit legitimate;
    job = port_jobs[port][0];
    command = job.command;
    port_stalls[port]++;
    if (job.hold_since < 0) job.hold_since = cycle;
    legitimate = hold_allowed(job);
    if (legitimate) begin
      if (!job.held) begin
        job.held = 1;
        job.held_since = cycle;
      end
      job.hold_since = cycle;
      if (!job.hold_reported && cycle - job.held_since > HOLD_LIMIT) begin
        job.hold_reported = 1;
        note($sformatf("port %0d holds %s after %0d words (base chunk %0d as the host port shows it, pool about %0d credits)",
                       port, job.name(), job.word, command.base(), pool_estimate()));
        if (job.word > HELD_WORDS)
          fail($sformatf("port %0d held %s after %0d words, more than %0d", port, job.name(),
                         job.word, HELD_WORDS));
      end
    end else if (cycle - job.hold_since > HOLD_LIMIT && !job.hold_reported) begin
      job.hold_reported = 1;
      fail($sformatf("port %0d: dec_ready low for %0d core cycles at word %0d of %s (%s), which must be taken",
                     port, cycle - job.hold_since, job.word, job.name(), outcome_name(job.outcome)));
    end
  endfunction

  // ready look-ahead of a port whose staging holds only a chunk without a slot
  // Nothing leaves such a port, so the bench can follow its words through the
  // port register, the low word and the staging entries, and work out dec_ready
  // for every clk_div4 cycle from the occupancy rule of the ingress side.
  bit lookahead_on[8];
  int lookahead_words[8];
  bit lookahead_register[8];
  int lookahead_full[8];
  bit lookahead_ready[8];

  // The port must be idle, with every beat of its last chunk written.
  function automatic void lookahead_start(int port);
    if (presenting[port] || port_jobs[port].size() > 0 || !dec_ready[port])
      fail($sformatf("bench case: port %0d not idle when its look-ahead check starts (dec_ready %b)", port,
                     dec_ready[port]));
    lookahead_on[port] = 1;
    lookahead_words[port] = 0;
    lookahead_register[port] = 0;
    lookahead_full[port] = 0;
    lookahead_ready[port] = 1;
  endfunction

  function automatic void lookahead_step(int port, bit taken);
    int unstaged;
    int occupancy;
    bit odd_waiting;
    bit stalled;
    // reported once, since the model no longer follows the port
    if (dec_ready[port] != lookahead_ready[port]) begin
      fail($sformatf("port %0d: dec_ready %b after %0d words of a chunk without a slot, expected %b (%0d full entries, %0d word in the port register)",
                     port, dec_ready[port], lookahead_words[port], lookahead_ready[port], lookahead_full[port],
                     lookahead_register[port]));
      lookahead_on[port] = 0;
      return;
    end

    // occupancy before the edge, with a word counted in if dec_ready is high
    if (lookahead_words[port] % 2 == 1) unstaged = 1;
    else if (lookahead_register[port]) unstaged = 2;
    else unstaged = 0;
    occupancy = unstaged + 2 * lookahead_full[port] + int'(lookahead_ready[port]);

    // gearbox at the edge: an odd word in the port register moves into a free entry
    odd_waiting = lookahead_register[port] && lookahead_words[port] % 2 == 0;
    stalled = odd_waiting && lookahead_full[port] == STAGE_DEPTH;
    if (odd_waiting && !stalled) lookahead_full[port]++;
    lookahead_register[port] = taken || stalled;
    if (taken) lookahead_words[port]++;
    lookahead_ready[port] = occupancy < HELD_WORDS;
  endfunction

  // transfers at the coming clk_div4 edge
  function automatic void decoder_judge();
    for (int port = 0; port < 8; port++) begin
      if (lookahead_on[port]) lookahead_step(port, presenting[port] && dec_valid[port] && dec_ready[port]);
      if (presenting[port] && dec_valid[port]) begin
        if (dec_ready[port]) begin
          if (core_state == RESET_BLOCKED)
            fail($sformatf("decoder port %0d took a word while the datapath is in reset", port));
          accept_word(port, cycle + 1);
        end else if (core_state == RESET_NONE) begin
          hold_check(port);
        end
      end else begin
        port_idle[port]++;
      end
    end
  endfunction

  // ---------------------------------------------------------------- command port

  Command command_queue[$];
  bit command_presenting;
  int next_serial;
  longint admit_due_since;
  bit admit_reported;

  // The command at the port is admitted once the pool holds its pair and the reserve,
  // and one with reserved bits is taken at once. The bench's pool figure is not above the
  // block's for longer than a header takes, so a command held this long with the figure
  // at its need is a miss.
  function automatic void admission_check();
    Command command;
    int need;
    if (!command_presenting || cmd_ready || core_state != RESET_NONE || !checks_on) begin
      admit_due_since = -1;
      return;
    end
    command = command_queue[0];
    need = command.reserved != '0 ? 0 : command.admission_need();
    if (need > 0 && pool_estimate() < need) begin
      admit_due_since = -1;
      return;
    end
    if (admit_due_since < 0) admit_due_since = cycle;
    if (cycle - admit_due_since > ADMIT_LIMIT && !admit_reported) begin
      admit_reported = 1;
      fail($sformatf("%s held at the command port for %0d cycles with about %0d pool credits, %0d needed",
                     command.name(), cycle - admit_due_since, pool_estimate(), need));
    end
  endfunction

  function automatic void command_tick();
    Command command;
    if (!command_presenting && command_queue.size() > 0 && cycle >= command_queue[0].not_before)
      command_presenting = 1;
    admission_check();
    if (command_presenting) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0].word();
    end else begin
      cmd_valid = 1'b0;
      cmd_data = {random32(), random32()};
    end

    if (command_presenting && cmd_ready) begin
      if (core_state == RESET_BLOCKED) fail("command port took a command while the datapath is in reset");
      command = command_queue.pop_front();
      command_presenting = 0;
      admit_due_since = -1;
      admit_reported = 0;
      command.accepted = 1;
      command.accept_cycle = cycle + 1;
      if (command.reserved != '0) begin
        command.dropped = 1;
        count(COUNT_RESERVED);
      end else if (open_command[command.tag] != null || closing[command.tag]) begin
        command.dropped = 1;
        count(COUNT_TAG_BUSY);
      end else begin
        command.admitted = 1;
        open_command[command.tag] = command;
      end
    end
  endfunction

  // ---------------------------------------------------------------- host and completion ports

  int host_ready_permille;
  int cpl_ready_permille;
  bit host_stall;
  int host_budget;                 // beats the host may still take, -1 for no limit
  bit cpl_stall;
  int host_run;
  int cpl_run;
  bit host_pending;
  bit cpl_pending;
  logic [599:0] host_bus_previous;
  logic [128:0] cpl_bus_previous;
  logic [7:0] dec_ready_previous;
  longint host_transfers;
  longint completions;

  // sustained window
  longint window_start;
  longint window_bytes;
  longint window_beats;
  bit window_reported;
  longint latencies[$];

  function automatic logic [599:0] host_bus();
    return {host_valid, host_data, host_keep, host_tag, host_addr, host_sop, host_eop};
  endfunction

  function automatic void host_drive();
    if (host_run > 0) host_run--;
    else begin
      host_ready = chance(host_ready_permille);
      host_run = host_ready_permille >= 1000 ? 0 : random_below(4);
    end
    if (host_stall || host_budget == 0 || !powered_up) host_ready = 1'b0;
    if (cpl_run > 0) cpl_run--;
    else begin
      cpl_ready = chance(cpl_ready_permille);
      cpl_run = cpl_ready_permille >= 1000 ? 0 : random_below(6);
    end
    if (cpl_stall || !powered_up) cpl_ready = 1'b0;
  endfunction

  function automatic void host_beat(longint at);
    Command command;
    int position;
    int address;
    int lane;
    int stop;
    int payload_stop;
    int length;
    logic [63:0] keep;
    bit sop;
    bit eop;
    logic [7:0] expected;

    host_transfers++;
    command = open_command[host_tag];
    if (command == null) begin
      fail($sformatf("host beat with tag %0d, which has no open command", host_tag));
      return;
    end
    if (payload_owner >= 0 && payload_owner != int'(host_tag))
      fail($sformatf("host beat of tag %0d inside a payload of tag %0d", host_tag, payload_owner));
    if (command.sent >= command.total) begin
      fail($sformatf("host beat beyond the end of %s", command.name()));
      return;
    end

    position = command.sent;
    address = command.offset + position;
    lane = address % LINE_BYTES;
    payload_stop = command.payload_end(position);
    stop = position + (LINE_BYTES - lane);
    if (stop > payload_stop) stop = payload_stop;
    length = stop - position;
    keep = ((65'd1 << length) - 65'd1) << lane;
    sop = !command.in_payload;
    eop = stop == payload_stop;

    if (host_keep != keep)
      fail($sformatf("%s at byte %0d: host_keep expected %h, seen %h", command.name(), position, keep, host_keep));
    if (host_sop != sop || host_eop != eop)
      fail($sformatf("%s at byte %0d: sop/eop expected %0d/%0d, seen %0d/%0d", command.name(), position,
                     sop, eop, host_sop, host_eop));
    if (sop && int'(host_addr) != position)
      fail($sformatf("%s: host_addr expected %0d, seen %0d", command.name(), position, host_addr));
    for (int b = 0; b < length; b++) begin
      expected = data_byte(command.serial, position + b);
      if (host_data[8 * (lane + b) +: 8] != expected) begin
        fail($sformatf("%s: byte %0d in lane %0d expected %h, seen %h", command.name(), position + b,
                       lane + b, expected, host_data[8 * (lane + b) +: 8]));
        break;
      end
    end

    if (command.first_beat_cycle < 0) command.first_beat_cycle = at;
    command.last_beat_cycle = at;
    command.beats++;
    command.sent = stop;
    command.in_payload = !eop;
    payload_owner = eop ? -1 : int'(host_tag);
    if (eop) command.payload_ends.push_back(at);
    if (command.sent == command.total) ended_order.push_back(command.tag);

    if (window_start >= 0 && at > window_start && at <= window_start + 16384) begin
      window_bytes += $countones(host_keep);
      window_beats++;
    end
  endfunction

  // age unit of a limit: 64 << s, where s is the position of its highest set bit less 12,
  // or 0 below 8192
  function automatic longint timeout_unit(logic [31:0] limit);
    int highest;
    highest = 0;
    for (int b = 0; b < 32; b++) if (limit[b]) highest = b;
    return longint'(64) << (highest > 12 ? highest - 12 : 0);
  endfunction

  // Expiries that may have held the scanner while a command waited from low until its
  // completion was offered at high: its own, and one for each other timeout offered in
  // between. The bench cannot see which of them met an admission or a completion, so it
  // counts them all.
  function automatic int expiries_between(longint low, longint high);
    int count;
    count = 1;
    foreach (timeout_offers[n]) if (timeout_offers[n] > low && timeout_offers[n] < high) count++;
    return count;
  endfunction

  // A command that waits from low on ends no earlier than the limit in force, and no later
  // than two age units and the expiries' waits past the limit, counted from high. A write
  // that changes the unit during the wait can add two of the larger units, counted from when
  // the new limit applies, and until then either limit may be in force.
  function automatic void check_timeout_end(Command command, longint low, longint high);
    longint least;
    longint latest;
    longint delay;
    longint larger;
    longint applied;
    least = longint'(timeout_limit);
    latest = high + longint'(timeout_limit) + 2 * timeout_unit(timeout_limit)
             + EXPIRY_WAIT * expiries_between(low, cycle);
    delay = 0;
    foreach (limit_changes[n]) begin
      applied = limit_changes[n].applied < 0 ? cycle : limit_changes[n].applied;
      if (cycle <= applied) begin
        if (limit_changes[n].previous != 0 && longint'(limit_changes[n].previous) < least)
          least = longint'(limit_changes[n].previous);
        if (limit_changes[n].written != 0 && longint'(limit_changes[n].written) < least)
          least = longint'(limit_changes[n].written);
      end
      if (applied > low && timeout_unit(limit_changes[n].previous) != timeout_unit(limit_changes[n].written)) begin
        larger = timeout_unit(limit_changes[n].previous);
        if (timeout_unit(limit_changes[n].written) > larger) larger = timeout_unit(limit_changes[n].written);
        delay += 2 * larger;
        if (applied > latest) latest = applied;
      end
    end
    latest += delay + COMPLETION_AFTER_END;
    if (cycle < low + least || cycle > latest)
      fail($sformatf("%s: timeout completion at cycle %0d, expected between %0d and %0d", command.name(),
                     cycle, low + least, latest));
  endfunction

  function automatic void completion_offer();
    Command command;
    int tag;
    int status;
    int chunks;
    int bytes;
    longint low;
    longint high;
    tag = int'(cpl_data[5:0]);
    status = int'(cpl_data[7:6]);
    chunks = int'(cpl_data[14:8]);
    bytes = int'(cpl_data[31:16]);
    command = open_command[tag];
    if (command == null) begin
      fail($sformatf("completion for tag %0d, which has no open command (entry %h)", tag, cpl_data));
      return;
    end
    if (cpl_data[127:32] != '0)
      fail($sformatf("%s: completion reserved bits set (entry %h)", command.name(), cpl_data));
    if (command.sent == command.total) begin
      if (status != 0 || chunks != command.chunks || bytes != command.total)
        fail($sformatf("%s: completion expected status 0, %0d chunks, %0d bytes, seen status %0d, %0d chunks, %0d bytes",
                       command.name(), command.chunks, command.total, status, chunks, bytes));
      if (ended_order.size() == 0 || ended_order[0] != tag) begin
        if (ended_order.size() > 0 && open_command[ended_order[0]] != null)
          fail($sformatf("%s (last beat at edge %0d): completion offered before that of %s, whose last beat was at edge %0d",
                         command.name(), command.last_beat_cycle, open_command[ended_order[0]].name(),
                         open_command[ended_order[0]].last_beat_cycle));
        else fail($sformatf("%s: completion out of the order in which commands ended", command.name()));
        foreach (ended_order[n]) if (ended_order[n] == tag) begin
          ended_order.delete(n);
          break;
        end
      end else void'(ended_order.pop_front());
    end else begin
      if (status != 1)
        fail($sformatf("%s: completion with status %0d after %0d of %0d bytes accepted at the host port",
                       command.name(), status, command.sent, command.total));
      else if (!command.may_time_out)
        fail($sformatf("%s: unexpected timeout after %0d bytes", command.name(), command.sent));
      if (bytes != command.sent || chunks != command.sent / CHUNK_BYTES)
        fail($sformatf("%s: timeout completion expected %0d chunks and %0d bytes as accepted, seen %0d and %0d",
                       command.name(), command.sent / CHUNK_BYTES, command.sent, chunks, bytes));
      if (command.in_payload)
        fail($sformatf("%s: timed out in the middle of a payload", command.name()));
      if (timeout_limit != 0) begin
        low = command.accept_cycle;
        if (command.last_slot_cycle > low) low = command.last_slot_cycle;
        high = low;
        if (command.last_word_cycle > high) high = command.last_word_cycle;
        if (command.last_beat_cycle > high) high = command.last_beat_cycle;
        check_timeout_end(command, low, high);
      end
      timeout_offers.push_back(cycle);
      count(COUNT_TIMEOUTS);
    end

    command.ended = 1;
    command.end_status = status;
    command.end_bytes = bytes;
    command.end_cycle = cycle;
    open_command[tag] = null;
    if (status == 1) begin
      // Every beat sent before the timeout has been accepted by now, so the
      // bench's base is the block's. A chunk still being written counts as arrived.
      closing[tag] = 1;
      closing_base[tag] = command.base();
      closing_chunks[tag] = command.chunks;
      owed[tag] = '0;
      owed_beyond[tag] = 0;
      for (int i = command.base(); i < command.chunks; i++) begin
        if (!command.started[i]) begin
          if (i < command.base() + SPAN) owed[tag][i] = 1'b1;
          else owed_beyond[tag]++;
        end
      end
      // A held chunk never had a slot, so it is still owed and settles itself when
      // it is dropped. The bench counts it as arrived and only counts the drop.
      for (int port = 0; port < 8; port++) begin
        foreach (port_jobs[port][n]) begin
          if (port_jobs[port][n].command == command && port_jobs[port][n].held
              && port_jobs[port][n].word <= HELD_WORDS && port_jobs[port][n].outcome == OUTCOME_STORED) begin
            port_jobs[port][n].outcome = OUTCOME_LATE;
            count(COUNT_LATE);
          end
        end
      end
      note($sformatf("%s timed out after %0d bytes; owed %h in the span from chunk %0d and %0d beyond it",
                     command.name(), bytes, owed[tag], closing_base[tag], owed_beyond[tag]));
      settle_closing(tag);
    end
  endfunction

  Command completion_command;
  bit window_enabled;

  function automatic void completion_accept(longint at);
    completions++;
    if (completion_command != null) completion_command.completion_accepted = 1;
    completion_command = null;
    if (completions == 16 && window_start < 0 && window_enabled) begin
      window_start = at + 2;
      note($sformatf("sustained window opens at core edge %0d", window_start));
    end
  endfunction

  // outputs at the coming clk_div2 edge
  function automatic void host_judge();
    if (host_valid && host_ready) begin
      if (core_state == RESET_BLOCKED) fail("host port transfer while the datapath is in reset");
      host_beat(cycle + 1);
      if (host_budget > 0) host_budget--;
    end
    host_pending = host_valid && !host_ready;
    if (cpl_valid && cpl_ready) begin
      if (core_state == RESET_BLOCKED) fail("completion transfer while the datapath is in reset");
      completion_accept(cycle + 1);
    end
    cpl_pending = cpl_valid && !cpl_ready;
  endfunction

  // new offers, seen at the start of a clk_div2 cycle
  function automatic void host_offers();
    Command command;
    if (!powered_up) return;
    if (host_valid && !host_pending) begin
      command = open_command[host_tag];
      if (command != null) begin
        if (command.first_offer_cycle < 0) command.first_offer_cycle = cycle;
        if (host_sop) command.payload_offers.push_back(cycle);
      end
      if (probe_job != null && probe_edge >= 0 && command == probe_job.command) begin
        latencies.push_back(cycle - probe_edge - INGRESS_LATENCY);
        note($sformatf("release latency of %s: first host line offered at edge %0d, last word at edge %0d: %0d cycles",
                       probe_job.name(), cycle, probe_edge, cycle - probe_edge - INGRESS_LATENCY));
        probe_job = null;
      end
    end
    if (powered_up && cpl_valid && !cpl_pending) begin
      completion_command = open_command[int'(cpl_data[5:0])];
      completion_offer();
    end
  endfunction

  // ---------------------------------------------------------------- core tick
  // Everything the bench drives changes half a core cycle after a core edge,
  // and every transfer is judged from the settled values before the edge that
  // takes it. Ports of a divided clock change only in the first core cycle of
  // that clock's cycle, so they are driven on the bench's own divided edges.

  function automatic void output_checks();
    logic [599:0] host_now;
    logic [128:0] cpl_now;
    host_now = host_bus();
    cpl_now = {cpl_valid, cpl_data};
    if (!checks_on) return;
    if (!div2_now && host_now != host_bus_previous)
      fail("host port outputs changed at a core edge that is not a clk_div2 edge of the bench divider");
    if (!div2_now && cpl_now != cpl_bus_previous)
      fail("completion port outputs changed at a core edge that is not a clk_div2 edge of the bench divider");
    if (!div4_now && dec_ready != dec_ready_previous)
      fail($sformatf("dec_ready changed from %b to %b at a core edge that is not a clk_div4 edge",
                     dec_ready_previous, dec_ready));
    if (div2_now && core_state == RESET_NONE) begin
      if (host_pending && host_now != host_bus_previous)
        fail("host port changed a beat that was offered and not accepted");
      if (cpl_pending && cpl_now != cpl_bus_previous)
        fail("completion port changed an entry that was offered and not accepted");
    end
  endfunction

  function automatic void pulse_watch();
    int index;
    pulse_record_t record;
    if (pulse_open < 0) return;
    record = pulse_records[pulse_open];
    index = int'(cycle - record.edge_k + 1);
    if (index >= 0 && index < 10) begin
      record.dut_phase[index] = div_phase;
      record.seen = index + 1;
      if (index >= 2) begin
        if (div2_now) record.div2_edges = {record.div2_edges, $sformatf(" k+%0d", index - 1)};
        if (div4_now) record.div4_edges = {record.div4_edges, $sformatf(" k+%0d", index - 1)};
        if (div2_now && host_bus() != host_bus_previous) record.div2_changes++;
        if (div4_now && dec_ready != dec_ready_previous) record.div4_changes++;
      end
    end
    pulse_records[pulse_open] = record;
    if (index >= 9) pulse_open = -1;
  endfunction

  function automatic void reset_checks();
    case (core_state)
      RESET_BLOCK_WAIT: begin
        if (div4_now && !any_handshake()) begin
          core_state = RESET_BLOCKED;
          core_block_cycle = cycle;
          note($sformatf("handshakes down from core edge %0d, rst_n fell in cycle %0d", cycle, core_fall_cycle));
          datapath_reset_model();
        end else if (cycle > core_fall_cycle + 7 && !core_late_reported) begin
          // reported once; transfers stay live for the bench until the handshakes do drop
          core_late_reported = 1;
          fail($sformatf("handshakes still up %0d core cycles after rst_n fell (dec_ready %b, cmd_ready %b, host_valid %b, cpl_valid %b)",
                         cycle - core_fall_cycle, dec_ready, cmd_ready, host_valid, cpl_valid));
        end
      end
      RESET_BLOCKED: begin
        if (any_handshake())
          fail($sformatf("handshake up while the datapath is in reset (dec_ready %b, cmd_ready %b, host_valid %b, cpl_valid %b)",
                         dec_ready, cmd_ready, host_valid, cpl_valid));
      end
      RESET_RELEASE: begin
        if (div4_now && core_first_edge < 0 && cycle > core_rise_cycle) core_first_edge = cycle;
        if ((core_first_edge < 0 || cycle < core_first_edge + 4) && any_handshake())
          fail($sformatf("handshake up before the datapath left reset (rst_n rose at core cycle %0d)", core_rise_cycle));
        for (int port = 0; port < 8; port++) begin
          if (dec_ready[port] && dec_resume_edge[port] < 0) dec_resume_edge[port] = cycle;
        end
        if (div4_now && cycle > core_rise_cycle + 7) begin
          core_state = RESET_NONE;
          core_resume_cycle = cycle;
          if (expect_full_resume) begin
            if (dec_ready != 8'hff)
              fail($sformatf("dec_ready %b at core edge %0d, the latest edge by which the ports resume", dec_ready, cycle));
            for (int port = 1; port < 8; port++) begin
              if (dec_resume_edge[port] != dec_resume_edge[0])
                fail($sformatf("decoder ports resumed at different edges: port 0 at %0d, port %0d at %0d",
                               dec_resume_edge[0], port, dec_resume_edge[port]));
            end
            if (command_presenting && !cmd_ready)
              fail($sformatf("cmd_ready still low at core edge %0d with a command waiting", cycle));
          end
          note($sformatf("datapath left reset: rst_n rose at %0d, handshakes resumed at edge %0d", core_rise_cycle,
                         dec_resume_edge[0]));
        end
      end
      default: ;
    endcase
  endfunction

  // what the bench still waits for, printed when a run stalls
  function automatic void dump_state();
    ChunkJob job;
    for (int tag = 0; tag < 64; tag++) begin
      if (open_command[tag] != null)
        note($sformatf("open: %s, %0d of %0d bytes accepted, %0d beats, chunks started %h, delivered %h, ended %0d",
                       open_command[tag].name(), open_command[tag].sent, open_command[tag].total,
                       open_command[tag].beats, open_command[tag].started, open_command[tag].delivered,
                       open_command[tag].ended));
      if (closing[tag])
        note($sformatf("closing: tag %0d, owed %h from chunk %0d and %0d beyond", tag, owed[tag], closing_base[tag],
                       owed_beyond[tag]));
    end
    for (int port = 0; port < 8; port++) begin
      if (port_jobs[port].size() > 0) begin
        job = port_jobs[port][0];
        note($sformatf("port %0d: %s at word %0d (%s), dec_ready %b, %0d more queued", port, job.name(), job.word,
                       outcome_name(job.outcome), dec_ready[port], port_jobs[port].size() - 1));
      end
    end
    note($sformatf("pool %0d chunks, command queue %0d, cmd_ready %b, host_valid %b, cpl_valid %b",
                   pool.size(), command_queue.size(), cmd_ready, host_valid, cpl_valid));
  endfunction

  always @(negedge clk_core) begin
    int next_phase;
    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      dump_state();
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    divider_step(next_phase);
    pulse_watch();
    output_checks();
    reset_checks();

    if (div4_now) decoder_drive();
    if (div4_next) decoder_judge();
    if (div2_now) begin
      host_drive();
      host_offers();
    end
    if (div2_next) host_judge();
    command_tick();

    // div_sync for the coming edge
    div_sync = 1'b0;
    if (sync_force || (sync_request >= 0 && next_phase == sync_request)) begin
      div_sync = 1'b1;
      if (!sync_force) begin
        pulse_records.push_back('{edge_k: cycle + 1, phase_before: next_phase, dut_phase: '{default: -1},
                                  seen: 1, div2_changes: 0, div4_changes: 0, div2_edges: "", div4_edges: ""});
        pulse_records[pulse_records.size() - 1].dut_phase[0] = div_phase;
        pulse_open = pulse_records.size() - 1;
      end
      sync_force = 0;
      sync_request = -1;
    end

    host_bus_previous = host_bus();
    cpl_bus_previous = {cpl_valid, cpl_data};
    dec_ready_previous = dec_ready;
    div4_now = div4_next;
    div2_now = div2_next;
    phase_known = phase_known || sync_previous;
    phase = next_phase;
    sync_previous = div_sync;
    -> tick_done;
  end

  // ---------------------------------------------------------------- datapath reset model

  function automatic void datapath_reset_model();
    ChunkJob job;
    note("datapath reset: the bench drops every command, chunk and queued payload");
    for (int tag = 0; tag < 64; tag++) begin
      if (open_command[tag] != null) open_command[tag].dead = 1;
      open_command[tag] = null;
      clear_closing(tag);
    end
    foreach (expected_count[n]) expected_count[n] = 0;
    payload_owner = -1;
    ended_order.delete();
    completion_command = null;
    for (int port = 0; port < 8; port++) begin
      if (port_jobs[port].size() > 0) begin
        job = port_jobs[port][0];
        if (job.word > 0 && !job.burst) job.framing_rest = 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------- register ring

  logic [47:0] ring_send_queue[$];
  logic [47:0] ring_received[$];
  logic [47:0] ring_packet;
  int ring_index;
  bit ring_sending;
  int ring_gap;
  logic [47:0] ring_capture;
  int ring_capture_bits;
  // packets started by the driver, and when the node takes the last bit of the latest
  int ring_packets_started;
  realtime ring_last_bit_ns;

  reset_state_t ring_state;
  longint ring_fall_cycle;
  longint ring_rise_cycle;

  function automatic logic [47:0] ring_make(logic [3:0] node, logic [1:0] op, logic response, logic error,
                                             logic [7:0] address, logic [31:0] data);
    return {data, address, error, response, op, node};
  endfunction

  always @(negedge clk_ring) begin
    ring_cycle++;

    // monitor, from the point where the power-up ring reset has acted
    if (ring_cycle <= 4) ring_capture_bits = 0;
    else if (ring_out_valid) begin
      if (ring_capture_bits < 48) ring_capture[ring_capture_bits] = ring_out_data;
      ring_capture_bits++;
    end else if (ring_capture_bits > 0) begin
      if (ring_capture_bits != 48) fail($sformatf("ring_out_valid high for %0d ring cycles, not 48", ring_capture_bits));
      else ring_received.push_back(ring_capture);
      ring_capture_bits = 0;
    end

    // ring reset checker
    case (ring_state)
      RESET_BLOCK_WAIT: begin
        // The interface bounds the fall of ring_out_valid at three ring
        // cycles after rst_ring_n falls (section Reset); before that the
        // node may still send, and at power-up its state is unknown. The
        // checker takes the ring as blocked from then on, where it took a
        // first low sample in the window as the block: the final netlist
        // of flow-ba38c4d, started from random state (seed 3), sent once
        // after such a sample, 23.7 ns after power-up.
        if (ring_cycle > ring_fall_cycle + 3) begin
          if (ring_out_valid) fail("ring_out_valid still high three ring cycles after rst_ring_n fell");
          else ring_state = RESET_BLOCKED;
        end
      end
      RESET_BLOCKED: if (ring_out_valid) fail("ring_out_valid high while the ring is in reset");
      RESET_RELEASE: begin
        if (ring_out_valid && ring_cycle <= ring_rise_cycle + 1) fail("ring_out_valid high before the ring left reset");
        if (ring_cycle > ring_rise_cycle + 4) ring_state = RESET_NONE;
      end
      default: ;
    endcase

    // driver
    if (ring_sending) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_packet[ring_index];
      ring_index++;
      if (ring_index == 48) begin
        ring_sending = 0;
        ring_gap = 2;
      end
    end else if (ring_gap > 0) begin
      ring_in_valid = 1'b0;
      ring_in_data = 1'(random32());
      ring_gap--;
    end else if (ring_send_queue.size() > 0 && ring_state != RESET_BLOCKED && ring_state != RESET_BLOCK_WAIT) begin
      ring_packet = ring_send_queue.pop_front();
      ring_packets_started++;
      ring_last_bit_ns = $realtime + 47.5 * ring_period_ns;
      ring_in_valid = 1'b1;
      ring_in_data = ring_packet[0];
      ring_index = 1;
      ring_sending = 1;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 1'(random32());
    end
    -> ring_tick_done;
  end

  task automatic ring_wait_sent();
    while (ring_sending || ring_send_queue.size() > 0 || ring_gap > 0) @(ring_tick_done);
  endtask

  // one request and its response, checked against the interface's rules
  task automatic ring_request(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                              input bit expect_error, output logic [31:0] response_data);
    logic [47:0] request;
    logic [47:0] response;
    int waited;
    request = ring_make(NODE_ID, op, 1'b0, 1'b0, address, data);
    ring_send_queue.push_back(request);
    ring_wait_sent();
    waited = 0;
    while (ring_received.size() == 0 && waited < RING_RESPONSE_LIMIT) begin
      @(ring_tick_done);
      waited++;
    end
    response_data = '0;
    if (ring_received.size() == 0) begin
      fail($sformatf("ring: no response within %0d ring cycles to op %0d at address %h", RING_RESPONSE_LIMIT, op, address));
      return;
    end
    response = ring_received.pop_front();
    response_data = response[47:16];
    if (response[3:0] != NODE_ID || response[5:4] != op || response[15:8] != address || response[6] != 1'b1
        || response[7] != expect_error)
      fail($sformatf("ring: request %h answered by %h (node, op, address, response or error bit wrong)", request, response));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_request(OP_READ, address, 32'(random32()), 1'b0, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, input logic [31:0] expect_after);
    logic [31:0] response_data;
    ring_request(OP_WRITE, address, value, 1'b0, response_data);
    if (response_data != expect_after)
      fail($sformatf("ring: write of %h to address %h answered with %h, expected %h", value, address,
                     response_data, expect_after));
  endtask

  task automatic set_timeout(logic [31:0] limit);
    limit_change_t change;
    change.applied = -1;
    change.previous = timeout_limit;
    change.written = limit;
    limit_changes.push_back(change);
    ring_write(ADDRESS_TIMEOUT, limit, limit);
    timeout_limit = limit;
    // the core applies the new limit within 20 ring cycles of the response
    repeat (20) @(ring_tick_done);
    limit_changes[limit_changes.size() - 1].applied = cycle;
    repeat (4) @(ring_tick_done);
  endtask

  task automatic check_status(int slots, int credits, int open);
    logic [31:0] value;
    ring_read(ADDRESS_STATUS, value);
    if (int'(value[6:0]) != slots || int'(value[14:8]) != credits || int'(value[22:16]) != open)
      fail($sformatf("status register %h: expected %0d free slots, %0d free credits, %0d open commands, seen %0d, %0d, %0d",
                     value, slots, credits, open, value[6:0], value[14:8], value[22:16]));
    else note($sformatf("status: %0d free slots, %0d free credits, %0d open commands", slots, credits, open));
  endtask

  // read every counter, compare with the bench's own count, and optionally clear it
  task automatic check_counters(bit clear);
    logic [31:0] value;
    logic [31:0] old;
    for (int n = 0; n < 8; n++) begin
      ring_read(ADDRESS_COUNTERS + 8'(n), value);
      if (longint'(value) != expected_count[n])
        fail($sformatf("counter %s: expected %0d, read %0d", COUNTER_NAMES[n], expected_count[n], value));
      else if (value != 0) note($sformatf("counter %s reads %0d", COUNTER_NAMES[n], value));
      if (clear && value != 0) begin
        ring_request(OP_CLEAR, ADDRESS_COUNTERS + 8'(n), 32'(random32()), 1'b0, old);
        if (old != value) fail($sformatf("clear of %s returned %0d, expected the old value %0d", COUNTER_NAMES[n], old, value));
        expected_count[n] = 0;
        ring_read(ADDRESS_COUNTERS + 8'(n), value);
        if (value != 0) fail($sformatf("counter %s reads %0d after its clear", COUNTER_NAMES[n], value));
      end
    end
  endtask

  // ---------------------------------------------------------------- test helpers

  task automatic ticks(int count);
    repeat (count) @(tick_done);
  endtask

  function automatic Command new_command(int tag, int chunks, int offset, int payload);
    Command command;
    command = new(next_serial, 6'(tag), chunks, offset, payload);
    next_serial++;
    return command;
  endfunction

  function automatic void submit(Command command);
    command_queue.push_back(command);
  endfunction

  function automatic ChunkJob chunk(Command command, int index);
    ChunkJob job;
    job = new(command, index);
    return job;
  endfunction

  function automatic void send(int port, ChunkJob job);
    port_jobs[port].push_back(job);
  endfunction

  function automatic void deliver(Command command);
    for (int i = 0; i < command.chunks; i++) pool.push_back(chunk(command, i));
  endfunction

  task automatic wait_accepted(Command command, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!command.accepted && cycle < deadline) @(tick_done);
    if (!command.accepted) fail($sformatf("%s not taken at the command port within %0d cycles", command.name(), limit));
  endtask

  task automatic wait_ended(Command command, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!(command.ended && command.completion_accepted) && cycle < deadline) @(tick_done);
    if (!command.ended) begin
      fail($sformatf("%s: no completion within %0d cycles (%0d of %0d bytes sent)", command.name(),
                     limit, command.sent, command.total));
      dump_state();
    end
  endtask

  task automatic wait_delivered(Command command, int index, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!command.delivered[index] && cycle < deadline) @(tick_done);
    if (!command.delivered[index]) fail($sformatf("%s: chunk %0d not delivered within %0d cycles", command.name(), index, limit));
  endtask

  task automatic wait_ports_idle(int limit);
    longint deadline;
    bit busy;
    deadline = cycle + limit;
    do begin
      @(tick_done);
      busy = pool.size() > 0;
      for (int port = 0; port < 8; port++) busy = busy || port_jobs[port].size() > 0 || presenting[port];
    end while (busy && cycle < deadline);
    if (busy) begin
      fail($sformatf("decoder ports still busy after %0d cycles", limit));
      dump_state();
    end
  endtask

  task automatic wait_all_ended(int limit);
    longint deadline;
    bit busy;
    deadline = cycle + limit;
    do begin
      @(tick_done);
      busy = command_queue.size() > 0 || command_presenting;
      for (int tag = 0; tag < 64; tag++) busy = busy || open_command[tag] != null;
      busy = busy || cpl_valid;
    end while (busy && cycle < deadline);
    if (busy) begin
      fail($sformatf("commands still open after %0d cycles", limit));
      dump_state();
    end
  endtask

  task automatic wait_cycle(longint deadline);
    while (cycle < deadline) @(tick_done);
  endtask

  // a pulse on div_sync when the phase of the sampling cycle is the one given
  task automatic sync_pulse(int phase_before);
    sync_request = phase_before;
    while (sync_request >= 0) @(tick_done);
  endtask

  function automatic void core_reset_begin();
    rst_n = 1'b0;
    core_state = RESET_BLOCK_WAIT;
    core_fall_cycle = cycle;
    core_late_reported = 0;
    note("rst_n asserted");
  endfunction

  function automatic void core_reset_end();
    for (int port = 0; port < 8; port++) dec_resume_edge[port] = -1;
    core_first_edge = -1;
    expect_full_resume = 1;
    rst_n = 1'b1;
    core_state = RESET_RELEASE;
    core_rise_cycle = cycle;
    note("rst_n released");
  endfunction

  task automatic wait_resumed();
    while (core_state != RESET_NONE) @(tick_done);
  endtask

  // ---------------------------------------------------------------- start-up

  task automatic startup();
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_state = RESET_BLOCK_WAIT;
    ring_fall_cycle = 1;
    ticks(4);
    sync_force = 1;
    ticks(12);
    checks_on = 1;
    powered_up = 1;
    core_state = RESET_BLOCK_WAIT;
    core_fall_cycle = cycle;
    core_late_reported = 0;
    ticks(40);
    rst_ring_n = 1'b1;
    ring_state = RESET_RELEASE;
    ring_rise_cycle = ring_cycle;
    ticks(4);
    expect_full_resume = 1;
    for (int port = 0; port < 8; port++) dec_resume_edge[port] = -1;
    core_first_edge = -1;
    rst_n = 1'b1;
    core_state = RESET_RELEASE;
    core_rise_cycle = cycle;
    wait_resumed();
    while (ring_state != RESET_NONE) @(ring_tick_done);
    ticks(8);
  endtask

  // ---------------------------------------------------------------- end of run

  task automatic finish_run();
    ticks(20);
    for (int port = 0; port < 8; port++) begin
      if (port_jobs[port].size() > 0)
        fail($sformatf("decoder port %0d still has %0d chunks queued at the end", port, port_jobs[port].size()));
    end
    for (int tag = 0; tag < 64; tag++) begin
      if (open_command[tag] != null)
        fail($sformatf("%s never completed", open_command[tag].name()));
    end
    if (command_queue.size() > 0) fail($sformatf("%0d commands never taken", command_queue.size()));
    note($sformatf("run %s: %0d core cycles, %0d host beats, %0d completions", test_name, cycle, host_transfers, completions));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endtask

  `include "mebsuta_cra_tests.svh"

  // ---------------------------------------------------------------- main

  initial begin
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    checks_on = 0;
    phase = 0;
    phase_known = 0;
    sync_previous = 0;
    div4_now = 0;
    div2_now = 0;
    div4_next = 0;
    div2_next = 0;
    sync_request = -1;
    sync_force = 0;
    pulse_open = -1;
    core_state = RESET_NONE;
    ring_state = RESET_NONE;
    expect_full_resume = 0;
    payload_owner = -1;
    timeout_limit = TIMEOUT_DEFAULT;
    pool_on = 1;
    pool_ports = 8'hff;
    pool_rotate = 0;
    gap_permille = 0;
    command_presenting = 0;
    admit_due_since = -1;
    admit_reported = 0;
    next_serial = 1;
    host_ready_permille = 1000;
    cpl_ready_permille = 1000;
    host_stall = 0;
    host_budget = -1;
    cpl_stall = 0;
    host_run = 0;
    cpl_run = 0;
    host_pending = 0;
    cpl_pending = 0;
    host_transfers = 0;
    completions = 0;
    window_start = -1;
    window_bytes = 0;
    window_beats = 0;
    window_reported = 0;
    window_enabled = 0;
    probe_job = null;
    probe_edge = -1;
    completion_command = null;
    ring_sending = 0;
    ring_gap = 0;
    ring_index = 0;
    ring_capture_bits = 0;
    ring_capture = '0;
    ring_packets_started = 0;
    for (int tag = 0; tag < 64; tag++) begin
      open_command[tag] = null;
      clear_closing(tag);
      closing_base[tag] = 0;
      closing_chunks[tag] = 0;
    end
    foreach (expected_count[n]) expected_count[n] = 0;
    for (int port = 0; port < 8; port++) begin
      presenting[port] = 0;
      lookahead_on[port] = 0;
      port_words[port] = 0;
      port_stalls[port] = 0;
      port_idle[port] = 0;
      dec_resume_edge[port] = -1;
      first_word_edge[port] = -1;
    end
    dec_valid = '0;
    dec_first = '0;
    dec_data = '0;
    dec_tag = '0;
    dec_index = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    div_sync = 1'b0;
    host_ready = 1'b0;
    cpl_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 1'b0;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_mode = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_failures=%d", max_failures)) max_failures = 25;
    rng = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    for (int n = 0; n < test_name.len(); n++) rng = (rng ^ 64'(test_name[n])) * 64'h100000001b3;
    if (rng == 0) rng = 1;
    watchdog_cycles = 200000;

    startup();
    run_test();
    finish_run();
  end

endmodule
