// Feeder unit testbench

`timescale 1ns/1ps

module feeder_tb;

  localparam real PERIOD = 0.6667;
  localparam int ROUND = 144;
  localparam int BUFFERS = 16;
  localparam int RING = 14;
  localparam int QUIET_CYCLES = 400;

  // Run settings
  int segments = 300;
  int warmup = 8;
  int first_lap = 0;
  int latency = 24;
  int ready_percent = 90;
  int limit = 200000;
  int seed = 1;
  int next_segments = 0;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #(PERIOD / 2) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Feeder ports
  logic          record_start = 1'b0;
  logic          seg_req_valid;
  logic          seg_req_ready = 1'b0;
  logic [7:0]    seg_req_context;
  logic [26:0]   seg_req_edge;
  logic          edge_in_valid = 1'b0;
  logic          edge_in_ready;
  logic [511:0]  edge_in_data = '0;
  logic [7:0]    edge_in_tag = '0;
  logic [15:0]   edge_write_enable;
  logic [111:0]  edge_write_address;
  logic [1023:0] edge_write_data;
  logic [63:0]   edge_write_slot;
  logic          ingress_beat;
  logic          tag_error;

  gpll_feeder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .record_start(record_start),
    .warmup(5'(warmup)),
    .segments(18'(segments)),
    .eb_room({ROUND{1'b1}}),
    .seg_req_valid(seg_req_valid),
    .seg_req_ready(seg_req_ready),
    .seg_req_context(seg_req_context),
    .seg_req_edge(seg_req_edge),
    .edge_in_valid(edge_in_valid),
    .edge_in_ready(edge_in_ready),
    .edge_in_data(edge_in_data),
    .edge_in_tag(edge_in_tag),
    .edge_write_enable(edge_write_enable),
    .edge_write_address(edge_write_address),
    .edge_write_data(edge_write_data),
    .edge_write_slot(edge_write_slot),
    .ingress_beat(ingress_beat),
    .tag_error(tag_error)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  MISMATCH at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // Reference of every context's stream position
  int lap [ROUND];
  int beat [ROUND];
  longint expected_requests;
  longint requests = 0;

  function automatic int beats_of(input int segment);
    return (segment == 0) ? 32 : 32 + warmup;
  endfunction

  function automatic longint edge_of(input int segment, input int index);
    if (segment == 0) begin
      return 16 * index;
    end
    return 512 * longint'(segment) - 16 * warmup + 16 * index;
  endfunction

  // Count the requests that the record needs from the first lap on
  function automatic longint count_requests();
    longint total = 0;
    for (int c = 0; c < ROUND; c++) begin
      for (longint s = c + longint'(ROUND) * first_lap; s < segments; s += ROUND) begin
        total += beats_of(int'(s));
      end
    end
    return total;
  endfunction

  // Check each request against its context's stream and queue its beat
  typedef struct {
    logic [7:0]  context_id;
    logic [26:0] first_edge;
    longint      due;
  } request_t;

  request_t pending [$];
  logic     last_valid = 1'b0;
  logic [7:0]  last_context;
  logic [26:0] last_edge;

  always @(posedge clk) begin
    if (rst_n && last_valid) begin
      check(seg_req_valid && (seg_req_context == last_context) && (seg_req_edge == last_edge),
            "request dropped or changed before its transfer");
    end
    last_valid <= seg_req_valid && !seg_req_ready;
    last_context <= seg_req_context;
    last_edge <= seg_req_edge;

    if (rst_n && seg_req_valid && seg_req_ready) begin
      automatic int c = int'(seg_req_context);
      automatic int s;
      requests++;
      check(c < ROUND, $sformatf("request for context %0d", c));
      if (c < ROUND) begin
        s = c + ROUND * lap[c];
        check(s < segments, $sformatf("context %0d asks for segment %0d of a %0d-segment record", c, s, segments));
        check(longint'(seg_req_edge) == edge_of(s, beat[c]),
              $sformatf("context %0d segment %0d beat %0d starts at edge %0d, expected %0d",
                        c, s, beat[c], seg_req_edge, edge_of(s, beat[c])));
        beat[c]++;
        if (beat[c] == beats_of(s)) begin
          beat[c] = 0;
          lap[c]++;
        end
      end
      pending.push_back('{seg_req_context, seg_req_edge, cycle + latency});
    end
  end

  // Return the beats in request order after the source latency
  function automatic logic [511:0] beat_data(input logic [7:0] context_id, input logic [26:0] first_edge);
    logic [511:0] data;
    for (int j = 0; j < 16; j++) begin
      data[32*j +: 32] = 32'(first_edge + 27'(j)) ^ {context_id, 24'd0};
    end
    return data;
  endfunction

  always @(posedge clk) begin
    seg_req_ready <= ($urandom_range(99) < ready_percent);
    if (edge_in_valid && edge_in_ready) begin
      void'(pending.pop_front());
    end
  end

  always @(negedge clk) begin
    if ((pending.size() > 0) && (pending[0].due <= cycle)) begin
      edge_in_valid = 1'b1;
      edge_in_tag = pending[0].context_id;
      edge_in_data = beat_data(pending[0].context_id, pending[0].first_edge);
    end else begin
      edge_in_valid = 1'b0;
    end
  end

  // Expected edge-buffer writes: eight words a beat, from the slot's ring pointer on
  typedef struct {
    logic [6:0]  address;
    logic [63:0] data;
    logic [3:0]  slot;
  } write_t;

  write_t expected_writes [BUFFERS][$];
  int     ring_pointer [BUFFERS][9];
  longint writes = 0;

  always @(posedge clk) begin
    if (rst_n && edge_in_valid && edge_in_ready) begin
      automatic int tile = int'(edge_in_tag[2:0]);
      automatic int lane = int'(edge_in_tag[3]);
      automatic int slot = int'(edge_in_tag[7:4]);
      automatic int buffer = 2 * tile + lane;
      for (int w = 0; w < 8; w++) begin
        expected_writes[buffer].push_back('{7'(RING * slot + (ring_pointer[buffer][slot] + w) % RING),
                                            edge_in_data[64*w +: 64], 4'(slot)});
      end
      ring_pointer[buffer][slot] = (ring_pointer[buffer][slot] + 8) % RING;
    end
    for (int b = 0; b < BUFFERS; b++) begin
      if (rst_n && edge_write_enable[b]) begin
        writes++;
        if (expected_writes[b].size() == 0) begin
          check(1'b0, $sformatf("edge buffer %0d written with no beat staged", b));
        end else begin
          automatic write_t expect_write = expected_writes[b].pop_front();
          check((edge_write_address[7*b +: 7] == expect_write.address)
                && (edge_write_data[64*b +: 64] == expect_write.data)
                && (edge_write_slot[4*b +: 4] == expect_write.slot),
                $sformatf("edge buffer %0d wrote address %0d slot %0d, expected address %0d slot %0d or other data",
                          b, edge_write_address[7*b +: 7], edge_write_slot[4*b +: 4],
                          expect_write.address, expect_write.slot));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check(!tag_error, "tag error on a beat with the requested tag");
    end
  end

  // Check the end of a record
  task automatic check_record();
    check(requests == expected_requests,
          $sformatf("%0d requests, expected %0d", requests, expected_requests));
    check(pending.size() == 0, $sformatf("%0d beats not taken", pending.size()));
    for (int b = 0; b < BUFFERS; b++) begin
      check(expected_writes[b].size() == 0,
            $sformatf("edge buffer %0d missed %0d words", b, expected_writes[b].size()));
    end
    for (int c = 0; c < ROUND; c++) begin
      check((c + ROUND * lap[c] >= segments) && (beat[c] == 0),
            $sformatf("context %0d stopped at lap %0d beat %0d", c, lap[c], beat[c]));
    end
  endtask

  // Run one record, and a second one where +next asks for it
  initial begin
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("lap=%d", first_lap));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("next=%d", next_segments));
    void'($urandom(seed));

    for (int c = 0; c < ROUND; c++) begin
      lap[c] = first_lap;
      beat[c] = 0;
    end
    expected_requests = count_requests();
    $display("feeder_tb: %0d segments, W/16 %0d, from lap %0d (segment %0d), %0d requests expected",
             segments, warmup, first_lap, ROUND * first_lap, expected_requests);

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    record_start <= 1'b1;
    @(posedge clk);
    record_start <= 1'b0;

    // Place every context at the first lap. The array has just been cleared
    // and holds one value throughout, so its rotation keeps it.
    if (first_lap != 0) begin
      @(negedge clk);
      for (int i = 0; i < ROUND; i++) begin
        dut.progress[i] = {11'(first_lap), 6'd0};
      end
    end

    while ((requests < expected_requests) && (cycle < limit)) begin
      @(posedge clk);
    end
    repeat (QUIET_CYCLES) @(posedge clk);

    check_record();

    // Start a second record at once, as the engine does: the record length changes one cycle before the
    // feeder's start pulse
    if (next_segments != 0) begin
      $display("feeder_tb: second record of %0d segments right after the first, without a reset", next_segments);
      @(posedge clk);
      segments <= next_segments;
      @(posedge clk);
      record_start <= 1'b1;
      first_lap = 0;
      for (int c = 0; c < ROUND; c++) begin
        lap[c] = 0;
        beat[c] = 0;
      end
      requests = 0;
      for (int b = 0; b < BUFFERS; b++) begin
        for (int k = 0; k < 9; k++) begin
          ring_pointer[b][k] = 0;
        end
      end
      @(posedge clk);
      record_start <= 1'b0;
      expected_requests = count_requests();
      while ((requests < expected_requests) && (cycle < limit)) begin
        @(posedge clk);
      end
      repeat (QUIET_CYCLES) @(posedge clk);
      check_record();
    end

    $display("feeder_tb: %0d requests, %0d words written, %0d checks, %0d mismatches by cycle %0d",
             requests, writes, checks, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
