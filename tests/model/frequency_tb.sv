// Frequency term test

module frequency_tb;

  import gpll_model_pkg::*;

  // About +5000 ppm: one UI is 1,053,819 timestamp units, so every gap is exact
  localparam longint UI_UNITS = 1053819;
  localparam int WARMUP = 256;
  localparam int SEGMENT = 1;
  localparam int SETTLED_LIMIT = 4;
  localparam real ALTERNATION_LOW = 0.004;
  localparam real ALTERNATION_HIGH = 0.006;

  gpll_config_t cfg;
  logic [31:0] edges[$];
  logic [31:0] results[$];
  logic [31:0] plan_results[$];
  int failures;
  bit check_plan;

  // Apply the architecture plan's phase update, which adds the integrator once per edge
  function automatic void run_plan_rule(gpll_config_t config_set, const ref logic [31:0] stream[$],
                                        ref logic [31:0] words[$]);
    logic [39:0] phase;
    longint signed integ;
    int unsigned count;
    words.delete();
    phase = '0;
    integ = 0;
    count = 0;
    foreach (stream[j]) begin
      logic [39:0] diff;
      logic [39:0] rounded;
      logic [11:0] ui;
      longint signed err;
      longint signed prop;
      longint signed integ_next;
      longint signed tie;
      logic [7:0] bitcount;
      if (j == 0) begin
        phase = {stream[j], 8'h00};
        integ = longint'($signed(config_set.i0));
      end
      diff = {stream[j], 8'h00} - phase;
      rounded = diff + 40'h00_0800_0000;
      ui = rounded[39:28];
      err = longint'($signed({1'b0, rounded[27:0]})) - (64'sd1 <<< 27);
      prop = round_even_shift(err * longint'(config_set.kp), 16 + int'(config_set.sp));
      integ_next = saturate(integ + round_even_shift(err * longint'(config_set.ki), 16 + int'(config_set.si)), 28);
      phase = phase + {ui, 28'h0} + 40'(prop) + 40'(integ_next);
      integ = integ_next;
      tie = saturate(round_even_shift(err, 4), 24);
      bitcount = (ui > 12'd255) ? 8'd255 : ui[7:0];
      if (count >= config_set.warmup)
        words.push_back({24'(tie), bitcount});
      count++;
    end
  endfunction

  function automatic real tie_ui(logic [31:0] word);
    return real'($signed(word[31:8])) / 16777216.0;
  endfunction

  // Largest TIE magnitude, in 2^-24 UI
  function automatic int largest_tie(const ref logic [31:0] words[$]);
    int largest;
    largest = 0;
    foreach (words[r]) begin
      int magnitude;
      magnitude = int'($signed(words[r][31:8]));
      if (magnitude < 0)
        magnitude = -magnitude;
      if (magnitude > largest)
        largest = magnitude;
    end
    return largest;
  endfunction

  // Half the difference of the mean TIE after 1-UI and after 5-UI gaps, in UI
  function automatic real alternation(const ref logic [31:0] words[$], const ref logic [31:0] stream[$]);
    real short_sum;
    real long_sum;
    int short_count;
    int long_count;
    short_sum = 0.0;
    long_sum = 0.0;
    short_count = 0;
    long_count = 0;
    foreach (words[r]) begin
      int j;
      j = WARMUP + r;
      if (stream[j] - stream[j - 1] == 32'(UI_UNITS)) begin
        short_sum += tie_ui(words[r]);
        short_count++;
      end else begin
        long_sum += tie_ui(words[r]);
        long_count++;
      end
    end
    return (short_sum / short_count - long_sum / long_count) / 2.0;
  endfunction

  initial begin
    int largest;
    int plan_largest;
    real swing;
    real plan_swing;
    longint unsigned time_units;

    failures = 0;
    check_plan = $test$plusargs("check_plan");

    // Set a loop that settles within the warm-up
    cfg.kp = 16'h8000;
    cfg.sp = 5'd2;
    cfg.ki = 16'h8000;
    cfg.si = 5'd6;
    cfg.i0 = '0;
    cfg.warmup = WARMUP;

    // Build one segment of gaps alternating 1 and 5 UI
    time_units = 64'd123_456_789;
    for (int j = 0; j < segment_edges(SEGMENT, WARMUP); j++) begin
      edges.push_back(time_units[31:0]);
      time_units += UI_UNITS * ((j % 2 == 0) ? 1 : 5);
    end
    $display("frequency_tb: %0d edges, %0d of warm-up, gaps of 1 and 5 UI at %0d units a UI",
             edges.size(), WARMUP, UI_UNITS);

    // Run the specification's rule through the reference model
    run_segment(cfg, SEGMENT, edges, results);
    largest = largest_tie(results);
    swing = alternation(results, edges);
    $display("frequency_tb: specification rule, %0d results, largest |TIE| %0d x 2^-24 UI, alternation %0.6f UI",
             results.size(), largest, swing);

    // Run the plan's rule on the same edges
    run_plan_rule(cfg, edges, plan_results);
    plan_largest = largest_tie(plan_results);
    plan_swing = alternation(plan_results, edges);
    $display("frequency_tb: plan rule, %0d results, largest |TIE| %0d x 2^-24 UI, alternation %0.6f UI",
             plan_results.size(), plan_largest, plan_swing);

    // Hold the settled TIE to a few LSBs. With +check_plan the plan's results take this check, which must fail.
    if (check_plan) begin
      largest = plan_largest;
      $display("frequency_tb: checking the plan rule's results against the settled limit");
    end
    if (results.size() != SEGMENT_RESULTS) begin
      $display("frequency_tb: MISS expected %0d results", SEGMENT_RESULTS);
      failures++;
    end
    if (largest > SETTLED_LIMIT) begin
      $display("frequency_tb: MISS settled |TIE| %0d over %0d x 2^-24 UI", largest, SETTLED_LIMIT);
      failures++;
    end else begin
      $display("frequency_tb: settled |TIE| within %0d x 2^-24 UI", SETTLED_LIMIT);
    end

    // Show the failing case of the plan's rule, whose sign follows the gap order
    if (plan_swing < 0.0)
      plan_swing = -plan_swing;
    if (plan_swing < ALTERNATION_LOW || plan_swing > ALTERNATION_HIGH) begin
      $display("frequency_tb: MISS plan rule alternation %0.6f UI outside %0.3f to %0.3f",
               plan_swing, ALTERNATION_LOW, ALTERNATION_HIGH);
      failures++;
    end else begin
      $display("frequency_tb: plan rule alternates by +/-%0.6f UI", plan_swing);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
