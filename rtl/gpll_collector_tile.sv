// Collector stage of one tile

module gpll_collector_tile (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [4:0]   beat_entry,
  input  logic         beat_tail,
  input  logic [22:0]  beat_tag,

  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [63:0]  read_data,

  input  logic         window,
  output logic         send,
  output logic [511:0] send_data,
  output logic [22:0]  send_tag
);

  // Queue the beat notices. The tile holds at most two beats whose tail word is unread.
  logic        queue_valid [2];
  logic [4:0]  queue_entry [2];
  logic        queue_tail  [2];
  logic [22:0] queue_tag   [2];
  logic        start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (start) begin
        queue_valid[0] <= queue_valid[1] || beat_valid;
        queue_valid[1] <= queue_valid[1] && beat_valid;
      end else begin
        queue_valid[0] <= queue_valid[0] || beat_valid;
        queue_valid[1] <= queue_valid[1] || (queue_valid[0] && beat_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (queue_valid[1]) begin
        queue_entry[0] <= queue_entry[1];
        queue_tail[0] <= queue_tail[1];
        queue_tag[0] <= queue_tag[1];
      end else begin
        queue_entry[0] <= beat_entry;
        queue_tail[0] <= beat_tail;
        queue_tag[0] <= beat_tag;
      end
    end else if (!queue_valid[0]) begin
      queue_entry[0] <= beat_entry;
      queue_tail[0] <= beat_tail;
      queue_tag[0] <= beat_tag;
    end
    if (beat_valid && (start ? queue_valid[1] : queue_valid[0])) begin
      queue_entry[1] <= beat_entry;
      queue_tail[1] <= beat_tail;
      queue_tag[1] <= beat_tag;
    end
  end

  // Two banks: one fills while the other waits for its egress window
  logic [511:0] bank_data [2];
  logic [22:0]  bank_tag  [2];
  logic [1:0]   bank_full;
  logic         fill_bank;
  logic         send_bank;

  assign send = window && bank_full[send_bank];
  assign send_data = bank_data[send_bank];
  assign send_tag = bank_tag[send_bank];

  // Start a read sequence when the last one has issued its final read and the next bank is free
  logic [2:0] remaining;

  assign start = queue_valid[0] && (remaining == 3'd0) && (!bank_full[fill_bank] || (send && (send_bank == fill_bank)));

  // Read the tail word, then ring words 0 to 6, one a cycle
  logic [2:0] word;
  logic [6:0] entry_base;
  logic [2:0] read_position;
  logic       read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      read_enable <= 1'b1;
      remaining <= 3'd7;
    end else begin
      read_enable <= remaining != 3'd0;
      if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= {6'b111111, queue_tail[0]};
      read_position <= 3'd7;
      read_bank <= fill_bank;
      entry_base <= 7'(queue_entry[0]) * 7'd7;
      word <= '0;
    end else if (remaining != 3'd0) begin
      read_address <= entry_base + 7'(word);
      read_position <= word;
      word <= word + 3'd1;
    end
  end

  // Capture the read data a cycle after each read
  logic       capture_valid;
  logic [2:0] capture_position;
  logic       capture_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    capture_position <= read_position;
    capture_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      bank_data[capture_bank][64*capture_position +: 64] <= read_data;
    end
    if (start) begin
      bank_tag[fill_bank] <= queue_tag[0];
    end
  end

  // Track full banks; word 6 is the last read of a sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
      fill_bank <= 1'b0;
      send_bank <= 1'b0;
    end else begin
      if (capture_valid && (capture_position == 3'd6)) begin
        bank_full[capture_bank] <= 1'b1;
      end
      if (send) begin
        bank_full[send_bank] <= 1'b0;
        send_bank <= !send_bank;
      end
      if (start) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  // Check the notice queue
  notice_room : assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && queue_valid[1] && !start));

endmodule
