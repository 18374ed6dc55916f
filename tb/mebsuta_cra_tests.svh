// Mebsuta-CRA testbench runs, one task per +test= name

  // ---------------------------------------------------------------- shared pieces

  // bytes the command can send once chunks below the given index are in
  function automatic int sendable_bytes(Command command, int chunks_in);
    int position;
    int stop;
    position = 0;
    while (position < command.total) begin
      stop = command.payload_end(position);
      if (stop > chunks_in * CHUNK_BYTES) break;
      position = stop;
    end
    return position;
  endfunction

  function automatic ChunkJob stray_chunk(int tag, int index);
    ChunkJob job;
    job = new(null, index);
    job.tag = 6'(tag);
    job.data_serial = 100000 + tag * 64 + index;
    job.gated = 0;
    job.wait_admitted = 0;
    return job;
  endfunction

  function automatic ChunkJob unframed_words(int count);
    ChunkJob job;
    job = new(null, 0);
    job.burst = 1;
    job.words = count;
    job.gated = 0;
    job.wait_admitted = 0;
    return job;
  endfunction

  function automatic ChunkJob late_chunk(Command command, int index);
    ChunkJob job;
    job = chunk(command, index);
    job.gated = 0;
    job.wait_admitted = 0;
    job.expected_outcome = OUTCOME_LATE;
    return job;
  endfunction

  function automatic ChunkJob unordered_chunk(Command command, int index);
    ChunkJob job;
    job = chunk(command, index);
    job.gated = 0;
    return job;
  endfunction

  function automatic Command random_command(int tag, int max_chunks);
    Command command;
    command = new_command(tag, 1 + random_below(max_chunks), random_below(512), chance(500) ? 512 : 256);
    return command;
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    for (int tag = 0; tag < 64; tag++) if (open_command[tag] != null) count++;
    return count;
  endfunction

  function automatic bit host_idle();
    return !host_valid && !host_pending;
  endfunction

  // ---------------------------------------------------------------- workload
  // Sixteen flash channels, each a stream of back-to-back 4 KB commands at one
  // chunk per 256 core cycles. Each channel starts two chunks ahead, so decode
  // jitter never leaves a port without a chunk while the design keeps up.
  // With +jitter above 256 a channel's chunks can finish decoding out of order,
  // and the pool then holds a chunk back until its predecessor has started.
  // Each channel keeps one host offset, a multiple of 64 (channel c uses 64 * (c % 8)).
  // A fresh random offset per command would make the host's ready work swing by
  // several lines, because a command's first payload is short and its last long,
  // and at exactly line rate those swings show as idle host cycles even for an
  // ideal packer.

  task automatic test_workload();
    localparam int CHANNELS = 16;
    localparam int LEAD = 2;
    localparam int ISSUE_AHEAD = 600;
    int jitter;
    longint start;
    longint stop_issue;
    longint next_issue[CHANNELS];
    int issued[CHANNELS];
    Command last_of_tag[64];
    ChunkJob scheduled[$];
    ChunkJob job;
    Command command;
    int tag;
    int slot;
    longint nominal;
    longint due;
    longint words_at_start[8];
    longint stalls_at_start[8];
    longint idle_at_start[8];
    longint permille;
    string line;

    watchdog_cycles = 70000;
    if (!$value$plusargs("jitter=%d", jitter)) jitter = 192;
    window_enabled = 1;
    host_ready_permille = 1000;
    cpl_ready_permille = 1000;
    start = cycle + 64;
    stop_issue = start + 40000;
    for (int c = 0; c < CHANNELS; c++) begin
      issued[c] = 0;
      next_issue[c] = start + c * 16 + 256 * (0 - LEAD) - ISSUE_AHEAD;
    end
    for (int t = 0; t < 64; t++) last_of_tag[t] = null;

    while (1) begin
      @(tick_done);

      // commands, each issued ahead of its first chunk once its tag is free
      for (int c = 0; c < CHANNELS; c++) begin
        if (next_issue[c] <= cycle && next_issue[c] <= stop_issue) begin
          tag = c + 16 * (issued[c] % 4);
          if (last_of_tag[tag] == null || last_of_tag[tag].completion_accepted) begin
            command = new_command(tag, 8, 64 * (c % 8), 512);
            last_of_tag[tag] = command;
            submit(command);
            for (int i = 0; i < 8; i++) begin
              job = chunk(command, i);
              nominal = start + c * 16 + 256 * (8 * issued[c] + i - LEAD);
              due = nominal + random_below(jitter);
              job.not_before = due < cycle ? cycle : due;
              slot = scheduled.size();
              while (slot > 0 && scheduled[slot - 1].not_before > job.not_before) slot--;
              scheduled.insert(slot, job);
            end
            issued[c]++;
            next_issue[c] = start + c * 16 + 256 * (8 * issued[c] - LEAD) - ISSUE_AHEAD;
          end
        end
      end

      // decoded chunks join the pool in the order decoding finished
      while (scheduled.size() > 0 && scheduled[0].not_before <= cycle) pool.push_back(scheduled.pop_front());

      if (window_start >= 0 && cycle == window_start) begin
        for (int port = 0; port < 8; port++) begin
          words_at_start[port] = port_words[port];
          stalls_at_start[port] = port_stalls[port];
          idle_at_start[port] = port_idle[port];
        end
      end
      if (window_start >= 0 && !window_reported && cycle >= window_start + 16384 + 2) begin
        window_reported = 1;
        permille = window_bytes * 1000 / (32 * 16384);
        $display("FIGURE sustained_permille %0d", permille);
        $display("FIGURE idle_host_cycles %0d", 8192 - window_beats);
        $display("FIGURE sustained_window_start_ns %0d", longint'(window_start * period_ns));
        $display("FIGURE sustained_window_end_ns %0d", longint'((window_start + 16384) * period_ns));
        if (permille < 1000)
          fail($sformatf("sustained throughput %0d permille, below one beat a core cycle", permille));
        note($sformatf("sustained window: core edges %0d to %0d, %0d host bytes in %0d beats, %0d idle clk_div2 cycles",
                       window_start, window_start + 16384, window_bytes, window_beats, 8192 - window_beats));
        line = "decoder words taken per port in the window:";
        for (int port = 0; port < 8; port++)
          line = {line, $sformatf(" %0d", port_words[port] - words_at_start[port])};
        note($sformatf("%s of 4096; not ready with a word:%s; no word to offer:%s", line,
                       port_list(port_stalls, stalls_at_start), port_list(port_idle, idle_at_start)));
        // The channels deliver at exactly line rate, so a word that a port
        // refuses is never made up and the host falls idle later on.
        for (int port = 0; port < 8; port++)
          if (port_stalls[port] != stalls_at_start[port])
            fail($sformatf("port %0d not ready with a word %0d times in the sustained window", port,
                           port_stalls[port] - stalls_at_start[port]));
      end

      if (cycle > stop_issue && scheduled.size() == 0 && pool.size() == 0) break;
    end

    wait_all_ended(6000);
    wait_ports_idle(1000);
    if (!window_reported) fail("the sustained window never closed");
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- line rate
  // Sixteen channels of 4 KB commands with a random host offset (a multiple of
  // 64) and payload size each, commands sent as fast as cmd_ready takes them,
  // and every port fed from the pool without a gap. Each port starts at a
  // random one of 16 clk_div4 edges, with +phases=aligned all at one edge, and
  // with +phases=staggered the odd ports four clk_div4 edges after the even
  // ones. Channel c uses tags c, c + 16, c + 32 and c + 48 in turn
  // (+tags=fixed). With +tags=random each command takes a random free tag, and
  // with +tags=even a random free even tag, and a channel then keeps at most
  // four or two commands open, so that every channel always finds a tag.
  // At line rate a refused word is never made up, so the run fails on any
  // refusal in the two windows of 16,384 core cycles after the sixteenth
  // completion.

  task automatic test_line_rate();
    localparam int CHANNELS = 16;
    localparam int LEAD = 2;
    localparam int WINDOWS = 2;
    string phases;
    string tags;
    int channel_limit;
    longint start;
    longint base;
    longint stop_issue;
    longint port_start[8];
    int issued[CHANNELS];
    Command last_of_tag[64];
    Command channel_open[CHANNELS][$];
    int free_tags[$];
    ChunkJob scheduled[$];
    ChunkJob job;
    Command command;
    int tag;
    int slot;
    int window;
    longint beats_at_edge;
    longint stalls_at_edge[8];
    string line;
    longint refused;

    if (!$value$plusargs("phases=%s", phases)) phases = "random";
    if (phases != "random" && phases != "aligned" && phases != "staggered")
      fail($sformatf("unknown phases %s", phases));
    if (!$value$plusargs("tags=%s", tags)) tags = "fixed";
    if (tags != "fixed" && tags != "random" && tags != "even") fail($sformatf("unknown tags %s", tags));
    channel_limit = tags == "even" ? 2 : 4;
    watchdog_cycles = 90000;
    window_enabled = 1;
    host_ready_permille = 1000;
    cpl_ready_permille = 1000;
    start = cycle + 64;
    base = start + 512;
    stop_issue = start + 44000;
    pool_ports = 8'h00;
    for (int port = 0; port < 8; port++) begin
      if (phases == "aligned") port_start[port] = base;
      else if (phases == "staggered") port_start[port] = base + 16 * (port % 2);
      else port_start[port] = base + 4 * random_below(16);
    end
    for (int c = 0; c < CHANNELS; c++) issued[c] = 0;
    for (int t = 0; t < 64; t++) last_of_tag[t] = null;
    window = 0;

    while (1) begin
      @(tick_done);

      // commands as soon as a tag is free
      for (int c = 0; c < CHANNELS && cycle <= stop_issue; c++) begin
        tag = -1;
        if (tags == "fixed") begin
          tag = c + 16 * (issued[c] % 4);
          if (!(last_of_tag[tag] == null || last_of_tag[tag].completion_accepted)) tag = -1;
        end else begin
          for (int i = channel_open[c].size() - 1; i >= 0; i--)
            if (channel_open[c][i].completion_accepted) channel_open[c].delete(i);
          if (channel_open[c].size() < channel_limit) begin
            free_tags.delete();
            for (int t = 0; t < 64; t += (tags == "even" ? 2 : 1))
              if (last_of_tag[t] == null || last_of_tag[t].completion_accepted) free_tags.push_back(t);
            if (free_tags.size() > 0) tag = free_tags[random_below(free_tags.size())];
          end
        end
        if (tag >= 0) begin
          command = new_command(tag, 8, 64 * random_below(8), chance(500) ? 512 : 256);
          last_of_tag[tag] = command;
          channel_open[c].push_back(command);
          submit(command);
          for (int i = 0; i < 8; i++) begin
            job = chunk(command, i);
            job.not_before = base + c * 16 + 256 * (8 * issued[c] + i - LEAD);
            slot = scheduled.size();
            while (slot > 0 && scheduled[slot - 1].not_before > job.not_before) slot--;
            scheduled.insert(slot, job);
          end
          issued[c]++;
        end
      end

      // chunks join the pool in the order they were decoded
      while (scheduled.size() > 0 && scheduled[0].not_before <= cycle) pool.push_back(scheduled.pop_front());

      // port start edges
      for (int port = 0; port < 8; port++)
        if (cycle >= port_start[port]) pool_ports[port] = 1'b1;

      // refused words in each window
      if (window_start >= 0 && window <= WINDOWS && cycle == window_start + 16384 * window) begin
        if (window > 0) begin
          refused = 0;
          line = "";
          for (int port = 0; port < 8; port++) begin
            refused += port_stalls[port] - stalls_at_edge[port];
            line = {line, $sformatf(" %0d", port_stalls[port] - stalls_at_edge[port])};
          end
          $display("FIGURE line_rate_refused_%0d %0d", window, refused);
          note($sformatf("window %0d (%s phases, %s tags, depth %0d): %0d host beats, refused words per port:%s",
                         window, phases, tags, STAGE_DEPTH, host_transfers - beats_at_edge, line));
          if (refused != 0)
            fail($sformatf("ports refused %0d words in window %0d at line rate", refused, window));
        end
        beats_at_edge = host_transfers;
        for (int port = 0; port < 8; port++) stalls_at_edge[port] = port_stalls[port];
        window++;
      end

      if (cycle > stop_issue && scheduled.size() == 0 && pool.size() == 0) break;
    end

    wait_all_ended(6000);
    wait_ports_idle(1000);
    if (window <= WINDOWS) fail($sformatf("only %0d of %0d line-rate windows closed", window - 1, WINDOWS));
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  function automatic string port_list(longint now[8], longint earlier[8]);
    string line;
    line = "";
    for (int port = 0; port < 8; port++) line = {line, $sformatf(" %0d", now[port] - earlier[port])};
    return line;
  endfunction

  // ---------------------------------------------------------------- alignment

  task automatic measure_release(int tag, int chunks, int offset, int payload);
    Command command;
    ChunkJob job;
    int sendable;
    longint deadline;
    command = new_command(tag, chunks, offset, payload);
    submit(command);
    wait_accepted(command, 200);
    ticks(ADMIT_MARGIN + 4);
    for (int i = 0; i < chunks; i++) begin
      sendable = sendable_bytes(command, i);
      deadline = cycle + 2000;
      while ((command.sent != sendable || !host_idle()) && cycle < deadline) @(tick_done);
      ticks(16);
      job = chunk(command, i);
      probe_edge = -1;
      probe_job = job;
      send(i % 8, job);
      deadline = cycle + 1000;
      while (probe_job != null && cycle < deadline) @(tick_done);
      if (probe_job != null) begin
        fail($sformatf("%s: no host line within 1000 cycles of chunk %0d", command.name(), i));
        probe_job = null;
      end
    end
    wait_ended(command, 2000);
  endtask

  task automatic test_alignment();
    int offsets[4];
    int sizes[2];
    int tag;
    int expected_beats;
    longint worst;
    Command big;
    Command short_command;
    Command single;
    Command full;
    Command drain;
    ChunkJob drain_jobs[8];
    longint drain_cycles;

    watchdog_cycles = 60000;
    offsets = '{0, 16, 32, 63};
    sizes = '{256, 512};
    tag = 0;

    // data, keeps and beat counts at each offset and payload size
    foreach (offsets[o]) begin
      foreach (sizes[s]) begin
        big = new_command(tag, 8, offsets[o], sizes[s]);
        short_command = new_command(tag + 1, 3, offsets[o], sizes[s]);
        single = new_command(tag + 2, 1, offsets[o], sizes[s]);
        submit(big);
        submit(short_command);
        submit(single);
        deliver(big);
        deliver(short_command);
        deliver(single);
        wait_ended(big, 4000);
        wait_ended(short_command, 2000);
        wait_ended(single, 2000);
        expected_beats = offsets[o] % 64 == 0 ? 64 : 65;
        if (big.beats != expected_beats)
          fail($sformatf("%s took %0d host beats, the interface gives %0d", big.name(), big.beats, expected_beats));
        note($sformatf("ALIGN offset %0d, %0d-byte payloads: 4 KB in %0d beats (expected %0d), 3 chunks in %0d beats, 1 chunk in %0d beats",
                       offsets[o], sizes[s], big.beats, expected_beats, short_command.beats, single.beats));
        tag += 3;
      end
    end

    // one 64-chunk command, every index and the top of host_addr
    full = new_command(tag, 64, 63, 256);
    submit(full);
    deliver(full);
    wait_ended(full, 8000);
    note($sformatf("ALIGN offset 63, 256-byte payloads: 32 KB in %0d beats", full.beats));
    tag++;

    // release latency, one chunk at a time with the host idle
    measure_release(tag, 3, 0, 512);
    measure_release(tag + 1, 3, 64, 256);
    measure_release(tag + 2, 2, 448, 512);
    measure_release(tag + 3, 2, 0, 256);
    tag += 4;
    worst = -1;
    foreach (latencies[n]) if (latencies[n] > worst) worst = latencies[n];
    if (worst < 0) fail("no release latency was measured");
    else begin
      $display("FIGURE release_latency_cycles %0d", worst);
      if (worst > 14) fail($sformatf("release latency %0d core cycles, the specification allows 14", worst));
    end

    // drain of a 4 KB command: chunks 0 to 3 in the buffer, the rest waiting at the ports
    drain = new_command(tag, 4, 0, 512);
    submit(drain);
    wait_accepted(drain, 200);
    host_stall = 1;
    deliver(drain);
    wait_ports_idle(2000);
    ticks(40);
    host_stall = 0;
    wait_ended(drain, 2000);
    note($sformatf("drain of a 2 KB command with every chunk in the buffer: %0d core cycles",
                   drain.last_beat_cycle + 2 - drain.first_beat_cycle));
    tag++;

    // drain of a 4 KB command: chunk 0 starts first and finishes last, so every
    // chunk is in the buffer when the first beat leaves
    drain = new_command(tag, 8, 0, 512);
    submit(drain);
    wait_accepted(drain, 200);
    ticks(ADMIT_MARGIN);
    for (int i = 0; i < 8; i++) drain_jobs[i] = chunk(drain, i);
    drain_jobs[0].pause_at_word = 31;
    drain_jobs[0].pause_cycles = 400;
    for (int i = 0; i < 8; i++) send(i, drain_jobs[i]);
    wait_ended(drain, 4000);
    for (int i = 1; i < 8; i++) begin
      if (drain_jobs[i].end_cycle < 0 || drain_jobs[i].end_cycle + INGRESS_LATENCY > drain.first_beat_cycle)
        fail($sformatf("bench case: %s written after the first beat of its command at edge %0d",
                       drain_jobs[i].name(), drain.first_beat_cycle));
    end
    drain_cycles = drain.last_beat_cycle + 2 - drain.first_beat_cycle;
    $display("FIGURE drain_4k_cycles %0d", drain_cycles);
    if (drain.beats != 64 || drain_cycles > 128)
      fail($sformatf("%s drained in %0d core cycles and %0d beats, the specification gives 128 cycles for 64 beats",
                     drain.name(), drain_cycles, drain.beats));

    wait_ports_idle(500);
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- errors

  // Every slot taken. Admission leaves ADMIT_RESERVE credits in the pool, which only span
  // chunks can take, so a full buffer needs two commands that hold span chunks, and at
  // most 54 commands are open with every slot taken. The plug command's first chunk fills
  // the host queue with the host stalled, so no chunk leaves, and its second chunk, a
  // command of eight chunks, one whose span chunks take the rest of the pool and one chunk
  // of each other command take all 64 slots. The chunks start one clk_div4 cycle apart in
  // turn over the ports, so slot s is given to the chunk on port (s + turn) modulo 8, and
  // eight turns pass every slot number through every port. Each turn moves the tags on by
  // eight, so every tag has a command in a full buffer. In the first turn a second copy of
  // every received chunk is then counted as a repeat and stored nowhere.
  task automatic fill_every_slot(int turn);
    localparam int SECOND_CHUNKS = ADMIT_RESERVE - (SPAN - PAIR) + PAIR;
    localparam int SINGLES = CREDITS - 1 - SPAN - SECOND_CHUNKS;
    Command plug;
    Command multi[2];
    Command singles[SINGLES];
    Command filled[$];
    ChunkJob jobs[$];
    ChunkJob job;
    int tag;
    longint start;

    tag = 8 * turn;
    host_stall = 1;
    plug = new_command(tag % 64, 2, 0, 512);
    submit(plug);
    wait_accepted(plug, 200);
    ticks(ADMIT_MARGIN);
    send(turn, chunk(plug, 0));
    wait_delivered(plug, 0, 1000);
    ticks(100);
    multi[0] = new_command((tag + 1) % 64, SPAN, 0, 512);
    multi[1] = new_command((tag + 2) % 64, SECOND_CHUNKS, 64, 256);
    submit(multi[0]);
    submit(multi[1]);
    for (int n = 0; n < SINGLES; n++) begin
      singles[n] = new_command((tag + 3 + n) % 64, 1, random_below(512), chance(500) ? 512 : 256);
      submit(singles[n]);
    end
    wait_accepted(multi[0], 200);
    wait_accepted(multi[1], 200);
    foreach (singles[n]) wait_accepted(singles[n], 1000);
    ticks(ADMIT_MARGIN);

    jobs.push_back(chunk(plug, 1));
    foreach (multi[m]) for (int i = 0; i < multi[m].chunks; i++) jobs.push_back(chunk(multi[m], i));
    foreach (singles[n]) jobs.push_back(chunk(singles[n], 0));
    start = cycle + 8;
    foreach (jobs[slot]) begin
      if (slot < 8) jobs[slot].not_before = start + 4 * slot;
      send((slot + turn) % 8, jobs[slot]);
    end
    wait_ports_idle(4000);
    ticks(50);

    filled.push_back(plug);
    foreach (multi[m]) filled.push_back(multi[m]);
    foreach (singles[n]) filled.push_back(singles[n]);
    if (turn == 0) begin
      check_status(0, 0, SINGLES + 3);
      foreach (filled[n]) begin
        for (int i = filled[n] == plug ? 1 : 0; i < filled[n].chunks; i++) begin
          job = chunk(filled[n], i);
          job.data_serial = filled[n].serial + 5555;
          job.expected_outcome = OUTCOME_REPEAT;
          pool.push_back(job);
        end
      end
      wait_ports_idle(4000);
      ticks(50);
      check_status(0, 0, SINGLES + 3);
    end

    host_stall = 0;
    foreach (filled[n]) wait_ended(filled[n], 3000);
  endtask

  task automatic test_errors();
    Command first;
    Command second;
    Command busy;
    Command reserved;
    Command timed;
    Command reused;
    ChunkJob job;
    ChunkJob copy;

    watchdog_cycles = 100000;
    first = new_command(5, 4, 0, 512);
    submit(first);
    wait_accepted(first, 200);
    ticks(ADMIT_MARGIN);

    // a tag that is not open, and indexes at and beyond the chunk count
    job = stray_chunk(40, 0);
    job.expected_outcome = OUTCOME_UNKNOWN_TAG;
    send(0, job);
    job = chunk(first, 4);
    job.gated = 0;
    job.expected_outcome = OUTCOME_INDEX_RANGE;
    send(1, job);
    job = chunk(first, 63);
    job.gated = 0;
    job.expected_outcome = OUTCOME_INDEX_RANGE;
    send(2, job);

    // a repeat with other data while the first copy waits in the buffer
    host_stall = 1;
    send(3, chunk(first, 0));
    wait_delivered(first, 0, 1000);
    job = chunk(first, 0);
    job.data_serial = first.serial + 7777;
    job.expected_outcome = OUTCOME_REPEAT;
    send(4, job);
    wait_ports_idle(1000);

    // one chunk on two ports in the same clk_div4 cycle: one is stored, one counted
    job = chunk(first, 1);
    copy = chunk(first, 1);
    send(5, job);
    send(6, copy);
    wait_ports_idle(1000);
    host_stall = 0;
    while (first.sent < 2 * CHUNK_BYTES) @(tick_done);

    // a repeat of a chunk that has already left
    job = chunk(first, 0);
    job.data_serial = first.serial + 8888;
    job.expected_outcome = OUTCOME_REPEAT;
    send(7, job);
    wait_ports_idle(1000);

    // framing: five words without dec_first, then a chunk with dec_first again on word 7
    send(0, unframed_words(5));
    send(0, chunk(first, 2));
    job = chunk(first, 3);
    job.first_again = 7;
    send(1, job);
    wait_ended(first, 2000);

    // commands with a busy tag or reserved bits are taken at once and dropped
    second = new_command(6, 2, 64, 256);
    submit(second);
    wait_accepted(second, 200);
    busy = new_command(6, 1, 0, 512);
    submit(busy);
    wait_accepted(busy, 200);
    if (!busy.dropped) fail("a command for an open tag was not dropped");
    reserved = new_command(7, 1, 0, 512);
    reserved.reserved = 42'h1 << 20;
    submit(reserved);
    reserved = new_command(6, 1, 0, 512);
    reserved.reserved = 42'h200_0000_0000;
    submit(reserved);
    wait_accepted(reserved, 200);
    deliver(second);
    wait_ended(second, 2000);

    // a timeout, a command for the closing tag, and late chunks
    set_timeout(1500);
    timed = new_command(8, 3, 0, 512);
    timed.may_time_out = 1;
    submit(timed);
    wait_accepted(timed, 200);
    ticks(ADMIT_MARGIN);
    send(2, unordered_chunk(timed, 1));
    wait_ended(timed, 5000);
    if (timed.end_status != 1) fail($sformatf("%s: expected a timeout", timed.name()));
    busy = new_command(8, 1, 0, 512);
    submit(busy);
    wait_accepted(busy, 200);
    if (!busy.dropped) fail("a command for a closing tag was not dropped");
    send(3, late_chunk(timed, 0));
    send(4, late_chunk(timed, 2));
    wait_ports_idle(1000);
    ticks(20);
    if (closing[8]) fail("bench: tag 8 still closing after its owed chunks");
    reused = new_command(8, 2, 128, 256);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 2000);
    set_timeout(TIMEOUT_DEFAULT);
    for (int turn = 0; turn < 8; turn++) fill_every_slot(turn);

    // the counters, their clears, and the status
    check_counters(1);
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- timeout

  // A chunk in flight at its command's timeout, in every slot. Slots are handed out
  // lowest first, so each round stalls the host behind a one-chunk plug, fills slots 0
  // to 4 * round - 1 with the chunks of four-chunk fillers, and starts one chunk on each
  // of ports 0 to 3 that pauses after ten words, taking the next four slots. The four
  // one-chunk commands are admitted before the fillers' span chunks come in, because
  // admission needs nine pool credits and from round 14 on the fillers leave fewer. The host
  // then drains the fillers, the four commands time out, and their tags are reused by
  // commands whose chunks land in the freed slots below the orphans. A match that took
  // an orphan as well would name a slot other than the new chunk's. The tags come back
  // before the pool has finished the old chunks, earlier than the interface lets a
  // command source reuse them, so this checks the orphan guard beyond the interface's
  // contract: within it, no new command can own a tag while its orphan is written.
  task automatic orphan_in_every_slot();
    Command plug;
    Command fillers[$];
    Command aging[4];
    Command reused[4];
    ChunkJob paused[4];
    longint deadline;
    bit started;

    watchdog_cycles = cycle + 90000;
    set_timeout(1024);
    for (int round = 0; round < 16; round++) begin

      // plug in the host queue, then the fillers
      host_stall = 1;
      plug = new_command(60, 1, 0, 512);
      submit(plug);
      deliver(plug);
      wait_delivered(plug, 0, 1000);
      ticks(100);
      fillers.delete();
      for (int n = 0; n < round; n++) begin
        fillers.push_back(new_command(n, 4, 0, 512));
        submit(fillers[n]);
      end
      foreach (fillers[n]) wait_accepted(fillers[n], 400);
      for (int i = 0; i < PAIR; i++) begin
        foreach (fillers[n]) pool.push_back(chunk(fillers[n], i));
      end
      wait_ports_idle(3000);

      // four chunks that stop after ten words, admitted while the pool still has room
      for (int port = 0; port < 4; port++) begin
        aging[port] = new_command(40 + port, 1, 0, 512);
        aging[port].may_time_out = 1;
        submit(aging[port]);
      end
      for (int port = 0; port < 4; port++) wait_accepted(aging[port], 400);
      for (int i = PAIR; i < 4; i++) begin
        foreach (fillers[n]) pool.push_back(chunk(fillers[n], i));
      end
      wait_ports_idle(3000);
      ticks(50);
      for (int port = 0; port < 4; port++) begin
        paused[port] = chunk(aging[port], 0);
        paused[port].pause_at_word = 10;
        paused[port].pause_cycles = 2000;
        send(port, paused[port]);
      end

      // The pause outlasts the timeout of 1024 cycles and the reused commands' payloads,
      // so the orphans are still being written when those payloads are matched.
      deadline = cycle + 500;
      do begin
        @(tick_done);
        started = 1;
        for (int port = 0; port < 4; port++) started = started && paused[port].word == 10;
      end while (!started && cycle < deadline);
      if (!started) fail("bench: the four chunks did not reach their pause");
      for (int port = 0; port < 4; port++) begin
        if (paused[port].outcome != OUTCOME_STORED)
          fail($sformatf("bench: %s was %s, not given a slot before its command timed out", paused[port].name(),
                         outcome_name(paused[port].outcome)));
      end

      // the timeouts with the host running, then the same tags again
      host_stall = 0;
      for (int port = 0; port < 4; port++) begin
        wait_ended(aging[port], 3000);
        if (aging[port].end_status != 1 || aging[port].end_bytes != 0)
          fail($sformatf("%s: expected a timeout with no bytes", aging[port].name()));
      end
      for (int port = 0; port < 4; port++) begin
        reused[port] = new_command(40 + port, 1, 64 * port, 512);
        submit(reused[port]);
        deliver(reused[port]);
      end
      for (int port = 0; port < 4; port++) wait_ended(reused[port], 2000);
      for (int port = 0; port < 4; port++) begin
        if (paused[port].word >= CHUNK_WORDS)
          fail($sformatf("bench: %s finished before its tag was reused", paused[port].name()));
      end
      wait_ports_idle(3000);
      foreach (fillers[n]) wait_ended(fillers[n], 3000);
      wait_ended(plug, 1000);
    end
    set_timeout(TIMEOUT_DEFAULT);
  endtask

  // Limits of different age units, with one-chunk commands that get no chunk until they have
  // timed out. The limit is raised from 4,000 to 16,384 cycles while the first command waits,
  // which must then wait the new limit. Six more follow 704 cycles (11 scanner rounds) apart,
  // so each starts at another phase of the 256-cycle unit, and each must wait the whole
  // limit. The last has waited 4,000 cycles when the limit drops to 3,000, once the others
  // have ended, so it must end soon after the new limit applies.
  // completion_offer holds every end to its bounds.
  task automatic limit_units();
    Command waiting[8];
    longint start;

    watchdog_cycles = cycle + 40000;
    set_timeout(4000);
    waiting[0] = new_command(0, 1, 0, 512);
    waiting[0].may_time_out = 1;
    submit(waiting[0]);
    wait_accepted(waiting[0], 200);
    ticks(1000);
    set_timeout(16384);
    if (waiting[0].ended) fail("bench: the command ended before the raised limit applied");

    start = cycle;
    for (int n = 1; n < 8; n++) begin
      waiting[n] = new_command(n, 1, 0, 512);
      waiting[n].may_time_out = 1;
      waiting[n].not_before = n < 7 ? start + 704 * (n - 1) : start + 16000;
      submit(waiting[n]);
    end
    wait_ended(waiting[0], 17000);
    for (int n = 1; n < 7; n++) wait_ended(waiting[n], 5000);
    for (int n = 0; n < 7; n++)
      note($sformatf("%s timed out %0d cycles after its admission", waiting[n].name(),
                     waiting[n].end_cycle - waiting[n].accept_cycle));

    wait_accepted(waiting[7], 2000);
    while (cycle < waiting[7].accept_cycle + 4000) @(tick_done);
    set_timeout(3000);
    wait_ended(waiting[7], 2000);
    note($sformatf("%s timed out %0d cycles after its admission", waiting[7].name(),
                   waiting[7].end_cycle - waiting[7].accept_cycle));

    for (int n = 0; n < 8; n++) pool.push_back(late_chunk(waiting[n], 0));
    wait_ports_idle(2000);
    set_timeout(TIMEOUT_DEFAULT);
  endtask

  // Cycles from a timed-out command's transfer to its completion offer beyond the wait
  // itself: the cycle before its admission sets the age to 0, and the expiry's way to the
  // completion port (7 to 11 cycles with nothing else queued).
  localparam int TIMEOUT_OFFER_LATENCY = 12;

  // The latest offer of a timeout for a command that waited without a break from its
  // transfer, with the waits of the expiries offered meanwhile and the given cycles for
  // lines and completions queued ahead of it.
  function automatic longint timeout_offer_bound(Command command, int queued);
    return command.accept_cycle + longint'(timeout_limit) + 2 * timeout_unit(timeout_limit)
           + EXPIRY_WAIT * expiries_between(command.accept_cycle, command.end_cycle)
           + TIMEOUT_OFFER_LATENCY + queued;
  endfunction

  // Expiries against a stream of admissions and completions in step with the scanner. Four
  // one-chunk commands on tags 0, 16, 32 and 48 get no chunk under a limit of 200 cycles,
  // while a one-chunk command on another tag is presented every 64 cycles, at one phase of
  // the scanner round, and gets its chunk at once. The stream lasts well past the waiting
  // commands' bound. Each try moves that phase by a cycle, so over 16 tries the stream's
  // transfers meet each waiting tag's visit at every phase of a scanner that keeps its
  // phase. A scanner that waits for an expiry moves with the sweep, so every try then meets
  // one. A timeout's completion also waits for the lines of a stream command queued before
  // it, 16 cycles at most.
  task automatic timeout_stream();
    localparam int LIMIT = 200;
    localparam int STREAM = 10;
    localparam int STREAM_LINES = 16;
    Command waiting[4];
    Command stream[STREAM];
    longint start;
    longint waited;
    longint bound;
    longint worst;
    longint worst_bound;
    int worst_phase;
    int errors_before;
    watchdog_cycles = cycle + 20000;
    errors_before = errors;
    worst = 0;
    worst_bound = 0;
    worst_phase = 0;
    set_timeout(LIMIT);
    for (int phase = 0; phase < 16; phase++) begin
      align_to_scan_round();
      start = cycle;
      for (int n = 0; n < 4; n++) begin
        waiting[n] = new_command(16 * n, 1, 0, 512);
        waiting[n].may_time_out = 1;
        submit(waiting[n]);
      end
      for (int k = 0; k < STREAM; k++) begin
        stream[k] = new_command(1 + k, 1, 0, 512);
        stream[k].not_before = start + 64 * (k + 1) + phase;
        submit(stream[k]);
        deliver(stream[k]);
      end
      for (int n = 0; n < 4; n++) begin
        wait_ended(waiting[n], 2000);
        waited = waiting[n].end_cycle - waiting[n].accept_cycle;
        bound = timeout_offer_bound(waiting[n], STREAM_LINES) - waiting[n].accept_cycle;
        if (waiting[n].end_status != 1)
          fail($sformatf("timeout stream phase %0d: %s ended with status %0d", phase, waiting[n].name(),
                         waiting[n].end_status));
        else if (waited < LIMIT || waited > bound)
          fail($sformatf("timeout stream phase %0d: %s timed out %0d cycles after its transfer, not %0d to %0d",
                         phase, waiting[n].name(), waited, LIMIT, bound));
        if (waited > worst) begin
          worst = waited;
          worst_bound = bound;
          worst_phase = phase;
        end
      end
      for (int k = 0; k < STREAM; k++) wait_ended(stream[k], 2000);
      for (int n = 0; n < 4; n++) pool.push_back(late_chunk(waiting[n], 0));
      wait_ports_idle(1000);
    end
    set_timeout(TIMEOUT_DEFAULT);
    note($sformatf("timeout stream: latest timeout %0d cycles after its transfer (phase %0d, bound %0d)%s",
                   worst, worst_phase, worst_bound, errors == errors_before ? "" : ", failed"));
  endtask

  // One-chunk commands that get no chunk, admitted one at a time at random phases of the
  // age unit with nothing else running: sixteen in turn for limits of 100 and 200 cycles,
  // one in each four-cycle part of the scanner round, and for 20,000 cycles (a unit of 256)
  // eight that wait together, one in each 32-cycle part of the unit. Each ends between the
  // limit and its bound.
  task automatic timeout_phases();
    localparam int TRIES = 16;
    localparam int LONG_TRIES = 8;
    int limits[2] = '{100, 200};
    Command command;
    Command waiting[LONG_TRIES];
    longint waited;
    longint bound;
    longint least;
    longint most;
    longint most_bound;
    int errors_before;
    watchdog_cycles = cycle + 60000;
    errors_before = errors;
    foreach (limits[l]) begin
      set_timeout(32'(limits[l]));
      least = -1;
      most = 0;
      most_bound = 0;
      for (int attempt = 0; attempt < TRIES; attempt++) begin
        align_to_scan_round();
        command = new_command(0, 1, 0, 512);
        command.may_time_out = 1;
        command.not_before = cycle + 4 * attempt + random_below(4);
        submit(command);
        wait_ended(command, limits[l] + 1000);
        waited = command.end_cycle - command.accept_cycle;
        bound = timeout_offer_bound(command, 0) - command.accept_cycle;
        if (waited < limits[l] || waited > bound)
          fail($sformatf("timeout phases: %s timed out %0d cycles after its transfer under a limit of %0d, not %0d to %0d",
                         command.name(), waited, limits[l], limits[l], bound));
        if (least < 0 || waited < least) least = waited;
        if (waited > most) begin
          most = waited;
          most_bound = bound;
        end
        send(0, late_chunk(command, 0));
        wait_ports_idle(500);
      end
      note($sformatf("timeout phases: limit %0d, timeouts %0d to %0d cycles after the transfer (bound %0d)",
                     limits[l], least, most, most_bound));
    end

    set_timeout(20000);
    align_to_scan_round();
    for (int n = 0; n < LONG_TRIES; n++) begin
      waiting[n] = new_command(n, 1, 0, 512);
      waiting[n].may_time_out = 1;
      waiting[n].not_before = cycle + 32 * n + random_below(32);
      submit(waiting[n]);
    end
    least = -1;
    most = 0;
    most_bound = 0;
    for (int n = 0; n < LONG_TRIES; n++) begin
      wait_ended(waiting[n], 21000);
      waited = waiting[n].end_cycle - waiting[n].accept_cycle;
      bound = timeout_offer_bound(waiting[n], 0) - waiting[n].accept_cycle;
      if (waited < 20000 || waited > bound)
        fail($sformatf("timeout phases: %s timed out %0d cycles after its transfer under a limit of 20000, not 20000 to %0d",
                       waiting[n].name(), waited, bound));
      if (least < 0 || waited < least) least = waited;
      if (waited > most) begin
        most = waited;
        most_bound = bound;
      end
    end
    note($sformatf("timeout phases: limit 20000, timeouts %0d to %0d cycles after the transfer (bound %0d)",
                   least, most, most_bound));
    for (int n = 0; n < LONG_TRIES; n++) pool.push_back(late_chunk(waiting[n], 0));
    wait_ports_idle(1000);
    set_timeout(TIMEOUT_DEFAULT);
    if (errors != errors_before) note("timeout phases: failed");
  endtask

  task automatic test_timeout();
    Command missing[16];
    Command waiting;
    Command busy;
    Command reused;
    Command paused;
    Command stalled;
    Command aging;
    Command disabled;
    Command late_start[8];
    Command streams[14];
    ChunkJob job;
    longint first_end;
    longint resumed;

    watchdog_cycles = 80000;
    set_timeout(2000);

    // sixteen commands whose chunk 0 the pool has lost take every credit
    for (int n = 0; n < 16; n++) begin
      missing[n] = new_command(20 + n, 4, 0, 512);
      missing[n].may_time_out = 1;
      submit(missing[n]);
    end
    for (int n = 0; n < 16; n++) wait_accepted(missing[n], 400);
    for (int n = 0; n < 16; n++) begin
      for (int i = 1; i < 4; i++) pool.push_back(unordered_chunk(missing[n], i));
    end
    wait_ports_idle(2000);
    waiting = new_command(40, 2, 0, 512);
    submit(waiting);
    ticks(100);
    check_status(16, 0, 16);
    if (waiting.accepted) fail("a command was admitted with no free credits");

    first_end = -1;
    for (int n = 0; n < 16; n++) begin
      wait_ended(missing[n], 6000);
      if (missing[n].end_status != 1) fail($sformatf("%s: expected a timeout", missing[n].name()));
      if (first_end < 0 || missing[n].end_cycle < first_end) first_end = missing[n].end_cycle;
    end
    wait_accepted(waiting, 500);
    if (waiting.accept_cycle < first_end - 32)
      fail($sformatf("%s admitted at %0d, before the credits came back near %0d", waiting.name(),
                     waiting.accept_cycle, first_end));
    deliver(waiting);
    wait_ended(waiting, 2000);

    // a closing tag is refused, and a late chunk that was not owed settles nothing
    busy = new_command(20, 1, 0, 512);
    submit(busy);
    wait_accepted(busy, 200);
    if (!busy.dropped) fail("a command for a closing tag was not dropped");
    send(0, late_chunk(missing[9], 1));
    wait_ports_idle(500);
    busy = new_command(29, 1, 0, 512);
    submit(busy);
    wait_accepted(busy, 200);
    if (!busy.dropped) fail("a late chunk that was not owed ended the closing state");

    // the owed chunks arrive late, except for tag 28, which the ring clears
    for (int n = 0; n < 16; n++) begin
      if (n != 8) pool.push_back(late_chunk(missing[n], 0));
    end
    wait_ports_idle(2000);
    ticks(20);
    reused = new_command(20, 4, 0, 512);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 2000);
    ring_write(ADDRESS_TAG_CLEAR, 32'd28, 32'd0);
    clear_closing(28);
    ticks(20);
    reused = new_command(28, 2, 64, 256);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 2000);

    // a new command starts at age 0: half of the timed-out tags, whose neighbours keep
    // their old ages, are reused by commands that wait half the limit for their chunks
    for (int n = 0; n < 8; n++) begin
      late_start[n] = new_command(21 + 2 * n, 2, 0, 512);
      submit(late_start[n]);
    end
    for (int n = 0; n < 8; n++) begin
      wait_accepted(late_start[n], 400);
      for (int i = 0; i < 2; i++) begin
        job = chunk(late_start[n], i);
        job.not_before = cycle + 1000;
        pool.push_back(job);
      end
    end
    for (int n = 0; n < 8; n++) wait_ended(late_start[n], 3000);

    // a chunk in flight when its command times out finishes, is freed and is not sent
    paused = new_command(12, 4, 0, 512);
    paused.may_time_out = 1;
    submit(paused);
    wait_accepted(paused, 200);
    ticks(ADMIT_MARGIN);
    job = chunk(paused, 0);
    job.pause_at_word = 10;
    job.pause_cycles = 3000;
    send(0, job);
    wait_ended(paused, 4000);
    if (paused.end_status != 1 || paused.end_bytes != 0)
      fail($sformatf("%s: expected a timeout with no bytes", paused.name()));
    if (job.word >= 32) fail("bench: the paused chunk finished before the timeout");
    wait_ports_idle(2000);
    send(1, late_chunk(paused, 1));
    send(2, late_chunk(paused, 2));
    send(3, late_chunk(paused, 3));
    wait_ports_idle(1000);
    ticks(20);
    check_status(64, 64, 0);
    reused = new_command(12, 1, 0, 512);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 2000);

    // with no chunk owed, the tag does not close, and is reused once its chunk in flight has finished
    paused = new_command(16, 1, 0, 512);
    paused.may_time_out = 1;
    submit(paused);
    wait_accepted(paused, 200);
    ticks(ADMIT_MARGIN);
    job = chunk(paused, 0);
    job.pause_at_word = 10;
    job.pause_cycles = 3000;
    send(0, job);
    wait_ended(paused, 4000);
    if (paused.end_status != 1 || paused.end_bytes != 0)
      fail($sformatf("%s: expected a timeout with no bytes", paused.name()));
    wait_ports_idle(2000);
    ticks(20);
    if (closing[16]) fail("bench: tag 16 closing with no chunk owed");
    reused = new_command(16, 2, 64, 256);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 2000);

    // a long host stall ends no command, and the timeout starts once the ready payloads have left
    stalled = new_command(13, 3, 0, 512);
    aging = new_command(14, 2, 0, 512);
    aging.may_time_out = 1;
    host_stall = 1;
    submit(stalled);
    submit(aging);
    deliver(stalled);
    pool.push_back(chunk(aging, 0));
    ticks(6000);
    if (stalled.ended || aging.ended) fail("a command ended while the host stalled with its payloads ready");
    host_stall = 0;
    wait_ended(stalled, 2000);
    wait_ended(aging, 5000);
    if (stalled.end_status != 0) fail($sformatf("%s: expected status 0", stalled.name()));
    if (aging.end_status != 1 || aging.end_bytes != 512)
      fail($sformatf("%s: expected a timeout after 512 bytes", aging.name()));
    send(4, late_chunk(aging, 1));
    wait_ports_idle(500);

    // The same stall with the aging command's payload queued in the packer behind
    // two payloads of another command. Each round pushes two payloads into the
    // packer's queue of three, so over three rounds it waits in each entry. It must
    // not age while queued, so it times out a limit after the host resumes, less
    // the age it gathered while its chunk was written (two units) and one visit.
    for (int round = 0; round < 3; round++) begin
      stalled = new_command(13, 2, 0, 512);
      aging = new_command(14, 2, 0, 512);
      aging.may_time_out = 1;
      host_stall = 1;
      submit(stalled);
      submit(aging);
      deliver(stalled);
      wait_delivered(stalled, 0, 1000);
      wait_delivered(stalled, 1, 1000);
      ticks(100);
      pool.push_back(chunk(aging, 0));
      wait_delivered(aging, 0, 1000);
      ticks(2 * int'(timeout_limit));
      if (stalled.ended || aging.ended) fail("a command ended while the host stalled with its payloads queued");
      host_stall = 0;
      resumed = cycle;
      wait_ended(stalled, 2000);
      wait_ended(aging, 5000);
      if (aging.end_status != 1 || aging.end_bytes != 512)
        fail($sformatf("%s: expected a timeout after 512 bytes", aging.name()));
      else if (aging.end_cycle < resumed + longint'(timeout_limit) - 256)
        fail($sformatf("%s: timed out %0d cycles after the host resumed, the limit is %0d", aging.name(),
                       aging.end_cycle - resumed, timeout_limit));
      else note($sformatf("%s timed out %0d cycles after the host resumed", aging.name(), aging.end_cycle - resumed));
      send(4, late_chunk(aging, 1));
      wait_ports_idle(500);
    end

    // a timeout of 0 disables the timeout
    set_timeout(0);
    disabled = new_command(15, 2, 0, 512);
    submit(disabled);
    pool.push_back(chunk(disabled, 1));
    ticks(3000);
    if (disabled.ended) fail("a command timed out with the timeout disabled");
    pool.push_back(chunk(disabled, 0));
    wait_ended(disabled, 2000);
    set_timeout(TIMEOUT_DEFAULT);

    // A command ages while the packer streams other commands' lines, and its tag is taken
    // again while its chunk is still written. Fifty-six chunks wait behind a stalled host,
    // one of which has already gone to the host queue and freed its slot, so the pool holds
    // exactly the nine credits that admit a one-chunk command, and the aging command's
    // chunk takes that slot and pauses. The host resumes, and the scanner visits the
    // command in about 880 cycles of back-to-back beats. The timeout leaves the paused
    // chunk's slot an orphan, and the new command's chunk lands in a slot freed by the
    // stream, where a match that took the orphan too would read the wrong slot.
    host_stall = 1;
    for (int n = 0; n < 14; n++) begin
      streams[n] = new_command(44 + n, 4, 0, 512);
      submit(streams[n]);
      deliver(streams[n]);
    end
    wait_ports_idle(4000);
    set_timeout(256);
    check_status(9, 9, 14);
    aging = new_command(59, 1, 0, 512);
    aging.may_time_out = 1;
    submit(aging);
    wait_accepted(aging, 200);
    ticks(ADMIT_MARGIN);
    job = chunk(aging, 0);
    job.pause_at_word = 10;
    job.pause_cycles = 3000;
    send(0, job);
    host_stall = 0;
    wait_ended(aging, 2000);
    if (aging.end_status != 1 || aging.end_bytes != 0)
      fail($sformatf("%s: expected a timeout with no bytes while other commands stream", aging.name()));
    else if (streams[13].ended) fail("bench: the stream ended before the aging command timed out");
    reused = new_command(59, 1, 0, 512);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 2000);
    if (job.word >= 32) fail("bench: the orphan chunk finished before its tag was reused");
    for (int n = 0; n < 14; n++) wait_ended(streams[n], 2000);
    wait_ports_idle(4000);
    set_timeout(TIMEOUT_DEFAULT);
    orphan_in_every_slot();
    limit_units();
    timeout_stream();
    timeout_phases();

    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- admission

  // One chunk with the host stalled: its eight lines fill the host queue and its
  // slot is freed, so no later chunk leaves the buffer until the host resumes.
  task automatic plug_host(int tag, output Command plug);
    host_stall = 1;
    plug = new_command(tag, 1, 0, 512);
    submit(plug);
    deliver(plug);
    wait_delivered(plug, 0, 1000);
    ticks(100);
  endtask

  function automatic void expect_held(int port, ChunkJob job, string why);
    if (job.word < 1 || job.word > HELD_WORDS || dec_ready[port] || job.end_cycle >= 0)
      fail($sformatf("port %0d: %s (%s) not held: %0d words taken, dec_ready %b", port, job.name(), why, job.word,
                     dec_ready[port]));
  endfunction

  function automatic int payload_count(Command command);
    int position;
    int count;
    position = 0;
    count = 0;
    while (position < command.total) begin
      position = command.payload_end(position);
      count++;
    end
    return count;
  endfunction

  // a command for a closing tag is dropped, which the block's counter must show at once
  task automatic expect_tag_busy(int tag, string when);
    Command probe;
    logic [31:0] value;
    probe = new_command(tag, 1, 0, 512);
    submit(probe);
    wait_accepted(probe, 400);
    ticks(20);
    read_counter(COUNT_TAG_BUSY, value);
    if (!probe.dropped) fail($sformatf("bench: tag %0d not closing %s", tag, when));
    if (longint'(value) != expected_count[COUNT_TAG_BUSY])
      fail($sformatf("tag %0d %s: tag_busy_commands reads %0d, expected %0d", tag, when, value,
                     expected_count[COUNT_TAG_BUSY]));
  endtask

  task automatic expect_tag_free(int tag, string when);
    Command reused;
    if (closing[tag]) fail($sformatf("bench: tag %0d still closing %s", tag, when));
    reused = new_command(tag, 3, 192, 512);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 3000);
    if (reused.dropped || reused.end_status != 0)
      fail($sformatf("%s %s: dropped %0d, status %0d", reused.name(), when, reused.dropped, reused.end_status));
  endtask

  // Credits at admission, then chunks held for the span on every port, with the
  // pool still holding credits.
  task automatic admission_and_span();
    Command plug;
    Command single;
    Command pair;
    Command eight;
    Command long_command;
    Command streams[4];
    ChunkJob held[8];

    plug_host(60, plug);
    check_status(64, 64, 1);
    single = new_command(0, 1, 0, 512);
    submit(single);
    wait_accepted(single, 200);
    check_status(64, 63, 2);
    pair = new_command(1, 2, 128, 256);
    submit(pair);
    wait_accepted(pair, 200);
    check_status(64, 61, 3);
    eight = new_command(2, 8, 0, 512);
    submit(eight);
    wait_accepted(eight, 200);
    check_status(64, 59, 4);
    long_command = new_command(3, 64, 320, 512);
    submit(long_command);
    wait_accepted(long_command, 200);
    check_status(64, 57, 5);

    // chunks 2 to 7 take a credit each, chunks 8 and 9 wait for the span
    for (int n = 0; n < 4; n++) begin
      streams[n] = new_command(4 + n, 10, 64 * n, 512);
      submit(streams[n]);
      wait_accepted(streams[n], 200);
    end
    check_status(64, 49, 9);
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) pool.push_back(chunk(streams[n], i));
    end
    wait_ports_idle(3000);
    ticks(50);
    check_status(32, 25, 9);
    for (int n = 0; n < 4; n++) begin
      held[2 * n] = chunk(streams[n], 8);
      held[2 * n + 1] = chunk(streams[n], 9);
      send(2 * n, held[2 * n]);
      send(2 * n + 1, held[2 * n + 1]);
    end
    ticks(400);
    for (int port = 0; port < 8; port++) expect_held(port, held[port], "beyond the span with credits in the pool");
    check_status(32, 25, 9);

    // the span moves as the host takes the data
    host_stall = 0;
    wait_ended(plug, 2000);
    for (int n = 0; n < 4; n++) wait_ended(streams[n], 4000);
    deliver(single);
    deliver(pair);
    deliver(eight);
    deliver(long_command);
    wait_ended(single, 2000);
    wait_ended(pair, 2000);
    wait_ended(eight, 2000);
    wait_ended(long_command, 12000);
    check_status(64, 64, 0);
  endtask

  // Admission leaves ADMIT_RESERVE credits in the pool. One-chunk commands waiting behind
  // the plug take the pool to one credit below what a command of eight chunks needs, and
  // that command waits at the port. The host then takes eight beats at a time, which lets
  // the packer read one waiting chunk and return its credit, and the command is admitted
  // with that one credit. A one-chunk command waits behind it the same way. Then the span
  // chunks of the admitted commands, which admission never reaches, take the pool to
  // zero: the first command's chunks 2 to 7 and the second's 2 and 3, while its chunks 4
  // to 7, each started one clk_div4 cycle after the one before, are held.
  task automatic admission_reserve();
    localparam int SINGLES = CREDITS - PAIR - (PAIR + ADMIT_RESERVE - 1);
    Command plug;
    Command early;
    Command singles[SINGLES];
    Command long_wait;
    Command single_wait;
    ChunkJob jobs[SPAN];
    longint start;

    plug_host(63, plug);
    host_budget = 0;
    host_stall = 0;
    early = new_command(62, SPAN, 0, 512);
    submit(early);
    wait_accepted(early, 200);
    for (int n = 0; n < SINGLES; n++) begin
      singles[n] = new_command(n, 1, 0, 512);
      submit(singles[n]);
      deliver(singles[n]);
    end
    foreach (singles[n]) wait_accepted(singles[n], 1000);
    wait_ports_idle(4000);
    ticks(50);
    check_status(CREDITS - SINGLES, PAIR + ADMIT_RESERVE - 1, SINGLES + 2);

    // held one credit short, admitted with it
    long_wait = new_command(61, SPAN, 0, 512);
    submit(long_wait);
    ticks(400);
    if (long_wait.accepted || cmd_ready)
      fail($sformatf("%s taken with %0d pool credits (cmd_ready %b)", long_wait.name(),
                     long_wait.admission_need() - 1, cmd_ready));
    check_status(CREDITS - SINGLES, PAIR + ADMIT_RESERVE - 1, SINGLES + 2);
    release_host_beats(8, 6);
    wait_accepted(long_wait, 200);
    ticks(50);
    check_status(CREDITS - SINGLES + 1, ADMIT_RESERVE, SINGLES + 2);

    single_wait = new_command(60, 1, 0, 512);
    submit(single_wait);
    ticks(400);
    if (single_wait.accepted || cmd_ready)
      fail($sformatf("%s taken with %0d pool credits (cmd_ready %b)", single_wait.name(),
                     single_wait.admission_need() - 1, cmd_ready));
    release_host_beats(8, 6);
    wait_accepted(single_wait, 200);
    ticks(50);
    check_status(CREDITS - SINGLES + 2, ADMIT_RESERVE, SINGLES + 2);

    // span chunks down to an empty pool
    for (int i = 0; i < SPAN; i++) send(i, chunk(early, i));
    for (int i = 0; i < SPAN; i++) wait_delivered(early, i, 1000);
    start = cycle + 8;
    for (int i = 0; i < SPAN; i++) begin
      jobs[i] = chunk(long_wait, i);
      jobs[i].not_before = start + 4 * i;
      send(i, jobs[i]);
    end
    for (int i = 0; i < 4; i++) wait_delivered(long_wait, i, 1000);
    ticks(400);
    for (int i = 4; i < SPAN; i++) expect_held(i, jobs[i], "in the span after the pool has gone to zero");
    check_status(1, 0, SINGLES + 2);
    send(0, chunk(single_wait, 0));
    wait_delivered(single_wait, 0, 1000);
    ticks(50);
    check_status(0, 0, SINGLES + 2);

    host_budget = -1;
    wait_all_ended(8000);
    wait_ports_idle(1000);
    check_status(64, 64, 0);
  endtask

  // The pool empty: span chunks held on six ports, pair chunks taken on the other
  // two, and a command that waits for credits holds the command port.
  task automatic empty_pool();
    Command plug;
    Command partial[3];
    Command pair;
    Command fillers[6];
    Command waiting;
    ChunkJob held[6];
    ChunkJob first;
    ChunkJob second;

    plug_host(60, plug);
    for (int n = 0; n < 3; n++) begin
      partial[n] = new_command(10 + n, 8, 64 * n, 512);
      submit(partial[n]);
    end
    pair = new_command(13, 2, 0, 256);
    submit(pair);
    for (int n = 0; n < 6; n++) begin
      fillers[n] = new_command(14 + n, n < 5 ? 8 : 4, 0, 512);
      submit(fillers[n]);
    end
    for (int n = 0; n < 6; n++) wait_accepted(fillers[n], 400);
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < 6; i++) pool.push_back(chunk(partial[n], i));
    end
    for (int n = 0; n < 6; n++) deliver(fillers[n]);
    wait_ports_idle(4000);
    ticks(50);
    check_status(2, 0, 11);

    for (int n = 0; n < 3; n++) begin
      held[2 * n] = chunk(partial[n], 6);
      held[2 * n + 1] = chunk(partial[n], 7);
      send(2 * n, held[2 * n]);
      send(2 * n + 1, held[2 * n + 1]);
    end
    ticks(400);
    for (int port = 0; port < 6; port++) expect_held(port, held[port], "in the span with the pool empty");
    check_status(2, 0, 11);

    first = chunk(pair, 0);
    second = chunk(pair, 1);
    send(6, first);
    send(7, second);
    wait_delivered(pair, 0, 1000);
    wait_delivered(pair, 1, 1000);
    ticks(50);
    check_status(0, 0, 11);

    waiting = new_command(20, 1, 0, 512);
    submit(waiting);
    ticks(400);
    if (waiting.accepted || cmd_ready)
      fail($sformatf("%s taken with no free credits (cmd_ready %b)", waiting.name(), cmd_ready));
    check_status(0, 0, 11);

    host_stall = 0;
    wait_accepted(waiting, 4000);
    deliver(waiting);
    wait_all_ended(8000);
    wait_ports_idle(1000);
    check_status(64, 64, 0);
  endtask

  // Host offset 64 with 512-byte payloads and an empty pool: chunk 0's slot is
  // freed only with the payload that needs chunk 1, so chunk 2 behind chunk 0 on
  // port 0 waits until chunk 1, started earlier on a slow port 1, has come in.
  // Fillers whose chunk 0 the pool keeps back hold the other credits.
  task automatic spanning_payloads();
    Command fillers[8];
    Command spanning;
    ChunkJob jobs[8];

    set_timeout(0);
    for (int n = 0; n < 8; n++) begin
      fillers[n] = new_command(24 + n, 8, 0, 512);
      submit(fillers[n]);
    end
    spanning = new_command(32, 8, 64, 512);
    submit(spanning);
    wait_accepted(spanning, 400);
    for (int n = 0; n < 8; n++) begin
      for (int i = 1; i < (n < 7 ? 8 : 6); i++) pool.push_back(unordered_chunk(fillers[n], i));
    end
    wait_ports_idle(4000);
    ticks(50);
    check_status(10, 0, 9);

    for (int i = 0; i < 8; i++) begin
      jobs[i] = chunk(spanning, i);
      send(i % 2, jobs[i]);
    end
    jobs[1].pause_at_word = 20;
    jobs[1].pause_cycles = 300;
    wait_delivered(spanning, 1, 2000);
    expect_held(0, jobs[2], "in the span with the pool empty, before the pair moves");
    wait_ended(spanning, 4000);
    if (spanning.end_status != 0 || spanning.payload_ends.size() != payload_count(spanning))
      fail($sformatf("%s: status %0d in %0d payloads, expected 0 in %0d", spanning.name(), spanning.end_status,
                     spanning.payload_ends.size(), payload_count(spanning)));
    if (!jobs[2].held || !jobs[3].held)
      fail($sformatf("%s: chunks 2 and 3 were not held (%0d, %0d)", spanning.name(), jobs[2].held, jobs[3].held));
    ticks(50);
    check_status(10, 2, 8);

    for (int n = 0; n < 8; n++) pool.push_back(chunk(fillers[n], 0));
    pool.push_back(chunk(fillers[7], 6));
    pool.push_back(chunk(fillers[7], 7));
    for (int n = 0; n < 8; n++) wait_ended(fillers[n], 4000);
    set_timeout(TIMEOUT_DEFAULT);
    check_status(64, 64, 0);
  endtask

  // A pool that starts chunk 8 ahead of chunk 1 on one port stalls it, and the
  // timeout ends the command. The tag then owes chunks 1 to 7 in its span and eight
  // more beyond it, chunk 8 included, and the late chunks settle them.
  task automatic order_breach();
    Command breach;
    ChunkJob held;
    set_timeout(1500);
    breach = new_command(40, 16, 64, 512);
    breach.may_time_out = 1;
    submit(breach);
    wait_accepted(breach, 200);
    ticks(ADMIT_MARGIN);
    send(0, chunk(breach, 0));
    held = unordered_chunk(breach, 8);
    send(0, held);
    send(0, late_chunk(breach, 1));
    wait_ended(breach, 5000);
    if (breach.end_status != 1 || breach.end_bytes != 448)
      fail($sformatf("%s: expected a timeout after the first 448 bytes, seen status %0d with %0d bytes",
                     breach.name(), breach.end_status, breach.end_bytes));
    if (!held.held) fail($sformatf("%s was not held", held.name()));
    wait_ports_idle(1000);
    ticks(20);
    check_status(64, 64, 0);

    for (int i = 9; i < 16; i++) send(i % 8, late_chunk(breach, i));
    wait_ports_idle(1000);
    expect_tag_busy(40, "with chunks 2 to 7 owed");
    for (int i = 2; i < 7; i++) send(i, late_chunk(breach, i));
    wait_ports_idle(1000);
    expect_tag_busy(40, "with chunk 7 owed");
    send(7, late_chunk(breach, 7));
    wait_ports_idle(1000);
    ticks(20);
    expect_tag_free(40, "after its last owed chunk");
    set_timeout(TIMEOUT_DEFAULT);
  endtask

  // A timeout with the base at chunk 4: the span owes chunks 4 and 7 to 11, the count
  // owes 12 to 19, and chunk 12, which shares chunk 4's low three bits, settles only
  // the count. Late chunks that were not owed, below the base, in the span or past
  // the chunk count, settle nothing. The count does not know its indexes, so a
  // second chunk 13 settles chunk 18, which never comes.
  task automatic closing_beyond_span();
    Command command;
    set_timeout(1500);
    command = new_command(41, 20, 0, 512);
    command.may_time_out = 1;
    submit(command);
    wait_accepted(command, 200);
    ticks(ADMIT_MARGIN);
    for (int i = 0; i < 4; i++) send(i, chunk(command, i));
    send(4, unordered_chunk(command, 5));
    send(5, unordered_chunk(command, 6));
    wait_ended(command, 6000);
    if (command.end_status != 1 || command.end_bytes != 4 * CHUNK_BYTES)
      fail($sformatf("%s: expected a timeout after chunks 0 to 3, seen status %0d with %0d bytes", command.name(),
                     command.end_status, command.end_bytes));
    wait_ports_idle(1000);
    ticks(20);
    check_status(64, 64, 0);

    send(0, late_chunk(command, 12));
    wait_ports_idle(1000);
    for (int i = 7; i < 12; i++) send(i % 8, late_chunk(command, i));
    send(1, late_chunk(command, 5));
    send(2, late_chunk(command, 2));
    wait_ports_idle(1000);
    expect_tag_busy(41, "with chunk 4 and chunks 13 to 19 owed");
    send(0, late_chunk(command, 4));
    wait_ports_idle(1000);
    expect_tag_busy(41, "with chunks 13 to 19 owed beyond the span");
    for (int i = 13; i < 18; i++) send(i % 8, late_chunk(command, i));
    send(6, late_chunk(command, 25));
    send(7, late_chunk(command, 13));
    wait_ports_idle(1000);
    expect_tag_busy(41, "with one chunk owed beyond the span");
    send(0, late_chunk(command, 19));
    wait_ports_idle(1000);
    ticks(20);
    expect_tag_free(41, "after chunk 19");
    set_timeout(TIMEOUT_DEFAULT);
  endtask

  // A datapath reset with chunks held beyond the span and a tag closing: the rest of
  // each held chunk is framing, later chunks of both tags are unknown, and both tags
  // serve new commands once the pool has finished with the old chunks. The pool has
  // lost chunk 0 of the streaming command, so its span stays at chunks 0 to 7.
  task automatic reset_with_late_chunks();
    Command streaming;
    Command timed;
    ChunkJob held[2];
    set_timeout(1000);
    timed = new_command(43, 10, 0, 512);
    timed.may_time_out = 1;
    submit(timed);
    wait_ended(timed, 3000);
    if (timed.end_status != 1 || timed.end_bytes != 0)
      fail($sformatf("%s: expected a timeout with no bytes", timed.name()));
    set_timeout(0);

    streaming = new_command(42, 12, 0, 512);
    submit(streaming);
    wait_accepted(streaming, 200);
    for (int i = 1; i < 8; i++) pool.push_back(unordered_chunk(streaming, i));
    wait_ports_idle(2000);
    held[0] = chunk(streaming, 8);
    held[1] = chunk(streaming, 9);
    send(0, held[0]);
    send(1, held[1]);
    send(0, chunk(streaming, 10));
    send(1, chunk(streaming, 11));
    ticks(400);
    expect_held(0, held[0], "beyond the span");
    expect_held(1, held[1], "beyond the span");
    check_status(57, 56, 1);

    datapath_reset(16);
    set_timeout(TIMEOUT_DEFAULT);
    pool.push_back(late_chunk(timed, 0));
    pool.push_back(late_chunk(timed, 9));
    pool.push_back(late_chunk(streaming, 0));
    foreach (pool[n]) pool[n].expected_outcome = OUTCOME_UNKNOWN_TAG;
    wait_ports_idle(2000);
    ticks(20);
    if (streaming.ended) fail("a command dropped by the reset sent its completion");
    check_counters(0);
    check_status(64, 64, 0);
    expect_tag_free(42, "after the reset and its old chunks");
    expect_tag_free(43, "after the reset and its old chunks");
  endtask

  task automatic test_admission();
    watchdog_cycles = 120000;
    admission_and_span();
    admission_reserve();
    empty_pool();
    spanning_payloads();
    order_breach();
    closing_beyond_span();
    reset_with_late_chunks();
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- protocol model cases
  // One directed check for each counterexample case of the Murphi models.
  //
  // Decoder words move only at clk_div4 edges, so timing the words alone puts an event on
  // one core cycle in four. The cases that need one exact core cycle get the rest from a
  // second source of delay, named in each case.

  function automatic void check_command_word(Command command, logic [63:0] expected);
    if (command.word() != expected)
      fail($sformatf("bench case: %s encodes as %h, the case gives %h", command.name(), command.word(), expected));
  endfunction

  // The timeout scanner visits one tag a core cycle, in a round of 64 counted from the end
  // of reset, and stays at a tag only while a timeout there waits for an admission or a
  // completion. A try that starts on a multiple of 64 core cycles therefore meets the scanner
  // at the same phase as every other try of its sweep when no timeout waits in between, and
  // a tag one higher is visited one core cycle later against the clk_div4 edges.
  task automatic align_to_scan_round();
    do @(tick_done); while (cycle % 64 != 0);
  endtask

  // the host takes beats one at a time, with idle cycles after each
  task automatic release_host_beats(int count, int gap);
    longint deadline;
    for (int n = 0; n < count; n++) begin
      host_budget = 1;
      deadline = cycle + 200;
      while (host_budget > 0 && cycle < deadline) @(tick_done);
      if (host_budget > 0) begin
        fail("bench case: no host beat offered while the host was ready for one");
        host_budget = 0;
        return;
      end
      ticks(gap);
    end
  endtask

  task automatic read_counter(counter_t which, output logic [31:0] value);
    ring_read(ADDRESS_COUNTERS + 8'(which), value);
  endtask

  task automatic datapath_reset(int length);
    core_reset_begin();
    ticks(length);
    core_reset_end();
    wait_resumed();
  endtask

  // select in the cycle that advances the same command
  task automatic murphi_advance_exclusion();
    Command first;
    Command second;
    ChunkJob job;
    longint beats_at_end;
    string outcome;
    set_timeout(0);
    first = new_command(0, 1, 0, 512);
    check_command_word(first, 64'h0000_0000_0020_0000);
    submit(first);
    wait_accepted(first, 200);
    ticks(ADMIT_MARGIN);
    host_stall = 1;
    send(0, chunk(first, 0));
    wait_delivered(first, 0, 1000);
    ticks(16);
    host_stall = 0;
    while (!first.ended && cycle < 100000) @(tick_done);
    beats_at_end = host_transfers;
    second = new_command(0, 1, 0, 512);
    submit(second);
    wait_accepted(second, 200);
    if (second.dropped)
      fail($sformatf("murphi advance_exclusion: B taken at edge %0d and dropped, A's completion offered at edge %0d",
                     second.accept_cycle, first.end_cycle));
    ticks(ADMIT_MARGIN);
    job = chunk(second, 0);
    send(1, job);
    while (job.start_cycle < 0 && cycle < first.end_cycle + 1000) @(tick_done);
    if (host_transfers != beats_at_end)
      fail($sformatf("murphi advance_exclusion: %0d host beats between A's completion and B's chunk",
                     host_transfers - beats_at_end));
    wait_ended(first, 2000);
    wait_ended(second, 2000);
    if (first.beats != 8 || first.payload_ends.size() != 1 || first.end_status != 0)
      fail($sformatf("murphi advance_exclusion: A sent %0d beats in %0d payloads, status %0d", first.beats,
                     first.payload_ends.size(), first.end_status));
    if (second.beats != 8 || second.payload_ends.size() != 1 || second.end_status != 0)
      fail($sformatf("murphi advance_exclusion: B sent %0d beats in %0d payloads, status %0d", second.beats,
                     second.payload_ends.size(), second.end_status));
    outcome = second.completion_accepted ? "completed with its own data" : "not completed";
    note($sformatf("MURPHI advance_exclusion: A in %0d beats, completion offered at edge %0d; B taken at edge %0d, %s",
                   first.beats, first.end_cycle, second.accept_cycle, outcome));
  endtask

  // chunk_done in the cycle the packer frees the command's previous chunk
  // Chunk 1's last word is taken k clk_div4 cycles after chunk 0's. Chunk 0's sent pulse
  // comes 19 core cycles after its chunk_done, while chunk 1's chunk_done moves in steps
  // of four, so the second half of the runs also starts chunk 1 two clk_div4 cycles late.
  // Its beats then meet chunk 0's at the write arbiter and win, which puts chunk 0's
  // chunk_done and sent pulse one cycle later. A trace of the RTL as built has chunk 1's
  // chunk_done in the cycle of chunk 0's sent pulse at k = 5 with that lag, in both port
  // orders.
  task automatic murphi_done_bypass();
    Command command;
    ChunkJob head;
    ChunkJob tail;
    int first_port;
    int second_port;
    int lag;
    longint write;
    longint bound;
    longint offered;
    string verdict;
    for (int run = 0; run < 4; run++) begin
      lag = run < 2 ? 0 : 2;
      for (int k = lag; k < 8; k++) begin
        command = new_command(0, 2, 0, 512);
        check_command_word(command, 64'h0000_0000_0020_0040);
        first_port = run % 2 ? 7 : 0;
        second_port = run % 2 ? 0 : 1;
        submit(command);
        wait_accepted(command, 200);
        ticks(ADMIT_MARGIN);
        while (!div4_now) @(tick_done);
        head = chunk(command, 0);
        tail = chunk(command, 1);
        tail.not_before = cycle + 1 + 4 * lag;
        tail.pause_at_word = 31;
        tail.pause_cycles = 4 * (k - lag);
        send(first_port, head);
        send(second_port, tail);
        wait_ended(command, 2000);
        if (command.payload_offers.size() != 2 || command.end_status != 0) begin
          fail($sformatf("murphi done_bypass k=%0d ports %0d/%0d: %0d payloads, status %0d", k, first_port,
                         second_port, command.payload_offers.size(), command.end_status));
        end else begin
          write = tail.end_cycle + INGRESS_LATENCY;
          bound = write + 14;
          if (command.payload_ends[0] > bound) bound = command.payload_ends[0];
          offered = command.payload_offers[1];
          verdict = offered <= bound ? "within the bound" : "later than the bound";
          note($sformatf("MURPHI done_bypass k=%0d lag %0d (measured %0d) ports %0d/%0d: second payload offered at edge %0d, %0d cycles after chunk 1's write, first payload ended at %0d: %s",
                         k, lag, (tail.end_cycle - head.end_cycle) / 4, first_port, second_port, offered, offered - write,
                         command.payload_ends[0], verdict));
          // the bound is the latency goal; a command that waits much longer was not made ready by its chunk_done
          if (offered > bound + 64)
            fail($sformatf("murphi done_bypass k=%0d: second payload %0d cycles after chunk 1's write", k, offered - write));
        end
        ticks(20);
      end
    end
  endtask

  // tag reused while a dropped command's chunk is still coming (breaks the reuse rule on purpose)
  task automatic murphi_early_reuse();
    Command first;
    Command second;
    Command third;
    ChunkJob job;
    string outcome;
    set_timeout(32'h100);
    first = new_command(9, 1, 0, 512);
    check_command_word(first, 64'h0000_0000_0020_0009);
    first.may_time_out = 1;
    submit(first);
    wait_ended(first, 2000);
    if (first.end_status != 1 || first.end_bytes != 0)
      fail($sformatf("murphi early_reuse: A ended with status %0d and %0d bytes", first.end_status, first.end_bytes));
    second = new_command(9, 1, 0, 512);
    submit(second);
    wait_accepted(second, 200);
    if (!second.dropped) fail("murphi early_reuse: B was not dropped while tag 9 was closing");
    send(0, late_chunk(first, 0));
    wait_ports_idle(500);
    ticks(20);
    // B's chunk, which the block can only take as C's chunk 0
    third = new_command(9, 1, 0, 512);
    third.serial = second.serial;
    submit(third);
    wait_accepted(third, 200);
    if (third.dropped) fail("murphi early_reuse: C was dropped after A's chunk 0 settled tag 9");
    ticks(ADMIT_MARGIN);
    job = chunk(third, 0);
    send(1, job);
    wait_ended(third, 2000);
    set_timeout(TIMEOUT_DEFAULT);
    outcome = third.completion_accepted ? "completed with B's data" : "not completed";
    note($sformatf("MURPHI early_reuse: B dropped, A's chunk 0 late, C %s", outcome));
  endtask

  // pool that starts chunk 8 ahead of chunk 1 against one that keeps index order
  task automatic murphi_any_order();
    Command command;
    Command reused;
    ChunkJob held;
    longint waited;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    int errors_before;
    errors_before = errors;
    set_timeout(32'h800);
    pool_on = 0;
    read_counter(COUNT_LATE, late_before);
    read_counter(COUNT_TIMEOUTS, timeouts_before);

    // run A: chunk 8 right after chunk 0 on port 0, chunk 1 queued behind it
    command = new_command(5, 12, 64, 512);
    check_command_word(command, 64'h0000_0000_0024_02c5);
    command.may_time_out = 1;
    submit(command);
    wait_accepted(command, 200);
    send(0, chunk(command, 0));
    held = unordered_chunk(command, 8);
    send(0, held);
    send(0, late_chunk(command, 1));
    wait_ended(command, 5000);
    waited = command.end_cycle - command.last_slot_cycle;
    if (command.end_status != 1 || command.end_bytes != 448 || command.payload_ends.size() != 1)
      fail($sformatf("murphi any_order A: status %0d, %0d bytes, %0d payloads", command.end_status,
                     command.end_bytes, command.payload_ends.size()));
    if (waited < 2048 || waited > 2048 + 2 * 64 + EXPIRY_WAIT + COMPLETION_AFTER_END)
      fail($sformatf("murphi any_order A: timed out %0d cycles after chunk 0 got its slot, not 2048 to %0d", waited,
                     2048 + 2 * 64 + EXPIRY_WAIT + COMPLETION_AFTER_END));
    if (!held.held) fail("murphi any_order A: chunk 8 was not held on port 0");
    wait_ports_idle(1000);
    check_status(64, 64, 0);

    // the late chunks: 2 to 7 in the mask, 9 and 10 from the count, then the last one owed
    for (int i = 2; i < 8; i++) send(1, late_chunk(command, i));
    send(1, late_chunk(command, 9));
    send(1, late_chunk(command, 10));
    wait_ports_idle(2000);
    expect_tag_busy(5, "with chunk 11 owed");
    send(1, late_chunk(command, 11));
    wait_ports_idle(1000);
    ticks(20);
    read_counter(COUNT_LATE, late_after);
    read_counter(COUNT_TIMEOUTS, timeouts_after);
    if (late_after - late_before != 11 || timeouts_after - timeouts_before != 1)
      fail($sformatf("murphi any_order A: late_chunks up by %0d and timeouts by %0d, expected 11 and 1",
                     late_after - late_before, timeouts_after - timeouts_before));
    reused = new_command(5, 6, 64, 512);
    submit(reused);
    pool_on = 1;
    deliver(reused);
    wait_ended(reused, 3000);
    if (reused.dropped || reused.end_status != 0)
      fail($sformatf("murphi any_order A: %s dropped %0d, status %0d", reused.name(), reused.dropped, reused.end_status));
    if (errors == errors_before)
      note($sformatf("MURPHI any_order A: one payload of 448 bytes, timeout %0d cycles after chunk 0's slot, 11 late chunks, tag 5 reused",
                     waited));
    errors_before = errors;

    // run B: the same command with chunks started in index order
    check_counters(0);
    pool_on = 0;
    command = new_command(5, 12, 64, 512);
    submit(command);
    wait_accepted(command, 200);
    send(0, chunk(command, 0));
    send(0, chunk(command, 1));
    for (int i = 2; i < 8; i++) send(1, chunk(command, i));
    for (int i = 8; i < 12; i++) send(2, chunk(command, i));
    wait_ended(command, 4000);
    if (command.end_status != 0 || command.end_bytes != 12 * CHUNK_BYTES || command.payload_ends.size() != 13)
      fail($sformatf("murphi any_order B: status %0d, %0d bytes in %0d payloads, expected 0, %0d in 13",
                     command.end_status, command.end_bytes, command.payload_ends.size(), 12 * CHUNK_BYTES));
    pool_on = 1;
    check_counters(0);
    set_timeout(TIMEOUT_DEFAULT);
    if (errors == errors_before) note("MURPHI any_order B: thirteen payloads in data order, status 0, no counter moved");
  endtask

  // first beat of an idle packer with few host queue credits
  // The first payload's eight lines take every credit while the host is stalled. The host
  // then takes 0 to 4 of them, one at a time, before chunk 1 arrives, so the second
  // payload reaches the idle packer with that many credits. With two or more its first
  // beat issues straight from the geometry stage, with fewer it waits in its entry, and
  // the rest of the lines leave one beat at a time.
  task automatic murphi_direct_credits();
    Command command;
    set_timeout(0);
    for (int credits = 0; credits <= 4; credits++) begin
      command = new_command(6, 2, 32, 512);
      check_command_word(command, 64'h0000_0000_0022_0046);
      host_budget = 0;
      submit(command);
      wait_accepted(command, 200);
      ticks(ADMIT_MARGIN);
      send(0, chunk(command, 0));
      wait_delivered(command, 0, 1000);
      ticks(64);
      release_host_beats(credits, 6);
      send(1, chunk(command, 1));
      wait_delivered(command, 1, 1000);
      ticks(32);
      for (int n = 0; n < 17 && command.beats < 17; n++) release_host_beats(1, 6);
      host_budget = -1;
      wait_ended(command, 1000);
      if (command.beats != 17 || command.payload_ends.size() != 3 || command.end_status != 0)
        fail($sformatf("murphi direct_credits with %0d credits: %0d beats in %0d payloads, status %0d", credits,
                       command.beats, command.payload_ends.size(), command.end_status));
      else note($sformatf("MURPHI direct_credits: second payload started with %0d credits, 17 beats in three payloads", credits));
    end
  endtask

  // chunk_done in the cycle the timeout ends its command
  // Chunk 1's header is accepted at one phase of the scan round in every try, and the
  // command ends at the scanner's fifth visit after it, 257 to 320 cycles later. Its last
  // word is held one clk_div4 cycle longer in each try, so over 18 steps its chunk_done
  // moves in steps of four across that window, and tags 3 to 6 move the visit by one core
  // cycle each. A trace of the RTL as built has the chunk_done of tag 5, step 8, in the
  // cycle of the timeout operation.
  task automatic murphi_timeout_done();
    localparam int HOLD_BASE = 128;
    localparam int STEPS = 18;
    Command command;
    ChunkJob job;
    longint start;
    int finished_first;
    int finished_later;
    finished_first = 0;
    finished_later = 0;
    set_timeout(32'h100);
    for (int shift = 0; shift < 4; shift++) begin
      for (int step = 0; step < STEPS; step++) begin
        align_to_scan_round();
        start = cycle;
        command = new_command(3 + shift, 2, 0, 512);
        if (shift == 0) check_command_word(command, 64'h0000_0000_0020_0043);
        command.may_time_out = 1;
        submit(command);
        job = unordered_chunk(command, 1);
        job.not_before = start + 32;
        job.pause_at_word = 31;
        job.pause_cycles = HOLD_BASE + 4 * step;
        send(1, job);
        wait_ended(command, 1000);
        wait_ports_idle(1000);
        if (command.end_status != 1 || command.end_bytes != 0)
          fail($sformatf("murphi timeout_done tag %0d step %0d: status %0d, %0d bytes", command.tag, step,
                         command.end_status, command.end_bytes));
        if (job.end_cycle < command.end_cycle) finished_first++;
        else finished_later++;
        send(0, late_chunk(command, 0));
        wait_ports_idle(500);
      end
    end
    ticks(20);
    check_status(64, 64, 0);
    command = new_command(3, 2, 0, 512);
    submit(command);
    deliver(command);
    wait_ended(command, 2000);
    set_timeout(TIMEOUT_DEFAULT);
    note($sformatf("MURPHI timeout_done: %0d timeouts, chunk 1 finished before the completion in %0d and after it in %0d, slots and credits back, tag 3 reused",
                   4 * STEPS, finished_first, finished_later));
  endtask

  // header checked while its command's timeout is carried out
  // The one-chunk command ages from its admission, at one phase of the scan round in every
  // try, and ends at the scanner's fifth visit, 257 to 320 cycles later. Its chunk starts
  // one clk_div4 cycle later in each try, so over 18 steps the header reaches the check
  // stage at every fourth cycle of that window, and tags 4 to 7 move the visit by one core
  // cycle each. The check stage holds a header for the three cycles from the timeout's
  // issue, so three of the four tags meet the hold (a trace of the RTL as built shows
  // tags 4, 5 and 6 there). A chunk that started before the timeout completion was offered
  // was either taken as the command ended and freed as an orphan, or held and dropped as
  // late, and the counter tells which.
  task automatic murphi_timeout_hold();
    localparam int START_BASE = 252;
    localparam int STEPS = 18;
    Command command;
    ChunkJob job;
    longint start;
    logic [31:0] value;
    int completed;
    int orphaned;
    int dropped_early;
    int dropped_late;
    completed = 0;
    orphaned = 0;
    dropped_early = 0;
    dropped_late = 0;
    set_timeout(32'h100);
    for (int shift = 0; shift < 4; shift++) begin
      for (int step = 0; step < STEPS; step++) begin
        align_to_scan_round();
        start = cycle;
        command = new_command(4 + shift, 1, 0, 512);
        if (shift == 0) check_command_word(command, 64'h0000_0000_0020_0004);
        command.may_time_out = 1;
        submit(command);
        job = chunk(command, 0);
        job.gated = 0;
        job.wait_admitted = 0;
        job.not_before = start + START_BASE + 4 * step;
        send(0, job);
        wait_ended(command, 1000);
        wait_ports_idle(1000);
        if (command.end_status == 0) completed++;
        else if (command.end_bytes != 0)
          fail($sformatf("murphi timeout_hold tag %0d step %0d: timed out after %0d bytes", command.tag, step,
                         command.end_bytes));
        else if (job.outcome == OUTCOME_LATE) dropped_late++;
        else begin
          read_counter(COUNT_LATE, value);
          if (longint'(value) == expected_count[COUNT_LATE] + 1) begin
            count(COUNT_LATE);
            dropped_early++;
          end else if (longint'(value) == expected_count[COUNT_LATE]) begin
            orphaned++;
          end else begin
            fail($sformatf("murphi timeout_hold tag %0d step %0d: late_chunks reads %0d, expected %0d or one more",
                           command.tag, step, value, expected_count[COUNT_LATE]));
          end
        end
      end
    end
    ticks(20);
    check_status(64, 64, 0);
    set_timeout(TIMEOUT_DEFAULT);
    note($sformatf("MURPHI timeout_hold: %0d completed; %0d timed out with the chunk freed as an orphan, %0d with the chunk started first and dropped as late, %0d with it dropped after the completion; slots and credits back",
                   completed, orphaned, dropped_early, dropped_late));
  endtask

  // timeout right after a payload's last beat is issued
  // Chunk 0's last word is held one clk_div4 cycle longer in each try, so over 18 steps the
  // payload's last beat is issued at every fourth cycle of the window in which the
  // scanner's fifth visit after chunk 0's header can end the command, and tags 2 to 5 move
  // the visit by one core cycle each. A visit one to three cycles after that beat ends the
  // command while its last lines are still in the packer's read pipeline (tag 2, step 12,
  // fails on the RTL before the scanner counted those lines). The host takes
  // nothing until 128 cycles after the first line is offered, and then one beat every 16
  // cycles, so a completion that counts only the lines pushed before the timeout is
  // offered while the last lines still wait.
  task automatic murphi_timeout_lines();
    localparam int HOLD_BASE = 108;
    localparam int STEPS = 18;
    Command command;
    ChunkJob job;
    longint start;
    longint deadline;
    int sent;
    int empty;
    int errors_before;
    bit last;
    sent = 0;
    empty = 0;
    errors_before = errors;
    set_timeout(32'h100);
    for (int shift = 0; shift < 4; shift++) begin
      for (int step = 0; step < STEPS; step++) begin
        last = shift == 3 && step == STEPS - 1;
        align_to_scan_round();
        start = cycle;
        command = new_command(2 + shift, 2, 0, 512);
        if (shift == 0) check_command_word(command, 64'h0000_0000_0020_0042);
        command.may_time_out = 1;
        host_budget = 0;
        submit(command);
        job = chunk(command, 0);
        job.not_before = start + 32;
        job.pause_at_word = 31;
        job.pause_cycles = HOLD_BASE + 4 * step;
        send(0, job);
        deadline = start + 1000;
        while (cycle < deadline && !command.ended) begin
          @(tick_done);
          if (command.first_offer_cycle >= 0 && command.first_offer_cycle + 128 < deadline)
            deadline = command.first_offer_cycle + 128;
        end
        for (int n = 0; n < 8 && command.first_offer_cycle >= 0 && command.beats < 8 && !command.completion_accepted; n++)
          release_host_beats(1, 16);
        host_budget = -1;
        wait_ended(command, 1000);
        wait_ports_idle(1000);
        if (command.end_status != 1)
          fail($sformatf("murphi timeout_lines tag %0d step %0d: status %0d", command.tag, step, command.end_status));
        if (command.beats == 8) sent++;
        else if (command.beats == 0) empty++;
        else fail($sformatf("murphi timeout_lines tag %0d step %0d: %0d beats", command.tag, step, command.beats));
        if (last) begin
          ring_write(ADDRESS_TAG_CLEAR, 32'(command.tag), 32'd0);
          clear_closing(command.tag);
          ticks(20);
        end else begin
          send(1, late_chunk(command, 1));
          wait_ports_idle(500);
        end
        if (errors != errors_before) begin
          note($sformatf("MURPHI timeout_lines: tag %0d step %0d failed, the sweep stops", command.tag, step));
          break;
        end
      end
      if (errors != errors_before) break;
    end
    set_timeout(TIMEOUT_DEFAULT);
    if (errors == errors_before)
      note($sformatf("MURPHI timeout_lines: %0d timeouts after the payload and %0d before it, every completion after the payload's lines",
                     sent, empty));
  endtask

  // tag reused after a datapath reset while the old command's chunk is still coming (breaks the reuse rule on purpose)
  task automatic murphi_reset_reuse();
    Command first;
    Command second;
    ChunkJob job;
    ChunkJob own;
    set_timeout(0);

    // run A: the tag is not reused, and the old chunk is an unknown tag
    first = new_command(7, 1, 0, 512);
    check_command_word(first, 64'h0000_0000_0020_0007);
    submit(first);
    wait_accepted(first, 200);
    ticks(ADMIT_MARGIN);
    datapath_reset(16);
    job = chunk(first, 0);
    job.expected_outcome = OUTCOME_UNKNOWN_TAG;
    send(0, job);
    wait_ports_idle(500);
    ticks(20);
    if (first.ended || first.beats != 0) fail("murphi reset_reuse A: the dropped command sent data or a completion");
    check_counters(0);
    check_status(64, 64, 0);

    // run B: the tag is reused at once, and the old chunk is taken as the new command's
    first = new_command(7, 1, 0, 512);
    submit(first);
    wait_accepted(first, 200);
    ticks(ADMIT_MARGIN);
    datapath_reset(16);
    second = new_command(7, 1, 0, 512);
    second.serial = first.serial;
    submit(second);
    wait_accepted(second, 200);
    if (second.dropped) fail("murphi reset_reuse B: B was dropped after the reset");
    ticks(ADMIT_MARGIN);
    job = chunk(second, 0);
    send(0, job);
    while (job.start_cycle < 0 && cycle < second.accept_cycle + 1000) @(tick_done);
    own = chunk(second, 0);
    own.data_serial = second.serial + 6666;
    own.expected_outcome = OUTCOME_REPEAT;
    send(1, own);
    wait_ended(second, 2000);
    wait_ports_idle(500);
    ticks(20);
    if (second.end_status != 0 || second.beats != 8)
      fail($sformatf("murphi reset_reuse B: %0d beats, status %0d", second.beats, second.end_status));
    check_counters(0);
    check_status(64, 64, 0);
    set_timeout(TIMEOUT_DEFAULT);
    note("MURPHI reset_reuse: A's chunk dropped as an unknown tag, then stored as B's chunk 0 once the tag was reused, B's own chunk a repeat");
  endtask

  task automatic test_murphi();
    watchdog_cycles = 400000;
    murphi_done_bypass();
    murphi_early_reuse();
    murphi_any_order();
    murphi_advance_exclusion();
    murphi_direct_credits();
    murphi_timeout_done();
    murphi_timeout_hold();
    check_counters(0);
    check_status(64, 64, 0);
    murphi_reset_reuse();
    // last, so that a failure here leaves the cases above unmasked
    murphi_timeout_lines();
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- backpressure

  // With the host stalled, a chunk beyond the span on every port gets no slot,
  // and each port leaves its own gaps between words. Every port must take
  // exactly HELD_WORDS words, with dec_ready in each clk_div4 cycle as the
  // look-ahead gives it, and the held chunks must reach the host intact once
  // the span moves.
  task automatic held_staging();
    Command plug;
    Command stream;
    ChunkJob held[8];

    plug_host(60, plug);
    stream = new_command(61, 16, 192, 512);
    submit(stream);
    wait_accepted(stream, 200);
    for (int port = 0; port < 8; port++) send(port, chunk(stream, port));
    for (int i = 0; i < 8; i++) wait_delivered(stream, i, 1000);
    wait_ports_idle(1000);
    ticks(50);

    for (int port = 0; port < 8; port++) begin
      held[port] = chunk(stream, 8 + port);
      held[port].gap_permille = 125 * port;
      lookahead_start(port);
      send(port, held[port]);
    end
    ticks(1200);
    for (int port = 0; port < 8; port++) begin
      lookahead_on[port] = 0;
      expect_held(port, held[port], "beyond the span with the host stalled");
      if (held[port].word != HELD_WORDS)
        fail($sformatf("port %0d took %0d words of %s, which has no slot, not %0d", port, held[port].word,
                       held[port].name(), HELD_WORDS));
    end

    host_stall = 0;
    wait_ended(plug, 2000);
    wait_ended(stream, 8000);
  endtask

  task automatic test_backpressure();
    Command commands[$];
    Command command;

    watchdog_cycles = 80000;
    host_ready_permille = 450;
    cpl_ready_permille = 300;
    gap_permille = 150;
    for (int n = 0; n < 28; n++) begin
      command = random_command(n, 10);
      commands.push_back(command);
      submit(command);
      deliver(command);
    end
    wait_all_ended(40000);

    // completions held back while the host runs freely
    host_ready_permille = 1000;
    cpl_stall = 1;
    for (int n = 0; n < 12; n++) begin
      command = random_command(32 + n, 6);
      submit(command);
      deliver(command);
    end
    ticks(1500);
    cpl_stall = 0;
    cpl_ready_permille = 500;
    wait_all_ended(10000);
    gap_permille = 0;
    held_staging();
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- core reset

  task automatic reset_with_pending(int length, Command next);
    ChunkJob job;
    int stray;
    core_reset_begin();
    while (core_state != RESET_BLOCKED) @(tick_done);

    // every port and the command port have a transfer waiting when the handshakes resume
    stray = 0;
    for (int port = 0; port < 8; port++) begin
      first_word_edge[port] = -1;
      if (port_jobs[port].size() == 0) begin
        if (pool.size() > 0) begin
          job = pool.pop_front();
          job.gated = 0;
          job.wait_admitted = 0;
          job.not_before = 0;
          send(port, job);
        end else begin
          send(port, stray_chunk(50 + stray, 0));
          stray++;
        end
      end
    end
    pool.delete();
    submit(next);
    ticks(length);
    cmd_resume_edge = -1;
    core_reset_end();
    while (core_state != RESET_NONE) begin
      @(tick_done);
      if (cmd_ready && cmd_resume_edge < 0) cmd_resume_edge = cycle;
    end
    ticks(8);
    for (int port = 0; port < 8; port++) begin
      if (first_word_edge[port] != dec_resume_edge[port] + 4)
        fail($sformatf("decoder port %0d: first word after the reset taken at edge %0d, handshake resumed at %0d",
                       port, first_word_edge[port], dec_resume_edge[port]));
    end
    if (!next.accepted || next.accept_cycle != cmd_resume_edge + 1)
      fail($sformatf("command port: waiting command taken at edge %0d, cmd_ready resumed in cycle %0d",
                     next.accept_cycle, cmd_resume_edge));
    note("div_phase kept the bench divider's phase through the datapath reset");
  endtask

  // In scan mode the reset ports drive the block and reset outputs of every domain
  // directly, so a tester resets the logic with rst_n low across a single clk_core edge.
  // The interface's minimum pulse of 16 core cycles is for the synchronizers of func mode.
  // Both mode changes fall in a phase 3 cycle with clk_ring low, where every clock mux
  // input is low, so no clock gets an extra edge.
  task automatic scan_mode_change(logic value);
    do @(tick_done); while (div_phase != 2'd3 || clk_ring);
    scan_mode = value;
  endtask

  task automatic scan_capture_reset();
    Command stranded;
    Command reused;
    ChunkJob job;
    logic [31:0] value;

    // an open command with one chunk stored, and a counted chunk
    stranded = new_command(30, 3, 0, 512);
    submit(stranded);
    wait_accepted(stranded, 200);
    ticks(ADMIT_MARGIN);
    send(0, unordered_chunk(stranded, 1));
    job = stray_chunk(31, 0);
    job.expected_outcome = OUTCOME_UNKNOWN_TAG;
    send(1, job);
    wait_ports_idle(1000);
    ticks(20);
    check_status(63, 62, 1);
    read_counter(COUNT_UNKNOWN_TAG, value);
    if (longint'(value) != expected_count[COUNT_UNKNOWN_TAG])
      fail($sformatf("counter unknown_tag_chunks: expected %0d, read %0d", expected_count[COUNT_UNKNOWN_TAG], value));

    // The divided clocks follow clk_core in scan mode, so the bench's edge checks are off.
    checks_on = 0;
    scan_mode_change(1'b1);
    ticks(4);
    rst_n = 1'b0;
    note("rst_n low for one clk_core edge in scan mode");
    @(tick_done);
    if (dec_ready != 8'd0 || cmd_ready)
      fail($sformatf("scan mode: dec_ready %b, cmd_ready %b while rst_n is low", dec_ready, cmd_ready));
    rst_n = 1'b1;
    datapath_reset_model();
    ticks(16);
    scan_mode_change(1'b0);
    ticks(8);
    checks_on = 1;

    // nothing of the stranded command is left, and its tag serves a new one
    check_status(64, 64, 0);
    check_counters(0);
    reused = new_command(30, 2, 64, 256);
    submit(reused);
    deliver(reused);
    wait_ended(reused, 2000);
    check_status(64, 64, 0);
  endtask

  task automatic test_reset_core();
    Command commands[$];
    Command command;
    Command fresh;
    bit found;

    watchdog_cycles = 60000;
    host_ready_permille = 700;
    for (int n = 0; n < 6; n++) begin
      command = new_command(n, 8, 16 * random_below(32), chance(500) ? 512 : 256);
      commands.push_back(command);
      submit(command);
      deliver(command);
    end

    // rst_n in the middle of a chunk and of a payload
    found = 0;
    while (!found) begin
      @(tick_done);
      if (payload_owner >= 0) begin
        for (int port = 0; port < 8; port++) begin
          if (port_jobs[port].size() > 0 && port_jobs[port][0].word >= 4 && port_jobs[port][0].word <= 27
              && port_jobs[port][0].outcome == OUTCOME_STORED)
            found = 1;
        end
      end
      if (cycle > 20000) break;
    end
    if (!found) fail("never saw a chunk and a payload in flight together");
    host_ready_permille = 1000;
    fresh = new_command(48, 3, 0, 512);
    reset_with_pending(30, fresh);
    deliver(fresh);
    wait_ended(fresh, 2000);
    wait_ports_idle(2000);

    // the old tags are free once their chunks have come and gone
    command = new_command(2, 4, 64, 512);
    submit(command);
    deliver(command);
    wait_ended(command, 2000);
    check_counters(0);

    // rst_n with a beat and a completion offered and not accepted
    for (int n = 0; n < 4; n++) begin
      command = new_command(8 + n, 4, 64 * n, 512);
      submit(command);
      deliver(command);
    end
    host_ready_permille = 300;
    cpl_stall = 1;
    while (!(host_valid && host_pending && cpl_valid && cpl_pending) && cycle < 40000) @(tick_done);
    if (!(host_valid && cpl_valid)) fail("never saw a beat and a completion waiting together");
    fresh = new_command(49, 2, 32, 256);
    reset_with_pending(20, fresh);
    cpl_stall = 0;
    host_ready_permille = 1000;
    deliver(fresh);
    wait_ended(fresh, 2000);
    wait_ports_idle(2000);
    check_counters(0);
    check_status(64, 64, 0);

    // a capture reset in scan mode
    scan_capture_reset();
  endtask

  // ---------------------------------------------------------------- ring reset

  task automatic ring_reset(int length);
    rst_ring_n = 1'b0;
    ring_state = RESET_BLOCK_WAIT;
    ring_fall_cycle = ring_cycle;
    note("rst_ring_n asserted");
    repeat (length) @(ring_tick_done);
    rst_ring_n = 1'b1;
    ring_state = RESET_RELEASE;
    ring_rise_cycle = ring_cycle;
    note("rst_ring_n released");
  endtask

  task automatic test_reset_ring();
    Command command;
    Command waiting;
    logic [31:0] value;

    watchdog_cycles = 60000;
    host_ready_permille = 800;
    for (int n = 0; n < 16; n++) begin
      command = random_command(n, 16);
      submit(command);
      deliver(command);
    end
    ring_write(ADDRESS_TIMEOUT, 32'h3000, 32'h3000);
    timeout_limit = 32'h3000;

    // a counter read cancelled by the ring reset in mid-traffic
    ring_send_queue.push_back(ring_make(NODE_ID, OP_READ, 1'b0, 1'b0, ADDRESS_COUNTERS + 8'(COUNT_UNKNOWN_TAG), 32'd0));
    while (ring_sending) @(ring_tick_done);
    @(ring_tick_done);
    if (open_count() == 0) fail("bench case: no datapath traffic when the ring reset starts");
    note($sformatf("ring reset with %0d commands open and a counter read in flight", open_count()));
    ring_reset(4);
    timeout_limit = TIMEOUT_DEFAULT;

    // the first access right after: its first bit is taken at the fourth ring edge after release
    repeat (2) @(ring_tick_done);
    ring_read(ADDRESS_TIMEOUT, value);
    if (value != TIMEOUT_DEFAULT) fail($sformatf("timeout reads %h after the ring reset, expected %h", value, TIMEOUT_DEFAULT));
    ring_read(ADDRESS_ID, value);
    if (value != ID_VALUE) fail($sformatf("id reads %h", value));
    repeat (100) @(ring_tick_done);
    if (ring_received.size() > 0) fail("a response came for the read that the ring reset cancelled");
    wait_all_ended(20000);

    // the core takes the default again: a limit written before a ring reset no longer ends commands
    ring_write(ADDRESS_TIMEOUT, 32'd500, 32'd500);
    repeat (24) @(ring_tick_done);
    ring_reset(3);
    repeat (30) @(ring_tick_done);
    waiting = new_command(40, 2, 0, 512);
    submit(waiting);
    pool.push_back(chunk(waiting, 1));
    ticks(2000);
    if (waiting.ended) fail("a command timed out on the limit written before the ring reset");
    pool.push_back(chunk(waiting, 0));
    wait_ended(waiting, 2000);
    check_counters(0);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- divider

  task automatic test_divider();
    Command command;
    int phases[4];
    pulse_record_t record;
    string values;
    string verdict;
    bit aligned;

    watchdog_cycles = 40000;
    host_ready_permille = 800;
    gap_permille = 100;
    phases = '{3, 0, 1, 2};
    for (int n = 0; n < 24; n++) begin
      command = random_command(n, 8);
      submit(command);
      deliver(command);
    end
    ticks(300);
    for (int round = 0; round < 2; round++) begin
      foreach (phases[n]) begin
        ticks(150 + random_below(50));
        if (open_count() == 0) fail("bench case: no traffic at a divider pulse");
        sync_pulse(phases[n]);
        ticks(12);
        record = pulse_records[pulse_records.size() - 1];
        values = "";
        aligned = 1;
        for (int i = 0; i < 10; i++) values = {values, $sformatf(" %0d", record.dut_phase[i])};
        for (int i = 2; i < 10; i++) if (record.dut_phase[i] != (i - 2) % 4) aligned = 0;
        verdict = aligned ? "aligned" : "not aligned";
        $display("DIVIDER pulse sampled at core edge %0d: phase before %0d, div_phase from k-1 to k+8:%s, clk_div2 rises at%s, clk_div4 rises at%s, host outputs changed at %0d clk_div2 edges, dec_ready at %0d clk_div4 edges, none elsewhere: %s",
                 record.edge_k, record.phase_before, values, record.div2_edges, record.div4_edges,
                 record.div2_changes, record.div4_changes, verdict);
        if (!aligned) fail($sformatf("div_phase does not follow the aligned sequence after the pulse at edge %0d", record.edge_k));
      end
    end
    wait_all_ended(20000);
    gap_permille = 0;
    wait_ports_idle(1000);
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- ring

  task automatic ring_pass(logic [47:0] packet);
    logic [47:0] seen;
    int waited;
    ring_send_queue.push_back(packet);
    ring_wait_sent();
    waited = 0;
    while (ring_received.size() == 0 && waited < RING_RESPONSE_LIMIT) begin
      @(ring_tick_done);
      waited++;
    end
    if (ring_received.size() == 0) fail($sformatf("ring: packet %h was not passed on", packet));
    else begin
      seen = ring_received.pop_front();
      if (seen != packet) fail($sformatf("ring: packet %h passed on as %h", packet, seen));
    end
  endtask

  // A read whose handshake meets a datapath reset gets the status from before
  // the reset or the cleared one, and an unlisted address gets error and data
  // 0. The read leaves the driver 0 to 6 ring cycles late, so that it meets the
  // node's repeating handshake at different points.
  task automatic ring_read_across_reset(logic [7:0] address, int offset_ns);
    Command command;
    logic [31:0] value;
    bit unlisted;
    int delay;
    int length;
    int packet;

    command = new_command(20, 2, 0, 512);
    submit(command);
    wait_accepted(command, 200);
    ticks(ADMIT_MARGIN);

    unlisted = address != ADDRESS_STATUS;
    delay = random_below(7);
    length = 16 + random_below(9);
    packet = ring_packets_started + 1;
    fork
      begin
        repeat (delay) @(ring_tick_done);
        ring_request(OP_READ, address, 32'(random32()), unlisted, value);
      end
      begin
        while (ring_packets_started < packet) @(tick_done);
        while ($realtime < ring_last_bit_ns + offset_ns) @(tick_done);
        datapath_reset(length);
      end
    join

    note($sformatf("ring: read of %h, rst_n low %0d ns after its last bit for %0d core cycles, answered %h",
                   address, offset_ns, length, value));
    if (unlisted && value != 0)
      fail($sformatf("ring: read of unlisted %h across a datapath reset answered data %h", address, value));
    if (!unlisted && value != STATUS_ONE_OPEN && value != STATUS_CLEARED)
      fail($sformatf("ring: status read with rst_n low %0d ns after its last bit answered %h, expected %h or %h",
                     offset_ns, value, STATUS_ONE_OPEN, STATUS_CLEARED));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    Command command;
    int offsets[$];

    watchdog_cycles = 120000;
    for (int n = 0; n < 4; n++) begin
      command = random_command(n, 4);
      submit(command);
      deliver(command);
    end

    ring_read(ADDRESS_ID, value);
    if (value != ID_VALUE) fail($sformatf("id reads %h, expected %h", value, ID_VALUE));
    ring_read(ADDRESS_TIMEOUT, value);
    if (value != TIMEOUT_DEFAULT) fail($sformatf("timeout reads %h after reset, expected %h", value, TIMEOUT_DEFAULT));
    ring_write(ADDRESS_TIMEOUT, 32'h0001_2345, 32'h0001_2345);
    ring_read(ADDRESS_TIMEOUT, value);
    if (value != 32'h0001_2345) fail($sformatf("timeout reads %h after a write of 12345", value));
    ring_write(ADDRESS_TAG_CLEAR, 32'd5, 32'd0);
    wait_all_ended(5000);
    check_status(64, 64, 0);

    // accesses the table does not list change nothing and answer with the error bit and data 0
    ring_request(OP_READ, 8'h20, 32'd0, 1'b1, value);
    if (value != 0) fail("an unknown address answered with data");
    ring_request(OP_WRITE, 8'h05, 32'hffff_ffff, 1'b1, value);
    if (value != 0) fail("a write to an unknown address answered with data");
    ring_request(OP_RESERVED, ADDRESS_ID, 32'd0, 1'b1, value);
    if (value != 0) fail("a reserved op answered with data");
    ring_request(OP_READ, ADDRESS_TAG_CLEAR, 32'd0, 1'b1, value);
    ring_request(OP_WRITE, ADDRESS_ID, 32'h1234_5678, 1'b1, value);
    ring_request(OP_CLEAR, ADDRESS_TIMEOUT, 32'd0, 1'b1, value);
    ring_request(OP_WRITE, ADDRESS_COUNTERS, 32'd77, 1'b1, value);
    ring_read(ADDRESS_ID, value);
    if (value != ID_VALUE) fail($sformatf("id reads %h after a refused write", value));
    ring_read(ADDRESS_TIMEOUT, value);
    if (value != 32'h0001_2345) fail($sformatf("timeout reads %h after a refused clear", value));

    // counts to clear
    wait_all_ended(5000);
    send(0, stray_chunk(33, 0));
    send(1, stray_chunk(34, 1));
    send(2, stray_chunk(35, 2));
    send(3, unframed_words(4));
    wait_ports_idle(1000);
    ticks(20);
    check_counters(1);
    check_counters(0);

    // packets for other nodes and responses pass unchanged
    ring_pass(ring_make(4'd3, OP_READ, 1'b0, 1'b0, ADDRESS_ID, 32'h0));
    ring_pass(ring_make(4'd3, OP_WRITE, 1'b0, 1'b0, ADDRESS_TIMEOUT, 32'h55));
    ring_pass(ring_make(NODE_ID, OP_READ, 1'b1, 1'b0, ADDRESS_TIMEOUT, 32'hdead_beef));
    ring_pass(ring_make(4'd15, OP_CLEAR, 1'b1, 1'b1, 8'h13, 32'h1234_5678));
    ring_read(ADDRESS_TIMEOUT, value);
    if (value != 32'h0001_2345) fail($sformatf("timeout reads %h after packets for other nodes", value));
    ring_write(ADDRESS_TIMEOUT, TIMEOUT_DEFAULT, TIMEOUT_DEFAULT);
    check_status(64, 64, 0);

    // Status and unlisted reads in turn, with rst_n falling from 10 ns before
    // to 150 ns after the last bit. Between 40 and 112 ns the reset can meet
    // the read's handshake, so the offsets are dense there.
    offsets = '{-10, 10, 30};
    for (int offset = 40; offset <= 112; offset += 3) offsets.push_back(offset);
    offsets.push_back(130);
    offsets.push_back(150);
    foreach (offsets[n]) begin
      ring_read_across_reset(n % 2 == 0 ? ADDRESS_STATUS : 8'h20 + 8'(random_below(208)), offsets[n]);
    end
    check_status(64, 64, 0);
  endtask

  // ---------------------------------------------------------------- dispatch

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "line_rate": test_line_rate();
      "alignment": test_alignment();
      "errors": test_errors();
      "timeout": test_timeout();
      "admission": test_admission();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "divider": test_divider();
      "ring": test_ring();
      "murphi": test_murphi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
