`timescale 1ps/1ps
module sf_scan_tb;
  localparam int CHAINS = 16;

  logic mesh_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int compared = 0;
  logic pattern [CHAINS][0:2047];

  always #5000 mesh_clk = ~mesh_clk;
  always #5000 hclk = ~hclk;

  snoop_filter dut (
    .mesh_clk(mesh_clk), .mesh_rst_n(1'b1), .hclk(hclk), .hresetn(1'b1), .slice_id(6'd0),
    .req_valid(1'b0), .req_flit(144'd0), .req_credit(),
    .srsp_valid(1'b0), .srsp_flit(72'd0), .srsp_credit(),
    .snp_valid(), .snp_flit(), .snp_credit(1'b0),
    .cmp_valid(), .cmp_flit(), .cmp_credit(1'b0),
    .ring_in_data(512'd0), .ring_in_side(64'd0), .ring_out_data(), .ring_out_side(),
    .hsel(1'b0), .haddr(8'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2), .hready(1'b1), .hwdata(32'd0),
    .hrdata(), .hreadyout(), .hresp(), .err_irq(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // chain lengths from the flow's chain file
  initial begin
    int file;
    string line;
    int chain;
    int count;
    file = $fopen("chains.txt", "r");
    if (file == 0) begin
      $display("SCAN FAIL no chains.txt");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %*s %*s %*s %d", chain, count) == 2) begin
        length[chain] = count;
        if (count > longest) longest = count;
      end
    end
    $fclose(file);
  end

  // shift a random pattern through every chain and compare it at the far end, inverted once per flop
  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] <= 0) begin
        $display("SCAN FAIL chain %0d has no length", c);
        $finish;
      end
    end
    for (int cycle = 0; cycle < 2 * longest + 50; cycle++) begin
      @(negedge mesh_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          logic expected;
          expected = pattern[c][cycle - length[c]] ^ length[c][0];
          compared++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors < 10) $display("SCAN mismatch chain %0d cycle %0d: expected %b, seen %b", c, cycle, expected, scan_out[c]);
          end
        end
        scan_in[c] = $urandom;
        pattern[c][cycle] = scan_in[c];
      end
    end
    if (errors == 0 && compared > 0) $display("SCAN PASS %0d chains, %0d bits compared", CHAINS, compared);
    else $display("SCAN FAIL %0d of %0d bits wrong", errors, compared);
    $finish;
  end
endmodule
