// Tile port testbench

module gpll_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned TILE = 1;
  localparam int unsigned LANES = 2;
  localparam int unsigned SLOTS = 9;
  localparam int unsigned RING_WORDS = 14;
  localparam int unsigned BEAT_WORDS = 8;
  localparam int unsigned SEGMENT_BEATS = 32;
  localparam int unsigned EDGES_PER_SEGMENT = 512;
  localparam int unsigned QUIET_CYCLES = 40;
  localparam longint unsigned CYCLE_LIMIT = 400000;

  // Tile ports
  logic clk;
  logic rst_n;
  logic record_start;
  logic [4:0] cfg_warmup;
  logic [15:0] cfg_kp;
  logic [4:0] cfg_sp;
  logic [15:0] cfg_ki;
  logic [4:0] cfg_si;
  logic [27:0] cfg_i0;
  logic [1:0] eb_ren;
  logic [13:0] eb_raddr;
  logic [127:0] eb_rdata;
  logic [1:0] eb_word_valid;
  logic [7:0] eb_word_slot;
  logic [17:0] eb_room;
  logic rb_wen;
  logic [6:0] rb_waddr;
  logic [63:0] rb_wdata;
  logic beat_valid;
  logic [4:0] beat_entry;
  logic beat_tail;
  logic [22:0] beat_tag;
  logic rb_free_valid;
  logic [6:0] rb_free_addr;
  logic dbg_req;
  logic dbg_write;
  logic [4:0] dbg_entry;
  logic [95:0] dbg_wdata;
  logic dbg_ack;
  logic [95:0] dbg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  gpll_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_id       (3'(TILE)),
    .record_start  (record_start),
    .cfg_warmup    (cfg_warmup),
    .cfg_kp        (cfg_kp),
    .cfg_sp        (cfg_sp),
    .cfg_ki        (cfg_ki),
    .cfg_si        (cfg_si),
    .cfg_i0        (cfg_i0),
    .eb_ren        (eb_ren),
    .eb_raddr      (eb_raddr),
    .eb_rdata      (eb_rdata),
    .eb_word_valid (eb_word_valid),
    .eb_word_slot  (eb_word_slot),
    .eb_room       (eb_room),
    .rb_wen        (rb_wen),
    .rb_waddr      (rb_waddr),
    .rb_wdata      (rb_wdata),
    .beat_valid    (beat_valid),
    .beat_entry    (beat_entry),
    .beat_tail     (beat_tail),
    .beat_tag      (beat_tag),
    .rb_free_valid (rb_free_valid),
    .rb_free_addr  (rb_free_addr),
    .dbg_req       (dbg_req),
    .dbg_write     (dbg_write),
    .dbg_entry     (dbg_entry),
    .dbg_wdata     (dbg_wdata),
    .dbg_ack       (dbg_ack),
    .dbg_rdata     (dbg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings and state
  string test_name = "ports";
  real period_ns = 0.6667;
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  bit checking = 1'b0;

  // Report one failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s: %s", cycle, test_name, message);
  endfunction

  // End the run with its verdict
  task automatic finish_bench();
    $display("[%0d] %s: %0d errors", cycle, test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // Clock and watchdog
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.6667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
      finish_bench();
    end
  end

  // Edge buffers, one a lane, with the SRAM's clocked read
  logic [63:0] edge_buffer [LANES][128];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (eb_ren[l])
        eb_rdata[64*l +: 64] <= edge_buffer[l][eb_raddr[7*l +: 7]];
    end
  end

  // Edge feeding: each lane writes one word a cycle, a beat at a time, into a slot whose room flag is high
  int unsigned beats_wanted [LANES][SLOTS];
  int unsigned ring_pointer [LANES][SLOTS];
  int unsigned feed_slot [LANES];
  int unsigned feed_left [LANES];
  int unsigned feed_rest [LANES];
  int unsigned next_edge [LANES][SLOTS];
  logic [6:0] word_address [LANES];
  logic [63:0] word_data [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin

      // Write the word announced in the cycle that ends
      if (eb_word_valid[l])
        edge_buffer[l][word_address[l]] <= word_data[l];

      // Announce the next word of the beat, or start a beat on a slot with room
      if (!rst_n || record_start) begin
        eb_word_valid[l] <= 1'b0;
        feed_left[l] = 0;
        feed_rest[l] = 0;
      end else if (feed_left[l] > 0) begin
        int unsigned k;
        k = feed_slot[l];
        eb_word_valid[l] <= 1'b1;
        eb_word_slot[4*l +: 4] <= 4'(k);
        word_address[l] <= 7'(RING_WORDS * k + ring_pointer[l][k]);
        word_data[l] <= {32'(next_edge[l][k] * 1048576 + 2 * 1048576 + 52429),
                         32'(next_edge[l][k] * 1048576 + 1048576 - 31457)};
        next_edge[l][k] += 2;
        ring_pointer[l][k] = (ring_pointer[l][k] + 1) % RING_WORDS;
        feed_left[l]--;
        if (feed_left[l] == 0)
          feed_rest[l] = 4;
      end else begin
        eb_word_valid[l] <= 1'b0;
        if (feed_rest[l] > 0) begin
          feed_rest[l]--;
        end else begin
          for (int k = 0; k < SLOTS; k++) begin
            int unsigned slot;
            slot = (feed_slot[l] + 1 + k) % SLOTS;
            if (feed_left[l] == 0 && beats_wanted[l][slot] > 0 && eb_room[9*l + slot]) begin
              feed_slot[l] = slot;
              feed_left[l] = BEAT_WORDS;
              beats_wanted[l][slot]--;
            end
          end
        end
      end
    end
  end

  // Collector: reads the tail word first, then ring words 0 to 6. Where a pause is set, it waits that many
  // cycles before one ring word, which moves from 1 to 6 with each beat of an entry. The tile's interface
  // allows it, and the tile must then hold that entry's next beat at the paused word.
  typedef struct {
    logic [4:0] entry;
    logic tail;
    int unsigned pause_word;
  } notice_t;

  notice_t notices[$];
  int unsigned read_step = 0;
  int unsigned read_wait = 0;
  int unsigned read_pause = 0;
  notice_t reading;
  int unsigned beats_announced = 0;
  longint unsigned last_notice_cycle = 0;
  bit result_unread [128];
  int unsigned entry_beats [18];
  longint unsigned debug_cycle = 0;

  always @(posedge clk) begin

    // Check the tile's writes against unread words
    if (rst_n && checking && rb_wen) begin
      if (result_unread[rb_waddr])
        fail($sformatf("result word %0d written again before the collector read it", rb_waddr));
      result_unread[rb_waddr] = 1'b1;
    end
    if (beat_valid) begin
      notices.push_back('{entry: beat_entry, tail: beat_tail, pause_word: (beat_entry + entry_beats[beat_entry]) % 6 + 1});
      entry_beats[beat_entry]++;
      beats_announced++;
      last_notice_cycle = cycle;
    end
    if (dbg_req)
      debug_cycle = cycle;

    // Issue the reads
    rb_free_valid <= 1'b0;
    if (!rst_n || record_start) begin
      notices.delete();
      read_step = 0;
      read_wait = 0;
      result_unread = '{default: 1'b0};
      entry_beats = '{default: 0};
    end else if (read_wait > 0) begin
      read_wait--;
    end else if (read_step == 0 && notices.size() > 0) begin
      reading = notices.pop_front();
      rb_free_valid <= 1'b1;
      rb_free_addr <= {6'b111111, reading.tail};
      result_unread[{6'b111111, reading.tail}] = 1'b0;
      read_step = 1;
    end else if (read_step > 0) begin
      logic [6:0] address;
      address = 7'(7 * reading.entry + read_step - 1);
      rb_free_valid <= 1'b1;
      rb_free_addr <= address;
      result_unread[address] = 1'b0;
      read_step = (read_step == 7) ? 0 : read_step + 1;
      if (read_step == reading.pause_word + 1)
        read_wait = read_pause;
    end
  end

  // Count the lanes' edge-buffer reads
  int unsigned reads_seen [LANES];
  longint unsigned last_read_cycle [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (eb_ren[l]) begin
        reads_seen[l]++;
        last_read_cycle[l] = cycle;
      end
    end
  end

  // Resets and records

  // Clear the bench's view of the rings
  function automatic void clear_feeding();
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < SLOTS; k++) begin
        beats_wanted[l][k] = 0;
        ring_pointer[l][k] = 0;
        next_edge[l][k] = 0;
      end
      reads_seen[l] = 0;
    end
    beats_announced = 0;
  endfunction

  // Assert rst_n for a number of cycles
  task automatic reset_tile(int unsigned cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles)
      @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Start a record with no warm-up
  task automatic start_record();
    @(posedge clk);
    clear_feeding();
    record_start <= 1'b1;
    @(posedge clk);
    record_start <= 1'b0;
    checking = 1'b1;
  endtask

  // Send one debug command and wait for its answer
  task automatic debug_command(bit write, int unsigned entry, logic [95:0] data, output logic [95:0] reply,
                               input bit with_start = 1'b0);
    int unsigned waited;
    @(posedge clk);
    dbg_req <= 1'b1;
    dbg_write <= write;
    dbg_entry <= 5'(entry);
    dbg_wdata <= data;
    if (with_start)
      record_start <= 1'b1;
    @(posedge clk);
    dbg_req <= 1'b0;
    if (with_start) begin
      record_start <= 1'b0;
      clear_feeding();
      checking = 1'b1;
    end
    waited = 0;
    while (dbg_ack !== 1'b1 && waited < 10) begin
      @(posedge clk);
      waited++;
    end
    if (dbg_ack !== 1'b1)
      fail($sformatf("debug command on entry %0d got no answer", entry));
    reply = dbg_rdata;
  endtask

  // Check that the tile stays quiet for a while
  task automatic expect_quiet(string what);
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      if (rb_wen || beat_valid || eb_ren != 2'b00)
        fail($sformatf("%s: rb_wen %b beat_valid %b eb_ren %b", what, rb_wen, beat_valid, eb_ren));
    end
  endtask

  // Wait until a lane has issued a number of edge-buffer reads
  task automatic wait_reads(int unsigned lane, int unsigned count);
    longint unsigned start;
    start = cycle;
    while (reads_seen[lane] < count && cycle - start < 20000)
      @(posedge clk);
    if (reads_seen[lane] < count)
      fail($sformatf("lane %0d issued %0d edge reads, expected %0d", lane, reads_seen[lane], count));
  endtask

  // Cases

  // A debug write that arrives with record_start is refused, so the entry keeps its value
  task automatic case_start_write();
    logic [95:0] reply;
    logic [95:0] kept;
    kept = {18'h0_1234, 10'h0, 28'h0AB_CDEF, 40'h12_3456_789A};
    debug_command(1'b1, 17, kept, reply);
    if (reply !== kept)
      fail($sformatf("debug write while idle: entry 17 reads 0x%024h, expected 0x%024h", reply, kept));
    debug_command(1'b1, 17, ~kept, reply, 1'b1);
    if (reply !== kept)
      fail($sformatf("debug write with record_start was taken: entry 17 reads 0x%024h, expected 0x%024h", reply,
                     kept));
    $display("[%0d] %s: debug write with record_start refused", cycle, test_name);
    repeat (30)
      @(posedge clk);
  endtask

  // A debug write while a context waits in mid-beat for its next word is refused
  task automatic case_open_write();
    logic [95:0] reply;
    logic [95:0] kept;
    start_record();
    beats_wanted[0][0] = 1;
    wait_reads(0, 15);
    repeat (60)
      @(posedge clk);
    debug_command(1'b0, 5, '0, kept);
    debug_command(1'b1, 5, ~kept, reply);
    if (reply !== kept)
      fail($sformatf("debug write while context %0d waits in mid-beat was taken", 16 * 0 + TILE));
    debug_command(1'b0, 5, '0, reply);
    if (reply !== kept)
      fail("entry 5 changed under a refused debug write");
    $display("[%0d] %s: debug write refused while a context waits in mid-beat", cycle, test_name);
  endtask

  // A debug write is refused until the last beat of the record is announced: run a whole segment in one slot
  // and send the write at a number of cycles after the last edge-buffer read
  task automatic case_end_write(int unsigned offset);
    logic [95:0] reply;
    logic [95:0] pattern;
    longint unsigned sent;
    bit taken;
    start_record();
    beats_wanted[0][0] = SEGMENT_BEATS;
    wait_reads(0, EDGES_PER_SEGMENT - 1);
    while (cycle - last_read_cycle[0] < offset)
      @(posedge clk);
    pattern = {18'h2_5A5A, 10'h0, 28'h555_AAAA, 40'h0F_0F0F_0F0F};
    debug_command(1'b1, 11, pattern, reply);
    sent = debug_cycle;
    taken = reply === pattern;
    repeat (QUIET_CYCLES)
      @(posedge clk);
    if (taken && last_notice_cycle > sent)
      fail($sformatf("debug write sent in cycle %0d was taken, the last beat was announced in cycle %0d", sent,
                     last_notice_cycle));
    if (beats_announced != SEGMENT_BEATS)
      fail($sformatf("%0d beats announced, expected %0d", beats_announced, SEGMENT_BEATS));
    debug_command(1'b1, 11, pattern, reply);
    if (reply !== pattern)
      fail("debug write refused once the record had ended");
    $display("[%0d] %s: debug write %0d cycles after the last edge read, in cycle %0d, %s; last beat in cycle %0d",
             cycle, test_name, offset, sent, taken ? "taken" : "refused", last_notice_cycle);
  endtask

  // A one-cycle reset while both lanes issue leaves the tile quiet until the next record
  task automatic case_short_reset(int unsigned delay);
    start_record();
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < SLOTS; k++)
        beats_wanted[l][k] = 1;
    end
    wait_reads(0, 40);
    repeat (delay)
      @(posedge clk);
    checking = 1'b0;
    clear_feeding();
    reset_tile(1);
    expect_quiet($sformatf("after a one-cycle reset %0d cycles into the traffic", delay));
  endtask

  // A collector that pauses before one ring word of each beat holds the tile's next beat of that entry there.
  // Seven beats an entry put the pause before each of words 1 to 6 ahead of a further beat. The seventh beat
  // does not close, because its closing edge waits for the next beat's first word.
  task automatic case_slow_reads();
    int unsigned beats;
    beats = 6 * SLOTS * LANES;
    read_pause = 200;
    start_record();
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < SLOTS; k++)
        beats_wanted[l][k] = 7;
    end
    while (beats_announced < beats && cycle < CYCLE_LIMIT - 1000)
      @(posedge clk);
    repeat (QUIET_CYCLES)
      @(posedge clk);
    if (beats_announced != beats)
      fail($sformatf("%0d beats announced with a slow collector, expected %0d", beats_announced, beats));
    read_pause = 0;
    $display("[%0d] %s: %0d beats read by a collector that pauses %0d cycles inside each beat", cycle, test_name,
             beats_announced, 200);
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    record_start = 1'b0;
    cfg_warmup = '0;
    cfg_kp = 16'h3000;
    cfg_sp = 5'd1;
    cfg_ki = 16'h4000;
    cfg_si = 5'd9;
    cfg_i0 = 28'h0;
    eb_word_valid = '0;
    eb_word_slot = '0;
    eb_rdata = '0;
    rb_free_valid = 1'b0;
    rb_free_addr = '0;
    dbg_req = 1'b0;
    dbg_write = 1'b0;
    dbg_entry = '0;
    dbg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int l = 0; l < LANES; l++) begin
      feed_slot[l] = 0;
      feed_left[l] = 0;
      feed_rest[l] = 0;
    end
    clear_feeding();
    void'($value$plusargs("test=%s", test_name));
    $display("[0] %s: clock period %0.4f ns", test_name, period_ns);

    // Reset for the engine's minimum length
    repeat (16)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (4)
      @(posedge clk);

    case_start_write();
    case_open_write();
    for (int offset = 14; offset <= 23; offset++)
      case_end_write(offset);
    for (int delay = 0; delay < 6; delay++)
      case_short_reset(3 * delay);
    case_slow_reads();
    repeat (20)
      @(posedge clk);
    finish_bench();
  end

endmodule
