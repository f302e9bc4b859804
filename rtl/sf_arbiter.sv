module sf_arbiter
  import sf_pkg::*;
#(
  parameter int TXN_ENTRIES = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [TXN_ENTRIES-1:0]       entry_ready,
  input  logic [TXN_ENTRIES-1:0][39:0] entry_line,
  input  logic [TXN_ENTRIES-1:0][3:0]  entry_opcode,
  input  logic [TXN_ENTRIES-1:0][5:0]  entry_core,
  input  logic [TXN_ENTRIES-1:0]       entry_replayed,
  input  logic [TXN_ENTRIES-1:0]       entry_alloc,
  input  logic [8:0]                   alloc_line,
  output logic                         issue_valid,
  output logic [4:0]                   issue_id,

  input  logic                         entry_cmd_valid,
  input  logic                         entry_cmd_clear,
  input  logic                         entry_cmd_bank,
  input  logic [7:0]                   entry_cmd_set,
  input  logic [2:0]                   entry_cmd_way,
  output logic                         entry_cmd_issued,

  input  logic [2:0]                   snp_queued,
  input  logic [2:0]                   cmp_queued,
  input  logic                         send_pending,
  output logic                         completion_room,

  output logic                         read_valid,
  output logic                         read_bank,
  output logic [7:0]                   read_set,

  output logic                         op_l_valid,
  output logic                         op_u_valid,
  output logic                         op_w_valid,
  output stage_op_t                    op_l,
  output stage_op_t                    op_u,
  output stage_op_t                    op_w
);

  logic [1:0]             reservations;
  logic [3:0]             snoop_used;
  logic [3:0]             completion_used;
  logic                   snoop_room;
  logic                   request_room;
  logic                   command_go;
  logic [TXN_ENTRIES-1:0] candidates;
  logic [TXN_ENTRIES-1:0] grant;
  logic [TXN_ENTRIES-1:0] issue_start;
  logic                   op_r_valid;
  stage_op_t              op_r;
  logic                   op_l_clk;
  logic                   op_u_clk;
  logic                   op_w_clk;

  logic [1:0]             write_hold;
  logic [TXN_ENTRIES-1:0] set_hold_l;
  logic [TXN_ENTRIES-1:0] set_hold_u;

  // the bank write in W and the sets in L and U hold off a read
  function automatic logic blocked(input logic bank, input logic [7:0] set);
    logic set_hold_l_match;
    logic set_hold_u_match;
    set_hold_l_match = op_l_valid & (op_l.bank == bank) & (op_l.set == set);
    set_hold_u_match = op_u_valid & (op_u.bank == bank) & (op_u.set == set);
    return write_hold[bank] | set_hold_l_match | set_hold_u_match;
  endfunction

  // the U and W holds are registered from the L and U compares a cycle ahead, to keep the U and W
  // fields out of issue, and an entry allocated in L takes the compare with its new line
  always_comb begin
    for (int e = 0; e < TXN_ENTRIES; e++) begin
      set_hold_l[e] = op_l_valid & (op_l.bank == entry_line[e][0]) & (op_l.set == entry_line[e][8:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_hold <= '0;
      set_hold_u <= '0;
    end else begin
      write_hold[0] <= op_u_valid & ~op_u.bank;
      write_hold[1] <= op_u_valid & op_u.bank;
      for (int e = 0; e < TXN_ENTRIES; e++) begin
        set_hold_u[e] <= entry_alloc[e] ? (op_l_valid & ({op_l.set, op_l.bank} == alloc_line)) : set_hold_l[e];
      end
    end
  end

  // egress slots, one held by each request in L, U and W
  assign reservations    = 2'(op_l_valid & op_l.request) + 2'(op_u_valid & op_u.request) +
                           2'(op_w_valid & op_w.request);
  assign snoop_used      = {1'b0, snp_queued} + {2'b00, reservations};
  assign completion_used = {1'b0, cmp_queued} + {2'b00, reservations};
  assign snoop_room      = (snoop_used <= 4'd3);
  assign completion_room = (completion_used <= 4'd3);

  // a deferred completion sent this cycle takes a completion slot first
  assign request_room = snoop_room & (send_pending ? (completion_used <= 4'd2) : completion_room);

  // entry command first, then the ready entries in turn from the one after the last issued
  assign command_go = entry_cmd_valid & ~blocked(entry_cmd_bank, entry_cmd_set);

  always_comb begin
    logic [TXN_ENTRIES-1:0] upper;
    logic found;
    for (int e = 0; e < TXN_ENTRIES; e++) begin
      candidates[e] = entry_ready[e] & ~write_hold[entry_line[e][0]] & ~set_hold_l[e] & ~set_hold_u[e] &
                      ~command_go & request_room;
    end
    upper = candidates & issue_start;
    if (upper == '0) begin
      upper = candidates;
    end
    found = 1'b0;
    for (int e = 0; e < TXN_ENTRIES; e++) begin
      grant[e] = upper[e] & ~found;
      found = found | upper[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_start <= '1;
    end else if (issue_valid) begin
      for (int e = 0; e < TXN_ENTRIES; e++) begin
        issue_start[e] <= (e > issue_id);
      end
    end
  end

  assign issue_valid      = |grant;
  assign entry_cmd_issued = command_go;

  assign op_r_valid = command_go | issue_valid;

  always_comb begin
    op_r = '0;
    issue_id = '0;
    if (command_go) begin
      op_r.clear = entry_cmd_clear;
      op_r.bank  = entry_cmd_bank;
      op_r.set   = entry_cmd_set;
      op_r.way   = entry_cmd_way;
    end else begin
      op_r.request = 1'b1;
      for (int e = 0; e < TXN_ENTRIES; e++) begin
        if (grant[e]) begin
          issue_id      = 5'(e);
          op_r.bank     = entry_line[e][0];
          op_r.set      = entry_line[e][8:1];
          op_r.tag      = entry_line[e][39:9];
          op_r.opcode   = entry_opcode[e];
          op_r.core     = entry_core[e];
          op_r.replayed = entry_replayed[e];
        end
      end
      op_r.id = issue_id;
    end
  end

  assign read_valid = op_r_valid;
  assign read_bank  = op_r.bank;
  assign read_set   = op_r.set;

  // stage registers
  clock_gate u_op_l_gate (
    .clk         (clk),
    .enable      (op_r_valid),
    .test_enable (scan_en),
    .gated_clk   (op_l_clk)
  );

  clock_gate u_op_u_gate (
    .clk         (clk),
    .enable      (op_l_valid),
    .test_enable (scan_en),
    .gated_clk   (op_u_clk)
  );

  clock_gate u_op_w_gate (
    .clk         (clk),
    .enable      (op_u_valid),
    .test_enable (scan_en),
    .gated_clk   (op_w_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      op_l_valid <= 1'b0;
      op_u_valid <= 1'b0;
      op_w_valid <= 1'b0;
    end else begin
      op_l_valid <= op_r_valid;
      op_u_valid <= op_l_valid;
      op_w_valid <= op_u_valid;
    end
  end

  // operation fields are qualified by the stage valid bits and need no reset
  always_ff @(posedge op_l_clk) begin
    op_l <= op_r;
  end

  always_ff @(posedge op_u_clk) begin
    op_u <= op_l;
  end

  always_ff @(posedge op_w_clk) begin
    op_w <= op_u;
  end

  // egress never overflows
  assert property (@(posedge clk) disable iff (reset) snoop_used <= 4'd4);
  assert property (@(posedge clk) disable iff (reset)
    completion_used + 4'(send_pending & completion_room) <= 4'd4);

endmodule
