// Feeder staging of one tile

module gpll_feeder_tile #(
  parameter int DONE_DELAY = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         record_start,

  input  logic         arrive,
  input  logic [7:0]   beat_context,
  input  logic [511:0] beat_data,

  output logic [1:0]   write_enable,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data,
  output logic [3:0]   write_slot,

  output logic         done_valid,
  output logic         done_lane,
  output logic [3:0]   done_slot
);

  localparam int RING = 14;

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
    end else if (arrive) begin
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

  assign busy = arrive || (remaining != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      remaining <= '0;
    end else if (arrive) begin
      remaining <= 3'd7;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end
  end

  // Gate the staging and write registers while no beat is staged
  logic staging_clk;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  // Hold words 1 to 7, and write the first word at once and the held words one a cycle
  logic [447:0] staging;
  logic         lane;
  logic [3:0]   slot;
  logic [3:0]   word_pointer;
  logic [3:0]   first_next;
  logic [3:0]   word_next;

  assign first_next = (start_pointer == 4'(RING - 1)) ? 4'd0 : start_pointer + 4'd1;
  assign word_next = (word_pointer == 4'(RING - 1)) ? 4'd0 : word_pointer + 4'd1;

  always_ff @(posedge staging_clk) begin
    if (arrive) begin
      staging <= beat_data[511:64];
      lane <= arrive_lane;
      slot <= arrive_slot;
      word_pointer <= first_next;
      write_data <= beat_data[63:0];
      write_address <= 7'(arrive_slot) * 7'(RING) + 7'(start_pointer);
      write_slot <= arrive_slot;
    end else begin
      staging <= {64'd0, staging[447:64]};
      word_pointer <= word_next;
      write_data <= staging[63:0];
      write_address <= 7'(slot) * 7'(RING) + 7'(word_pointer);
      write_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= arrive ? !arrive_lane : (remaining != 3'd0) && !lane;
      write_enable[1] <= arrive ? arrive_lane : (remaining != 3'd0) && lane;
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
  staging_free : assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(arrive && remaining != 3'd0));

endmodule
