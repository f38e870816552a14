// Loop lane and register file unit testbench

module lane_tb;
  import gpll_model_pkg::*;

  localparam int LANES = 2;
  localparam int SLOTS = 9;
  localparam int ENTRIES = SLOTS * LANES;
  localparam int HALF_PERIOD = 333;
  localparam int LATENCY = 8;
  localparam int DUTS = LANES + 1;
  localparam int OPEN = LANES;

  typedef struct {
    bit          valid;
    logic [3:0]  slot;
    logic [95:0] wb_data;
    bit          res_valid;
    logic [3:0]  res_pos;
    logic [31:0] res_word;
  } expect_t;

  typedef struct {
    logic [39:0] phase;
    logic [27:0] integ;
    logic [9:0]  count;
    logic [17:0] tag;
  } entry_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // configuration
  logic [4:0]  cfg_warmup = '0;
  logic [15:0] cfg_kp = '0;
  logic [4:0]  cfg_sp = '0;
  logic [15:0] cfg_ki = '0;
  logic [4:0]  cfg_si = '0;
  logic [27:0] cfg_i0 = '0;

  // open lane, driven with random states
  logic        open_op_valid = 1'b0;
  logic [3:0]  open_op_slot = '0;
  logic [95:0] open_rf_rdata = '0;
  logic [63:0] open_eb_rdata = '0;
  logic        open_wb_valid;
  logic [3:0]  open_wb_slot;
  logic [95:0] open_wb_data;
  logic        open_res_valid;
  logic [3:0]  open_res_slot;
  logic [3:0]  open_res_pos;
  logic [31:0] open_res_word;

  gpll_lane u_open (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_warmup(cfg_warmup),
    .cfg_kp(cfg_kp),
    .cfg_sp(cfg_sp),
    .cfg_ki(cfg_ki),
    .cfg_si(cfg_si),
    .cfg_i0(cfg_i0),
    .op_valid(open_op_valid),
    .op_slot(open_op_slot),
    .rf_rdata(open_rf_rdata),
    .eb_rdata(open_eb_rdata),
    .wb_valid(open_wb_valid),
    .wb_slot(open_wb_slot),
    .wb_data(open_wb_data),
    .res_valid(open_res_valid),
    .res_slot(open_res_slot),
    .res_pos(open_res_pos),
    .res_word(open_res_word)
  );

  // closed loop: two lanes on the register file
  logic                 scan_en = 1'b0;
  logic [4*LANES-1:0]   rd_slot = '0;
  logic [96*LANES-1:0]  rd_data;
  logic [LANES-1:0]     wr_en;
  logic [4*LANES-1:0]   wr_slot;
  logic [96*LANES-1:0]  wr_data;
  logic                 seed_en = 1'b0;
  logic [4:0]           seed_entry = '0;
  logic [95:0]          seed_data = '0;
  logic [4:0]           drain_entry = '0;
  logic [27:0]          drain_data;
  logic [4:0]           dbg_entry = '0;
  logic [95:0]          dbg_data;

  logic [LANES-1:0]     loop_op_valid = '0;
  logic [4*LANES-1:0]   loop_op_slot = '0;
  logic [64*LANES-1:0]  loop_eb_rdata = '0;
  logic [LANES-1:0]     loop_res_valid;
  logic [4*LANES-1:0]   loop_res_slot;
  logic [4*LANES-1:0]   loop_res_pos;
  logic [32*LANES-1:0]  loop_res_word;

  gpll_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_slot(rd_slot),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_slot(wr_slot),
    .wr_data(wr_data),
    .seed_en(seed_en),
    .seed_entry(seed_entry),
    .seed_data(seed_data),
    .drain_entry(drain_entry),
    .drain_data(drain_data),
    .dbg_entry(dbg_entry),
    .dbg_data(dbg_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gpll_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .cfg_warmup(cfg_warmup),
      .cfg_kp(cfg_kp),
      .cfg_sp(cfg_sp),
      .cfg_ki(cfg_ki),
      .cfg_si(cfg_si),
      .cfg_i0(cfg_i0),
      .op_valid(loop_op_valid[l]),
      .op_slot(loop_op_slot[4*l +: 4]),
      .rf_rdata(rd_data[96*l +: 96]),
      .eb_rdata(loop_eb_rdata[64*l +: 64]),
      .wb_valid(wr_en[l]),
      .wb_slot(wr_slot[4*l +: 4]),
      .wb_data(wr_data[96*l +: 96]),
      .res_valid(loop_res_valid[l]),
      .res_slot(loop_res_slot[4*l +: 4]),
      .res_pos(loop_res_pos[4*l +: 4]),
      .res_word(loop_res_word[32*l +: 32])
    );
  end

  // bench state
  int unsigned seed = 1;
  int unsigned records = 16;
  int unsigned record_cycles = 6000;
  int unsigned fault_at = 0;
  bit          fault_done = 1'b0;
  bit          collide = 1'b0;

  int          cycle = 0;
  longint      passed = 0;
  longint      failed = 0;
  longint      issued = 0;
  longint      regfile_checks = 0;

  expect_t     expected [DUTS][16];
  bit          issuing = 1'b0;

  // loop contexts: state, edge stream of the current segment, index of the next edge
  entry_t      context_state [ENTRIES];
  logic [31:0] stream [ENTRIES][$];
  int          stream_next [ENTRIES];
  bit          context_busy [ENTRIES];

  // one idle context per lane in some records, written through the seed port while running
  bit          spare_slots = 1'b0;
  int          spare_slot [LANES];
  longint      spare_writes = 0;

  // open lane: held odd edge per slot, as the lane should hold it
  logic [31:0] open_hold [SLOTS];
  bit          open_hold_known [SLOTS];

  // register file shadow and the writes pending at the next edge
  logic [95:0] shadow [ENTRIES];
  bit          shadow_known [ENTRIES];
  bit          pending_valid [LANES + 1];
  int          pending_entry [LANES + 1];
  logic [95:0] pending_data [LANES + 1];
  int          rd_entry_prev [LANES];
  bit          rd_known_prev [LANES];
  int          drain_prev = 0;
  logic [27:0] drain_expect = '0;
  bit          drain_expect_known = 1'b0;
  int          dbg_prev = 0;

  // corner coverage
  typedef enum int {
    C_SEED, C_SEED_RESULT, C_LAST, C_INTEG_SAT_HIGH, C_INTEG_SAT_LOW, C_TIE_SAT, C_SP_0, C_SP_31,
    C_SI_0, C_SI_31, C_KP_0, C_KP_MAX, C_KI_0, C_KI_MAX, C_UI_ABOVE_255, C_WARMUP_0, C_WARMUP_256,
    C_TAG_WRAP, C_ODD, C_LOOP_SEGMENT_END, C_COUNT
  } corner_t;

  longint      corner_hits [C_COUNT];
  string       corner_names [C_COUNT] = '{
    "seed edge", "seed edge in result range", "segment last edge", "integrator saturates high",
    "integrator saturates low", "TIE saturates", "sp = 0", "sp = 31", "si = 0", "si = 31", "kp = 0",
    "kp = 0xFFFF", "ki = 0", "ki = 0xFFFF", "n above 255", "warm-up 0", "warm-up 256",
    "tag wraps past 2^18", "odd visit", "loop segment ends in lane"
  };

  // Common functions
  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic int unsigned pick(int unsigned range);
    return $urandom_range(range - 1, 0);
  endfunction

  // Slot of the expectation ring for a cycle
  function automatic int ring(int at);
    return at & 15;
  endfunction

  function automatic gpll_config_t current_config();
    gpll_config_t cfg;
    cfg.kp = cfg_kp;
    cfg.sp = cfg_sp;
    cfg.ki = cfg_ki;
    cfg.si = cfg_si;
    cfg.i0 = cfg_i0;
    cfg.warmup = 16 * int'(cfg_warmup);
    return cfg;
  endfunction

  function automatic logic [95:0] pack(entry_t entry);
    return {entry.tag, entry.count, entry.integ, entry.phase};
  endfunction

  function automatic entry_t unpack(logic [95:0] data);
    entry_t entry;
    entry.phase = data[39:0];
    entry.integ = data[67:40];
    entry.count = data[77:68];
    entry.tag = data[95:78];
    return entry;
  endfunction

  // Run the model on one visit and record its corner cases
  function automatic expect_t predict(entry_t entry, logic [31:0] edge_now, logic [31:0] edge_next,
                                      logic [3:0] slot, output entry_t next);
    gpll_config_t cfg;
    gpll_state_t  state;
    gpll_step_t   out;
    expect_t      result;
    int unsigned  warmup;
    bit           seed;
    bit           last;
    logic [39:0]  diff;
    logic [39:0]  rounded;
    longint signed err;
    longint signed integ;
    longint signed integ_sum;

    cfg = current_config();
    warmup = cfg.warmup;
    seed = int'(entry.count) == ((entry.tag == 0) ? int'(warmup) : 0);
    last = int'(entry.count) == int'(warmup) + 511;
    state.phase = entry.phase;
    state.integ = entry.integ;
    out = step(cfg, state, edge_now, edge_next, seed, last);

    next.phase = out.next.phase;
    next.integ = out.next.integ;
    next.count = last ? 10'd0 : entry.count + 10'd1;
    next.tag = last ? entry.tag + 18'd144 : entry.tag;

    result.valid = 1'b1;
    result.slot = slot;
    result.wb_data = pack(next);
    result.res_valid = int'(entry.count) >= int'(warmup);
    result.res_pos = 4'((int'(entry.count) - int'(warmup)) % 16);
    result.res_word = out.word;

    // Corner bookkeeping from the model's own terms
    integ = seed ? longint'($signed(cfg.i0)) : longint'($signed(entry.integ));
    diff = seed ? 40'd0 : {edge_now, 8'h00} - entry.phase;
    rounded = diff + 40'h00_0800_0000;
    err = longint'($signed({1'b0, rounded[27:0]})) - (64'sd1 <<< 27);
    integ_sum = integ + round_even_shift(err * longint'(cfg.ki), 16 + int'(cfg.si));
    if (seed)
      corner_hits[C_SEED]++;
    if (seed && result.res_valid)
      corner_hits[C_SEED_RESULT]++;
    if (last)
      corner_hits[C_LAST]++;
    if (integ_sum > (64'sd1 <<< 27) - 1)
      corner_hits[C_INTEG_SAT_HIGH]++;
    if (integ_sum < -(64'sd1 <<< 27))
      corner_hits[C_INTEG_SAT_LOW]++;
    if (round_even_shift(err, 4) > (64'sd1 <<< 23) - 1)
      corner_hits[C_TIE_SAT]++;
    if (cfg.sp == 0)
      corner_hits[C_SP_0]++;
    if (cfg.sp == 31)
      corner_hits[C_SP_31]++;
    if (cfg.si == 0)
      corner_hits[C_SI_0]++;
    if (cfg.si == 31)
      corner_hits[C_SI_31]++;
    if (cfg.kp == 0)
      corner_hits[C_KP_0]++;
    if (cfg.kp == 16'hffff)
      corner_hits[C_KP_MAX]++;
    if (cfg.ki == 0)
      corner_hits[C_KI_0]++;
    if (cfg.ki == 16'hffff)
      corner_hits[C_KI_MAX]++;
    if (out.ui_count > 12'd255)
      corner_hits[C_UI_ABOVE_255]++;
    if (warmup == 0)
      corner_hits[C_WARMUP_0]++;
    if (warmup == 256)
      corner_hits[C_WARMUP_256]++;
    if (last && (int'(entry.tag) + 144 >= (1 << 18)))
      corner_hits[C_TAG_WRAP]++;
    if (entry.count[0])
      corner_hits[C_ODD]++;
    return result;
  endfunction

  // Fill a context's edge stream from its current edge to the end of its segment
  function automatic void new_stream(int n, int from_count);
    int unsigned warmup;
    int          total;
    logic [31:0] t;
    int unsigned style;

    warmup = 16 * int'(cfg_warmup);
    total = int'(warmup) + 512 - from_count + 2;
    style = pick(4);
    stream[n].delete();
    t = random_word();
    for (int q = 0; q < total; q++) begin
      stream[n].push_back(t);
      if (style == 0) begin
        t = random_word();
      end else if (pick(64) == 0) begin
        t = t + 32'((200 + pick(200)) << 20) + 32'(pick(1 << 19));
      end else begin
        t = t + 32'((1 + pick(5)) << 20) + 32'(pick(1 << 17)) - 32'(1 << 16);
      end
    end
    stream_next[n] = 0;
  endfunction

  // Draw a configuration; each field takes its corner values in turn, every fourth record
  task automatic new_config(int r);
    case (r % 4)
      0: cfg_kp = 16'h0000;
      1: cfg_kp = 16'hffff;
      default: cfg_kp = 16'(random_word());
    endcase
    case ((r + 1) % 4)
      0: cfg_ki = 16'h0000;
      1: cfg_ki = 16'hffff;
      default: cfg_ki = 16'(random_word());
    endcase
    case ((r / 2 + 2) % 4)
      0: cfg_sp = 5'd0;
      1: cfg_sp = 5'd31;
      default: cfg_sp = 5'(random_word());
    endcase
    case ((r / 2 + 3) % 4)
      0: cfg_si = 5'd0;
      1: cfg_si = 5'd31;
      default: cfg_si = 5'(pick(8));
    endcase
    case ((r + 2) % 4)
      0: cfg_warmup = 5'd0;
      1: cfg_warmup = 5'd16;
      default: cfg_warmup = 5'(pick(17));
    endcase
    case (pick(4))
      0: cfg_i0 = 28'h7ff_fff0 + 28'(pick(16));
      1: cfg_i0 = 28'h800_0000 + 28'(pick(16));
      default: cfg_i0 = 28'(random_word());
    endcase
  endtask

  // Draw a random open-lane entry that reaches the corners often
  function automatic entry_t open_entry(logic [31:0] edge_now);
    entry_t      entry;
    int unsigned warmup;
    logic [11:0] ui;
    logic [27:0] error;
    logic [39:0] span;

    warmup = 16 * int'(cfg_warmup);
    case (pick(8))
      0: entry.tag = 18'd0;
      1: entry.tag = 18'h3ffff - 18'(pick(300));
      default: entry.tag = 18'(random_word());
    endcase
    case (pick(10))
      0, 1: entry.count = (entry.tag == 0) ? 10'(warmup) : 10'd0;
      2, 3: entry.count = 10'(warmup + 511);
      4: entry.count = 10'(random_word());
      default: entry.count = 10'(pick(warmup + 512));
    endcase
    case (pick(8))
      0, 1, 2: ui = 12'(pick(6));
      3: ui = 12'd250 + 12'(pick(20));
      default: ui = 12'(random_word());
    endcase
    case (pick(8))
      0: error = 28'h7ff_fff0 + 28'(pick(16));
      1: error = 28'h800_0000 + 28'(pick(16));
      2: error = 28'(pick(64)) - 28'd32;
      default: error = 28'(random_word());
    endcase
    span = {ui, 28'h0} + {{12{error[27]}}, error};
    entry.phase = {edge_now, 8'h00} - span;
    case (pick(4))
      0: entry.integ = 28'h7ff_ffff - 28'(pick(1 << 16));
      1: entry.integ = 28'h800_0000 + 28'(pick(1 << 16));
      default: entry.integ = 28'(random_word());
    endcase
    return entry;
  endfunction

  // checks at mid-cycle
  task automatic check_lane(int dut, bit wb_valid, logic [3:0] wb_slot, logic [95:0] wb_data, bit res_valid,
                            logic [3:0] res_slot, logic [3:0] res_pos, logic [31:0] res_word);
    expect_t want;
    bit      ok;
    if (cycle < LATENCY)
      return;
    want = expected[dut][ring(cycle - LATENCY)];
    ok = 1'b1;
    if (wb_valid !== want.valid || res_valid !== (want.valid & want.res_valid))
      ok = 1'b0;
    if (want.valid) begin
      if (wb_slot !== want.slot || wb_data !== want.wb_data)
        ok = 1'b0;
      if (want.res_valid && (res_slot !== want.slot || res_pos !== want.res_pos || res_word !== want.res_word))
        ok = 1'b0;
      if (ok)
        passed++;
    end
    if (!ok) begin
      failed++;
      if (failed <= 10)
        $display("MISMATCH cycle %0d lane %0d: valid %b/%b slot %0d/%0d wb %h/%h res %b/%b pos %0d/%0d word %h/%h",
                 cycle, dut, wb_valid, want.valid, wb_slot, want.slot, wb_data, want.wb_data, res_valid,
                 want.res_valid, res_pos, want.res_pos, res_word, want.res_word);
    end
  endtask

  task automatic check_read(string port, int entry, logic [95:0] data);
    if (!shadow_known[entry])
      return;
    regfile_checks++;
    if (data !== shadow[entry]) begin
      failed++;
      if (failed <= 10)
        $display("MISMATCH cycle %0d %s read of entry %0d: %h, expected %h", cycle, port, entry, data,
                 shadow[entry]);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      check_lane(OPEN, open_wb_valid, open_wb_slot, open_wb_data, open_res_valid, open_res_slot, open_res_pos,
                 open_res_word);
      for (int l = 0; l < LANES; l++)
        check_lane(l, wr_en[l], wr_slot[4*l +: 4], wr_data[96*l +: 96], loop_res_valid[l],
                   loop_res_slot[4*l +: 4], loop_res_pos[4*l +: 4], loop_res_word[32*l +: 32]);
    end

    // Apply the writes of the last edge to the shadow
    for (int p = 0; p <= LANES; p++) begin
      if (pending_valid[p]) begin
        shadow[pending_entry[p]] = pending_data[p];
        shadow_known[pending_entry[p]] = 1'b1;
      end
    end

    // Compare every read port with the shadow
    for (int l = 0; l < LANES; l++)
      if (rd_known_prev[l])
        check_read("lane", rd_entry_prev[l], rd_data[96*l +: 96]);

    // The drain port returns tag and count two cycles after its address, from the entry as it
    // stood one cycle after the address
    if (drain_expect_known) begin
      regfile_checks++;
      if (drain_data !== drain_expect) begin
        failed++;
        if (failed <= 10)
          $display("MISMATCH cycle %0d drain read: %h, expected %h", cycle, drain_data, drain_expect);
      end
    end
    drain_expect_known = shadow_known[drain_prev];
    drain_expect = {shadow[drain_prev][95:78], shadow[drain_prev][77:68]};
    check_read("debug", dbg_prev, dbg_data);

    // Note the writes that land at the next edge
    for (int l = 0; l < LANES; l++) begin
      pending_valid[l] = wr_en[l] === 1'b1 && int'(wr_slot[4*l +: 4]) < SLOTS;
      pending_entry[l] = SLOTS * l + int'(wr_slot[4*l +: 4]);
      pending_data[l] = wr_data[96*l +: 96];
    end
    pending_valid[LANES] = seed_en && int'(seed_entry) < ENTRIES;
    pending_entry[LANES] = int'(seed_entry);
    pending_data[LANES] = seed_data;
    for (int l = 0; l < LANES; l++)
      if (pending_valid[l] && pending_valid[LANES] && pending_entry[l] == pending_entry[LANES])
        pending_valid[LANES] = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      rd_entry_prev[l] = SLOTS * l + int'(rd_slot[4*l +: 4]);
      rd_known_prev[l] = int'(rd_slot[4*l +: 4]) < SLOTS;
    end
    drain_prev = int'(drain_entry);
    dbg_prev = int'(dbg_entry);
  end

  // stimulus, one cycle at a time
  task automatic drive_open();
    entry_t      entry;
    entry_t      next;
    logic [3:0]  slot;
    logic [31:0] edge_now;
    logic [31:0] edge_next;
    logic [31:0] spare;
    expect_t     want;

    slot = 4'(cycle % SLOTS);
    expected[OPEN][ring(cycle)].valid = 1'b0;
    open_op_valid = 1'b0;
    open_op_slot = slot;
    open_rf_rdata = {random_word(), random_word(), random_word()};
    open_eb_rdata = {random_word(), random_word()};
    if (!issuing || pick(8) == 0)
      return;

    // The held edge plays t on odd visits, so the eb word carries only t_next
    edge_now = random_word();
    entry = open_entry(edge_now);
    if (entry.count[0] && !open_hold_known[slot])
      entry.count[0] = 1'b0;
    if (entry.count[0]) begin
      edge_now = open_hold[slot];
      entry = open_entry(edge_now);
      entry.count[0] = 1'b1;
    end
    case (pick(4))
      0: edge_next = random_word();
      1: edge_next = edge_now + 32'((250 + pick(20)) << 20) + 32'(pick(1 << 20));
      default: edge_next = edge_now + 32'(pick(6) << 20) + 32'(pick(1 << 20));
    endcase
    spare = random_word();
    if (entry.count[0]) begin
      open_eb_rdata = {spare, edge_next};
    end else begin
      open_eb_rdata = {edge_next, edge_now};
      open_hold[slot] = edge_next;
      open_hold_known[slot] = 1'b1;
    end
    want = predict(entry, edge_now, edge_next, slot, next);
    if (fault_at != 0 && !fault_done && issued >= longint'(fault_at)) begin
      want.res_word[0] = ~want.res_word[0];
      want.res_valid = 1'b1;
      fault_done = 1'b1;
    end
    expected[OPEN][ring(cycle)] = want;
    open_op_valid = 1'b1;
    open_rf_rdata = pack(entry);
    issued++;
  endtask

  task automatic drive_loop(int l);
    int          n;
    entry_t      entry;
    entry_t      next;
    logic [3:0]  slot;
    logic [31:0] edge_now;
    logic [31:0] edge_next;
    int          q;
    int unsigned warmup;

    slot = 4'(cycle % SLOTS);
    n = SLOTS * l + int'(slot);
    expected[l][ring(cycle)].valid = 1'b0;
    loop_op_valid[l] = 1'b0;
    loop_op_slot[4*l +: 4] = slot;
    loop_eb_rdata[64*l +: 64] = {random_word(), random_word()};
    if (!issuing || !context_busy[n] || pick(7) == 0)
      return;

    // Give the lane the word that its visit parity asks for
    entry = context_state[n];
    q = stream_next[n];
    edge_now = stream[n][q];
    edge_next = stream[n][q + 1];
    if (!entry.count[0])
      loop_eb_rdata[64*l +: 64] = {stream[n][q + 1], stream[n][q]};
    else if (q + 2 < stream[n].size())
      loop_eb_rdata[64*l +: 64] = {stream[n][q + 2], stream[n][q + 1]};
    expected[l][ring(cycle)] = predict(entry, edge_now, edge_next, slot, next);
    loop_op_valid[l] = 1'b1;
    issued++;

    // Move on, into the context's next segment after its last edge
    context_state[n] = next;
    stream_next[n] = q + 1;
    warmup = 16 * int'(cfg_warmup);
    if (int'(entry.count) == int'(warmup) + 511) begin
      corner_hits[C_LOOP_SEGMENT_END]++;
      new_stream(n, 0);
    end
  endtask

  // Seed the register file while the lanes are idle: random data first, then the record's contexts
  task automatic seed_record(int tile);
    entry_t      entry;
    int unsigned warmup;
    int          context_number;

    warmup = 16 * int'(cfg_warmup);
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        @(posedge clk);
        #1;
        cycle++;
        drive_idle();
        if (pass == 0) begin
          seed_data = {random_word(), random_word(), random_word()};
        end else begin
          context_number = 16 * (n % SLOTS) + 8 * (n / SLOTS) + tile;
          entry.phase = '0;
          entry.integ = '0;
          entry.tag = 18'(context_number);
          entry.count = (context_number == 0) ? 10'(warmup) : 10'd0;

          // Start some contexts in mid-segment at an even edge, from a random state
          if (pick(3) == 0) begin
            entry.phase = {random_word(), 8'(random_word())};
            entry.integ = 28'(random_word());
            entry.tag = (pick(4) == 0) ? 18'h3ffff - 18'(pick(300)) : 18'(random_word());
            entry.count = 10'(pick(warmup + 512)) & ~10'd1;
          end
          context_state[n] = entry;
          context_busy[n] = !(spare_slots && n % SLOTS == spare_slot[n / SLOTS]);
          new_stream(n, int'(entry.count));
          seed_data = pack(entry);
        end
        seed_en = 1'b1;
        seed_entry = 5'(n);
      end
    end
    @(posedge clk);
    #1;
    cycle++;
    drive_idle();
  endtask

  task automatic drive_idle();
    int n;
    seed_en = 1'b0;

    // Write an idle context's entry through the seed port while its lane writes nothing
    if (issuing && spare_slots && pick(8) == 0) begin
      n = SLOTS * int'(pick(LANES));
      n = n + spare_slot[n / SLOTS];
      if (!expected[n / SLOTS][ring(cycle - LATENCY)].valid) begin
        seed_en = 1'b1;
        seed_entry = 5'(n);
        seed_data = {random_word(), random_word(), random_word()};
        spare_writes++;
      end
    end

    drain_entry = 5'(pick(ENTRIES));
    dbg_entry = 5'(pick(ENTRIES));
    for (int l = 0; l < LANES; l++)
      rd_slot[4*l +: 4] = 4'((cycle + 1) % SLOTS);
    drive_open();
    for (int l = 0; l < LANES; l++)
      drive_loop(l);
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("cycles=%d", record_cycles));
    void'($value$plusargs("fault=%d", fault_at));
    collide = $test$plusargs("collide");
    void'($urandom(seed));
    $display("lane_tb: seed %0d, %0d records of %0d cycles", seed, records, record_cycles);

    for (int d = 0; d < DUTS; d++)
      for (int j = 0; j < 16; j++)
        expected[d][j].valid = 1'b0;
    for (int k = 0; k < SLOTS; k++)
      open_hold_known[k] = 1'b0;
    for (int n = 0; n < ENTRIES; n++) begin
      shadow_known[n] = 1'b0;
      context_busy[n] = 1'b0;
    end
    for (int p = 0; p <= LANES; p++)
      pending_valid[p] = 1'b0;
    for (int l = 0; l < LANES; l++)
      rd_known_prev[l] = 1'b0;

    // Hold reset for 16 cycles
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int r = 0; r < records; r++) begin
      // Let the pipelines drain, then change the configuration
      issuing = 1'b0;
      for (int j = 0; j < LATENCY + 2; j++) begin
        @(posedge clk);
        #1;
        cycle++;
        drive_idle();
      end
      new_config(r);
      for (int k = 0; k < SLOTS; k++)
        open_hold_known[k] = 1'b0;
      spare_slots = pick(2) == 0;
      for (int l = 0; l < LANES; l++)
        spare_slot[l] = int'(pick(SLOTS));
      seed_record(int'(pick(8)));
      $display("lane_tb: record %0d: W %0d kp %h sp %0d ki %h si %0d i0 %h; %0d passed, %0d failed so far",
               r, 16 * int'(cfg_warmup), cfg_kp, cfg_sp, cfg_ki, cfg_si, cfg_i0, passed, failed);

      issuing = 1'b1;
      for (int j = 0; j < int'(record_cycles); j++) begin
        @(posedge clk);
        #1;
        cycle++;
        drive_idle();
        if (collide && r == 0 && j >= 100 && j < 120) begin
          seed_en = 1'b1;
          seed_entry = 5'((cycle - LATENCY) % SLOTS);
          seed_data = '0;
        end
      end
    end

    issuing = 1'b0;
    for (int j = 0; j < LATENCY + 2; j++) begin
      @(posedge clk);
      #1;
      cycle++;
      drive_idle();
    end

    // Report
    $display("lane_tb: %0d edges issued, %0d register file reads compared, %0d seed writes beside lane writes",
             issued, regfile_checks, spare_writes);
    if (spare_writes == 0) begin
      $display("lane_tb: no seed write ran beside lane writes");
      failed++;
    end
    for (int c = 0; c < int'(C_COUNT); c++) begin
      $display("lane_tb: corner %s: %0d", corner_names[c], corner_hits[c]);
      if (corner_hits[c] == 0) begin
        $display("lane_tb: corner %s was never reached", corner_names[c]);
        failed++;
      end
    end
    $display("lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    longint limit;
    #1;
    limit = (longint'(records) * (longint'(record_cycles) + 100) + 1000) * 4 * HALF_PERIOD;
    #(limit);
    $display("lane_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
