// Loop lane datapath

module gpll_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  cfg_warmup,
  input  logic [15:0] cfg_kp,
  input  logic [4:0]  cfg_sp,
  input  logic [15:0] cfg_ki,
  input  logic [4:0]  cfg_si,
  input  logic [27:0] cfg_i0,

  input  logic        op_valid,
  input  logic [3:0]  op_slot,
  input  logic [95:0] rf_rdata,
  input  logic [63:0] eb_rdata,

  output logic        wb_valid,
  output logic [3:0]  wb_slot,
  output logic [95:0] wb_data,

  output logic        res_valid,
  output logic [3:0]  res_slot,
  output logic [3:0]  res_pos,
  output logic [31:0] res_word
);

  localparam int SLOTS = 9;
  localparam logic [17:0] TAG_STEP = 18'd144;

  // Configuration copies
  // Each lane registers its own copy of the tile's configuration, and decodes it into a
  // second register stage, to keep the tile-wide wires out of the datapath's cycles. The
  // configuration is static during a record. The tile loads it one cycle after record start,
  // and the sequencer then seeds all 18 entries before its first issue, which reaches S1 three
  // cycles later, so both stages have settled at least 18 cycles before they are used.
  logic [4:0]  warmup_copy;
  logic [15:0] kp_copy;
  logic [4:0]  sp_copy;
  logic [15:0] ki_copy;
  logic [4:0]  si_copy;
  logic [27:0] i0_copy;

  always_ff @(posedge clk) begin
    warmup_copy <= cfg_warmup;
    kp_copy <= cfg_kp;
    sp_copy <= cfg_sp;
    ki_copy <= cfg_ki;
    si_copy <= cfg_si;
    i0_copy <= cfg_i0;
  end

  // Decode the configuration
  logic [9:0]  warmup_edges;
  logic [9:0]  last_count;
  logic [31:0] prop_shift_select;
  logic [31:0] prop_below_shift;
  logic [31:0] integ_shift_select;
  logic [31:0] integ_below_shift;

  assign warmup_edges = {1'b0, warmup_copy, 4'b0000};

  always_ff @(posedge clk) begin
    last_count <= warmup_edges + 10'd511;
    for (int j = 0; j < 32; j++) begin
      prop_shift_select[j] <= sp_copy == 5'(j);
      prop_below_shift[j] <= 5'(j) < sp_copy;
      integ_shift_select[j] <= si_copy == 5'(j);
      integ_below_shift[j] <= 5'(j) < si_copy;
    end
  end

  // S1 operand register
  logic        s1_valid;
  logic [3:0]  s1_slot;
  logic [95:0] s1_entry;
  logic [63:0] s1_word;
  logic [31:0] s1_hold;

  logic [31:0] hold [SLOTS];
  logic [31:0] hold_read;

  // Read the slot's held odd edge
  always_comb begin
    hold_read = '0;
    for (int k = 0; k < SLOTS; k++)
      hold_read = hold_read | ({32{op_slot == 4'(k)}} & hold[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    s1_slot <= op_slot;
    s1_entry <= rf_rdata;
    s1_word <= eb_rdata;
    s1_hold <= hold_read;
  end

  // S1 flags, t and d
  logic [39:0] s1_phase;
  logic [27:0] s1_integ;
  logic [9:0]  s1_count;
  logic [17:0] s1_tag;
  logic [9:0]  seed_count;
  logic        s1_seed;
  logic        s1_last;
  logic        s1_even;
  logic [31:0] s1_edge;
  logic [31:0] s1_edge_next;
  logic [39:0] s1_diff;

  assign s1_phase = s1_entry[39:0];
  assign s1_integ = s1_entry[67:40];
  assign s1_count = s1_entry[77:68];
  assign s1_tag = s1_entry[95:78];

  // Decode seed and last edges
  assign seed_count = (s1_tag == '0) ? warmup_edges : 10'd0;
  assign s1_seed = s1_count == seed_count;
  assign s1_last = s1_count == last_count;

  // Pick t and t_next by visit parity
  assign s1_even = ~s1_count[0];
  assign s1_edge = s1_even ? s1_word[31:0] : s1_hold;
  assign s1_edge_next = s1_even ? s1_word[63:32] : s1_word[31:0];

  // Keep the odd edge of an even visit for the next visit
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++)
      if (s1_valid && s1_even && s1_slot == 4'(k))
        hold[k] <= s1_word[63:32];
  end

  // Subtract the phase
  assign s1_diff = {s1_edge, 8'h00} - s1_phase;

  logic        s2_valid;
  logic [3:0]  s2_slot;
  logic [9:0]  s2_count;
  logic [17:0] s2_tag;
  logic        s2_last;
  logic [31:0] s2_edge;
  logic [31:0] s2_edge_next;
  logic [39:0] s2_diff;
  logic [27:0] s2_integ;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // A seed edge replaces the state, so d is zero and the integrator is I0
  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_count <= s1_count;
    s2_tag <= s1_tag;
    s2_last <= s1_last;
    s2_edge <= s1_edge;
    s2_edge_next <= s1_edge_next;
    s2_integ <= s1_seed ? i0_copy : s1_integ;
    s2_diff <= s1_seed ? 40'd0 : s1_diff;
  end


  // S2 gain product trees and m
  logic [26:0] prop_code;
  logic [26:0] integ_code;
  logic [26:0] s2_prop_code;
  logic [26:0] s2_integ_code;
  logic [43:0] prop_sum;
  logic [43:0] prop_carry;
  logic [43:0] integ_sum;
  logic [43:0] integ_carry;
  logic [11:0] s2_gap_ui;

  // Recode the gains, which are static within a record
  gpll_lane_recode #(
    .WIDTH(16)
  ) u_prop_recode (
    .multiplier(kp_copy),
    .code(prop_code)
  );

  gpll_lane_recode #(
    .WIDTH(16)
  ) u_integ_recode (
    .multiplier(ki_copy),
    .code(integ_code)
  );

  always_ff @(posedge clk) begin
    s2_prop_code <= prop_code;
    s2_integ_code <= integ_code;
  end

  // Form kp * e and ki * e in carry-save form
  gpll_lane_mult #(
    .DIGITS(9),
    .MULTIPLICAND_WIDTH(28),
    .PRODUCT_WIDTH(44),
    .ADDENDS(0)
  ) u_prop_mult (
    .code(s2_prop_code),
    .multiplicand(s2_diff[27:0]),
    .addend(44'd0),
    .sum(prop_sum),
    .carry(prop_carry)
  );

  gpll_lane_mult #(
    .DIGITS(9),
    .MULTIPLICAND_WIDTH(28),
    .PRODUCT_WIDTH(44),
    .ADDENDS(0)
  ) u_integ_mult (
    .code(s2_integ_code),
    .multiplicand(s2_diff[27:0]),
    .addend(44'd0),
    .sum(integ_sum),
    .carry(integ_carry)
  );

  // Count the UIs to the next edge
  assign s2_gap_ui = 12'((s2_edge_next - s2_edge + 32'h0008_0000) >> 20);

  logic        s3_valid;
  logic [3:0]  s3_slot;
  logic [9:0]  s3_count;
  logic [17:0] s3_tag;
  logic [31:0] s3_edge;
  logic [39:0] s3_diff;
  logic [27:0] s3_integ;
  logic [11:0] s3_span;
  logic [43:0] s3_prop_sum;
  logic [43:0] s3_prop_carry;
  logic [43:0] s3_integ_sum;
  logic [43:0] s3_integ_carry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  // m is zero on the last edge of a segment
  always_ff @(posedge clk) begin
    s3_slot <= s2_slot;
    s3_count <= s2_count;
    s3_tag <= s2_tag;
    s3_edge <= s2_edge;
    s3_diff <= s2_diff;
    s3_integ <= s2_integ;
    s3_span <= s2_last ? 12'd0 : s2_gap_ui;
    s3_prop_sum <= prop_sum;
    s3_prop_carry <= prop_carry;
    s3_integ_sum <= integ_sum;
    s3_integ_carry <= integ_carry;
  end

  // S3 final product adds and TIE
  logic [43:0] s3_prop;
  logic [43:0] s3_integ_step;
  logic [27:0] s3_error;
  logic [11:0] s3_ui;
  logic [7:0]  s3_bitcount;
  logic [23:0] s3_tie_floor;
  logic        s3_tie_up;
  logic [23:0] s3_tie;
  logic [20:0] span_code;

  assign s3_prop = s3_prop_sum + s3_prop_carry;
  assign s3_integ_step = s3_integ_sum + s3_integ_carry;
  assign s3_error = s3_diff[27:0];

  // Round the UI count half up and saturate the bit count
  assign s3_ui = s3_diff[39:28] + 12'(s3_diff[27]);
  assign s3_bitcount = (s3_ui > 12'd255) ? 8'd255 : s3_ui[7:0];

  // Round e / 16 to even, where only the largest value can overflow
  assign s3_tie_floor = s3_error[27:4];
  assign s3_tie_up = s3_error[3] & ((|s3_error[2:0]) | s3_error[4]) & (s3_tie_floor != 24'h7f_ffff);
  assign s3_tie = s3_tie_floor + 24'(s3_tie_up);

  // Recode m for the frequency product
  gpll_lane_recode #(
    .WIDTH(12)
  ) u_span_recode (
    .multiplier(s3_span),
    .code(span_code)
  );

  logic        s4_valid;
  logic [3:0]  s4_slot;
  logic [9:0]  s4_count;
  logic [17:0] s4_tag;
  logic [31:0] s4_word;
  logic [31:0] s4_edge;
  logic [27:0] s4_error;
  logic [27:0] s4_integ;
  logic [20:0] s4_span_code;
  logic [28:0] s4_prop_high;
  logic        s4_prop_sticky;
  logic [28:0] s4_integ_high;
  logic        s4_integ_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  // Keep the low 15 product bits only as a sticky bit
  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_count <= s3_count;
    s4_tag <= s3_tag;
    s4_word <= {s3_tie, s3_bitcount};
    s4_edge <= s3_edge;
    s4_error <= s3_error;
    s4_integ <= s3_integ;
    s4_span_code <= span_code;
    s4_prop_high <= s3_prop[43:15];
    s4_prop_sticky <= |s3_prop[14:0];
    s4_integ_high <= s3_integ_step[43:15];
    s4_integ_sticky <= |s3_integ_step[14:0];
  end

  // S4 rounding and phase tree
  logic [27:0] prop_quotient;
  logic        prop_increment;
  logic [27:0] integ_quotient;
  logic        integ_increment;
  logic [79:0] base_addend;
  logic [39:0] base_sum;
  logic [39:0] base_carry;

  gpll_lane_round u_prop_round (
    .product_high(s4_prop_high),
    .product_sticky(s4_prop_sticky),
    .shift(sp_copy),
    .shift_select(prop_shift_select),
    .below_shift(prop_below_shift),
    .quotient(prop_quotient),
    .increment(prop_increment)
  );

  gpll_lane_round u_integ_round (
    .product_high(s4_integ_high),
    .product_sticky(s4_integ_sticky),
    .shift(si_copy),
    .shift_select(integ_shift_select),
    .below_shift(integ_below_shift),
    .quotient(integ_quotient),
    .increment(integ_increment)
  );

  // Form t * 2^8 - e + m * i, which equals p + n * 2^28 + m * i. The +1 of -e sits in bit 0.
  assign base_addend = {{s4_edge, 8'h01}, {{12{~s4_error[27]}}, ~s4_error}};

  gpll_lane_mult #(
    .DIGITS(7),
    .MULTIPLICAND_WIDTH(28),
    .PRODUCT_WIDTH(40),
    .ADDENDS(2)
  ) u_base_mult (
    .code(s4_span_code),
    .multiplicand(s4_integ),
    .addend(base_addend),
    .sum(base_sum),
    .carry(base_carry)
  );

  logic        s5_valid;
  logic [3:0]  s5_slot;
  logic [9:0]  s5_count;
  logic [17:0] s5_tag;
  logic [31:0] s5_word;
  logic [27:0] s5_integ;
  logic [27:0] s5_prop_quotient;
  logic        s5_prop_increment;
  logic [27:0] s5_integ_quotient;
  logic        s5_integ_increment;
  logic [39:0] s5_base_sum;
  logic [39:0] s5_base_carry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    s5_slot <= s4_slot;
    s5_count <= s4_count;
    s5_tag <= s4_tag;
    s5_word <= s4_word;
    s5_integ <= s4_integ;
    s5_prop_quotient <= prop_quotient;
    s5_prop_increment <= prop_increment;
    s5_integ_quotient <= integ_quotient;
    s5_integ_increment <= integ_increment;
    s5_base_sum <= base_sum;
    s5_base_carry <= base_carry;
  end

  // S5 integrator sum and phase rows
  logic [28:0] s5_integ_total;
  logic [39:0] s5_prop_wide;
  logic [39:0] s5_phase_sum;
  logic [39:0] s5_phase_majority;
  logic [39:0] s5_phase_carry;

  // Add the rounded step with its rounding increment as carry in
  assign s5_integ_total = {s5_integ[27], s5_integ} + {s5_integ_quotient[27], s5_integ_quotient}
                        + 29'(s5_integ_increment);

  // Add the rounded proportional term in carry-save form, with its increment in the free carry bit
  assign s5_prop_wide = {{12{s5_prop_quotient[27]}}, s5_prop_quotient};
  assign s5_phase_sum = s5_base_sum ^ s5_base_carry ^ s5_prop_wide;
  assign s5_phase_majority = (s5_base_sum & s5_base_carry) | (s5_base_sum & s5_prop_wide)
                           | (s5_base_carry & s5_prop_wide);
  assign s5_phase_carry = {s5_phase_majority[38:0], s5_prop_increment};

  logic        s6_valid;
  logic [3:0]  s6_slot;
  logic [9:0]  s6_count;
  logic [17:0] s6_tag;
  logic [31:0] s6_word;
  logic [28:0] s6_integ_total;
  logic [39:0] s6_phase_sum;
  logic [39:0] s6_phase_carry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    s6_slot <= s5_slot;
    s6_count <= s5_count;
    s6_tag <= s5_tag;
    s6_word <= s5_word;
    s6_integ_total <= s5_integ_total;
    s6_phase_sum <= s5_phase_sum;
    s6_phase_carry <= s5_phase_carry;
  end

  // S6 phase sum and integrator saturation
  logic [39:0] s6_phase_next;
  logic [27:0] s6_integ_next;

  assign s6_phase_next = s6_phase_sum + s6_phase_carry;

  // Saturate the integrator to 28 bits
  always_comb begin
    s6_integ_next = s6_integ_total[27:0];
    if (s6_integ_total[28] != s6_integ_total[27])
      s6_integ_next = s6_integ_total[28] ? 28'h800_0000 : 28'h7ff_ffff;
  end

  logic        s7_valid;
  logic [3:0]  s7_slot;
  logic [9:0]  s7_count;
  logic [17:0] s7_tag;
  logic [31:0] s7_word;
  logic [27:0] s7_integ;
  logic [39:0] s7_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
  end

  always_ff @(posedge clk) begin
    s7_slot <= s6_slot;
    s7_count <= s6_count;
    s7_tag <= s6_tag;
    s7_word <= s6_word;
    s7_integ <= s6_integ_next;
    s7_phase <= s6_phase_next;
  end

  // S7 count, tag and result place
  logic        s7_last;
  logic        s7_result;
  logic [9:0]  s7_count_next;
  logic [17:0] s7_tag_next;

  assign s7_last = s7_count == last_count;
  assign s7_result = s7_count >= warmup_edges;

  // Move to the segment 144 ahead after the last edge
  assign s7_count_next = s7_last ? 10'd0 : s7_count + 10'd1;
  assign s7_tag_next = s7_last ? s7_tag + TAG_STEP : s7_tag;

  // S8 result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      wb_valid <= s7_valid;
      res_valid <= s7_valid & s7_result;
    end
  end

  // The warm-up is a whole number of beats, so the place in the beat is count % 16
  always_ff @(posedge clk) begin
    wb_slot <= s7_slot;
    wb_data <= {s7_tag_next, s7_count_next, s7_integ, s7_phase};
    res_pos <= s7_count[3:0];
    res_word <= s7_word;
  end

  assign res_slot = wb_slot;

endmodule
