// Scan shift testbench

`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WINDOW = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit polarity [CHAINS];
  bit applied [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int first_bad [CHAINS];
  int edges;

  // Shift clock, 200 MHz
  always #2.5 clk = ~clk;

  // The other functional inputs float, because the flops take SI while scan_en is high.
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Read the expected length and polarity of each chain
  task automatic read_expectations();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_polarity;
    int count;
    if (!$value$plusargs("expect=%s", path))
      $fatal(1, "scan: no +expect= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_polarity) == 3) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "scan: %s names chain %0d of %0d", path, index, CHAINS);
      length[index] = chain_length;
      polarity[index] = chain_polarity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan: %s lists %0d chains, the design has %0d", path, count, CHAINS);
  endtask

  initial begin
    int longest;
    int failed;
    read_expectations();

    // Size the run for the longest chain and a window of compared bits
    longest = 0;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    edges = longest + WINDOW;
    foreach (applied[chain]) begin
      applied[chain] = new[edges + 1];
      compared[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
      first_bad[chain] = -1;
    end
    $display("scan: %m shifting %0d chains for %0d cycles", CHAINS, edges);

    // Shift a random pattern and compare each output with the bit applied length cycles earlier
    // The flops start unknown, so every output must stay unknown until its chain is full.
    scan_en = 1'b1;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      foreach (applied[chain]) begin
        applied[chain][edge_number] = 1'($urandom);
        scan_in[chain] = applied[chain][edge_number];
      end
      @(posedge clk);
      @(negedge clk);
      foreach (applied[chain]) begin
        if (edge_number < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = edge_number;
          end
        end else begin
          compared[chain]++;
          if (scan_out[chain] !== (applied[chain][edge_number - length[chain] + 1] ^ polarity[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = edge_number;
          end
        end
      end
      if (edge_number % 1000 == 0)
        $display("scan: %0d of %0d cycles", edge_number, edges);
    end

    // Report each chain
    failed = 0;
    foreach (length[chain]) begin
      if (early[chain] == 0 && mismatches[chain] == 0) begin
        $display("scan: chain %0d length %0d %s pass, %0d bits compared", chain, length[chain],
                 polarity[chain] ? "inverted" : "true", compared[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d length %0d %s FAIL, %0d outputs known early, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], polarity[chain] ? "inverted" : "true", early[chain], mismatches[chain],
                 compared[chain], first_bad[chain]);
      end
    end
    if (failed > 0) begin
      $display("scan: %0d of %0d chains FAIL", failed, CHAINS);
      $error("scan: failed");
    end else begin
      $display("scan: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
