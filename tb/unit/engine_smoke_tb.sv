// Engine smoke testbench

`timescale 1ns/1ps

module engine_smoke_tb;

  localparam real PERIOD = 0.6667;
  localparam int ROUND = 144;
  localparam int MAX_SEGMENTS = 4096;

  // Clock, reset and the AXI master's divided clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic master_clk = 1'b0;
  longint cycle = 0;

  always #(PERIOD / 2) clk = !clk;

  always @(posedge clk) begin
    master_clk <= !master_clk;
    cycle <= cycle + 1;
  end

  // Engine ports
  logic         edge_in_valid = 1'b0;
  logic         edge_in_ready;
  logic [511:0] edge_in_data = '0;
  logic [7:0]   edge_in_tag = '0;
  logic         seg_req_valid;
  logic         seg_req_ready = 1'b0;
  logic [7:0]   seg_req_context;
  logic [26:0]  seg_req_edge;
  logic         result_out_valid;
  logic         result_out_ready = 1'b0;
  logic [511:0] result_out_data;
  logic [22:0]  result_out_tag;
  logic         s_axi_aresetn = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [15:0]  scan_out;

  gpll_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(master_clk),
    .edge_in_valid(edge_in_valid),
    .edge_in_ready(edge_in_ready),
    .edge_in_data(edge_in_data),
    .edge_in_tag(edge_in_tag),
    .seg_req_valid(seg_req_valid),
    .seg_req_ready(seg_req_ready),
    .seg_req_context(seg_req_context),
    .seg_req_edge(seg_req_edge),
    .result_out_valid(result_out_valid),
    .result_out_ready(result_out_ready),
    .result_out_data(result_out_data),
    .result_out_tag(result_out_tag),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Settings
  int segments = 16;
  int warmup16 = 8;
  int latency = 90;
  int stall_percent = 0;
  int pause_percent = 0;
  int limit = 200000;
  int errors = 0;

  // Step to the middle of the cycle after the next AXI clock edge
  task automatic axi_step();
    @(posedge master_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    logic response_done;
    logic address_fire;
    logic data_fire;
    logic response_fire;
    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    while (!response_done) begin
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      response_fire = s_axi_bvalid && s_axi_bready;
      axi_step();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (response_fire) begin
        response_done = 1'b1;
      end
    end
    s_axi_bready = 1'b0;
    if (!address_done || !data_done) begin
      $error("smoke: write response before the write at 0x%03x", address);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic address_fire;
    logic data_fire;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    data_fire = 1'b0;
    while (!data_fire) begin
      address_fire = s_axi_arvalid && s_axi_arready;
      data_fire = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      axi_step();
      if (address_fire) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // Edge e of the record lies at 2e + tm(e) UI, where tm is the bit parity of e, so that the gaps of 1 to 3 UI vary
  function automatic logic [31:0] edge_time(input logic [26:0] index);
    logic [11:0] whole;
    whole = 12'(2 * index) + 12'(^index);
    return {whole, 20'd0};
  endfunction

  // Source: return each requested beat a fixed latency after its request
  longint request_due [$];
  logic [7:0] request_context [$];
  logic [26:0] request_edge [$];
  longint first_request [ROUND];
  longint requests = 0;
  longint beats_in = 0;

  function automatic logic [511:0] beat_of(input logic [26:0] first);
    logic [511:0] data;
    for (int j = 0; j < 16; j++) begin
      data[32*j +: 32] = edge_time(first + 27'(j));
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (seg_req_valid && seg_req_ready) begin
      request_due.push_back(cycle + longint'(latency));
      request_context.push_back(seg_req_context);
      request_edge.push_back(seg_req_edge);
      if (first_request[seg_req_context] < 0) begin
        first_request[seg_req_context] = cycle;
      end
      requests++;
    end
    if (edge_in_valid && edge_in_ready) begin
      beats_in++;
      void'(request_due.pop_front());
      void'(request_context.pop_front());
      void'(request_edge.pop_front());
    end
    if (!edge_in_valid || edge_in_ready) begin
      if (request_due.size() > 0 && request_due[0] <= cycle + 1 && $urandom_range(99) >= pause_percent) begin
        edge_in_valid <= 1'b1;
        edge_in_tag <= request_context[0];
        edge_in_data <= beat_of(request_edge[0]);
      end else begin
        edge_in_valid <= 1'b0;
      end
    end
  end

  // Sink: check the order and value of every result beat
  int next_beat [MAX_SEGMENTS];
  longint beats_out = 0;
  longint result_cycle [$];

  always @(posedge clk) begin
    if (rst_n) begin
      result_out_ready <= ($urandom_range(99) >= stall_percent);
    end
  end

  always @(posedge clk) begin
    if (result_out_valid && result_out_ready) begin
      int segment;
      int beat;
      segment = int'(result_out_tag[22:5]);
      beat = int'(result_out_tag[4:0]);
      if (segment >= segments) begin
        $error("smoke: beat of segment %0d beyond the record", segment);
        errors++;
      end else begin
        if (beat != next_beat[segment]) begin
          $error("smoke: segment %0d beat %0d arrived, beat %0d expected", segment, beat, next_beat[segment]);
          errors++;
        end
        next_beat[segment] = beat + 1;
        for (int r = 0; r < 16; r++) begin
          logic [31:0] expected;
          logic [26:0] index;
          index = 27'(512 * segment + 16 * beat + r);
          expected = {24'd0, 8'(2 + int'(^index) - int'(^(index - 27'd1)))};
          if (beat == 0 && r == 0 && (segment == 0 || warmup16 == 0)) begin
            expected = '0;
          end
          if (result_out_data[32*r +: 32] != expected && errors < 20) begin
            $error("smoke: segment %0d beat %0d result %0d is 0x%08x, expected 0x%08x",
                   segment, beat, r, result_out_data[32*r +: 32], expected);
            errors++;
          end
        end
      end
      beats_out++;
      result_cycle.push_back(cycle);
    end
  end

  // Run a debug command and wait for DBG_BUSY to clear
  task automatic debug_command(input logic [2:0] tile, input logic [4:0] entry, input logic write);
    logic [31:0] value;
    axi_write(12'h040, {24'd0, tile, entry});
    axi_write(12'h044, write ? 32'd2 : 32'd1);
    do begin
      axi_read(12'h008, value);
    end while (value[2]);
  endtask

  // Count beats sent in a window of cycles
  function automatic longint beats_between(input longint begin_cycle, input longint end_cycle);
    longint count;
    count = 0;
    foreach (result_cycle[i]) begin
      if (result_cycle[i] >= begin_cycle && result_cycle[i] < end_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    logic [31:0] value;
    longint start_cycle;
    longint finish_cycle;
    longint period;
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("warmup=%d", warmup16));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("pause=%d", pause_percent));
    void'($value$plusargs("limit=%d", limit));
    for (int c = 0; c < ROUND; c++) begin
      first_request[c] = -1;
    end
    $display("smoke: %0d segments, W = %0d, source latency %0d, %0d %% source pauses, %0d %% sink stalls",
             segments, 16 * warmup16, latency, pause_percent, stall_percent);

    // Reset both domains
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;
    seg_req_ready <= 1'b1;
    repeat (8) @(posedge clk);

    // Configure and start
    axi_read(12'h000, value);
    if (value != 32'h4750_4C4C) begin
      $error("smoke: ID reads 0x%08x", value);
      errors++;
    end
    axi_write(12'h010, 32'(warmup16));
    axi_write(12'h014, 32'd0);
    axi_write(12'h01C, 32'd0);
    axi_write(12'h024, 32'd0);
    axi_write(12'h028, 32'(segments));
    start_cycle = cycle;
    axi_write(12'h004, 32'd1);
    $display("smoke: started in cycle %0d", start_cycle);

    // Refuse a debug write while busy
    debug_command(3'd0, 5'd0, 1'b1);
    axi_read(12'h00C, value);
    if (value != 32'd2) begin
      $error("smoke: ERROR reads 0x%08x after a debug write while busy", value);
      errors++;
    end
    axi_write(12'h00C, 32'd2);

    // Wait for the record
    fork
      begin
        do begin
          repeat (200) @(posedge clk);
          axi_read(12'h008, value);
        end while (!value[1]);
      end
      begin
        while (cycle < start_cycle + longint'(limit)) @(posedge clk);
        $error("smoke: no DONE after %0d cycles", limit);
        errors++;
      end
    join_any
    disable fork;
    finish_cycle = cycle;

    // Check the counters and the error flags
    axi_read(12'h030, value);
    $display("smoke: EDGES %0d", value);
    if (value != 32'(512 * segments + 16 * warmup16 * (segments - 1))) begin
      $error("smoke: EDGES is %0d", value);
      errors++;
    end
    axi_read(12'h034, value);
    $display("smoke: RESULTS %0d", value);
    if (value != 32'(512 * segments)) begin
      $error("smoke: RESULTS is %0d", value);
      errors++;
    end
    axi_read(12'h00C, value);
    if (value != 32'd0) begin
      $error("smoke: ERROR reads 0x%08x", value);
      errors++;
    end
    for (int s = 0; s < segments && s < MAX_SEGMENTS; s++) begin
      if (next_beat[s] != 32) begin
        $error("smoke: segment %0d sent %0d beats", s, next_beat[s]);
        errors++;
      end
    end

    // Read the entry of context 143, which takes no segment in a short record, then write and read back an entry
    if (segments <= 143) begin
      debug_command(3'd7, 5'd17, 1'b0);
      axi_read(12'h050, value);
      $display("smoke: entry 17 of tile 7 reads tag %0d, count %0d", value[31:14], value[13:4]);
      if (value[31:14] != 18'd143 || value[13:4] != 10'd0) begin
        $error("smoke: the debug read of context 143 gives 0x%08x in its top word", value);
        errors++;
      end
      axi_write(12'h048, 32'h1234_5678);
      axi_write(12'h04C, 32'h9abc_def0);
      axi_write(12'h050, 32'h0fed_cba9);
      debug_command(3'd2, 5'd11, 1'b1);
      axi_write(12'h048, 32'd0);
      debug_command(3'd2, 5'd11, 1'b0);
      axi_read(12'h048, value);
      if (value != 32'h1234_5678) begin
        $error("smoke: entry 11 of tile 2 reads back 0x%08x", value);
        errors++;
      end
      axi_read(12'h050, value);
      if (value != 32'h0fed_cba9) begin
        $error("smoke: entry 11 of tile 2 reads back 0x%08x in its top word", value);
        errors++;
      end
      axi_read(12'h00C, value);
      if (value != 32'd0) begin
        $error("smoke: ERROR reads 0x%08x after the debug commands", value);
        errors++;
      end
    end

    // Report throughput over whole segment periods once every context runs
    period = longint'(32 + warmup16) * ROUND;
    $display("smoke: %0d requests, %0d beats in, %0d beats out, %0d cycles from START to DONE",
             requests, beats_in, beats_out, finish_cycle - start_cycle);
    if (beats_out > 0) begin
      $display("smoke: first result %0d cycles after START, %.3f results per cycle over the record",
               result_cycle[0] - start_cycle, 16.0 * real'(beats_out) / real'(finish_cycle - start_cycle));
    end
    if (segments >= 2 * ROUND && first_request[ROUND-1] >= 0) begin
      longint begin_cycle;
      longint end_cycle;
      longint periods;
      begin_cycle = first_request[ROUND-1] + 2 * ROUND;
      end_cycle = first_request[0] + longint'(32 + (segments / ROUND - 1) * (32 + warmup16)) * ROUND - ROUND;
      periods = (end_cycle - begin_cycle) / period;
      if (periods > 0) begin
        end_cycle = begin_cycle + periods * period;
        $display("smoke: %.3f results per cycle in cycles %0d to %0d (%0d segment periods)",
                 16.0 * real'(beats_between(begin_cycle, end_cycle)) / real'(end_cycle - begin_cycle),
                 begin_cycle - start_cycle, end_cycle - start_cycle, periods);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
