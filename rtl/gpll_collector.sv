// Result collector and egress

module gpll_collector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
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
  // counter holds (t + EGRESS_PHASE) mod 8. The tiles count cycle 0 two
  // cycles after record_start.
  localparam int EGRESS_PHASE = 7;
  localparam int TILE_START = 2;
  localparam int COLUMNS = 4;
  localparam logic [2:0] FIRST_SLOT = 3'((EGRESS_PHASE + 8 + 1 - TILE_START) % 8);

  // Slot counters, one a column. They run in every cycle, so that the slots
  // keep their place against the tiles' close schedule through any stall.
  logic [2:0] slot [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      for (int j = 0; j < COLUMNS; j++) begin
        slot[j] <= FIRST_SLOT;
      end
    end else begin
      for (int j = 0; j < COLUMNS; j++) begin
        slot[j] <= slot[j] + 3'd1;
      end
    end
  end

  // Stage of every tile. Tile T inserts at column T mod 4 in the cycles whose
  // slot label is T, when the pipe advances and no beat comes from the west.
  logic         advance;
  logic         pipe_valid [COLUMNS];
  logic [511:0] pipe_data  [COLUMNS];
  logic [22:0]  pipe_tag   [COLUMNS];
  logic         send       [8];
  logic [511:0] send_data  [8];
  logic [22:0]  send_tag   [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int COLUMN = t % COLUMNS;

    logic       window;
    logic       incoming_free;
    logic [2:0] label;

    assign label = slot[COLUMN] + 3'd1 - 3'(COLUMN);
    assign window = advance && (label == 3'(t));

    if (COLUMN == 0) begin : g_first
      assign incoming_free = 1'b1;
    end else begin : g_later
      assign incoming_free = !pipe_valid[COLUMN-1];
    end

    gpll_collector_tile u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid[t]),
      .beat_entry(beat_entry[5*t +: 5]),
      .beat_tail(beat_tail[t]),
      .beat_tag(beat_tag[23*t +: 23]),
      .read_enable(result_read_enable[t]),
      .read_address(result_read_address[7*t +: 7]),
      .read_data(result_read_data[64*t +: 64]),
      .window(window),
      .incoming_free(incoming_free),
      .send(send[t]),
      .send_data(send_data[t]),
      .send_tag(send_tag[t])
    );
  end

  // Egress pipe, one register a column
  for (genvar j = 0; j < COLUMNS; j++) begin : g_pipe
    logic         moving;
    logic         pipe_clk;
    logic [511:0] data;
    logic [22:0]  tag;

    if (j == 0) begin : g_first
      assign moving = send[j] || send[j+4];
    end else begin : g_later
      assign moving = send[j] || send[j+4] || pipe_valid[j-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe_valid[j] <= 1'b0;
      end else if (advance) begin
        pipe_valid[j] <= moving;
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(advance && moving),
      .test_enable(scan_en),
      .gated_clk(pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
      if (send[j]) begin
        data <= send_data[j];
        tag <= send_tag[j];
      end else if (send[j+4]) begin
        data <= send_data[j+4];
        tag <= send_tag[j+4];
      end else begin
        data <= pipe_data[(j+COLUMNS-1) % COLUMNS];
        tag <= pipe_tag[(j+COLUMNS-1) % COLUMNS];
      end
    end

    assign pipe_data[j] = data;
    assign pipe_tag[j] = tag;
  end

  // Egress register and one skid entry
  // result_out_ready reaches only the egress register's load enable, a data-path
  // enable on flops of the leaf clock. Behind a clock gate it had to arrive before the
  // gate's own clock, which leads the leaves by the gate's whole subtree. The skid
  // entry loads on every push, because its contents count only while skid_valid is set.
  logic         push;
  logic         pop;
  logic         load_out;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [22:0]  skid_tag;
  logic         out_next;
  logic         skid_next;
  logic         skid_clk;

  assign push = advance && pipe_valid[COLUMNS-1];
  assign pop = result_out_valid && result_out_ready;
  assign load_out = pop || !result_out_valid;
  assign out_next = load_out ? (skid_valid || push) : 1'b1;
  assign skid_next = load_out ? (skid_valid && push) : (skid_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_out_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b1;
      egress_beat <= 1'b0;
    end else begin
      result_out_valid <= out_next;
      skid_valid <= skid_next;
      advance <= !(out_next && skid_next);
      egress_beat <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      if (skid_valid) begin
        result_out_data <= skid_data;
        result_out_tag <= skid_tag;
      end else begin
        result_out_data <= pipe_data[COLUMNS-1];
        result_out_tag <= pipe_tag[COLUMNS-1];
      end
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pipe_data[COLUMNS-1];
    skid_tag <= pipe_tag[COLUMNS-1];
  end

  // Check the egress queue
  egress_room : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(push && !load_out && skid_valid));

endmodule
