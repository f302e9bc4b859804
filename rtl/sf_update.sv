module sf_update
  import sf_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [5:0]       slice_id,

  input  logic             op_l_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  stage_op_t        op_l,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0][63:0] way_l,
  input  logic [7:0][5:0]  syndrome_l,
  input  logic [7:0]       parity_l,
  input  logic [7:0]       hit_l,
  input  logic [2:0]       hit_way_l,
  input  logic             any_hit_l,
  input  logic [7:0]       way_busy,
  input  logic             recall_available,
  input  logic [4:0]       recall_index,
  output logic             recall_alloc,
  output logic [39:0]      recall_line,
  output logic             wait_pass,
  output logic             all_ways_busy,

  input  logic             op_w_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  stage_op_t        op_w,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0]      w_txn_tag,
  output logic             write_enable,
  output logic [7:0]       write_set,
  output logic [511:0]     write_row,
  output logic             snp_valid,
  output logic [127:0]     snp_payload,
  output logic             cmp_valid,
  output logic [63:0]      cmp_payload,
  output pass_result_t     pass_result,
  output logic [6:0]       result_count,
  output logic [1:0]       result_data,
  output logic [1:0]       result_tags,
  output logic             recall_count_valid,
  output logic [4:0]       recall_count_index,
  output logic             err_ce,
  output logic             err_ue,
  output logic             err_poison_miss,
  output logic [2:0]       err_way,
  output logic             entry_cmd_done,
  output logic [63:0]      entry_read_data,

  input  logic             inject_armed,
  input  logic             inject_bank,
  input  logic             inject_two,
  input  logic [8:0]       inject_position,
  input  logic             inject_other,
  output logic             inject_done
);

  logic             here_u;
  // verilator lint_off UNUSEDSIGNAL
  stage_op_t        op_u;
  // verilator lint_on UNUSEDSIGNAL
  logic             read_command;
  logic             clear_command;
  logic             allocating;
  logic             tag_read;
  logic [15:0]      requester_group;
  logic             op_u_clk;

  logic [7:0]       correctable;
  logic [7:0]       uncorrectable;
  logic [7:0]       correct;
  logic [7:0]       poison;
  logic [7:0]       poisoned;
  logic [7:0]       hit_select;
  logic [7:0][63:0] fixed_way;
  logic             any_hit;
  logic             has_poison;
  logic             replay;

  logic [56:0]      entry;
  logic [1:0]       data_state;
  logic             exclusive;
  logic [5:0]       owner;
  logic [15:0]      groups;
  logic [1:0]       tag_state;
  logic [5:0]       tag_owner;
  logic [5:0]       requester;
  logic             holder;
  logic [1:0]       requester_data;
  logic             tags_owned;
  logic             tag_owner_is_requester;
  logic [1:0]       requester_tags;

  logic [56:0]      new_entry;
  logic             allocate;
  logic             failed;
  logic             snoop;
  logic [2:0]       snoop_kind;
  logic             target_single;
  logic [5:0]       target_core;
  logic [1:0]       grant_data;
  logic [1:0]       grant_tags;

  logic [7:0]       invalid;
  logic [7:0]       eligible;
  logic [7:0]       preferred;
  logic [7:0]       victim_select;
  logic [56:0]      victim_entry;
  logic [2:0]       pointer;
  logic             need_victim;
  logic             victim_taken;
  logic [2:0]       target_way;
  logic             clear_write;

  logic [511:0]     row_w;
  logic             write_w;
  logic             replace_w;
  logic [2:0]       replace_way_w;
  logic [56:0]      new_entry_w;
  logic             snoop_w;
  logic [2:0]       snoop_kind_w;
  logic             recall_w;
  logic [4:0]       recall_index_w;
  logic [30:0]      snoop_tag_w;
  logic             target_single_w;
  logic [5:0]       target_core_w;
  logic [15:0]      target_groups_w;
  logic             target_remove_w;
  logic             completion_w;
  logic [1:0]       grant_data_w;
  logic [1:0]       grant_tags_w;
  logic             failed_w;
  pass_result_t     result_w;
  logic             ce_w;
  logic             ue_w;
  logic             poison_miss_w;
  logic [2:0]       err_way_w;
  logic             control_clk;

  // own copy of the operation in U, decoded in L, so that no U control fans out across the banks
  clock_gate u_op_u_gate (
    .clk         (clk),
    .enable      (op_l_valid & (op_l.bank == BANK)),
    .test_enable (scan_en),
    .gated_clk   (op_u_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      here_u <= 1'b0;
    end else begin
      here_u <= op_l_valid & (op_l.bank == BANK);
    end
  end

  always_ff @(posedge op_u_clk) begin
    op_u            <= op_l;
    read_command    <= ~op_l.request & ~op_l.clear;
    clear_command   <= ~op_l.request & op_l.clear;
    allocating      <= (op_l.opcode == OP_RD_SHARED) | (op_l.opcode == OP_RD_UNIQUE) |
                       (op_l.opcode == OP_UPGRADE);
    tag_read        <= (op_l.opcode == OP_TAG_RD_SHARED) | (op_l.opcode == OP_TAG_RD_OWNED);
    requester_group <= 16'd1 << op_l.core[5:2];
  end

  // ECC classes; on a replay a correctable error is taken as uncorrectable
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      correctable[w]   = parity_l[w];
      uncorrectable[w] = ~parity_l[w] & (syndrome_l[w] != 6'd0);
      correct[w]       = correctable[w] & ~op_u.replayed & ~read_command;
      poison[w]        = (uncorrectable[w] | (correctable[w] & op_u.replayed)) & ~read_command;
      if (poison[w]) begin
        fixed_way[w] = ecc_poison(way_l[w], syndrome_l[w], parity_l[w]);
      end else if (correct[w]) begin
        fixed_way[w] = ecc_correct(way_l[w], syndrome_l[w]);
      end else begin
        fixed_way[w] = way_l[w];
      end
      poisoned[w] = poison[w] | (~correctable[w] & ~uncorrectable[w] &
                                 (way_l[w][ENTRY_STATE_LSB +: 2] == DS_POISONED));
      invalid[w]  = (way_l[w][ENTRY_STATE_LSB +: 2] == DS_INVALID);
    end
  end

  assign replay     = op_u.request & (|correct);
  assign any_hit    = any_hit_l;
  assign has_poison = |poisoned;
  assign hit_select = hit_l;

  // hit entry
  always_comb begin
    entry = '0;
    for (int w = 0; w < 8; w++) begin
      if (hit_select[w]) begin
        entry = entry | way_l[w][56:0];
      end
    end
  end

  assign data_state             = entry[ENTRY_STATE_LSB +: 2];
  assign exclusive              = (data_state == DS_EXCLUSIVE);
  assign owner                  = entry[ENTRY_SHARERS_LSB +: 6];
  assign groups                 = entry[ENTRY_SHARERS_LSB +: 16];
  assign tag_state              = entry[ENTRY_TAG_STATE_LSB +: 2];
  assign tag_owner              = entry[ENTRY_TAG_OWNER_LSB +: 6];
  assign requester              = op_u.core;
  assign holder                 = exclusive ? (owner == requester) : |(groups & requester_group);
  assign requester_data         = exclusive ? DS_EXCLUSIVE : DS_SHARED;
  assign tags_owned             = (tag_state == TS_OWNED);
  assign tag_owner_is_requester = (tag_owner == requester);

  // tags the entry gives the requester, which a data request keeps
  always_comb begin
    if (tags_owned && tag_owner_is_requester) begin
      requester_tags = TS_OWNED;
    end else if (tag_state == TS_SHARED && holder) begin
      requester_tags = TS_SHARED;
    end else begin
      requester_tags = TS_NONE;
    end
  end

  // request outcome
  always_comb begin
    new_entry     = entry;
    allocate      = 1'b0;
    failed        = 1'b0;
    snoop         = 1'b0;
    snoop_kind    = SNP_INV_DATA;
    target_single = 1'b1;
    target_core   = owner;
    grant_data    = DS_INVALID;
    grant_tags    = TS_NONE;

    if (any_hit) begin
      case (op_u.opcode)
        OP_RD_SHARED: begin
          grant_data = DS_SHARED;
          if (exclusive && owner == requester) begin
            grant_data = DS_EXCLUSIVE;
            grant_tags = requester_tags;
          end else if (exclusive) begin
            snoop = 1'b1;
            snoop_kind = SNP_DOWN_DATA;
            new_entry[ENTRY_STATE_LSB +: 2] = DS_SHARED;
            new_entry[ENTRY_SHARERS_LSB +: 16] = (16'd1 << owner[5:2]) | requester_group;
          end else begin
            grant_tags = requester_tags;
            new_entry[ENTRY_SHARERS_LSB +: 16] = groups | requester_group;
          end
        end
        OP_RD_UNIQUE, OP_UPGRADE: begin
          grant_data = DS_EXCLUSIVE;
          if (!exclusive || owner == requester) begin
            grant_tags = requester_tags;
          end
          if (!(exclusive && owner == requester)) begin
            snoop = 1'b1;
            snoop_kind = (tag_state == TS_NONE) ? SNP_INV_DATA : SNP_INV_BOTH;
            target_single = exclusive;
            new_entry[56:ENTRY_STATE_LSB] = '0;
            new_entry[ENTRY_STATE_LSB +: 2] = DS_EXCLUSIVE;
            new_entry[ENTRY_SHARERS_LSB +: 6] = requester;
            if (!exclusive) begin
              new_entry[ENTRY_TAG_STATE_LSB +: 2] = requester_tags;
              if (requester_tags == TS_OWNED) begin
                new_entry[ENTRY_TAG_OWNER_LSB +: 6] = requester;
              end
            end
          end
        end
        OP_TAG_RD_SHARED: begin
          if (!holder) begin
            failed = 1'b1;
          end else if (tags_owned && tag_owner_is_requester) begin
            grant_data = requester_data;
            grant_tags = TS_OWNED;
          end else begin
            grant_data = requester_data;
            grant_tags = TS_SHARED;
            new_entry[ENTRY_TAG_STATE_LSB +: 2] = TS_SHARED;
            if (tags_owned) begin
              snoop = 1'b1;
              snoop_kind = SNP_DOWN_TAG;
              target_core = tag_owner;
              new_entry[ENTRY_TAG_OWNER_LSB +: 6] = '0;
            end
          end
        end
        OP_TAG_RD_OWNED: begin
          if (!holder) begin
            failed = 1'b1;
          end else begin
            grant_data = requester_data;
            grant_tags = TS_OWNED;
            new_entry[ENTRY_TAG_STATE_LSB +: 2] = TS_OWNED;
            new_entry[ENTRY_TAG_OWNER_LSB +: 6] = requester;
            if (tags_owned && !tag_owner_is_requester) begin
              snoop = 1'b1;
              snoop_kind = SNP_INV_TAG;
              target_core = tag_owner;
            end else if (tag_state != TS_NONE && !tags_owned && !exclusive) begin
              snoop = 1'b1;
              snoop_kind = SNP_INV_TAG;
              target_single = 1'b0;
            end
          end
        end
        OP_TAG_RELEASE: begin
          if (tags_owned && tag_owner_is_requester) begin
            new_entry[56:ENTRY_TAG_STATE_LSB] = '0;
          end
        end
        OP_EVICT: begin
          if (exclusive && owner == requester) begin
            new_entry = '0;
          end else if (!exclusive && tags_owned && tag_owner_is_requester) begin
            new_entry[56:ENTRY_TAG_STATE_LSB] = '0;
          end
        end
        // reserved opcodes are rejected at C and never reach U
        default: begin
        end
      endcase
    end else begin
      new_entry = '0;
      new_entry[ENTRY_TAG_LSB +: 31] = op_u.tag;
      new_entry[ENTRY_STATE_LSB +: 2] = DS_EXCLUSIVE;
      new_entry[ENTRY_SHARERS_LSB +: 6] = requester;
      if (has_poison) begin
        failed = 1'b1;
      end else if (allocating) begin
        allocate = 1'b1;
        grant_data = DS_EXCLUSIVE;
      end else if (tag_read) begin
        failed = 1'b1;
      end
    end
  end

  // victim, exclusive ways first, then the first at or after the pointer
  // both classes are searched at once and the class is picked last, because the busy ways arrive late
  always_comb begin
    logic [7:0] pointer_mask;
    logic [7:0] from_pointer;
    logic [7:0] any_select;
    logic [7:0] exclusive_select;
    pointer_mask = 8'hff << pointer;
    eligible     = ~way_busy;
    for (int w = 0; w < 8; w++) begin
      preferred[w] = eligible[w] & (way_l[w][ENTRY_STATE_LSB +: 2] == DS_EXCLUSIVE);
    end
    from_pointer     = eligible & pointer_mask;
    any_select       = lowest_way((from_pointer != 8'd0) ? from_pointer : eligible);
    from_pointer     = preferred & pointer_mask;
    exclusive_select = lowest_way((from_pointer != 8'd0) ? from_pointer : preferred);
    victim_select    = (preferred != 8'd0) ? exclusive_select : any_select;
    victim_entry = '0;
    for (int w = 0; w < 8; w++) begin
      if (victim_select[w]) begin
        victim_entry = victim_entry | way_l[w][56:0];
      end
    end
  end

  assign need_victim  = allocate & ~replay & ~(|invalid);
  assign victim_taken = need_victim & (|eligible) & recall_available;
  assign wait_pass     = here_u & need_victim & ~victim_taken;
  assign all_ways_busy = here_u & need_victim & ~(|eligible);
  assign target_way   = any_hit ? hit_way_l :
                        ((|invalid) ? way_index(lowest_way(invalid)) : way_index(victim_select));

  // a clear zeroes its way only if the way is poisoned after this pass
  assign clear_write = clear_command & (fixed_way[op_u.way][ENTRY_STATE_LSB +: 2] == DS_POISONED);

  assign recall_alloc = here_u & op_u.request & victim_taken;
  assign recall_line  = {40{here_u}} & {victim_entry[ENTRY_TAG_LSB +: 31], op_u.set, BANK};

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (recall_alloc) begin
      pointer <= way_index(victim_select) + 3'd1;
    end
  end

  // W registers
  for (genvar m = 0; m < 4; m++) begin : g_row
    logic        row_clk;
    logic [127:0] row_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (here_u),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {fixed_way[2 * m + 1], fixed_way[2 * m]};
    end

    assign row_w[128 * m +: 128] = row_q;
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (here_u | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // pass controls
  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_w         <= 1'b0;
      replace_w       <= 1'b0;
      snoop_w         <= 1'b0;
      recall_w        <= 1'b0;
      completion_w    <= 1'b0;
      result_w        <= RESULT_END;
      ce_w            <= 1'b0;
      ue_w            <= 1'b0;
      poison_miss_w   <= 1'b0;
    end else if (op_u.request) begin
      write_w         <= ~wait_pass;
      replace_w       <= ~replay & ~wait_pass & (any_hit | allocate);
      snoop_w         <= ~replay & ((any_hit & snoop) | victim_taken);
      recall_w        <= victim_taken;
      completion_w    <= ~replay & ~wait_pass & ~(any_hit & snoop);
      if (replay) begin
        result_w <= RESULT_REPLAY;
      end else if (wait_pass) begin
        result_w <= RESULT_WAIT;
      end else if (any_hit && snoop) begin
        result_w <= RESULT_SNOOP;
      end else if (grant_data != DS_INVALID || grant_tags != TS_NONE) begin
        result_w <= RESULT_ACK;
      end else begin
        result_w <= RESULT_END;
      end
      ce_w            <= |correct;
      ue_w            <= |poison;
      poison_miss_w   <= ~replay & ~any_hit & has_poison;
    end else begin
      write_w         <= op_u.clear;
      replace_w       <= clear_write;
      snoop_w         <= 1'b0;
      recall_w        <= 1'b0;
      completion_w    <= 1'b0;
      ce_w            <= |correct;
      ue_w            <= |poison;
      poison_miss_w   <= 1'b0;
    end
  end

  // pass data, read only under the controls above
  // a pass that needs a victim and finds none sends nothing, which lets the snoop fields follow
  // need_victim rather than victim_taken and stay off the path through the busy test
  always_ff @(posedge control_clk) begin
    err_way_w <= way_index(lowest_way((|poison) ? poison : correct));
    if (op_u.request) begin
      replace_way_w   <= target_way;
      new_entry_w     <= new_entry;
      snoop_kind_w    <= need_victim ? SNP_INV_BOTH : snoop_kind;
      recall_index_w  <= recall_index;
      snoop_tag_w     <= need_victim ? victim_entry[ENTRY_TAG_LSB +: 31] : op_u.tag;
      target_single_w <= need_victim ? (victim_entry[ENTRY_STATE_LSB +: 2] == DS_EXCLUSIVE) : target_single;
      target_core_w   <= need_victim ? victim_entry[ENTRY_SHARERS_LSB +: 6] : target_core;
      target_groups_w <= need_victim ? victim_entry[ENTRY_SHARERS_LSB +: 16] : groups;
      target_remove_w <= ~need_victim;
      grant_data_w    <= grant_data;
      grant_tags_w    <= grant_tags;
      failed_w        <= failed;
    end else begin
      replace_way_w   <= op_u.way;
      new_entry_w     <= '0;
    end
  end

  // W: merge, injection and write
  logic             here_w;
  logic [63:0]      new_word;
  logic [511:0]     inject_flip;
  logic [8:0]       inject_next;
  logic [8:0]       inject_across;
  logic             inject_here;
  logic [63:0]      targets;
  logic [39:0]      snoop_line;

  assign here_w   = op_w_valid & (op_w.bank == BANK);
  assign new_word = ecc_encode(new_entry_w);

  // an armed injection flips set bit p, the next bit of the same SRAM row, and the same bit of the row's other way, after encoding
  assign inject_here = inject_armed & (inject_bank == BANK);
  // decoded bit by bit, because a part-select written at a variable offset leaves a negative shift in the netlist
  // that Verilator reads differently from the synthesized gates
  assign inject_next = {inject_position[8:7], inject_position[6:0] + 7'd1};
  assign inject_across = {inject_position[8:7], ~inject_position[6], inject_position[5:0]};
  always_comb begin
    for (int b = 0; b < 512; b++) begin
      inject_flip[b] = (inject_position == 9'(b)) | (inject_two & (inject_next == 9'(b))) | (inject_other & (inject_across == 9'(b)));
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (replace_w && replace_way_w == 3'(w)) begin
        write_row[64 * w +: 64] = new_word;
      end else begin
        write_row[64 * w +: 64] = row_w[64 * w +: 64];
      end
    end
    if (inject_here) begin
      write_row = write_row ^ inject_flip;
    end
  end

  assign write_enable = here_w & write_w;
  assign write_set    = op_w.set;
  assign inject_done  = write_enable & inject_here;

  // snoop flit
  assign snoop_line = {snoop_tag_w, op_w.set, BANK};
  always_comb begin
    if (target_single_w) begin
      targets = core_mask(target_core_w);
    end else begin
      targets = expand_groups(target_groups_w);
      if (target_remove_w) begin
        targets = targets & ~core_mask(op_w.core);
      end
    end
  end

  assign snp_valid = here_w & snoop_w;
  always_comb begin
    snp_payload = '0;
    snp_payload[3:0]    = {1'b0, snoop_kind_w};
    snp_payload[9:4]    = slice_id;
    snp_payload[15:10]  = recall_w ? (6'(RECALL_ID_BASE) | 6'(recall_index_w)) : 6'(op_w.id);
    snp_payload[61:16]  = {snoop_line, line_low_bits(snoop_line, slice_id)};
    snp_payload[127:64] = targets;
  end

  // completion flit
  assign cmp_valid = here_w & completion_w;
  always_comb begin
    cmp_payload = '0;
    cmp_payload[3:0]   = op_w.opcode;
    cmp_payload[9:4]   = op_w.core;
    cmp_payload[15:10] = slice_id;
    cmp_payload[27:16] = w_txn_tag;
    cmp_payload[32:28] = op_w.id;
    cmp_payload[34:33] = grant_data_w;
    cmp_payload[36:35] = grant_tags_w;
    cmp_payload[37]    = failed_w;
    cmp_payload[38]    = (grant_data_w != DS_INVALID) | (grant_tags_w != TS_NONE);
  end

  // table update
  assign pass_result        = result_w;
  assign result_data        = grant_data_w;
  assign result_tags        = grant_tags_w;
  assign recall_count_valid = here_w & recall_w;
  assign recall_count_index = recall_index_w;
  always_comb begin
    if (target_single_w) begin
      result_count = 7'd1;
    end else begin
      result_count = {count_ones16(target_groups_w), 2'b00} -
                     7'(target_remove_w & target_groups_w[op_w.core[5:2]]);
    end
  end

  // log and register block
  assign err_ce          = here_w & ce_w;
  assign err_ue          = here_w & ue_w;
  assign err_poison_miss = here_w & poison_miss_w;
  assign err_way         = err_way_w;

  // entry command result
  // The way is selected by the local copy of the command's way and registered beside the rows, because the
  // register block lies across the slice and the selection and the crossing do not fit in one cycle.
  logic        entry_done_w;
  logic        entry_read_clk;
  logic [63:0] entry_way_data;
  logic [63:0] entry_read_q;
  logic        entry_done_q;

  assign entry_done_w = here_w & ~op_w.request;

  always_comb begin
    entry_way_data = '0;
    for (int w = 0; w < 8; w++) begin
      if (replace_way_w == 3'(w)) begin
        entry_way_data = row_w[64 * w +: 64];
      end
    end
  end

  clock_gate u_entry_read_gate (
    .clk         (clk),
    .enable      (entry_done_w),
    .test_enable (scan_en),
    .gated_clk   (entry_read_clk)
  );

  always_ff @(posedge entry_read_clk) begin
    entry_read_q <= entry_way_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_done_q <= 1'b0;
    end else begin
      entry_done_q <= entry_done_w;
    end
  end

  assign entry_cmd_done  = entry_done_q;
  assign entry_read_data = entry_read_q;

endmodule
