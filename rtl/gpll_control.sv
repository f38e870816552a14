// Record control, counters and debug routing

module gpll_control (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [4:0]    cfg_warmup,
  input  logic [17:0]   cfg_segments,
  input  logic          start_toggle,
  input  logic          dbg_toggle,
  input  logic          dbg_write,
  input  logic [2:0]    dbg_tile,
  input  logic [4:0]    dbg_entry,
  input  logic [95:0]   dbg_wdata,

  input  logic          ingress_beat,
  input  logic          egress_beat,
  input  logic          tag_error,

  output logic          record_start,
  output logic [4:0]    warmup,
  output logic [17:0]   segments,

  output logic          busy,
  output logic          done,
  output logic [31:0]   count_edges,
  output logic [31:0]   count_results,
  output logic [31:0]   count_cycles,
  output logic          err_tag_toggle,
  output logic          dbg_done_toggle,
  output logic          dbg_refused,
  output logic [95:0]   dbg_rdata,

  output logic [7:0]    tile_dbg_req,
  output logic          tile_dbg_write,
  output logic [4:0]    tile_dbg_entry,
  output logic [95:0]   tile_dbg_wdata,
  input  logic [7:0]    tile_dbg_ack,
  input  logic [767:0]  tile_dbg_rdata
);

  // Sample the register block's toggles on clk
  logic start_seen;
  logic start_last;
  logic dbg_seen;
  logic dbg_last;
  logic start_event;
  logic dbg_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_last <= 1'b0;
      dbg_seen <= 1'b0;
      dbg_last <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      start_last <= start_seen;
      dbg_seen <= dbg_toggle;
      dbg_last <= dbg_seen;
    end
  end

  assign start_event = start_seen != start_last;
  assign dbg_event = dbg_seen != dbg_last;

  // Start a record unless one is running. The record's shape is taken in the
  // record_start cycle, at the same edge as the tile columns' copy of the
  // configuration, so the feeder and the tiles always run one configuration.
  //
  // BUSY stays set until every tile has seeded its entries: a tile takes the
  // start pulse three edges after record_start is set and seeds 18 entries
  // after that, and a debug write that reached it while it seeds would be
  // refused by the tile alone. settle counts SETTLE_CYCLES from record_start,
  // so an empty record holds BUSY for SETTLE_CYCLES + 2 = 22 cycles, and a
  // debug command that the control unit passes on after BUSY falls reaches
  // every tile after its last seed write. A record with segments takes far
  // longer than that to deliver its results, so the count ends BUSY there.
  localparam logic [4:0] SETTLE_CYCLES = 5'd20;

  logic [26:0] result_target;
  logic [4:0]  settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_start <= 1'b0;
      settle <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      record_start <= start_event && !busy && !record_start;
      if (record_start) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
      if (record_start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (busy && (settle == 5'd0) && (count_results == 32'(result_target))) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup <= '0;
      segments <= '0;
    end else if (record_start) begin
      warmup <= cfg_warmup;
      segments <= cfg_segments;
    end
  end

  assign result_target = {segments, 9'd0};

  // Count edges in, results out and busy cycles
  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      count_edges <= '0;
      count_results <= '0;
      count_cycles <= '0;
    end else begin
      if (ingress_beat) begin
        count_edges <= count_edges + 32'd16;
      end
      if (egress_beat) begin
        count_results <= count_results + 32'd16;
      end
      if (busy) begin
        count_cycles <= count_cycles + 32'd1;
      end
    end
  end

  // Flip the tag error toggle at most every second cycle, holding a mismatch
  // until it can flip. Two flips within one axi_clk period would cancel in the
  // register block, so a mismatch one cycle after a flip waits for the next.
  logic tag_pending;
  logic tag_flip;
  logic tag_flipped;

  assign tag_flip = (tag_pending || tag_error) && !tag_flipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tag_toggle <= 1'b0;
      tag_pending <= 1'b0;
      tag_flipped <= 1'b0;
    end else begin
      err_tag_toggle <= err_tag_toggle ^ tag_flip;
      tag_pending <= (tag_pending || tag_error) && !tag_flip;
      tag_flipped <= tag_flip;
    end
  end

  // Route a debug command to its tile, or refuse a write while busy
  logic       dbg_pending;
  logic [2:0] dbg_target;
  logic       dbg_answer;

  // Take a tile's answer one cycle after its acknowledge
  // The east tiles' read data crossed half the spine into the eight-way selection and
  // the debug data register in one cycle, 24.4 ps short at the slow corner in the top's
  // fourth whole sign-off. The tiles' acknowledges are registered, and the debug data
  // register loads one cycle after the acknowledge, which costs a debug command one clk
  // cycle. A tile sets its read data with its acknowledge and holds it until its next
  // command, so the read data reach the register in two cycles; the constraints give
  // those paths two, and dbg_data_steady checks in every simulation that the data taken
  // did not change in the cycle before.
  logic [7:0] dbg_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_ack_q <= '0;
    end else begin
      dbg_ack_q <= tile_dbg_ack;
    end
  end

  assign dbg_answer = dbg_pending && dbg_ack_q[dbg_target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_pending <= 1'b0;
      dbg_done_toggle <= 1'b0;
      dbg_refused <= 1'b0;
      dbg_rdata <= '0;
      tile_dbg_req <= '0;
    end else begin
      tile_dbg_req <= '0;
      if (dbg_event && dbg_write && busy) begin
        dbg_refused <= 1'b1;
        dbg_done_toggle <= !dbg_done_toggle;
      end else if (dbg_event) begin
        tile_dbg_req[dbg_tile] <= 1'b1;
        dbg_pending <= 1'b1;
      end else if (dbg_answer) begin
        dbg_pending <= 1'b0;
        dbg_refused <= 1'b0;
        dbg_rdata <= tile_dbg_rdata[96*dbg_target +: 96];
        dbg_done_toggle <= !dbg_done_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dbg_event) begin
      dbg_target <= dbg_tile;
      tile_dbg_write <= dbg_write;
      tile_dbg_entry <= dbg_entry;
      tile_dbg_wdata <= dbg_wdata;
    end
  end

  // The two-cycle paths from the tiles' read data hold only while the addressed tile's
  // read data are steady in the cycle before the debug data register takes them.
  // The assertion judges from the first reset on: before it, a run that starts every
  // register at one (as sign-off's gate-level runs do) holds a pending command with
  // every acknowledge set. dbg_unreset is one in such a start until the reset clears
  // it, and it drives nothing else, so synthesis leaves it out.
  logic dbg_unreset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_unreset <= 1'b0;
    end
  end

  dbg_data_steady : assert property (@(posedge clk) disable iff (!rst_n || dbg_unreset)
    dbg_answer |-> $stable(tile_dbg_rdata[96*dbg_target +: 96]));

endmodule
