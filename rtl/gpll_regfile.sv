// Context register file

module gpll_regfile #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [4*LANES-1:0]    rd_slot,
  output logic [96*LANES-1:0]   rd_data,

  input  logic [LANES-1:0]      wr_en,
  input  logic [4*LANES-1:0]    wr_slot,
  input  logic [96*LANES-1:0]   wr_data,

  input  logic                  seed_en,
  input  logic [4:0]            seed_entry,
  input  logic [95:0]           seed_data,

  input  logic [4:0]            drain_entry,
  output logic [27:0]           drain_data,

  input  logic [4:0]            dbg_entry,
  output logic [95:0]           dbg_data
);

  localparam int SLOTS = 9;
  localparam int ENTRIES = SLOTS * LANES;

  logic [95:0] entry [ENTRIES];

  // Arm the checks once the reset has been seen, because a start state before it is arbitrary
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Writes
  logic [ENTRIES-1:0] lane_hit;
  logic [ENTRIES-1:0] seed_hit;
  logic [ENTRIES-1:0] gated_clk;
  logic [95:0]        write_bus [LANES];

  // Share one write bus per lane between its lane port and the seed port. Seeding happens only
  // while the tile is idle, so the lane port wins the bus and a seed beside it is flagged.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_write
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign lane_hit[SLOTS*l+k] = wr_en[l] & (wr_slot[4*l +: 4] == 4'(k));
    end

    assign write_bus[l] = wr_en[l] ? wr_data[96*l +: 96] : seed_data;

    seed_beside_lane_write : assert property (@(posedge clk) disable iff (!rst_n || !armed)
      !(seed_en && wr_en[l] && int'(seed_entry) / SLOTS == l));
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    logic [95:0] value;

    assign seed_hit[n] = seed_en & (seed_entry == 5'(n));

    // Clock each entry only when a port writes it
    clock_gate u_gate (
      .clk(clk),
      .enable(lane_hit[n] | seed_hit[n]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[n])
    );

    always_ff @(posedge gated_clk[n]) begin
      value <= write_bus[n / SLOTS];
    end

    assign entry[n] = value;
  end

  // Lane reads
  // The address registers hold one-hot selects, so each read is one AND-OR tree
  for (genvar l = 0; l < LANES; l++) begin : g_lane_read
    logic [SLOTS-1:0] select;

    always_ff @(posedge clk) begin
      for (int k = 0; k < SLOTS; k++)
        select[k] <= rd_slot[4*l +: 4] == 4'(k);
    end

    always_comb begin
      rd_data[96*l +: 96] = '0;
      for (int k = 0; k < SLOTS; k++)
        rd_data[96*l +: 96] = rd_data[96*l +: 96] | ({96{select[k]}} & entry[SLOTS*l+k]);
    end
  end

  // Drain read
  // Only the tag and edge count are read. Each lane's nine entries feed their own tree and register,
  // so that the trees stay within the lanes' halves of the file and the wire to the packer falls in
  // the next cycle. Data follows its address by two cycles. The select is held twice, once for the
  // count and once for the tag, to halve its fanout.
  localparam int COUNT_LOW = 68;
  localparam int TAG_LOW = 78;

  logic [ENTRIES-1:0] count_select;
  logic [ENTRIES-1:0] tag_select;
  logic [27:0]        drain_part [LANES];

  always_ff @(posedge clk) begin
    for (int n = 0; n < ENTRIES; n++) begin
      count_select[n] <= drain_entry == 5'(n);
      tag_select[n] <= drain_entry == 5'(n);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_drain
    logic [9:0]  count_read;
    logic [17:0] tag_read;

    always_comb begin
      count_read = '0;
      tag_read = '0;
      for (int k = 0; k < SLOTS; k++) begin
        count_read = count_read | ({10{count_select[SLOTS*l+k]}} & entry[SLOTS*l+k][COUNT_LOW +: 10]);
        tag_read = tag_read | ({18{tag_select[SLOTS*l+k]}} & entry[SLOTS*l+k][TAG_LOW +: 18]);
      end
    end

    always_ff @(posedge clk) begin
      drain_part[l] <= {tag_read, count_read};
    end
  end

  always_comb begin
    drain_data = '0;
    for (int l = 0; l < LANES; l++) begin
      drain_data = drain_data | drain_part[l];
    end
  end

  // Debug read
  // The select is held in four copies, each for a quarter of the word, to keep its fanout small.
  localparam int DEBUG_COPIES = 4;
  localparam int DEBUG_SHARE = 96 / DEBUG_COPIES;

  logic [ENTRIES-1:0] dbg_select [DEBUG_COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < DEBUG_COPIES; c++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        dbg_select[c][n] <= dbg_entry == 5'(n);
      end
    end
  end

  always_comb begin
    dbg_data = '0;
    for (int c = 0; c < DEBUG_COPIES; c++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        dbg_data[DEBUG_SHARE*c +: DEBUG_SHARE] = dbg_data[DEBUG_SHARE*c +: DEBUG_SHARE]
                                                 | ({DEBUG_SHARE{dbg_select[c][n]}} & entry[n][DEBUG_SHARE*c +: DEBUG_SHARE]);
      end
    end
  end

endmodule
