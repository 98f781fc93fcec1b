// Translation buffer and walk outcome
// A fully associative buffer of page translations, filled by the walker with round-robin replacement. A walk that
// ends in a fault leaves its page number in the outcome register, so that the request that started it completes
// with a fault instead of walking again. The lookup is made in AC on the address that enters the pipeline and
// registered for TC, which keeps the compare out of the decision's cycle.
module l1d_translation
  import l1d_pkg::*;
#(
  parameter int TLB_ENTRIES = 20
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // lookup of the AC address, results in TC
  input  logic [VPN_BITS-1:0] vpn,
  output logic                hit,
  output logic [RPN_BITS-1:0] rpn,
  output logic                writable,
  output logic                fault,

  // walker results
  input  logic                walk_start,
  input  logic [VPN_BITS-1:0] walk_vpn,
  input  logic                walk_found,
  input  logic                walk_fault,
  input  logic [RPN_BITS-1:0] walk_rpn,
  input  logic                walk_writable,

  input  logic                flush,
  input  logic                drop
);

  localparam int INDEX_BITS = $clog2(TLB_ENTRIES);

  logic [TLB_ENTRIES-1:0] valid;
  logic [VPN_BITS-1:0]    entry_vpn      [TLB_ENTRIES];
  logic [RPN_BITS-1:0]    entry_rpn      [TLB_ENTRIES];
  logic                   entry_writable [TLB_ENTRIES];
  logic [INDEX_BITS-1:0]  victim;

  // lookup
  logic [TLB_ENTRIES-1:0] match;
  logic [TLB_ENTRIES-1:0] matched;

  always_comb begin
    for (int i = 0; i < TLB_ENTRIES; i++) begin
      match[i] = valid[i] && entry_vpn[i] == vpn;
    end
  end

  always_comb begin
    rpn      = '0;
    writable = 1'b0;
    for (int i = 0; i < TLB_ENTRIES; i++) begin
      rpn      = rpn | ({RPN_BITS{matched[i]}} & entry_rpn[i]);
      writable = writable | (matched[i] && entry_writable[i]);
    end
  end

  assign hit = |matched;

  // entries
  for (genvar i = 0; i < TLB_ENTRIES; i++) begin : entry
    logic entry_clk;

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (walk_found && victim == INDEX_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [VPN_BITS-1:0] vpn_q;
    logic [RPN_BITS-1:0] rpn_q;
    logic                writable_q;

    always_ff @(posedge entry_clk) begin
      vpn_q      <= walk_vpn;
      rpn_q      <= walk_rpn;
      writable_q <= walk_writable;
    end

    assign entry_vpn[i]      = vpn_q;
    assign entry_rpn[i]      = rpn_q;
    assign entry_writable[i] = writable_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid  <= '0;
      victim <= '0;
    end else if (flush) begin
      valid  <= '0;
    end else if (walk_found) begin
      valid[victim] <= 1'b1;
      victim        <= victim == INDEX_BITS'(TLB_ENTRIES - 1) ? '0 : victim + 1'b1;
    end
    if (drop) begin
      valid <= '0;
    end
  end

  // outcome of the last walk, a fault only
  logic                fault_valid;
  logic [VPN_BITS-1:0] fault_vpn;

  // The match is registered every cycle, so TC sees the lookup of the request it holds and reads the entry in TC.
  // An entry replaced at that edge is dropped from the match, and like an install or a fault recorded at that edge
  // the request then walks again and finds the same translation.
  always_ff @(posedge clk) begin
    matched <= match & ~(walk_found ? TLB_ENTRIES'(1) << victim : '0);
    fault   <= fault_valid && fault_vpn == vpn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
    end else if (flush || walk_start || drop) begin
      fault_valid <= 1'b0;
    end else if (walk_fault) begin
      fault_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_fault) begin
      fault_vpn <= walk_vpn;
    end
  end

endmodule
