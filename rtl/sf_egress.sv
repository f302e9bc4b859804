module sf_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         credit_reset,
  input  logic         scan_en,

  input  logic         w_snp_valid,
  input  logic [127:0] w_snp_payload,
  input  logic         w_cmp_valid,
  input  logic [63:0]  w_cmp_payload,
  input  logic         t_cmp_valid,
  input  logic [71:0]  t_cmp_flit,

  output logic [2:0]   snp_queued,
  output logic [2:0]   cmp_queued,

  output logic         snp_valid,
  output logic [143:0] snp_flit,
  input  logic         snp_credit,

  output logic         cmp_valid,
  output logic [71:0]  cmp_flit,
  input  logic         cmp_credit,

  output logic         overrun
);

  localparam int DEPTH = 4;
  localparam logic [3:0] CREDIT_MAX = 4'd15;

  function automatic logic [15:0] snp_parity(input logic [127:0] payload);
    for (int i = 0; i < 16; i++) begin
      snp_parity[i] = ^payload[8 * i +: 8];
    end
  endfunction

  function automatic logic [7:0] cmp_parity(input logic [63:0] payload);
    for (int i = 0; i < 8; i++) begin
      cmp_parity[i] = ^payload[8 * i +: 8];
    end
  endfunction

  // snoop queue
  logic [127:0] snp_entry_data [DEPTH];
  logic [2:0]   snp_count_q;
  logic [1:0]   snp_head_q;
  logic [1:0]   snp_tail_q;
  logic [3:0]   snp_credits_q;

  logic         snp_queue_busy;
  logic         snp_send;
  logic         snp_dequeue;
  logic         snp_enqueue;
  logic [2:0]   snp_count_next;
  logic [127:0] snp_payload;
  logic         snp_credit_dropped;

  assign snp_queue_busy = snp_count_q != 3'd0;
  assign snp_send = (snp_credits_q != 4'd0) & (snp_queue_busy | w_snp_valid);
  assign snp_dequeue = snp_send & snp_queue_busy;
  assign snp_enqueue = w_snp_valid & !(snp_send & !snp_queue_busy);
  assign snp_count_next = snp_count_q + 3'(snp_enqueue) - 3'(snp_dequeue);
  assign snp_payload = snp_queue_busy ? snp_entry_data[snp_head_q] : w_snp_payload;
  assign snp_credit_dropped = snp_credit & (snp_credits_q == CREDIT_MAX) & !snp_send;

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_count_q <= 3'd0;
      snp_head_q <= 2'd0;
      snp_tail_q <= 2'd0;
    end else begin
      snp_count_q <= snp_count_next;
      snp_head_q <= snp_head_q + 2'(snp_dequeue);
      snp_tail_q <= snp_tail_q + 2'(snp_enqueue);
    end
  end

  // the router may return credits while the directory is cleared, so the credit counters leave
  // reset with the synchronized mesh reset and not at the end of the initialization
  always_ff @(posedge clk) begin
    if (credit_reset) begin
      snp_credits_q <= 4'd0;
    end else begin
      snp_credits_q <= snp_credits_q + 4'(snp_credit & !snp_credit_dropped) - 4'(snp_send);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_snp_entry
    logic         entry_clk;
    logic         entry_write;
    logic [127:0] entry_q;

    assign entry_write = snp_enqueue & (snp_tail_q == 2'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= w_snp_payload;
    end

    assign snp_entry_data[entry] = entry_q;
  end

  // snoop output register
  logic         snp_out_clk;
  logic         snp_valid_q;
  logic [143:0] snp_flit_q;

  clock_gate u_snp_out_gate (
    .clk         (clk),
    .enable      (snp_send | reset),
    .test_enable (scan_en),
    .gated_clk   (snp_out_clk)
  );

  always_ff @(posedge snp_out_clk) begin
    if (reset) begin
      snp_flit_q <= '0;
    end else begin
      snp_flit_q <= {snp_parity(snp_payload), snp_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_valid_q <= 1'b0;
    end else begin
      snp_valid_q <= snp_send;
    end
  end

  assign snp_valid = snp_valid_q;
  assign snp_flit = snp_flit_q;
  assign snp_queued = snp_count_q;

  // completion queue
  // W and the table can both deliver a completion in one cycle, and the one from W is older
  // the queue holds whole flits, because the table's flit brings its own parity
  logic [71:0] cmp_entry_data [DEPTH];
  logic [2:0]  cmp_count_q;
  logic [1:0]  cmp_head_q;
  logic [1:0]  cmp_tail_q;
  logic [3:0]  cmp_credits_q;

  logic        cmp_queue_busy;
  logic        cmp_send;
  logic        cmp_bypass;
  logic        cmp_dequeue;
  logic        w_cmp_enqueue;
  logic        t_cmp_enqueue;
  logic [1:0]  t_cmp_slot;
  logic [2:0]  cmp_count_next;
  logic [71:0] w_cmp_flit;
  logic [71:0] cmp_next_flit;
  logic        cmp_credit_dropped;

  assign cmp_queue_busy = cmp_count_q != 3'd0;
  assign cmp_send = (cmp_credits_q != 4'd0) & (cmp_queue_busy | w_cmp_valid | t_cmp_valid);
  assign cmp_bypass = cmp_send & !cmp_queue_busy;
  assign cmp_dequeue = cmp_send & cmp_queue_busy;
  assign w_cmp_enqueue = w_cmp_valid & !cmp_bypass;
  assign t_cmp_enqueue = t_cmp_valid & !(cmp_bypass & !w_cmp_valid);
  assign t_cmp_slot = cmp_tail_q + 2'(w_cmp_enqueue);
  assign cmp_count_next = cmp_count_q + 3'(w_cmp_enqueue) + 3'(t_cmp_enqueue) - 3'(cmp_dequeue);
  assign cmp_credit_dropped = cmp_credit & (cmp_credits_q == CREDIT_MAX) & !cmp_send;

  assign w_cmp_flit = {cmp_parity(w_cmp_payload), w_cmp_payload};

  always_comb begin
    if (cmp_queue_busy) begin
      cmp_next_flit = cmp_entry_data[cmp_head_q];
    end else if (w_cmp_valid) begin
      cmp_next_flit = w_cmp_flit;
    end else begin
      cmp_next_flit = t_cmp_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_count_q <= 3'd0;
      cmp_head_q <= 2'd0;
      cmp_tail_q <= 2'd0;
    end else begin
      cmp_count_q <= cmp_count_next;
      cmp_head_q <= cmp_head_q + 2'(cmp_dequeue);
      cmp_tail_q <= t_cmp_slot + 2'(t_cmp_enqueue);
    end
  end

  always_ff @(posedge clk) begin
    if (credit_reset) begin
      cmp_credits_q <= 4'd0;
    end else begin
      cmp_credits_q <= cmp_credits_q + 4'(cmp_credit & !cmp_credit_dropped) - 4'(cmp_send);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_cmp_entry
    logic        entry_clk;
    logic        entry_from_w;
    logic        entry_from_t;
    logic [71:0] entry_q;

    assign entry_from_w = w_cmp_enqueue & (cmp_tail_q == 2'(entry));
    assign entry_from_t = t_cmp_enqueue & (t_cmp_slot == 2'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_from_w | entry_from_t),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_from_w) begin
        entry_q <= w_cmp_flit;
      end else begin
        entry_q <= t_cmp_flit;
      end
    end

    assign cmp_entry_data[entry] = entry_q;
  end

  // completion output register
  logic        cmp_out_clk;
  logic        cmp_valid_q;
  logic [71:0] cmp_flit_q;

  clock_gate u_cmp_out_gate (
    .clk         (clk),
    .enable      (cmp_send | reset),
    .test_enable (scan_en),
    .gated_clk   (cmp_out_clk)
  );

  always_ff @(posedge cmp_out_clk) begin
    if (reset) begin
      cmp_flit_q <= '0;
    end else begin
      cmp_flit_q <= cmp_next_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_valid_q <= 1'b0;
    end else begin
      cmp_valid_q <= cmp_send;
    end
  end

  assign cmp_valid = cmp_valid_q;
  assign cmp_flit = cmp_flit_q;
  assign cmp_queued = cmp_count_q;

  // credit overrun, in the cycle of the ignored pulse
  assign overrun = (snp_credit_dropped | cmp_credit_dropped) & !reset;

  // nothing is sent while the directory is cleared, however many credits are held
  assert property (@(posedge clk) credit_reset || !reset || !(snp_send || cmp_send));

  // issue reserves a slot for every flit, and a queue must never overflow
  assert property (@(posedge clk) reset || snp_count_next <= 3'(DEPTH));
  assert property (@(posedge clk) reset || cmp_count_next <= 3'(DEPTH));

endmodule
