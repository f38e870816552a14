// Context register file

module gpll_regfile #(
  parameter int LANES = 2
) (
  input  logic                  clk,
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
  output logic [95:0]           drain_data,

  input  logic [4:0]            dbg_entry,
  output logic [95:0]           dbg_data
);

  localparam int SLOTS = 9;
  localparam int ENTRIES = SLOTS * LANES;

  logic [95:0] entry [ENTRIES];

  // ---------------------------------------------------------------- writes
  logic [ENTRIES-1:0] lane_hit;
  logic [ENTRIES-1:0] seed_hit;
  logic [ENTRIES-1:0] gated_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_write
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign lane_hit[SLOTS*l+k] = wr_en[l] & (wr_slot[4*l +: 4] == 4'(k));
    end
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    assign seed_hit[n] = seed_en & (seed_entry == 5'(n));

    // Clock each entry only when a port writes it
    clock_gate u_gate (
      .clk(clk),
      .enable(lane_hit[n] | seed_hit[n]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[n])
    );

    // The lane port wins; seeding happens only while the tile is idle
    logic [95:0] value;

    always_ff @(posedge gated_clk[n]) begin
      if (lane_hit[n])
        value <= wr_data[96*(n/SLOTS) +: 96];
      else
        value <= seed_data;
    end

    assign entry[n] = value;
  end

  collision_check : assert property (@(posedge clk) (lane_hit & seed_hit) == '0);

  // ---------------------------------------------------------------- lane reads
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

  // ---------------------------------------------------------------- drain and debug reads
  logic [ENTRIES-1:0] drain_select;
  logic [ENTRIES-1:0] dbg_select;

  always_ff @(posedge clk) begin
    for (int n = 0; n < ENTRIES; n++) begin
      drain_select[n] <= drain_entry == 5'(n);
      dbg_select[n] <= dbg_entry == 5'(n);
    end
  end

  always_comb begin
    drain_data = '0;
    dbg_data = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      drain_data = drain_data | ({96{drain_select[n]}} & entry[n]);
      dbg_data = dbg_data | ({96{dbg_select[n]}} & entry[n]);
    end
  end

endmodule
