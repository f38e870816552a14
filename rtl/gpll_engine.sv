// Golden-PLL jitter engine

module gpll_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_phase,

  input  logic          edge_in_valid,
  output logic          edge_in_ready,
  input  logic [511:0]  edge_in_data,
  input  logic [7:0]    edge_in_tag,

  output logic          seg_req_valid,
  input  logic          seg_req_ready,
  output logic [7:0]    seg_req_context,
  output logic [26:0]   seg_req_edge,

  output logic          result_out_valid,
  input  logic          result_out_ready,
  output logic [511:0]  result_out_data,
  output logic [22:0]   result_out_tag,

  input  logic          s_axi_aresetn,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Register the core reset at the west edge
  logic reset_n;

  gpll_reset_pipe u_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(reset_n)
  );

  // AXI clock, in phase with the master's divided clock
  logic axi_clk;

  gpll_axi_clock u_axi_clock (
    .clk(clk),
    .rst_n(reset_n),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .axi_clk(axi_clk)
  );

  // Register block. The record_ signals are the configuration that the last START took.
  logic [4:0]  record_warmup;
  logic [15:0] record_kp;
  logic [4:0]  record_sp;
  logic [15:0] record_ki;
  logic [4:0]  record_si;
  logic [27:0] record_i0;
  logic [17:0] record_segments;
  logic        start_toggle;
  logic        dbg_toggle;
  logic        dbg_write;
  logic [2:0]  dbg_tile;
  logic [4:0]  dbg_entry;
  logic [95:0] dbg_wdata;
  logic        busy;
  logic        done;
  logic [31:0] count_edges;
  logic [31:0] count_results;
  logic [31:0] count_cycles;
  logic        err_tag_toggle;
  logic        dbg_done_toggle;
  logic        dbg_refused;
  logic [95:0] dbg_rdata;

  gpll_regblock u_regblock (
    .axi_clk(axi_clk),
    .rst_n(reset_n),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .record_warmup(record_warmup),
    .record_kp(record_kp),
    .record_sp(record_sp),
    .record_ki(record_ki),
    .record_si(record_si),
    .record_i0(record_i0),
    .record_segments(record_segments),
    .start_toggle(start_toggle),
    .dbg_toggle(dbg_toggle),
    .dbg_write(dbg_write),
    .dbg_tile(dbg_tile),
    .dbg_entry(dbg_entry),
    .dbg_wdata(dbg_wdata),
    .busy(busy),
    .done(done),
    .count_edges(count_edges),
    .count_results(count_results),
    .count_cycles(count_cycles),
    .err_tag_toggle(err_tag_toggle),
    .dbg_done_toggle(dbg_done_toggle),
    .dbg_refused(dbg_refused),
    .dbg_rdata(dbg_rdata)
  );

  // Record control
  logic         record_start;
  logic [4:0]   warmup;
  logic [17:0]  segments;
  logic         ingress_beat;
  logic         egress_beat;
  logic         tag_error;
  logic [7:0]   tile_dbg_req;
  logic         tile_dbg_write;
  logic [4:0]   tile_dbg_entry;
  logic [95:0]  tile_dbg_wdata;
  logic [7:0]   tile_dbg_ack;
  logic [767:0] tile_dbg_rdata;

  gpll_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .cfg_warmup(record_warmup),
    .cfg_segments(record_segments),
    .start_toggle(start_toggle),
    .dbg_toggle(dbg_toggle),
    .dbg_write(dbg_write),
    .dbg_tile(dbg_tile),
    .dbg_entry(dbg_entry),
    .dbg_wdata(dbg_wdata),
    .ingress_beat(ingress_beat),
    .egress_beat(egress_beat),
    .tag_error(tag_error),
    .record_start(record_start),
    .warmup(warmup),
    .segments(segments),
    .busy(busy),
    .done(done),
    .count_edges(count_edges),
    .count_results(count_results),
    .count_cycles(count_cycles),
    .err_tag_toggle(err_tag_toggle),
    .dbg_done_toggle(dbg_done_toggle),
    .dbg_refused(dbg_refused),
    .dbg_rdata(dbg_rdata),
    .tile_dbg_req(tile_dbg_req),
    .tile_dbg_write(tile_dbg_write),
    .tile_dbg_entry(tile_dbg_entry),
    .tile_dbg_wdata(tile_dbg_wdata),
    .tile_dbg_ack(tile_dbg_ack),
    .tile_dbg_rdata(tile_dbg_rdata)
  );

  // Stage the start pulse and the configuration toward the tile columns. The
  // configuration is taken in the record_start cycle and then held, and every
  // consumer of the start pulse sees it one cycle later, so the feeder, the
  // collector and all eight tiles keep starting in one cycle.
  localparam int COLUMNS = 4;

  logic               staged_start;
  logic [COLUMNS-1:0] column_start;

  // Hold each column's copy in its own registers. As one unpacked array written
  // under four gated clocks it reads as a memory with mixed write clocks, which a
  // memory mapper leaves unmapped.
  logic [COLUMNS-1:0][4:0]  column_warmup;
  logic [COLUMNS-1:0][15:0] column_kp;
  logic [COLUMNS-1:0][4:0]  column_sp;
  logic [COLUMNS-1:0][15:0] column_ki;
  logic [COLUMNS-1:0][4:0]  column_si;
  logic [COLUMNS-1:0][27:0] column_i0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_start <= 1'b0;
      column_start <= '0;
    end else begin
      staged_start <= record_start;
      column_start <= {COLUMNS{record_start}};
    end
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic        config_clk;
    logic [4:0]  held_warmup;
    logic [15:0] held_kp;
    logic [4:0]  held_sp;
    logic [15:0] held_ki;
    logic [4:0]  held_si;
    logic [27:0] held_i0;

    clock_gate u_config_gate (
      .clk(clk),
      .enable(record_start),
      .test_enable(scan_en),
      .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      held_warmup <= record_warmup;
      held_kp <= record_kp;
      held_sp <= record_sp;
      held_ki <= record_ki;
      held_si <= record_si;
      held_i0 <= record_i0;
    end

    assign column_warmup[j] = held_warmup;
    assign column_kp[j] = held_kp;
    assign column_sp[j] = held_sp;
    assign column_ki[j] = held_ki;
    assign column_si[j] = held_si;
    assign column_i0[j] = held_i0;
  end

  // Feeder
  logic [143:0] eb_room;
  logic [15:0]  edge_write_enable;
  logic [111:0]  edge_write_address;
  logic [1023:0] edge_write_data;
  logic [63:0]   edge_write_slot;

  gpll_feeder u_feeder (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .record_start(staged_start),
    .warmup(warmup),
    .segments(segments),
    .eb_room(eb_room),
    .seg_req_valid(seg_req_valid),
    .seg_req_ready(seg_req_ready),
    .seg_req_context(seg_req_context),
    .seg_req_edge(seg_req_edge),
    .edge_in_valid(edge_in_valid),
    .edge_in_ready(edge_in_ready),
    .edge_in_data(edge_in_data),
    .edge_in_tag(edge_in_tag),
    .edge_write_enable(edge_write_enable),
    .edge_write_address(edge_write_address),
    .edge_write_data(edge_write_data),
    .edge_write_slot(edge_write_slot),
    .ingress_beat(ingress_beat),
    .tag_error(tag_error)
  );

  // Collector and egress
  logic [7:0]   beat_valid;
  logic [39:0]  beat_entry;
  logic [7:0]   beat_tail;
  logic [183:0] beat_tag;
  logic [7:0]   result_read_enable;
  logic [55:0]  result_read_address;
  logic [511:0] result_read_data;

  gpll_collector u_collector (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .record_start(staged_start),
    .beat_valid(beat_valid),
    .beat_entry(beat_entry),
    .beat_tail(beat_tail),
    .beat_tag(beat_tag),
    .result_read_enable(result_read_enable),
    .result_read_address(result_read_address),
    .result_read_data(result_read_data),
    .result_out_valid(result_out_valid),
    .result_out_ready(result_out_ready),
    .result_out_data(result_out_data),
    .result_out_tag(result_out_tag),
    .egress_beat(egress_beat)
  );

  // Tiles with their edge and result buffers
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [1:0]   eb_ren;
    logic [13:0]  eb_raddr;
    logic [127:0] eb_rdata;
    logic [1:0]   eb_word_valid;
    logic [7:0]   eb_word_slot;
    logic         rb_wen;
    logic [6:0]   rb_waddr;
    logic [63:0]  rb_wdata;

    // Each edge buffer has its own write register in the feeder
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign eb_word_valid[l] = edge_write_enable[2*t + l];
      assign eb_word_slot[4*l +: 4] = edge_write_slot[4*(2*t + l) +: 4];

      sram_2p_128x64 u_edge_buffer (
        .clk(clk),
        .read_enable(eb_ren[l]),
        .read_address(eb_raddr[7*l +: 7]),
        .read_data(eb_rdata[64*l +: 64]),
        .write_enable(edge_write_enable[2*t + l]),
        .write_address(edge_write_address[7*(2*t + l) +: 7]),
        .write_data(edge_write_data[64*(2*t + l) +: 64])
      );
    end

    sram_2p_128x64 u_result_buffer (
      .clk(clk),
      .read_enable(result_read_enable[t]),
      .read_address(result_read_address[7*t +: 7]),
      .read_data(result_read_data[64*t +: 64]),
      .write_enable(rb_wen),
      .write_address(rb_waddr),
      .write_data(rb_wdata)
    );

    gpll_tile u_tile (
      .clk(clk),
      .rst_n(reset_n),
      .tile_id(3'(t)),
      .record_start(column_start[t % COLUMNS]),
      .cfg_warmup(column_warmup[t % COLUMNS]),
      .cfg_kp(column_kp[t % COLUMNS]),
      .cfg_sp(column_sp[t % COLUMNS]),
      .cfg_ki(column_ki[t % COLUMNS]),
      .cfg_si(column_si[t % COLUMNS]),
      .cfg_i0(column_i0[t % COLUMNS]),
      .eb_ren(eb_ren),
      .eb_raddr(eb_raddr),
      .eb_rdata(eb_rdata),
      .eb_word_valid(eb_word_valid),
      .eb_word_slot(eb_word_slot),
      .eb_room(eb_room[18*t +: 18]),
      .rb_wen(rb_wen),
      .rb_waddr(rb_waddr),
      .rb_wdata(rb_wdata),
      .beat_valid(beat_valid[t]),
      .beat_entry(beat_entry[5*t +: 5]),
      .beat_tail(beat_tail[t]),
      .beat_tag(beat_tag[23*t +: 23]),
      .rb_free_valid(result_read_enable[t]),
      .rb_free_addr(result_read_address[7*t +: 7]),
      .dbg_req(tile_dbg_req[t]),
      .dbg_write(tile_dbg_write),
      .dbg_entry(tile_dbg_entry),
      .dbg_wdata(tile_dbg_wdata),
      .dbg_ack(tile_dbg_ack[t]),
      .dbg_rdata(tile_dbg_rdata[96*t +: 96]),
      .scan_en(scan_en),
      .scan_in(8'd0),
      .scan_out()
    );
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
