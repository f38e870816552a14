// Engine reset testbench

`timescale 1ns/10ps

module xprop_engine_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_phase = 1'b0;
  logic         axi_divider = 1'b0;
  logic         edge_in_valid = 1'b0;
  wire          edge_in_ready;
  logic [511:0] edge_in_data = '0;
  logic [7:0]   edge_in_tag = '0;
  wire          seg_req_valid;
  logic         seg_req_ready = 1'b1;
  wire  [7:0]   seg_req_context;
  wire  [26:0]  seg_req_edge;
  wire          result_out_valid;
  logic         result_out_ready = 1'b1;
  wire  [511:0] result_out_data;
  wire  [22:0]  result_out_tag;
  logic         s_axi_aresetn = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  string resets;
  int core_reset_cycles;
  int axi_reset_cycles;
  int run_cycles;
  int cycle;
  int unknown_cycles;
  int failures;
  bit running;

  // Core clock and the master's divided clock
  // The master's clock reaches axi_phase half a core cycle after it toggles, as the
  // engine expects a signal that it samples on clk.
  always #0.5 clk = ~clk;

  always @(posedge clk)
    axi_divider <= ~axi_divider;

  always @(negedge clk)
    axi_phase <= axi_divider;

  gpll_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_phase        (axi_phase),
    .edge_in_valid    (edge_in_valid),
    .edge_in_ready    (edge_in_ready),
    .edge_in_data     (edge_in_data),
    .edge_in_tag      (edge_in_tag),
    .seg_req_valid    (seg_req_valid),
    .seg_req_ready    (seg_req_ready),
    .seg_req_context  (seg_req_context),
    .seg_req_edge     (seg_req_edge),
    .result_out_valid (result_out_valid),
    .result_out_ready (result_out_ready),
    .result_out_data  (result_out_data),
    .result_out_tag   (result_out_tag),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Check every control output in one cycle
  function automatic void check_controls();
    string unknown;
    unknown = "";
    if ($isunknown(edge_in_ready))
      unknown = {unknown, " edge_in_ready"};
    if ($isunknown(seg_req_valid))
      unknown = {unknown, " seg_req_valid"};
    if ($isunknown(result_out_valid))
      unknown = {unknown, " result_out_valid"};
    if ($isunknown(s_axi_awready))
      unknown = {unknown, " s_axi_awready"};
    if ($isunknown(s_axi_wready))
      unknown = {unknown, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid))
      unknown = {unknown, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp))
      unknown = {unknown, " s_axi_bresp"};
    if ($isunknown(s_axi_arready))
      unknown = {unknown, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid))
      unknown = {unknown, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp))
      unknown = {unknown, " s_axi_rresp"};
    if (unknown != "") begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("xprop: cycle %0d after reset, unknown:%s", cycle, unknown);
    end
  endfunction

  // Wait for the master's next step
  // The master acts at every second falling core edge. Its inputs then stand over the
  // next axi_clk edge, and the ready and valid outputs seen there are the ones that
  // edge samples.
  task automatic master_step();
    do
      @(negedge clk);
    while (axi_divider != 1'b1);
  endtask

  // AXI read of one register
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ready_seen;
    int steps;
    master_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    steps = 0;
    do begin
      ready_seen = (s_axi_arready === 1'b1);
      master_step();
      steps++;
    end while (!ready_seen && steps < 100);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && steps < 100) begin
      master_step();
      steps++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    master_step();
    if (steps >= 100) begin
      failures++;
      $display("xprop: FAIL, the AXI read of 0x%03h timed out", address);
    end
  endtask

  // AXI write of one register
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_seen;
    bit data_seen;
    int steps;
    master_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    steps = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && steps < 100) begin
      address_seen = s_axi_awvalid && s_axi_awready === 1'b1;
      data_seen = s_axi_wvalid && s_axi_wready === 1'b1;
      master_step();
      steps++;
      if (address_seen)
        s_axi_awvalid = 1'b0;
      if (data_seen)
        s_axi_wvalid = 1'b0;
    end
    while (s_axi_bvalid !== 1'b1 && steps < 100) begin
      master_step();
      steps++;
    end
    response = s_axi_bresp;
    master_step();
    if (steps >= 100) begin
      failures++;
      $display("xprop: FAIL, the AXI write of 0x%03h timed out", address);
    end
  endtask

  // Compare a read with its expected value
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    $display("xprop: read %s at 0x%03h: 0x%08h, response %b", name, address, data, response);
    if (data !== expected || response !== 2'b00) begin
      failures++;
      $display("xprop: FAIL, %s reads 0x%08h response %b, expected 0x%08h OKAY", name, data, response, expected);
    end
  endtask

  // Write a register and expect OKAY
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [1:0] response;
    axi_write(address, data, response);
    $display("xprop: wrote %s at 0x%03h: 0x%08h, response %b", name, address, data, response);
    if (response !== 2'b00) begin
      failures++;
      $display("xprop: FAIL, the write of %s answered %b", name, response);
    end
  endtask

  // Count core cycles and check the control outputs once the resets are released
  always @(negedge clk) begin
    cycle++;
    if (running) begin
      check_controls();
      if (cycle % 100 == 0)
        $display("xprop: %0d of %0d cycles", cycle, run_cycles);
    end
  end

  initial begin
    if (!$value$plusargs("resets=%s", resets))
      resets = "both";
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 16;
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles))
      axi_reset_cycles = 4;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;
    if (resets != "both" && resets != "core")
      $fatal(1, "xprop: +resets=%s is neither both nor core", resets);
    cycle = 0;
    unknown_cycles = 0;
    failures = 0;
    running = 1'b0;

    // Assert the resets from an unknown start
    // The AXI reset counts periods of the master's clock, each of two core cycles. With
    // resets=core it stays high, and rst_n alone must clear the register block.
    rst_n = 1'b0;
    s_axi_aresetn = (resets == "core");
    $display("xprop: %m rst_n low for %0d core cycles, s_axi_aresetn %s, then %0d cycles checked",
             core_reset_cycles, (resets == "core") ? "high" : $sformatf("low for %0d AXI cycles", axi_reset_cycles),
             run_cycles);
    for (int count = 1; count <= core_reset_cycles || count <= 2 * axi_reset_cycles; count++) begin
      @(negedge clk);
      if (count == 2 * axi_reset_cycles)
        s_axi_aresetn = 1'b1;
      if (count == core_reset_cycles)
        rst_n = 1'b1;
    end
    cycle = 0;
    running = 1'b1;

    // Read the identifier, set the warm-up and start an empty record
    repeat (20)
      @(negedge clk);
    expect_read(12'h000, 32'h47504C4C, "ID");
    expect_write(12'h010, 32'd5, "WARMUP");
    expect_read(12'h010, 32'd5, "WARMUP");
    expect_write(12'h004, 32'd1, "CTRL");
    repeat (100)
      @(negedge clk);
    expect_read(12'h008, 32'd2, "STATUS");

    // Run idle to the end
    while (cycle < run_cycles)
      @(negedge clk);
    running = 1'b0;

    // Report
    if (unknown_cycles > 0)
      $display("xprop: FAIL, control outputs unknown in %0d of %0d cycles", unknown_cycles, cycle);
    else if (failures > 0)
      $display("xprop: FAIL, %0d register accesses went wrong", failures);
    else
      $display("xprop: pass, every control output known in all %0d cycles", cycle);
    if (unknown_cycles > 0 || failures > 0)
      $error("xprop: failed");
    $finish;
  end

endmodule
