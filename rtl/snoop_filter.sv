module snoop_filter #(
  parameter int TXN_ENTRIES    = 16,
  parameter int RECALL_ENTRIES = 4
) (
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [5:0]   slice_id,

  input  logic         req_valid,
  input  logic [143:0] req_flit,
  output logic         req_credit,

  input  logic         srsp_valid,
  input  logic [71:0]  srsp_flit,
  output logic         srsp_credit,

  output logic         snp_valid,
  output logic [143:0] snp_flit,
  input  logic         snp_credit,

  output logic         cmp_valid,
  output logic [71:0]  cmp_flit,
  input  logic         cmp_credit,

  input  logic [511:0] ring_in_data,
  input  logic [63:0]  ring_in_side,
  output logic [511:0] ring_out_data,
  output logic [63:0]  ring_out_side,

  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         err_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
