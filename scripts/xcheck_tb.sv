`timescale 1ps/1ps
module sf_xcheck_tb;
  logic mesh_clk = 1'b0;
  logic hclk = 1'b0;
  logic mesh_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [15:0] scan_out;
  logic req_credit;
  logic srsp_credit;
  logic snp_valid;
  logic cmp_valid;
  logic hreadyout;
  logic hresp;
  logic err_irq;
  logic [143:0] snp_flit;
  logic [71:0] cmp_flit;
  logic [31:0] hrdata;
  logic [511:0] ring_out_data;
  logic [63:0] ring_out_side;
  int unknown = 0;

  always #588 mesh_clk = ~mesh_clk;
  always #2000 hclk = ~hclk;

  snoop_filter dut (
    .mesh_clk(mesh_clk), .mesh_rst_n(mesh_rst_n), .hclk(hclk), .hresetn(hresetn), .slice_id(6'd5),
    .req_valid(1'b0), .req_flit(144'd0), .req_credit(req_credit),
    .srsp_valid(1'b0), .srsp_flit(72'd0), .srsp_credit(srsp_credit),
    .snp_valid(snp_valid), .snp_flit(snp_flit), .snp_credit(1'b0),
    .cmp_valid(cmp_valid), .cmp_flit(cmp_flit), .cmp_credit(1'b0),
    .ring_in_data(512'd0), .ring_in_side(64'd0), .ring_out_data(ring_out_data), .ring_out_side(ring_out_side),
    .hsel(1'b0), .haddr(8'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2), .hready(1'b1), .hwdata(32'd0),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp), .err_irq(err_irq),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // control outputs after reset
  task automatic check(input string phase);
    if ($isunknown({req_credit, srsp_credit, snp_valid, cmp_valid, hreadyout, hresp, err_irq, scan_out})) begin
      unknown++;
      if (unknown < 10)
        $display("XCHECK unknown control output in %s at %0t: credit %b%b valid %b%b hready %b hresp %b irq %b scan_out %h",
                 phase, $time, req_credit, srsp_credit, snp_valid, cmp_valid, hreadyout, hresp, err_irq, scan_out);
    end
  endtask

  initial begin
    repeat (4) @(posedge mesh_clk);
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge mesh_clk);
    mesh_rst_n = 1'b1;
    repeat (4) @(posedge mesh_clk);
    repeat (400) begin
      @(negedge mesh_clk);
      check("mesh cycles after reset");
    end
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end
endmodule
