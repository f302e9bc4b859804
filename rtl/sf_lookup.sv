module sf_lookup
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             init_active,
  input  logic [7:0]       init_row,

  input  logic             read_enable,
  input  logic [7:0]       read_set,
  input  logic             write_enable,
  input  logic [7:0]       write_set,
  input  logic [511:0]     write_row,

  input  logic             lookup_valid,
  input  logic [30:0]      lookup_tag,

  output logic [7:0][30:0] read_tag,
  output logic [7:0][63:0] way_l,
  output logic [7:0][5:0]  syndrome_l,
  output logic [7:0]       parity_l,
  output logic [7:0]       hit_l,
  output logic [2:0]       hit_way_l,
  output logic             any_hit_l
);

  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [511:0]     sram_write_data;
  logic [511:0]     read_row;
  logic [7:0][63:0] read_way;

  // the directory sweep owns the SRAMs while the slice is in reset
  assign sram_enable     = read_enable | write_enable | init_active;
  assign sram_write      = write_enable | init_active;
  assign sram_address    = init_active ? init_row : (write_enable ? write_set : read_set);
  assign sram_write_data = init_active ? '0 : write_row;

  sram_256x128 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[127:0]),
    .read_data  (read_row[127:0])
  );

  sram_256x128 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[255:128]),
    .read_data  (read_row[255:128])
  );

  sram_256x128 u_sram2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[383:256]),
    .read_data  (read_row[383:256])
  );

  sram_256x128 u_sram3 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[511:384]),
    .read_data  (read_row[511:384])
  );

  assign read_way = read_row;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      read_tag[w] = read_way[w][ENTRY_TAG_LSB +: 31];
    end
  end

  // L registers, one clock gate per SRAM pair of ways
  logic [7:0] clean_hit;

  for (genvar m = 0; m < 4; m++) begin : g_channel
    logic channel_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_valid),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_way
      localparam int W = 2 * m + half;
      logic [1:0]  state;
      logic [5:0]  syndrome;
      logic        parity;
      logic [63:0] way_q;
      logic [5:0]  syndrome_q;
      logic        parity_q;

      assign state    = read_way[W][ENTRY_STATE_LSB +: 2];
      assign syndrome = ecc_syndrome(read_way[W]);
      assign parity   = ^read_way[W];

      // a way with any ECC error is no hit, so that a damaged tag can never shadow the true one
      assign clean_hit[W] = (state == DS_EXCLUSIVE || state == DS_SHARED) &&
                            (read_way[W][ENTRY_TAG_LSB +: 31] == lookup_tag) &&
                            !parity && (syndrome == 6'd0);

      always_ff @(posedge channel_clk) begin
        way_q      <= read_way[W];
        syndrome_q <= syndrome;
        parity_q   <= parity;
      end

      assign way_l[W]      = way_q;
      assign syndrome_l[W] = syndrome_q;
      assign parity_l[W]   = parity_q;
    end
  end

  // hit encode
  logic       hit_clk;
  logic [7:0] hit_select;
  logic [7:0] hit_select_q;
  logic [2:0] hit_way_q;
  logic       any_hit_q;

  assign hit_select = lowest_way(clean_hit);

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_select_q <= hit_select;
    hit_way_q    <= way_index(hit_select);
    any_hit_q    <= |clean_hit;
  end

  assign hit_l     = hit_select_q;
  assign hit_way_l = hit_way_q;
  assign any_hit_l = any_hit_q;

  // the single-port SRAM cannot read and write on one edge
  assert property (@(posedge clk) disable iff (reset) !(read_enable && write_enable));

endmodule
