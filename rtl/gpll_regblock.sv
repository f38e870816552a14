// AXI4-Lite register block

module gpll_regblock (
  input  logic        axi_clk,
  input  logic        rst_n,

  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [4:0]  record_warmup,
  output logic [15:0] record_kp,
  output logic [4:0]  record_sp,
  output logic [15:0] record_ki,
  output logic [4:0]  record_si,
  output logic [27:0] record_i0,
  output logic [17:0] record_segments,
  output logic        start_toggle,
  output logic        dbg_toggle,
  output logic        dbg_write,
  output logic [2:0]  dbg_tile,
  output logic [4:0]  dbg_entry,
  output logic [95:0] dbg_wdata,

  input  logic        busy,
  input  logic        done,
  input  logic [31:0] count_edges,
  input  logic [31:0] count_results,
  input  logic [31:0] count_cycles,
  input  logic        err_tag_toggle,
  input  logic        dbg_done_toggle,
  input  logic        dbg_refused,
  input  logic [95:0] dbg_rdata
);

  // Register map (byte addresses)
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

  localparam logic [31:0] ID_VALUE    = 32'h4750_4C4C;
  localparam logic [4:0]  WARMUP_MAX  = 5'd16;

  function automatic logic is_mapped(input logic [9:0] word);
    case (word)
      ADDR_ID[11:2],
      ADDR_CTRL[11:2],
      ADDR_STATUS[11:2],
      ADDR_ERROR[11:2],
      ADDR_WARMUP[11:2],
      ADDR_KP[11:2],
      ADDR_SP[11:2],
      ADDR_KI[11:2],
      ADDR_SI[11:2],
      ADDR_I0[11:2],
      ADDR_SEGMENTS[11:2],
      ADDR_EDGES[11:2],
      ADDR_RESULTS[11:2],
      ADDR_CYCLES[11:2],
      ADDR_DBG_ENTRY[11:2],
      ADDR_DBG_CTRL[11:2],
      ADDR_DBG_DATA0[11:2],
      ADDR_DBG_DATA1[11:2],
      ADDR_DBG_DATA2[11:2]: is_mapped = 1'b1;
      default: is_mapped = 1'b0;
    endcase
  endfunction

  // Register both resets at entry. The core reset comes from clk, and axi_clk
  // passes every core edge while it is asserted. Taking it on axi_clk keeps
  // the core clock's paths off the AXI outputs.
  logic aresetn_q;
  logic core_rst_n;

  always_ff @(posedge axi_clk) begin
    aresetn_q <= s_axi_aresetn;
    core_rst_n <= rst_n;
  end

  // Either reset clears the AXI side and the configuration. State that
  // mirrors a handshake with the core (toggles, pending START, debug command)
  // is cleared by the core reset alone, because the engine keeps running
  // through an AXI reset and would take a cleared toggle as a new command.
  logic axi_rst_n;

  assign axi_rst_n = aresetn_q & core_rst_n;

  // Write address and data channels
  logic       aw_held;
  logic [9:0] write_word;
  logic       w_held;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic       bvalid_q;
  logic       bresp_error;
  logic       write_go;

  // A write takes effect at the edge after its address and data are both held,
  // unless either reset was sampled low at or before the edge that completed them:
  // the reset then drops the transfer, and with it a START or debug command.
  assign s_axi_awready = axi_rst_n & ~aw_held & ~bvalid_q;
  assign s_axi_wready = axi_rst_n & ~w_held & ~bvalid_q;
  assign write_go = aw_held & w_held & axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      aw_held <= 1'b1;
    end else if (write_go) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      w_held <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      w_held <= 1'b1;
    end else if (write_go) begin
      w_held <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Write response (OKAY, or SLVERR for an unmapped address)
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else if (write_go) begin
      bvalid_q <= 1'b1;
      bresp_error <= ~is_mapped(write_word);
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign s_axi_bvalid = bvalid_q & axi_rst_n;
  assign s_axi_bresp = {bresp_error, 1'b0};

  // Decode the write
  logic [31:0] write_mask;
  logic        write_ctrl;
  logic        write_error;
  logic        write_warmup;
  logic        write_kp;
  logic        write_sp;
  logic        write_ki;
  logic        write_si;
  logic        write_i0;
  logic        write_segments;
  logic        write_dbg_entry;
  logic        write_dbg_ctrl;
  logic        write_dbg_data0;
  logic        write_dbg_data1;
  logic        write_dbg_data2;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_ctrl = write_go & (write_word == ADDR_CTRL[11:2]);
  assign write_error = write_go & (write_word == ADDR_ERROR[11:2]);
  assign write_warmup = write_go & (write_word == ADDR_WARMUP[11:2]);
  assign write_kp = write_go & (write_word == ADDR_KP[11:2]);
  assign write_sp = write_go & (write_word == ADDR_SP[11:2]);
  assign write_ki = write_go & (write_word == ADDR_KI[11:2]);
  assign write_si = write_go & (write_word == ADDR_SI[11:2]);
  assign write_i0 = write_go & (write_word == ADDR_I0[11:2]);
  assign write_segments = write_go & (write_word == ADDR_SEGMENTS[11:2]);
  assign write_dbg_entry = write_go & (write_word == ADDR_DBG_ENTRY[11:2]);
  assign write_dbg_ctrl = write_go & (write_word == ADDR_DBG_CTRL[11:2]);
  assign write_dbg_data0 = write_go & (write_word == ADDR_DBG_DATA0[11:2]);
  assign write_dbg_data1 = write_go & (write_word == ADDR_DBG_DATA1[11:2]);
  assign write_dbg_data2 = write_go & (write_word == ADDR_DBG_DATA2[11:2]);

  // Configuration registers
  logic [4:0]  cfg_warmup;
  logic [15:0] cfg_kp;
  logic [4:0]  cfg_sp;
  logic [15:0] cfg_ki;
  logic [4:0]  cfg_si;
  logic [27:0] cfg_i0;
  logic [17:0] cfg_segments;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_warmup <= '0;
    end else if (write_warmup && write_strobe[0]) begin
      cfg_warmup <= (write_data[4:0] > WARMUP_MAX) ? WARMUP_MAX : write_data[4:0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_kp <= '0;
    end else if (write_kp) begin
      cfg_kp <= (cfg_kp & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_sp <= '0;
    end else if (write_sp) begin
      cfg_sp <= (cfg_sp & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_ki <= '0;
    end else if (write_ki) begin
      cfg_ki <= (cfg_ki & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_si <= '0;
    end else if (write_si) begin
      cfg_si <= (cfg_si & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_i0 <= '0;
    end else if (write_i0) begin
      cfg_i0 <= (cfg_i0 & ~write_mask[27:0]) | (write_data[27:0] & write_mask[27:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_segments <= '0;
    end else if (write_segments) begin
      cfg_segments <= (cfg_segments & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
    end
  end

  // Sample the core's status and events
  logic busy_q;
  logic done_q;
  logic tag_toggle_now;
  logic tag_toggle_last;
  logic dbg_done_now;
  logic dbg_done_last;
  logic tag_event;
  logic dbg_done_event;

  always_ff @(posedge axi_clk) begin
    busy_q <= busy;
    done_q <= done;
    tag_toggle_now <= err_tag_toggle;
    tag_toggle_last <= tag_toggle_now;
    dbg_done_now <= dbg_done_toggle;
    dbg_done_last <= dbg_done_now;
  end

  assign tag_event = tag_toggle_now ^ tag_toggle_last;
  assign dbg_done_event = dbg_done_now ^ dbg_done_last;

  // Start the engine. BUSY covers the cycles between the START write and
  // the core's busy reaching this block, so that a second START is refused.
  logic start_request;
  logic start_pending;
  logic engine_busy;
  logic start_refused;

  assign start_request = write_ctrl & write_strobe[0] & write_data[0];
  assign engine_busy = busy_q | start_pending;
  assign start_refused = start_request & engine_busy;

  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      start_toggle <= 1'b0;
      start_pending <= 1'b0;
    end else if (start_request && !engine_busy) begin
      start_toggle <= ~start_toggle;
      start_pending <= 1'b1;
    end else if (busy_q) begin
      start_pending <= 1'b0;
    end
  end

  // Take the record's configuration at the edge where START is taken. The core
  // reads it only from these registers, and only while the record starts, so an
  // AXI reset that clears the configuration registers after the START cannot
  // give the feeder and the tiles different values. Every record loads them
  // before the core reads them, so they need no reset.
  always_ff @(posedge axi_clk) begin
    if (start_request && !engine_busy) begin
      record_warmup <= cfg_warmup;
      record_kp <= cfg_kp;
      record_sp <= cfg_sp;
      record_ki <= cfg_ki;
      record_si <= cfg_si;
      record_i0 <= cfg_i0;
      record_segments <= cfg_segments;
    end
  end

  // Issue debug commands, one at a time
  logic dbg_request;
  logic dbg_busy;
  logic dbg_finish;

  assign dbg_request = write_dbg_ctrl & write_strobe[0] & (write_data[0] | write_data[1]);
  assign dbg_finish = dbg_busy & dbg_done_event;

  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      dbg_toggle <= 1'b0;
      dbg_write <= 1'b0;
      dbg_busy <= 1'b0;
    end else if (dbg_request && !dbg_busy) begin
      dbg_toggle <= ~dbg_toggle;
      dbg_write <= write_data[1];
      dbg_busy <= 1'b1;
    end else if (dbg_finish) begin
      dbg_busy <= 1'b0;
    end
  end

  // Debug window. Its operands drive the core during a command, so writes are
  // ignored while DBG_BUSY is set.
  logic [31:0] dbg_data0;
  logic [31:0] dbg_data1;
  logic [31:0] dbg_data2;
  logic        dbg_snapshot;

  assign dbg_snapshot = dbg_finish & ~dbg_write;

  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      dbg_tile <= '0;
      dbg_entry <= '0;
    end else if (write_dbg_entry && write_strobe[0] && !dbg_busy) begin
      dbg_tile <= write_data[7:5];
      dbg_entry <= write_data[4:0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      dbg_data0 <= '0;
    end else if (dbg_snapshot) begin
      dbg_data0 <= dbg_rdata[31:0];
    end else if (write_dbg_data0 && !dbg_busy) begin
      dbg_data0 <= (dbg_data0 & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      dbg_data1 <= '0;
    end else if (dbg_snapshot) begin
      dbg_data1 <= dbg_rdata[63:32];
    end else if (write_dbg_data1 && !dbg_busy) begin
      dbg_data1 <= (dbg_data1 & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      dbg_data2 <= '0;
    end else if (dbg_snapshot) begin
      dbg_data2 <= dbg_rdata[95:64];
    end else if (write_dbg_data2 && !dbg_busy) begin
      dbg_data2 <= (dbg_data2 & ~write_mask) | (write_data & write_mask);
    end
  end

  assign dbg_wdata = {dbg_data2, dbg_data1, dbg_data0};

  // Error flags. An event in the cycle of a write-one-to-clear keeps its flag set.
  logic error_tag;
  logic error_dbg;
  logic error_start;
  logic clear_tag;
  logic clear_dbg;
  logic clear_start;

  assign clear_tag = write_error & write_strobe[0] & write_data[0];
  assign clear_dbg = write_error & write_strobe[0] & write_data[1];
  assign clear_start = write_error & write_strobe[0] & write_data[2];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      error_tag <= 1'b0;
    end else if (tag_event) begin
      error_tag <= 1'b1;
    end else if (clear_tag) begin
      error_tag <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      error_dbg <= 1'b0;
    end else if (dbg_finish && dbg_refused) begin
      error_dbg <= 1'b1;
    end else if (clear_dbg) begin
      error_dbg <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      error_start <= 1'b0;
    end else if (start_refused) begin
      error_start <= 1'b1;
    end else if (clear_start) begin
      error_start <= 1'b0;
    end
  end

  // Read address channel
  logic       ar_held;
  logic [9:0] read_word;
  logic       rvalid_q;
  logic       rresp_error;
  logic [31:0] rdata_q;

  assign s_axi_arready = axi_rst_n & ~ar_held & ~rvalid_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= s_axi_arvalid & s_axi_arready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  // Select the read data. A read samples the registers at the edge where a
  // write in flight updates them, so a read whose address is accepted in the
  // same cycle as the last of a write's address and data returns the old value.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_ID[11:2]: read_value = ID_VALUE;
      ADDR_STATUS[11:2]: read_value = {29'd0, dbg_busy, done_q & ~start_pending, engine_busy};
      ADDR_ERROR[11:2]: read_value = {29'd0, error_start, error_dbg, error_tag};
      ADDR_WARMUP[11:2]: read_value = {27'd0, cfg_warmup};
      ADDR_KP[11:2]: read_value = {16'd0, cfg_kp};
      ADDR_SP[11:2]: read_value = {27'd0, cfg_sp};
      ADDR_KI[11:2]: read_value = {16'd0, cfg_ki};
      ADDR_SI[11:2]: read_value = {27'd0, cfg_si};
      ADDR_I0[11:2]: read_value = {{4{cfg_i0[27]}}, cfg_i0};
      ADDR_SEGMENTS[11:2]: read_value = {14'd0, cfg_segments};
      ADDR_EDGES[11:2]: read_value = count_edges;
      ADDR_RESULTS[11:2]: read_value = count_results;
      ADDR_CYCLES[11:2]: read_value = count_cycles;
      ADDR_DBG_ENTRY[11:2]: read_value = {24'd0, dbg_tile, dbg_entry};
      ADDR_DBG_DATA0[11:2]: read_value = dbg_data0;
      ADDR_DBG_DATA1[11:2]: read_value = dbg_data1;
      ADDR_DBG_DATA2[11:2]: read_value = dbg_data2;
      default: read_value = '0;
    endcase
  end

  // Read data channel
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
    end else if (ar_held) begin
      rvalid_q <= 1'b1;
      rresp_error <= ~is_mapped(read_word);
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rdata_q <= '0;
    end else if (ar_held) begin
      rdata_q <= read_value;
    end
  end

  assign s_axi_rvalid = rvalid_q & axi_rst_n;
  assign s_axi_rresp = {rresp_error, 1'b0};
  assign s_axi_rdata = rdata_q;

endmodule
