// Segment feeder

module gpll_feeder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            record_start,
  input  logic [4:0]      warmup,
  input  logic [17:0]     segments,

  input  logic [143:0]    eb_room,

  output logic            seg_req_valid,
  input  logic            seg_req_ready,
  output logic [7:0]      seg_req_context,
  output logic [26:0]     seg_req_edge,

  input  logic            edge_in_valid,
  output logic            edge_in_ready,
  input  logic [511:0]    edge_in_data,
  input  logic [7:0]      edge_in_tag,

  output logic [15:0]     edge_write_enable,
  output logic [111:0]    edge_write_address,
  output logic [1023:0]   edge_write_data,
  output logic [63:0]     edge_write_slot,

  output logic            ingress_beat,
  output logic            tag_error
);

  // Request phase from the schedule model: the decision in tile cycle t asks
  // for the context whose close phase is (t + REQUEST_PHASE) mod 144. The
  // tiles count cycle 0 two cycles after record_start.
  localparam int REQUEST_PHASE = 106;
  localparam int TILE_START = 2;
  localparam int ROUND = 144;
  localparam int FIRST_PHASE = (REQUEST_PHASE + 3 - TILE_START) % ROUND;
  localparam int EXPECT_DEPTH = 128;
  localparam int COLUMNS = 4;
  localparam int ARRIVE_COPIES = 2;

  // Run from record start on
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (record_start) begin
      active <= 1'b1;
    end
  end

  // Candidate counters of the first decision stage
  logic [2:0]  tile_1;
  logic [3:0]  slot_1;
  logic [4:0]  position_1;
  logic [12:0] threshold_1;
  logic        wrap_1;

  assign wrap_1 = (tile_1 == 3'd7) && (position_1 == 5'd17);

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      tile_1 <= 3'(FIRST_PHASE % 8);
      slot_1 <= 4'(FIRST_PHASE % 9);
      position_1 <= 5'(FIRST_PHASE / 8);
      threshold_1 <= 13'(ROUND / 2 - 1);
    end else begin
      tile_1 <= tile_1 + 3'd1;
      slot_1 <= (slot_1 == 4'd8) ? 4'd0 : slot_1 + 4'd1;
      if (tile_1 == 3'd7) begin
        position_1 <= wrap_1 ? 5'd0 : position_1 + 5'd1;
      end
      if (wrap_1 && threshold_1 < 13'(143 * 48)) begin
        threshold_1 <= threshold_1 + 13'(ROUND);
      end
    end
  end

  // Progress of every context (segments done, next beat). The array rotates
  // once a round, so that its head always belongs to the decision's context.
  logic [16:0] progress [ROUND];
  logic [16:0] writeback;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      for (int i = 0; i < ROUND; i++) begin
        progress[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ROUND - 1; i++) begin
        progress[i] <= progress[i+1];
      end
      progress[ROUND-1] <= writeback;
    end
  end

  // Stage 1: segment of the candidate
  logic        valid_2;
  logic [7:0]  context_2;
  logic [10:0] lap_2;
  logic [5:0]  beat_2;
  logic [18:0] segment_2;
  logic [12:0] threshold_2;
  logic [7:0]  context_1;
  logic [10:0] lap_1;

  assign context_1 = {slot_1, position_1 >= 5'd9, tile_1};
  assign lap_1 = progress[2][16:6];

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= active;
    end
  end

  always_ff @(posedge clk) begin
    context_2 <= context_1;
    lap_2 <= lap_1;
    beat_2 <= progress[2][5:0];
    segment_2 <= 19'(context_1) + {1'b0, lap_1, 7'd0} + {4'd0, lap_1, 4'd0};
    threshold_2 <= threshold_1;
  end

  // Stage 2: work left, start offset, room and the request itself
  logic [5:0]   beats_2;
  logic         first_segment_2;
  logic [22:0]  beat_index_2;
  logic [12:0]  start_2;
  logic [143:0] room;
  logic [143:0] inflight;
  logic         valid_3;
  logic         work_3;
  logic         started_3;
  logic         room_3;
  logic         inflight_3;
  logic [7:0]   context_3;
  logic [26:0]  edge_3;
  logic [16:0]  advanced_3;
  logic [7:0]   room_index_2;

  assign first_segment_2 = (segment_2 == 19'd0);
  assign beats_2 = first_segment_2 ? 6'd32 : 6'd32 + 6'(warmup);
  assign beat_index_2 = first_segment_2 ? 23'(beat_2) : {segment_2[17:0], 5'd0} + 23'(beat_2) - 23'(warmup);
  assign start_2 = 13'(context_2) * 13'(6'd32 + 6'(warmup));
  assign room_index_2 = 8'(18 * context_2[2:0]) + 8'(9 * context_2[3]) + 8'(context_2[7:4]);

  always_ff @(posedge clk) begin
    room <= eb_room;
  end

  // Widen both flag vectors to the index range, so that no select passes their end
  logic [255:0] room_wide;
  logic [255:0] inflight_wide;

  assign room_wide = {112'd0, room};
  assign inflight_wide = {112'd0, inflight};

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    work_3 <= segment_2 < {1'b0, segments};
    started_3 <= start_2 <= threshold_2;
    room_3 <= room_wide[room_index_2];
    inflight_3 <= inflight_wide[context_2];
    context_3 <= context_2;
    edge_3 <= {beat_index_2, 4'd0};
    if (beat_2 == beats_2 - 6'd1) begin
      advanced_3 <= {lap_2 + 11'd1, 6'd0};
    end else begin
      advanced_3 <= {lap_2, beat_2 + 6'd1};
    end
  end

  // Stage 3: decide and queue the request
  logic        issue;
  logic [1:0]  request_count;
  logic [7:0]  expect_count;
  logic        skid_valid;
  logic [7:0]  skid_context;
  logic [26:0] skid_edge;

  // No request issues in the cycle of record_start, when stage 3 still holds a context
  // of the old record but its work flag already compares with the new length.
  assign request_count = 2'(seg_req_valid) + 2'(skid_valid);
  assign issue = valid_3 && !record_start && work_3 && started_3 && room_3 && !inflight_3 && (request_count <= 2'd1)
              && (9'(expect_count) + 9'(request_count) < 9'(EXPECT_DEPTH));
  assign writeback = issue ? advanced_3 : progress[0];

  // Mark requested contexts until their beat is in the ring and counted by the room flag
  logic [7:0]  done_valid;
  logic [7:0]  done_lane;
  logic [31:0] done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      inflight <= '0;
    end else begin
      for (int c = 0; c < ROUND; c++) begin
        if (done_valid[c % 8] && (done_lane[c % 8] == 1'((c / 8) % 2)) && (done_slot[4*(c % 8) +: 4] == 4'(c / 16))) begin
          inflight[c] <= 1'b0;
        end
      end
      if (issue) begin
        inflight[context_3] <= 1'b1;
      end
    end
  end

  // Request output register and its skid entry
  logic request_taken;

  assign request_taken = seg_req_valid && seg_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!seg_req_valid || request_taken) begin
      seg_req_valid <= skid_valid || issue;
      skid_valid <= skid_valid && issue;
    end else begin
      skid_valid <= skid_valid || issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!seg_req_valid || request_taken) begin
      if (skid_valid) begin
        seg_req_context <= skid_context;
        seg_req_edge <= skid_edge;
      end else begin
        seg_req_context <= context_3;
        seg_req_edge <= edge_3;
      end
    end
    if (issue && (skid_valid || (seg_req_valid && !request_taken))) begin
      skid_context <= context_3;
      skid_edge <= edge_3;
    end
  end

  // Contexts of transferred requests, oldest first. The request register's
  // context is written at the write pointer in every cycle, so that only the
  // pointer depends on seg_req_ready.
  logic [7:0] expect_memory [EXPECT_DEPTH];
  logic [7:0] expect_write;
  logic [7:0] expect_read;
  logic [7:0] expect_head;
  logic [7:0] expect_second;
  logic [6:0] expect_next;
  logic       accept;

  assign accept = edge_in_valid && edge_in_ready;
  assign expect_count = expect_write - expect_read;
  assign expect_next = expect_read[6:0] + 7'd1;
  assign expect_head = expect_memory[expect_read[6:0]];
  assign expect_second = expect_memory[expect_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_write <= '0;
      expect_read <= '0;
    end else begin
      if (request_taken) begin
        expect_write <= expect_write + 8'd1;
      end
      if (accept) begin
        expect_read <= expect_read + 8'd1;
      end
    end
  end

  // Write each entry through a clock gate of its own, in place of a hold mux
  // on every bit
  for (genvar e = 0; e < EXPECT_DEPTH; e++) begin : g_expect
    logic       entry_clk;
    logic [7:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(seg_req_valid && (expect_write[6:0] == 7'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= seg_req_context;
    end

    assign expect_memory[e] = entry;
  end

  // Hold ingress while the next beat's tile is still writing its staging register
  logic [2:0] tile_busy [8];
  logic [2:0] head_tile;
  logic [2:0] second_tile;
  logic       ready_hold;
  logic       ready_pop;

  assign head_tile = expect_head[2:0];
  assign second_tile = expect_second[2:0];
  assign ready_hold = (expect_count != 8'd0) && (tile_busy[head_tile] <= 3'd1);
  assign ready_pop = (expect_count >= 8'd2) && (second_tile != head_tile) && (tile_busy[second_tile] <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_in_ready <= 1'b0;
      for (int t = 0; t < 8; t++) begin
        tile_busy[t] <= '0;
      end
    end else begin
      edge_in_ready <= accept ? ready_pop : ready_hold;
      for (int t = 0; t < 8; t++) begin
        if (accept && (head_tile == 3'(t))) begin
          tile_busy[t] <= 3'd7;
        end else if (tile_busy[t] != 3'd0) begin
          tile_busy[t] <= tile_busy[t] - 3'd1;
        end
      end
    end
  end

  // West input register, then one pipe register a column. Each register
  // also carries which of its column's two tiles the beat is for, in one
  // copy for each group of loads in the tile's staging.
  logic         pipe_valid  [COLUMNS];
  logic [ARRIVE_COPIES-1:0] pipe_arrive [COLUMNS][2];
  logic [7:0]   pipe_context [COLUMNS];
  logic [511:0] pipe_data [COLUMNS];
  logic [7:0]   west_tag;
  logic         pipe_clk [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < COLUMNS; j++) begin
        pipe_valid[j] <= 1'b0;
        pipe_arrive[j][0] <= '0;
        pipe_arrive[j][1] <= '0;
      end
    end else begin
      pipe_valid[0] <= accept;
      pipe_arrive[0][0] <= {ARRIVE_COPIES{accept && (expect_head[2:0] == 3'd0)}};
      pipe_arrive[0][1] <= {ARRIVE_COPIES{accept && (expect_head[2:0] == 3'd4)}};
      for (int j = 1; j < COLUMNS; j++) begin
        pipe_valid[j] <= pipe_valid[j-1];
        pipe_arrive[j][0] <= {ARRIVE_COPIES{pipe_valid[j-1] && (pipe_context[j-1][2:0] == 3'(j))}};
        pipe_arrive[j][1] <= {ARRIVE_COPIES{pipe_valid[j-1] && (pipe_context[j-1][2:0] == 3'(j + 4))}};
      end
    end
  end

  clock_gate u_west_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(pipe_clk[0])
  );

  logic [511:0] west_data;
  logic [7:0]   west_context;

  always_ff @(posedge pipe_clk[0]) begin
    west_data <= edge_in_data;
    west_context <= expect_head;
    west_tag <= edge_in_tag;
  end

  assign pipe_data[0] = west_data;
  assign pipe_context[0] = west_context;

  for (genvar j = 1; j < COLUMNS; j++) begin : g_pipe
    logic [511:0] stage_data;
    logic [7:0]   stage_context;

    clock_gate u_pipe_gate (
      .clk(clk),
      .enable(pipe_valid[j-1]),
      .test_enable(scan_en),
      .gated_clk(pipe_clk[j])
    );

    always_ff @(posedge pipe_clk[j]) begin
      stage_data <= pipe_data[j-1];
      stage_context <= pipe_context[j-1];
    end

    assign pipe_data[j] = stage_data;
    assign pipe_context[j] = stage_context;
  end

  // Check the tag and count the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_beat <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      ingress_beat <= pipe_valid[0];
      tag_error <= pipe_valid[0] && (west_tag != pipe_context[0]);
    end
  end

  // Staging register of every tile, at its column
  for (genvar t = 0; t < 8; t++) begin : g_tile
    gpll_feeder_tile #(
      .ARRIVE_COPIES(ARRIVE_COPIES)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .record_start(record_start),
      .arrive(pipe_arrive[t % COLUMNS][t / COLUMNS]),
      .beat_context(pipe_context[t % COLUMNS]),
      .beat_data(pipe_data[t % COLUMNS]),
      .write_enable(edge_write_enable[2*t +: 2]),
      .write_address(edge_write_address[14*t +: 14]),
      .write_data(edge_write_data[128*t +: 128]),
      .write_slot(edge_write_slot[8*t +: 8]),
      .done_valid(done_valid[t]),
      .done_lane(done_lane[t]),
      .done_slot(done_slot[4*t +: 4])
    );
  end

endmodule
