// Tile sequencer

module gpll_sequencer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           tile_id,
  input  logic                 record_start,
  input  logic [4:0]           cfg_warmup,

  input  logic [LANES-1:0]     word_valid,
  input  logic [4*LANES-1:0]   word_slot,
  output logic [LANES-1:0]     eb_ren,
  output logic [7*LANES-1:0]   eb_raddr,
  output logic [9*LANES-1:0]   eb_room,

  output logic [4*LANES-1:0]   rd_slot,
  output logic [LANES-1:0]     op_valid,
  output logic [4*LANES-1:0]   op_slot,
  output logic                 seed_en,
  output logic [4:0]           seed_entry,
  output logic [95:0]          seed_data,
  output logic [4:0]           drain_entry,
  output logic [4:0]           dbg_read_entry,
  input  logic [95:0]          dbg_read_data,

  input  logic [127:0]         word_free,
  output logic [LANES-1:0]     reserve_valid,
  output logic [7*LANES-1:0]   reserve_addr,
  output logic                 close_valid,
  output logic                 close_tail,
  input  logic                 packer_pending,

  input  logic                 dbg_req,
  input  logic                 dbg_write,
  input  logic [4:0]           dbg_entry,
  input  logic [95:0]          dbg_wdata,
  output logic                 dbg_ack,
  output logic [95:0]          dbg_rdata
);

  localparam int ENTRIES = 9 * LANES;
  localparam int CLOSE_DEPTH = 10;
  localparam int FLIGHT = 10;

  // Arm the checks once the reset has been seen, because a start state before it is arbitrary
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Cycle and slot counters
  logic [7:0] cycle;
  logic [3:0] slot;
  logic       seeding;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      cycle <= '0;
      slot <= '0;
    end else begin
      cycle <= (cycle == 8'd143) ? 8'd0 : cycle + 8'd1;
      slot <= (slot == 4'd8) ? 4'd0 : slot + 4'd1;
    end
  end

  // Allow issue from the first record start on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (record_start) begin
      running <= 1'b1;
    end
  end

  // Derive the last beat from the warm-up
  logic [5:0] last_beat;

  always_ff @(posedge clk) begin
    last_beat <= {1'b0, cfg_warmup} + 6'd31;
  end

  // Place the close phases of both lanes
  logic [1:0] close_phase;

  assign close_phase[0] = (cycle[2:0] == tile_id) && (cycle < 8'd72);
  assign close_phase[1] = (cycle[2:0] == tile_id) && (cycle >= 8'd72);

  // Seeding and debug state
  logic       seed_lane;
  logic [3:0] seed_slot;
  logic [7:0] seed_context;
  logic       dbg_accept;

  // Per-slot state
  logic [9:0] count    [LANES][9];
  logic [3:0] word_ptr [LANES][9];
  logic [3:0] unfreed  [LANES][9];
  logic       open     [LANES][9];

  // Decision signals per lane
  logic [LANES-1:0] ready;
  logic [LANES-1:0] issue;
  logic [LANES-1:0] completes;
  logic [LANES-1:0] closing;
  logic [LANES-1:0] result_close;
  logic [LANES-1:0] last;
  logic [LANES-1:0] parity;
  logic [LANES-1:0] tail_needed;
  logic [6:0]       ring_addr [LANES];
  logic [6:0]       read_addr [LANES];
  logic [1:0]       tail_free;
  logic             tail_pick;

  assign tail_free[0] = word_free[126];
  assign tail_free[1] = word_free[127];
  assign tail_pick = !tail_free[0];

  for (genvar l = 0; l < LANES; l++) begin : g_decide
    logic [9:0] current_count;
    logic [3:0] current_ptr;
    logic [3:0] next_ptr;
    logic       notice_here;
    logic       have_word;
    logic       in_result;
    logic [2:0] ring_word;
    logic [6:0] entry_base;
    logic [3:0] current_unfreed;
    logic [7:0] entry_words;
    logic       room_ok;
    logic       phase_ok;
    logic [3:0] unfreed_next [9];

    // Select the visited slot
    always_comb begin
      current_count = '0;
      current_ptr = '0;
      current_unfreed = '0;
      entry_words = '0;
      for (int k = 0; k < 9; k++) begin
        if (slot == 4'(k)) begin
          current_count = count[l][k];
          current_ptr = word_ptr[l][k];
          current_unfreed = unfreed[l][k];
          entry_words = {tail_free != 2'b00, word_free[7 * (9 * l + k) +: 7]};
        end
      end
    end

    assign next_ptr = (current_ptr == 4'd13) ? 4'd0 : current_ptr + 4'd1;
    assign notice_here = word_valid[l] && (word_slot[4*l +: 4] == slot);

    // Classify the edge by its count
    assign parity[l] = current_count[0];
    assign closing[l] = (current_count[3:0] == 4'hf);
    assign last[l] = closing[l] && (current_count[9:4] == last_beat);
    assign in_result = (current_count[9:4] >= {1'b0, cfg_warmup});
    assign completes[l] = in_result && parity[l];
    assign result_close[l] = in_result && closing[l];

    // Check the edge words. An odd last edge takes its own time from the lane's hold register and needs no next word.
    assign have_word = (current_unfreed != 4'd0) || notice_here;

    // Check the result word that this edge completes
    assign ring_word = current_count[3:1];
    assign tail_needed[l] = (ring_word == 3'd7);
    assign entry_base = 7'(63 * l) + 7'(slot) * 7'd7;
    assign ring_addr[l] = entry_base + 7'(ring_word);
    assign room_ok = !completes[l] || entry_words[ring_word];

    // Hold a closing edge for its own phase
    assign phase_ok = !closing[l] || close_phase[l];

    assign ready[l] = running && !seeding && !record_start && (have_word || last[l]) && room_ok && phase_ok;
    assign read_addr[l] = 7'(slot) * 7'd14 + 7'(parity[l] ? next_ptr : current_ptr);

    // Count edge words written and not yet freed. An even visit frees its word.
    always_comb begin
      for (int k = 0; k < 9; k++) begin
        unfreed_next[k] = unfreed[l][k];
        if (word_valid[l] && (word_slot[4*l +: 4] == 4'(k))) begin
          unfreed_next[k] = unfreed_next[k] + 4'd1;
        end
        if (issue[l] && (slot == 4'(k)) && !parity[l]) begin
          unfreed_next[k] = unfreed_next[k] - 4'd1;
        end
      end
    end

    // Update the slot state
    always_ff @(posedge clk) begin
      if (!rst_n || record_start) begin
        for (int k = 0; k < 9; k++) begin
          count[l][k] <= '0;
          word_ptr[l][k] <= '0;
          unfreed[l][k] <= '0;
          open[l][k] <= 1'b0;
        end
      end else begin
        for (int k = 0; k < 9; k++) begin
          unfreed[l][k] <= unfreed_next[k];
          if (seeding && (seed_lane == 1'(l)) && (seed_slot == 4'(k))) begin
            count[l][k] <= seed_data[77:68];
          end
          if (issue[l] && (slot == 4'(k))) begin
            count[l][k] <= last[l] ? 10'd0 : current_count + 10'd1;
            open[l][k] <= !last[l];
            if (parity[l]) begin
              word_ptr[l][k] <= next_ptr;
            end
          end
        end
      end
    end

    // Report room for one more beat
    logic [8:0] room;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= '0;
      end else begin
        for (int k = 0; k < 9; k++) begin
          room[k] <= record_start || (unfreed_next[k] <= 4'd6);
        end
      end
    end

    assign eb_room[9*l +: 9] = room;

    // Check that the ring never overfills
    assert property (@(posedge clk) disable iff (!rst_n || !armed)
      !(word_valid[l] && unfreed[l][word_slot[4*l +: 4]] == 4'd14));
  end

  // Keep the write skid within one word. Lane 1 yields unless it holds its close phase.
  logic skid_predicted;
  logic [1:0] completing;

  if (LANES > 1) begin : g_skid_two
    logic skid_conflict;

    assign skid_conflict = skid_predicted && ready[0] && completes[0] && ready[1] && completes[1];
    assign issue[0] = ready[0] && !(skid_conflict && closing[1]);
    assign issue[1] = ready[1] && !(skid_conflict && !closing[1]);
    assign completing = 2'(issue[0] && completes[0]) + 2'(issue[1] && completes[1]);
  end else begin : g_skid_one
    assign issue[0] = ready[0];
    assign completing = 2'(issue[0] && completes[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      skid_predicted <= 1'b0;
    end else begin
      skid_predicted <= (2'(skid_predicted) + completing) == 2'd2;
    end
  end

  // Reserve the result words
  for (genvar l = 0; l < LANES; l++) begin : g_reserve
    assign reserve_valid[l] = issue[l] && completes[l];
    assign reserve_addr[7*l +: 7] = tail_needed[l] ? {6'b111111, tail_pick} : ring_addr[l];
  end

  // Register the edge-buffer reads and the issued slot
  logic [LANES-1:0] issued;
  logic [3:0]       issued_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_ren <= '0;
      issued <= '0;
      op_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        eb_ren[l] <= issue[l] && !last[l];
      end
      issued <= issue;
      op_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      eb_raddr[7*l +: 7] <= read_addr[l];
      op_slot[4*l +: 4] <= issued_slot;
    end
    issued_slot <= slot;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_read_slot
    assign rd_slot[4*l +: 4] = issued_slot;
  end

  // Carry a result close to its drain read and its result
  logic [CLOSE_DEPTH-1:0] close_pipe_valid;
  logic [CLOSE_DEPTH-1:0] close_pipe_lane;
  logic [CLOSE_DEPTH-1:0] close_pipe_tail;
  logic                   close_issue;
  logic                   close_lane;

  always_comb begin
    close_issue = 1'b0;
    close_lane = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (issue[l] && result_close[l]) begin
        close_issue = 1'b1;
        close_lane = 1'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      close_pipe_valid <= '0;
    end else begin
      close_pipe_valid <= {close_pipe_valid[CLOSE_DEPTH-2:0], close_issue};
    end
  end

  always_ff @(posedge clk) begin
    close_pipe_lane <= {close_pipe_lane[CLOSE_DEPTH-2:0], close_lane};
    close_pipe_tail <= {close_pipe_tail[CLOSE_DEPTH-2:0], tail_pick};
  end

  // Address the drain read three cycles before the closing edge's write lands, so that its data can be registered in the
  // file and again in the packer. The entry holds still from the closing edge's own read until that write lands.
  // The slot counter has moved seven slots on since the close was issued.
  logic [3:0] drain_slot;

  assign drain_slot = (slot >= 4'd7) ? slot - 4'd7 : slot + 4'd2;
  assign drain_entry = close_pipe_lane[CLOSE_DEPTH-4] ? 5'(drain_slot) + 5'd9 : 5'(drain_slot);
  assign close_valid = close_pipe_valid[CLOSE_DEPTH-1];
  assign close_tail = close_pipe_tail[CLOSE_DEPTH-1];

  // Seed every entry at record start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeding <= 1'b0;
      seed_lane <= 1'b0;
      seed_slot <= '0;
    end else if (record_start) begin
      seeding <= 1'b1;
      seed_lane <= 1'b0;
      seed_slot <= '0;
    end else if (seeding) begin
      if (seed_slot == 4'd8) begin
        seed_slot <= '0;
        seed_lane <= !seed_lane;
        seeding <= (LANES > 1) && !seed_lane;
      end else begin
        seed_slot <= seed_slot + 4'd1;
      end
    end
  end

  assign seed_context = {seed_slot, seed_lane, tile_id};

  always_comb begin
    seed_en = seeding || dbg_accept;
    seed_entry = dbg_entry;
    seed_data = dbg_wdata;
    if (seeding) begin
      seed_entry = seed_lane ? 5'(seed_slot) + 5'd9 : 5'(seed_slot);
      seed_data = '0;
      seed_data[95:78] = 18'(seed_context);
      seed_data[77:68] = (seed_context == 8'd0) ? {1'b0, cfg_warmup, 4'd0} : 10'd0;
    end
  end

  // Track work in flight for the debug write rule
  logic [FLIGHT-1:0] in_flight;
  logic              slots_busy;
  logic              busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[FLIGHT-2:0], |issue};
    end
  end

  always_comb begin
    slots_busy = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 9; k++) begin
        if (open[l][k] || (unfreed[l][k] != 4'd0)) begin
          slots_busy = 1'b1;
        end
      end
    end
  end

  assign busy = record_start || seeding || slots_busy || (|in_flight) || packer_pending;

  // Register the busy flag, which reaches every entry's clock gate through the seed port. The tile leaves idle
  // only at a record start, which is also checked directly.
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // Serve debug reads and writes. A write is refused while busy, and the reply then carries the entry unchanged.
  logic dbg_reply;

  assign dbg_accept = dbg_req && dbg_write && !busy_q && !record_start && (dbg_entry < 5'(ENTRIES));
  assign dbg_read_entry = dbg_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_reply <= 1'b0;
      dbg_ack <= 1'b0;
    end else begin
      dbg_reply <= dbg_req;
      dbg_ack <= dbg_reply;
    end
  end

  always_ff @(posedge clk) begin
    if (dbg_reply) begin
      dbg_rdata <= dbg_read_data;
    end
  end

endmodule
