// Engine top-level testbench

module gpll_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gpll_model_pkg::*;
  import gpll_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_WARMUP = 12'h010;
  localparam logic [11:0] REG_KP = 12'h014;
  localparam logic [11:0] REG_SP = 12'h018;
  localparam logic [11:0] REG_KI = 12'h01C;
  localparam logic [11:0] REG_SI = 12'h020;
  localparam logic [11:0] REG_I0 = 12'h024;
  localparam logic [11:0] REG_SEGMENTS = 12'h028;
  localparam logic [11:0] REG_EDGES = 12'h030;
  localparam logic [11:0] REG_RESULTS = 12'h034;
  localparam logic [11:0] REG_CYCLES = 12'h038;
  localparam logic [11:0] REG_DBG_ENTRY = 12'h040;
  localparam logic [11:0] REG_DBG_CTRL = 12'h044;
  localparam logic [11:0] REG_DBG_DATA0 = 12'h048;
  localparam logic [11:0] REG_DBG_DATA1 = 12'h04C;
  localparam logic [11:0] REG_DBG_DATA2 = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4750_4C4C;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_NONE = 2'b11;

  localparam int unsigned STATUS_BUSY = 0;
  localparam int unsigned STATUS_DONE = 1;
  localparam int unsigned STATUS_DBG_BUSY = 2;
  localparam int unsigned ERROR_TAG = 0;
  localparam int unsigned ERROR_DBG = 1;
  localparam int unsigned ERROR_START = 2;

  localparam int unsigned AXI_TIMEOUT = 200;
  localparam int unsigned CORE_RESET_CYCLES = 16;
  localparam int unsigned AXI_RESET_CYCLES = 4;
  localparam int unsigned STALL_LIMIT = 8000;
  localparam int unsigned REPORT_LIMIT = 12;
  localparam int unsigned OUTSTANDING_LIMIT = 128;
  localparam int unsigned ROUND_TRIP_LIMIT = 90;
  localparam int unsigned COLUMN_ROUND_TRIP = 101;
  localparam int unsigned RING_EDGES = 28;
  localparam int unsigned FILL_QUIET = 1000;
  localparam int unsigned HELD_BEAT_LIMIT = 2 * CONTEXTS + 2 * 8 + 4 + 2;

  // Design ports
  logic clk;
  logic rst_n;
  logic axi_phase;
  logic edge_in_valid;
  logic edge_in_ready;
  logic [511:0] edge_in_data;
  logic [7:0] edge_in_tag;
  logic seg_req_valid;
  logic seg_req_ready;
  logic [7:0] seg_req_context;
  logic [26:0] seg_req_edge;
  logic result_out_valid;
  logic result_out_ready;
  logic [511:0] result_out_data;
  logic [22:0] result_out_tag;
  logic s_axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // Run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  real period_ns = 0.6667;
  real settle_ns = 0.06;
  longint unsigned cycle_limit = 200000;

  // Source and sink behaviour
  int unsigned latency_min = 40;
  int unsigned latency_max = 40;
  int unsigned request_ready_percent = 100;
  int unsigned sink_ready_percent = 100;
  int unsigned ready_hold_max = 11;
  int unsigned pause_per_mille = 0;
  int unsigned pause_min = 10;
  int unsigned pause_max = 40;
  bit pause_near_end = 1'b0;
  int corrupt_tag_beat = -1;
  bit sink_stalled = 1'b0;
  int unsigned sink_stall_cycles = 0;
  int unsigned sink_stall_period = 0;
  bit rounding_cases = 1'b0;

  // Random streams, one per user so that each repeats alone
  longint unsigned source_random;
  longint unsigned sink_random;
  longint unsigned test_random;
  longint unsigned axi_random;
  bit axi_random_waits = 1'b0;
  bit axi_back_to_back = 1'b0;

  // Bench state
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned reset_generation = 0;
  bit reset_acted = 1'b0;
  bit engine_armed = 1'b0;
  logic axi_div = 1'b0;
  int unsigned core_reset_low = 0;
  int unsigned axi_reset_low = 0;
  int unsigned core_run_cycles = 0;
  longint unsigned last_progress = 0;
  longint unsigned write_done_cycle = 0;

  // Record under test
  gpll_config_t config_now;
  int unsigned segments_now = 0;
  logic [31:0] record_edges[];
  logic [31:0] expected_words[];
  bit segment_known[];
  int unsigned next_beat[];
  int unsigned beats_seen = 0;
  int unsigned mismatches = 0;
  bit record_active = 1'b0;
  bit record_checking = 1'b0;
  longint unsigned record_start_cycle = 0;
  longint unsigned start_write_cycle = 0;
  longint unsigned first_beat_cycle = 0;
  longint unsigned last_beat_cycle = 0;
  longint unsigned egress_cycles[$];
  int unsigned egress_segments[$];

  // Feeder requests, tracked per context
  int unsigned request_segment[CONTEXTS];
  int unsigned request_beat[CONTEXTS];
  int unsigned requests_seen = 0;
  int unsigned requests_expected = 0;
  int unsigned ingress_beats = 0;

  // Source queue of answered requests, in request order
  typedef struct {
    int unsigned context_id;
    int unsigned first_edge_index;
    longint unsigned due;
  } source_beat_t;

  source_beat_t source_queue[$];
  bit ingress_taken = 1'b0;
  int unsigned pause_left = 0;
  int unsigned request_hold = 0;
  bit request_ready_state = 1'b1;
  int unsigned sink_hold = 0;
  bit sink_ready_state = 1'b1;

  // Port history for the hold checks
  bit request_held = 1'b0;
  logic [34:0] request_last;
  bit result_held = 1'b0;
  logic [534:0] result_last;
  logic [39:0] axi_outputs_last;

  // Report one failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s: %s", cycle, test_name, message);
  endfunction

  // End the run with its verdict
  task automatic finish_bench();
    $display("[%0d] %s: %0d errors, %0d result mismatches, %0d beats checked", cycle, test_name, errors,
             mismatches, beats_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // Core clock
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.6667;
    settle_ns = period_ns * 0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Master clock divider, free-running and never reset
  always @(posedge clk)
    axi_div <= ~axi_div;

  // Copy the divided clock to the engine away from the edge that samples it
  always @(negedge clk)
    axi_phase <= axi_div;

  // Count reset cycles as the engine samples them
  always @(posedge clk) begin
    core_reset_low <= rst_n ? 0 : core_reset_low + 1;
    core_run_cycles <= rst_n ? core_run_cycles + 1 : 0;
    if (axi_div == 1'b0)
      axi_reset_low <= s_axi_aresetn ? 0 : axi_reset_low + 1;
  end

  // Source, sink and port monitors, evaluated at each falling edge

  // Choose the next hold state of a randomly stalled ready
  function automatic void next_ready(inout int unsigned hold, inout bit state, input int unsigned percent,
                                     inout longint unsigned stream);
    if (percent >= 100) begin
      state = 1'b1;
      return;
    end
    if (hold > 0) begin
      hold--;
      return;
    end
    state = chance(stream, percent);
    hold = pick(stream, 0, ready_hold_max);
  endfunction

  // Allow a source pause now
  function automatic bit pause_allowed();
    if (pause_per_mille == 0)
      return 1'b0;
    if (!pause_near_end)
      return 1'b1;
    return requests_seen * 10 >= requests_expected * 8;
  endfunction

  // Present one queued beat on the ingress
  function automatic void present_beat(source_beat_t beat);
    int unsigned index;
    edge_in_valid = 1'b1;
    edge_in_tag = beat.context_id[7:0];
    if (corrupt_tag_beat >= 0 && ingress_beats == corrupt_tag_beat)
      edge_in_tag = 8'(beat.context_id ^ 1);
    for (int j = 0; j < BEAT; j++) begin
      index = beat.first_edge_index + j;
      edge_in_data[32 * j +: 32] = (index < record_edges.size()) ? record_edges[index] : 32'h0;
    end
  endfunction

  // Drive the source for the coming edge
  function automatic void drive_source();
    if (!rst_n) begin
      source_queue.delete();
      edge_in_valid = 1'b0;
      seg_req_ready = 1'b0;
      pause_left = 0;
      ingress_taken = 1'b0;
      return;
    end
    if (ingress_taken) begin
      edge_in_valid = 1'b0;
      ingress_taken = 1'b0;
    end
    if (pause_left > 0)
      pause_left--;
    else if (pause_allowed() && pick(source_random, 0, 999) < pause_per_mille)
      pause_left = pick(source_random, pause_min, pause_max);
    if (!edge_in_valid && pause_left == 0 && source_queue.size() > 0 && source_queue[0].due <= cycle)
      present_beat(source_queue[0]);
    next_ready(request_hold, request_ready_state, request_ready_percent, source_random);
    seg_req_ready = request_ready_state && pause_left == 0;
  endfunction

  // Drive the sink for the coming edge
  function automatic void drive_sink();
    if (!rst_n) begin
      result_out_ready = 1'b0;
      return;
    end
    next_ready(sink_hold, sink_ready_state, sink_ready_percent, sink_random);
    result_out_ready = sink_ready_state && !sink_stalled &&
                       !(sink_stall_period != 0 && cycle % sink_stall_period < sink_stall_cycles);
  endfunction

  // Check one segment request against the context's own sequence of beats
  function automatic void check_request(int unsigned context_id, int unsigned edge_index);
    int unsigned segment;
    int unsigned expected;
    if (record_active && !record_checking)
      return;
    if (!record_active) begin
      fail($sformatf("segment request (context %0d, edge %0d) outside a record", context_id, edge_index));
      return;
    end
    if (context_id >= CONTEXTS) begin
      fail($sformatf("segment request for context %0d", context_id));
      return;
    end
    segment = request_segment[context_id];
    if (segment >= segments_now) begin
      fail($sformatf("segment request (context %0d, edge %0d) past the record's %0d segments", context_id,
                     edge_index, segments_now));
      return;
    end
    expected = first_edge(segment, config_now.warmup) + BEAT * request_beat[context_id];
    if (edge_index != expected)
      fail($sformatf("segment request of context %0d asks for edge %0d, expected %0d (segment %0d beat %0d)",
                     context_id, edge_index, expected, segment, request_beat[context_id]));
    request_beat[context_id]++;
    if (request_beat[context_id] * BEAT == segment_edges(segment, config_now.warmup)) begin
      request_beat[context_id] = 0;
      request_segment[context_id] = segment + CONTEXTS;
    end
  endfunction

  // Compute and cache the expected results of one segment
  function automatic void learn_segment(int unsigned segment);
    logic [31:0] edges[$];
    logic [31:0] results[$];
    longint first;
    int unsigned total;
    first = first_edge(segment, config_now.warmup);
    total = segment_edges(segment, config_now.warmup);
    for (int unsigned j = 0; j < total; j++)
      edges.push_back(record_edges[first + j]);
    run_segment(config_now, segment, edges, results);
    for (int unsigned j = 0; j < SEGMENT_RESULTS; j++)
      expected_words[segment * SEGMENT_RESULTS + j] = results[j];
    segment_known[segment] = 1'b1;
  endfunction

  // Score one egress beat
  function automatic void check_beat(logic [22:0] tag, logic [511:0] data);
    int unsigned segment;
    int unsigned beat;
    int unsigned wrong;
    logic [31:0] expected;
    segment = tag[22:5];
    beat = tag[4:0];
    if (!record_active) begin
      fail($sformatf("egress beat (segment %0d beat %0d) outside a record", segment, beat));
      return;
    end
    if (!record_checking) begin
      beats_seen++;
      return;
    end
    if (segment >= segments_now) begin
      fail($sformatf("egress beat tag 0x%06h names segment %0d of %0d", tag, segment, segments_now));
      return;
    end
    if (beat != next_beat[segment]) begin
      fail($sformatf("egress beat segment %0d beat %0d arrived where beat %0d was due", segment, beat,
                     next_beat[segment]));
      if (beat < next_beat[segment])
        return;
    end
    next_beat[segment] = beat + 1;
    beats_seen++;
    if (beats_seen == 1)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    egress_cycles.push_back(cycle);
    egress_segments.push_back(segment);
    if (!segment_known[segment])
      learn_segment(segment);
    wrong = 0;
    for (int r = 0; r < BEAT; r++) begin
      expected = expected_words[segment * SEGMENT_RESULTS + beat * BEAT + r];
      if (data[32 * r +: 32] !== expected) begin
        wrong++;
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("[%0d] MISMATCH %s: segment %0d beat %0d (tag 0x%06h) result %0d: expected 0x%08h actual 0x%08h",
                   cycle, test_name, segment, beat, tag, r, expected, data[32 * r +: 32]);
      end
    end
    if (wrong > 0)
      fail($sformatf("segment %0d beat %0d has %0d wrong results", segment, beat, wrong));
  endfunction

  // Check the handshake ports against reset and idle rules
  function automatic void check_ports();
    logic [39:0] axi_outputs;

    // Hold every port low while the logic behind it is in reset
    if (core_reset_low >= 4) begin
      if (seg_req_valid || edge_in_ready || result_out_valid)
        fail($sformatf("handshake port active in core reset (seg_req_valid %b edge_in_ready %b result_out_valid %b)",
                       seg_req_valid, edge_in_ready, result_out_valid));
    end
    if (core_reset_low >= 6 || axi_reset_low >= 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI port active in reset");
    end

    // Keep the engine quiet while no record runs
    if (reset_acted && rst_n && !engine_armed && (seg_req_valid || result_out_valid))
      fail($sformatf("engine output while idle (seg_req_valid %b result_out_valid %b)", seg_req_valid,
                     result_out_valid));

    // Move AXI outputs only on the master's clock edges, where the divided clock has just risen. The gate
    // is open during a core reset and for a few cycles after it, so those cycles are left out.
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp,
                   s_axi_rresp, s_axi_rdata, 1'b0};
    if (reset_acted && core_run_cycles > 8 && axi_div == 1'b0 && axi_outputs !== axi_outputs_last)
      fail("AXI outputs changed on a core edge that is not an AXI clock edge");
    axi_outputs_last = axi_outputs;
  endfunction

  // Source, sink and monitors
  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_bench();
    end
    drive_source();
    drive_sink();

    #(settle_ns);

    if (!rst_n) begin
      edge_in_valid = 1'b0;
      seg_req_ready = 1'b0;
      result_out_ready = 1'b0;
      request_held = 1'b0;
      result_held = 1'b0;
    end else begin

      // Keep ingress ready low with no request outstanding, and at most 128 requests open
      if (edge_in_ready && source_queue.size() == 0 && core_run_cycles > 2)
        fail("edge_in_ready high with no request outstanding");
      if (source_queue.size() > OUTSTANDING_LIMIT)
        fail($sformatf("%0d segment requests outstanding", source_queue.size()));

      // Hold an unaccepted request and result stable
      if (request_held && (!seg_req_valid || {seg_req_context, seg_req_edge} !== request_last))
        fail("segment request changed before it was accepted");
      if (result_held && (!result_out_valid || {result_out_tag, result_out_data} !== result_last))
        fail("egress beat changed before it was accepted");

      // Take a segment request
      request_held = seg_req_valid && !seg_req_ready;
      request_last = {seg_req_context, seg_req_edge};
      if (seg_req_valid && seg_req_ready) begin
        requests_seen++;
        last_progress = cycle;
        check_request(seg_req_context, seg_req_edge);
        source_queue.push_back('{context_id: seg_req_context, first_edge_index: seg_req_edge,
                                 due: cycle + pick(source_random, latency_min, latency_max)});
      end

      // Deliver an ingress beat
      if (edge_in_valid && edge_in_ready) begin
        ingress_taken = 1'b1;
        ingress_beats++;
        last_progress = cycle;
        void'(source_queue.pop_front());
      end

      // Score an egress beat
      result_held = result_out_valid && !result_out_ready;
      result_last = {result_out_tag, result_out_data};
      if (result_out_valid && result_out_ready) begin
        last_progress = cycle;
        check_beat(result_out_tag, result_out_data);
      end
    end
    check_ports();
  end

  // AXI4-Lite master on the divided clock

  // Wait for the falling edge before the next master clock edge
  task automatic axi_edge();
    do
      @(negedge clk);
    while (axi_div != 1'b0);
  endtask

  // Drop every master request
  function automatic void axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // Draw the master's waits before each channel, when the run asks for them
  function automatic int unsigned axi_wait(int unsigned longest);
    return axi_random_waits ? pick(axi_random, 0, longest) : 0;
  endfunction

  // Requests to the AXI write and read channels, each served by one process
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  bit write_completed;
  int unsigned write_requests = 0;
  int unsigned write_served = 0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_completed;
  int unsigned read_requests = 0;
  int unsigned read_served = 0;

  // Write one register; a reset in between abandons the transfer
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_requests++;
    wait (write_served == write_requests);
    response = write_response;
    completed = write_completed;
  endtask

  // Read one register; a reset in between abandons the transfer
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    read_address = address;
    read_requests++;
    wait (read_served == read_requests);
    data = read_data;
    response = read_response;
    completed = read_completed;
  endtask

  // Serve the write channel. The transfers run in these two processes alone, because the simulator
  // would otherwise copy their bodies into every caller and the C++ grows past what compiles.
  initial begin
    forever begin
      wait (write_served != write_requests);
      begin
        int unsigned generation;
        bit address_open;
        bit data_open;
        bit request_open;
        bit response_offered;
        int unsigned waited;
        int unsigned address_wait;
        int unsigned data_wait;
        int unsigned response_wait;
        generation = reset_generation;
        address_open = 1'b1;
        data_open = 1'b1;
        response_offered = 1'b0;
        waited = 0;
        address_wait = axi_wait(3);
        data_wait = axi_wait(3);
        response_wait = axi_wait(4);
        write_response = RESP_NONE;
        write_completed = 1'b0;
        while (1) begin
          axi_edge();
          if (generation != reset_generation)
            break;

          // Drive the inverse of address and data while their valid is low
          s_axi_awvalid = address_open && waited >= address_wait;
          s_axi_awaddr = s_axi_awvalid ? write_address : ~write_address;
          s_axi_wvalid = data_open && waited >= data_wait;
          s_axi_wdata = s_axi_wvalid ? write_data : ~write_data;
          s_axi_wstrb = s_axi_wvalid ? write_strobe : ~write_strobe;
          s_axi_bready = waited >= response_wait;
          #(settle_ns);
          if (generation != reset_generation)
            break;

          if (response_offered && !s_axi_bvalid)
            fail($sformatf("write response to 0x%03h withdrawn before it was taken", write_address));
          if (s_axi_bvalid && (address_open || data_open))
            fail($sformatf("write response to 0x%03h before its address and data", write_address));
          response_offered = s_axi_bvalid;
          if (s_axi_bvalid && s_axi_bready) begin
            write_response = s_axi_bresp;
            write_completed = 1'b1;
            break;
          end
          request_open = address_open || data_open;
          if (s_axi_awvalid && s_axi_awready)
            address_open = 1'b0;
          if (s_axi_wvalid && s_axi_wready)
            data_open = 1'b0;
          if (request_open && !address_open && !data_open)
            write_done_cycle = cycle;
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI write to 0x%03h got no response", write_address));
            break;
          end
        end
        // Skip the idle cycle after a response when asked, so that the next write meets the slave at its
        // first ready cycle. BREADY then stays high until that write drives it.
        if (write_completed && !axi_back_to_back)
          axi_edge();
        if (generation == reset_generation) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          if (!(write_completed && axi_back_to_back))
            s_axi_bready = 1'b0;
        end
      end
      write_served++;
    end
  end

  // Serve the read channel
  initial begin
    forever begin
      wait (read_served != read_requests);
      begin
        int unsigned generation;
        bit address_open;
        bit data_offered;
        int unsigned waited;
        int unsigned address_wait;
        int unsigned response_wait;
        logic [33:0] data_last;
        generation = reset_generation;
        address_open = 1'b1;
        data_offered = 1'b0;
        waited = 0;
        address_wait = axi_wait(3);
        response_wait = axi_wait(4);
        read_data = '0;
        data_last = '0;
        read_response = RESP_NONE;
        read_completed = 1'b0;
        while (1) begin
          axi_edge();
          if (generation != reset_generation)
            break;
          s_axi_arvalid = address_open && waited >= address_wait;
          s_axi_araddr = s_axi_arvalid ? read_address : ~read_address;
          s_axi_rready = waited >= response_wait;
          #(settle_ns);
          if (generation != reset_generation)
            break;

          if (data_offered && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== data_last))
            fail($sformatf("read data of 0x%03h changed before it was taken", read_address));
          if (s_axi_rvalid && address_open)
            fail($sformatf("read data from 0x%03h before its address", read_address));
          data_offered = s_axi_rvalid;
          data_last = {s_axi_rresp, s_axi_rdata};
          if (s_axi_rvalid && s_axi_rready) begin
            read_data = s_axi_rdata;
            read_response = s_axi_rresp;
            read_completed = 1'b1;
            break;
          end
          if (s_axi_arvalid && s_axi_arready)
            address_open = 1'b0;
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI read of 0x%03h got no data", read_address));
            break;
          end
        end
        if (read_completed)
          axi_edge();
        if (generation == reset_generation) begin
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
        end
      end
      read_served++;
    end
  end

  // Write a register and expect OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (completed && response != RESP_OKAY)
      fail($sformatf("write to 0x%03h answered %b", address, response));
  endtask

  // Read a register and expect OKAY
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && response != RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  // Read a register and compare it
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Resets

  // Assert rst_n for a number of core cycles
  task automatic core_reset(int unsigned cycles);
    @(negedge clk);
    rst_n = 1'b0;
    reset_generation++;
    axi_idle();
    engine_armed = 1'b0;
    record_active = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    reset_acted = 1'b1;
  endtask

  // Assert s_axi_aresetn for a number of AXI clock cycles
  task automatic axi_reset(int unsigned cycles);
    axi_edge();
    s_axi_aresetn = 1'b0;
    reset_generation++;
    axi_idle();
    repeat (cycles)
      axi_edge();
    s_axi_aresetn = 1'b1;
  endtask

  // Assert both resets in one cycle, each for its own length
  task automatic both_resets(int unsigned core_cycles, int unsigned axi_cycles);
    axi_edge();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    reset_generation++;
    axi_idle();
    engine_armed = 1'b0;
    record_active = 1'b0;
    for (int unsigned k = 1; k <= core_cycles || k <= 2 * axi_cycles; k++) begin
      @(negedge clk);
      if (k == 2 * axi_cycles)
        s_axi_aresetn = 1'b1;
      if (k == core_cycles)
        rst_n = 1'b1;
    end
    reset_acted = 1'b1;
  endtask

  // Records

  typedef struct {
    gpll_config_t config_set;
    int unsigned segments;
    int unsigned seed;
    record_shape_t shape;
  } record_plan_t;

  // Build a record plan with the common shape
  function automatic record_plan_t plan_record(int unsigned warmup, int unsigned segments, int unsigned record_seed);
    record_plan_t plan;
    plan.config_set.kp = 16'h3000;
    plan.config_set.sp = 5'd1;
    plan.config_set.ki = 16'h4000;
    plan.config_set.si = 5'd9;
    plan.config_set.i0 = 28'h0;
    plan.config_set.warmup = warmup;
    plan.segments = segments;
    plan.seed = record_seed;
    plan.shape.edges = segments * SEGMENT_RESULTS;
    plan.shape.offset_ppm = real'(int'(record_seed % 10001) - 5000);
    plan.shape.spread_ppm = 2500.0;
    plan.shape.spread_period_ui = 40000.0;
    plan.shape.jitter_ui = 0.03;
    plan.shape.long_run_per_mille = 3;
    plan.shape.long_run_max = 24;
    return plan;
  endfunction

  // Draw gains, shifts and seed, extremes included
  function automatic void random_gains(ref record_plan_t plan);
    case (pick(test_random, 0, 3))
      0: plan.config_set.kp = 16'h0000;
      1: plan.config_set.kp = 16'hFFFF;
      default: plan.config_set.kp = 16'(pick(test_random, 0, 65535));
    endcase
    case (pick(test_random, 0, 3))
      0: plan.config_set.ki = 16'h0000;
      1: plan.config_set.ki = 16'hFFFF;
      default: plan.config_set.ki = 16'(pick(test_random, 0, 65535));
    endcase
    case (pick(test_random, 0, 3))
      0: plan.config_set.sp = 5'd0;
      1: plan.config_set.sp = 5'd31;
      default: plan.config_set.sp = 5'(pick(test_random, 0, 31));
    endcase
    case (pick(test_random, 0, 3))
      0: plan.config_set.si = 5'd0;
      1: plan.config_set.si = 5'd31;
      default: plan.config_set.si = 5'(pick(test_random, 0, 31));
    endcase
    case (pick(test_random, 0, 4))
      0: plan.config_set.i0 = 28'h7FF_FFFF;
      1: plan.config_set.i0 = 28'h800_0000;
      2: plan.config_set.i0 = 28'h0;
      default: plan.config_set.i0 = 28'(pick(test_random, 0, 32'h0FFF_FFFF));
    endcase
  endfunction

  // Write the configuration of a record and read it back
  task automatic program_config(record_plan_t plan);
    reg_write(REG_WARMUP, plan.config_set.warmup / 16);
    reg_write(REG_KP, {16'h0, plan.config_set.kp});
    reg_write(REG_SP, {27'h0, plan.config_set.sp});
    reg_write(REG_KI, {16'h0, plan.config_set.ki});
    reg_write(REG_SI, {27'h0, plan.config_set.si});
    reg_write(REG_I0, {4'h0, plan.config_set.i0});
    reg_write(REG_SEGMENTS, plan.segments);
    reg_expect(REG_WARMUP, plan.config_set.warmup / 16, "configuration");
    reg_expect(REG_KP, {16'h0, plan.config_set.kp}, "configuration");
    reg_expect(REG_SP, {27'h0, plan.config_set.sp}, "configuration");
    reg_expect(REG_KI, {16'h0, plan.config_set.ki}, "configuration");
    reg_expect(REG_SI, {27'h0, plan.config_set.si}, "configuration");
    reg_expect(REG_I0, {{4{plan.config_set.i0[27]}}, plan.config_set.i0}, "configuration");
    reg_expect(REG_SEGMENTS, plan.segments, "configuration");
  endtask

  // Rewrite the first edges of every segment so that the proportional product lands just above a rounding
  // tie at the configured shift. With kp = 2^k, no integrator and no warm-up, the first update's product
  // is 35 * 2^(sp + 14): the quotient is 8 and the round bit and the sticky bit just under it are set, so
  // the update rounds up to 9. The second edge then leaves an error of 247, whose TIE of 15 becomes 16
  // when the update is one short. The rest of the segment is moved along with the second edge.
  // Above a shift of 22 the positive product is too small, so shift 23 takes kp = 33 * 2^10 and an error
  // of -0.5 UI instead: the update is -8.25 and rounds to -8, and one short it leaves a TIE of 17, not 16.
  function automatic void place_rounding_cases(record_plan_t plan);
    int unsigned shift;
    int unsigned first;
    logic [31:0] offset;
    logic [31:0] gap_fraction;
    logic [15:0] gain;
    shift = plan.config_set.sp;
    gain = (shift == 23) ? 16'h8400 : 16'(1 << ((shift > 7) ? shift - 7 : 0));
    if (plan.config_set.warmup != 0 || plan.config_set.ki != 0 || plan.config_set.i0 != 0 || shift > 23 ||
        plan.config_set.kp != gain) begin
      fail($sformatf("rounding cases need W 0, ki 0, I0 0, sp up to 23 and kp 0x%04h, not sp %0d kp 0x%04h", gain,
                     shift, plan.config_set.kp));
      return;
    end
    if (shift == 23)
      gap_fraction = 32'hFFF8_0000;
    else
      gap_fraction = 32'(35) << (shift + 6 - ((shift > 7) ? shift - 7 : 0));
    for (int unsigned s = 0; s < plan.segments; s++) begin
      first = s * SEGMENT_RESULTS;
      record_edges[first + 1] = record_edges[first] + 32'h0020_0000 + gap_fraction;
      offset = record_edges[first] + 32'h0030_0001 - record_edges[first + 2];
      for (int unsigned j = first + 2; j < first + SEGMENT_RESULTS; j++)
        record_edges[j] += offset;
    end
  endfunction

  // Prepare the scoreboard and the source for a record
  function automatic void arm_record(record_plan_t plan);
    config_now = plan.config_set;
    segments_now = plan.segments;
    make_record(plan.seed, plan.shape, record_edges);
    if (rounding_cases)
      place_rounding_cases(plan);
    expected_words = new[plan.segments * SEGMENT_RESULTS];
    segment_known = new[plan.segments];
    next_beat = new[plan.segments];
    beats_seen = 0;
    egress_cycles.delete();
    egress_segments.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      request_segment[c] = c;
      request_beat[c] = 0;
    end
    requests_seen = 0;
    requests_expected = 0;
    for (int unsigned s = 0; s < plan.segments; s++)
      requests_expected += segment_edges(s, plan.config_set.warmup) / BEAT;
    ingress_beats = 0;
    record_checking = 1'b1;
    record_active = 1'b1;
    engine_armed = 1'b1;
  endfunction

  // Configure and start a record
  task automatic start_record(record_plan_t plan, bit write_config = 1'b1);
    logic [31:0] status;
    $display("[%0d] %s: record of %0d segments, W %0d, kp 0x%04h sp %0d ki 0x%04h si %0d I0 0x%07h, seed %0d",
             cycle, test_name, plan.segments, plan.config_set.warmup, plan.config_set.kp, plan.config_set.sp,
             plan.config_set.ki, plan.config_set.si, plan.config_set.i0, plan.seed);
    if (write_config)
      program_config(plan);
    arm_record(plan);
    record_start_cycle = cycle;
    last_progress = cycle;
    reg_write(REG_CTRL, 32'h1);
    start_write_cycle = write_done_cycle;
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("STATUS 0x%08h after START, expected BUSY without DONE", status));
  endtask

  // Wait until a number of egress beats have been scored
  task automatic wait_beats(int unsigned target);
    int unsigned quarter;
    quarter = segments_now * 8;
    while (beats_seen < target) begin
      @(negedge clk);
      if (quarter > 0 && beats_seen > 0 && beats_seen % quarter == 0 && last_beat_cycle == cycle)
        $display("[%0d] %s: %0d of %0d beats scored", cycle, test_name, beats_seen, segments_now * 32);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no traffic for %0d cycles: %0d of %0d requests, %0d ingress beats, %0d of %0d egress beats",
                       STALL_LIMIT, requests_seen, requests_expected, ingress_beats, beats_seen,
                       segments_now * 32));
        finish_bench();
      end
    end
  endtask

  // Wait for the end of a record and check its status and counters
  task automatic finish_record();
    logic [31:0] status;
    logic [31:0] value;
    int unsigned polls;
    longint unsigned done_cycle;
    int unsigned edges_expected;
    longint unsigned busy_span;
    wait_beats(segments_now * 32);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_DONE] && polls < 100);
    done_cycle = cycle;
    if (!status[STATUS_DONE] || status[STATUS_BUSY])
      fail($sformatf("STATUS 0x%08h after the last beat, expected DONE without BUSY", status));
    if (requests_seen != requests_expected)
      fail($sformatf("%0d segment requests, expected %0d", requests_seen, requests_expected));
    edges_expected = requests_expected * BEAT;
    reg_expect(REG_EDGES, edges_expected, "EDGES");
    if (ingress_beats * BEAT != edges_expected)
      fail($sformatf("%0d ingress beats, expected %0d", ingress_beats, requests_expected));
    reg_expect(REG_RESULTS, segments_now * SEGMENT_RESULTS, "RESULTS");
    reg_read(REG_CYCLES, value);
    busy_span = last_beat_cycle - start_write_cycle;
    if (value + 8 < busy_span || value > busy_span + 8)
      fail($sformatf("CYCLES reads %0d, while %0d cycles passed from the START write to the last beat", value,
                     busy_span));
    $display("[%0d] %s: record done, %0d beats, %0d mismatches, CYCLES %0d over %0d to the last beat", cycle,
             test_name, beats_seen, mismatches, value, busy_span);
    engine_armed = 1'b0;
    record_active = 1'b0;
  endtask

  // Run one record from start to end
  task automatic run_record(record_plan_t plan);
    start_record(plan);
    finish_record();
  endtask

  // Clear every error flag and check that they stay clear
  task automatic clear_errors();
    reg_write(REG_ERROR, 32'h7);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing");
  endtask

  // Check identity, errors and configuration after a reset; a core reset also clears status, counters
  // and the debug window
  task automatic check_after_reset(string what, bit core_too);
    logic [11:0] configuration[7] = '{REG_WARMUP, REG_KP, REG_SP, REG_KI, REG_SI, REG_I0, REG_SEGMENTS};
    logic [11:0] core_side[8] = '{REG_STATUS, REG_EDGES, REG_RESULTS, REG_CYCLES, REG_DBG_ENTRY, REG_DBG_DATA0,
                                  REG_DBG_DATA1, REG_DBG_DATA2};
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_ERROR, 32'h0, what);
    foreach (configuration[k])
      reg_expect(configuration[k], 32'h0, $sformatf("%s, reset value", what));
    if (core_too) begin
      foreach (core_side[k])
        reg_expect(core_side[k], 32'h0, $sformatf("%s, reset value", what));
    end
  endtask

  // Runs

  // Offer one unrequested ingress beat for a while, then withdraw it
  task automatic stray_beat(output bit accepted);
    int unsigned beats_before;
    beats_before = ingress_beats;
    source_queue.push_back('{context_id: 0, first_edge_index: 0, due: cycle});
    present_beat(source_queue[0]);
    repeat (32)
      @(negedge clk);
    accepted = ingress_beats != beats_before;
    if (!accepted) begin
      source_queue.delete();
      edge_in_valid = 1'b0;
    end
  endtask

  // Run 1: one record at the planned warm-up
  task automatic run_smoke();
    run_record(plan_record(128, 288, seed));
  endtask

  // Run 2: records with random gains, shifts, seeds and warm-ups
  task automatic run_gains();
    record_plan_t plan;
    for (int k = 0; k < 4; k++) begin
      plan = plan_record(16 * pick(test_random, 0, 16), pick(test_random, 20, 60), seed * 16 + k);
      random_gains(plan);
      plan.shape.jitter_ui = 0.01 * pick(test_random, 1, 6);
      plan.shape.long_run_per_mille = 2;
      plan.shape.long_run_max = (k == 3) ? 400 : 40;
      run_record(plan);
    end

    // Sweep the proportional shift over rounding cases, one short record per shift
    $display("[%0d] %s: proportional rounding at shifts 0 to 15 and 23", cycle, test_name);
    rounding_cases = 1'b1;
    for (int unsigned step = 0; step <= 16; step++) begin
      int unsigned shift;
      shift = (step == 16) ? 23 : step;
      plan = plan_record(0, 16, seed * 64 + shift);
      plan.config_set.kp = (shift == 23) ? 16'h8400 : 16'(1 << ((shift > 7) ? shift - 7 : 0));
      plan.config_set.sp = 5'(shift);
      plan.config_set.ki = 16'h0;
      plan.config_set.si = 5'(shift);
      plan.config_set.i0 = 28'h0;
      run_record(plan);
    end
    rounding_cases = 1'b0;
  endtask

  // Run 3: no warm-up and the longest warm-up, past one turn of the contexts. The first record has runs of
  // up to 2000 UI, so that the UI count to the next edge reaches the upper Booth digits of the frequency term
  // in every lane.
  task automatic run_warmup_edges();
    record_plan_t plan;
    plan = plan_record(0, 146, seed);
    plan.shape.long_run_per_mille = 20;
    plan.shape.long_run_max = 2000;
    run_record(plan);
    run_record(plan_record(256, 146, seed + 1));
  endtask

  // Run 4: random stalls at the egress and on the request channel
  task automatic run_stalls();
    sink_ready_percent = 55;
    request_ready_percent = 80;
    run_record(plan_record(64, 200, seed));
  endtask

  // Run 5: the round trip at which tile column 1 just keeps full rate, then random source latency up to the
  // limit, with pauses and bursts near the end
  task automatic run_latency();
    record_plan_t plan;
    real rate;
    int unsigned bubbles;
    int unsigned tile_missing[8];

    // Run a round trip past the specification's, at which the schedule model keeps full rate in tile columns 0
    // and 1 alone. Each latency of the word path to column 1 is then used up to its last cycle, so one cycle
    // more on it loses beats there. This record comes first, because a record that follows a shorter one
    // without a core reset can get a stray request.
    latency_min = COLUMN_ROUND_TRIP;
    latency_max = COLUMN_ROUND_TRIP;
    plan = plan_record(128, 3 * CONTEXTS, seed + 1);
    run_record(plan);
    measure_steady(plan, 1'b0, rate, bubbles, tile_missing);
    foreach (tile_missing[t]) begin
      if (t % 4 <= 1 && tile_missing[t] != 0)
        fail($sformatf("tile %0d lost %0d beats at a %0d-cycle round trip", t, tile_missing[t], COLUMN_ROUND_TRIP));
    end

    // Draw the latency of every request, with pauses and bursts near the end
    latency_min = 1;
    latency_max = 90;
    request_ready_percent = 90;
    pause_per_mille = 25;
    pause_min = 8;
    pause_max = 60;
    pause_near_end = 1'b1;
    run_record(plan_record(128, 200, seed));
  endtask

  // Run 11: random configuration under random latency, pauses and stalls on every channel
  task automatic run_mixed();
    record_plan_t plan;
    latency_min = 1;
    latency_max = 90;
    request_ready_percent = 85;
    sink_ready_percent = 70;
    pause_per_mille = 10;
    pause_min = 5;
    pause_max = 40;
    plan = plan_record(16 * pick(test_random, 0, 16), 250, seed);
    random_gains(plan);
    run_record(plan);
  endtask

  // Run 12: a sink that takes one beat in five, in long stretches
  task automatic run_slow_sink();
    sink_ready_percent = 20;
    ready_hold_max = 40;
    latency_min = 30;
    latency_max = 60;
    run_record(plan_record(256, 150, seed));
  endtask

  // Wait until no request, ingress beat or egress beat has moved for a while
  task automatic wait_quiet();
    longint unsigned start;
    start = cycle;
    while (cycle - last_progress < FILL_QUIET) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("traffic still moving %0d cycles after the sink stalled", STALL_LIMIT));
        return;
      end
    end
  endtask

  // Let one egress beat out of a stalled sink
  task automatic sink_pulse();
    @(negedge clk);
    sink_stalled = 1'b0;
    @(negedge clk);
    sink_stalled = 1'b1;
  endtask

  // Run 6: core reset alone in mid-traffic, then an access in the first cycle after
  task automatic run_core_reset();
    record_plan_t plan;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    bit accepted;
    logic [95:0] entry;
    int unsigned taken;
    int unsigned edges_done;
    int unsigned unfreed;
    int unsigned results_held;
    int unsigned beats_before;
    int unsigned requests_before;
    int unsigned sent_before;
    int unsigned sent[CONTEXTS];
    plan = plan_record(128, 200, seed);
    start_record(plan);
    wait_beats(segments_now * 6);
    $display("[%0d] %s: core reset for %0d cycles at %0d beats", cycle, test_name, CORE_RESET_CYCLES, beats_seen);
    core_reset(CORE_RESET_CYCLES);
    fork
      axi_read(REG_ID, value, response, completed);
      stray_beat(accepted);
    join
    if (!completed || response != RESP_OKAY || value != ID_VALUE)
      fail($sformatf("first read after the core reset: data 0x%08h response %b", value, response));
    if (accepted)
      fail("an ingress beat with no request outstanding was taken after the core reset");
    check_after_reset("after the core reset", 1'b1);
    plan = plan_record(32, 160, seed + 1);
    plan.config_set.kp = 16'h5000;
    run_record(plan);

    // Hold every beat back until the engine has its 128 requests outstanding, reset it then, and run a clean
    // record after. Beats of the old record would be taken for the new one's requests and mismatch.
    latency_min = 100000;
    latency_max = 100000;
    plan = plan_record(0, 160, seed + 2);
    start_record(plan);
    while (source_queue.size() < OUTSTANDING_LIMIT && cycle - last_progress < STALL_LIMIT)
      @(negedge clk);
    $display("[%0d] %s: core reset for %0d cycles with %0d requests outstanding, %0d beats taken", cycle, test_name,
             CORE_RESET_CYCLES, source_queue.size(), ingress_beats);
    if (source_queue.size() != OUTSTANDING_LIMIT)
      fail($sformatf("%0d requests outstanding before the reset, expected %0d", source_queue.size(),
                     OUTSTANDING_LIMIT));
    repeat (200)
      @(negedge clk);
    if (seg_req_valid || source_queue.size() != OUTSTANDING_LIMIT)
      fail("the engine asked for more than 128 outstanding requests");
    core_reset(CORE_RESET_CYCLES);
    check_after_reset("after the core reset with the most requests outstanding", 1'b1);
    latency_min = 40;
    latency_max = 40;
    plan = plan_record(128, 40, seed + 3);
    run_record(plan);
    reg_expect(REG_ERROR, 32'h0, "ERROR after the record that followed the reset");

    // Stall the sink in full traffic, answer every request, and reset once the engine takes nothing more.
    // Without warm-up every beat taken stays in the engine until its results leave, and behind a stalled sink
    // the engine can hold at most 310 beats: two for each context (one as results and the next as edges, which
    // leaves its ring no room for a request), two at each tile's collector stage, four on the egress pipe and
    // two at the egress register and its skid entry.
    plan = plan_record(0, 2 * CONTEXTS, seed + 4);
    start_record(plan);
    wait_beats(segments_now * 16);
    sink_stalled = 1'b1;
    $display("[%0d] %s: sink stalled at %0d beats", cycle, test_name, beats_seen);
    wait_quiet();
    $display("[%0d] %s: nothing moved for %0d cycles, %0d requests outstanding, %0d beats held", cycle, test_name,
             FILL_QUIET, source_queue.size(), ingress_beats - beats_seen);

    // A stall in full traffic leaves the egress pipe's first column empty, because its first two columns take
    // beats in alternate slots. Let single beats out at one cycle modulo 4 until the engine holds its limit,
    // and move to the next residue after five, since five beats let out on the first column's slots fill the
    // pipe from any state.
    for (int unsigned pulse = 0; pulse < 20 && ingress_beats - beats_seen < HELD_BEAT_LIMIT; pulse++) begin
      while (cycle % 4 != pulse / 5)
        @(negedge clk);
      sink_pulse();
      wait_quiet();
      $display("[%0d] %s: one beat let out at cycle %0d modulo 4, %0d beats held", cycle, test_name, pulse / 5,
               ingress_beats - beats_seen);
    end
    beats_before = ingress_beats;
    requests_before = requests_seen;
    sent_before = beats_seen;

    // Count each context's beats sent
    sent = '{default: 0};
    foreach (egress_segments[k])
      sent[egress_segments[k] % CONTEXTS]++;

    // Check every context's entry against its edges taken
    results_held = 0;
    for (int unsigned c = 0; c < CONTEXTS; c++) begin
      debug_read(c, entry);
      taken = SEGMENT_RESULTS * ((request_segment[c] - c) / CONTEXTS) + BEAT * request_beat[c];
      foreach (source_queue[k]) begin
        if (source_queue[k].context_id == c)
          taken -= BEAT;
      end
      edges_done = SEGMENT_RESULTS * ((entry[95:78] - c) / CONTEXTS) + entry[77:68];
      unfreed = taken - edges_done - edges_done % 2;
      if (entry[95:78] < c || (entry[95:78] - c) % CONTEXTS != 0 || edges_done > taken ||
          edges_done < BEAT * sent[c])
        fail($sformatf("context %0d: tag %0d, count %0d, %0d edges taken, %0d beats sent", c, entry[95:78],
                       entry[77:68], taken, sent[c]));
      else if (unfreed <= RING_EDGES - BEAT || unfreed > RING_EDGES)
        fail($sformatf("context %0d holds %0d unfreed edges in its ring", c, unfreed));
      else
        results_held += edges_done - BEAT * sent[c];
    end
    $display("[%0d] %s: every context read back, %0d results held back", cycle, test_name, results_held);

    // Check that nothing moved meanwhile and that the engine is at its limit
    if (ingress_beats != beats_before || requests_seen != requests_before || beats_seen != sent_before ||
        !result_out_valid)
      fail($sformatf("engine moved with the sink stalled: %0d beats taken, %0d requests, %0d egress beats, valid %b",
                     ingress_beats - beats_before, requests_seen - requests_before, beats_seen - sent_before,
                     result_out_valid));
    if (source_queue.size() != 0)
      fail($sformatf("%0d requests outstanding with edge_in_ready low", source_queue.size()));
    if (ingress_beats - beats_seen != HELD_BEAT_LIMIT)
      fail($sformatf("%0d beats held with the sink stalled, expected %0d", ingress_beats - beats_seen,
                     HELD_BEAT_LIMIT));
    reg_expect(REG_EDGES, ingress_beats * BEAT, "EDGES with the sink stalled");
    reg_expect(REG_RESULTS, beats_seen * BEAT, "RESULTS with the sink stalled");

    // Reset with the engine full and run a clean record
    $display("[%0d] %s: core reset for %0d cycles with %0d requests outstanding, %0d beats taken and %0d sent, %0d held, %0d results held back",
             cycle, test_name, CORE_RESET_CYCLES, source_queue.size(), ingress_beats, beats_seen,
             ingress_beats - beats_seen, results_held);
    core_reset(CORE_RESET_CYCLES);
    sink_stalled = 1'b0;
    check_after_reset("after the core reset with the sink stalled", 1'b1);
    plan = plan_record(128, 150, seed + 5);
    run_record(plan);
    reg_expect(REG_ERROR, 32'h0, "ERROR after the record that followed the stalled sink's reset");
  endtask

  // Write START and assert the AXI reset for its minimum length, so that the register block first samples it
  // low lag AXI cycles after the edge that completes the START's address and data. The reset is driven before
  // that edge for a lag of 0, with the master's valids left up until the edge has passed.
  task automatic start_meets_axi_reset(int unsigned lag, output bit offered, output bit completed,
                                       output logic [1:0] response);
    longint unsigned handshake_last;
    bit released;
    handshake_last = write_done_cycle;
    offered = 1'b0;
    released = 1'b0;
    fork
      axi_write(REG_CTRL, 32'h1, 4'hF, response, completed);

      // Assert the reset
      begin
        wait (write_done_cycle != handshake_last);
        start_write_cycle = write_done_cycle;
        if (lag == 0) begin
          s_axi_aresetn = 1'b0;
          @(negedge clk);
        end else begin
          repeat (lag)
            axi_edge();
          s_axi_aresetn = 1'b0;
        end
        reset_generation++;
        axi_idle();
        repeat (AXI_RESET_CYCLES)
          axi_edge();
        s_axi_aresetn = 1'b1;
        released = 1'b1;
      end

      // Watch for the START's response until the reset ends
      begin
        wait (write_done_cycle != handshake_last);
        while (!released) begin
          @(negedge clk);
          #(settle_ns);
          offered |= s_axi_bvalid;
        end
      end
    join
  endtask

  // Sweep an AXI reset over the cycles after a START's handshake. A reset sampled at the handshake's own edge
  // drops the START, and from the next edge on the START is taken and the record runs as written. The lag of
  // 1 goes first, so that the dropped START finds the counters of a finished record.
  task automatic sweep_start_reset();
    int unsigned lags[5] = '{1, 0, 2, 3, 4};
    record_plan_t plan;
    logic [31:0] values_before[4];
    logic [31:0] values_after[4];
    logic [11:0] watched[4] = '{REG_STATUS, REG_EDGES, REG_RESULTS, REG_CYCLES};
    logic [1:0] response;
    bit offered;
    bit completed;
    bit ran;
    bit changed;
    string outcome;
    string answer;
    foreach (lags[step]) begin
      int unsigned lag;
      lag = lags[step];
      plan = plan_record(128, 2, seed * 8 + lag);
      plan.config_set.kp = 16'h1234;
      plan.config_set.sp = 5'd3;
      plan.config_set.ki = 16'h0100;
      plan.config_set.si = 5'd9;
      plan.config_set.i0 = 28'd123456;
      $display("[%0d] %s: START meets an AXI reset %0d AXI cycles after its handshake", cycle, test_name, lag);
      program_config(plan);
      foreach (watched[k])
        reg_read(watched[k], values_before[k]);

      // Arm the written record, so that any request or beat is scored against it
      arm_record(plan);
      record_start_cycle = cycle;
      last_progress = cycle;
      start_meets_axi_reset(lag, offered, completed, response);
      check_after_reset($sformatf("after the AXI reset %0d cycles after START", lag), 1'b0);

      // Check the write response, which a later reset may or may not find already sent
      if (lag <= 1 && offered)
        fail($sformatf("START with an AXI reset %0d cycles after its handshake got a response", lag));
      if (completed && response != RESP_OKAY)
        fail($sformatf("START with an AXI reset %0d cycles after its handshake answered %b", lag, response));

      // Tell a running record from none at all
      reg_read(REG_STATUS, values_after[0]);
      ran = values_after[0][STATUS_BUSY];
      changed = 1'b0;
      if (ran) begin
        finish_record();
      end else begin
        repeat (100)
          @(negedge clk);
        foreach (watched[k]) begin
          reg_read(watched[k], values_after[k]);
          changed |= values_after[k] !== values_before[k];
        end
        if (requests_seen != 0 || beats_seen != 0 || changed)
          fail($sformatf("START dropped by the AXI reset %0d cycles after it, yet %0d requests, %0d beats, STATUS 0x%0h EDGES %0d RESULTS %0d CYCLES %0d (before 0x%0h %0d %0d %0d)",
                         lag, requests_seen, beats_seen, values_after[0], values_after[1], values_after[2], values_after[3], values_before[0],
                         values_before[1], values_before[2], values_before[3]));
        engine_armed = 1'b0;
        record_active = 1'b0;
      end
      if (ran != (lag >= 1))
        fail($sformatf("AXI reset %0d cycles after START: %s, expected %s", lag, ran ? "the record ran" : "no record",
                       (lag >= 1) ? "the record as written" : "no record"));
      outcome = ran ? "the record ran" : "no record";
      answer = completed ? "taken" : (offered ? "offered, then dropped" : "none");
      $display("[%0d] %s: AXI reset %0d cycles after START: %s, response %s, %0d errors so far", cycle, test_name,
               lag, outcome, answer, errors);
    end
  endtask

  // Run 7: AXI reset alone against a START, and in mid-traffic, where the record goes on and completes
  task automatic run_axi_reset();
    record_plan_t plan;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    sweep_start_reset();
    plan = plan_record(128, 200, seed);
    start_record(plan);
    reg_write(REG_DBG_ENTRY, 32'h0000_00B1);
    reg_write(REG_DBG_DATA0, 32'h1357_9BDF);
    reg_write(REG_DBG_DATA1, 32'h2468_ACE0);
    reg_write(REG_DBG_DATA2, 32'hFEDC_BA98);
    wait_beats(segments_now * 6);
    $display("[%0d] %s: AXI reset for %0d AXI cycles at %0d beats", cycle, test_name, AXI_RESET_CYCLES, beats_seen);
    axi_reset(AXI_RESET_CYCLES);
    axi_read(REG_STATUS, value, response, completed);
    if (!completed || response != RESP_OKAY || !value[STATUS_BUSY])
      fail($sformatf("first read after the AXI reset: STATUS 0x%08h response %b", value, response));
    check_after_reset("after the AXI reset", 1'b0);
    reg_expect(REG_DBG_ENTRY, 32'h0000_00B1, "debug window kept over the AXI reset");
    reg_expect(REG_DBG_DATA0, 32'h1357_9BDF, "debug window kept over the AXI reset");
    reg_expect(REG_DBG_DATA1, 32'h2468_ACE0, "debug window kept over the AXI reset");
    reg_expect(REG_DBG_DATA2, 32'hFEDC_BA98, "debug window kept over the AXI reset");
    finish_record();
  endtask

  // Write a register with one reset asserted in a given cycle of the transfer
  task automatic reset_in_transfer(int unsigned kind, bit write, int unsigned offset, output bit completed);
    logic [31:0] value;
    logic [1:0] response;
    completed = 1'b0;
    fork
      begin
        if (write)
          axi_write(REG_KP, 32'h0000_A5A5, 4'hF, response, completed);
        else
          axi_read(REG_ID, value, response, completed);
      end
      begin
        axi_edge();
        repeat (offset)
          @(negedge clk);
        case (kind)
          0: core_reset(CORE_RESET_CYCLES);
          1: axi_reset(AXI_RESET_CYCLES);
          default: both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
        endcase
      end
    join
    axi_read(REG_KP, value, response, completed);
    if (!completed || response != RESP_OKAY || value != 0)
      fail($sformatf("first read after reset kind %0d at offset %0d: KP 0x%08h response %b", kind, offset, value,
                     response));
  endtask

  // Run 8: both resets together, and each reset swept across one AXI transfer
  task automatic run_both_resets();
    record_plan_t plan;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    string names[3] = '{"core", "AXI", "both"};
    plan = plan_record(128, 200, seed);
    random_gains(plan);
    start_record(plan);
    wait_beats(pick(test_random, 100, segments_now * 10));
    $display("[%0d] %s: both resets together at %0d beats", cycle, test_name, beats_seen);
    both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    axi_read(REG_STATUS, value, response, completed);
    if (!completed || response != RESP_OKAY || value != 0)
      fail($sformatf("first read after both resets: STATUS 0x%08h response %b", value, response));
    check_after_reset("after both resets", 1'b1);

    // Sweep the assertion cycle over a write and a read
    for (int unsigned kind = 0; kind < 3; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int unsigned offset = 0; offset <= 13; offset++) begin
          reset_in_transfer(kind, write[0], offset, completed);
        end
      end
      $display("[%0d] %s: %s reset swept across a write and a read", cycle, test_name, names[kind]);
    end
    check_after_reset("after the reset sweep", 1'b1);
    plan = plan_record(16 * pick(test_random, 0, 16), 40, seed + 1);
    run_record(plan);
  endtask

  // Expected context entry of a context after a complete record
  function automatic logic [95:0] entry_after_record(int unsigned context_id);
    int unsigned segment;
    logic [31:0] edges[$];
    gpll_state_t state;
    gpll_step_t out;
    longint first;
    int unsigned total;
    if (context_id >= segments_now)
      return {18'(context_id), 10'(context_id == 0 ? config_now.warmup : 0), 28'h0, 40'h0};
    segment = context_id + CONTEXTS * ((segments_now - 1 - context_id) / CONTEXTS);
    first = first_edge(segment, config_now.warmup);
    total = segment_edges(segment, config_now.warmup);
    state.phase = '0;
    state.integ = '0;
    for (int unsigned j = 0; j < total; j++) begin
      out = step(config_now, state, record_edges[first + j], record_edges[first + j + ((j + 1 < total) ? 1 : 0)],
                 j == 0, j == total - 1);
      state = out.next;
    end
    return {18'(segment + CONTEXTS), 10'h0, state.integ, state.phase};
  endfunction

  // DBG_ENTRY value of a context: tile in bits 7:5, entry 9 x lane + slot in bits 4:0
  function automatic logic [31:0] entry_select(int unsigned context_id);
    return {24'h0, 3'(context_id % 8), 5'(9 * ((context_id / 8) % 2) + context_id / 16)};
  endfunction

  // Poll STATUS until DBG_BUSY is low
  task automatic wait_debug(string what);
    logic [31:0] status;
    int unsigned polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_DBG_BUSY] && polls < 50);
    if (status[STATUS_DBG_BUSY])
      fail($sformatf("debug %s never finished", what));
  endtask

  // Read DBG_DATA0 to DBG_DATA2
  task automatic read_debug_data(output logic [95:0] entry);
    reg_read(REG_DBG_DATA0, entry[31:0]);
    reg_read(REG_DBG_DATA1, entry[63:32]);
    reg_read(REG_DBG_DATA2, entry[95:64]);
  endtask

  // Read one context entry through the debug window
  task automatic debug_read(int unsigned context_id, output logic [95:0] entry);
    reg_write(REG_DBG_ENTRY, entry_select(context_id));
    reg_write(REG_DBG_CTRL, 32'h1);
    wait_debug("read");
    read_debug_data(entry);
  endtask

  // Load the debug window for a write without starting it
  task automatic load_debug_write(int unsigned context_id, logic [95:0] entry);
    reg_write(REG_DBG_ENTRY, entry_select(context_id));
    reg_write(REG_DBG_DATA0, entry[31:0]);
    reg_write(REG_DBG_DATA1, entry[63:32]);
    reg_write(REG_DBG_DATA2, entry[95:64]);
  endtask

  // Write one context entry through the debug window
  task automatic debug_write(int unsigned context_id, logic [95:0] entry, logic [31:0] command = 32'h2);
    load_debug_write(context_id, entry);
    reg_write(REG_DBG_CTRL, command);
    wait_debug("write");
  endtask

  // Send a debug command and read STATUS in the same AXI cycle. The read samples STATUS at the edge before the
  // command leaves the register block, so DONE without BUSY in it means that the engine was idle first.
  task automatic command_with_status(logic [31:0] command, output logic [31:0] status);
    fork
      reg_read(REG_STATUS, status);
      reg_write(REG_DBG_CTRL, command);
    join
  endtask

  // Start an empty record and send a debug command a number of core cycles after the START's handshake. The
  // START's write skips the master's idle cycle, so the shortest delay is 6, where the slave takes the next
  // write at its first ready cycle. Both handshakes fall on AXI clock edges, so the delay is even.
  task automatic command_after_start(int unsigned delay, logic [31:0] command, output logic [31:0] status);
    longint unsigned start_cycle;
    axi_back_to_back = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    axi_back_to_back = 1'b0;
    start_cycle = write_done_cycle;
    repeat (delay - 6)
      @(negedge clk);
    command_with_status(command, status);
    if (write_done_cycle - start_cycle != delay)
      fail($sformatf("debug command %0d cycles after START, planned %0d", write_done_cycle - start_cycle, delay));
  endtask

  // Check that a debug write was either refused with ERROR.DBG, leaving the entry as kept, or performed. A
  // write sent after STATUS showed DONE without BUSY must be performed. DBG_DATA holds the written value in
  // both cases. ERROR is cleared after. The outcome is R (refused), W (written), L (lost: neither flagged
  // nor written) or C (flagged, yet the entry changed).
  task automatic check_debug_write(int unsigned context_id, logic [95:0] written, logic [95:0] kept,
                                   logic [31:0] status, output string outcome);
    logic [31:0] error;
    logic [95:0] data;
    logic [95:0] entry;
    bit refused;
    wait_debug("write");
    reg_read(REG_ERROR, error);
    read_debug_data(data);
    debug_read(context_id, entry);
    refused = error[ERROR_DBG];
    if (refused)
      outcome = (entry === kept) ? "R" : "C";
    else
      outcome = (entry === written) ? "W" : "L";
    if ((error & ~(32'h1 << ERROR_DBG)) != 0)
      fail($sformatf("ERROR 0x%08h after a debug write to context %0d", error, context_id));
    if (data !== written)
      fail($sformatf("DBG_DATA 0x%024h after a debug write to context %0d, expected 0x%024h", data, context_id,
                     written));
    if (refused && entry !== kept)
      fail($sformatf("refused debug write changed context %0d: 0x%024h, expected 0x%024h", context_id, entry, kept));
    if (!refused && entry !== written)
      fail($sformatf("debug write to context %0d neither refused nor performed: ERROR 0x%08h, entry 0x%024h, written 0x%024h",
                     context_id, error, entry, written));
    if (refused && status[STATUS_DONE] && !status[STATUS_BUSY])
      fail($sformatf("debug write to context %0d refused after STATUS showed DONE without BUSY", context_id));
    reg_write(REG_ERROR, 32'h7);
  endtask

  // Sweep a debug write over an empty record, from the START's handshake on
  task automatic sweep_write_after_empty();
    logic [31:0] status;
    logic [95:0] pattern;
    string outcome;
    string outcomes;
    outcomes = "";
    for (int unsigned delay = 6; delay <= 40; delay += 2) begin
      int unsigned context_id;
      context_id = (delay * 37) % CONTEXTS;
      pattern = {32'(delay) << 24 | 32'h00C0DE, 32'h5A5A_0000 | delay, 32'hA5A5_0000 | context_id};
      load_debug_write(context_id, pattern);
      reg_write(REG_ERROR, 32'h7);
      command_after_start(delay, 32'h2, status);
      check_debug_write(context_id, pattern, entry_after_record(context_id), status, outcome);
      reg_expect(REG_STATUS, 32'h1 << STATUS_DONE, "STATUS after an empty record");
      outcomes = {outcomes, $sformatf(" %0d:%s", delay, outcome)};
    end
    $display("[%0d] %s: debug write after an empty record's START (delay:outcome):%s", cycle, test_name, outcomes);
  endtask

  // Sweep a debug read over an empty record. The entry first holds a value other than its seed, and a read sent
  // once STATUS shows DONE without BUSY must return what a read 50 cycles later returns.
  task automatic sweep_read_after_empty();
    logic [31:0] status;
    logic [95:0] prior;
    logic [95:0] first;
    logic [95:0] second;
    logic [95:0] seeded;
    logic [31:0] settled;
    string outcomes;
    outcomes = "";
    for (int unsigned delay = 6; delay <= 40; delay += 2) begin
      int unsigned context_id;
      int unsigned polls;
      context_id = (delay * 53 + 7) % CONTEXTS;
      seeded = entry_after_record(context_id);
      prior = {32'h0DD0_0000 | delay, 32'h1234_0000 | context_id, 32'hFEED_0000 | delay};
      debug_write(context_id, prior);
      command_after_start(delay, 32'h1, status);
      wait_debug("read");
      read_debug_data(first);
      polls = 0;
      do begin
        reg_read(REG_STATUS, settled);
        polls++;
      end while ((settled[STATUS_BUSY] || !settled[STATUS_DONE]) && polls < 50);
      if (settled[STATUS_BUSY] || !settled[STATUS_DONE])
        fail($sformatf("STATUS 0x%08h long after an empty record's START", settled));
      repeat (50)
        @(negedge clk);
      debug_read(context_id, second);
      if (second !== seeded)
        fail($sformatf("context %0d reads 0x%024h after an empty record, expected its seed 0x%024h", context_id,
                       second, seeded));
      if (status[STATUS_DONE] && !status[STATUS_BUSY] && first !== second)
        fail($sformatf("debug read of context %0d %0d cycles after START, with STATUS 0x%0h: 0x%024h, then 0x%024h",
                       context_id, delay, status, first, second));
      if (first !== prior && first !== seeded)
        fail($sformatf("debug read of context %0d %0d cycles after START: 0x%024h, neither 0x%024h nor its seed",
                       context_id, delay, first, prior));
      outcomes = {outcomes, $sformatf(" %0d:%s%s", delay, (status[STATUS_DONE] && !status[STATUS_BUSY]) ? "D" : "B",
                                      (first === prior) ? "p" : "s")};
    end
    $display("[%0d] %s: debug read after an empty record's START (delay:STATUS B or D, first read p prior or s seed):%s",
             cycle, test_name, outcomes);
  endtask

  // Sweep a debug write around the last egress beat of one-segment records. The sink holds the last beat
  // until the cycle that puts its transfer the given offset before the write's handshake, which falls on an
  // AXI clock edge, so odd offsets are reached too. Each offset costs a record of about 5000 cycles, so the
  // sweep is dense only near the cycle where the outcome changes.
  task automatic sweep_write_at_last_beat();
    int offsets[4] = '{-2, -1, 0, 4};
    record_plan_t plan;
    logic [31:0] status;
    logic [95:0] pattern;
    longint unsigned offered;
    longint unsigned handshake;
    longint unsigned transfer;
    string outcome;
    string outcomes;
    outcomes = "";
    foreach (offsets[step]) begin
      int offset;
      int unsigned context_id;
      offset = offsets[step];
      context_id = (step * 29) % CONTEXTS;
      pattern = {32'hB0B0_0000 | 32'(offset + 100), 32'h7E57_0000 | context_id, 32'hC3C3_0000 | 32'(offset + 100)};
      plan = plan_record(0, 1, seed * 32 + 32'(offset + 16));
      load_debug_write(context_id, pattern);
      reg_write(REG_ERROR, 32'h7);
      start_record(plan);

      // Hold the sink once 31 beats have left and wait for the last one
      wait_beats(31);
      sink_stalled = 1'b1;
      while (!result_out_valid && cycle - last_progress < STALL_LIMIT)
        @(negedge clk);
      #(settle_ns);
      offered = cycle;
      if (beats_seen != 31 || !result_out_valid)
        fail($sformatf("the last beat was not held: %0d beats out, valid %b", beats_seen, result_out_valid));

      // Place the write's handshake on an AXI clock edge and the transfer offset cycles before it
      handshake = offered + (axi_div ? 1 : 2);
      while (longint'(handshake) - offset < longint'(offered) + 1)
        handshake += 2;
      transfer = longint'(handshake) - offset;
      fork
        begin
          while (cycle + 1 < handshake)
            @(posedge clk);
          command_with_status(32'h2, status);
        end
        begin
          while (cycle + 1 < transfer)
            @(posedge clk);
          sink_stalled = 1'b0;
        end
      join
      wait_beats(32);
      if (longint'(write_done_cycle) - longint'(last_beat_cycle) != offset)
        fail($sformatf("debug write %0d cycles after the last beat, planned %0d",
                       longint'(write_done_cycle) - longint'(last_beat_cycle), offset));
      finish_record();
      check_debug_write(context_id, pattern, entry_after_record(context_id), status, outcome);
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome)};
    end
    $display("[%0d] %s: debug write around the last beat (offset:outcome):%s", cycle, test_name, outcomes);
  endtask

  // Check a register's writable bits, reset aside
  task automatic check_field(logic [11:0] address, logic [31:0] written, logic [31:0] expected);
    reg_write(address, written);
    reg_expect(address, expected, $sformatf("write of 0x%08h", written));
  endtask

  // Run 9: registers, strobes, errors and the debug window
  task automatic run_registers();
    record_plan_t plan;
    logic [31:0] value;
    logic [31:0] other;
    logic [1:0] response;
    logic [1:0] other_response;
    bit completed;
    bit other_completed;
    logic [95:0] entry;
    logic [95:0] pattern;
    logic [11:0] unmapped[6] = '{12'h02C, 12'h03C, 12'h054, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only[5] = '{REG_ID, REG_STATUS, REG_EDGES, REG_RESULTS, REG_CYCLES};

    // Read identity and reset values
    $display("[%0d] %s: identity and reset values", cycle, test_name);
    check_after_reset("after power-on reset", 1'b1);

    // Check every writable field
    $display("[%0d] %s: writable fields", cycle, test_name);
    check_field(REG_WARMUP, 32'hFFFF_FFFF, 32'h10);
    for (int unsigned w = 0; w < 32; w++)
      check_field(REG_WARMUP, w, (w > 16) ? 16 : w);
    check_field(REG_KP, 32'hFFFF_FFFF, 32'h0000_FFFF);
    check_field(REG_KP, 32'h5A5A_A5A5, 32'h0000_A5A5);
    check_field(REG_SP, 32'hFFFF_FFFF, 32'h0000_001F);
    check_field(REG_SP, 32'h0000_0015, 32'h0000_0015);
    check_field(REG_KI, 32'hFFFF_FFFF, 32'h0000_FFFF);
    check_field(REG_KI, 32'h1234_5678, 32'h0000_5678);
    check_field(REG_SI, 32'hFFFF_FFFF, 32'h0000_001F);
    check_field(REG_SI, 32'h0000_000A, 32'h0000_000A);
    check_field(REG_I0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_field(REG_I0, 32'h0800_0000, 32'hF800_0000);
    check_field(REG_I0, 32'h07FF_FFFF, 32'h07FF_FFFF);
    check_field(REG_I0, 32'hF000_0000, 32'h0000_0000);
    check_field(REG_SEGMENTS, 32'hFFFF_FFFF, 32'h0003_FFFF);
    check_field(REG_SEGMENTS, 32'h0001_2345, 32'h0001_2345);
    check_field(REG_DBG_ENTRY, 32'hFFFF_FFFF, 32'h0000_00FF);
    check_field(REG_DBG_ENTRY, 32'h0000_00A3, 32'h0000_00A3);
    check_field(REG_DBG_DATA0, 32'hDEAD_BEEF, 32'hDEAD_BEEF);
    check_field(REG_DBG_DATA1, 32'h0123_4567, 32'h0123_4567);
    check_field(REG_DBG_DATA2, 32'h89AB_CDEF, 32'h89AB_CDEF);

    // Check byte strobes
    $display("[%0d] %s: byte strobes", cycle, test_name);
    reg_write(REG_KP, 32'h0000_1234);
    reg_write(REG_KP, 32'hFFFF_ABCD, 4'b0001);
    reg_expect(REG_KP, 32'h0000_12CD, "KP after a byte 0 write");
    reg_write(REG_KP, 32'hFFFF_ABCD, 4'b0010);
    reg_expect(REG_KP, 32'h0000_ABCD, "KP after a byte 1 write");
    reg_write(REG_KP, 32'h0000_0000, 4'b1100);
    reg_expect(REG_KP, 32'h0000_ABCD, "KP after an upper half write");
    reg_write(REG_I0, 32'h0000_0000);
    reg_write(REG_I0, 32'hF8FF_FFFF, 4'b1000);
    reg_expect(REG_I0, 32'hF800_0000, "I0 after a byte 3 write");
    reg_write(REG_I0, 32'h0055_AA00, 4'b0110);
    reg_expect(REG_I0, 32'hF855_AA00, "I0 after a middle write");
    reg_write(REG_SEGMENTS, 32'h0000_0000);
    reg_write(REG_SEGMENTS, 32'hFF03_0201, 4'b0101);
    reg_expect(REG_SEGMENTS, 32'h0003_0001, "SEGMENTS after bytes 0 and 2");
    reg_write(REG_DBG_DATA1, 32'h1122_3344, 4'b0000);
    reg_expect(REG_DBG_DATA1, 32'h0123_4567, "DBG_DATA1 after an empty strobe");
    reg_write(REG_DBG_DATA1, 32'h1122_3344, 4'b1001);
    reg_expect(REG_DBG_DATA1, 32'h1123_4544, "DBG_DATA1 after bytes 0 and 3");

    // Leave read-only registers unchanged by writes
    $display("[%0d] %s: read-only registers and unmapped addresses", cycle, test_name);
    foreach (read_only[k]) begin
      reg_read(read_only[k], other);
      axi_write(read_only[k], 32'hFFFF_FFFF, 4'hF, response, completed);
      reg_expect(read_only[k], other, "read-only register after a write");
    end

    // Read write-only registers as zero
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_write(REG_DBG_CTRL, 32'h0);
    reg_expect(REG_DBG_CTRL, 32'h0, "DBG_CTRL");

    // Answer unmapped addresses with SLVERR
    foreach (unmapped[k]) begin
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, response, completed);
      if (!completed || response != RESP_SLVERR)
        fail($sformatf("write to unmapped 0x%03h answered %b", unmapped[k], response));
      axi_read(unmapped[k], value, response, completed);
      if (!completed || response != RESP_SLVERR || value != 0)
        fail($sformatf("read of unmapped 0x%03h answered %b with 0x%08h", unmapped[k], response, value));
    end
    reg_expect(REG_DBG_DATA2, 32'h89AB_CDEF, "DBG_DATA2 after unmapped writes");

    // Read and write one register in the same cycle
    $display("[%0d] %s: read and write of one register at once", cycle, test_name);
    reg_write(REG_KI, 32'h0000_1111);
    axi_random_waits = 1'b0;
    fork
      axi_write(REG_KI, 32'h0000_2222, 4'hF, response, completed);
      axi_read(REG_KI, value, other_response, other_completed);
    join
    if (!completed || !other_completed || response != RESP_OKAY || other_response != RESP_OKAY)
      fail("simultaneous read and write did not both complete with OKAY");
    if (value != 32'h1111)
      fail($sformatf("simultaneous read of KI gave 0x%08h, expected the value before the write", value));
    axi_random_waits = 1'b1;
    reg_expect(REG_KI, 32'h0000_2222, "KI after simultaneous read and write");

    // Run a record; start and debug-write while busy must be refused and flagged
    $display("[%0d] %s: commands while busy", cycle, test_name);
    plan = plan_record(64, 150, seed);
    start_record(plan);
    wait_beats(200);
    reg_write(REG_CTRL, 32'h1);
    pattern = {32'h0BAD_0002, 32'h0BAD_0001, 32'h0BAD_0000};
    debug_write(5, pattern);
    reg_expect(REG_DBG_DATA0, pattern[31:0], "DBG_DATA0 after a refused debug write");
    reg_expect(REG_DBG_DATA1, pattern[63:32], "DBG_DATA1 after a refused debug write");
    reg_expect(REG_DBG_DATA2, pattern[95:64], "DBG_DATA2 after a refused debug write");
    debug_read(5, entry);
    reg_write(REG_KP, 32'h0000_7777);
    reg_read(REG_ERROR, value);
    if (value != 32'h6)
      fail($sformatf("ERROR 0x%08h after START and a debug write while busy, expected 0x6", value));
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h4, "ERROR after clearing DBG alone");
    reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing START");
    finish_record();

    // Read entries through the debug window while stopped
    $display("[%0d] %s: debug window while stopped", cycle, test_name);
    for (int k = 0; k < 6; k++) begin
      int unsigned context_id;
      if (k == 0)
        context_id = 0;
      else if (k == 5)
        context_id = 5;
      else
        context_id = pick(test_random, 0, 143);
      debug_read(context_id, entry);
      if (entry !== entry_after_record(context_id))
        fail($sformatf("debug read of context %0d: 0x%024h, expected 0x%024h", context_id, entry,
                       entry_after_record(context_id)));
    end

    // Read every entry of one tile, so that each entry select is seen on its own
    for (int unsigned lane = 0; lane < 2; lane++) begin
      for (int unsigned slot = 0; slot < 9; slot++) begin
        int unsigned context_id;
        context_id = context_of(0, lane, slot);
        debug_read(context_id, entry);
        if (entry !== entry_after_record(context_id))
          fail($sformatf("debug read of tile 0 lane %0d slot %0d (context %0d): 0x%024h, expected 0x%024h", lane,
                         slot, context_id, entry, entry_after_record(context_id)));
      end
    end
    $display("[%0d] %s: every entry of tile 0 read back", cycle, test_name);

    // Write an entry while stopped and read it back
    pattern = {18'h2_AAAA, 10'h155, 28'hC0F_FEE5, 40'h12_3456_789A};
    debug_write(77, pattern);
    debug_read(77, entry);
    if (entry !== pattern)
      fail($sformatf("debug write then read of context 77: 0x%024h, expected 0x%024h", entry, pattern));
    debug_read(78, entry);
    if (entry !== entry_after_record(78))
      fail("debug write reached another context");

    // Treat both command bits as a write
    pattern = {18'h1_5555, 10'h2AA, 28'h3F0_0F0F, 40'hED_CBA9_8765};
    debug_write(140, pattern, 32'h3);
    debug_read(140, entry);
    if (entry !== pattern)
      fail($sformatf("debug command 0x3 on context 140: 0x%024h, expected the written 0x%024h", entry, pattern));
    reg_expect(REG_ERROR, 32'h0, "ERROR after debug accesses while stopped");

    // Take a beat with a wrong tag for the expected context, and store a configuration for the next START
    $display("[%0d] %s: wrong ingress tag", cycle, test_name);
    plan = plan_record(16, 30, seed + 1);
    corrupt_tag_beat = 40;
    start_record(plan);
    plan = plan_record(128, 40, seed + 2);
    plan.config_set.kp = 16'h6000;
    plan.config_set.si = 5'd7;
    reg_write(REG_WARMUP, 32'd8);
    reg_write(REG_KP, 32'h6000);
    reg_write(REG_SI, 32'd7);
    reg_write(REG_SEGMENTS, 32'd40);
    finish_record();
    corrupt_tag_beat = -1;
    reg_expect(REG_ERROR, 32'h1, "ERROR after a wrong ingress tag");
    clear_errors();

    // Start the stored configuration without writing it again
    $display("[%0d] %s: record on the configuration written while busy", cycle, test_name);
    start_record(plan, 1'b0);
    finish_record();

    // Sweep debug commands over the end of records, with the master's waits off to place them exactly
    axi_random_waits = 1'b0;
    plan = plan_record(48, 0, seed + 3);
    program_config(plan);
    config_now = plan.config_set;
    segments_now = 0;
    $display("[%0d] %s: debug writes after an empty record's START", cycle, test_name);
    sweep_write_after_empty();
    $display("[%0d] %s: debug reads after an empty record's START", cycle, test_name);
    sweep_read_after_empty();
    $display("[%0d] %s: debug writes around the last beat of a record", cycle, test_name);
    sweep_write_at_last_beat();
    axi_random_waits = 1'b1;
  endtask

  // Measure results per cycle and bubbles over the whole segment periods of the steady state, which runs from
  // the first result of the last context's first segment to the end of the first context's last segment
  function automatic void measure_steady(record_plan_t plan, bit figures, output real rate,
                                         output int unsigned bubbles, output int unsigned tile_missing[8]);
    longint unsigned period;
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned steady_cycle;
    longint unsigned steady_end;
    longint unsigned periods;
    int unsigned delivered;
    int unsigned expected_beats;
    int unsigned tile_delivered[8];
    period = (plan.config_set.warmup + SEGMENT_RESULTS) * 9;
    steady_cycle = 0;
    steady_end = 0;
    foreach (egress_segments[k]) begin
      if (egress_segments[k] == CONTEXTS - 1 && steady_cycle == 0)
        steady_cycle = egress_cycles[k];
      if (egress_segments[k] == segments_now - CONTEXTS)
        steady_end = egress_cycles[k];
    end
    periods = (steady_end > steady_cycle) ? (steady_end - steady_cycle) / period : 0;
    if (steady_cycle == 0 || periods == 0) begin
      fail("the record holds no whole segment period of steady state");
      periods = 1;
    end
    window_start = steady_cycle;
    window_end = window_start + periods * period;
    delivered = 0;
    tile_delivered = '{default: 0};
    foreach (egress_cycles[k]) begin
      if (egress_cycles[k] >= window_start && egress_cycles[k] < window_end) begin
        delivered++;
        tile_delivered[(egress_segments[k] % CONTEXTS) % 8]++;
      end
    end
    expected_beats = periods * CONTEXTS * 32;
    rate = real'(delivered * BEAT) / real'(periods * period);
    bubbles = (delivered < expected_beats) ? expected_beats - delivered : 0;
    $display("[%0d] %s: steady window of %0d segment periods from cycle %0d to %0d, %0d beats delivered, %0d expected",
             cycle, test_name, periods, window_start - record_start_cycle, window_end - record_start_cycle, delivered,
             expected_beats);
    $display("[%0d] %s: round trip %0d cycles, %0.4f results per cycle, %0d bubbles", cycle, test_name, latency_max,
             rate, bubbles);
    foreach (tile_delivered[t]) begin
      tile_missing[t] = (tile_delivered[t] < expected_beats / 8) ? expected_beats / 8 - tile_delivered[t] : 0;
      $display("[%0d] %s: tile %0d delivered %0d of %0d beats", cycle, test_name, t, tile_delivered[t], expected_beats / 8);
    end
    if (figures) begin
      $display("FIGURE results_per_cycle %0.4f", rate);
      $display("FIGURE bubbles %0d", bubbles);
      $display("FIGURE ramp_first_result_cycles %0d", first_beat_cycle - record_start_cycle);
      $display("FIGURE ramp_steady_cycles %0d", steady_cycle - record_start_cycle);
    end
  endfunction

  // Run 10: sustained workload for the throughput figure, at a 90-cycle round trip unless +round_trip names
  // another. Within the specification's round trip the steady state must give 12.8 results per cycle and no
  // bubble. +sink_stall_cycles and +sink_stall_period hold the sink's ready low in the first cycles of each
  // period, to measure the rate behind a stalling sink.
  task automatic run_workload();
    record_plan_t plan;
    int unsigned round_trip;
    real rate;
    int unsigned bubbles;
    int unsigned tile_missing[8];
    round_trip = ROUND_TRIP_LIMIT;
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("sink_stall_cycles=%d", sink_stall_cycles));
    void'($value$plusargs("sink_stall_period=%d", sink_stall_period));
    latency_min = round_trip;
    latency_max = round_trip;
    plan = plan_record(128, 3 * CONTEXTS, seed);
    run_record(plan);
    measure_steady(plan, 1'b1, rate, bubbles, tile_missing);
    if (round_trip <= ROUND_TRIP_LIMIT && sink_stall_cycles == 0 && (bubbles != 0 || rate < 12.8))
      fail($sformatf("throughput at a %0d-cycle round trip: %0.4f results per cycle, %0d bubbles", round_trip, rate,
                     bubbles));
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    edge_in_valid = 1'b0;
    edge_in_data = '0;
    edge_in_tag = '0;
    seg_req_ready = 1'b0;
    result_out_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_idle();
    scan_en = 1'b0;
    scan_in = '0;
    axi_phase = 1'b0;

    // Read the run's settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source_random = seed_state(seed, 2);
    sink_random = seed_state(seed, 3);
    test_random = seed_state(seed, 4);
    axi_random = seed_state(seed, 5);
    // Let the master wait at random before each channel, except where an access must land in the
    // first cycle after a reset
    axi_random_waits = !(test_name inside {"workload", "core_reset", "axi_reset", "both_resets"});
    case (test_name)
      "slow_sink", "mixed", "core_reset", "registers": cycle_limit = 120000;
      "gains": cycle_limit = 160000;
      default: cycle_limit = 80000;
    endcase
    $display("[0] %s: seed %0d, clock period %0.4f ns", test_name, seed, period_ns);

    // Apply both resets from power-on
    both_resets(2 * CORE_RESET_CYCLES, 2 * AXI_RESET_CYCLES);
    repeat (4)
      @(negedge clk);

    case (test_name)
      "smoke": run_smoke();
      "gains": run_gains();
      "warmup_edges": run_warmup_edges();
      "stalls": run_stalls();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "registers": run_registers();
      "workload": run_workload();
      "mixed": run_mixed();
      "slow_sink": run_slow_sink();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50)
      @(negedge clk);
    finish_bench();
  end

endmodule
