// Collector stage of one tile

module gpll_collector_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [4:0]   beat_entry,
  input  logic         beat_tail,
  input  logic [22:0]  beat_tag,

  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [63:0]  read_data,

  input  logic         window,
  input  logic         incoming_free,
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

  // Assembly and outgoing registers. A beat moves to the outgoing register
  // when its last word is in, and waits there for its egress window.
  logic         assembly_full;
  logic         outgoing_full;
  logic [22:0]  assembly_tag;
  logic [22:0]  sequence_tag;
  logic         outgoing_free;
  logic         move;

  assign send = window && incoming_free && outgoing_full;
  assign outgoing_free = !outgoing_full || send;
  assign move = assembly_full && outgoing_free;

  // Start a read sequence when the last one has issued its final read and the
  // outgoing register is free, so that the assembly register moves on before
  // the new tail word lands
  logic [2:0] remaining;

  assign start = queue_valid[0] && (remaining == 3'd0) && outgoing_free;

  // Read the tail word, then ring words 0 to 6, one a cycle
  logic [2:0] word;
  logic [6:0] entry_base;
  logic [2:0] read_position;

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
      entry_base <= 7'(queue_entry[0]) * 7'd7;
      word <= '0;
    end else if (remaining != 3'd0) begin
      read_address <= entry_base + 7'(word);
      read_position <= word;
      word <= word + 3'd1;
    end
    if (start) begin
      sequence_tag <= queue_tag[0];
    end
  end

  // Capture each word a cycle after its read in a register beside the result
  // buffer, then place it in the beat a cycle later through a gate per word.
  // The first register keeps the SRAM's read data off the long wires to the stage.
  logic        capture_valid;
  logic [2:0]  capture_position;
  logic        capture_clk;
  logic [63:0] captured_word;
  logic        place_valid;
  logic [2:0]  place_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      capture_valid <= read_enable;
      place_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_position <= read_position;
    place_position <= capture_position;
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_word <= read_data;
  end

  // Take the tag with the tail word, which lands as the previous beat moves on
  always_ff @(posedge clk) begin
    if (place_valid && (place_position == 3'd7)) begin
      assembly_tag <= sequence_tag;
    end
  end

  logic [511:0] assembly;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clk;
    logic [63:0] placed;

    clock_gate u_gate (
      .clk(clk),
      .enable(place_valid && (place_position == 3'(w))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      placed <= captured_word;
    end

    assign assembly[64*w +: 64] = placed;
  end

  // Move a full beat to the outgoing register
  logic outgoing_clk;

  clock_gate u_outgoing_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(outgoing_clk)
  );

  always_ff @(posedge outgoing_clk) begin
    send_data <= assembly;
    send_tag <= assembly_tag;
  end

  // Track both registers; word 6 is the last read of a sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      outgoing_full <= 1'b0;
    end else begin
      assembly_full <= (place_valid && (place_position == 3'd6)) || (assembly_full && !move);
      outgoing_full <= move || (outgoing_full && !send);
    end
  end

  // Check the notice queue and the assembly register
  // Each check starts a cycle after the reset is seen high, so that a random
  // start state before the first reset is not judged.
  notice_room : assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(beat_valid && queue_valid[1] && !start));
  assembly_room : assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(place_valid && (place_position == 3'd7) && assembly_full && !move));

endmodule
