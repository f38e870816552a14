// Tile unit testbench

`timescale 1ns/1ps

module tile_tb #(
  parameter int LANES = 2
);

  import gpll_model_pkg::*;
  import gpll_tb_pkg::*;

  localparam int ENTRIES = 9 * LANES;
  localparam int MAX_SEGMENTS = 4;
  localparam int STREAM_MAX = MAX_SEGMENTS * 768;
  localparam int BEATS_PER_SEGMENT = 32;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Tile ports
  logic [2:0]           tile_id;
  logic                 record_start;
  logic [4:0]           cfg_warmup;
  logic [15:0]          cfg_kp;
  logic [4:0]           cfg_sp;
  logic [15:0]          cfg_ki;
  logic [4:0]           cfg_si;
  logic [27:0]          cfg_i0;
  logic [LANES-1:0]     eb_ren;
  logic [7*LANES-1:0]   eb_raddr;
  logic [64*LANES-1:0]  eb_rdata;
  logic [LANES-1:0]     eb_word_valid;
  logic [4*LANES-1:0]   eb_word_slot;
  logic [9*LANES-1:0]   eb_room;
  logic                 rb_wen;
  logic [6:0]           rb_waddr;
  logic [63:0]          rb_wdata;
  logic                 beat_valid;
  logic [4:0]           beat_entry;
  logic                 beat_tail;
  logic [22:0]          beat_tag;
  logic                 rb_free_valid;
  logic [6:0]           rb_free_addr;
  logic                 dbg_req;
  logic                 dbg_write;
  logic [4:0]           dbg_entry;
  logic [95:0]          dbg_wdata;
  logic                 dbg_ack;
  logic [95:0]          dbg_rdata;
  logic [7:0]           scan_out;

  gpll_tile #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .record_start(record_start),
    .cfg_warmup(cfg_warmup),
    .cfg_kp(cfg_kp),
    .cfg_sp(cfg_sp),
    .cfg_ki(cfg_ki),
    .cfg_si(cfg_si),
    .cfg_i0(cfg_i0),
    .eb_ren(eb_ren),
    .eb_raddr(eb_raddr),
    .eb_rdata(eb_rdata),
    .eb_word_valid(eb_word_valid),
    .eb_word_slot(eb_word_slot),
    .eb_room(eb_room),
    .rb_wen(rb_wen),
    .rb_waddr(rb_waddr),
    .rb_wdata(rb_wdata),
    .beat_valid(beat_valid),
    .beat_entry(beat_entry),
    .beat_tail(beat_tail),
    .beat_tag(beat_tag),
    .rb_free_valid(rb_free_valid),
    .rb_free_addr(rb_free_addr),
    .dbg_req(dbg_req),
    .dbg_write(dbg_write),
    .dbg_entry(dbg_entry),
    .dbg_wdata(dbg_wdata),
    .dbg_ack(dbg_ack),
    .dbg_rdata(dbg_rdata),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Edge buffers, written by the feeder model
  logic [LANES-1:0]    ebw_en;
  logic [7*LANES-1:0]  ebw_addr;
  logic [64*LANES-1:0] ebw_data;

  for (genvar l = 0; l < LANES; l++) begin : g_edge_buffer
    sram_2p_128x64 u_edge_buffer (
      .clk(clk),
      .read_enable(eb_ren[l]),
      .read_address(eb_raddr[7*l +: 7]),
      .read_data(eb_rdata[64*l +: 64]),
      .write_enable(ebw_en[l]),
      .write_address(ebw_addr[7*l +: 7]),
      .write_data(ebw_data[64*l +: 64])
    );
  end

  // Result buffer, read by the collector model
  logic        rb_ren;
  logic [6:0]  rb_raddr;
  logic [63:0] rb_rdata;

  sram_2p_128x64 u_result_buffer (
    .clk(clk),
    .read_enable(rb_ren),
    .read_address(rb_raddr),
    .read_data(rb_rdata),
    .write_enable(rb_wen),
    .write_address(rb_waddr),
    .write_data(rb_wdata)
  );

  // Run settings
  int unsigned tile_number = 0;
  int unsigned warmup_beats = 8;
  int unsigned segments = 2;
  int unsigned seed = 1;
  int unsigned jitter = 0;
  int unsigned stall_at = 0;
  int unsigned stall_length = 0;
  int unsigned watchdog = 0;
  int unsigned second_warmup = 99;
  bit          collide = 1'b0;

  // Record and expected results
  gpll_config_t config_now;
  logic [31:0]  record_edges [];
  logic [31:0]  stream [ENTRIES * STREAM_MAX];
  int unsigned  stream_length [ENTRIES];
  logic [31:0]  expected [ENTRIES * MAX_SEGMENTS * SEGMENT_RESULTS];
  gpll_state_t  final_state [ENTRIES];

  // A beat notice is sampled this many cycles after its close phase, counted from the edge that samples record_start
  localparam int unsigned BEAT_LATENCY = 13;

  int unsigned errors = 0;
  int unsigned bubbles;
  int unsigned visits;
  bit          window;
  realtime     start_time;
  int unsigned late_beats;
  int unsigned cycle = 0;
  int unsigned record_cycle = 0;
  bit          running = 0;
  bit          outputs_checked = 0;

  function automatic int unsigned context_number(int unsigned entry);
    return context_of(tile_number, entry / 9, entry % 9);
  endfunction

  // Close phase of an entry in the 144-cycle beat schedule
  function automatic int unsigned close_phase(int unsigned entry);
    int unsigned lane;
    int unsigned slot;
    lane = entry / 9;
    slot = entry % 9;
    return 8 * (((tile_number + 9 - slot) % 9) + 9 * lane) + tile_number;
  endfunction

  // Report a mismatch, up to a limit
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Build every stream and every expected result of the tile's contexts
  task automatic prepare_record();
    record_shape_t shape;
    int unsigned total;
    logic [31:0] edges [$];
    logic [31:0] results [$];
    gpll_step_t out;
    shape.edges = SEGMENT_RESULTS * CONTEXTS * segments;
    shape.offset_ppm = 150.0;
    shape.spread_ppm = 0.0;
    shape.spread_period_ui = 0.0;
    shape.jitter_ui = 0.04;
    shape.long_run_per_mille = 4;
    shape.long_run_max = 14;
    make_record(seed, shape, record_edges);
    for (int unsigned entry = 0; entry < ENTRIES; entry++) begin
      stream_length[entry] = 0;
      for (int unsigned j = 0; j < segments; j++) begin
        int unsigned segment;
        longint first;
        segment = context_number(entry) + CONTEXTS * j;
        first = first_edge(segment, config_now.warmup);
        total = segment_edges(segment, config_now.warmup);
        edges.delete();
        for (int unsigned n = 0; n < total; n++) begin
          edges.push_back(record_edges[first + n]);
          stream[entry * STREAM_MAX + stream_length[entry]] = record_edges[first + n];
          stream_length[entry]++;
        end
        run_segment(config_now, segment, edges, results);
        if (results.size() != SEGMENT_RESULTS) begin
          fail($sformatf("model gave %0d results for segment %0d", results.size(), segment));
        end
        for (int unsigned r = 0; r < SEGMENT_RESULTS; r++) begin
          expected[(entry * MAX_SEGMENTS + j) * SEGMENT_RESULTS + r] = results[r];
        end

        // Replay the last segment for the final entry state
        if (j == segments - 1) begin
          gpll_state_t state;
          state.phase = '0;
          state.integ = '0;
          for (int unsigned n = 0; n < total; n++) begin
            out = step(config_now, state, edges[n], (n == total - 1) ? edges[n] : edges[n + 1], n == 0, n == total - 1);
            state = out.next;
          end
          final_state[entry] = state;
        end
      end
    end
  endtask

  // Feeder model: one word a cycle per lane, a beat at a time to a slot with room
  int unsigned feed_position [ENTRIES];
  int unsigned feed_word [ENTRIES];
  int unsigned feed_cooldown [ENTRIES];
  int          feed_slot [LANES];
  int unsigned feed_left [LANES];
  int unsigned feed_next [LANES];
  bit          feed_done;
  longint unsigned feed_random;

  function automatic bit stalled();
    return stall_length != 0 && record_cycle >= stall_at && record_cycle < stall_at + stall_length;
  endfunction

  always @(posedge clk) begin
    ebw_en <= '0;
    eb_word_valid <= '0;
    for (int unsigned entry = 0; entry < ENTRIES; entry++) begin
      if (feed_cooldown[entry] != 0) begin
        feed_cooldown[entry]--;
      end
    end
    if (running) begin
      for (int l = 0; l < LANES; l++) begin
        bit pause;
        pause = (jitter != 0) && chance(feed_random, jitter);
        if (feed_left[l] == 0 && !pause && !stalled()) begin
          for (int n = 0; n < 9; n++) begin
            int k;
            int unsigned entry;
            k = (feed_next[l] + n) % 9;
            entry = 9 * l + k;
            if (feed_left[l] == 0 && eb_room[entry] && feed_cooldown[entry] == 0
                && feed_position[entry] < stream_length[entry]) begin
              feed_slot[l] = k;
              feed_left[l] = 8;
              feed_next[l] = (k + 1) % 9;
            end
          end
        end
        if (feed_left[l] != 0 && !pause) begin
          int unsigned entry;
          int unsigned base;
          entry = 9 * l + feed_slot[l];
          base = entry * STREAM_MAX + feed_position[entry];
          ebw_en[l] <= 1'b1;
          ebw_addr[7*l +: 7] <= 7'(14 * feed_slot[l] + feed_word[entry]);
          ebw_data[64*l +: 64] <= {stream[base + 1], stream[base]};
          eb_word_valid[l] <= 1'b1;
          eb_word_slot[4*l +: 4] <= 4'(feed_slot[l]);
          feed_position[entry] += 2;
          feed_word[entry] = (feed_word[entry] + 1) % 14;
          feed_left[l]--;
          if (feed_left[l] == 0) begin
            feed_cooldown[entry] = 3;
          end
        end
      end
    end
  end

  // Collector model: tail word first, then the ring words, one read a cycle
  typedef struct {
    int unsigned entry;
    int unsigned tail;
    logic [22:0] tag;
  } beat_t;

  beat_t       beat_queue [$];
  beat_t       reading;
  bit          reading_valid;
  int unsigned read_index;
  bit          pipe_valid [2];
  int unsigned pipe_index [2];
  beat_t       pipe_beat [2];
  logic [63:0] beat_words [8];
  int unsigned beats_done [ENTRIES];
  int unsigned beats_total;
  longint unsigned collect_random;

  task automatic check_beat(beat_t beat);
    int unsigned entry;
    int unsigned segment_index;
    int unsigned beat_index;
    int unsigned segment;
    logic [22:0] tag;
    entry = beat.entry;
    if (entry >= ENTRIES) begin
      fail($sformatf("beat for entry %0d", entry));
      return;
    end
    segment_index = beats_done[entry] / BEATS_PER_SEGMENT;
    beat_index = beats_done[entry] % BEATS_PER_SEGMENT;
    segment = context_number(entry) + CONTEXTS * segment_index;
    tag = gpll_model_pkg::beat_tag(segment, beat_index);
    if (segment_index >= segments) begin
      fail($sformatf("entry %0d sent beat %0d beyond its record", entry, beats_done[entry]));
      return;
    end
    if (beat.tag !== tag) begin
      fail($sformatf("entry %0d beat tag %h, expected %h (segment %0d beat %0d)", entry, beat.tag, tag, segment, beat_index));
    end
    for (int unsigned w = 0; w < 8; w++) begin
      for (int unsigned half = 0; half < 2; half++) begin
        logic [31:0] want;
        logic [31:0] got;
        want = expected[(entry * MAX_SEGMENTS + segment_index) * SEGMENT_RESULTS + 16 * beat_index + 2 * w + half];
        got = beat_words[w][32 * half +: 32];
        if (got !== want) begin
          fail($sformatf("entry %0d segment %0d result %0d is %h, expected %h", entry, segment, 16 * beat_index + 2 * w + half, got, want));
        end
      end
    end
    beats_done[entry]++;
    beats_total++;
  endtask

  always @(posedge clk) begin
    rb_ren <= 1'b0;
    rb_free_valid <= 1'b0;

    // Take the data of the read issued two edges ago
    if (pipe_valid[1]) begin
      beat_words[pipe_index[1]] = rb_rdata;
      if (pipe_index[1] == 6) begin
        check_beat(pipe_beat[1]);
      end
    end
    pipe_valid[1] = pipe_valid[0];
    pipe_index[1] = pipe_index[0];
    pipe_beat[1] = pipe_beat[0];
    pipe_valid[0] = 1'b0;

    // Queue the announced beats and check their phase. Notices before the reset has acted come from the start state.
    if (beat_valid && outputs_checked) begin
      beat_t beat;
      int unsigned lag;
      lag = (int'($realtime - start_time) + 2 * 144 - close_phase(beat_entry) - BEAT_LATENCY) % 144;
      if (lag != 0) begin
        late_beats++;
      end
      if (lag > 1 || (window && lag != 0)) begin
        fail($sformatf("beat of entry %0d is %0d cycles off its close phase", beat_entry, lag));
      end
      beat.entry = beat_entry;
      beat.tail = beat_tail;
      beat.tag = beat_tag;
      beat_queue.push_back(beat);
    end

    // Read one word unless stalled
    if (!reading_valid && beat_queue.size() != 0) begin
      reading = beat_queue.pop_front();
      reading_valid = 1'b1;
      read_index = 0;
    end
    if (reading_valid && !stalled() && !((jitter != 0) && chance(collect_random, jitter))) begin
      int unsigned address;
      int unsigned word;
      word = (read_index == 0) ? 7 : read_index - 1;
      address = (word == 7) ? 126 + reading.tail : 7 * reading.entry + word;
      rb_ren <= 1'b1;
      rb_raddr <= 7'(address);
      rb_free_valid <= 1'b1;
      rb_free_addr <= 7'(address);
      pipe_valid[0] = 1'b1;
      pipe_index[0] = word;
      pipe_beat[0] = reading;
      read_index++;
      if (read_index == 8) begin
        reading_valid = 1'b0;
      end
    end
  end

  // Check that no control output is unknown once the reset has acted
  always @(posedge clk) begin
    if (outputs_checked && $isunknown({eb_ren, eb_room, rb_wen, beat_valid, dbg_ack, scan_out})) begin
      fail("a control output is unknown");
    end
  end

  // Count slot visits without an issue

  always @(posedge clk) begin
    cycle++;
    if (running) begin
      record_cycle++;
    end
    if (window) begin
      for (int l = 0; l < LANES; l++) begin
        visits++;
        if (!dut.op_valid[l]) begin
          bubbles++;
        end
      end
    end
  end

  // Run one debug access and return the reply
  task automatic debug_access(bit write, int unsigned entry, logic [95:0] data, output logic [95:0] reply);
    int unsigned wait_cycles;
    @(negedge clk);
    dbg_req = 1'b1;
    dbg_write = write;
    dbg_entry = 5'(entry);
    dbg_wdata = data;
    @(negedge clk);
    dbg_req = 1'b0;
    wait_cycles = 0;
    while (!dbg_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        fail("debug access got no acknowledge");
        break;
      end
    end
    reply = dbg_rdata;
  endtask

  // Force a seed write onto lane 0's entries beside one of its writes, which the register file must flag
  task automatic force_collision();
    @(negedge clk);
    while (dut.wb_valid[0] !== 1'b1) begin
      @(negedge clk);
    end
    $display("collide: forcing a seed write of entry 0 beside a lane 0 write at cycle %0d", cycle);
    force dut.seed_en = 1'b1;
    force dut.seed_entry = 5'd0;
    @(negedge clk);
    release dut.seed_en;
    release dut.seed_entry;
  endtask

  // Run one record through the tile
  task automatic run_record();
    int unsigned expected_beats;
    int unsigned steady_beats;
    int unsigned window_end;
    logic [95:0] reply;
    logic [95:0] probe;

    config_now.warmup = warmup_beats * 16;
    $display("record: tile %0d, %0d lanes, W = %0d, %0d segments per context, seed %0d, jitter %0d%%, stall %0d cycles at %0d",
             tile_number, LANES, config_now.warmup, segments, seed, jitter, stall_length, stall_at);
    prepare_record();
    $display("record: %0d edges generated, %0d results expected", record_edges.size(), ENTRIES * segments * SEGMENT_RESULTS);

    for (int unsigned entry = 0; entry < ENTRIES; entry++) begin
      feed_position[entry] = 0;
      feed_word[entry] = 0;
      feed_cooldown[entry] = 0;
      beats_done[entry] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      feed_left[l] = 0;
      feed_next[l] = 0;
    end
    beats_total = 0;
    bubbles = 0;
    visits = 0;

    // Start the record
    @(negedge clk);
    tile_id = 3'(tile_number);
    cfg_warmup = 5'(warmup_beats);
    cfg_kp = config_now.kp;
    cfg_sp = config_now.sp;
    cfg_ki = config_now.ki;
    cfg_si = config_now.si;
    cfg_i0 = config_now.i0;
    record_start = 1'b1;
    start_time = $realtime + 0.5;
    late_beats = 0;
    @(negedge clk);
    record_start = 1'b0;
    @(negedge clk);
    cfg_kp = '1;
    record_cycle = 0;
    running = 1'b1;

    // Refuse a debug write in mid-record
    repeat (3000) @(posedge clk);
    if (collide) begin
      force_collision();
    end
    probe = {18'h3ffff, 10'h3ff, 68'h5a5a5a5a5a5a5a5a5};
    debug_access(1'b1, 2, probe, reply);
    if (reply === probe || reply[95:78] !== 18'(context_number(2))) begin
      fail($sformatf("debug write in mid-record was not refused (reply %h)", reply));
    end else begin
      $display("debug: write in mid-record refused, entry 2 holds tag %0d count %0d", reply[95:78], reply[77:68]);
    end

    // Measure bubbles once every context has settled and until the first stream runs dry
    expected_beats = ENTRIES * segments * BEATS_PER_SEGMENT;
    steady_beats = 3;
    window_end = 0;
    while (beats_total < expected_beats && record_cycle < watchdog) begin
      bit settled;
      bit dry;
      @(posedge clk);
      settled = 1'b1;
      dry = 1'b0;
      for (int unsigned entry = 0; entry < ENTRIES; entry++) begin
        if (beats_done[entry] < steady_beats) begin
          settled = 1'b0;
        end
        if (feed_position[entry] >= stream_length[entry]) begin
          dry = 1'b1;
        end
      end
      if (stall_length != 0 && record_cycle < stall_at + stall_length + 4 * 144) begin
        settled = 1'b0;
      end
      if (!window && settled && !dry && window_end == 0 && jitter == 0) begin
        window = 1'b1;
        $display("progress: cycle %0d, steady-state window opens, %0d beats checked", record_cycle, beats_total);
      end
      if (window && dry) begin
        window = 1'b0;
        window_end = record_cycle;
        $display("progress: cycle %0d, window closes as the first stream runs dry", record_cycle);
      end
      if (record_cycle % 5000 == 0) begin
        $display("progress: cycle %0d, %0d of %0d beats checked, %0d errors", record_cycle, beats_total, expected_beats, errors);
      end
    end
    window = 1'b0;
    running = 1'b0;
    if (beats_total != expected_beats) begin
      fail($sformatf("watchdog: %0d of %0d beats after %0d cycles", beats_total, expected_beats, record_cycle));
    end
    $display("record: %0d beats checked in %0d cycles", beats_total, record_cycle);
    $display("FIGURE skidded_beats %0d", late_beats);
    if (jitter == 0) begin
      $display("FIGURE bubbles %0d", bubbles);
      $display("FIGURE steady_visits %0d", visits);
      if (visits == 0) begin
        fail("no steady-state window");
      end
      if (bubbles != 0) begin
        fail($sformatf("%0d bubbles in %0d steady-state visits", bubbles, visits));
      end
    end

    // Check that the tile drained and lets nothing more out
    repeat (200) @(posedge clk);
    if (beat_queue.size() != 0 || reading_valid) begin
      fail("extra beats after the record");
    end
    if (eb_room !== '1) begin
      fail($sformatf("edge rings not empty after the record (room %b)", eb_room));
    end

    // Read back every entry's final state
    for (int unsigned entry = 0; entry < ENTRIES; entry++) begin
      logic [95:0] want;
      want = {18'(context_number(entry) + CONTEXTS * segments), 10'd0, final_state[entry].integ, final_state[entry].phase};
      debug_access(1'b0, entry, '0, reply);
      if (reply !== want) begin
        fail($sformatf("entry %0d final state %h, expected %h", entry, reply, want));
      end
    end
    $display("debug: final state of %0d entries read back", ENTRIES);

    // Write an entry while idle
    probe = {18'h2_1234, 10'h155, 28'h0abcdef, 40'h12_3456_789a};
    debug_access(1'b1, ENTRIES - 1, probe, reply);
    if (reply !== probe) begin
      fail($sformatf("debug write while idle replied %h", reply));
    end
    debug_access(1'b0, ENTRIES - 1, '0, reply);
    if (reply !== probe) begin
      fail($sformatf("debug write while idle read back %h", reply));
    end
    $display("debug: write while idle read back");
  endtask

  // Test sequence
  initial begin
    void'($value$plusargs("tile=%d", tile_number));
    void'($value$plusargs("warmup=%d", warmup_beats));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall_length=%d", stall_length));
    void'($value$plusargs("second_warmup=%d", second_warmup));
    collide = $test$plusargs("collide");
    if (segments > MAX_SEGMENTS) begin
      segments = MAX_SEGMENTS;
    end
    watchdog = segments * 800 * 9 + 4000 + stall_length;
    if (jitter != 0) begin
      watchdog = watchdog * 3;
    end
    feed_random = seed_state(seed, 2);
    collect_random = seed_state(seed, 3);

    config_now.kp = 16'h3000;
    config_now.sp = 5'd1;
    config_now.ki = 16'h2400;
    config_now.si = 5'd6;
    config_now.i0 = 28'h0000_120;

    tile_id = 3'(tile_number);
    record_start = 1'b0;
    cfg_warmup = '0;
    cfg_kp = '0;
    cfg_sp = '0;
    cfg_ki = '0;
    cfg_si = '0;
    cfg_i0 = '0;
    dbg_req = 1'b0;
    dbg_write = 1'b0;
    dbg_entry = '0;
    dbg_wdata = '0;
    eb_word_valid = '0;
    eb_word_slot = '0;
    ebw_en = '0;
    rb_ren = 1'b0;
    rb_free_valid = 1'b0;
    window = 1'b0;
    reading_valid = 1'b0;
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;

    repeat (16) @(negedge clk);
    outputs_checked = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_record();

    // Run a second record with another warm-up and gains
    if (second_warmup <= 16) begin
      warmup_beats = second_warmup;
      seed = seed + 100;
      stall_length = 0;
      config_now.kp = 16'h5100;
      config_now.sp = 5'd2;
      config_now.ki = 16'h7f00;
      config_now.si = 5'd9;
      config_now.i0 = 28'hfff_fe00;
      run_record();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
