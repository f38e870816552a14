// Loop tile

module gpll_tile #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           tile_id,

  input  logic                 record_start,
  input  logic [4:0]           cfg_warmup,
  input  logic [15:0]          cfg_kp,
  input  logic [4:0]           cfg_sp,
  input  logic [15:0]          cfg_ki,
  input  logic [4:0]           cfg_si,
  input  logic [27:0]          cfg_i0,

  output logic [LANES-1:0]     eb_ren,
  output logic [7*LANES-1:0]   eb_raddr,
  input  logic [64*LANES-1:0]  eb_rdata,
  input  logic [LANES-1:0]     eb_word_valid,
  input  logic [4*LANES-1:0]   eb_word_slot,
  output logic [9*LANES-1:0]   eb_room,

  output logic                 rb_wen,
  output logic [6:0]           rb_waddr,
  output logic [63:0]          rb_wdata,
  output logic                 beat_valid,
  output logic [4:0]           beat_entry,
  output logic                 beat_tail,
  output logic [22:0]          beat_tag,
  input  logic                 rb_free_valid,
  input  logic [6:0]           rb_free_addr,

  input  logic                 dbg_req,
  input  logic                 dbg_write,
  input  logic [4:0]           dbg_entry,
  input  logic [95:0]          dbg_wdata,
  output logic                 dbg_ack,
  output logic [95:0]          dbg_rdata,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // Register the reset again
  logic reset_n;

  gpll_reset_pipe #(
    .STAGES(1)
  ) u_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(reset_n)
  );

  // Register the control inputs
  logic [2:0]       tile_q;
  logic             start_q;
  logic [LANES-1:0] word_valid_q;
  logic [4*LANES-1:0] word_slot_q;
  logic             free_valid_q;
  logic [6:0]       free_addr_q;
  logic             dbg_req_q;
  logic             dbg_write_q;
  logic [4:0]       dbg_entry_q;
  logic [95:0]      dbg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      word_valid_q <= '0;
      free_valid_q <= 1'b0;
      dbg_req_q <= 1'b0;
    end else begin
      start_q <= record_start;
      word_valid_q <= eb_word_valid;
      free_valid_q <= rb_free_valid;
      dbg_req_q <= dbg_req;
    end
  end

  always_ff @(posedge clk) begin
    tile_q <= tile_id;
    word_slot_q <= eb_word_slot;
    free_addr_q <= rb_free_addr;
    dbg_write_q <= dbg_write;
    dbg_entry_q <= dbg_entry;
    dbg_wdata_q <= dbg_wdata;
  end

  // Capture the configuration one cycle after record start. The enable comes from the start register to keep the port's fanout small, so the configuration must hold for that cycle too.
  logic [4:0]  warmup;
  logic [15:0] kp;
  logic [4:0]  sp;
  logic [15:0] ki;
  logic [4:0]  si;
  logic [27:0] i0;

  always_ff @(posedge clk) begin
    if (start_q) begin
      warmup <= cfg_warmup;
      kp <= cfg_kp;
      sp <= cfg_sp;
      ki <= cfg_ki;
      si <= cfg_si;
      i0 <= cfg_i0;
    end
  end

  // Sequencer
  logic [4*LANES-1:0]  rd_slot;
  logic [96*LANES-1:0] rd_data;
  logic [LANES-1:0]    op_valid;
  logic [4*LANES-1:0]  op_slot;
  logic                seed_en;
  logic [4:0]          seed_entry;
  logic [95:0]         seed_data;
  logic [4:0]          drain_entry;
  logic [27:0]         drain_data;
  logic [4:0]          dbg_read_entry;
  logic [95:0]         dbg_read_data;
  logic [127:0]        word_free;
  logic [LANES-1:0]    reserve_valid;
  logic [7*LANES-1:0]  reserve_addr;
  logic                close_valid;
  logic                close_tail;
  logic                packer_pending;

  gpll_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .tile_id(tile_q),
    .record_start(start_q),
    .cfg_warmup(warmup),
    .word_valid(word_valid_q),
    .word_slot(word_slot_q),
    .eb_ren(eb_ren),
    .eb_raddr(eb_raddr),
    .eb_room(eb_room),
    .rd_slot(rd_slot),
    .op_valid(op_valid),
    .op_slot(op_slot),
    .seed_en(seed_en),
    .seed_entry(seed_entry),
    .seed_data(seed_data),
    .drain_entry(drain_entry),
    .dbg_read_entry(dbg_read_entry),
    .dbg_read_data(dbg_read_data),
    .word_free(word_free),
    .reserve_valid(reserve_valid),
    .reserve_addr(reserve_addr),
    .close_valid(close_valid),
    .close_tail(close_tail),
    .packer_pending(packer_pending),
    .dbg_req(dbg_req_q),
    .dbg_write(dbg_write_q),
    .dbg_entry(dbg_entry_q),
    .dbg_wdata(dbg_wdata_q),
    .dbg_ack(dbg_ack),
    .dbg_rdata(dbg_rdata)
  );

  // Context register file
  logic [LANES-1:0]    wb_valid;
  logic [4*LANES-1:0]  wb_slot;
  logic [96*LANES-1:0] wb_data;

  gpll_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .rd_slot(rd_slot),
    .rd_data(rd_data),
    .wr_en(wb_valid),
    .wr_slot(wb_slot),
    .wr_data(wb_data),
    .seed_en(seed_en),
    .seed_entry(seed_entry),
    .seed_data(seed_data),
    .drain_entry(drain_entry),
    .drain_data(drain_data),
    .dbg_entry(dbg_read_entry),
    .dbg_data(dbg_read_data)
  );

  // Loop lanes
  logic [LANES-1:0]    res_valid;
  logic [4*LANES-1:0]  res_slot;
  logic [4*LANES-1:0]  res_pos;
  logic [32*LANES-1:0] res_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gpll_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .cfg_warmup(warmup),
      .cfg_kp(kp),
      .cfg_sp(sp),
      .cfg_ki(ki),
      .cfg_si(si),
      .cfg_i0(i0),
      .op_valid(op_valid[l]),
      .op_slot(op_slot[4*l +: 4]),
      .rf_rdata(rd_data[96*l +: 96]),
      .eb_rdata(eb_rdata[64*l +: 64]),
      .wb_valid(wb_valid[l]),
      .wb_slot(wb_slot[4*l +: 4]),
      .wb_data(wb_data[96*l +: 96]),
      .res_valid(res_valid[l]),
      .res_slot(res_slot[4*l +: 4]),
      .res_pos(res_pos[4*l +: 4]),
      .res_word(res_word[32*l +: 32])
    );
  end

  // Result packer
  gpll_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk(clk),
    .rst_n(reset_n),
    .record_start(start_q),
    .cfg_warmup(warmup),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_pos(res_pos),
    .res_word(res_word),
    .close_valid(close_valid),
    .close_tail(close_tail),
    .drain_data(drain_data),
    .free_valid(free_valid_q),
    .free_addr(free_addr_q),
    .reserve_valid(reserve_valid),
    .reserve_addr(reserve_addr),
    .word_free(word_free),
    .pending(packer_pending),
    .rb_wen(rb_wen),
    .rb_waddr(rb_waddr),
    .rb_wdata(rb_wdata),
    .beat_valid(beat_valid),
    .beat_entry(beat_entry),
    .beat_tail(beat_tail),
    .beat_tag(beat_tag)
  );

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
