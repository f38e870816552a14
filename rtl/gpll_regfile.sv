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

    seed_beside_lane_write : assert property (@(posedge clk) !(seed_en && wr_en[l] && int'(seed_entry) / SLOTS == l));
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

  // Drain and debug reads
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
