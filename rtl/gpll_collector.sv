// Result collector and egress

module gpll_collector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            record_start,

  input  logic [7:0]      beat_valid,
  input  logic [39:0]     beat_entry,
  input  logic [7:0]      beat_tail,
  input  logic [183:0]    beat_tag,

  output logic [7:0]      result_read_enable,
  output logic [55:0]     result_read_address,
  input  logic [511:0]    result_read_data,

  output logic            result_out_valid,
  input  logic            result_out_ready,
  output logic [511:0]    result_out_data,
  output logic [22:0]     result_out_tag,

  output logic            egress_beat
);

  // Egress slot phase from the schedule model: in tile cycle t the slot
  // counter holds (t + EGRESS_PHASE) mod 8 while the pipe advances. The tiles
  // count cycle 0 two cycles after record_start.
  localparam int EGRESS_PHASE = 1;
  localparam int TILE_START = 2;
  localparam int COLUMNS = 4;
  localparam logic [2:0] FIRST_SLOT = 3'((EGRESS_PHASE + 8 + 1 - TILE_START) % 8);

  // Advance flags and slot counters, one copy a column and one at the east end
  logic       advance_east;
  logic       advance [COLUMNS];
  logic [2:0] slot    [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < COLUMNS; j++) begin
        advance[j] <= 1'b1;
      end
    end else begin
      for (int j = 0; j < COLUMNS; j++) begin
        advance[j] <= advance_east;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      for (int j = 0; j < COLUMNS; j++) begin
        slot[j] <= FIRST_SLOT;
      end
    end else begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (advance[j]) begin
          slot[j] <= slot[j] + 3'd1;
        end
      end
    end
  end

  // Stage of every tile. Tile T inserts at column T mod 4 in the cycles whose slot label is T.
  logic         send      [8];
  logic [511:0] send_data [8];
  logic [22:0]  send_tag  [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic       window;
    logic [2:0] label;

    assign label = slot[t % COLUMNS] + 3'd1 - 3'(t % COLUMNS);
    assign window = advance[t % COLUMNS] && (label == 3'(t));

    gpll_collector_tile u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .beat_valid(beat_valid[t]),
      .beat_entry(beat_entry[5*t +: 5]),
      .beat_tail(beat_tail[t]),
      .beat_tag(beat_tag[23*t +: 23]),
      .read_enable(result_read_enable[t]),
      .read_address(result_read_address[7*t +: 7]),
      .read_data(result_read_data[64*t +: 64]),
      .window(window),
      .send(send[t]),
      .send_data(send_data[t]),
      .send_tag(send_tag[t])
    );
  end

  // Egress pipe, one register a column
  logic         pipe_valid [COLUMNS];
  logic [511:0] pipe_data  [COLUMNS];
  logic [22:0]  pipe_tag   [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < COLUMNS; j++) begin
        pipe_valid[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (advance[j]) begin
          pipe_valid[j] <= send[j] || send[j+4] || ((j > 0) && pipe_valid[(j+COLUMNS-1) % COLUMNS]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      if (advance[j]) begin
        if (send[j]) begin
          pipe_data[j] <= send_data[j];
          pipe_tag[j] <= send_tag[j];
        end else if (send[j+4]) begin
          pipe_data[j] <= send_data[j+4];
          pipe_tag[j] <= send_tag[j+4];
        end else if (j > 0) begin
          pipe_data[j] <= pipe_data[(j+COLUMNS-1) % COLUMNS];
          pipe_tag[j] <= pipe_tag[(j+COLUMNS-1) % COLUMNS];
        end
      end
    end
  end

  // Egress register and two skid entries. The pipe stops two cycles after
  // the queue holds two beats, so the third entry takes the beat in flight.
  logic         push;
  logic         pop;
  logic         skid_valid [2];
  logic [511:0] skid_data  [2];
  logic [22:0]  skid_tag   [2];
  logic         out_next;
  logic         first_next;
  logic         second_next;

  assign push = advance[COLUMNS-1] && pipe_valid[COLUMNS-1];
  assign pop = result_out_valid && result_out_ready;

  always_comb begin
    if (pop) begin
      out_next = skid_valid[0] || push;
      first_next = skid_valid[1] || (skid_valid[0] && push);
      second_next = skid_valid[1] && push;
    end else begin
      out_next = result_out_valid || push;
      first_next = skid_valid[0] || (result_out_valid && push);
      second_next = skid_valid[1] || (skid_valid[0] && push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_out_valid <= 1'b0;
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      advance_east <= 1'b1;
      egress_beat <= 1'b0;
    end else begin
      result_out_valid <= out_next;
      skid_valid[0] <= first_next;
      skid_valid[1] <= second_next;
      advance_east <= !first_next;
      egress_beat <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !result_out_valid) begin
      if (skid_valid[0]) begin
        result_out_data <= skid_data[0];
        result_out_tag <= skid_tag[0];
      end else begin
        result_out_data <= pipe_data[COLUMNS-1];
        result_out_tag <= pipe_tag[COLUMNS-1];
      end
    end
    if (pop) begin
      if (skid_valid[1]) begin
        skid_data[0] <= skid_data[1];
        skid_tag[0] <= skid_tag[1];
      end else begin
        skid_data[0] <= pipe_data[COLUMNS-1];
        skid_tag[0] <= pipe_tag[COLUMNS-1];
      end
    end else if (!skid_valid[0]) begin
      skid_data[0] <= pipe_data[COLUMNS-1];
      skid_tag[0] <= pipe_tag[COLUMNS-1];
    end
    if (pop || !skid_valid[1]) begin
      skid_data[1] <= pipe_data[COLUMNS-1];
      skid_tag[1] <= pipe_tag[COLUMNS-1];
    end
  end

  // Check the egress queue
  egress_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && result_out_valid && skid_valid[0] && skid_valid[1]));

endmodule
