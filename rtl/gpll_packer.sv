// Tile result packer

module gpll_packer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 record_start,
  input  logic [4:0]           cfg_warmup,

  input  logic [LANES-1:0]     res_valid,
  input  logic [4*LANES-1:0]   res_slot,
  input  logic [4*LANES-1:0]   res_pos,
  input  logic [32*LANES-1:0]  res_word,
  input  logic                 close_valid,
  input  logic                 close_tail,
  input  logic [27:0]          drain_data,

  input  logic                 free_valid,
  input  logic [6:0]           free_addr,
  input  logic [LANES-1:0]     reserve_valid,
  input  logic [7*LANES-1:0]   reserve_addr,
  output logic [127:0]         word_free,
  output logic                 pending,

  output logic                 rb_wen,
  output logic [6:0]           rb_waddr,
  output logic [63:0]          rb_wdata,
  output logic                 beat_valid,
  output logic [4:0]           beat_entry,
  output logic                 beat_tail,
  output logic [22:0]          beat_tag
);

  localparam int ENTRIES = 9 * LANES;

  // Hold the even result of every entry
  logic [31:0] hold [ENTRIES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 9; k++) begin
        if (res_valid[l] && !res_pos[4*l] && (res_slot[4*l +: 4] == 4'(k))) begin
          hold[9*l + k] <= res_word[32*l +: 32];
        end
      end
    end
  end

  // Pair the odd result with its held partner
  logic [1:0]  complete;
  logic [1:0]  closes;
  logic [6:0]  word_addr [2];
  logic [63:0] word_data [2];
  logic [4:0]  word_entry [2];

  for (genvar l = 0; l < 2; l++) begin : g_word
    if (l < LANES) begin : g_lane
      logic [3:0] slot;
      logic [3:0] position;
      logic [31:0] partner;

      assign slot = res_slot[4*l +: 4];
      assign position = res_pos[4*l +: 4];
      assign word_entry[l] = 5'(9 * l) + 5'(slot);

      // Select the held partner
      always_comb begin
        partner = '0;
        for (int k = 0; k < 9; k++) begin
          if (slot == 4'(k)) begin
            partner = hold[9*l + k];
          end
        end
      end

      assign complete[l] = res_valid[l] && position[0];
      assign closes[l] = res_valid[l] && (position == 4'hf);
      assign word_data[l] = {res_word[32*l +: 32], partner};
      assign word_addr[l] = (position[3:1] == 3'd7) ? {6'b111111, close_tail}
                                                    : 7'(63 * l) + 7'(slot) * 7'd7 + 7'(position[3:1]);
    end else begin : g_none
      assign word_entry[l] = '0;
      assign complete[l] = 1'b0;
      assign closes[l] = 1'b0;
      assign word_data[l] = '0;
      assign word_addr[l] = '0;
    end
  end

  // Register the beat tag from the drain read, one cycle ahead of the close
  logic [5:0]  close_beat;
  logic [4:0]  close_entry;
  logic [22:0] close_tag;

  assign close_beat = drain_data[9:4] - {1'b0, cfg_warmup};

  always_ff @(posedge clk) begin
    close_tag <= {drain_data[27:10], close_beat[4:0]};
  end

  assign close_entry = closes[1] ? word_entry[1] : word_entry[0];

  // Write one word a cycle. A second word waits one cycle in the skid, and a closing word goes first so that its beat is not delayed.
  logic        skid_valid;
  logic        skid_close;
  logic [6:0]  skid_addr;
  logic [63:0] skid_data;
  logic        first;
  logic        write_now;
  logic        write_close;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic        park;
  logic        park_close;
  logic [6:0]  park_addr;
  logic [63:0] park_data;

  assign first = complete[1] && (!complete[0] || closes[1]);

  always_comb begin
    write_now = 1'b0;
    write_close = 1'b0;
    write_addr = word_addr[first];
    write_data = word_data[first];
    park = 1'b0;
    park_close = closes[!first];
    park_addr = word_addr[!first];
    park_data = word_data[!first];
    if (skid_valid) begin
      write_now = 1'b1;
      write_addr = skid_addr;
      write_data = skid_data;
      park = complete[0] || complete[1];
      park_close = closes[first];
      park_addr = word_addr[first];
      park_data = word_data[first];
    end else if (complete[first]) begin
      write_now = 1'b1;
      write_close = closes[first];
      park = complete[!first];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      skid_valid <= 1'b0;
      skid_close <= 1'b0;
    end else begin
      skid_valid <= park;
      skid_close <= park && park_close;
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      skid_addr <= park_addr;
      skid_data <= park_data;
    end
  end

  assign pending = skid_valid;

  // Drive the result-buffer write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_wen <= 1'b0;
    end else begin
      rb_wen <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      rb_waddr <= write_addr;
      rb_wdata <= write_data;
    end
  end

  // Announce a beat with the write of its last word
  logic [4:0]  held_entry;
  logic        held_tail;
  logic [22:0] held_tag;

  always_ff @(posedge clk) begin
    if (close_valid) begin
      held_entry <= close_entry;
      held_tail <= close_tail;
      held_tag <= close_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= write_close || (skid_valid && skid_close);
    end
  end

  always_ff @(posedge clk) begin
    if (write_close) begin
      beat_entry <= close_entry;
      beat_tail <= close_tail;
      beat_tag <= close_tag;
    end else if (skid_valid && skid_close) begin
      beat_entry <= held_entry;
      beat_tail <= held_tail;
      beat_tag <= held_tag;
    end
  end

  // Track result words from reservation to their read
  logic [127:0] word_busy;
  logic [127:0] freed;
  logic [127:0] reserved;

  always_comb begin
    freed = '0;
    reserved = '0;
    if (free_valid) begin
      freed[free_addr] = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      if (reserve_valid[l]) begin
        reserved[reserve_addr[7*l +: 7]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || record_start) begin
      word_busy <= '0;
    end else begin
      word_busy <= (word_busy & ~freed) | reserved;
    end
  end

  assign word_free = ~word_busy | freed;

  // Arm the checks once the reset has been seen, because a start state before it is arbitrary
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // Check the close schedule
  single_close : assert property (@(posedge clk) disable iff (!rst_n || !armed) !(closes[0] && closes[1]));
  close_match : assert property (@(posedge clk) disable iff (!rst_n || !armed) close_valid == (closes[0] || closes[1]));
  skid_room : assert property (@(posedge clk) disable iff (!rst_n || !armed) !(skid_valid && complete[0] && complete[1]));

endmodule
