// Segment feeder

module gpll_feeder (
  input  logic            clk,
  input  logic            rst_n,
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
  localparam int REQUEST_PHASE = 105;
  localparam int TILE_START = 2;
  localparam int ROUND = 144;
  localparam int FIRST_PHASE = (REQUEST_PHASE + 3 - TILE_START) % ROUND;
  localparam int EXPECT_DEPTH = 128;
  localparam int COLUMNS = 4;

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

  // Per-context progress, rotating once per round so that the head is always the decision's context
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

  // Stage 1: segment number of the candidate
  logic        valid_2;
  logic [7:0]  context_2;
  logic [10:0] round_2;
  logic [5:0]  beat_2;
  logic [17:0] segment_2;
  logic [12:0] threshold_2;
  logic [7:0]  context_1;
  logic [10:0] round_1;

  assign context_1 = {slot_1, position_1 >= 5'd9, tile_1};
  assign round_1 = progress[2][16:6];

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= active;
    end
  end

  always_ff @(posedge clk) begin
    context_2 <= context_1;
    round_2 <= round_1;
    beat_2 <= progress[2][5:0];
    segment_2 <= 18'(context_1) + {round_1, 7'd0} + {3'd0, round_1, 4'd0};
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

  assign first_segment_2 = (segment_2 == 18'd0);
  assign beats_2 = first_segment_2 ? 6'd32 : 6'd32 + 6'(warmup);
  assign beat_index_2 = first_segment_2 ? 23'(beat_2) : {segment_2, 5'd0} + 23'(beat_2) - 23'(warmup);
  assign start_2 = 13'(context_2) * 13'(6'd32 + 6'(warmup));
  assign room_index_2 = 8'(18 * context_2[2:0]) + 8'(9 * context_2[3]) + 8'(context_2[7:4]);

  always_ff @(posedge clk) begin
    room <= eb_room;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    work_3 <= segment_2 < segments;
    started_3 <= start_2 <= threshold_2;
    room_3 <= room[room_index_2];
    inflight_3 <= inflight[context_2];
    context_3 <= context_2;
    edge_3 <= {beat_index_2, 4'd0};
    if (beat_2 == beats_2 - 6'd1) begin
      advanced_3 <= {round_2 + 11'd1, 6'd0};
    end else begin
      advanced_3 <= {round_2, beat_2 + 6'd1};
    end
  end

  // Stage 3: decide and queue the request
  logic        issue;
  logic [1:0]  request_count;
  logic [7:0]  expect_count;
  logic        skid_valid;
  logic [7:0]  skid_context;
  logic [26:0] skid_edge;

  assign request_count = 2'(seg_req_valid) + 2'(skid_valid);
  assign issue = valid_3 && work_3 && started_3 && room_3 && !inflight_3 && (request_count <= 2'd1)
              && (9'(expect_count) + 9'(request_count) < 9'(EXPECT_DEPTH));
  assign writeback = issue ? advanced_3 : progress[0];

  // Mark requested contexts until their beat is in the ring and counted by the room flag
  logic [15:0] done_valid;
  logic [63:0] done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      inflight <= '0;
    end else begin
      for (int c = 0; c < ROUND; c++) begin
        if (done_valid[c % 16] && (done_slot[4*(c % 16) +: 4] == 4'(c / 16))) begin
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

  // Contexts of transferred requests, oldest first
  logic [7:0] expect_memory [EXPECT_DEPTH];
  logic [6:0] expect_write;
  logic [6:0] expect_read;
  logic [7:0] expect_head;
  logic [7:0] expect_second;
  logic       accept;

  assign accept = edge_in_valid && edge_in_ready;
  assign expect_head = expect_memory[expect_read];
  assign expect_second = expect_memory[expect_read + 7'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_write <= '0;
      expect_read <= '0;
      expect_count <= '0;
    end else begin
      if (request_taken) begin
        expect_write <= expect_write + 7'd1;
      end
      if (accept) begin
        expect_read <= expect_read + 7'd1;
      end
      expect_count <= expect_count + 8'(request_taken) - 8'(accept);
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      expect_memory[expect_write] <= seg_req_context;
    end
  end

  // Hold ingress while the next beat's lane is still writing its staging register
  logic [2:0] lane_busy [16];
  logic [3:0] head_lane;
  logic [3:0] second_lane;
  logic       ready_hold;
  logic       ready_pop;

  assign head_lane = expect_head[3:0];
  assign second_lane = expect_second[3:0];
  assign ready_hold = (expect_count != 8'd0) && (lane_busy[head_lane] <= 3'd1);
  assign ready_pop = (expect_count >= 8'd2) && (second_lane != head_lane) && (lane_busy[second_lane] <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_in_ready <= 1'b0;
      for (int l = 0; l < 16; l++) begin
        lane_busy[l] <= '0;
      end
    end else begin
      edge_in_ready <= accept ? ready_pop : ready_hold;
      for (int l = 0; l < 16; l++) begin
        if (accept && (head_lane == 4'(l))) begin
          lane_busy[l] <= 3'd7;
        end else if (lane_busy[l] != 3'd0) begin
          lane_busy[l] <= lane_busy[l] - 3'd1;
        end
      end
    end
  end

  // West input register, then one pipe register a column
  logic         pipe_valid [COLUMNS];
  logic [7:0]   pipe_context [COLUMNS];
  logic [511:0] pipe_data [COLUMNS];
  logic [7:0]   west_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < COLUMNS; j++) begin
        pipe_valid[j] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= accept;
      for (int j = 1; j < COLUMNS; j++) begin
        pipe_valid[j] <= pipe_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_data[0] <= edge_in_data;
    pipe_context[0] <= expect_head;
    west_tag <= edge_in_tag;
    for (int j = 1; j < COLUMNS; j++) begin
      if (pipe_valid[j-1]) begin
        pipe_data[j] <= pipe_data[j-1];
        pipe_context[j] <= pipe_context[j-1];
      end
    end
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

  // Staging register of every lane, at its tile's column
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    gpll_feeder_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .record_start(record_start),
      .beat_valid(pipe_valid[lane % COLUMNS]),
      .beat_context(pipe_context[lane % COLUMNS]),
      .beat_data(pipe_data[lane % COLUMNS]),
      .write_enable(edge_write_enable[lane]),
      .write_address(edge_write_address[7*lane +: 7]),
      .write_data(edge_write_data[64*lane +: 64]),
      .write_slot(edge_write_slot[4*lane +: 4]),
      .done_valid(done_valid[lane]),
      .done_slot(done_slot[4*lane +: 4])
    );
  end

endmodule
