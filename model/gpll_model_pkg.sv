// Golden-PLL reference model

package gpll_model_pkg;

  localparam int CONTEXTS = 144;
  localparam int SEGMENT_RESULTS = 512;
  localparam int BEAT = 16;

  typedef struct {
    logic [15:0] kp;
    logic [4:0]  sp;
    logic [15:0] ki;
    logic [4:0]  si;
    logic [27:0] i0;
    int unsigned warmup;
  } gpll_config_t;

  typedef struct {
    logic [39:0] phase;
    logic [27:0] integ;
  } gpll_state_t;

  typedef struct {
    gpll_state_t next;
    logic [23:0] tie;
    logic [7:0]  bitcount;
    logic [11:0] ui_count;
    logic [31:0] word;
  } gpll_step_t;

  // shift right with round half to even
  function automatic longint signed round_even_shift(longint signed value, int shift);
    longint signed quotient;
    longint signed remainder;
    longint signed half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half)
      quotient = quotient + 1;
    else if (remainder == half && quotient[0])
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint signed saturate(longint signed value, int bits);
    longint signed top;
    longint signed bottom;
    top = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  // ui count to the next edge, from raw timestamps
  function automatic logic [11:0] next_ui_count(logic [31:0] edge_now, logic [31:0] edge_next);
    logic [31:0] gap;
    gap = edge_next - edge_now + 32'h0008_0000;
    return gap[31:20];
  endfunction

  // one loop update
  function automatic gpll_step_t step(gpll_config_t cfg, gpll_state_t state, logic [31:0] edge_now,
                                      logic [31:0] edge_next, bit seed, bit last);
    gpll_step_t out;
    logic [39:0] phase;
    logic [39:0] diff;
    logic [39:0] rounded;
    logic [11:0] ui;
    longint signed err;
    longint signed integ;
    longint signed prop;
    longint signed integ_step;
    longint signed integ_next;
    longint signed freq;
    longint signed tie;
    logic [11:0] next_ui;
    logic [39:0] phase_next;

    // seed replaces the state
    if (seed) begin
      phase = {edge_now, 8'h00};
      integ = longint'($signed(cfg.i0));
    end else begin
      phase = state.phase;
      integ = longint'($signed(state.integ));
    end

    // phase detector
    diff = {edge_now, 8'h00} - phase;
    rounded = diff + 40'h00_0800_0000;
    ui = rounded[39:28];
    err = longint'($signed({1'b0, rounded[27:0]})) - (64'sd1 <<< 27);

    // proportional and integral paths
    prop = round_even_shift(err * longint'(cfg.kp), 16 + int'(cfg.sp));
    integ_step = round_even_shift(err * longint'(cfg.ki), 16 + int'(cfg.si));
    integ_next = saturate(integ + integ_step, 28);

    // frequency term over the UIs to the next edge, with the integrator before this update
    next_ui = last ? 12'd0 : next_ui_count(edge_now, edge_next);
    freq = longint'(next_ui) * integ;

    phase_next = phase + {ui, 28'h0} + 40'(prop) + 40'(freq);

    // time interval error
    tie = saturate(round_even_shift(err, 4), 24);

    out.next.phase = phase_next;
    out.next.integ = 28'(integ_next);
    out.ui_count = ui;
    out.tie = 24'(tie);
    out.bitcount = (ui > 12'd255) ? 8'd255 : ui[7:0];
    out.word = {out.tie, out.bitcount};
    return out;
  endfunction

  // record edge index of the first edge that segment s processes
  function automatic longint first_edge(int unsigned segment, int unsigned warmup);
    if (segment == 0)
      return 0;
    return longint'(segment) * SEGMENT_RESULTS - longint'(warmup);
  endfunction

  // number of edges that segment s processes
  function automatic int unsigned segment_edges(int unsigned segment, int unsigned warmup);
    if (segment == 0)
      return SEGMENT_RESULTS;
    return SEGMENT_RESULTS + warmup;
  endfunction

  // edge count of the first edge of segment s
  function automatic int unsigned first_count(int unsigned segment, int unsigned warmup);
    if (segment == 0)
      return warmup;
    return 0;
  endfunction

  // context number of tile T, lane l, slot k
  function automatic int unsigned context_of(int unsigned tile, int unsigned lane, int unsigned slot);
    return 16 * slot + 8 * lane + tile;
  endfunction

  // result_out_tag of beat b of segment s
  function automatic logic [22:0] beat_tag(int unsigned segment, int unsigned beat);
    return {segment[17:0], beat[4:0]};
  endfunction

  // every result word of one segment, from the edges that it processes
  function automatic void run_segment(gpll_config_t cfg, int unsigned segment, const ref logic [31:0] edges[$],
                                      ref logic [31:0] results[$]);
    gpll_state_t state;
    gpll_step_t out;
    int unsigned count;
    int unsigned total;
    logic [31:0] edge_next;
    bit seed;
    bit last;
    state.phase = '0;
    state.integ = '0;
    results.delete();
    count = first_count(segment, cfg.warmup);
    total = segment_edges(segment, cfg.warmup);
    for (int unsigned j = 0; j < total; j++) begin
      seed = (j == 0);
      last = (j == total - 1);
      edge_next = last ? edges[j] : edges[j + 1];
      out = step(cfg, state, edges[j], edge_next, seed, last);
      state = out.next;
      if (count >= cfg.warmup)
        results.push_back(out.word);
      count++;
    end
  endfunction

endpackage
