module sf_regs_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        crossing_reset,
  input  logic        scan_en,
  input  logic [5:0]  slice_id,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        err_irq,

  input  logic        mesh_ready,
  input  logic        err_pending,
  input  logic        err_action,

  output logic        reg_request,
  output logic [1:0]  reg_index,
  output logic        reg_write,
  output logic [7:0]  reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data,

  output logic        entry_request,
  output logic        entry_clear,
  output logic        entry_bank,
  output logic [7:0]  entry_set,
  output logic [2:0]  entry_way,
  input  logic        entry_acknowledge,
  input  logic [63:0] entry_data,

  output logic        inject_request,
  output logic        inject_bank,
  output logic        inject_two,
  output logic [8:0]  inject_position,
  output logic        inject_other,
  input  logic        inject_acknowledge
);

  localparam logic [5:0] WORD_CTRL       = 6'd0;
  localparam logic [5:0] WORD_STATUS     = 6'd1;
  localparam logic [5:0] WORD_ERR_FLAGS  = 6'd2;
  localparam logic [5:0] WORD_REQ_COUNT  = 6'd5;
  localparam logic [5:0] WORD_INJECT     = 6'd6;
  localparam logic [5:0] WORD_ENTRY_ADDR = 6'd7;
  localparam logic [5:0] WORD_ENTRY_CMD  = 6'd8;
  localparam logic [5:0] WORD_ENTRY_LO   = 6'd9;
  localparam logic [5:0] WORD_ENTRY_HI   = 6'd10;
  localparam logic [5:0] WORD_ID         = 6'd11;
  localparam logic [15:0] ID_CODE        = 16'h5346;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    MESH_LAUNCH,
    MESH_WAIT
  } state_t;

  logic fabric_reset;

  assign fabric_reset = !hresetn;

  // handshake requests and the data they hold
  logic        reg_request_q;
  logic [1:0]  reg_index_q;
  logic        reg_write_q;
  logic [7:0]  reg_write_data_q;
  logic        entry_request_q;
  logic        entry_clear_q;
  logic [11:0] entry_target_q;
  logic        inject_request_q;
  logic [11:0] inject_target_q;

  // address phase
  logic [5:0] word;
  logic       transfer;
  logic       format_ok;
  logic       word_exists;
  logic       mesh_word;
  logic       command_write;
  logic       mesh_up;
  logic       address_error;

  assign word = haddr[7:2];
  assign format_ok = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign word_exists = word <= WORD_ID;
  assign mesh_word = (word >= WORD_ERR_FLAGS) & (word <= WORD_REQ_COUNT);
  assign command_write = hwrite & ((word == WORD_ENTRY_CMD) | (word == WORD_INJECT));

  // The mesh reset reaches crossing_reset at once but the synchronized ready flag an edge later, and the
  // handshake flops are held clear from the first, so both gate the accesses that act in the mesh domain.
  assign mesh_up = mesh_ready & !crossing_reset;
  assign address_error = !format_ok | !word_exists | ((mesh_word | command_write) & !mesh_up);

  // transfer control
  state_t     state_q;
  state_t     state_next;
  logic       hreadyout_q;
  logic       hresp_q;
  logic       write_pending_q;
  logic [5:0] write_word_q;
  logic [1:0] mesh_index_q;
  logic       mesh_write_q;

  logic       take_transfer;
  logic       fabric_read;
  logic       fabric_write;
  logic       mesh_access;
  logic       reg_launch;
  logic       reg_complete;

  assign transfer = hsel & hready & htrans_active;
  assign take_transfer = transfer & ((state_q == IDLE) | (state_q == ERROR_SECOND));
  assign fabric_read = take_transfer & !address_error & !mesh_word & !hwrite;
  assign fabric_write = take_transfer & !address_error & !mesh_word & hwrite;
  assign mesh_access = take_transfer & !address_error & mesh_word;
  assign reg_launch = (state_q == MESH_LAUNCH) & mesh_ready & !reg_request_q & !reg_acknowledge;
  assign reg_complete = (state_q == MESH_WAIT) & reg_request_q & reg_acknowledge;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE,
      ERROR_SECOND: begin
        if (take_transfer && address_error) begin
          state_next = ERROR_FIRST;
        end else if (mesh_access) begin
          state_next = MESH_LAUNCH;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      MESH_LAUNCH: begin
        if (!mesh_ready) begin
          state_next = ERROR_FIRST;
        end else if (reg_launch) begin
          state_next = MESH_WAIT;
        end
      end
      MESH_WAIT: begin
        // a mesh reset clears the request before it is acknowledged
        if (reg_complete) begin
          state_next = IDLE;
        end else if (!reg_request_q) begin
          state_next = ERROR_FIRST;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_pending_q <= 1'b0;
      write_word_q <= 6'd0;
      mesh_index_q <= 2'd0;
      mesh_write_q <= 1'b0;
    end else begin
      state_q <= state_next;
      hreadyout_q <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      hresp_q <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
      write_pending_q <= fabric_write;
      if (fabric_write) begin
        write_word_q <= word;
      end
      if (mesh_access) begin
        mesh_index_q <= 2'(word - WORD_ERR_FLAGS);
        mesh_write_q <= hwrite;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // fabric registers, written in the data phase
  logic        write_ctrl;
  logic        write_inject;
  logic        write_entry_address;
  logic        write_entry_command;
  logic        inject_armed;
  logic        entry_busy;
  logic        inject_launch;
  logic        entry_launch;
  logic        entry_complete;

  assign write_ctrl = write_pending_q & (write_word_q == WORD_CTRL);
  assign write_inject = write_pending_q & (write_word_q == WORD_INJECT);
  assign write_entry_address = write_pending_q & (write_word_q == WORD_ENTRY_ADDR);
  assign write_entry_command = write_pending_q & (write_word_q == WORD_ENTRY_CMD);
  assign inject_armed = inject_request_q | inject_acknowledge;
  assign entry_busy = entry_request_q | entry_acknowledge;
  assign inject_launch = write_inject & hwdata[0] & !inject_armed;
  assign entry_launch = write_entry_command & (hwdata[0] | hwdata[1]) & !entry_busy;
  assign entry_complete = entry_request_q & entry_acknowledge & !entry_clear_q;

  logic        irq_enable_q;
  logic        ce_irq_mask_q;
  logic [11:0] inject_fields_q;
  logic [11:0] entry_address_q;
  logic        irq_enable_next;
  logic        ce_irq_mask_next;
  logic [11:0] inject_fields_next;
  logic [11:0] entry_address_next;

  assign irq_enable_next = write_ctrl ? hwdata[0] : irq_enable_q;
  assign ce_irq_mask_next = write_ctrl ? hwdata[1] : ce_irq_mask_q;
  assign inject_fields_next = (write_inject & !inject_armed) ? hwdata[12:1] : inject_fields_q;
  assign entry_address_next = write_entry_address ? hwdata[11:0] : entry_address_q;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      irq_enable_q <= 1'b0;
      ce_irq_mask_q <= 1'b0;
      inject_fields_q <= 12'd0;
      entry_address_q <= 12'd0;
    end else begin
      irq_enable_q <= irq_enable_next;
      ce_irq_mask_q <= ce_irq_mask_next;
      inject_fields_q <= inject_fields_next;
      entry_address_q <= entry_address_next;
    end
  end

  // entry read result
  logic        entry_data_clk;
  logic [63:0] entry_data_q;

  clock_gate u_entry_data_gate (
    .clk         (hclk),
    .enable      (entry_complete | fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (entry_data_clk)
  );

  always_ff @(posedge entry_data_clk) begin
    if (fabric_reset) begin
      entry_data_q <= 64'd0;
    end else begin
      entry_data_q <= entry_data;
    end
  end

  // the handshake flops are reset by the mesh reset alone, to avoid a fabric reset dropping a
  // request that the mesh domain may already have seen
  always_ff @(posedge hclk) begin
    if (crossing_reset) begin
      reg_request_q <= 1'b0;
      reg_index_q <= 2'd0;
      reg_write_q <= 1'b0;
      reg_write_data_q <= 8'd0;
    end else if (reg_launch) begin
      reg_request_q <= 1'b1;
      reg_index_q <= mesh_index_q;
      reg_write_q <= mesh_write_q;
      reg_write_data_q <= hwdata[7:0];
    end else if (reg_acknowledge) begin
      reg_request_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (crossing_reset) begin
      entry_request_q <= 1'b0;
      entry_clear_q <= 1'b0;
      entry_target_q <= 12'd0;
    end else if (entry_launch) begin
      entry_request_q <= 1'b1;
      entry_clear_q <= !hwdata[0];
      entry_target_q <= entry_address_q;
    end else if (entry_acknowledge) begin
      entry_request_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (crossing_reset) begin
      inject_request_q <= 1'b0;
      inject_target_q <= 12'd0;
    end else if (inject_launch) begin
      inject_request_q <= 1'b1;
      inject_target_q <= hwdata[12:1];
    end else if (inject_acknowledge) begin
      inject_request_q <= 1'b0;
    end
  end

  assign reg_request = reg_request_q;
  assign reg_index = reg_index_q;
  assign reg_write = reg_write_q;
  assign reg_write_data = reg_write_data_q;
  assign entry_request = entry_request_q;
  assign entry_clear = entry_clear_q;
  assign entry_bank = entry_target_q[0];
  assign entry_set = entry_target_q[8:1];
  assign entry_way = entry_target_q[11:9];
  assign inject_request = inject_request_q;
  assign inject_bank = inject_target_q[0];
  assign inject_two = inject_target_q[1];
  assign inject_position = inject_target_q[10:2];
  assign inject_other = inject_target_q[11];

  // read data
  // reads use the next register values because a read in the data phase of a write must see it
  logic        inject_armed_next;
  logic        entry_busy_next;
  logic [31:0] read_value;

  assign inject_armed_next = inject_launch | inject_armed;
  assign entry_busy_next = entry_launch | entry_busy;

  logic [5:0] slice_id_q;

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_CTRL: begin
        read_value[1:0] = {ce_irq_mask_next, irq_enable_next};
      end
      WORD_STATUS: begin
        read_value[3:0] = {entry_busy_next, inject_armed_next, err_pending, mesh_ready};
      end
      WORD_INJECT: begin
        read_value[12:0] = {inject_fields_next, inject_armed_next};
      end
      WORD_ENTRY_ADDR: begin
        read_value[11:0] = entry_address_next;
      end
      WORD_ENTRY_LO: begin
        read_value = entry_data_q[31:0];
      end
      WORD_ENTRY_HI: begin
        read_value = entry_data_q[63:32];
      end
      WORD_ID: begin
        read_value = {ID_CODE, 10'd0, slice_id_q};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  logic        hrdata_clk;
  logic [31:0] hrdata_q;

  clock_gate u_hrdata_gate (
    .clk         (hclk),
    .enable      (fabric_read | (reg_complete & !reg_write_q) | fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (fabric_reset) begin
      hrdata_q <= 32'd0;
    end else if (fabric_read) begin
      hrdata_q <= read_value;
    end else begin
      hrdata_q <= reg_read_data;
    end
  end

  assign hrdata = hrdata_q;

  // strap and interrupt
  // the mask picks one synchronized level because the two can disagree for an hclk cycle, and a clear
  // mask must behave exactly as a slice without it
  logic err_irq_q;
  logic irq_level;

  assign irq_level = ce_irq_mask_q ? err_action : err_pending;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      slice_id_q <= 6'd0;
      err_irq_q <= 1'b0;
    end else begin
      slice_id_q <= slice_id;
      err_irq_q <= irq_enable_q & irq_level;
    end
  end

  assign err_irq = err_irq_q;

endmodule
