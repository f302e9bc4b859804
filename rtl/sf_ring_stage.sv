module sf_ring_stage (
  input  logic         clk,
  input  logic [511:0] data_in,
  input  logic [63:0]  side_in,
  output logic [511:0] data_out,
  output logic [63:0]  side_out
);

  // the ring has no reset and keeps moving while the slice is held in reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
    side_out <= side_in;
  end

endmodule
