// Shared encodings and sizes
package l1d_pkg;

  // request opcodes
  localparam logic [1:0] OP_LOAD   = 2'd0;
  localparam logic [1:0] OP_STORE  = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;

  // response status
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_XLATE     = 2'd1;
  localparam logic [1:0] STATUS_PROTECT   = 2'd2;
  localparam logic [1:0] STATUS_ILLEGAL   = 2'd3;

  // L2 request commands
  localparam logic [1:0] CMD_READ_LINE = 2'd0;
  localparam logic [1:0] CMD_READ_QW   = 2'd1;
  localparam logic [1:0] CMD_WRITE_QW  = 2'd2;

  // L2 request ids
  localparam logic [1:0] L2ID_RELOAD0 = 2'd0;
  localparam logic [1:0] L2ID_RELOAD1 = 2'd1;
  localparam logic [1:0] L2ID_WALKER  = 2'd2;
  localparam logic [1:0] L2ID_STORE   = 2'd3;

  // configuration register selects, lsu_req_addr[7:0]
  localparam logic [7:0] CFG_TABLE_BASE = 8'h00;
  localparam logic [7:0] CFG_HASH_MASK  = 8'h08;
  localparam logic [7:0] CFG_ENABLE     = 8'h10;
  localparam logic [7:0] CFG_TLB_FLUSH  = 8'h18;

  // ENABLE bits
  localparam int EN_TRANSLATE = 0;
  localparam int EN_WALK      = 1;
  localparam int EN_GATHER    = 2;

  // geometry
  localparam int WAYS       = 4;
  localparam int SETS       = 64;
  localparam int VADDR_BITS = 64;
  localparam int RADDR_BITS = 50;
  localparam int TAG_BITS   = 51;
  localparam int VPN_BITS   = 52;
  localparam int RPN_BITS   = 38;
  localparam int HASH_BITS  = 20;
  localparam int L2_CREDITS = 4;

  // tag row layout in the 64-bit regfile word
  localparam int TAG_VALID_BIT  = 51;
  localparam int TAG_PARITY_BIT = 52;
  localparam int TAG_PTR_LSB    = 53;

  // queue, buffer and table sizes
  localparam int QUEUE_ENTRIES  = 4;
  localparam int BUFFER_ENTRIES = 4;
  localparam int GATHER_ENTRIES = 8;
  localparam int RELOADS        = 2;
  localparam int LINE_BITS      = 57;
  localparam int QW_ADDR_BITS   = 46;
  localparam int LINE_ADDR_BITS = 43;
  localparam int WALK_LIMIT     = 64;

  // why a cancelled request waits in the request queue
  localparam logic [2:0] WAIT_OLDER   = 3'd0;
  localparam logic [2:0] WAIT_WALK    = 3'd1;
  localparam logic [2:0] WAIT_RELOAD  = 3'd2;
  localparam logic [2:0] WAIT_LINE    = 3'd3;
  localparam logic [2:0] WAIT_GATHER  = 3'd4;
  localparam logic [2:0] WAIT_BUFFER  = 3'd5;

endpackage
