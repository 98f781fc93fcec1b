// Tree pseudo-LRU, three bits a set
module l1d_plru
  import l1d_pkg::*;
(
  input  logic       clk,

  input  logic [5:0] read_set,
  input  logic       exclude,
  input  logic [1:0] exclude_way,
  output logic [1:0] victim,

  input  logic       update,
  input  logic [5:0] update_set,
  input  logic [1:0] update_way,

  input  logic       clear,
  input  logic [5:0] clear_set
);

  logic [2:0] bits [SETS];

  // bit 0 picks the older pair and bits 1 and 2 the older way of each, never the other reload's way
  logic [2:0] read_bits;
  logic [1:0] oldest;

  assign read_bits = bits[read_set];
  assign oldest    = read_bits[0] ? {1'b1, read_bits[2]} : {1'b0, read_bits[1]};
  assign victim    = (exclude && oldest == exclude_way) ? oldest ^ 2'b01 : oldest;

  always_ff @(posedge clk) begin
    if (clear) begin
      bits[clear_set] <= '0;
    end else if (update) begin
      bits[update_set][0] <= !update_way[1];
      if (update_way[1]) begin
        bits[update_set][2] <= !update_way[0];
      end else begin
        bits[update_set][1] <= !update_way[0];
      end
    end
  end

endmodule
