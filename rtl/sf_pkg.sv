package sf_pkg;

  // transaction ids with bit 5 set name recall entries
  localparam int RECALL_ID_BASE = 32;

  // request opcodes
  localparam logic [3:0] OP_RD_SHARED     = 4'd0;
  localparam logic [3:0] OP_RD_UNIQUE     = 4'd1;
  localparam logic [3:0] OP_UPGRADE       = 4'd2;
  localparam logic [3:0] OP_TAG_RD_SHARED = 4'd3;
  localparam logic [3:0] OP_TAG_RD_OWNED  = 4'd4;
  localparam logic [3:0] OP_TAG_RELEASE   = 4'd5;
  localparam logic [3:0] OP_EVICT         = 4'd6;

  // snoop kinds
  localparam logic [2:0] SNP_DOWN_DATA = 3'd1;
  localparam logic [2:0] SNP_INV_DATA  = 3'd2;
  localparam logic [2:0] SNP_INV_TAG   = 3'd3;
  localparam logic [2:0] SNP_INV_BOTH  = 3'd4;
  localparam logic [2:0] SNP_DOWN_TAG  = 3'd5;

  // snoop-response kinds
  localparam logic [1:0] SRSP_RESPONSE = 2'd1;
  localparam logic [1:0] SRSP_ACK      = 2'd2;

  // data states
  localparam logic [1:0] DS_INVALID   = 2'd0;
  localparam logic [1:0] DS_EXCLUSIVE = 2'd1;
  localparam logic [1:0] DS_SHARED    = 2'd2;
  localparam logic [1:0] DS_POISONED  = 2'd3;

  // tag states
  localparam logic [1:0] TS_NONE   = 2'd0;
  localparam logic [1:0] TS_SHARED = 2'd1;
  localparam logic [1:0] TS_OWNED  = 2'd2;

  // directory entry fields
  localparam int ENTRY_TAG_LSB       = 0;
  localparam int ENTRY_STATE_LSB     = 31;
  localparam int ENTRY_SHARERS_LSB   = 33;
  localparam int ENTRY_TAG_STATE_LSB = 49;
  localparam int ENTRY_TAG_OWNER_LSB = 51;
  localparam int PAYLOAD_BITS        = 57;

  // request entry states
  typedef enum logic [2:0] {
    TXN_FREE,
    TXN_WAIT,
    TXN_READY,
    TXN_BUSY,
    TXN_WAIT_ANY,
    TXN_SNOOP,
    TXN_SEND,
    TXN_ACK
  } txn_state_t;

  // what W does with the request entry of its pass
  typedef enum logic [2:0] {
    RESULT_END,
    RESULT_ACK,
    RESULT_SNOOP,
    RESULT_REPLAY,
    RESULT_WAIT
  } pass_result_t;

  // fields of the operation in L, U or W
  typedef struct packed {
    logic        request;
    logic        clear;
    logic        bank;
    logic [7:0]  set;
    logic [30:0] tag;
    logic [4:0]  id;
    logic [3:0]  opcode;
    logic [5:0]  core;
    logic [2:0]  way;
    logic        replayed;
  } stage_op_t;

  // code position of entry bit 0 to 62, payload bits skip the powers of two
  function automatic logic [5:0] ecc_position(input int bit_index);
    int position;
    if (bit_index >= PAYLOAD_BITS) begin
      position = 1 << (bit_index - PAYLOAD_BITS);
    end else begin
      position = bit_index + 3;
      for (int check = 2; check < 6; check++) begin
        if (position >= (1 << check)) begin
          position++;
        end
      end
    end
    return position[5:0];
  endfunction

  function automatic logic [63:0] ecc_encode(input logic [56:0] payload);
    logic [5:0] check;
    logic [62:0] word;
    check = '0;
    for (int index = 0; index < PAYLOAD_BITS; index++) begin
      if (payload[index]) begin
        check = check ^ ecc_position(index);
      end
    end
    word = {check, payload};
    return {^word, word};
  endfunction

  function automatic logic [5:0] ecc_syndrome(input logic [63:0] entry);
    logic [5:0] syndrome;
    syndrome = '0;
    for (int index = 0; index < 63; index++) begin
      if (entry[index]) begin
        syndrome = syndrome ^ ecc_position(index);
      end
    end
    return syndrome;
  endfunction

  // flip the bit that a single error points at (entry bit 63 when the syndrome is zero)
  function automatic logic [63:0] ecc_correct(input logic [63:0] entry, input logic [5:0] syndrome);
    logic [63:0] flip;
    for (int index = 0; index < 63; index++) begin
      flip[index] = (syndrome == ecc_position(index));
    end
    flip[63] = (syndrome == 6'd0);
    return entry ^ flip;
  endfunction

  // Poison an entry without a full encoder: the payload's own check bits are the stored
  // check bits XOR the syndrome, and forcing the data state to 3 adds positions 38 and 39.
  function automatic logic [63:0] ecc_poison(input logic [63:0] entry, input logic [5:0] syndrome,
                                             input logic parity);
    logic [5:0] check;
    logic [63:0] result;
    check = entry[62:57] ^ syndrome;
    if (!entry[31]) begin
      check = check ^ ecc_position(31);
    end
    if (!entry[32]) begin
      check = check ^ ecc_position(32);
    end
    result = entry;
    result[32:31] = DS_POISONED;
    result[62:57] = check;
    result[63] = parity ^ entry[63] ^ ~entry[32] ^ (^syndrome);
    return result;
  endfunction

  // LA[5:0] of a line of this slice, from LA[45:6]
  function automatic logic [5:0] line_low_bits(input logic [39:0] line_high, input logic [5:0] slice_id);
    logic [5:0] fold;
    fold = slice_id;
    for (int group = 0; group < 6; group++) begin
      fold = fold ^ line_high[6 * group +: 6];
    end
    fold = fold ^ {2'b00, line_high[39:36]};
    return fold;
  endfunction

  // holders of an entry as a core mask
  function automatic logic [63:0] expand_groups(input logic [15:0] groups);
    logic [63:0] mask;
    for (int core = 0; core < 64; core++) begin
      mask[core] = groups[core / 4];
    end
    return mask;
  endfunction

  function automatic logic [63:0] core_mask(input logic [5:0] core);
    return 64'd1 << core;
  endfunction

  function automatic logic [4:0] count_ones16(input logic [15:0] value);
    logic [4:0] total;
    total = '0;
    for (int index = 0; index < 16; index++) begin
      total = total + {4'd0, value[index]};
    end
    return total;
  endfunction

  function automatic logic [7:0] lowest_way(input logic [7:0] candidates);
    logic [7:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int w = 0; w < 8; w++) begin
      result[w] = candidates[w] & ~found;
      found = found | candidates[w];
    end
    return result;
  endfunction

  function automatic logic [2:0] way_index(input logic [7:0] select);
    logic [2:0] index;
    index = '0;
    for (int w = 0; w < 8; w++) begin
      if (select[w]) begin
        index = index | 3'(w);
      end
    end
    return index;
  endfunction

endpackage
