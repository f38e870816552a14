// Feeder staging of one tile

module gpll_feeder_tile #(
  parameter int DONE_DELAY = 4,
  parameter int ARRIVE_COPIES = 2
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

  // Split the arrive flag by destination. Copy 0 steers the pointers, the
  // word sequence and the write addresses, and copy 1 the staging gate and
  // the first word's select, so that neither drives more than about 70 loads.
  logic arrive_control;
  logic arrive_data;

  assign arrive_control = arrive[0];
  assign arrive_data = arrive[1];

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

  // Step through the held words, one bit per word 1 to 7
  logic [6:0] held;
  logic       holding;

  assign holding = held != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      held <= '0;
    end else if (arrive_control) begin
      held <= 7'd1;
    end else begin
      held <= {held[5:0], 1'b0};
    end
  end

  // Take words 1 to 7 of the beat, and the beat's lane and slot, once on
  // arrival. The words are then selected in place rather than shifted, so
  // the staging register needs no load mux.
  logic         staging_clk;
  logic [447:0] staging;
  logic         lane;
  logic [3:0]   slot;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(arrive_data),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= beat_data[511:64];
    lane <= arrive_lane;
    slot <= arrive_slot;
  end

  // Follow the ring position of the next held word
  logic [3:0] word_pointer;
  logic [3:0] first_next;
  logic [3:0] word_next;

  assign first_next = (start_pointer == 4'(RING - 1)) ? 4'd0 : start_pointer + 4'd1;
  assign word_next = (word_pointer == 4'(RING - 1)) ? 4'd0 : word_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (arrive_control) begin
      word_pointer <= first_next;
    end else begin
      word_pointer <= word_next;
    end
  end

  // Select the word to write: word 0 from the beat itself, else the held word
  logic [63:0] next_word;

  always_comb begin
    next_word = {64{arrive_data}} & beat_data[63:0];
    for (int w = 1; w < 8; w++) begin
      next_word = next_word | ({64{held[w-1]}} & staging[64*(w-1) +: 64]);
    end
  end

  // Write the first word at once and the held words one a cycle, each
  // through a write register of its own lane's edge buffer
  logic [1:0] write_next;
  logic [6:0] first_address;
  logic [6:0] held_address;

  assign write_next[0] = arrive_control ? !arrive_lane : holding && !lane;
  assign write_next[1] = arrive_control ? arrive_lane : holding && lane;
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
      write_data[64*l +: 64] <= next_word;
      if (arrive_control) begin
        write_address[7*l +: 7] <= first_address;
        write_slot[4*l +: 4] <= arrive_slot;
      end else begin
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
      done_pipe <= {done_pipe[DONE_DELAY-2:0], held[6]};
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
  staging_free : assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(arrive_control && holding));
  arrive_copies : assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> (arrive == '0) || (arrive == '1));

endmodule
