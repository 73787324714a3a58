// Flit layouts, opcodes and shared types of the home node
package hn_pkg;

  // Flit widths
  localparam int REQ_FLIT_WIDTH = 66;
  localparam int RSP_FLIT_WIDTH = 27;
  localparam int WDAT_FLIT_WIDTH = 182;
  localparam int RDAT_FLIT_WIDTH = 169;
  localparam int SNP_FLIT_WIDTH = 42;
  localparam int SNP_RSP_FLIT_WIDTH = 9;
  localparam int FWD_FLIT_WIDTH = 154;

  // Request flit fields
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_TXNID_LSB = 6;
  localparam int REQ_ADDR_LSB = 18;
  localparam int REQ_ALLOW_RETRY = 58;
  localparam int REQ_MEMATTR_LSB = 59;

  // Response flit fields
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_TXNID_LSB = 4;
  localparam int RSP_DBID_LSB = 16;
  localparam int RSP_RESP_LSB = 22;
  localparam int RSP_ERR_LSB = 25;

  // Write data flit fields
  localparam int WDAT_BE_LSB = 144;
  localparam int WDAT_DATAID_LSB = 160;
  localparam int WDAT_TXNID_LSB = 162;
  localparam int WDAT_OPCODE_LSB = 174;
  localparam int WDAT_RESP_LSB = 177;
  localparam int WDAT_ERR_LSB = 180;

  // Forwarded data flit fields
  localparam int FWD_PARITY_LSB = 128;
  localparam int FWD_DATAID_LSB = 144;
  localparam int FWD_TXNID_LSB = 146;
  localparam int FWD_SRCID_LSB = 152;

  // Snoop response flit fields
  localparam int SNP_RSP_RESP_LSB = 6;
  localparam int SNP_RSP_PASS_DIRTY = 8;

  // Request opcodes
  localparam logic [5:0] OP_READ_NO_SNP = 6'h01;
  localparam logic [5:0] OP_READ_SHARED = 6'h02;
  localparam logic [5:0] OP_READ_UNIQUE = 6'h03;
  localparam logic [5:0] OP_CLEAN_UNIQUE = 6'h04;
  localparam logic [5:0] OP_EVICT = 6'h05;
  localparam logic [5:0] OP_WRITE_NO_SNP_FULL = 6'h06;
  localparam logic [5:0] OP_WRITE_NO_SNP_PTL = 6'h07;
  localparam logic [5:0] OP_WRITE_UNIQUE_FULL = 6'h08;
  localparam logic [5:0] OP_WRITE_UNIQUE_PTL = 6'h09;
  localparam logic [5:0] OP_WRITE_BACK_FULL = 6'h0A;
  localparam logic [5:0] OP_CFG_WRITE = 6'h3F;

  // Response opcodes
  localparam logic [3:0] RSP_RETRY_ACK = 4'd1;
  localparam logic [3:0] RSP_PCRD_GRANT = 4'd2;
  localparam logic [3:0] RSP_COMP = 4'd3;
  localparam logic [3:0] RSP_DBID_RESP = 4'd4;
  localparam logic [3:0] RSP_COMP_DBID_RESP = 4'd5;
  localparam logic [3:0] RSP_COMP_ACK = 4'd6;

  // Snoop opcodes
  localparam logic [1:0] SNP_SHARED = 2'd1;
  localparam logic [1:0] SNP_UNIQUE = 2'd2;

  // Line states and error codes
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_SC = 3'd1;
  localparam logic [2:0] STATE_UC = 3'd2;
  localparam logic [2:0] STATE_UD = 3'd3;
  localparam logic [1:0] ERR_OK = 2'd0;
  localparam logic [1:0] ERR_DERR = 2'd2;
  localparam logic [1:0] ERR_NDERR = 2'd3;

  // Write data opcodes and CopyBack states
  localparam logic [2:0] WDAT_COPY_BACK = 3'd2;
  localparam logic [2:0] WDAT_RESP_UD = 3'd3;

  // Configuration registers
  localparam logic [3:0] CFG_REG_TIMEOUT = 4'd4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;

  // Data buffer row slots
  localparam logic SLOT_INBOUND = 1'b0;
  localparam logic SLOT_OUTBOUND = 1'b1;

  // Request classes, decoded once in P2 and kept by the entry
  typedef struct packed {
    logic read_no_snoop;
    logic read_shared;
    logic read_unique;
    logic clean_unique;
    logic evict;
    logic write_no_snoop;
    logic write_unique;
    logic write_back;
    logic partial;
  } request_class_t;

  function automatic request_class_t classify(input logic [5:0] opcode);
    request_class_t kind;
    kind.read_no_snoop = (opcode == OP_READ_NO_SNP);
    kind.read_shared = (opcode == OP_READ_SHARED);
    kind.read_unique = (opcode == OP_READ_UNIQUE);
    kind.clean_unique = (opcode == OP_CLEAN_UNIQUE);
    kind.evict = (opcode == OP_EVICT);
    kind.write_no_snoop = (opcode == OP_WRITE_NO_SNP_FULL) || (opcode == OP_WRITE_NO_SNP_PTL);
    kind.write_unique = (opcode == OP_WRITE_UNIQUE_FULL) || (opcode == OP_WRITE_UNIQUE_PTL);
    kind.write_back = (opcode == OP_WRITE_BACK_FULL);
    kind.partial = (opcode == OP_WRITE_NO_SNP_PTL) || (opcode == OP_WRITE_UNIQUE_PTL);
    return kind;
  endfunction

  // Byte enables to a 144-bit beat mask: 128 data bits, then 16 parity bits
  function automatic logic [143:0] beat_mask(input logic [15:0] byte_enable);
    logic [143:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[8*i +: 8] = {8{byte_enable[i]}};
      mask[128 + i] = byte_enable[i];
    end
    return mask;
  endfunction

  // Byte parity of 16 data bytes
  function automatic logic [15:0] byte_parity(input logic [127:0] data);
    logic [15:0] parity;
    for (int i = 0; i < 16; i++) begin
      parity[i] = ^data[8*i +: 8];
    end
    return parity;
  endfunction

  // For each bit, whether any lower bit is set; the lowest set bit as a one-hot vector; and the
  // index of a one-hot vector. The OR of the lower bits is a parallel prefix, six levels deep,
  // so that synthesis does not chain it.
  function automatic logic [63:0] any_below(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  function automatic logic [63:0] lowest_bit(input logic [63:0] bits);
    return bits & ~any_below(bits);
  endfunction

  function automatic logic [5:0] one_hot_index(input logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | ({6{one_hot[i]}} & 6'(i));
    end
    return index;
  endfunction

endpackage
