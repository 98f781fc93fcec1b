// Inverted page table walker
// The page number is hashed by XOR-folding and masked with HASH_MASK to index the anchor table at TABLE_BASE.
// The anchor names the first inverted page table entry of the chain, and each entry names the next, one dependent
// quadword read over L2 a step. One adder serves all three address sums, on quadword addresses modulo 2^46.
// The walk ends on a matching entry, or with a fault on an empty anchor, the end of the chain or the 64th entry.
module l1d_walker
  import l1d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic [VPN_BITS-1:0]     start_vpn,
  output logic                    idle,

  input  logic [QW_ADDR_BITS-1:0] table_base,
  input  logic [HASH_BITS-1:0]    hash_mask,

  // reads, sent after every older store
  input  logic                    stores_unsent,
  output logic                    read_request,
  output logic [49:0]             read_addr,
  input  logic                    read_sent,
  input  logic                    beat_valid,
  input  logic                    beat_entry_valid,
  input  logic [VPN_BITS-1:0]     beat_vpn,
  input  logic                    beat_writable,
  input  logic [RPN_BITS-1:0]     beat_page,
  input  logic                    beat_next_valid,
  input  logic [RPN_BITS-1:0]     beat_next,

  // outcome
  output logic [VPN_BITS-1:0]     vpn,
  output logic                    found,
  output logic                    fault,
  output logic [RPN_BITS-1:0]     rpn,
  output logic                    writable
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] BASE    = 3'd1;
  localparam logic [2:0] ANCHOR  = 3'd2;
  localparam logic [2:0] REQUEST = 3'd3;
  localparam logic [2:0] REPLY   = 3'd4;
  localparam logic [2:0] ENTRY   = 3'd5;

  logic [2:0]              state;
  logic                    at_anchor;
  logic [5:0]              steps;
  logic [RPN_BITS-1:0]     page;
  logic [QW_ADDR_BITS-1:0] entry_base;
  logic [QW_ADDR_BITS-1:0] addr;

  assign idle = state == IDLE;

  // page number of the walk
  logic vpn_clk;

  l1d_clock_gate u_vpn_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (vpn_clk)
  );

  always_ff @(posedge vpn_clk) begin
    vpn <= start_vpn;
  end

  // address sums: entry base, anchor, chain entry
  logic [HASH_BITS-1:0]    hash;
  logic [QW_ADDR_BITS-1:0] sum_a;
  logic [QW_ADDR_BITS-1:0] sum_b;
  logic [QW_ADDR_BITS-1:0] sum;

  assign hash = vpn[19:0] ^ vpn[39:20] ^ {8'b0, vpn[51:40]};

  always_comb begin
    case (state)
      BASE: begin
        sum_a = table_base;
        sum_b = QW_ADDR_BITS'(hash_mask);
      end
      ANCHOR: begin
        sum_a = table_base;
        sum_b = QW_ADDR_BITS'(hash & hash_mask);
      end
      default: begin
        sum_a = entry_base;
        sum_b = QW_ADDR_BITS'(page);
      end
    endcase
  end

  assign sum = sum_a + sum_b + QW_ADDR_BITS'(state == BASE);

  always_ff @(posedge clk) begin
    if (state == BASE) begin
      entry_base <= sum;
    end
    if (state == ANCHOR || state == ENTRY) begin
      addr <= sum;
    end
  end

  assign read_request = state == REQUEST && !stores_unsent;
  assign read_addr    = {addr, 4'b0};

  // replies
  logic entry_match;
  logic chain_next;

  assign entry_match = beat_entry_valid && beat_vpn == vpn;
  assign chain_next  = beat_next_valid && steps != 6'(WALK_LIMIT - 1);
  assign found       = state == REPLY && beat_valid && !at_anchor && entry_match;
  assign fault       = state == REPLY && beat_valid && (at_anchor ? !beat_entry_valid : !entry_match && !chain_next);
  assign rpn         = page;
  assign writable    = beat_writable;

  always_ff @(posedge clk) begin
    if (state == REPLY && beat_valid) begin
      page <= at_anchor ? beat_page : beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      at_anchor <= 1'b0;
      steps     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= BASE;
          end
        end
        BASE: begin
          state <= ANCHOR;
        end
        ANCHOR: begin
          state     <= REQUEST;
          at_anchor <= 1'b1;
          steps     <= '0;
        end
        REQUEST: begin
          if (read_sent) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (beat_valid) begin
            state <= (found || fault) ? IDLE : ENTRY;
            if (!at_anchor) begin
              steps <= steps + 1'b1;
            end
          end
        end
        default: begin
          state     <= REQUEST;
          at_anchor <= 1'b0;
        end
      endcase
    end
  end

endmodule
