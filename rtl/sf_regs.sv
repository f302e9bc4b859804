module sf_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        mesh_reset,
  input  logic [5:0]  slice_id,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        err_irq,

  input  logic [7:0]  err_event,
  input  logic        err_ecc_bank,
  input  logic [7:0]  err_ecc_set,
  input  logic [2:0]  err_ecc_way,
  input  logic        req_accepted,

  output logic        entry_cmd_valid,
  output logic        entry_cmd_clear,
  output logic        entry_cmd_bank,
  output logic [7:0]  entry_cmd_set,
  output logic [2:0]  entry_cmd_way,
  input  logic        entry_cmd_issued,
  input  logic        entry_cmd_done,
  input  logic [63:0] entry_read_data,

  output logic        inject_armed,
  output logic        inject_bank,
  output logic [1:0]      inject_two,
  output logic [1:0][8:0] inject_position,
  output logic [1:0]      inject_other,
  input  logic        inject_done
);

  // mesh reset on hclk
  logic hclk_mesh_rst_n;
  logic crossing_reset;

  reset_sync u_hclk_mesh_reset_sync (
    .clk       (hclk),
    .rst_n_in  (mesh_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_mesh_rst_n)
  );

  assign crossing_reset = !hclk_mesh_rst_n;

  // fabric side of the crossings
  logic        fabric_reg_request;
  logic [1:0]  fabric_reg_index;
  logic        fabric_reg_write;
  logic [7:0]  fabric_reg_write_data;
  logic        fabric_entry_request;
  logic        fabric_entry_clear;
  logic        fabric_entry_bank;
  logic [7:0]  fabric_entry_set;
  logic [2:0]  fabric_entry_way;
  logic        fabric_inject_request;
  logic        fabric_inject_bank;
  logic        fabric_inject_two;
  logic [8:0]  fabric_inject_position;
  logic        fabric_inject_other;

  // mesh side of the crossings
  logic        mesh_reg_acknowledge;
  logic [31:0] mesh_reg_read_data;
  logic        mesh_entry_acknowledge;
  logic [63:0] mesh_entry_data;
  logic        mesh_inject_acknowledge;
  logic        mesh_ready;
  logic        mesh_err_pending;
  logic        mesh_err_action;

  // synchronized levels
  logic        synced_reg_request;
  logic        synced_entry_request;
  logic        synced_inject_request;
  logic        synced_reg_acknowledge;
  logic        synced_entry_acknowledge;
  logic        synced_inject_acknowledge;
  logic        synced_mesh_ready;
  logic        synced_err_pending;
  logic        synced_err_action;

  sf_regs_fabric u_fabric (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .crossing_reset     (crossing_reset),
    .scan_en            (scan_en),
    .slice_id           (slice_id),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans_active      (htrans[1]),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .err_irq            (err_irq),
    .mesh_ready         (synced_mesh_ready),
    .err_pending        (synced_err_pending),
    .err_action         (synced_err_action),
    .reg_request        (fabric_reg_request),
    .reg_index          (fabric_reg_index),
    .reg_write          (fabric_reg_write),
    .reg_write_data     (fabric_reg_write_data),
    .reg_acknowledge    (synced_reg_acknowledge),
    .reg_read_data      (mesh_reg_read_data),
    .entry_request      (fabric_entry_request),
    .entry_clear        (fabric_entry_clear),
    .entry_bank         (fabric_entry_bank),
    .entry_set          (fabric_entry_set),
    .entry_way          (fabric_entry_way),
    .entry_acknowledge  (synced_entry_acknowledge),
    .entry_data         (mesh_entry_data),
    .inject_request     (fabric_inject_request),
    .inject_bank        (fabric_inject_bank),
    .inject_two         (fabric_inject_two),
    .inject_position    (fabric_inject_position),
    .inject_other       (fabric_inject_other),
    .inject_acknowledge (synced_inject_acknowledge)
  );

  sf_regs_mesh u_mesh (
    .clk                    (mesh_clk),
    .reset                  (mesh_reset),
    .scan_en                (scan_en),
    .reg_request            (synced_reg_request),
    .fabric_reg_index       (fabric_reg_index),
    .fabric_reg_write       (fabric_reg_write),
    .fabric_reg_write_data  (fabric_reg_write_data),
    .reg_acknowledge        (mesh_reg_acknowledge),
    .reg_read_data          (mesh_reg_read_data),
    .entry_request          (synced_entry_request),
    .fabric_entry_clear     (fabric_entry_clear),
    .fabric_entry_bank      (fabric_entry_bank),
    .fabric_entry_set       (fabric_entry_set),
    .fabric_entry_way       (fabric_entry_way),
    .entry_acknowledge      (mesh_entry_acknowledge),
    .entry_data             (mesh_entry_data),
    .inject_request         (synced_inject_request),
    .fabric_inject_bank     (fabric_inject_bank),
    .fabric_inject_two      (fabric_inject_two),
    .fabric_inject_position (fabric_inject_position),
    .fabric_inject_other    (fabric_inject_other),
    .inject_acknowledge     (mesh_inject_acknowledge),
    .mesh_ready             (mesh_ready),
    .err_pending            (mesh_err_pending),
    .err_action             (mesh_err_action),
    .err_event              (err_event),
    .err_ecc_bank           (err_ecc_bank),
    .err_ecc_set            (err_ecc_set),
    .err_ecc_way            (err_ecc_way),
    .req_accepted           (req_accepted),
    .entry_cmd_valid        (entry_cmd_valid),
    .entry_cmd_clear        (entry_cmd_clear),
    .entry_cmd_bank         (entry_cmd_bank),
    .entry_cmd_set          (entry_cmd_set),
    .entry_cmd_way          (entry_cmd_way),
    .entry_cmd_issued       (entry_cmd_issued),
    .entry_cmd_done         (entry_cmd_done),
    .entry_read_data        (entry_read_data),
    .inject_armed           (inject_armed),
    .inject_bank            (inject_bank),
    .inject_two             (inject_two),
    .inject_position        (inject_position),
    .inject_other           (inject_other),
    .inject_done            (inject_done)
  );

  // hclk to mesh_clk
  sync_2ff u_sync_reg_request (
    .clk   (mesh_clk),
    .reset (mesh_reset),
    .d     (fabric_reg_request),
    .q     (synced_reg_request)
  );

  sync_2ff u_sync_entry_request (
    .clk   (mesh_clk),
    .reset (mesh_reset),
    .d     (fabric_entry_request),
    .q     (synced_entry_request)
  );

  sync_2ff u_sync_inject_request (
    .clk   (mesh_clk),
    .reset (mesh_reset),
    .d     (fabric_inject_request),
    .q     (synced_inject_request)
  );

  // mesh_clk to hclk
  sync_2ff u_sync_reg_acknowledge (
    .clk   (hclk),
    .reset (crossing_reset),
    .d     (mesh_reg_acknowledge),
    .q     (synced_reg_acknowledge)
  );

  sync_2ff u_sync_entry_acknowledge (
    .clk   (hclk),
    .reset (crossing_reset),
    .d     (mesh_entry_acknowledge),
    .q     (synced_entry_acknowledge)
  );

  sync_2ff u_sync_inject_acknowledge (
    .clk   (hclk),
    .reset (crossing_reset),
    .d     (mesh_inject_acknowledge),
    .q     (synced_inject_acknowledge)
  );

  sync_2ff u_sync_mesh_ready (
    .clk   (hclk),
    .reset (crossing_reset),
    .d     (mesh_ready),
    .q     (synced_mesh_ready)
  );

  sync_2ff u_sync_err_pending (
    .clk   (hclk),
    .reset (crossing_reset),
    .d     (mesh_err_pending),
    .q     (synced_err_pending)
  );

  sync_2ff u_sync_err_action (
    .clk   (hclk),
    .reset (crossing_reset),
    .d     (mesh_err_action),
    .q     (synced_err_action)
  );

endmodule
