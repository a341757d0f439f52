// Shared codes, operation format and the stored-word ECC of the slice
package sf_pkg;

  localparam int QUEUE_ENTRIES = 16;
  localparam int PROBE_ENTRIES = 16;
  localparam int AGENTS = 6;

  // lookup opcodes
  localparam logic [1:0] OPCODE_READ_SHARED = 2'd0;
  localparam logic [1:0] OPCODE_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OPCODE_EVICT = 2'd2;
  localparam logic [1:0] OPCODE_QUERY = 2'd3;

  // result status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // operation kinds, with the high bit set for walker operations
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;
  localparam logic [1:0] KIND_CLEAR = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  opcode;
    logic [2:0]  agent;
    logic [1:0]  bank;
    logic [7:0]  set;
    logic [23:0] tag;
    logic [13:0] txn_id;
    logic [3:0]  way;
  } operation_t;

  typedef struct packed {
    logic [13:0] txn_id;
    logic [1:0]  status;
    logic [5:0]  sharers_before;
    logic [5:0]  sharers_after;
    logic [3:0]  way;
    logic        unique_after;
    logic        victim_valid;
    logic [23:0] victim_tag;
    logic [5:0]  victim_sharers;
  } result_t;

  typedef struct packed {
    logic [25:0] data;
    logic        corrected;
    logic        uncorrectable;
  } tag_decoded_t;

  // Hamming check bits of {unique, valid, tag}. Data bit i sits at the i-th
  // position of 1..31 that is not a power of two.
  function automatic logic [4:0] tag_check_bits(input logic [25:0] data);
    logic [4:0] check;
    int index;
    check = '0;
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 5; k++) begin
          if (position[k]) begin
            check[k] = check[k] ^ data[index];
          end
        end
        index++;
      end
    end
    return check;
  endfunction

  function automatic logic [31:0] tag_encode(input logic [25:0] data);
    logic [30:0] body;
    body = {tag_check_bits(data), data};
    return {^body, body};
  endfunction

  function automatic tag_decoded_t tag_decode(input logic [31:0] word);
    tag_decoded_t decoded;
    logic [25:0] data;
    logic [4:0] syndrome;
    logic parity_bad;
    int index;
    syndrome = tag_check_bits(word[25:0]) ^ word[30:26];
    parity_bad = ^word;
    data = word[25:0];
    index = 0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = word[index] ^ (parity_bad & (syndrome == 5'(position)));
        index++;
      end
    end
    decoded.data = data;
    decoded.corrected = parity_bad;
    decoded.uncorrectable = ~parity_bad & (syndrome != 5'd0);
    return decoded;
  endfunction

  // presence byte with even parity
  function automatic logic [7:0] presence_encode(input logic [6:0] data);
    return {^data, data};
  endfunction

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] lowest;
    for (int i = 0; i < 16; i++) begin
      lowest[i] = bits[i] & ~|(bits & ((16'd1 << i) - 16'd1));
    end
    return lowest;
  endfunction

  function automatic logic [3:0] one_hot_index(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(bits[i]);
    end
    return count;
  endfunction

endpackage
