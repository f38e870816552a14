// Feeder lane staging

module gpll_feeder_lane #(
  parameter int LANE = 0,
  parameter int DONE_DELAY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_start,

  input  logic         beat_valid,
  input  logic [7:0]   beat_context,
  input  logic [511:0] beat_data,

  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data,
  output logic [3:0]   write_slot,

  output logic         done_valid,
  output logic [3:0]   done_slot
);

  localparam int RING = 14;

  // Recognize a beat for this lane
  logic       arrive;
  logic [3:0] arrive_slot;

  assign arrive = beat_valid && (beat_context[3:0] == 4'(LANE));
  assign arrive_slot = beat_context[7:4];

  // Ring write pointers, one per slot
  logic [3:0] pointer [9];
  logic [3:0] start_pointer;
  logic [3:0] advanced_pointer;

  assign start_pointer = pointer[arrive_slot];
  assign advanced_pointer = (start_pointer >= 4'(RING - 8)) ? start_pointer - 4'(RING - 8) : start_pointer + 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      for (int k = 0; k < 9; k++) begin
        pointer[k] <= '0;
      end
    end else if (arrive) begin
      pointer[arrive_slot] <= advanced_pointer;
    end
  end

  // Staging register for words 1 to 7
  logic [447:0] staging;
  logic [2:0]   remaining;
  logic [3:0]   slot;
  logic [3:0]   word_pointer;
  logic [3:0]   first_next;
  logic [3:0]   word_next;

  assign first_next = (start_pointer == 4'(RING - 1)) ? 4'd0 : start_pointer + 4'd1;
  assign word_next = (word_pointer == 4'(RING - 1)) ? 4'd0 : word_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      remaining <= '0;
    end else if (arrive) begin
      remaining <= 3'd7;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      staging <= beat_data[511:64];
      slot <= arrive_slot;
      word_pointer <= first_next;
    end else if (remaining != 3'd0) begin
      staging <= {64'd0, staging[447:64]};
      word_pointer <= word_next;
    end
  end

  // Write the first word at once and the held words one a cycle
  logic [6:0] ring_base;
  logic [3:0] ring_pointer;

  assign ring_base = arrive ? 7'(arrive_slot) * 7'(RING) : 7'(slot) * 7'(RING);
  assign ring_pointer = arrive ? start_pointer : word_pointer;

  assign write_enable = arrive || (remaining != 3'd0);
  assign write_address = ring_base + 7'(ring_pointer);
  assign write_data = arrive ? beat_data[63:0] : staging[63:0];
  assign write_slot = arrive ? arrive_slot : slot;

  // Report the beat written once the tile's room flag has counted its last word
  logic [DONE_DELAY-1:0] done_pipe;
  logic [3:0]            done_slot_pipe [DONE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      done_pipe <= '0;
    end else begin
      done_pipe <= {done_pipe[DONE_DELAY-2:0], remaining == 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    done_slot_pipe[0] <= slot;
    for (int i = 1; i < DONE_DELAY; i++) begin
      done_slot_pipe[i] <= done_slot_pipe[i-1];
    end
  end

  assign done_valid = done_pipe[DONE_DELAY-1];
  assign done_slot = done_slot_pipe[DONE_DELAY-1];

  // Check the staging spacing
  staging_free : assert property (@(posedge clk) disable iff (!rst_n) !(arrive && remaining != 3'd0));

endmodule
