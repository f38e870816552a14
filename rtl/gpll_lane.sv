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
  localparam int CODE_COPIES = 2;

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
  logic [26:0] prop_recoded;
  logic [26:0] integ_recoded;
  logic [9:0]  last_count;
  logic [CODE_COPIES*27-1:0] prop_code;
  logic [CODE_COPIES*27-1:0] integ_code;
  logic [31:0] prop_shift_select;
  logic [31:0] prop_below_shift;
  logic [31:0] integ_shift_select;
  logic [31:0] integ_below_shift;

  assign warmup_edges = {1'b0, warmup_copy, 4'b0000};

  gpll_lane_recode #(
    .WIDTH(16)
  ) u_prop_recode (
    .multiplier(kp_copy),
    .code(prop_recoded)
  );

  gpll_lane_recode #(
    .WIDTH(16)
  ) u_integ_recode (
    .multiplier(ki_copy),
    .code(integ_recoded)
  );

  // Give each Booth code two registers, one for each half of the partial product rows
  always_ff @(posedge clk) begin
    last_count <= warmup_edges + 10'd511;
    prop_code <= {CODE_COPIES{prop_recoded}};
    integ_code <= {CODE_COPIES{integ_recoded}};
    for (int j = 0; j < 32; j++) begin
      prop_shift_select[j] <= sp_copy == 5'(j);
      prop_below_shift[j] <= 5'(j) < sp_copy;
      integ_shift_select[j] <= si_copy == 5'(j);
      integ_below_shift[j] <= 5'(j) < si_copy;
    end
  end

  // S1 operand register
  // The visit parity (count bit 0) selects t and t_next. Its own copies drive the
  // selects, so that the count bit keeps a small load.
  logic        s1_valid;
  logic [3:0]  s1_slot;
  logic [95:0] s1_entry;
  logic [63:0] s1_word;
  logic [31:0] s1_hold;
  logic        s1_odd_diff;
  logic        s1_odd_edge;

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
    s1_odd_diff <= rf_rdata[68];
    s1_odd_edge <= rf_rdata[68];
  end

  // S1 flags, t, e and both candidates for m
  logic [39:0] s1_phase;
  logic [27:0] s1_integ;
  logic [9:0]  s1_count;
  logic [17:0] s1_tag;
  logic [9:0]  seed_count;
  logic        s1_seed;
  logic        s1_last;
  logic        s1_odd;
  logic [31:0] s1_edge;
  logic [28:0] s1_diff_even;
  logic [28:0] s1_diff_odd;
  logic [28:0] s1_diff_low;
  logic [11:0] s1_gap_even;
  logic [11:0] s1_gap_odd;

  assign s1_phase = s1_entry[39:0];
  assign s1_integ = s1_entry[67:40];
  assign s1_count = s1_entry[77:68];
  assign s1_tag = s1_entry[95:78];
  assign s1_odd = s1_count[0];

  // Decode seed and last edges
  assign seed_count = (s1_tag == '0) ? warmup_edges : 10'd0;
  assign s1_seed = s1_count == seed_count;
  assign s1_last = s1_count == last_count;

  // Pick t by visit parity
  assign s1_edge = s1_odd_edge ? s1_hold : s1_word[31:0];

  // Keep the odd edge of an even visit for the next visit
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++)
      if (s1_valid && !s1_odd && s1_slot == 4'(k))
        hold[k] <= s1_word[63:32];
  end

  // Subtract the phase below the UI point from both candidates for t, then pick one. Bits
  // 39:28 of d serve the bit count alone and are finished in S2 from the borrow.
  assign s1_diff_even = {1'b0, s1_word[19:0], 8'h00} - {1'b0, s1_phase[27:0]};
  assign s1_diff_odd = {1'b0, s1_hold[19:0], 8'h00} - {1'b0, s1_phase[27:0]};
  assign s1_diff_low = s1_odd_diff ? s1_diff_odd : s1_diff_even;

  // Count the UIs to the next edge for both parities, straight from the registers
  assign s1_gap_even = 12'((s1_word[63:32] - s1_word[31:0] + 32'h0008_0000) >> 20);
  assign s1_gap_odd = 12'((s1_word[31:0] - s1_hold + 32'h0008_0000) >> 20);

  logic        s2_valid;
  logic [3:0]  s2_slot;
  logic [9:0]  s2_count;
  logic [17:0] s2_tag;
  logic        s2_seed;
  logic        s2_last;
  logic        s2_odd;
  logic [31:0] s2_edge;
  logic [11:0] s2_gap_even;
  logic [11:0] s2_gap_odd;
  logic [11:0] s2_phase_high;
  logic        s2_borrow;
  logic [27:0] s2_prop_error;
  logic [27:0] s2_integ_error;
  logic [27:0] s2_integ;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // A seed edge replaces the state, so d is zero and the integrator is I0. Bits 39:28 of d
  // are cleared here, while e runs on unchanged and the terms made from it are cleared in S2
  // and S3, to keep the seed decode and its fanout out of the subtraction's cycle. Each
  // product tree gets its own register of e.
  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_count <= s1_count;
    s2_tag <= s1_tag;
    s2_seed <= s1_seed;
    s2_last <= s1_last;
    s2_odd <= s1_odd;
    s2_edge <= s1_edge;
    s2_gap_even <= s1_gap_even;
    s2_gap_odd <= s1_gap_odd;
    s2_integ <= s1_integ;
    s2_phase_high <= s1_seed ? s1_edge[31:20] : s1_phase[39:28];
    s2_borrow <= s1_diff_low[28];
    s2_prop_error <= s1_diff_low[27:0];
    s2_integ_error <= s1_diff_low[27:0];
  end

  // S2 gain product trees, m and the high bits of d
  logic [43:0] prop_sum;
  logic [43:0] prop_carry;
  logic [43:0] integ_sum;
  logic [43:0] integ_carry;

  // Form kp * e and ki * e in carry-save form
  gpll_lane_mult #(
    .DIGITS(9),
    .MULTIPLICAND_WIDTH(28),
    .PRODUCT_WIDTH(44),
    .ADDENDS(0),
    .CODE_COPIES(CODE_COPIES)
  ) u_prop_mult (
    .code(prop_code),
    .multiplicand(s2_prop_error),
    .addend(44'd0),
    .sum(prop_sum),
    .carry(prop_carry)
  );

  gpll_lane_mult #(
    .DIGITS(9),
    .MULTIPLICAND_WIDTH(28),
    .PRODUCT_WIDTH(44),
    .ADDENDS(0),
    .CODE_COPIES(CODE_COPIES)
  ) u_integ_mult (
    .code(integ_code),
    .multiplicand(s2_integ_error),
    .addend(44'd0),
    .sum(integ_sum),
    .carry(integ_carry)
  );

  logic        s3_valid;
  logic [3:0]  s3_slot;
  logic [9:0]  s3_count;
  logic [17:0] s3_tag;
  logic        s3_seed;
  logic        s3_last;
  logic [31:0] s3_edge;
  logic [11:0] s3_diff_high;
  logic [27:0] s3_error;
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
    s3_seed <= s2_seed;
    s3_last <= s2_last;
    s3_edge <= s2_edge;
    s3_diff_high <= s2_edge[31:20] - s2_phase_high - 12'(s2_borrow && !s2_seed);
    s3_error <= s2_prop_error;
    s3_integ <= s2_seed ? i0_copy : s2_integ;
    s3_span <= s2_last ? 12'd0 : (s2_odd ? s2_gap_odd : s2_gap_even);
    s3_prop_sum <= prop_sum;
    s3_prop_carry <= prop_carry;
    s3_integ_sum <= integ_sum;
    s3_integ_carry <= integ_carry;
  end

  // S3 final product adds
  logic [43:0] s3_prop;
  logic [43:0] s3_integ_step;
  logic [20:0] span_code;

  assign s3_prop = s3_prop_sum + s3_prop_carry;
  assign s3_integ_step = s3_integ_sum + s3_integ_carry;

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
  logic        s4_last;
  logic [31:0] s4_edge;
  logic [11:0] s4_diff_high;
  logic [27:0] s4_error;
  logic [27:0] s4_error_inverse;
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

  // Keep the low 15 product bits only as a sticky bit. The phase tree takes -e from its
  // own register, apart from the copy of e that travels on to the TIE. A seed edge clears
  // e and both products.
  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_count <= s3_count;
    s4_tag <= s3_tag;
    s4_last <= s3_last;
    s4_edge <= s3_edge;
    s4_diff_high <= s3_diff_high;
    s4_error <= s3_seed ? 28'd0 : s3_error;
    s4_error_inverse <= s3_seed ? 28'hfff_ffff : ~s3_error;
    s4_integ <= s3_integ;
    s4_span_code <= span_code;
    s4_prop_high <= s3_prop[43:15] & {29{~s3_seed}};
    s4_prop_sticky <= (|s3_prop[14:0]) & ~s3_seed;
    s4_integ_high <= s3_integ_step[43:15] & {29{~s3_seed}};
    s4_integ_sticky <= (|s3_integ_step[14:0]) & ~s3_seed;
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
  assign base_addend = {{s4_edge, 8'h01}, {{12{s4_error_inverse[27]}}, s4_error_inverse}};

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
  logic [3:0]  s5_position;
  logic        s5_result;
  logic [9:0]  s5_count_up;
  logic [17:0] s5_tag;
  logic [17:0] s5_tag_up;
  logic        s5_last;
  logic [11:0] s5_diff_high;
  logic [27:0] s5_error;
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

  // Step the count and tag here, to leave S5 only the choice by the last-edge flag.
  // The warm-up is a whole number of beats, so the place in the beat is count % 16.
  always_ff @(posedge clk) begin
    s5_slot <= s4_slot;
    s5_position <= s4_count[3:0];
    s5_result <= s4_count >= warmup_edges;
    s5_count_up <= s4_count + 10'd1;
    s5_tag <= s4_tag;
    s5_tag_up <= s4_tag + TAG_STEP;
    s5_last <= s4_last;
    s5_diff_high <= s4_diff_high;
    s5_error <= s4_error;
    s5_integ <= s4_integ;
    s5_prop_quotient <= prop_quotient;
    s5_prop_increment <= prop_increment;
    s5_integ_quotient <= integ_quotient;
    s5_integ_increment <= integ_increment;
    s5_base_sum <= base_sum;
    s5_base_carry <= base_carry;
  end

  // S5 low parts of the integrator and phase sums
  // Both sums are cut at a register, the low part here and the high part with its carry
  // in S6, so that neither stage holds a full-width adder.
  logic [12:0] s5_integ_low;
  logic [39:0] s5_prop_wide;
  logic [39:0] s5_phase_sum;
  logic [39:0] s5_phase_majority;
  logic [39:0] s5_phase_carry;
  logic [16:0] s5_phase_low;
  logic [9:0]  s5_count_next;
  logic [17:0] s5_tag_next;

  // Add the rounded step with its rounding increment as carry in
  assign s5_integ_low = {1'b0, s5_integ[11:0]} + {1'b0, s5_integ_quotient[11:0]} + 13'(s5_integ_increment);

  // Add the rounded proportional term in carry-save form, with its increment in the free carry bit
  assign s5_prop_wide = {{12{s5_prop_quotient[27]}}, s5_prop_quotient};
  assign s5_phase_sum = s5_base_sum ^ s5_base_carry ^ s5_prop_wide;
  assign s5_phase_majority = (s5_base_sum & s5_base_carry) | (s5_base_sum & s5_prop_wide)
                           | (s5_base_carry & s5_prop_wide);
  assign s5_phase_carry = {s5_phase_majority[38:0], s5_prop_increment};
  assign s5_phase_low = {1'b0, s5_phase_sum[15:0]} + {1'b0, s5_phase_carry[15:0]};

  // Move to the segment 144 ahead after the last edge
  assign s5_count_next = s5_last ? 10'd0 : s5_count_up;
  assign s5_tag_next = s5_last ? s5_tag_up : s5_tag;

  logic        s6_valid;
  logic [3:0]  s6_slot;
  logic [3:0]  s6_position;
  logic        s6_result;
  logic [9:0]  s6_count_next;
  logic [17:0] s6_tag_next;
  logic [11:0] s6_diff_high;
  logic [27:0] s6_error;
  logic [12:0] s6_integ_low;
  logic [15:0] s6_integ_high;
  logic [15:0] s6_integ_step_high;
  logic [16:0] s6_phase_low;
  logic [23:0] s6_phase_sum;
  logic [23:0] s6_phase_carry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    s6_slot <= s5_slot;
    s6_position <= s5_position;
    s6_result <= s5_result;
    s6_count_next <= s5_count_next;
    s6_tag_next <= s5_tag_next;
    s6_diff_high <= s5_diff_high;
    s6_error <= s5_error;
    s6_integ_low <= s5_integ_low;
    s6_integ_high <= s5_integ[27:12];
    s6_integ_step_high <= s5_integ_quotient[27:12];
    s6_phase_low <= s5_phase_low;
    s6_phase_sum <= s5_phase_sum[39:16];
    s6_phase_carry <= s5_phase_carry[39:16];
  end

  // S6 high parts, integrator saturation and bit count
  logic [16:0] s6_integ_top;
  logic [28:0] s6_integ_total;
  logic [39:0] s6_phase_next;
  logic [27:0] s6_integ_next;
  logic [11:0] s6_ui;
  logic [7:0]  s6_bitcount;

  assign s6_integ_top = {s6_integ_high[15], s6_integ_high} + {s6_integ_step_high[15], s6_integ_step_high}
                      + 17'(s6_integ_low[12]);
  assign s6_integ_total = {s6_integ_top, s6_integ_low[11:0]};
  assign s6_phase_next = {s6_phase_sum + s6_phase_carry + 24'(s6_phase_low[16]), s6_phase_low[15:0]};

  // Saturate the integrator to 28 bits
  always_comb begin
    s6_integ_next = s6_integ_total[27:0];
    if (s6_integ_total[28] != s6_integ_total[27])
      s6_integ_next = s6_integ_total[28] ? 28'h800_0000 : 28'h7ff_ffff;
  end

  // Round the UI count half up and saturate the bit count
  assign s6_ui = s6_diff_high + 12'(s6_error[27]);
  assign s6_bitcount = (s6_ui > 12'd255) ? 8'd255 : s6_ui[7:0];

  logic        s7_valid;
  logic [3:0]  s7_slot;
  logic [3:0]  s7_position;
  logic        s7_result;
  logic [9:0]  s7_count_next;
  logic [17:0] s7_tag_next;
  logic [7:0]  s7_bitcount;
  logic [27:0] s7_error;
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
    s7_position <= s6_position;
    s7_result <= s6_result;
    s7_count_next <= s6_count_next;
    s7_tag_next <= s6_tag_next;
    s7_bitcount <= s6_bitcount;
    s7_error <= s6_error;
    s7_integ <= s6_integ_next;
    s7_phase <= s6_phase_next;
  end

  // S7 TIE
  logic [23:0] s7_tie_floor;
  logic        s7_tie_up;
  logic [23:0] s7_tie;

  // Round e / 16 to even, where only the largest value can overflow
  assign s7_tie_floor = s7_error[27:4];
  assign s7_tie_up = s7_error[3] & ((|s7_error[2:0]) | s7_error[4]) & (s7_tie_floor != 24'h7f_ffff);
  assign s7_tie = s7_tie_floor + 24'(s7_tie_up);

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

  always_ff @(posedge clk) begin
    wb_slot <= s7_slot;
    wb_data <= {s7_tag_next, s7_count_next, s7_integ, s7_phase};
    res_pos <= s7_position;
    res_word <= {s7_tie, s7_bitcount};
  end

  assign res_slot = wb_slot;

endmodule
