// Feeder staging of one tile

module gpll_feeder_tile #(
  parameter int DONE_DELAY = 4,
  parameter int ARRIVE_COPIES = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         record_start,

  input  logic [ARRIVE_COPIES-1:0] arrive,
  input  logic [7:0]   beat_context,
  input  logic [511:0] beat_data,

  output logic [1:0]   write_enable,
  output logic [13:0]  write_address,
  output logic [127:0] write_data,
  output logic [7:0]   write_slot,

  output logic         done_valid,
  output logic         done_lane,
  output logic [3:0]   done_slot
);

  localparam int RING = 14;

  // Split the arrive flag by destination. Copy 0 steers the pointers and the
  // word count, copies 1 to 4 each a quarter of the staging register, and
  // copies 5 and 6 the write registers of lanes 0 and 1, so that no copy
  // drives more than about 120 loads.
  localparam int STAGING_PARTS = 4;
  localparam int PART_BITS = 448 / STAGING_PARTS;
  localparam int WRITE_COPY = 1 + STAGING_PARTS;

  logic arrive_control;

  assign arrive_control = arrive[0];

  // Ring write pointers, one per lane and slot
  logic [3:0] pointer [2][9];
  logic       arrive_lane;
  logic [3:0] arrive_slot;
  logic [3:0] start_pointer;
  logic [3:0] advanced_pointer;

  assign arrive_lane = beat_context[3];
  assign arrive_slot = beat_context[7:4];

  always_comb begin
    start_pointer = '0;
    for (int k = 0; k < 9; k++) begin
      if (arrive_slot == 4'(k)) begin
        start_pointer = pointer[arrive_lane][k];
      end
    end
  end

  assign advanced_pointer = (start_pointer >= 4'(RING - 8)) ? start_pointer - 4'(RING - 8) : start_pointer + 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 9; k++) begin
          pointer[l][k] <= '0;
        end
      end
    end else if (arrive_control) begin
      for (int k = 0; k < 9; k++) begin
        if (arrive_slot == 4'(k)) begin
          pointer[arrive_lane][k] <= advanced_pointer;
        end
      end
    end
  end

  // Count the held words
  logic [2:0] remaining;
  logic       busy;

  assign busy = arrive_control || (remaining != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      remaining <= '0;
    end else if (arrive_control) begin
      remaining <= 3'd7;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end
  end

  // Gate the staging register while no beat is staged
  logic staging_clk;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  // Hold words 1 to 7 of the beat
  logic [447:0] staging;
  logic [447:0] shifted;
  logic         lane;
  logic [3:0]   slot;
  logic [3:0]   word_pointer;
  logic [3:0]   first_next;
  logic [3:0]   word_next;

  assign first_next = (start_pointer == 4'(RING - 1)) ? 4'd0 : start_pointer + 4'd1;
  assign word_next = (word_pointer == 4'(RING - 1)) ? 4'd0 : word_pointer + 4'd1;
  assign shifted = {64'd0, staging[447:64]};

  for (genvar q = 0; q < STAGING_PARTS; q++) begin : g_part
    always_ff @(posedge staging_clk) begin
      if (arrive[1 + q]) begin
        staging[PART_BITS*q +: PART_BITS] <= beat_data[64 + PART_BITS*q +: PART_BITS];
      end else begin
        staging[PART_BITS*q +: PART_BITS] <= shifted[PART_BITS*q +: PART_BITS];
      end
    end
  end

  always_ff @(posedge staging_clk) begin
    if (arrive_control) begin
      lane <= arrive_lane;
      slot <= arrive_slot;
      word_pointer <= first_next;
    end else begin
      word_pointer <= word_next;
    end
  end

  // Write the first word at once and the held words one a cycle, each
  // through a write register of its own lane's edge buffer
  logic [1:0] write_next;
  logic [6:0] first_address;
  logic [6:0] held_address;

  assign write_next[0] = arrive_control ? !arrive_lane : (remaining != 3'd0) && !lane;
  assign write_next[1] = arrive_control ? arrive_lane : (remaining != 3'd0) && lane;
  assign first_address = 7'(arrive_slot) * 7'(RING) + 7'(start_pointer);
  assign held_address = 7'(slot) * 7'(RING) + 7'(word_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      write_enable <= '0;
    end else begin
      write_enable <= write_next;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_write
    logic write_clk;

    clock_gate u_write_gate (
      .clk(clk),
      .enable(write_next[l]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (arrive[WRITE_COPY + l]) begin
        write_data[64*l +: 64] <= beat_data[63:0];
        write_address[7*l +: 7] <= first_address;
        write_slot[4*l +: 4] <= arrive_slot;
      end else begin
        write_data[64*l +: 64] <= staging[63:0];
        write_address[7*l +: 7] <= held_address;
        write_slot[4*l +: 4] <= slot;
      end
    end
  end

  // Report the beat written once the tile's room flag has counted its last word
  logic [DONE_DELAY-1:0] done_pipe;
  logic [4:0]            done_entry [DONE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      done_pipe <= '0;
    end else begin
      done_pipe <= {done_pipe[DONE_DELAY-2:0], remaining == 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    done_entry[0] <= {lane, slot};
    for (int i = 1; i < DONE_DELAY; i++) begin
      done_entry[i] <= done_entry[i-1];
    end
  end

  assign done_valid = done_pipe[DONE_DELAY-1];
  assign done_lane = done_entry[DONE_DELAY-1][4];
  assign done_slot = done_entry[DONE_DELAY-1][3:0];

  // Check the staging spacing. Each check starts a cycle after the reset is
  // seen high, so that a random start state before the first reset is not judged.
  staging_free : assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(arrive_control && remaining != 3'd0));
  arrive_copies : assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> (arrive == '0) || (arrive == '1));

endmodule
