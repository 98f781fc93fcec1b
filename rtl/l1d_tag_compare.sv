// Tag compare with parity, all four ways
module l1d_tag_compare
  import l1d_pkg::*;
(
  input  logic [63:0]         row [WAYS],
  input  logic [TAG_BITS-1:0] tag,
  input  logic [2:0]          qw,
  input  logic [WAYS-1:0]     masked,
  input  logic [WAYS-1:0]     written_hit,
  input  logic                written_ptr,
  output logic [WAYS-1:0]     hit,
  output logic [WAYS-1:0]     ptr
);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit[w] = !masked[w] && row[w][TAG_VALID_BIT] && !(^row[w][TAG_PARITY_BIT:0])
               && row[w][TAG_BITS-1:0] == tag;
      ptr[w] = written_hit[w] ? written_ptr : row[w][TAG_PTR_LSB + int'(qw)];
    end
  end

endmodule
