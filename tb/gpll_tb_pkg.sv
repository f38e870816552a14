// Engine testbench support

package gpll_tb_pkg;

  // Shape of a generated serial record
  typedef struct {
    int unsigned edges;
    real         offset_ppm;
    real         spread_ppm;
    real         spread_period_ui;
    real         jitter_ui;
    int unsigned long_run_per_mille;
    int unsigned long_run_max;
  } record_shape_t;

  // Advance a xorshift64* state and return the next value
  function automatic longint unsigned next_random(inout longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // Derive a nonzero state from a seed and a stream number
  function automatic longint unsigned seed_state(int unsigned seed, int unsigned stream);
    longint unsigned state;
    state = {32'(seed), 32'(stream)} ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0)
      state = 64'h1;
    void'(next_random(state));
    void'(next_random(state));
    return state;
  endfunction

  // Draw an integer in [low, high]
  function automatic int unsigned pick(inout longint unsigned state, input int unsigned low, input int unsigned high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(next_random(state) % span);
  endfunction

  // Draw true with the given percentage
  function automatic bit chance(inout longint unsigned state, input int unsigned percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // Draw a real in [0, 1)
  function automatic real uniform(inout longint unsigned state);
    return real'(next_random(state) >> 11) / 9007199254740992.0;
  endfunction

  // Approximate a unit normal by a sum of twelve uniforms
  function automatic real normal(inout longint unsigned state);
    real sum;
    sum = 0.0;
    for (int k = 0; k < 12; k++)
      sum += uniform(state);
    return sum - 6.0;
  endfunction

  // Draw a gap in UI: mostly short runs of one to five bits, with a rare long run
  function automatic int unsigned draw_gap(inout longint unsigned state, input record_shape_t shape);
    int unsigned roll;
    if (shape.long_run_max > 5 && (next_random(state) % 1000) < shape.long_run_per_mille)
      return pick(state, 6, shape.long_run_max);
    roll = pick(state, 0, 99);
    if (roll < 45)
      return 1;
    if (roll < 72)
      return 2;
    if (roll < 87)
      return 3;
    if (roll < 95)
      return 4;
    return 5;
  endfunction

  // Local UI length under a frequency offset and a triangular down-spread
  function automatic real unit_interval(record_shape_t shape, real position);
    real phase;
    real triangle;
    if (shape.spread_period_ui <= 0.0)
      return 1.0 + shape.offset_ppm * 1.0e-6;
    phase = position / shape.spread_period_ui;
    phase = phase - $floor(phase);
    triangle = (phase < 0.5) ? 2.0 * phase : 2.0 - 2.0 * phase;
    return 1.0 + (shape.offset_ppm - shape.spread_ppm * triangle) * 1.0e-6;
  endfunction

  // Convert a time in UI to a 12.20 timestamp modulo 4096 UI
  function automatic logic [31:0] timestamp(real position);
    real wrapped;
    longint scaled;
    wrapped = position - 4096.0 * $floor(position / 4096.0);
    scaled = longint'($floor(wrapped * 1048576.0));
    return scaled[31:0];
  endfunction

  // Fill a record with jittered edge timestamps
  function automatic void make_record(int unsigned seed, record_shape_t shape, ref logic [31:0] edges[]);
    longint unsigned state;
    real ideal;
    real jitter;
    state = seed_state(seed, 1);
    edges = new[shape.edges];
    ideal = 4096.0 * uniform(state);
    for (int unsigned j = 0; j < shape.edges; j++) begin
      jitter = shape.jitter_ui * normal(state);
      if (jitter > 0.45)
        jitter = 0.45;
      if (jitter < -0.45)
        jitter = -0.45;
      edges[j] = timestamp(ideal + jitter);
      ideal += real'(draw_gap(state, shape)) * unit_interval(shape, ideal);
    end
  endfunction

endpackage
