// Tile reset testbench

`timescale 1ns/10ps

module xprop_tile_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   tile_id = 3'd5;
  logic         record_start = 1'b0;
  logic [4:0]   cfg_warmup = '0;
  logic [15:0]  cfg_kp = '0;
  logic [4:0]   cfg_sp = '0;
  logic [15:0]  cfg_ki = '0;
  logic [4:0]   cfg_si = '0;
  logic [27:0]  cfg_i0 = '0;
  wire  [1:0]   eb_ren;
  wire  [13:0]  eb_raddr;
  logic [127:0] eb_rdata = 'x;
  logic [1:0]   eb_word_valid = '0;
  logic [7:0]   eb_word_slot = '0;
  wire  [17:0]  eb_room;
  wire          rb_wen;
  wire  [6:0]   rb_waddr;
  wire  [63:0]  rb_wdata;
  wire          beat_valid;
  wire  [4:0]   beat_entry;
  wire          beat_tail;
  wire  [22:0]  beat_tag;
  logic         rb_free_valid = 1'b0;
  logic [6:0]   rb_free_addr = '0;
  logic         dbg_req = 1'b0;
  logic         dbg_write = 1'b0;
  logic [4:0]   dbg_entry = '0;
  logic [95:0]  dbg_wdata = '0;
  wire          dbg_ack;
  wire  [95:0]  dbg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int reset_cycles;
  int run_cycles;
  int unknown_cycles;
  int acks;

  // Core clock
  always #0.5 clk = ~clk;

  // The edge-buffer read data stays unknown, as from an SRAM that was never written.
  gpll_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_id       (tile_id),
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

  // Check every control output in one cycle
  function automatic void check_controls(int cycle);
    string unknown;
    unknown = "";
    if ($isunknown(eb_ren))
      unknown = {unknown, $sformatf(" eb_ren=%b", eb_ren)};
    if ($isunknown(eb_room))
      unknown = {unknown, $sformatf(" eb_room=%b", eb_room)};
    if ($isunknown(rb_wen))
      unknown = {unknown, $sformatf(" rb_wen=%b", rb_wen)};
    if ($isunknown(beat_valid))
      unknown = {unknown, $sformatf(" beat_valid=%b", beat_valid)};
    if ($isunknown(dbg_ack))
      unknown = {unknown, $sformatf(" dbg_ack=%b", dbg_ack)};
    if (unknown != "") begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("xprop: cycle %0d after reset:%s", cycle, unknown);
    end
  endfunction

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;
    unknown_cycles = 0;
    acks = 0;

    // Hold rst_n for its minimum length from an unknown start
    $display("xprop: %m rst_n low for %0d cycles, then %0d cycles checked", reset_cycles, run_cycles);
    rst_n = (reset_cycles == 0);
    repeat (reset_cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Run idle, with one debug read of entry 3 to move the debug port
    for (int cycle = 1; cycle <= run_cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_controls(cycle);
      if (dbg_ack === 1'b1)
        acks++;
      dbg_req = (cycle == 40);
      dbg_entry = 5'd3;
      if (cycle % 100 == 0)
        $display("xprop: %0d of %0d cycles", cycle, run_cycles);
    end

    // Report
    $display("xprop: dbg_ack seen %0d times for one debug read", acks);
    if (unknown_cycles > 0)
      $display("xprop: FAIL, control outputs unknown in %0d of %0d cycles", unknown_cycles, run_cycles);
    else if (acks != 1)
      $display("xprop: FAIL, the debug read was answered %0d times", acks);
    else
      $display("xprop: pass, every control output known in all %0d cycles", run_cycles);
    if (unknown_cycles > 0 || acks != 1)
      $error("xprop: failed");
    $finish;
  end

endmodule
