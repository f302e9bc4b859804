module snoop_filter
  import sf_pkg::*;
#(
  parameter int TXN_ENTRIES = 12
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
  // the chains are stitched into the netlist by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // one recall entry for each request entry
  localparam int RECALL_ENTRIES = TXN_ENTRIES;

  logic             mesh_rst_n_sync;
  logic             init_active;
  logic [7:0]       init_row;
  logic             reset;

  logic [511:0]     ring_mid_data;
  logic [63:0]      ring_mid_side;

  logic             req_head_valid;
  logic [3:0]       req_head_opcode;
  logic [5:0]       req_head_core;
  logic [11:0]      req_head_tag;
  // LA[5:0] follows from the slice number and is not kept
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0]      req_head_line;
  logic [1:0]       req_head_bank_valid;
  logic [1:0][38:0] req_head_bank_line;
  logic [5:0]       srsp_head_core;
  // verilator lint_on UNUSEDSIGNAL
  logic             req_head_parity_error;
  logic             req_head_bad_opcode;
  logic             req_head_misrouted;
  logic             req_pop;
  logic             srsp_head_valid;
  logic [1:0]       srsp_head_kind;
  logic [5:0]       srsp_head_id;
  logic             srsp_head_parity_error;
  logic             ingress_overrun;

  logic [2:0]       snp_queued;
  logic [2:0]       cmp_queued;
  logic             egress_overrun;
  logic             w_snp_valid;
  logic [127:0]     w_snp_payload;
  logic             w_cmp_valid;
  logic [63:0]      w_cmp_payload;
  logic             t_cmp_valid;
  logic [71:0]      t_cmp_flit;

  logic [TXN_ENTRIES-1:0]       entry_ready;
  logic [TXN_ENTRIES-1:0][39:0] entry_line;
  logic [TXN_ENTRIES-1:0][3:0]  entry_opcode;
  logic [TXN_ENTRIES-1:0][5:0]  entry_core;
  logic [TXN_ENTRIES-1:0]       entry_replayed;
  logic [TXN_ENTRIES-1:0]       entry_alloc;
  logic             issue_valid;
  logic [4:0]       issue_id;
  logic             completion_room;
  logic             send_pending;
  logic             read_valid;
  logic             read_bank;
  logic [7:0]       read_set;
  logic             op_l_valid;
  logic             op_u_valid;
  logic             op_w_valid;
  stage_op_t        op_l;
  // verilator lint_off UNUSEDSIGNAL
  stage_op_t        op_u;
  // verilator lint_on UNUSEDSIGNAL
  stage_op_t        op_w;

  logic [1:0][7:0]  way_busy;
  logic [7:0][30:0] l_way_tag;
  logic             recall_available;
  logic [4:0]       recall_index;
  logic [1:0][7:0][30:0] u_way_tag;
  logic [11:0]      w_txn_tag;

  logic             req_accepted;
  logic             err_parity;
  logic             err_opcode;
  logic             err_slice;
  logic             err_unexpected;
  logic [7:0]       err_event;

  logic             entry_cmd_valid;
  logic             entry_cmd_clear;
  logic             entry_cmd_bank;
  logic [7:0]       entry_cmd_set;
  logic [2:0]       entry_cmd_way;
  logic             entry_cmd_issued;
  logic             inject_armed;
  logic             inject_bank;
  logic [1:0]       inject_two;
  logic [1:0][8:0]  inject_position;
  logic [1:0]       inject_other;

  // per bank
  logic [1:0][7:0][30:0] read_tag;
  logic [1:0][7:0][63:0] way_l;
  logic [1:0][7:0][5:0]  syndrome_l;
  logic [1:0][7:0]       parity_l;
  logic [1:0][7:0]       hit_l;
  logic [1:0][2:0]       hit_way_l;
  logic [1:0]            any_hit_l;
  logic [1:0]            write_enable;
  logic [1:0][7:0]       write_set;
  logic [1:0][511:0]     write_row;
  logic [1:0]            recall_alloc;
  logic [1:0][39:0]      recall_line;
  logic [1:0]            wait_pass;
  logic [1:0]            all_ways_busy;
  logic [1:0]            snp_valid_bank;
  logic [1:0][127:0]     snp_payload_bank;
  logic [1:0]            cmp_valid_bank;
  logic [1:0][63:0]      cmp_payload_bank;
  pass_result_t          pass_result [2];
  logic [1:0][6:0]       result_count;
  logic [1:0][1:0]       result_data;
  logic [1:0][1:0]       result_tags;
  logic [1:0]            recall_count_valid;
  logic [1:0][4:0]       recall_count_index;
  logic [1:0]            err_ce;
  logic [1:0]            err_ue;
  logic [1:0]            err_poison_miss;
  logic [1:0][2:0]       err_way;
  logic [1:0]            entry_cmd_done;
  logic [1:0][63:0]      entry_read_data;
  logic [1:0]            inject_done;

  // scan enable, acting only in scan mode
  logic shift_enable;

  scan_enable_gate u_scan_enable (
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .shift_enable (shift_enable)
  );

  // mesh reset and directory sweep
  reset_sync u_mesh_reset_sync (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (mesh_rst_n_sync)
  );

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n_sync) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  // the slice stays in reset until every row is cleared
  assign reset = ~mesh_rst_n_sync | init_active;

  // data ring
  sf_ring_stage u_ring_west (
    .clk      (mesh_clk),
    .data_in  (ring_in_data),
    .side_in  (ring_in_side),
    .data_out (ring_mid_data),
    .side_out (ring_mid_side)
  );

  sf_ring_stage u_ring_east (
    .clk      (mesh_clk),
    .data_in  (ring_mid_data),
    .side_in  (ring_mid_side),
    .data_out (ring_out_data),
    .side_out (ring_out_side)
  );

  // mesh channels
  sf_ingress u_ingress (
    .clk                    (mesh_clk),
    .reset                  (reset),
    .scan_en                (shift_enable),
    .slice_id               (slice_id),
    .req_valid              (req_valid),
    .req_flit               (req_flit),
    .req_credit             (req_credit),
    .srsp_valid             (srsp_valid),
    .srsp_flit              (srsp_flit),
    .srsp_credit            (srsp_credit),
    .req_head_valid         (req_head_valid),
    .req_head_opcode        (req_head_opcode),
    .req_head_core          (req_head_core),
    .req_head_tag           (req_head_tag),
    .req_head_line          (req_head_line),
    .req_head_bank_valid    (req_head_bank_valid),
    .req_head_bank_line     (req_head_bank_line),
    .req_head_parity_error  (req_head_parity_error),
    .req_head_bad_opcode    (req_head_bad_opcode),
    .req_head_misrouted     (req_head_misrouted),
    .req_pop                (req_pop),
    .srsp_head_valid        (srsp_head_valid),
    .srsp_head_kind         (srsp_head_kind),
    .srsp_head_core         (srsp_head_core),
    .srsp_head_id           (srsp_head_id),
    .srsp_head_parity_error (srsp_head_parity_error),
    .overrun                (ingress_overrun)
  );

  sf_egress u_egress (
    .clk           (mesh_clk),
    .reset         (reset),
    .credit_reset  (~mesh_rst_n_sync),
    .scan_en       (shift_enable),
    .w_snp_valid   (w_snp_valid),
    .w_snp_payload (w_snp_payload),
    .w_cmp_valid   (w_cmp_valid),
    .w_cmp_payload (w_cmp_payload),
    .t_cmp_valid   (t_cmp_valid),
    .t_cmp_flit    (t_cmp_flit),
    .snp_queued    (snp_queued),
    .cmp_queued    (cmp_queued),
    .snp_valid     (snp_valid),
    .snp_flit      (snp_flit),
    .snp_credit    (snp_credit),
    .cmp_valid     (cmp_valid),
    .cmp_flit      (cmp_flit),
    .cmp_credit    (cmp_credit),
    .overrun       (egress_overrun)
  );

  // conflict and recall engine
  sf_txn_table #(
    .TXN_ENTRIES    (TXN_ENTRIES),
    .RECALL_ENTRIES (RECALL_ENTRIES)
  ) u_txn_table (
    .clk                    (mesh_clk),
    .reset                  (reset),
    .scan_en                (shift_enable),
    .slice_id               (slice_id),
    .req_head_valid         (req_head_valid),
    .req_head_opcode        (req_head_opcode),
    .req_head_core          (req_head_core),
    .req_head_tag           (req_head_tag),
    .req_head_line          (req_head_line[45:6]),
    .req_head_bank_valid    (req_head_bank_valid),
    .req_head_bank_line     (req_head_bank_line),
    .req_head_parity_error  (req_head_parity_error),
    .req_head_bad_opcode    (req_head_bad_opcode),
    .req_head_misrouted     (req_head_misrouted),
    .req_pop                (req_pop),
    .srsp_head_valid        (srsp_head_valid),
    .srsp_head_kind         (srsp_head_kind),
    .srsp_head_id           (srsp_head_id),
    .srsp_head_parity_error (srsp_head_parity_error),
    .entry_ready            (entry_ready),
    .entry_line             (entry_line),
    .entry_opcode           (entry_opcode),
    .entry_core             (entry_core),
    .entry_replayed         (entry_replayed),
    .entry_alloc            (entry_alloc),
    .issue_valid            (issue_valid),
    .issue_id               (issue_id),
    .completion_room        (completion_room),
    .send_pending           (send_pending),
    .t_cmp_valid            (t_cmp_valid),
    .t_cmp_flit             (t_cmp_flit),
    .l_valid                (op_l_valid),
    .l_bank                 (op_l.bank),
    .l_set                  (op_l.set),
    .l_way_tag              (l_way_tag),
    .u_request              (op_u_valid & op_u.request),
    .u_bank                 (op_u.bank),
    .u_set                  (op_u.set),
    .u_tag                  (op_u.tag),
    .u_id                   (op_u.id),
    .u_wait                 (|wait_pass),
    .u_all_busy             (|all_ways_busy),
    .u_way_tag              (u_way_tag),
    .u_way_busy             (way_busy),
    .recall_available       (recall_available),
    .recall_index           (recall_index),
    .u_recall_alloc         (|recall_alloc),
    .u_recall_line          (recall_line[0] | recall_line[1]),
    .w_request              (op_w_valid & op_w.request),
    .w_id                   (op_w.id),
    .w_result               (pass_result[op_w.bank]),
    .w_count                (result_count[op_w.bank]),
    .w_data                 (result_data[op_w.bank]),
    .w_tags                 (result_tags[op_w.bank]),
    .w_recall               (|recall_count_valid),
    .w_recall_index         (recall_count_index[op_w.bank]),
    .w_txn_tag              (w_txn_tag),
    .req_accepted           (req_accepted),
    .err_parity             (err_parity),
    .err_opcode             (err_opcode),
    .err_slice              (err_slice),
    .err_unexpected         (err_unexpected)
  );

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      l_way_tag[w]    = read_tag[op_l.bank][w];
      u_way_tag[0][w] = way_l[0][w][30:0];
      u_way_tag[1][w] = way_l[1][w][30:0];
    end
  end

  // issue
  sf_arbiter #(
    .TXN_ENTRIES (TXN_ENTRIES)
  ) u_arbiter (
    .clk              (mesh_clk),
    .reset            (reset),
    .scan_en          (shift_enable),
    .entry_ready      (entry_ready),
    .entry_line       (entry_line),
    .entry_opcode     (entry_opcode),
    .entry_core       (entry_core),
    .entry_replayed   (entry_replayed),
    .entry_alloc      (entry_alloc),
    .alloc_line       (req_head_line[14:6]),
    .issue_valid      (issue_valid),
    .issue_id         (issue_id),
    .entry_cmd_valid  (entry_cmd_valid),
    .entry_cmd_clear  (entry_cmd_clear),
    .entry_cmd_bank   (entry_cmd_bank),
    .entry_cmd_set    (entry_cmd_set),
    .entry_cmd_way    (entry_cmd_way),
    .entry_cmd_issued (entry_cmd_issued),
    .snp_queued       (snp_queued),
    .cmp_queued       (cmp_queued),
    .send_pending     (send_pending),
    .completion_room  (completion_room),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_set         (read_set),
    .op_l_valid       (op_l_valid),
    .op_u_valid       (op_u_valid),
    .op_w_valid       (op_w_valid),
    .op_l             (op_l),
    .op_u             (op_u),
    .op_w             (op_w)
  );

  // banks
  sf_lookup u_lookup0 (
    .clk          (mesh_clk),
    .reset        (reset),
    .scan_en      (shift_enable),
    .init_active  (init_active & mesh_rst_n_sync),
    .init_row     (init_row),
    .read_enable  (read_valid & ~read_bank),
    .read_set     (read_set),
    .write_enable (write_enable[0]),
    .write_set    (write_set[0]),
    .write_row    (write_row[0]),
    .lookup_valid (op_l_valid & ~op_l.bank),
    .lookup_tag   (op_l.tag),
    .read_tag     (read_tag[0]),
    .way_l        (way_l[0]),
    .syndrome_l   (syndrome_l[0]),
    .parity_l     (parity_l[0]),
    .hit_l        (hit_l[0]),
    .hit_way_l    (hit_way_l[0]),
    .any_hit_l    (any_hit_l[0])
  );

  sf_lookup u_lookup1 (
    .clk          (mesh_clk),
    .reset        (reset),
    .scan_en      (shift_enable),
    .init_active  (init_active & mesh_rst_n_sync),
    .init_row     (init_row),
    .read_enable  (read_valid & read_bank),
    .read_set     (read_set),
    .write_enable (write_enable[1]),
    .write_set    (write_set[1]),
    .write_row    (write_row[1]),
    .lookup_valid (op_l_valid & op_l.bank),
    .lookup_tag   (op_l.tag),
    .read_tag     (read_tag[1]),
    .way_l        (way_l[1]),
    .syndrome_l   (syndrome_l[1]),
    .parity_l     (parity_l[1]),
    .hit_l        (hit_l[1]),
    .hit_way_l    (hit_way_l[1]),
    .any_hit_l    (any_hit_l[1])
  );

  sf_update #(
    .BANK (1'b0)
  ) u_update0 (
    .clk                (mesh_clk),
    .reset              (reset),
    .scan_en            (shift_enable),
    .slice_id           (slice_id),
    .op_l_valid         (op_l_valid),
    .op_l               (op_l),
    .way_l              (way_l[0]),
    .syndrome_l         (syndrome_l[0]),
    .parity_l           (parity_l[0]),
    .hit_l              (hit_l[0]),
    .hit_way_l          (hit_way_l[0]),
    .any_hit_l          (any_hit_l[0]),
    .way_busy           (way_busy[0]),
    .recall_available   (recall_available),
    .recall_index       (recall_index),
    .recall_alloc       (recall_alloc[0]),
    .recall_line        (recall_line[0]),
    .wait_pass          (wait_pass[0]),
    .all_ways_busy      (all_ways_busy[0]),
    .op_w_valid         (op_w_valid),
    .op_w               (op_w),
    .w_txn_tag          (w_txn_tag),
    .write_enable       (write_enable[0]),
    .write_set          (write_set[0]),
    .write_row          (write_row[0]),
    .snp_valid          (snp_valid_bank[0]),
    .snp_payload        (snp_payload_bank[0]),
    .cmp_valid          (cmp_valid_bank[0]),
    .cmp_payload        (cmp_payload_bank[0]),
    .pass_result        (pass_result[0]),
    .result_count       (result_count[0]),
    .result_data        (result_data[0]),
    .result_tags        (result_tags[0]),
    .recall_count_valid (recall_count_valid[0]),
    .recall_count_index (recall_count_index[0]),
    .err_ce             (err_ce[0]),
    .err_ue             (err_ue[0]),
    .err_poison_miss    (err_poison_miss[0]),
    .err_way            (err_way[0]),
    .entry_cmd_done     (entry_cmd_done[0]),
    .entry_read_data    (entry_read_data[0]),
    .inject_armed       (inject_armed),
    .inject_bank        (inject_bank),
    .inject_two         (inject_two[0]),
    .inject_position    (inject_position[0]),
    .inject_other       (inject_other[0]),
    .inject_done        (inject_done[0])
  );

  sf_update #(
    .BANK (1'b1)
  ) u_update1 (
    .clk                (mesh_clk),
    .reset              (reset),
    .scan_en            (shift_enable),
    .slice_id           (slice_id),
    .op_l_valid         (op_l_valid),
    .op_l               (op_l),
    .way_l              (way_l[1]),
    .syndrome_l         (syndrome_l[1]),
    .parity_l           (parity_l[1]),
    .hit_l              (hit_l[1]),
    .hit_way_l          (hit_way_l[1]),
    .any_hit_l          (any_hit_l[1]),
    .way_busy           (way_busy[1]),
    .recall_available   (recall_available),
    .recall_index       (recall_index),
    .recall_alloc       (recall_alloc[1]),
    .recall_line        (recall_line[1]),
    .wait_pass          (wait_pass[1]),
    .all_ways_busy      (all_ways_busy[1]),
    .op_w_valid         (op_w_valid),
    .op_w               (op_w),
    .w_txn_tag          (w_txn_tag),
    .write_enable       (write_enable[1]),
    .write_set          (write_set[1]),
    .write_row          (write_row[1]),
    .snp_valid          (snp_valid_bank[1]),
    .snp_payload        (snp_payload_bank[1]),
    .cmp_valid          (cmp_valid_bank[1]),
    .cmp_payload        (cmp_payload_bank[1]),
    .pass_result        (pass_result[1]),
    .result_count       (result_count[1]),
    .result_data        (result_data[1]),
    .result_tags        (result_tags[1]),
    .recall_count_valid (recall_count_valid[1]),
    .recall_count_index (recall_count_index[1]),
    .err_ce             (err_ce[1]),
    .err_ue             (err_ue[1]),
    .err_poison_miss    (err_poison_miss[1]),
    .err_way            (err_way[1]),
    .entry_cmd_done     (entry_cmd_done[1]),
    .entry_read_data    (entry_read_data[1]),
    .inject_armed       (inject_armed),
    .inject_bank        (inject_bank),
    .inject_two         (inject_two[1]),
    .inject_position    (inject_position[1]),
    .inject_other       (inject_other[1]),
    .inject_done        (inject_done[1])
  );

  // W of one bank at a time
  assign w_snp_valid   = |snp_valid_bank;
  assign w_snp_payload = snp_payload_bank[op_w.bank];
  assign w_cmp_valid   = |cmp_valid_bank;
  assign w_cmp_payload = cmp_payload_bank[op_w.bank];

  // registers and error log
  assign err_event = {|err_poison_miss, ingress_overrun | egress_overrun, err_unexpected,
                      err_slice, err_opcode, err_parity, |err_ue, |err_ce};

  sf_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .mesh_clk         (mesh_clk),
    .mesh_rst_n       (mesh_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (shift_enable),
    .mesh_reset       (reset),
    .slice_id         (slice_id),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hready           (hready),
    .hwdata           (hwdata),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .err_irq          (err_irq),
    .err_event        (err_event),
    .err_ecc_bank     (op_w.bank),
    .err_ecc_set      (op_w.set),
    .err_ecc_way      (err_way[op_w.bank]),
    .req_accepted     (req_accepted),
    .entry_cmd_valid  (entry_cmd_valid),
    .entry_cmd_clear  (entry_cmd_clear),
    .entry_cmd_bank   (entry_cmd_bank),
    .entry_cmd_set    (entry_cmd_set),
    .entry_cmd_way    (entry_cmd_way),
    .entry_cmd_issued (entry_cmd_issued),
    .entry_cmd_done   (|entry_cmd_done),
    .entry_read_data  (entry_read_data[entry_cmd_done[1]]),
    .inject_armed     (inject_armed),
    .inject_bank      (inject_bank),
    .inject_two       (inject_two),
    .inject_position  (inject_position),
    .inject_other     (inject_other),
    .inject_done      (|inject_done)
  );

  // scan outputs, held low outside scan mode
  scan_gate u_scan_gate0 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[0])
  );

  scan_gate u_scan_gate1 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[1])
  );

  scan_gate u_scan_gate2 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[2])
  );

  scan_gate u_scan_gate3 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[3])
  );

  scan_gate u_scan_gate4 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[4])
  );

  scan_gate u_scan_gate5 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[5])
  );

  scan_gate u_scan_gate6 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[6])
  );

  scan_gate u_scan_gate7 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[7])
  );

  scan_gate u_scan_gate8 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[8])
  );

  scan_gate u_scan_gate9 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[9])
  );

  scan_gate u_scan_gate10 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[10])
  );

  scan_gate u_scan_gate11 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[11])
  );

  scan_gate u_scan_gate12 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[12])
  );

  scan_gate u_scan_gate13 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[13])
  );

  scan_gate u_scan_gate14 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[14])
  );

  scan_gate u_scan_gate15 (
    .scan_mode  (scan_mode),
    .chain_data (1'b0),
    .scan_out   (scan_out[15])
  );

endmodule
