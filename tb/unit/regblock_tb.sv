// Register block unit testbench

module regblock_tb;

  localparam int HALF_PERIOD_PS = 333;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ERROR     = 12'h00C;
  localparam logic [11:0] ADDR_WARMUP    = 12'h010;
  localparam logic [11:0] ADDR_KP        = 12'h014;
  localparam logic [11:0] ADDR_SP        = 12'h018;
  localparam logic [11:0] ADDR_KI        = 12'h01C;
  localparam logic [11:0] ADDR_SI        = 12'h020;
  localparam logic [11:0] ADDR_I0        = 12'h024;
  localparam logic [11:0] ADDR_SEGMENTS  = 12'h028;
  localparam logic [11:0] ADDR_EDGES     = 12'h030;
  localparam logic [11:0] ADDR_RESULTS   = 12'h034;
  localparam logic [11:0] ADDR_CYCLES    = 12'h038;
  localparam logic [11:0] ADDR_DBG_ENTRY = 12'h040;
  localparam logic [11:0] ADDR_DBG_CTRL  = 12'h044;
  localparam logic [11:0] ADDR_DBG_DATA0 = 12'h048;
  localparam logic [11:0] ADDR_DBG_DATA1 = 12'h04C;
  localparam logic [11:0] ADDR_DBG_DATA2 = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4750_4C4C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n_port = 1'b0;
  logic core_rst_n;
  logic scan_en = 1'b0;
  logic axi_phase;
  logic axi_clk;
  logic master_clock;
  logic [1:0] phase_mode = 2'd0;

  always #(HALF_PERIOD_PS) clk = ~clk;

  gpll_reset_pipe #(.STAGES(2)) u_reset_pipe (
    .clk         (clk),
    .reset_n_in  (rst_n_port),
    .reset_n_out (core_rst_n)
  );

  // Model the master's divided clock, released by the same core reset
  always @(posedge clk) begin
    if (!core_rst_n) begin
      master_clock <= 1'b0;
    end else begin
      master_clock <= ~master_clock;
    end
  end

  always_comb begin
    case (phase_mode)
      2'd1: axi_phase = 1'b1;
      2'd2: axi_phase = 1'b0;
      default: axi_phase = master_clock;
    endcase
  end

  gpll_axi_clock u_axi_clock (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .axi_phase (axi_phase),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk)
  );

  // AXI and core signals
  logic        s_axi_aresetn = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic [4:0]  cfg_warmup;
  logic [15:0] cfg_kp;
  logic [4:0]  cfg_sp;
  logic [15:0] cfg_ki;
  logic [4:0]  cfg_si;
  logic [27:0] cfg_i0;
  logic [17:0] cfg_segments;
  logic        start_toggle;
  logic        dbg_toggle;
  logic        dbg_write;
  logic [2:0]  dbg_tile;
  logic [4:0]  dbg_entry;
  logic [95:0] dbg_wdata;

  logic        busy;
  logic        done;
  logic [31:0] count_edges;
  logic [31:0] count_results;
  logic [31:0] count_cycles;
  logic        err_tag_toggle;
  logic        dbg_done_toggle;
  logic        dbg_refused;
  logic [95:0] dbg_rdata;

  gpll_regblock dut (
    .axi_clk         (axi_clk),
    .rst_n           (core_rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_warmup      (cfg_warmup),
    .cfg_kp          (cfg_kp),
    .cfg_sp          (cfg_sp),
    .cfg_ki          (cfg_ki),
    .cfg_si          (cfg_si),
    .cfg_i0          (cfg_i0),
    .cfg_segments    (cfg_segments),
    .start_toggle    (start_toggle),
    .dbg_toggle      (dbg_toggle),
    .dbg_write       (dbg_write),
    .dbg_tile        (dbg_tile),
    .dbg_entry       (dbg_entry),
    .dbg_wdata       (dbg_wdata),
    .busy            (busy),
    .done            (done),
    .count_edges     (count_edges),
    .count_results   (count_results),
    .count_cycles    (count_cycles),
    .err_tag_toggle  (err_tag_toggle),
    .dbg_done_toggle (dbg_done_toggle),
    .dbg_refused     (dbg_refused),
    .dbg_rdata       (dbg_rdata)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("  MISMATCH at %0t ps: %s", $time, message);
    end
  endtask

  // Core model: start, busy and done
  logic        start_seen;
  int          start_countdown;
  int          run_cycles = 40;
  int          start_latency = 3;
  int          starts_taken = 0;
  logic [31:0] edges_value = 32'h1234_5678;
  logic [31:0] results_value = 32'h9ABC_DEF0;
  int          run_left;

  assign count_edges = edges_value;
  assign count_results = results_value;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      start_seen <= 1'b0;
      start_countdown <= 0;
      busy <= 1'b0;
      done <= 1'b0;
      count_cycles <= '0;
      run_left <= 0;
    end else begin
      if (start_toggle != start_seen) begin
        start_seen <= start_toggle;
        start_countdown <= start_latency;
        starts_taken <= starts_taken + 1;
        if (busy || start_countdown != 0) begin
          errors++;
          $display("  MISMATCH at %0t ps: start toggled while the core was busy", $time);
        end
      end else if (start_countdown == 1) begin
        start_countdown <= 0;
        busy <= 1'b1;
        done <= 1'b0;
        count_cycles <= '0;
        run_left <= run_cycles;
      end else if (start_countdown > 1) begin
        start_countdown <= start_countdown - 1;
      end
      if (busy) begin
        count_cycles <= count_cycles + 1;
        if (run_left == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        run_left <= run_left - 1;
      end
    end
  end

  // Core model: debug commands on a 256-entry window
  logic [95:0] entry_memory [0:255];
  logic        dbg_seen;
  int          dbg_countdown;
  logic        held_write;
  logic [2:0]  held_tile;
  logic [4:0]  held_entry;
  logic [95:0] held_wdata;
  int          dbg_commands = 0;
  int          debug_latency = 48;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      dbg_seen <= 1'b0;
      dbg_countdown <= 0;
      dbg_done_toggle <= 1'b0;
      dbg_refused <= 1'b0;
      dbg_rdata <= '0;
    end else if (dbg_toggle != dbg_seen) begin
      dbg_seen <= dbg_toggle;
      dbg_countdown <= debug_latency;
      held_write <= dbg_write;
      held_tile <= dbg_tile;
      held_entry <= dbg_entry;
      held_wdata <= dbg_wdata;
      dbg_commands <= dbg_commands + 1;
      if (dbg_countdown != 0) begin
        errors++;
        $display("  MISMATCH at %0t ps: debug command issued while one was in flight", $time);
      end
    end else if (dbg_countdown != 0) begin
      if (dbg_write != held_write || dbg_tile != held_tile || dbg_entry != held_entry || dbg_wdata != held_wdata) begin
        errors++;
        $display("  MISMATCH at %0t ps: debug operands changed during a command", $time);
      end
      dbg_countdown <= dbg_countdown - 1;
      if (dbg_countdown == 1) begin
        dbg_done_toggle <= ~dbg_done_toggle;
        dbg_refused <= held_write && busy;
        if (!held_write) begin
          dbg_rdata <= entry_memory[{held_tile, held_entry}];
        end else if (!busy) begin
          entry_memory[{held_tile, held_entry}] <= held_wdata;
        end
      end
    end
  end

  // Flip the tag error toggle on request
  logic tag_flip_request = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      err_tag_toggle <= 1'b0;
    end else if (tag_flip_request) begin
      err_tag_toggle <= ~err_tag_toggle;
      tag_flip_request <= 1'b0;
    end
  end

  // Check every core edge against a model of the AXI clock gate
  logic phase_last1;
  logic phase_last2;
  logic expect_rise;
  logic axi_rose = 1'b0;
  int   settled_cycles = 0;
  int   axi_edges = 0;
  int   gate_checks = 0;

  always @(posedge axi_clk) begin
    axi_rose = 1'b1;
    axi_edges++;
  end

  always @(posedge clk) begin
    expect_rise = !core_rst_n || scan_en || (phase_last1 && !phase_last2);
    if (phase_mode == 2'd0 && core_rst_n && !scan_en && settled_cycles >= 3) begin
      gate_checks++;
      if (expect_rise != (master_clock == 1'b0)) begin
        errors++;
        $display("  MISMATCH at %0t ps: AXI clock edge does not coincide with the master clock", $time);
      end
    end
    if (phase_mode == 2'd0 && core_rst_n && !scan_en) begin
      settled_cycles <= settled_cycles + 1;
    end else begin
      settled_cycles <= 0;
    end
    phase_last2 <= phase_last1;
    phase_last1 <= axi_phase;
  end

  always @(negedge clk) begin
    if ($time > 4 * HALF_PERIOD_PS) begin
      checks++;
      if (axi_rose !== expect_rise) begin
        errors++;
        $display("  MISMATCH at %0t ps: AXI clock rose %b, expected %b", $time, axi_rose, expect_rise);
      end
    end
    axi_rose = 1'b0;
  end

  // Sample the slave's outputs at every falling core edge. No core edge lies
  // between that sample and the next AXI edge, so the master decides each
  // handshake on the values that the slave saw, in any simulator's order.
  logic        awready_seen;
  logic        wready_seen;
  logic        arready_seen;
  logic        bvalid_seen;
  logic [1:0]  bresp_seen;
  logic        rvalid_seen;
  logic [1:0]  rresp_seen;
  logic [31:0] rdata_seen;

  always @(negedge clk) begin
    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    arready_seen = s_axi_arready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    rvalid_seen = s_axi_rvalid;
    rresp_seen = s_axi_rresp;
    rdata_seen = s_axi_rdata;
  end

  // Check the AXI rules on every AXI edge
  logic aresetn_seen;
  logic core_reset_seen;
  logic in_reset;
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;

  always @(posedge axi_clk) begin
    aresetn_seen <= s_axi_aresetn;
    core_reset_seen <= core_rst_n;
  end

  assign in_reset = !core_reset_seen || !aresetn_seen;

  always @(posedge axi_clk) begin
    if (in_reset) begin
      if (awready_seen || wready_seen || arready_seen || bvalid_seen || rvalid_seen) begin
        errors++;
        $display("  MISMATCH at %0t ps: ready or valid high during reset", $time);
      end
    end else begin
      if (last_bvalid && !last_bready && (!bvalid_seen || bresp_seen != last_bresp)) begin
        errors++;
        $display("  MISMATCH at %0t ps: write response dropped or changed before it was accepted", $time);
      end
      if (last_rvalid && !last_rready && (!rvalid_seen || rresp_seen != last_rresp || rdata_seen != last_rdata)) begin
        errors++;
        $display("  MISMATCH at %0t ps: read response dropped or changed before it was accepted", $time);
      end
    end
    last_bvalid <= bvalid_seen;
    last_bready <= s_axi_bready;
    last_bresp <= bresp_seen;
    last_rvalid <= rvalid_seen;
    last_rready <= s_axi_rready;
    last_rresp <= rresp_seen;
    last_rdata <= rdata_seen;
  end

  // Drive the master's signals just after an edge
  task automatic axi_edge();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #1;
  endtask

  // AXI master channels
  bit abort = 1'b0;
  int responses_after_abort = 0;

  task automatic send_address_write(input logic [11:0] address, input int delay);
    repeat (delay) axi_edge();
    if (abort) return;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    do axi_edge(); while (!awready_seen && !abort);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) axi_edge();
    if (abort) return;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    do axi_edge(); while (!wready_seen && !abort);
    s_axi_wvalid = 1'b0;
  endtask

  task automatic take_write_response(input int delay, output logic [1:0] response, output bit taken);
    taken = 1'b0;
    response = 2'bxx;
    repeat (delay) axi_edge();
    if (abort) return;
    s_axi_bready = 1'b1;
    do axi_edge(); while (!bvalid_seen && !abort);
    taken = !abort;
    response = bresp_seen;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, input int b_delay,
                                 output logic [1:0] response, output bit taken);
    fork
      send_address_write(address, aw_delay);
      send_write_data(data, strobe, w_delay);
    join
    take_write_response(b_delay, response, taken);
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int ar_delay, input int r_delay,
                                output logic [31:0] data, output logic [1:0] response, output bit taken);
    taken = 1'b0;
    data = 'x;
    response = 2'bxx;
    repeat (ar_delay) axi_edge();
    if (abort) return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do axi_edge(); while (!arready_seen && !abort);
    s_axi_arvalid = 1'b0;
    repeat (r_delay) axi_edge();
    if (abort) return;
    s_axi_rready = 1'b1;
    do axi_edge(); while (!rvalid_seen && !abort);
    taken = !abort;
    data = rdata_seen;
    response = rresp_seen;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit taken;
    axi_write_timed(address, data, strobe, 0, 0, 0, response, taken);
    check(taken && response == expected,
          $sformatf("write 0x%03h: response %b, expected %b", address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit taken;
    axi_read_timed(address, 0, 0, data, response, taken);
    check(taken && data == expected && response == expected_response,
          $sformatf("read 0x%03h: 0x%08h %b, expected 0x%08h %b", address, data, response, expected, expected_response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit taken;
    axi_read_timed(address, 0, 0, data, response, taken);
    check(taken && response == OKAY, $sformatf("read 0x%03h: response %b", address, response));
  endtask

  // Register model: field mask and the value that a written word reads back as
  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      ADDR_WARMUP: return 32'h0000_001F;
      ADDR_KP: return 32'h0000_FFFF;
      ADDR_SP: return 32'h0000_001F;
      ADDR_KI: return 32'h0000_FFFF;
      ADDR_SI: return 32'h0000_001F;
      ADDR_I0: return 32'h0FFF_FFFF;
      ADDR_SEGMENTS: return 32'h0003_FFFF;
      ADDR_DBG_ENTRY: return 32'h0000_00FF;
      ADDR_DBG_DATA0: return 32'hFFFF_FFFF;
      ADDR_DBG_DATA1: return 32'hFFFF_FFFF;
      ADDR_DBG_DATA2: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] old_value,
                                               input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] value;
    mask = field_mask(address) & strobe_mask(strobe);
    value = (old_value & ~mask) | (data & mask);
    if (address == ADDR_WARMUP && value[4:0] > 5'd16) begin
      value = 32'd16;
    end
    if (address == ADDR_I0) begin
      value[31:28] = {4{value[27]}};
    end
    return value;
  endfunction

  logic [11:0] rw_addresses [11] = '{ADDR_WARMUP, ADDR_KP, ADDR_SP, ADDR_KI, ADDR_SI, ADDR_I0, ADDR_SEGMENTS,
                                     ADDR_DBG_ENTRY, ADDR_DBG_DATA0, ADDR_DBG_DATA1, ADDR_DBG_DATA2};
  logic [31:0] model [11];

  task automatic reset_model_configuration();
    for (int i = 0; i < 7; i++) begin
      model[i] = '0;
    end
  endtask

  task automatic reset_model_debug();
    for (int i = 7; i < 11; i++) begin
      model[i] = '0;
    end
  endtask

  task automatic check_outputs(input string when);
    check(cfg_warmup == model[0][4:0], {when, ": cfg_warmup"});
    check(cfg_kp == model[1][15:0], {when, ": cfg_kp"});
    check(cfg_sp == model[2][4:0], {when, ": cfg_sp"});
    check(cfg_ki == model[3][15:0], {when, ": cfg_ki"});
    check(cfg_si == model[4][4:0], {when, ": cfg_si"});
    check(cfg_i0 == model[5][27:0], {when, ": cfg_i0"});
    check(cfg_segments == model[6][17:0], {when, ": cfg_segments"});
    check({dbg_tile, dbg_entry} == model[7][7:0], {when, ": dbg_tile and dbg_entry"});
    check(dbg_wdata == {model[10], model[9], model[8]}, {when, ": dbg_wdata"});
  endtask

  task automatic check_all_registers(input string when);
    for (int i = 0; i < 11; i++) begin
      read_expect(rw_addresses[i], model[i], OKAY);
    end
    check_outputs(when);
  endtask

  task automatic model_write(input int index, input logic [31:0] data, input logic [3:0] strobe);
    write_expect(rw_addresses[index], data, strobe, OKAY);
    model[index] = stored_value(rw_addresses[index], model[index], data, strobe);
  endtask

  // Reset helpers
  task automatic core_reset(input int cycles);
    clk_edge();
    rst_n_port = 1'b0;
    repeat (cycles) clk_edge();
    rst_n_port = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (!core_rst_n) clk_edge();
  endtask

  task automatic axi_reset(input int cycles);
    s_axi_aresetn = 1'b0;
    repeat (cycles) axi_edge();
    s_axi_aresetn = 1'b1;
    axi_edge();
  endtask

  task automatic drop_master_signals();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Check an access in the first AXI cycle after a reset ends. The block
  // takes the core reset on its own AXI edge, so after a core reset it is
  // ready one AXI edge later than after an AXI reset.
  task automatic first_access(input string which, input int ready_edge);
    int wait_edges;
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    wait_edges = 0;
    do begin
      axi_edge();
      wait_edges++;
    end while (!arready_seen && wait_edges < 20);
    s_axi_arvalid = 1'b0;
    check(wait_edges == ready_edge, $sformatf("first read after %s accepted after %0d AXI edges", which, wait_edges));
    s_axi_rready = 1'b1;
    do axi_edge(); while (!rvalid_seen);
    check(rdata_seen == ID_VALUE && rresp_seen == OKAY, {"first read after ", which, " returns ID"});
    s_axi_rready = 1'b0;
    write_expect(ADDR_KP, 32'h0000_5A5A, 4'hF, OKAY);
    model[1] = 32'h0000_5A5A;
    read_expect(ADDR_KP, 32'h0000_5A5A, OKAY);
  endtask

  // Test sequence
  logic [31:0] value;
  logic [31:0] data_a;
  logic [31:0] data_b;
  logic [1:0]  response;
  logic [1:0]  response_b;
  bit          taken;
  bit          taken_b;
  int          edges_before;
  int          toggle_before;

  task automatic test_power_up();
    $display("regblock_tb: core reset from power-up");
    repeat (CORE_RESET_CYCLES) clk_edge();
    rst_n_port = 1'b1;
    wait_core_out_of_reset();
    check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp}),
          "AXI control outputs known after reset");
    check(!$isunknown({cfg_warmup, cfg_kp, cfg_sp, cfg_ki, cfg_si, cfg_i0, cfg_segments}), "configuration known after reset");
    check(!$isunknown({start_toggle, dbg_toggle, dbg_write, dbg_tile, dbg_entry, dbg_wdata, s_axi_rdata}),
          "core commands and read data known after reset");
    first_access("power-up reset", 2);
    read_expect(ADDR_KP, 32'h0000_5A5A, OKAY);
  endtask

  task automatic test_every_register();
    $display("regblock_tb: every register");
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_ERROR, 32'h0, OKAY);
    read_expect(ADDR_DBG_CTRL, 32'h0, OKAY);
    read_expect(ADDR_EDGES, edges_value, OKAY);
    read_expect(ADDR_RESULTS, results_value, OKAY);
    read_expect(ADDR_CYCLES, 32'h0, OKAY);
    for (int i = 0; i < 11; i++) begin
      model_write(i, 32'hFFFF_FFFF, 4'hF);
    end
    check_all_registers("all ones");
    for (int i = 0; i < 11; i++) begin
      model_write(i, 32'h0, 4'hF);
    end
    check_all_registers("all zeros");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 11; i++) begin
        model_write(i, $urandom, 4'hF);
      end
      check_all_registers("random words");
    end
  endtask

  task automatic test_field_rules();
    $display("regblock_tb: warm-up limit, sign extension and read-only registers");
    for (int w = 0; w < 32; w++) begin
      model_write(0, 32'hFFFF_FF00 | 32'(w), 4'h1);
      read_expect(ADDR_WARMUP, (w > 16) ? 32'd16 : 32'(w), OKAY);
    end
    model_write(5, 32'h0800_0000, 4'hF);
    read_expect(ADDR_I0, 32'hF800_0000, OKAY);
    model_write(5, 32'h07FF_FFFF, 4'hF);
    read_expect(ADDR_I0, 32'h07FF_FFFF, OKAY);
    write_expect(ADDR_ID, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(ADDR_EDGES, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_RESULTS, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_CYCLES, 32'h1, 4'hF, OKAY);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_EDGES, edges_value, OKAY);
    edges_value = 32'hDEAD_0001;
    results_value = 32'h0BAD_F00D;
    read_expect(ADDR_EDGES, 32'hDEAD_0001, OKAY);
    read_expect(ADDR_RESULTS, 32'h0BAD_F00D, OKAY);
    check_all_registers("after read-only writes");
  endtask

  task automatic test_byte_strobes();
    $display("regblock_tb: byte strobes");
    for (int i = 0; i < 11; i++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        model_write(i, $urandom, 4'(strobe));
        read_expect(rw_addresses[i], model[i], OKAY);
      end
    end
    check_outputs("byte strobes");
  endtask

  task automatic test_unmapped();
    $display("regblock_tb: unmapped addresses answer SLVERR");
    begin
      logic [11:0] unmapped [8] = '{12'h02C, 12'h03C, 12'h054, 12'h058, 12'h100, 12'h800, 12'hFFC, 12'h060};
      for (int i = 0; i < 8; i++) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
        read_expect(unmapped[i], 32'h0, SLVERR);
      end
    end
    check_all_registers("after unmapped writes");
    read_expect(ADDR_KP | 12'h002, model[1], OKAY);
  endtask

  task automatic test_channel_order();
    $display("regblock_tb: address and data in either order, and held responses");
    for (int aw_delay = 0; aw_delay < 4; aw_delay++) begin
      for (int w_delay = 0; w_delay < 4; w_delay++) begin
        data_a = $urandom;
        axi_write_timed(ADDR_KI, data_a, 4'hF, aw_delay, w_delay, (aw_delay + w_delay) % 3, response, taken);
        check(taken && response == OKAY, $sformatf("write with AW delay %0d and W delay %0d", aw_delay, w_delay));
        model[3] = stored_value(ADDR_KI, model[3], data_a, 4'hF);
        axi_read_timed(ADDR_KI, 0, aw_delay, value, response, taken);
        check(taken && value == model[3], $sformatf("read back with R delay %0d", aw_delay));
      end
    end
  endtask

  task automatic test_outstanding();
    $display("regblock_tb: one outstanding write and one outstanding read");
    fork
      axi_write_timed(ADDR_SI, 32'h3, 4'hF, 0, 0, 8, response, taken);
      begin
        repeat (3) axi_edge();
        check(!awready_seen && !wready_seen, "second write refused while a response waits");
      end
    join
    model[4] = 32'h3;
    fork
      axi_read_timed(ADDR_SI, 0, 8, value, response, taken);
      begin
        repeat (3) axi_edge();
        check(!arready_seen, "second read refused while a response waits");
      end
    join
    check(value == 32'h3, "held read returns SI");
    fork
      axi_read_timed(ADDR_SI, 0, 10, value, response, taken);
      axi_write_timed(ADDR_SI, 32'h1C, 4'hF, 3, 3, 0, response_b, taken_b);
    join
    model[4] = 32'h1C;
    check(value == 32'h3 && response_b == OKAY, "a held read keeps its data while the register is written");
    read_expect(ADDR_SI, 32'h1C, OKAY);
  endtask

  task automatic test_back_to_back();
    $display("regblock_tb: back-to-back writes and reads in parallel");
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          for (int n = 0; n < 24; n++) begin
            data_a = $urandom;
            axi_write_timed(ADDR_SEGMENTS, data_a, 4'hF, 0, 0, 0, response, taken);
            check(taken && response == OKAY, "back-to-back write");
            model[6] = stored_value(ADDR_SEGMENTS, model[6], data_a, 4'hF);
          end
        end
        begin
          for (int n = 0; n < 24; n++) begin
            axi_read_timed(ADDR_KP, 0, 0, value, response, taken);
            check(taken && response == OKAY && value == model[1], "back-to-back read");
          end
        end
      join
      read_expect(ADDR_SEGMENTS, model[6], OKAY);
    end
  endtask

  task automatic test_same_cycle();
    $display("regblock_tb: read and write of one register in the same cycle return the old value");
    for (int i = 0; i < 11; i++) begin
      data_a = $urandom;
      value = model[i];
      fork
        axi_write_timed(rw_addresses[i], data_a, 4'hF, 0, 0, 0, response, taken);
        axi_read_timed(rw_addresses[i], 0, 0, data_b, response_b, taken_b);
      join
      model[i] = stored_value(rw_addresses[i], model[i], data_a, 4'hF);
      check(taken && taken_b && response == OKAY && data_b == value,
            $sformatf("simultaneous access 0x%03h read 0x%08h, old 0x%08h", rw_addresses[i], data_b, value));
      fork
        axi_write_timed(rw_addresses[i], ~data_a, 4'hF, 1, 0, 0, response, taken);
        axi_read_timed(rw_addresses[i], 2, 0, data_b, response_b, taken_b);
      join
      model[i] = stored_value(rw_addresses[i], model[i], ~data_a, 4'hF);
      check(taken && taken_b && data_b == model[i],
            $sformatf("read one cycle after the write 0x%03h: 0x%08h, new 0x%08h", rw_addresses[i], data_b, model[i]));
    end
    check_all_registers("after simultaneous accesses");
  endtask

  task automatic test_start();
    $display("regblock_tb: START, BUSY, DONE and the cycle counter");
    toggle_before = starts_taken;
    write_expect(ADDR_CTRL, 32'h1, 4'hF, OKAY);
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'hF, OKAY);
    read_expect(ADDR_ERROR, 32'h4, OKAY);
    repeat (2) axi_edge();
    check(starts_taken == toggle_before + 1, "one START taken");
    while (!done) axi_edge();
    repeat (3) axi_edge();
    read_expect(ADDR_STATUS, 32'h2, OKAY);
    read_expect(ADDR_CYCLES, 32'(run_cycles), OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'hE, OKAY);
    write_expect(ADDR_CTRL, 32'h2, 4'hF, OKAY);
    repeat (8) axi_edge();
    check(starts_taken == toggle_before + 1, "START without its strobe or bit is ignored");
    read_expect(ADDR_ERROR, 32'h4, OKAY);
    write_expect(ADDR_ERROR, 32'h4, 4'hE, OKAY);
    read_expect(ADDR_ERROR, 32'h4, OKAY);
    write_expect(ADDR_ERROR, 32'h3, 4'hF, OKAY);
    read_expect(ADDR_ERROR, 32'h4, OKAY);
    write_expect(ADDR_ERROR, 32'h4, 4'h1, OKAY);
    read_expect(ADDR_ERROR, 32'h0, OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    axi_read_timed(ADDR_CYCLES, 12, 0, value, response, taken);
    check(value > 0 && value <= 32'(run_cycles), $sformatf("cycle counter while busy reads %0d", value));
    while (!done) axi_edge();
    repeat (3) axi_edge();
    check(starts_taken == toggle_before + 2, "two STARTs taken");
    read_expect(ADDR_STATUS, 32'h2, OKAY);
    read_expect(ADDR_ERROR, 32'h0, OKAY);
    start_latency = 40;
    write_expect(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    check(!busy && done, "core still idle after the START write");
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    read_expect(ADDR_ERROR, 32'h4, OKAY);
    check(!busy, "START refused before the core raised busy");
    while (!busy) axi_edge();
    while (busy) axi_edge();
    repeat (3) axi_edge();
    check(starts_taken == toggle_before + 3, "three STARTs taken");
    write_expect(ADDR_ERROR, 32'h4, 4'h1, OKAY);
    start_latency = 3;
  endtask

  task automatic test_tag_error();
    $display("regblock_tb: tag error flag");
    tag_flip_request = 1'b1;
    repeat (6) axi_edge();
    read_expect(ADDR_ERROR, 32'h1, OKAY);
    write_expect(ADDR_ERROR, 32'h1, 4'h1, OKAY);
    read_expect(ADDR_ERROR, 32'h0, OKAY);
    // Time the event to act one edge before, at, and one edge after the clear
    for (int offset = -1; offset <= 1; offset++) begin
      axi_edge();
      if (offset < 0) begin
        tag_flip_request = 1'b1;
        axi_edge();
      end
      fork
        write_expect(ADDR_ERROR, 32'h1, 4'h1, OKAY);
        begin
          if (offset >= 0) begin
            repeat (offset) axi_edge();
            tag_flip_request = 1'b1;
          end
        end
      join
      repeat (4) axi_edge();
      read_expect(ADDR_ERROR, (offset < 0) ? 32'h0 : 32'h1, OKAY);
      write_expect(ADDR_ERROR, 32'h1, 4'h1, OKAY);
    end
  endtask

  task automatic test_debug();
    $display("regblock_tb: debug window");
    model_write(7, {24'h0, 3'd5, 5'd17}, 4'h1);
    write_expect(ADDR_DBG_CTRL, 32'h1, 4'hF, OKAY);
    read_expect(ADDR_STATUS, 32'h4 | 32'h2, OKAY);
    while (dbg_toggle != dbg_done_toggle) axi_edge();
    repeat (3) axi_edge();
    model[8] = entry_memory[{3'd5, 5'd17}][31:0];
    model[9] = entry_memory[{3'd5, 5'd17}][63:32];
    model[10] = entry_memory[{3'd5, 5'd17}][95:64];
    read_expect(ADDR_STATUS, 32'h2, OKAY);
    check_all_registers("debug read");
    model_write(8, 32'h1111_2222, 4'hF);
    model_write(9, 32'h3333_4444, 4'hF);
    model_write(10, 32'h5555_6666, 4'hF);
    model_write(7, {24'h0, 3'd2, 5'd3}, 4'hF);
    write_expect(ADDR_DBG_CTRL, 32'h2, 4'h1, OKAY);
    write_expect(ADDR_DBG_DATA0, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(ADDR_DBG_ENTRY, 32'h0, 4'hF, OKAY);
    write_expect(ADDR_DBG_CTRL, 32'h1, 4'h1, OKAY);
    while (dbg_toggle != dbg_done_toggle) axi_edge();
    repeat (3) axi_edge();
    check(entry_memory[{3'd2, 5'd3}] == 96'h5555_6666_3333_4444_1111_2222, "debug write reaches the entry");
    check(dbg_commands == 2, "a command while DBG_BUSY is ignored");
    check_all_registers("debug write");
    read_expect(ADDR_ERROR, 32'h0, OKAY);
    write_expect(ADDR_DBG_CTRL, 32'h1, 4'h1, OKAY);
    while (dbg_toggle != dbg_done_toggle) axi_edge();
    repeat (3) axi_edge();
    check_all_registers("debug read back");
    run_cycles = 4000;
    write_expect(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    while (!busy) axi_edge();
    model_write(8, 32'hCAFE_0000, 4'hF);
    write_expect(ADDR_DBG_CTRL, 32'h3, 4'h1, OKAY);
    while (dbg_toggle != dbg_done_toggle) axi_edge();
    repeat (3) axi_edge();
    read_expect(ADDR_ERROR, 32'h2, OKAY);
    check(entry_memory[{3'd2, 5'd3}][31:0] == 32'h1111_2222, "refused debug write leaves the entry");
    check_all_registers("refused debug write");
    write_expect(ADDR_DBG_CTRL, 32'h1, 4'h1, OKAY);
    while (dbg_toggle != dbg_done_toggle) axi_edge();
    repeat (3) axi_edge();
    model[8] = 32'h1111_2222;
    check_all_registers("debug read while busy");
    write_expect(ADDR_ERROR, 32'h2, 4'h1, OKAY);
    while (busy) axi_edge();
    run_cycles = 40;
  endtask

  task automatic test_axi_reset_write();
    $display("regblock_tb: AXI reset alone in each cycle of a write");
    for (int offset = 0; offset < 8; offset++) begin
      value = model[8];
      data_a = $urandom;
      toggle_before = int'(start_toggle) + 2 * int'(dbg_toggle);
      fork
        begin
          axi_write_timed(ADDR_DBG_DATA0, data_a, 4'hF, 0, 1, 2, response, taken);
        end
        begin
          repeat (offset) axi_edge();
          abort = 1'b1;
          drop_master_signals();
          s_axi_aresetn = 1'b0;
        end
      join
      repeat (AXI_RESET_CYCLES) axi_edge();
      abort = 1'b0;
      s_axi_aresetn = 1'b1;
      axi_edge();
      check(toggle_before == int'(start_toggle) + 2 * int'(dbg_toggle), "AXI reset leaves the core toggles");
      check(!bvalid_seen, "no write response after the AXI reset");
      first_access($sformatf("AXI reset at offset %0d", offset), 1);
      read_value(ADDR_DBG_DATA0, value);
      if (taken) begin
        check(value == data_a, "a write answered before the AXI reset is kept");
      end else begin
        check(value == data_a || value == model[8], "a write cut by the AXI reset stores all or nothing");
      end
      model[8] = value;
      reset_model_configuration();
      model[1] = 32'h0000_5A5A;
      check_all_registers("after the AXI reset");
    end
  endtask

  task automatic test_axi_reset_read();
    $display("regblock_tb: AXI reset alone in each cycle of a read");
    for (int offset = 0; offset < 6; offset++) begin
      fork
        axi_read_timed(ADDR_KP, 0, 3, value, response, taken);
        begin
          repeat (offset) axi_edge();
          abort = 1'b1;
          drop_master_signals();
          s_axi_aresetn = 1'b0;
        end
      join
      repeat (AXI_RESET_CYCLES) axi_edge();
      abort = 1'b0;
      s_axi_aresetn = 1'b1;
      axi_edge();
      check(!rvalid_seen, "no read response after the AXI reset");
      first_access($sformatf("AXI reset in a read at offset %0d", offset), 1);
      reset_model_configuration();
      model[1] = 32'h0000_5A5A;
    end
  endtask

  task automatic test_axi_reset_record();
    $display("regblock_tb: AXI reset during a record and a debug command");
    run_cycles = 400;
    debug_latency = 200;
    write_expect(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    write_expect(ADDR_DBG_CTRL, 32'h1, 4'h1, OKAY);
    axi_reset(AXI_RESET_CYCLES);
    first_access("AXI reset during a record", 1);
    read_expect(ADDR_STATUS, 32'h5, OKAY);
    write_expect(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    read_expect(ADDR_ERROR, 32'h4, OKAY);
    while (dbg_toggle != dbg_done_toggle) axi_edge();
    while (busy) axi_edge();
    repeat (3) axi_edge();
    model[8] = entry_memory[{model[7][7:5], model[7][4:0]}][31:0];
    model[9] = entry_memory[{model[7][7:5], model[7][4:0]}][63:32];
    model[10] = entry_memory[{model[7][7:5], model[7][4:0]}][95:64];
    reset_model_configuration();
    model[1] = 32'h0000_5A5A;
    check_all_registers("debug result kept through the AXI reset");
    read_expect(ADDR_STATUS, 32'h2, OKAY);
    write_expect(ADDR_ERROR, 32'h7, 4'h1, OKAY);
    run_cycles = 40;
    debug_latency = 48;
  endtask

  task automatic test_core_reset_write();
    $display("regblock_tb: core reset alone in each cycle of a write");
    for (int offset = 0; offset < 10; offset++) begin
      data_a = $urandom;
      fork
        axi_write_timed(ADDR_WARMUP, data_a, 4'hF, 1, 0, 2, response, taken);
        begin
          repeat (offset) clk_edge();
          abort = 1'b1;
          drop_master_signals();
          core_reset(CORE_RESET_CYCLES);
        end
      join
      abort = 1'b0;
      wait_core_out_of_reset();
      check(start_toggle == 1'b0 && dbg_toggle == 1'b0, "core reset clears the toggles");
      check(!bvalid_seen, "no write response after the core reset");
      reset_model_configuration();
      reset_model_debug();
      first_access($sformatf("core reset at offset %0d", offset), 2);
      check_all_registers("after the core reset");
    end
  endtask

  task automatic test_both_resets();
    $display("regblock_tb: both resets together at their minimum length");
    for (int offset = 0; offset < 6; offset++) begin
      fork
        axi_read_timed(ADDR_ID, 0, 2, value, response, taken);
        axi_write_timed(ADDR_SEGMENTS, 32'h1FF, 4'hF, 0, 0, 3, response, taken_b);
        begin
          repeat (offset) clk_edge();
          abort = 1'b1;
          drop_master_signals();
          s_axi_aresetn = 1'b0;
          core_reset(CORE_RESET_CYCLES);
        end
      join
      clk_edge();
      s_axi_aresetn = 1'b1;
      abort = 1'b0;
      wait_core_out_of_reset();
      reset_model_configuration();
      reset_model_debug();
      first_access($sformatf("both resets at offset %0d", offset), 2);
      check_all_registers("after both resets");
    end
  endtask

  task automatic test_phase_detector();
    $display("regblock_tb: phase detector with the phase toggling, held high and held low");
    for (int mode = 1; mode <= 2; mode++) begin
      clk_edge();
      edges_before = axi_edges;
      phase_mode = 2'(mode);
      repeat (40) clk_edge();
      check(axi_edges - edges_before <= 1, $sformatf("phase held %s stops the AXI clock", mode == 1 ? "high" : "low"));
      phase_mode = 2'd0;
      repeat (4) clk_edge();
      edges_before = axi_edges;
      repeat (40) clk_edge();
      check(axi_edges - edges_before == 20, "toggling phase gives one AXI edge per two core edges");
      read_expect(ADDR_KP, model[1], OKAY);
    end
    for (int n = 0; n < 200; n++) begin
      clk_edge();
      phase_mode = ($urandom % 4 == 0) ? 2'($urandom % 3) : phase_mode;
    end
    phase_mode = 2'd0;
    repeat (8) clk_edge();
    read_expect(ADDR_KP, model[1], OKAY);
  endtask

  task automatic test_scan_enable();
    $display("regblock_tb: scan enable opens the gate");
    clk_edge();
    scan_en = 1'b1;
    phase_mode = 2'd2;
    clk_edge();
    edges_before = axi_edges;
    repeat (20) clk_edge();
    check(axi_edges - edges_before == 20, "scan enable passes every core edge");
    scan_en = 1'b0;
    phase_mode = 2'd0;
    repeat (8) clk_edge();
    read_expect(ADDR_KP, model[1], OKAY);
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      entry_memory[i] = {32'(i), 32'hA5A5_0000 + 32'(i), 32'h0F0F_0000 + 32'(i)};
    end
    reset_model_configuration();
    reset_model_debug();
    test_power_up();
    test_every_register();
    test_field_rules();
    test_byte_strobes();
    test_unmapped();
    test_channel_order();
    test_outstanding();
    test_back_to_back();
    test_same_cycle();
    test_start();
    test_tag_error();
    test_debug();
    test_axi_reset_write();
    test_axi_reset_read();
    test_axi_reset_record();
    test_core_reset_write();
    test_both_resets();
    test_phase_detector();
    test_scan_enable();
    $display("regblock_tb: %0d checks, %0d gate checks against the master clock, %0d mismatches", checks, gate_checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("regblock_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
