module sf_regs_mesh (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_request,
  input  logic [1:0]  fabric_reg_index,
  input  logic        fabric_reg_write,
  input  logic [7:0]  fabric_reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,

  input  logic        entry_request,
  input  logic        fabric_entry_clear,
  input  logic        fabric_entry_bank,
  input  logic [7:0]  fabric_entry_set,
  input  logic [2:0]  fabric_entry_way,
  output logic        entry_acknowledge,
  output logic [63:0] entry_data,

  input  logic        inject_request,
  input  logic        fabric_inject_bank,
  input  logic        fabric_inject_two,
  input  logic [8:0]  fabric_inject_position,
  input  logic        fabric_inject_other,
  output logic        inject_acknowledge,

  output logic        mesh_ready,
  output logic        err_pending,
  output logic        err_action,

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

  localparam logic [1:0] INDEX_ERR_FLAGS = 2'd0;
  localparam logic [1:0] INDEX_ERR_COUNT = 2'd1;
  localparam logic [1:0] INDEX_ERR_FIRST = 2'd2;
  localparam logic [1:0] INDEX_REQ_COUNT = 2'd3;
  localparam logic [15:0] COUNT_MAX = 16'hffff;

  typedef struct packed {
    logic [2:0] way;
    logic [7:0] set;
    logic       bank;
    logic [2:0] flag;
    logic       overflow;
    logic       valid;
  } first_error_t;

  // register access handshake
  // held data from the fabric is copied when the synchronized request rises and used from the copy
  logic       reg_capture;
  logic       reg_pending_q;
  logic       reg_acknowledge_q;
  logic [1:0] reg_index_q;
  logic       reg_write_q;
  logic [7:0] reg_write_data_q;

  assign reg_capture = reg_request & !reg_acknowledge_q & !reg_pending_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_pending_q <= 1'b0;
      reg_acknowledge_q <= 1'b0;
      reg_index_q <= 2'd0;
      reg_write_q <= 1'b0;
      reg_write_data_q <= 8'd0;
    end else if (reg_capture) begin
      reg_pending_q <= 1'b1;
      reg_index_q <= fabric_reg_index;
      reg_write_q <= fabric_reg_write;
      reg_write_data_q <= fabric_reg_write_data;
    end else if (reg_pending_q) begin
      reg_pending_q <= 1'b0;
      reg_acknowledge_q <= 1'b1;
    end else if (!reg_request) begin
      reg_acknowledge_q <= 1'b0;
    end
  end

  assign reg_acknowledge = reg_acknowledge_q;

  logic write_flags;
  logic write_count;
  logic write_first;
  logic write_requests;

  assign write_flags = reg_pending_q & reg_write_q & (reg_index_q == INDEX_ERR_FLAGS);
  assign write_count = reg_pending_q & reg_write_q & (reg_index_q == INDEX_ERR_COUNT);
  assign write_first = reg_pending_q & reg_write_q & (reg_index_q == INDEX_ERR_FIRST);
  assign write_requests = reg_pending_q & reg_write_q & (reg_index_q == INDEX_REQ_COUNT);

  // event inputs
  logic [7:0] event_q;
  logic       ecc_bank_q;
  logic [7:0] ecc_set_q;
  logic [2:0] ecc_way_q;
  logic       accepted_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= 8'd0;
      ecc_bank_q <= 1'b0;
      ecc_set_q <= 8'd0;
      ecc_way_q <= 3'd0;
      accepted_q <= 1'b0;
    end else begin
      event_q <= err_event;
      ecc_bank_q <= err_ecc_bank;
      ecc_set_q <= err_ecc_set;
      ecc_way_q <= err_ecc_way;
      accepted_q <= req_accepted;
    end
  end

  // error registers
  // a write takes effect before the events of its own cycle
  logic [7:0]   flags_q;
  logic [15:0]  corrected_count_q;
  logic [15:0]  uncorrected_count_q;
  first_error_t first_q;
  logic [31:0]  request_count_q;

  logic [7:0]   flags_next;
  logic [15:0]  corrected_base;
  logic [15:0]  uncorrected_base;
  first_error_t first_base;
  first_error_t first_next;
  logic [31:0]  request_base;
  logic [2:0]   lowest_flag;
  logic         action_event;
  logic         first_load;

  assign flags_next = (flags_q & ~({8{write_flags}} & reg_write_data_q)) | event_q;
  assign corrected_base = write_count ? 16'd0 : corrected_count_q;
  assign uncorrected_base = write_count ? 16'd0 : uncorrected_count_q;
  assign first_base = write_first ? '0 : first_q;
  assign request_base = write_requests ? 32'd0 : request_count_q;

  // CE ranks below every other flag, so it is chosen only when it is alone
  always_comb begin
    lowest_flag = 3'd0;
    for (int i = 7; i >= 1; i--) begin
      if (event_q[i]) begin
        lowest_flag = 3'(i);
      end
    end
  end

  assign action_event = |event_q[7:1];

  // a record holding a CE is replaced by the first later error that needs action
  assign first_load = (event_q != 8'd0) & (first_base.flag == 3'd0) & (!first_base.valid | action_event);

  always_comb begin
    first_next = first_base;
    if (event_q != 8'd0) begin
      first_next.overflow = first_base.valid;
    end
    if (first_load) begin
      first_next.valid = 1'b1;
      first_next.flag = lowest_flag;
      first_next.bank = 1'b0;
      first_next.set = 8'd0;
      first_next.way = 3'd0;
      // the location is kept for ECC errors only
      if (lowest_flag[2:1] == 2'd0) begin
        first_next.bank = ecc_bank_q;
        first_next.set = ecc_set_q;
        first_next.way = ecc_way_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flags_q <= 8'd0;
      corrected_count_q <= 16'd0;
      uncorrected_count_q <= 16'd0;
      first_q <= '0;
      request_count_q <= 32'd0;
    end else begin
      flags_q <= flags_next;
      corrected_count_q <= corrected_base + 16'((corrected_base != COUNT_MAX) & event_q[0]);
      uncorrected_count_q <= uncorrected_base + 16'((uncorrected_base != COUNT_MAX) & event_q[1]);
      first_q <= first_next;
      request_count_q <= request_base + 32'(accepted_q);
    end
  end

  // read data, held while acknowledged
  logic        read_clk;
  logic [31:0] read_data_q;
  logic [31:0] read_value;

  always_comb begin
    case (reg_index_q)
      INDEX_ERR_FLAGS: read_value = {24'd0, flags_q};
      INDEX_ERR_COUNT: read_value = {uncorrected_count_q, corrected_count_q};
      INDEX_ERR_FIRST: read_value = {15'd0, first_q};
      default: read_value = request_count_q;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((reg_pending_q & !reg_write_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= read_value;
    end
  end

  assign reg_read_data = read_data_q;

  // status levels for the fabric domain
  logic mesh_ready_q;
  logic err_pending_q;
  logic err_action_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      mesh_ready_q <= 1'b0;
      err_pending_q <= 1'b0;
      err_action_q <= 1'b0;
    end else begin
      mesh_ready_q <= 1'b1;
      err_pending_q <= |flags_next;
      err_action_q <= |flags_next[7:1];
    end
  end

  assign mesh_ready = mesh_ready_q;
  assign err_pending = err_pending_q;
  assign err_action = err_action_q;

  // entry command
  logic       entry_capture;
  logic       entry_busy_q;
  logic       entry_acknowledge_q;
  logic       entry_cmd_valid_q;
  logic       entry_cmd_clear_q;
  logic       entry_cmd_bank_q;
  logic [7:0] entry_cmd_set_q;
  logic [2:0] entry_cmd_way_q;
  logic       entry_finish;

  assign entry_capture = entry_request & !entry_acknowledge_q & !entry_busy_q;
  assign entry_finish = entry_busy_q & entry_cmd_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_busy_q <= 1'b0;
      entry_acknowledge_q <= 1'b0;
      entry_cmd_valid_q <= 1'b0;
      entry_cmd_clear_q <= 1'b0;
      entry_cmd_bank_q <= 1'b0;
      entry_cmd_set_q <= 8'd0;
      entry_cmd_way_q <= 3'd0;
    end else begin
      if (entry_capture) begin
        entry_busy_q <= 1'b1;
        entry_cmd_valid_q <= 1'b1;
        entry_cmd_clear_q <= fabric_entry_clear;
        entry_cmd_bank_q <= fabric_entry_bank;
        entry_cmd_set_q <= fabric_entry_set;
        entry_cmd_way_q <= fabric_entry_way;
      end else if (entry_cmd_issued) begin
        entry_cmd_valid_q <= 1'b0;
      end
      if (entry_finish) begin
        entry_busy_q <= 1'b0;
        entry_acknowledge_q <= 1'b1;
      end else if (!entry_request) begin
        entry_acknowledge_q <= 1'b0;
      end
    end
  end

  logic        entry_data_clk;
  logic [63:0] entry_data_q;

  clock_gate u_entry_data_gate (
    .clk         (clk),
    .enable      (entry_finish | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_data_clk)
  );

  always_ff @(posedge entry_data_clk) begin
    if (reset) begin
      entry_data_q <= 64'd0;
    end else begin
      entry_data_q <= entry_read_data;
    end
  end

  assign entry_acknowledge = entry_acknowledge_q;
  assign entry_data = entry_data_q;
  assign entry_cmd_valid = entry_cmd_valid_q;
  assign entry_cmd_clear = entry_cmd_clear_q;
  assign entry_cmd_bank = entry_cmd_bank_q;
  assign entry_cmd_set = entry_cmd_set_q;
  assign entry_cmd_way = entry_cmd_way_q;

  // error injection
  logic       inject_capture;
  logic       inject_armed_q;
  logic       inject_acknowledge_q;
  logic       inject_bank_q;

  assign inject_capture = inject_request & !inject_acknowledge_q & !inject_armed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed_q <= 1'b0;
      inject_acknowledge_q <= 1'b0;
      inject_bank_q <= 1'b0;
    end else if (inject_capture) begin
      inject_armed_q <= 1'b1;
      inject_bank_q <= fabric_inject_bank;
    end else if (inject_armed_q && inject_done) begin
      inject_armed_q <= 1'b0;
      inject_acknowledge_q <= 1'b1;
    end else if (!inject_request) begin
      inject_acknowledge_q <= 1'b0;
    end
  end

  // Each bank keeps its own copy of the injected bits, loaded only for that bank, so that the bit decode is
  // placed in the bank's way channels rather than shared by both (run 14, one decode net across both banks).
  for (genvar bank = 0; bank < 2; bank++) begin : g_inject
    logic       two_q;
    logic [8:0] position_q;
    logic       other_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        two_q <= 1'b0;
        position_q <= 9'd0;
        other_q <= 1'b0;
      end else if (inject_capture && fabric_inject_bank == 1'(bank)) begin
        two_q <= fabric_inject_two;
        position_q <= fabric_inject_position;
        other_q <= fabric_inject_other;
      end
    end

    assign inject_two[bank] = two_q;
    assign inject_position[bank] = position_q;
    assign inject_other[bank] = other_q;
  end

  assign inject_acknowledge = inject_acknowledge_q;
  assign inject_armed = inject_armed_q;
  assign inject_bank = inject_bank_q;

  assert property (@(posedge clk) reset || !entry_cmd_issued || entry_cmd_valid_q);

endmodule
